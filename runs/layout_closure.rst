Layout closure of the base revision
===================================

Runs L1 to L9 take the frozen base netlist (34,659 cells, 408,578 um2 after
scan) back through the layout to close four open classes of run R4: the
global-route overflow (review L2), the cell area that repair adds, the serial
core reset (review L5) and the long core clock insertion. L1 to L4 are
placements, judged at the placement's global-route estimate. L5 to L9 go to
GDS. Every figure below comes from the flow's own logs of the named run, from
``make clock-report`` (``flow/clock_report.tcl``) on the final database with
the kit's extraction, or, where marked, from the sign-off command.

The placement estimate now uses the route stage's layer adjustments, so that
it and the route stage report the same quantity. On R4's placement it reads
18,094 tracks with the old met1 adjustment and 10,131 with the new one.

Global-route overflow
---------------------

The buses that cross each spine channel were counted on R4's routed DEF, by
tracing every wire through the repair buffers back to the synthesized net
and cutting each channel at x = 700 to 2,000 um. The derivation is in the
specification's floorplan section. The densest cut holds 211 wires in the
53 um channel above the spine and 347 in the 128 um channel below. About 40%
of them are local wires of units that are strung along a channel (the
accumulation lanes in their 540 um guides, the delay fetch spread from the
gap between banks 0 and 1 to x 1,590 um, and solver lanes 1 and 2 spread
over the channel below). The rest are the gather write data, the lane
results on their way to the adder tree, the ray bus and the time writer.

The same routed DEF shows that detailed routing laid up to 56 horizontal met1
wires across a 27.6 um gcell of either channel, 69% of its 81 tracks, where
the global router, at a met1 adjustment of 0.45, counts about 45. The global
router's capacity therefore disagrees with what the detailed router found,
and met1 is now adjusted by 0.30, which leaves 57 tracks. The adjustment is
the same at the placement estimate and the route stage.

Four placements tried to take demand out of the channels. None beat R4's
arrangement at the same estimate, so R4's arrangement stays:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks)
     - placed WNS (ns)
     - result
   * - R4
     - as signed off, estimate with met1 at 0.45 / 0.30
     - 18,094 / 10,131
     - -0.323
     - reference
   * - L1
     - buffers of timing-driven placement not kept, setup repair after
       legalizing; delay fetch between the guides of lanes 1 and 2, adder tree
       and drain over the partial sums (met1 at 0.45)
     - 30,179
     - +0.476
     - worse: the repair after placement added 45,800 um2, and the fetch
       pulled the delay table's read bus 500 um along the channel above
   * - L2
     - accumulation lanes in the gaps west of their banks, beside the port 0
       address pins (met1 at 0.45)
     - 21,950
     - -0.424
     - worse above the delay table (10,054 against 7,317): lanes 0 and 3 in
       the corner columns send their results 2,000 um east
   * - L3
     - delay fetch in the gap between the delay and transmit tables with the
       transmit table mirrored, adder tree and drain at the east end (met1 at
       0.30)
     - 13,180
     - -0.779
     - worse: 6,688 above the spine against 4,231
   * - L4
     - spine split by the crossing wires, 68.5 um above and 112.6 um below
       (met1 at 0.30)
     - 12,487
     - -1.314
     - worse below (4,461 against 2,910), and the solver lanes lose room

L5 to L9 keep R4's arrangement with met1 at 0.30 and add the reset tree and
the new clock trunk. At the route stage of L8 and L9 the global router
reports 8,698 tracks over capacity (met1 5,398, met2 827, met3 2,343, met4 130), almost all
horizontal, 5,945 of them in the channel above the spine and 2,815 below,
tightest at (1,200.6, 993.6) um at 134%. Detailed routing closes with no
violation. The target of a global route without overflow is therefore still
missed after three well-founded attempts, and the route stage keeps
``-allow_congestion`` with its written reason. The cause is the horizontal
demand of the units and buses in the two spine channels, which the frozen
outline limits to 181 um of height.

Repair overhead
---------------

R4 grew from 408,578 um2 after scan to 543,793 um2 routed. By step, from the
placement log's area lines and the database area after each stage:

