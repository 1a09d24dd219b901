# speed grades
# Grade 80 is that of the revisions base, m1 and cw, grade 100 that of cw100
# (specification, "Speed grade cw100"). Only the core clock's functional
# period, the gather and voxel budgets (the same share of the period in both)
# and the crossing bound (one core period) differ. The fabric clock and shift
# mode are the same in both.

# The grade comes from HARPY_GRADE, a Tcl variable of the sign-off's mode or
# an environment variable that the flow sets for every step; without it the
# constraints are not read. Synthesis reads this file too, with a Tcl that has
# no dict commands, so the table is written out as plain assignments.
if {[info exists ::HARPY_GRADE]} {
  set speed_grade $::HARPY_GRADE
} elseif {[info exists ::env(HARPY_GRADE)]} {
  set speed_grade $::env(HARPY_GRADE)
} else {
  error "HARPY_GRADE is not set: give the speed grade, 80 or 100"
}

if {$speed_grade eq "80"} {
  set core_period 12.5
  set gather_budget 5.6
  set voxel_budget 6.8
  set crossing_bound 12.5
} elseif {$speed_grade eq "100"} {
  set core_period 10.0
  set gather_budget 4.48
  set voxel_budget 5.44
  set crossing_bound 10.0
} else {
  error "no speed grade $speed_grade, only 80 and 100"
}
