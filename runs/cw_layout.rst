Layout and sign-off of revision cw
==================================

Revision ``cw`` is laid out on the base revision's saved database
(``make layout REVISION=cw``). Its floorplan stage links the cw netlist and
swaps in the scan flops, and its next stage (``flow/from_base.tcl``) reads the
outline, rows, tracks, pins, macros, blockages, taps and power grid of the
base's database after the grid stage into that netlist. The stage compares
each of these sections of the DEF that it writes with the base's and stops on
any difference. Placement, the trees, routing, the ECO stage and the GDS then
run as in the base. The sign-off's frozen check compares pins, pin order and
outline with the base revision's final DEF.

Up to W2 the cw flow ran the base's floorplan, macro, pin and grid scripts
on its own netlist instead (run W3 below).

W1: first layout and whole sign-off
-----------------------------------

Run W1 laid out the netlist of run C1 with the flow of run R4. Scan
replacement took the cells to 37,742 and 446,706 um2, 48.58% of the 919,436
um2 of free core, against the revision's target of 48%. Eleven core chains of
599 or 600 flops and the fabric chain of 461 were stitched. Placement ended at
-0.607 ns (TNS -9.067 ns), the tree repair at +0.595 ns, and the routed
database after the ECO stage at +0.145 ns setup and +0.466 ns hold at ss with
0 router violations and 0 antenna nets. Global routing overflowed as in the
base (18,108 tracks at the route stage).

The whole sign-off (``signoff run signoff/harpy_tfm_cw.toml -j 8``) passed 29
checks and failed two::

    FAIL  electrical   15 of 19 items passed
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_delay_table/u_sram/dout1[3] 28.99 fF (at most 27.56)
            fail capacitance/func/tt_025C_1v80: 1 pins over; worst u_delay_table/u_sram/dout1[3] 27.74 fF (at most 27.56)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for harpy_tfm-cw: run once with --record, and commit it
    SIGNOFF FAIL harpy_tfm-cw (not signed off): 29 passed; failed: electrical, record

The frozen check passed (pins, pin order and outline equal the base's), as
did bench (16,872 cycles a tile), equivalence, rtl, gate simulation, coverage
(98.5% of lines, 96.6% of branches), mutants (28 of 30, 19 of 20 in control
logic), DRC, LVS, IR and slack: setup +0.228 ns and hold +0.460 ns at ss,
hold +0.099 ns at ff.

The capacitance miss is one read data output of the delay table. Its net
runs 85 um to a repair buffer and carries an antenna diode, and the flow's
last repair had read it within the limit. Keeping a tenth of the SRAM
outputs' limit in hand in the flow's copies of their views was tried: it
crowded the macro pins, and detailed routing stopped with 577 violations and
390 antenna nets, so that margin was withdrawn.

W2: the signed-off cw layout
----------------------------

W2 is the netlist of C1 laid out with the flow of R6: the closure changes of
L9, scan stripes by flop count and the ECO repair aimed at 0.45 ns. The SRAM
input diodes of R7 are not used in cw: with them, detailed routing still had
930 violations after nine iterations and was stopped. The whole sign-off
(``signoff run signoff/harpy_tfm_cw.toml -j 14 --record``) ends::

    PASS  frozen       3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    SIGNOFF PASS harpy_tfm-cw: 30 passed; not applicable: rebuilt, levels, faults, record

Setup slack is +0.275 ns at ss, +2.689 ns at tt and
+3.656 ns at ff; hold +0.394, +0.160 and +0.060 ns. The
routed layout has 57,462 cells and 580,489 um2, the workload takes
132.1 mW at tt (an estimate) and the IR drop is 0.042%. Coverage is
98.5% of lines and 96.6% of branches, and the mutants the
same three kinds as in the base survive (17, 20 and 100 in this draw).

The own checks on W2 (``make own-checks REVISION=cw``): the four-state reset
check, the scan shift of every chain of the routed netlist (12 chains), the
proof of the routed netlist against the cw RTL (equivalent), the throughput
check (16,872 cycles), the views check (16 passed, once it read the unread
inputs through the configuration's includes) and the unit tests of the
weight and the datapath passed. The floorplan and routed checks fail on one
item each, the starting utilization of 48.58% against 48%, which is listed
in ``signoff/pending``.

W3: the start from the base's database
--------------------------------------

W3 rebuilt the W2 layout with the stage that reads the base's database in
place of the floorplan, macro, pin and grid scripts. Every section that the
stage compares equalled the base's::

    from_base: rows        equal to the base (1453 lines)
    from_base: components  equal to the base (11321 lines)
    from_base: pins        equal to the base (1361 lines)
    from_base: blockages   equal to the base (19 lines)
    from_base: specialnets equal to the base (62122 lines)
    from_base: 11312 taps made from the base's list

The DEF of that stage is the same file as W2's grid stage wrote, and
placement, the trees, routing, the ECO stage and the GDS merge gave the W2
files again: the placed DEF, the final DEF and the GDS have W2's SHA-256
sums. The sign-off of W2 therefore stands for W3 and was not run again. The
floorplan and routed checks on W3 gave 87 passed and the one open item, the
starting utilization. ``make test-from-base REVISION=cw`` shows the stage
failing on a base DEF that has one macro more than the netlist, and passing
on the base's own.