.. list-table::
   :header-rows: 1

   * - step
     - R4 (um2)
     - L9 (um2)
   * - timing-driven global placement, buffers and sizes kept
     - +68,800 (63,578 and 5,222 in its two passes)
     - +71,811
   * - core reset tree
     -
     - +4,320
   * - port buffers, electrical repair after placement
     - +13,877
     - +8,356
   * - clock trunk and trees
     - +8,957
     - +10,888
   * - scan enable repair after the tree
     - +1,093
     - +1,030
   * - setup and hold repair after the tree
     - +8,913
     - +19,989
   * - electrical, setup and hold repair on global routes
     - +31,376
     - +15,634
   * - antenna repair, detailed routing
     - +810
     - +541
   * - ECO stage
     - +1,389
     - +766
   * - routed
     - 543,793
     - 541,913

The largest class is the buffering that timing-driven global placement does
at overflows of 0.3 and 0.18 and keeps, mostly on the long nets that cross
the macro field (11,528 cells named by that pass in R4). L1 turned it off
and repaired after legalizing instead: electrical repair then added 40,400
um2 and setup repair 45,800 um2 on the same nets, so the pass was kept. The
second largest, the repair on global routes, follows from the detours of the
congested channels. With the global router's met1 capacity read as detailed
routing found it, that repair halved in area, although the setup lost from
the tree to the global routes did not shrink (1.7 ns in R4, 2.7 ns in L9). The setup repair after the tree grew because
placed timing moves by more than a nanosecond from one placement to the next
inside the solver lanes (-0.323 ns in R4, -1.717 ns in L9). Net, the routed
area fell by 1,880 um2. The repair overhead is still a third of the netlist.

Core reset tree
---------------

In R4 the released core reset drove its 887 reset pins through a chain that
slew repair had strung along one Steiner tree. The reset net is now kept out
of placement's buffering and gets its own tree after scan stitching: leaves
of at most 16 pins within 300 um (``buf_12``), then pairs (``buf_16``) up to
one root, each buffer at the centre of what it drives, with repeaters on
branches over 400 um. The tree's cells and nets are kept from later repairs,
because the repair buffers nets ahead of reset pins against crosstalk. The
runs that led there:

- L5, a tree of threes with its branches left to the repairs: up to 46
  buffers from the synchronizer to a pin, and the sign-off's slack group
  failed shift-mode recovery by 1.532 ns (``core_rst_n`` to
  ``u_voxel_drain/voxel_tlast``).
- L6, pairs with the whole tree kept: the routed branches near the root
  reached 1.27 ns of slew on the kit's extraction, and 41 pins stayed over
  the limit after the ECO stage. Freeing the whole tree for the ECO let its
  repair buffer every branch, and each round was undone for 6.5 ns of lost
  recovery slack.
- L7, repeaters on branches over 400 um: the sign-off's slack group passed
  (setup +0.230 ns, hold +0.089 ns), and its electrical group failed on three
  reset pins at 0.533 to 0.558 ns of slew. Repeaters every 250 um, or
  freeing the failing branches alone, still left one or two.
- L8: the repeaters of L7 had been put over macros and legalized far from
  their wires, so repeaters and branch buffers now stand beside the macros'
  keep-outs. The ECO stage frees only a branch whose routed slew exceeds
  0.45 ns, one in L8, and no pin is left over its limit.
- L9: as L8, with the ECO stage's repair aiming at 0.47 ns of slew (below).

.. list-table::
   :header-rows: 1

   * - corner
     - R4 depth
     - R4 insertion mean / max (ns)
     - R4 spread (ns)
     - L9 depth
     - L9 insertion mean / max (ns)
     - L9 spread (ns)
   * - ss_100C_1v60
     - 1 to 42
     - 4.450 / 9.050
     - 8.125
     - 18 to 23
     - 5.891 / 7.287
     - 2.287
   * - ff_n40C_1v95
     - 1 to 42
     - 1.572 / 3.319
     - 2.986
     - 18 to 23
     - 2.114 / 2.607
     - 0.803

Depth counts every buffer from the synchronizer's output to the pin, those
that repair put between the synchronizer and the tree's root included.
Insertion is the late arrival at the pin less that at the synchronizer's
output. The tree itself is eight levels deep with up to two repeaters, and
the ECO stage's repair of one branch added the rest. The latest pin now sees
the reset 1.8 ns earlier at the slow corner, and the spread fell from 8.1 to
2.3 ns. The mean rose by 1.4 ns, since the chain had reached its first pins
after one buffer.

