Revision cw100 at 10 ns
=======================

Revision cw100 is cw at a 10 ns core period (specification, Speed grade
cw100). These runs took cw's RTL to the new period and recorded what it
needed.

Synthesis alone
---------------

Runs F1 to F4 synthesized cw's RTL at grade 100 and placed it in the base
outline, with scan flops, clock gates, 5% OCV and 0.375 ns of setup
uncertainty. F1 used the flow's synthesis as it stands, and F2 to F4 aimed
synthesis at 90% and 80% of the period and at a higher effort, to see how
far gate sizing and structure alone would go.

.. list-table::
   :header-rows: 1

   * - run
     - synthesis
     - cells
     - starting utilization
     - placed WNS (ns)
     - placed TNS (ns)
     - worst group
   * - F1
     - as the flow
     - 39,624
     - 47.20%
     - -2.171
     - -215.6
     - weight unit product
   * - F2
     - aim 0.9
     - 42,076
     - 48.60%
     - -2.182
     - -116.8
     - weight unit product
   * - F3
     - aim 0.8
     - 45,286
     - 50.39%
     - -2.673
     - -58.6
     - weight unit product
   * - F4
     - aim 0.8, high effort
     - 45,779
     - 50.97%
     - -1.596
     - -43.7
     - delay fetch ``lane_inside``

A tighter aim lowered the total but not the worst slack, and cost up to 3.8
points of utilization against the limit of 48%. The worst paths are the
weight unit's multiply into its product register behind a one-hot step
register with a wide fan-out, the delay fetch's window test behind a select
of the transmit word, the third multiply and the bisection step of the
solver loop, the interpolation of the accumulation lanes and the sum of the
adder tree. These are fixed in the RTL (below), and synthesis is left as it
stands. The same RTL synthesized at 12.5 ns had given 45.65%, so part of
F1's 1.55 points is logic that gatesyn sized up to just meet 10 ns.

At 10 ns the memories' read paths keep 2.1 to 3.4 ns of placed slack (the
partial sums' port 1 the least), so reads that leave half a cycle need no
change. Of the port paths, ``voxel_tready`` into the weight unit's step
enables had -0.325 ns in F1 (+0.293 ns placed at 12.5 ns in V9) and
``gather_tvalid`` into the gather loader's skid buffer +0.048 ns.

Pipeline in the RTL
-------------------

The RTL changes of the speed grade are patches applied after cw's
(specification, Speed grade cw100): the delay fetch, accumulation lanes and
adder tree were cut into more stages with the lanes' requests and the bank
reads at their cycles, the weight unit was scheduled afresh over 19 cycles,
and the solver lane's compare and the ray issue's position arithmetic were
simplified. Each was tried on its own in the same placement trial as F1 and
judged there; the placed slack of a group moved by up to 0.8 ns between
trials of unchanged logic, so only changes whose gain stood out of that
spread, or that simplify the logic, were kept. A copy of ``K`` beside each
solver lane's multipliers showed no gain.

First layout (F5)
-----------------

The first start with all four patches stopped in the place stage: the
lanes' copies of ``K`` had added 48 flops, and chain 0 of the 11 core_clk
chains came to 603 flops against the limit of 600, at 47.87% plus those
flops (48.07% of the free core). Without the copies the layout started again
from synthesis: 38,761 cells, 7,053 registers, 47.87%, chains of 599 and
600 flops. Placed, the worst setup slack was -1.741 ns (TNS -172.6 ns), in
the delay fetch's pair stage, against the aim of about -0.5 ns; the repair
after the clock tree brought it to +0.310 ns at ss with hold at +0.100 ns
at ff, and the route stage to +0.185 ns at global route. Detailed routing
left no violation.

The ECO stage then read -0.107 ns and 124 pins over its slew target of
0.45 ns. Its routed repair buffered 139 nets, but legalizing 148 new buffers
among the decap and fill moved cells by up to 122 um, which took the wires
of 2,434 nets, and the repair undid its round (``RCX-0934``) in each of its
three calls::

  [INFO DPL-0009] Utilization: 97.7%
  max displacement          122.1 u
  [INFO EST-0312] 2434 routed nets lost their wires, because their pins changed.
  [INFO RCX-0934] Undone before the route, since it takes the wires of too many nets.
  eco: repair call 1 leaves 124 pins over their limits, setup -4.206, hold 0.058

The setup figure of the calls is that of the repair's session, with the
scan case analysis lifted for the scan enable's limits: in that session the
shift-mode path from ``core_rst_n`` through the reset bypass counts, which
F6's sign-off later found missing too.

ECO with cleared fill (F6)
--------------------------

In cw100 the ECO stage now takes the decap and fill out before its routed
repair and lays them again after it. The repair then left no pin over
0.45 ns, and the routed setup stayed at -0.113 ns as the stage reads it. The
bank cluster of the interrupt registers found no fill within 60 um of their
centre; the search now goes to 120 um where none lies within 60 um, which
leaves the clusters of the released layouts where they were. The long-wire
slew was read on OpenRCX's extraction, as the sign-off reads it
(section below), and one pin, 564 um from its driver at 0.453 ns, took a
repeater.

