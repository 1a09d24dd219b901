Runs
====

Each run that decided something has a record in this folder. Figures are at
the slow corner (ss_100C_1v60) in functional mode unless a column says
otherwise. Before the clock tree the clocks are ideal, so hold figures
before routing only show what hold repair will have to mend. Overflow is the
total of the global-route estimate at the end of the place stage (tracks over
capacity, summed over all gcell edges). Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - S1
     - two lanes, 27,543 cells
     - synthesis
     - +0.05 (estimate)
     -
     -
     -
     -
     - 298,797
     - first_synthesis
   * - P1
     - two lanes, 27,552 cells
     - placement
     - +0.026
     - 0
     - +0.214
     - 11,287
     - not run
     - 332,923 after scan
     - placement
   * - S2
     - three lanes, 35,004 cells
     - synthesis
     - +0.04 (estimate)
     -
     -
     -
     -
     - 370,000 before scan
     - first_synthesis
   * - P2
     - three lanes, 35,004 cells
     - placement
     - -0.606
     - -2.184
     - -0.187
     - 8,128
     - not run
     - 411,371 after scan
     - placement
   * - P3
     - three lanes, pairs at the banks, 34,764 cells
     - placement
     - -0.336
     - -1.306
     - +0.001
     - 11,249
     - not run
     - 409,169 after scan
     - placement
   * - R1
     - as P3
     - detailed routing
     - 
     - 
     - 
     - 
     - 1,190, and 435 antenna nets
     - 
     - routing
   * - R2
     - as P3, AHB-Lite pins over the west column
     - GDS
     - +0.058 (flow)
     - 0
     - +0.027 (ff, flow)
     - 8,202 at placement
     - 0
     - 409,169 after scan, 52,464 cells routed
     - routing
   * - R3
     - as R2, trunk buffers renamed
     - whole sign-off: FAIL
     - -0.017 (sign-off)
     - -0.017
     - +0.023 (sign-off, ff)
     - 8,202 at placement
     - 35 (npc.2)
     - 409,169 after scan, 523,450 routed
     - signoff
   * - R4
     - and2_0 out, 34,659 cells; scan budgets by mode; ECO stage
     - whole sign-off: PASS
     - +0.117 (sign-off)
     - 0
     - +0.076 (sign-off, ff)
     - 8,530 at placement, 18,824 at the route stage
     - 0
     - 408,578 after scan, 543,793 routed (52,715 cells)
     - signoff
   * - C1
     - revision cw, 37,751 cells
     - synthesis
     - +0.34 (estimate)
     -
     -
     -
     -
     - 402,567 before scan
     - cw_synthesis
   * - L1
     - as R4; placement buffers not kept, fetch and adder guides
     - placement
     - +0.476
     - 0
     -
     - 30,179 (route adjustments)
     - not run
     - 495,958
     - layout_closure
   * - L2
     - as R4; accumulation lanes in the bank gaps
     - placement
     - -0.424
     - -2.177
     -
     - 21,950 (route adjustments)
     - not run
     - 490,280
     - layout_closure
   * - L3
     - as R4; fetch between the tables, transmit table mirrored, met1 at 0.30
     - placement
     - -0.779
     - -9.923
     -
     - 13,180
     - not run
     - 490,538
     - layout_closure
   * - L4
     - as R4; spine split by crossing wires, met1 at 0.30
     - placement
     - -1.314
     - -18.943
     -
     - 12,487
     - not run
     - 491,355
     - layout_closure
   * - L5
     - R4 arrangement, met1 at 0.30, reset tree of threes, 500 um clock trunk
     - GDS; sign-off slack FAIL
     - -1.532 (sign-off, shift recovery)
     -
     - +0.099 (ff, flow)
     - 8,765 at the route stage
     - 0
     - 539,967 routed
     - layout_closure
   * - L6
     - as L5, reset tree of pairs kept from repair
     - GDS; 41 pins over slew
     - +0.142 (flow)
     - 0
     - +0.081 (ff, flow)
     - not kept
     - 0
     - 537,621 routed
     - layout_closure
   * - L7
     - as L6, reset repeaters every 400 um
     - GDS; sign-off electrical FAIL
     - +0.230 (sign-off)
     - 0
     - +0.089 (sign-off)
     - 7,813 at the route stage
     - 0
     - 537,925 routed
     - layout_closure
   * - L8
     - as L7, reset buffers clear of the macros
     - GDS; sign-off electrical FAIL (one bank input at 0.516 ns)
     - +0.252 (sign-off)
     - 0
     - +0.057 (sign-off)
     - 8,300 at placement, 8,698 at the route stage
     - 0
     - 541,365 routed (54,188 cells)
     - layout_closure
   * - L9
     - as L8, ECO repair aims at 0.47 ns of slew
     - GDS; sign-off slack, electrical, placement, routing, antenna PASS
     - +0.253 (sign-off)
     - 0
     - +0.057 (sign-off, ff)
     - 8,300 at placement, 8,698 at the route stage
     - 0
     - 541,913 routed (54,283 cells)
     - layout_closure
   * - W1
     - revision cw, 37,742 cells after scan, flow of R4
     - GDS; whole sign-off FAIL (electrical, record)
     - +0.228 (sign-off)
     - 0
     - +0.099 (sign-off, ff)
     - 18,108 at the route stage
     - 0
     - 572,861 routed
     - cw_layout
   * - R5
     - base, flow of L9, scan stripes by flop count
     - GDS; whole sign-off stopped (electrical, antenna FAIL)
     - 
     - 0
     - 
     - 10,120 at the route stage
     - 0
     - 
     - signoff
   * - R6
     - as R5, ECO repair aims at 0.45 ns of slew
     - GDS; whole sign-off FAIL (antenna)
     - +0.162 (sign-off)
     - 0
     - +0.067 (sign-off, ff)
     - 10,120 at the route stage
     - 0
     - 546,991 routed
     - signoff
   * - R7
     - as R6, a diode at every SRAM signal input
     - GDS; whole sign-off PASS (29 passed, recorded)
     - +0.228 (sign-off)
     - 0
     - +0.079 (sign-off, ff)
     - 19,971 at the route stage
     - 0
     - 548,047 routed (53,744 cells)
     - signoff
   * - W2
     - revision cw, flow of R6
     - GDS; whole sign-off PASS (30 passed, recorded)
     - +0.275 (sign-off)
     - 0
     - +0.060 (sign-off, ff)
     - 11,348 at the route stage
     - 0
     - 580,489 routed (57,462 cells)
     - cw_layout
   * - W3
     - revision cw started from the base's database after the grid stage
     - GDS equal to W2's; W2's sign-off stands
     - as W2
     - 0
     - as W2
     - as W2
     - 0
     - as W2
     - cw_layout
   * - R8, W4
     - ``make signoff`` in a clean clone of 55c2a69
     - GDS of both equal to R7's and W3's; whole sign-off PASS (29 and 30 passed)
     - as R7, W2
     - 0
     - as R7, W2
     - as R7, W2
     - 0
     - as R7, W2
     - release
   * - R9, W5
     - ``signoff run --release`` of both revisions on R8 and W4
     - release bars PASS (30 and 31 passed)
     - as R7, W2
     - 0
     - as R7, W2
     - as R7, W2
     - 0
     - as R7, W2
     - release
   * - C2
     - parts of the sequential weight, each on its own
     - synthesis
     -
     -
     -
     -
     -
     - about 10,400 estimated for the unit
     - cw_area
   * - C3
     - revision cw, sequential weight, 35,698 cells
     - synthesis
     - +0.04 (estimate)
     -
     -
     -
     -
     - 376,400 before scan
     - cw_area
   * - W7
     - revision cw, first sequential RTL (multiply and subtract in one cycle)
     - route stage, stopped
     - -3.380 (placement)
     - -175.658
     -
     - 10,831 at the route stage
     - not run
     - 422,187 after scan (45.92%)
     - cw_area
   * - W8
     - C3, flow of W2, from the base's database
     - GDS; whole sign-off FAIL (electrical, record)
     - +0.269 (sign-off)
     - 0
     - +0.086 (sign-off, ff)
     - 11,045 at the route stage
     - 0
     - 417,648 after scan (45.42%), 546,766 routed
     - cw_area
   * - W9
     - W8 with the revision's repeater round in the ECO stage
     - GDS; whole sign-off PASS (30 passed, recorded)
     - +0.269 (sign-off)
     - 0
     - +0.086 (sign-off, ff)
     - 11,045 at the route stage
     - 0
     - 546,841 routed (55,008 cells)
     - cw_area
   * - K1 to K5
     - both revisions with spare clusters and the revision field, five rules
       for where the clusters stand
     - GDS (base); cw stopped at route, 535 to 1,098 violations
     - -0.566 to -0.074 (base)
     -
     -
     -
     - as left
     -
     - spares
   * - K9
     - base and cw with 55 clusters and the ECO stage's last steps; cw's
       channel above the delay table at 45% in global placement
     - GDS; whole sign-off PASS for both (29 and 30 passed, recorded)
     - +0.090 base, +0.365 cw (sign-off)
     - 0
     - +0.062 base, +0.111 cw (sign-off, ff)
     - 20,386 and 11,071 at the route stage
     - 0
     - 542,629 (53,282 cells) and 566,540 (57,543)
     - spares
   * - E1
     - m1: 31 spare cells and a tie output rewired on K9's base
     - GDS; whole sign-off FAIL on electrical (17 pins over the slew target),
       29 passed
     - +0.090 (sign-off)
     - 0
     - +0.062 (sign-off, ff)
     - the base's
     - 0
     - the base's
     - metal_change
   * - E2
     - m1: 32 spare cells of clusters 8 to 10 on K9's base, only the
       change's nets routed
     - GDS; whole sign-off FAIL on electrical (19 pins over the slew
       target), 30 passed; 91 nets rerouted
     - +0.090 (sign-off)
     - 0
     - +0.062 (sign-off, ff)
     - the base's
     - 0
     - the base's
     - metal_change
   * - K10
     - base and cw with three bank clusters placed in the place stage
     - base ECO stage stopped (21 antenna nets, a router violation); cw
       at -1.41 ns after its ECO stage; not signed off
     - -0.002 (base), -1.410 (cw), ECO stage
     -
     -
     - as left
     - 1 (base)
     -
     - spares
   * - K11
     - base with the bank clusters in the fill of the routed layout
     - GDS; whole sign-off FAIL on DRC (12 nwell.2a markers at cut decap
       cells)
     - +0.090 (sign-off)
     - 0
     - +0.062 (sign-off, ff)
     - 20,386 at the route stage
     - 0
     - 542,978 (53,330 cells)
     - spares
   * - K12
     - base and cw with the bank clusters, the fill placed again in the gaps
     - GDS; whole sign-off PASS for both (29 and 30 passed, recorded)
     - +0.090 base, +0.365 cw (sign-off)
     - 0
     - +0.062 base, +0.111 cw (sign-off, ff)
     - 20,386 and 11,071 at the route stage
     - 0
     - 542,978 (53,330 cells) and 566,889 (57,591)
     - spares
   * - E3
     - m1: 34 spare cells of the bank clusters 55 to 57 and clusters 9 and 8
       on K12's base, only the change's nets routed
     - GDS; whole sign-off PASS (30 passed, recorded); 82 nets rerouted
     - +0.090 (sign-off)
     - 0
     - +0.062 (sign-off, ff)
     - the base's
     - 0
     - the base's (542,978, 53,330 cells)
     - metal_change
   * - D1
     - cw RTL of C3, workload run with a monitor on the drain
     - simulation: 967 cycles a packet, 15 a voxel, 16,872 a tile
     -
     -
     -
     -
     -
     -
     - cw_area
   * - M3
     - ``miter_gather`` on the cw RTL
     - model check PASS, control FAIL as required
     -
     -
     -
     -
     -
     -
     - mutant_proofs
   * - R11, W10
     - ``make signoff`` in a clean clone of c37bf05 (release 1.1)
     - base DEF and GDS equal to release 1.0's rebuild, cw's to W9's; whole sign-off PASS (30 and 31 passed)
     - as R7, W9
     - 0
     - as R7, W9
     - as R7, W9
     - 0
     - as R7, W9
     - release
   * - R12, W11
     - ``signoff run --release`` of both revisions on R11 and W10
     - release bars PASS (30 and 31 passed)
     - as R7, W9
     - 0
     - as R7, W9
     - as R7, W9
     - 0
     - as R7, W9
     - release
   * - V1 to V8
     - cw with the gather-error interrupt, 36,137 cells after scan
     - whole layout; sign-off slack, electrical and clocks only
     - V1 -0.168 (sign-off), V2 to V8 met
     - 0 from V2
     -
     - 9,466 at the route stage
     - 0
     - 419,745 after scan
     - cw_interrupt
   * - V9
     - as V8, repeaters on the far wires' own routes
     - whole sign-off PASS (30 passed), recorded
     - +0.232 (sign-off)
     - 0
     - +0.071 (sign-off, ff)
     - 9,466 at the route stage
     - 0
     - 551,722 routed (54,247 cells)
     - cw_interrupt
   * - release 1.3
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of 3a6063a, one call
     - base, m1 and cw to GDS, whole sign-off PASS (30, 31 and 31 passed) and every own check, exit 0 after 8,111 s
     - as K12, E3, V9
     - 0
     - as K12, E3, V9
     - as K12, V9
     - 0
     - as K12, E3, V9
     - release
   * - F1 to F4
     - cw's RTL at 10 ns: synthesis as the flow (F1), aimed at 0.9 (F2), at 0.8 (F3), at 0.8 with high effort (F4)
     - placement
     - -2.171, -2.182, -2.673, -1.596
     - -215.6, -116.8, -58.6, -43.7
     -
     -
     -
     - 47.20%, 48.60%, 50.39%, 50.97% utilization
     - cw100
   * - F5
     - cw100 RTL, 38,761 cells (first start with the lanes' copies of K stopped at a 603-flop chain)
     - whole layout; the ECO stage's repair undid itself and a bank cluster found no room
     - -1.741 placed, +0.310 after the tree, -0.107 routed (stage)
     - -172.6 placed
     - +0.100 (ff, after the tree)
     - 9,952 at the route stage
     - 0
     - 47.87% utilization, 586,595 routed
     - cw100
   * - F6
     - as F5, ECO repair in rows cleared of fill, bank search to 120 um, long-wire slew on OpenRCX
     - whole sign-off FAIL (29 passed): shift-mode reset recovery, record
     - +0.061 func, -3.977 shift (sign-off)
     -
     - +0.076 (sign-off, ff)
     - 9,952 at the route stage
     - 0
     - 587,890 routed (60,256 cells)
     - cw100
   * - F7
     - as F6, the core reset port's buffers in the place stage
     - ECO stopped on a reset tree buffer (RSZ-3017)
     - -0.578 at global route
     - -1.9 at global route
     -
     -
     - 0
     -
     - cw100
   * - F8
     - as F6, the core reset port's buffers in the ECO stage on F6's routed layout
     - whole sign-off PASS (30 passed), recorded
     - +0.118 func, +4.194 shift (sign-off)
     - 0
     - +0.076 (sign-off, ff)
     - 9,952 at the route stage
     - 0
     - 587,641 routed (60,120 cells)
     - cw100
   * - Q1
     - cw100 with each macro port clock gated by its select (38,872 cells)
     - sign-off of timing, electrical and power only
     - -0.199 (sign-off)
     - -1.571
     - +0.076
     - 9,952 at the route stage (F8's; not read)
     - 0
     - 132.45 mW
     - cw100_power
   * - Q2
     - as Q1, placement given the configuration registers' clock latency
     - stopped at detailed routing
     - -0.901 at the route stage
     - -6.3
     - +0.284
     -
     -
     -
     - cw100_power
   * - Q3, Q4, Q5
     - gates with closing edges and memory_wake (38,966 cells, 7,060 registers)
     - Q3 ECO -0.287 (flow), Q4 sign-off with two slews over 0.5 ns, Q5 stopped in the ECO
     - +0.001 (Q4, sign-off)
     - 0
     - +0.092
     - 7,543 at the route stage
     - 0
     - 135.33 mW (Q4)
     - cw100_power
   * - Q6
     - as Q4, fill repeaters by the driver and on the reset port's branches
     - whole sign-off PASS (30 passed), recorded
     - +0.002 func, +0.329 shift (sign-off)
     - 0
     - +0.092 (sign-off, ff)
     - 7,543 at the route stage
     - 0
     - 585,090 routed (61,803 cells), 135.33 mW
     - cw100_power
   * - N1
     - the loader's change laid out from its netlist: base, cw, cw100
     - base route stage, 471 router violations; cw ECO stage, no fill for a bank cluster; cw100 final
     - cw100 -0.656 (flow)
     -
     -
     - 22,181 (base)
     - 471 (base)
     -
     - loader_change
   * - N2 to N5
     - the change on release 1.5's databases, stage by stage
     - cw, cw100 final; cw100 sign-off -0.011 ns (N5)
     - +0.072 cw, +0.047 cw100 (flow, N5)
     -
     -
     - as released
     -
     -
     - loader_change
   * - N6
     - as N5, the routed repair aiming 0.10 ns above zero at 10 ns
     - cw and cw100 whole sign-off PASS (30 passed each), recorded; base stopped after its fill, 32 router violations
     - +0.238 cw, +0.005 cw100 (sign-off)
     - 0
     - +0.087 cw, +0.022 cw100 (ff)
     - as released
     - 0 (cw, cw100)
     - 553,115 cw, 590,320 cw100; 128.58 and 136.69 mW
     - loader_change
   * - N7a to N7f
     - the base's change stage to its first route: a placement box, then the global placer spreading the new cells (density 0.6 to 0.3)
     - first detailed route
     - -0.484 to +0.035 (flow, at route)
     -
     -
     - 1,297 (N6) to none left by the change
     - 1,168, 783, 938; stopped at 9 and 11; 0 at density 0.3
     -
     - loader_change
   * - N8
     - the base's change with the new cells spread at density 0.3; a reclocked register keeps its clock arrival
     - whole sign-off: FAIL clocks (port skew 0.686 ns), then FAIL clocks (clock slew 154.99 ps at tt), then PASS twice; the last, on the committed stage, recorded (30 passed) with every own check
     - +0.117 func, +0.113 shift (sign-off)
     - 0
     - +0.046 (sign-off, ff)
     - as released
     - 0
     - 542,983 routed (53,295 cells), 130.75 mW
     - loader_change
   * - N9
     - m1 in metal on N8's base; a trial that released held nets round slow nets of the change
     - whole sign-off PASS (30 passed), recorded, every own check; the trial stopped on ``DRT-0073`` after 2,133 violations
     - +0.117 func, +0.113 shift (sign-off)
     - 0
     - +0.046 (sign-off, ff)
     - the base's routes
     - 0
     - the base's, 130.76 mW
     - loader_change
   * - N10
     - cw and cw100 with the final change stage
     - cw: DEF and GDS equal N6's; cw100: new leaf for ``entry_1[96]``, whole sign-off PASS (30 passed), recorded, every own check
     - +0.110 func, +0.293 shift, cw100 (sign-off)
     - 0
     - +0.032 cw100 (sign-off, ff)
     - as released
     - 0
     - 590,232 cw100 (62,308 cells), 136.72 mW
     - loader_change
   * - A1 to A3
     - the ray arithmetic against a Fermat solution on a grid along an axis (A1) and in every direction (A3); drain start to first beat in the workload (A2)
     - model, RTL simulation
     -
     -
     -
     -
     -
     -
     - document_figures
   * - Y1
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of a3b9256, one call
     - base, m1, cw and cw100 with the gather loader's change to GDS, whole sign-off PASS (31 passed each), every own check but cw100's power breakdown and its test (placement files the change flow does not write); exit 2 after 11,315 s, not signed off
     - as N8, N9, N6, N10
     - 0
     - as N8, N9, N6, N10
     - as N8, N6, N10
     - 0
     - as N8, N9, N6, N10
     - release
   * - Y2
     - cw100's power breakdown and its test in Y1's clone, on commit 814716c
     - both passed in 99 s: the breakdown reproduces ``report.json``; each broken input fails, the changed build read alone among them
     -
     -
     -
     -
     -
     -
     - release
   * - release 1.6
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of 719a09f, one call
     - base, m1, cw and cw100 with the gather loader's change to GDS, whole sign-off PASS (31 passed each) and every own check, exit 0 after 12,876 s
     - as N8, N9, N6, N10
     - 0
     - as N8, N9, N6, N10
     - as N8, N6, N10
     - 0
     - as N8, N9, N6, N10
     - release
   * - release 1.5
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of 937530a, one call
     - base, m1, cw and cw100 to GDS, whole sign-off PASS (30, 31, 31 and 31 passed) and every own check, exit 0 after 8,585 s
     - as K12, E3, V9, Q6
     - 0
     - as K12, E3, V9, Q6
     - as K12, V9, Q6
     - 0
     - as K12, E3, V9, Q6
     - release
   * - release 1.4
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of 6e3e783, one call
     - base, m1, cw and cw100 to GDS, whole sign-off PASS (30, 31, 31 and 31 passed) and every own check, exit 0 after 7,630 s
     - as K12, E3, V9, F8
     - 0
     - as K12, E3, V9, F8
     - as K12, V9, F8
     - 0
     - as K12, E3, V9, F8
     - release

Records: ``spares.rst`` (K1 to K9, both revisions laid out again with spare
cells and the revision field, and signed off in K9), ``metal_change.rst``
(E1, revision m1 made in metal on K9's base), ``first_synthesis.rst`` (S1, S2 and the lane count),
``placement.rst`` (P1 to P3), ``throughput.rst``, ``routing.rst`` (R1, R2),
``signoff.rst`` (R3 to R7, the whole sign-off runs with excerpts of their
reports), ``layout_closure.rst`` (L1 to L9: the channels' overflow, the
repair overhead, the core reset tree and the clock trunk; from L1 on the
overflow is counted with the route stage's layer adjustments),
``cw_synthesis.rst`` (C1, the first synthesis of revision ``cw``) and
``cw_layout.rst`` (W1 to W3, the layouts and sign-off runs of revision
``cw``), ``cw_area.rst`` (C2, C3, W7 to W9, the area recovery of ``cw``),
``cw_interrupt.rst`` (V1 to V9, revision ``cw`` with the gather-error
interrupt), ``cw100.rst`` (F1 to F8, revision cw at a 10 ns core period), ``cw100_power.rst`` (the power
breakdown of F8, Q1 to Q6, cw100 under its power budget) and ``cw100_port_use.rst`` (the use of
each macro port in the workload), ``loader_change.rst`` (N1 to N10, the
gather loader's change on the released layouts) and ``document_figures.rst``
(A1 to A3, the figures of the specifications that come from runs of their
own). ``release.rst`` records release 1.6 (the gather loader's change), runs Y1 and Y2 (the change from a clean clone of an earlier commit, not released), release 1.5, release 1.4, release 1.3, release 1.2, release 1.1 (R11, R12, W10, W11), release 1.0 (R8, R9, W4, W5) and its
rebuild on a replaced machine (R10, W6). ``mutant_proofs.rst`` records the
proofs tried on the survivors of the mutation run and the model checks that
prove them (M1 for base, M2 for cw). ``signoff.csv`` is written by the sign-off runs with ``--record`` of each
configuration (cw100's by Q6) and committed as written; later whole runs compare their figures
with it.

Changes to the RTL after freeze
-------------------------------

The base RTL was frozen at run R4. Since then ``rtl/`` changed twice, and the
revisions' RTL patches changed as listed. Each commit gives its reason.

.. list-table::
   :header-rows: 1

   * - commit
     - release
     - file
     - change and reason
   * - 4644ea8
     - 1.2
     - ``rtl/tfm_regs.sv``, new ``rtl/tfm_id_strap.sv``
     - ``ID`` bits 7:0 from one tie cell a bit, read values unchanged, so
       that a later revision can change its ``ID`` in metal alone
   * - c29f726, 797ee32
     - 1.1
     - ``eco/cw/rtl.patch``
     - the sequential coherence weight, for cw's starting utilization
       (48.58% against 48%) and then the weight's multiply cycle (-3.38 ns
       at the first placement); runs C2, C3, W7 to W9
   * - 4891dbf
     - 1.2
     - ``eco/m1/rtl.patch``
     - revision m1's gather-error interrupt, made in metal (E1 to E3)
   * - c163294
     - 1.3
     - ``eco/cw/rtl.patch``
     - cw takes m1's interrupt in its RTL, ``ID`` 0x48544D12 (V1 to V4)
   * - 5a8270e, 858c9ba, 7e58a8c, ebd20b0
     - 1.4
     - ``eco/cw100/datapath.patch``, ``solver.patch``, ``weight.patch``
     - revision cw100, cw at 10 ns: the long paths of the delay fetch,
       accumulation lanes, adder tree, solver compare and weight unit cut in
       the RTL (runs F1 to F6)
   * - 937530a
     - 1.5
     - ``eco/cw100/wrapper_gates.patch``
     - cw100's memory clock gates, for its power budget of 150 mW (runs Q1 to
       Q6)
   * - 4d09ee1
     - after 1.5
     - ``rtl/tfm_gather_load.sv``
     - an abort discards a gather from its buffered beat 0, and no beat held
       by an aborted run starts the next volume; made on each revision's
       release 1.5 database (runs N1 to N10)

Build times
-----------

The throughput check builds the whole testbench in Verilator and runs its
workload test. The testbench's tasks, with their timing controls, become one
C++ function, which grew to 15.9 MB with revision cw's runs, and the C++
compiler's optimizer took 23 of the 25 minutes over it. The check now
builds the testbench unoptimized: 69 s for cw's, and the workload then runs
in 1.25 s instead of 0.18 s, with the same 16,872 cycles.