Clock tree
----------

R4's trunk ran 11 ``clkbuf_16`` from the north pin, 250 um apart, to a tap at
the sinks' centroid, (782.7, 540.3) um, which the solver lanes pull to the
south-west. The tree below it needed up to 20 levels. The trunk now has one
buffer every 500 um on met3 and met4, and ends at the middle of the sinks'
extent, moved clear of the macros into the gap between the delay and
transmit tables, (1,237.3, 716.7) um. At the clock tree stage the builder
reported 6.03 to 6.18 ns of latency in R4 and 4.66 to 4.77 ns in L9, with
113.6 ps of skew. A tree without a trunk, tried on the same placement, gave
4.09 to 4.29 ns at 199.9 ps of skew, and the old trunk path at 500 um steps
4.78 to 4.91 ns. The clock gates stay where placement puts them.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - R4 mean / spread (ns)
     - R4 worst slew (ps)
     - L9 mean / spread (ns)
     - L9 worst slew (ps)
   * - core_clk, ss_100C_1v60
     - 6.830 / 0.332
     - 231.4
     - 5.413 / 0.273
     - 185.4
   * - core_clk, ff_n40C_1v95
     - 2.506 / 0.110
     - 106.2
     - 1.982 / 0.102
     - 88.3
   * - fabric_clk, ss_100C_1v60
     - 1.919 / 0.058
     - 175.6
     - 1.899 / 0.084
     - 175.0
   * - fabric_clk, ff_n40C_1v95
     - 0.702 / 0.034
     - 80.4
     - 0.692 / 0.036
     - 80.3

The spread is that of the late arrivals at every register and macro clock
pin. The sign-off limits clock slew at the typical corner, which this
script does not time.

Sign-off checks of L8 and L9
----------------------------

``signoff run signoff/harpy_tfm.toml --only
slack,electrical,placement,routing,antenna --out build/so-check -j 4`` on L8
passed slack, placement, routing and antenna and failed electrical on one
pin that the ECO stage had read within the limit::

    fail slew/func/ss_100C_1v60: 1 pins over; worst u_bank_4/u_sram/din0[26] 0.5158 ns (at most 0.5)

R3 had missed the same way on a neighbouring pin, so in L9 the ECO stage's
repair aims at 0.47 ns. The same command on L9 passed all five groups::

    SIGNOFF PARTIAL harpy_tfm-base (not signed off): 5 passed; not run: lock, design, ...
    setup/func/ss_100C_1v60 | 0.25263 ns (at least 0), voxel_tready to u_voxel_drain/voxel_tdata[5]$_DFFE_PP0P_/D
    hold/func/ff_n40C_1v95 | 0.05664 ns (at least 0), gather_tdata[46] to u_gather_load/entry_1[46]$_DFFE_PP_/D
    recovery/func/ss_100C_1v60 | 4.2901 ns (at least 0), u_core_reset/stage_2$_DFF_PN0_/Q to u_accum_3/result_sample[15]$_DFF_PP0_/RESET_B
    recovery/shift/ss_100C_1v60 | 0.37465 ns (at least 0), core_rst_n to u_accum_3/result_sample[15]$_DFF_PP0_/RESET_B
    slew/func/ss_100C_1v60 | 0 pins over; worst u_tx_table/u_sram/addr1[2] 0.3884 ns (at most 0.5)

.. list-table::
   :header-rows: 1

   * - sign-off item
     - R4
     - L9
   * - setup, func, ss
     - +0.117 ns
     - +0.253 ns
   * - hold, ff
     - +0.076 ns
     - +0.057 ns
   * - recovery, func, ss
     - +2.562 ns
     - +4.290 ns
   * - recovery, shift, ss
     - +0.237 ns
     - +0.375 ns
   * - cell area (sign-off figure)
     - 543,793 um2
     - 541,910 um2

The project's proof of the routed netlist found it
equivalent to the RTL, and the scan shift of every chain of the routed
netlist (``make scan-sim-routed``) passed, with both broken copies failing.
``make check-floorplan`` and ``make check-routed`` passed (88 checks each).

Not run here: the whole sign-off, the clocks group (clock slew at the
typical corner), DRC, LVS, IR, the equivalence proof of the routed netlist
and the scan shift simulation. A placement of the coherence-weighting
netlist in this floorplan was not tried.
