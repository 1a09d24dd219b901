# The speed grades: the core period and the port budgets of each, set here
# and nowhere else (specification, sections "Clocks, resets and modes" and
# "Speed grade cw100"). Grade 80 is that of the revisions base, m1 and cw;
# grade 100 that of cw100. The fabric clock is 20 ns in both, and shift mode
# runs both clocks at 40 ns in both.
#
# core_period     the core clock's period in functional mode, ns
# gather_budget   external delay of the gather ports each way (5.6 ns of
#                 12.5 at 80 MHz, the same share of 10 at 100 MHz)
# voxel_budget    external delay of the voxel ports each way (6.8 ns of 12.5,
#                 the same share of 10)
# crossing_bound  longest delay of a clock crossing or an asynchronous input:
#                 one core period
set speed_grades {
  80  {core_period 12.5 gather_budget 5.6  voxel_budget 6.8  crossing_bound 12.5}
  100 {core_period 10.0 gather_budget 4.48 voxel_budget 5.44 crossing_bound 10.0}
}

# The grade comes from HARPY_GRADE, a Tcl variable of the sign-off's mode or
# an environment variable that the flow sets for every step; without it the
# constraints are not read.
if {[info exists ::HARPY_GRADE]} {
  set speed_grade $::HARPY_GRADE
} elseif {[info exists ::env(HARPY_GRADE)]} {
  set speed_grade $::env(HARPY_GRADE)
} else {
  error "HARPY_GRADE is not set: give the speed grade, one of [dict keys $speed_grades]"
}
if {![dict exists $speed_grades $speed_grade]} {
  error "no speed grade $speed_grade, only [dict keys $speed_grades]"
}
dict with speed_grades $speed_grade {}
