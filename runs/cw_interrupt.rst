Revision cw with the gather-error interrupt (runs V1 to V9)
============================================================

Revision ``cw`` takes the gather-error interrupt of ``m1`` in its RTL
(``eco/cw/rtl.patch``, commit c163294; specification, Gather-error
interrupt in revision cw), and was synthesized and laid out again from its
frozen start on the base's database. Base and m1 stay as released in 1.2:
every change to the ECO stage below was run on the base again, and its final
DEF and GDS kept release 1.2's SHA-256 sums, as did m1's after the comment
added to its script.

Synthesis and placement
-----------------------

The change adds 87 cells after scan (36,050 to 36,137) and two scan flops
on the ``fabric_clk`` chain (461 to 463 flops). The starting utilization is
45.65% of the free core, against 45.59% in K12 and the 48% limit. The
interrupt bank of the register file now has nine flops, so the ECO stage
placed four bank clusters (55 to 58) where the base has three.

The new netlist placed differently from K12's, and with shorter critical
paths: the setup slack after the clock tree was -1.887 ns (TNS -163 ns)
against -2.383 ns (-216 ns), and at the global route -0.941 ns (-8.4 ns)
against -2.175 ns (-44.7 ns). The setup repairs after the tree and at the
route stage therefore added 13,019 and 13,882 um2, against 22,564 and
17,324 um2, and the layout ended with 3,300 fewer cells than K12 (repair
area by step below). The global route of the route stage overflowed by
9,466 tracks, against 11,071 in K12, from the same outline and channels.

Closing the ECO stage
---------------------

The first layout (V1) ended the ECO stage 0.344 ns short of setup. Its round
of repeaters split a clock leaf of 12 registers whose slew read 0.295 ns:
nine flops of the first accumulation lane south-east of the leaf's buffer
and three bits of the outside-window counter north of it. The rule parted
the sinks east and west of the driver, and every sink lay a few um east of
its output pin, so one clkbuf_8 went to the middle of all twelve, 250 um
from either group. It launched the lane's flops 0.5 ns later and met the
slew target at neither group. The sign-off read::

  fail setup/func/ss_100C_1v60: -0.16773 ns (at least 0), u_accum_0/result_sample[2]$_DFF_PP0_/Q to u_adder_tree/lane_sum[15]$_DFF_P_/D
  fail slew/func/tt_025C_1v80: 178.02 ps (at most 150), u_sequencer/oow_count[1]$_DFFE_PP_/CLK; 12 of 6593 pins over
  fail slew/func/ss_100C_1v60: 1 pins over; worst u_delay_fetch/rebuffer18298/A 0.5202 ns (at most 0.5)

From V2 on, the stage parts a leaf's sinks along the axis on which they
spread most, and runs the routed repair once more where its repeaters leave
setup or hold missed. V2 put one buffer beside each group, and the repair
took setup from -0.213 to +0.078 ns. Slack and the clock checks passed, and
one pin stayed over the slew limit: the input of a buffer 1,115 um from its
driver, at the end of a wire that ran 720 um in met1, which the stage read
at 0.429 ns and the sign-off at 0.519 ns.

.. list-table::
   :header-rows: 1

   * - run
     - wires of 1,000 um or more over 0.40 ns at the stage
     - sign-off
   * - V3
     - repeaters of the stage's wire rule, one for every 400 um, placed by
       the legalizer: 3 wires, then 6 and 1 more in later rounds, 1,107
       cells gave way, repeaters moved up to 141 um
     - 2 pins over, 1.48 ns at a repeater whose input wire was routed
       2,061 um for 385 um
   * - V4
     - the routed repair of the whole layout to 0.40 ns (three calls)
     - 9 pins over, up to 0.694 ns
   * - V5
     - the 3 nets routed again at twice the width and spacing
     - 0.593 ns at the same pin (0.222 pF, 1,526 ohm, against 0.191 pF and
       1,879 ohm)
   * - V6
     - one buf_8 each in the decap and fill nearest the middle of the
       straight line, 175 to 225 um off it
     - 1 pin over, 0.504 ns
   * - V7
     - two buf_8 each, at a third and two thirds, up to 293 um off
     - 3 pins over, 1.06 ns on a middle part routed round the spine rows
   * - V8
     - one buf_8 each where the longer part of the straight line is
       shortest
     - 3 pins over, 0.647 ns
   * - V9
     - one buf_8 each in the decap and fill within 10 um of the wire's own
       route, where the longer part is shortest (at most 722 um)
     - 0 pins over