The whole sign-off of F6 failed on one item, and on the record, which
needs a run with ``--record``::

  FAIL  slack        47 of 48 items passed
        fail recovery/shift/ss_100C_1v60: -3.977 ns (at least 0), core_rst_n to
        g_lane[2].u_lane/slot_pass[16]$_DFF_PP0_/RESET_B; 821 of 1286 endpoints miss
  SIGNOFF FAIL harpy_tfm_cw100 (not signed off): 29 passed; failed: slack, record

In shift mode the reset comes from the port through the bypass select and
the reset tree, and the SDC bounds every path from ``core_rst_n`` by one
core period, 10 ns. The port's own net reached its four loads (both stages
of the core's reset synchronizer, the select and the fabric's synchronizer)
through 41 repair buffers and inverters, mostly the weakest, so the select
saw the port 9.1 ns late and the far flops 14.7 ns late. At 12.5 ns the same
structure had met the bound (V9). Functional setup met at every corner
(+0.061 ns at ss), and every other check passed: DRC, LVS, antennas,
equivalence, the bench, gate-level runs, coverage, mutants, electrical,
clocks, IR and the frozen pins and outline.

Long-wire slew as the sign-off reads it
---------------------------------------

The ECO stage of V9 read the slew at the end of long wires up to a fifth
under the sign-off. The cause is the extractor: the flow times its routed
layouts on the layout tool's own extraction, and the sign-off extracts with
OpenRCX. On V9's routed layout, net for net, OpenRCX gave a median of 3.4%
more resistance and 6% less total capacitance, with the couplings kept
apart. The layout tool's timer reading OpenRCX's SPEF gave the sign-off's
slew (0.3967 ns against 0.3972 ns at the delay table's ``addr0[0]``), while
its own extraction, direct or written and read back as SPEF, read the long
wires up to 34% lower and short nets higher (28,667 pins over 0.25 ns
against 22,224). In cw100 the ECO stage therefore extracts the routed
layout with OpenRCX for its check of long wires, and every pin over 0.45 ns
on a wire of 300 um or more, its routed length counted, gets a repeater.
The rule of V9 (0.40 ns as the stage read it, 1,000 um apart) stays for the
released revisions, whose layouts must not change.

Reset port buffers in the place stage (F7)
------------------------------------------

F7 gave the port's net its own buffers in the place stage, after the reset
tree: a buf_16 at the port, a buf_8 beside the core's synchronizer and its
select, and the fabric branch of 1,634 um in four buf_8 steps, all kept from
later repairs. Placed, the port reached the core's synchronizer in 0.88 ns
and the fabric's in 1.70 ns, against 9.1 and 6.2 ns before, and the shift-mode
path no longer set the ECO repair's figure (+0.091 ns). But the layout that
followed differed from F6's from the placement on: the route stage ended at
-0.578 ns at global route (F6: +0.185 ns) and the routed layout had 89 pins
over the slew limit (F6: 12). The ECO stage's repair undid its one round,
which had cut the pins over its target from 164 to 65 but left setup at
-2.129 ns, and its second round of repeaters stopped on a buffer of the
reset tree, which is kept as built::

  [INFO RCX-0912] Round 1 undone: it brought violations, or lost a check that was met:
    setup slack -2.129, total -73.918, hold slack 0.096, pins at or over limits 65
  [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin
    'core_reset_buffer_6_0/A': core_reset_buffer_6_0 is under dont_touch

The rounds of repeaters now leave a pin on a net kept as built to the
repair, as they leave the clock trees. Since F6's layout had met every
functional check, the port's buffers moved to the ECO stage of cw100, on
F6's routed layout: the fill is cleared, every placed cell is held, the
buffers are inserted and legalized, and the port's net and the new nets are
routed before the routed repair (F8).

Reset port buffers in the ECO stage (F8)
----------------------------------------

F8 repeated F6's layout to the route stage, byte for byte as far as the
logs show (+0.310 ns after the tree, +0.185 ns at global route, the same
routed figures), and its ECO stage laid the port's buffers on the routed
layout: the fill cleared, every placed cell held, six buffers inserted and
legalized in place of 41, and the port's net and the new nets routed before
the repair. The rounds of repeaters then took 24 long wires, and the second
repair left no pin over the slew target at -0.057 ns as the stage reads
it. OpenRCX's reading gave one far wire over 0.45 ns (0.451 ns at a pin 564
um from its driver), which took its repeater. The whole sign-off passed and
was recorded::

  PASS  slack        48 of 48 items passed, 211 s
  PASS  frozen       3 of 3 items passed, 291 s
  PASS  lvs          11 of 11 items passed, 680 s
  figures: ... power_mw=166.86 period_ns=10 setup_slack_ns=0.11768 hold_slack_ns=0.076071 ...
  SIGNOFF PASS harpy_tfm_cw100: 30 passed; not applicable: rebuilt, levels, faults, record

F8's final DEF and GDS have the SHA-256 sums 85fdff98e56d1389d970c992020f5bee9db1248f71469fafaf53749e208bc106
(``harpy_tfm.def``) and 2f5fad45a315f1e9aeeee48663c06c4fac9537b49721a0f204c78ff3c6c5ca21
(``harpy_tfm.gds``).

A clean clone of commit ba87639, whose ``build`` started empty, was given
``make signoff-revision REVISION=cw100 SIGNOFF_FLAGS=--release``, which
builds cw100 alone and the base only to its power grid. Its final DEF and
GDS came out with the sums above, byte for byte as F8's. Its sign-off with
the release bars passed 30 checks, the record's 16 items among them, and
stopped with an error in ``frozen``, because that clone had no base
revision's final DEF to compare against; ``make signoff`` builds the base
first::

  ERROR frozen       0 of 1 items passed, 0 s
  PASS  drc          3 of 3 items passed, 851 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL harpy_tfm_cw100 (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults

Every own check of cw100 then passed in that clone (four-state reset,
floorplan and routed checks, the scan shift of the routed netlist, its
proof, throughput, views, the model checks of the mutants, the unit tests,
the start from the base, the saturated count and the six drifting-phase
runs), and the call ended after 36 minutes with the sign-off's failure as
its only one. This was not the release.

Release 1.4, one ``make signoff SIGNOFF_FLAGS=--release`` of the four
revisions in a clean clone of commit 6e3e783, built cw100 again with the
same DEF and GDS sums as F8 and signed it off with the release bars and the
base's final DEF for its frozen check (``SIGNOFF PASS harpy_tfm_cw100``, 31
passed, record included), and every own check passed (record of the
releases).

Against cw
----------

.. list-table::
   :header-rows: 1

   * - figure
     - cw, V9 (12.5 ns)
     - cw100, F8 (10 ns)
   * - cells after scan, starting utilization
     - 36,137 cells, 419,745 um2, 45.65%
     - 38,761 cells, 440,103 um2, 47.87%
   * - routed cells and area
     - 54,247 cells, 551,722 um2
     - 60,120 cells, 587,641 um2
   * - setup func, ss / tt / ff (ns)
     - +0.232 / +2.804 / +3.723
     - +0.118 / +2.094 / +2.822
   * - setup shift, ss / tt / ff (ns)
     - +2.240 / +6.790 / +8.769
     - +4.194 / +6.692 / +7.836
   * - hold, ss / tt / ff (ns), both modes
     - +0.365 / +0.155 / +0.071
     - +0.408 / +0.172 / +0.076
   * - global-route overflow at the route stage
     - 9,466 tracks
     - 9,952 tracks
   * - core_clk mean arrival at the registers, ss / tt / ff (ns)
     - 4.909 / 2.768 / 1.838
     - 5.271 / 2.960 / 1.959
   * - clock skew, worst clock slew
     - 0.522 ns, 143 ps
     - 0.430 ns, 122 ps
   * - tile period (bench)
     - 16,872 cycles, 210.9 us
     - 16,872 cycles, 168.7 us
   * - power on the workload (tt), of it the macros
     - 128.2 mW, 73.2 mW
     - 166.9 mW, 91.5 mW
   * - static IR drop (macros at 4 and 5 mW)
     - 0.042%
     - 0.052%

Area added by each step, in um2:

.. list-table::
   :header-rows: 1

   * - stage, step
     - V9
     - F8
   * - place: timing-driven global placement
     - 71,476
     - 70,871
   * - place: reset tree, spare clusters, port buffers
     - 11,509
     - 10,794
   * - place: electrical repair
     - 6,810
     - 5,521
   * - clock tree stage: trees and scan enable
     - 10,028
     - 13,216
   * - clock tree stage: setup repair
     - 13,019
     - 18,579
   * - clock tree stage: hold repair
     - 379
     - 514
   * - route stage: electrical repair
     - 2,251
     - 2,230
   * - route stage: setup repair
     - 13,882
     - 22,888
   * - route stage: hold and antenna repair
     - 761
     - 1,731
   * - ECO stage, bank clusters included
     - 1,730
     - 1,046

The largest step in both is the timing-driven global placement, which left
13,071 ``rebuffer`` cells in cw100's placed netlist: it rebuffers the paths
that it finds late on its estimated wires as it places, and keeps the
buffers. Of the repairs proper, the setup repairs after the tree and at the
route stage grew most against V9 (by 5,560 and 9,006 um2), which is where
the shorter period costs area.

Still open
----------

- The aim of placed timing within about 5% of the period before the clock
  tree is not met: -1.741 ns (17%) in F5 and F8, against -1.58 ns at 12.5 ns
  in V9's placement.
- The bench's ABORT window sets the weight unit's 19 cycles (review H2).
- The global-route overflow stays (9,952 tracks at the route stage).
- No macro was moved and the spine channels' horizontal overflow was not
  attacked: the worst paths lay in the logic, not across the channels.
- The core_clk chains are at their limit (599 and 600 flops) and the
  utilization 0.13 points under 48% (review H11).