The wires run through the rows beside the spine, where the routes are
crowded. A repeater away from the old route left its two parts to find
tracks elsewhere, and they went round. On the route itself they take the
tracks that the old wire freed. No cell moves, and the repeaters take decap
and fill cells as the bank clusters do. Every version of the stage was run
on the base again (V2, V3, V6 and V9), and none changed its final DEF or
GDS: the base's one split leaf spreads further east to west than north to
south, so its sinks are parted as before, its setup after the repeaters is
+0.029 ns, so the repair does not run again, and it has no pin 1,000 um or
more from its driver over 0.40 ns (its farthest such pin, at 0.418 ns, is
932 um away).

Sign-off of V9
--------------

The whole sign-off of V9 ran with ``--record``::

  PASS  bench        16 of 16 items passed, 174 s
  PASS  frozen       3 of 3 items passed, 196 s
  PASS  electrical   19 of 19 items passed, 208 s
  PASS  slack        48 of 48 items passed, 211 s
  PASS  clocks       16 of 16 items passed, 379 s
  PASS  mutants      2 of 2 items passed, 830 s
  figures: bench_tile_cycles=16872 synth_cells=36137 die_area_um2=3.3336e+06 core_area_um2=3.2926e+06 cell_area_um2=5.5172e+05 wire_length_um=2.4679e+06 power_mw=128.24 period_ns=12.5 setup_slack_ns=0.23198 hold_slack_ns=0.071418 timed_endpoints=33027 exceptions=10 excepted_endpoints=5338 max_delays_ns=12.5
  SIGNOFF PASS harpy_tfm-cw: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found the pins, the pin order and the outline equal to the
base's final DEF in both modes at every corner. The own checks of ``make
signoff-revision REVISION=cw`` followed it (results in the README).

.. list-table::
   :header-rows: 1

   * - figure
     - cw K12 (release 1.2)
     - cw V9
   * - cells after scan, starting utilization
     - 36,050, 45.59%
     - 36,137, 45.65%
   * - scan chains
     - 12, the ``fabric_clk`` chain 461 flops
     - 12, the ``fabric_clk`` chain 463 flops
   * - spare cells
     - 928 in 58 clusters, 6,818 um2
     - 944 in 59 clusters, 6,934 um2
   * - routed cells, area
     - 57,591, 566,889 um2
     - 54,247, 551,722 um2
   * - setup func, ss / tt / ff (ns)
     - +0.365 / +2.763 / +3.656
     - +0.232 / +2.804 / +3.723
   * - setup shift, ss / ff (ns)
     - +0.292 / +8.032
     - +2.240 / +8.769
   * - hold, ss / tt / ff (ns), both modes
     - +0.422 / +0.216 / +0.111
     - +0.365 / +0.155 / +0.071
   * - global-route overflow at the route stage
     - 11,071
     - 9,466
   * - tile period (bench)
     - 16,872 cycles
     - 16,872 cycles
   * - power at tt on the workload
     - 130.7 mW
     - 128.2 mW
   * - worst clock slew (tt), mean core_clk arrival (ss)
     - 118 ps, 4.99 ns
     - 143 ps, 4.91 ns

Repair area by step, in um2 added:

.. list-table::
   :header-rows: 1

   * - step
     - cw K12
     - cw V9
   * - place: global placement, reset tree, spares, port buffers
     - 81,938
     - 83,005
   * - place: electrical repair
     - 6,638
     - 6,810
   * - tree: clock tree and scan enable
     - 11,810
     - 10,028
   * - tree: setup and hold repair
     - 23,230
     - 13,398
   * - route: electrical, setup, hold and antenna repair
     - 23,039
     - 16,894
   * - ECO: routed repair, repeaters, bank clusters
     - 876
     - 1,730

Only the interrupt's own logic and its two flops come from the change. The
rest of the movement comes from placing a changed netlist again: the
critical paths of the adder tree came out shorter after the tree (-1.887 ns
against -2.383 ns), so the setup repairs added about 15,000 um2 less, and
the routed layout holds 3,344 fewer cells and draws 2.5 mW less. The worst
setup path is of the same family as in K12 (an accumulation lane's result
into the adder tree's lane sum, +0.232 ns). Hold at ff fell from +0.111 to
+0.071 ns on the scan path ``u_accum_0/pair[0]`` to ``pair[17]``, whose
capture flop is on the clock leaf that the ECO stage split. Shift setup at
ss is now bound by the core reset's recovery into the weight unit (+2.240
ns), with no shift path near K12's +0.292 ns. The worst clock slew rose to
143 ps at tt against the 150 ps limit.

Not run on V9: the hand-off views were written by the own checks and
checked there (``make check-views``), but the integration notes' clock
insertion table for cw still gives run W9's figures.
