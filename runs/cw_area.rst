Area recovery of revision cw
============================

Revision ``cw`` first weighted a voxel every cycle in an eleven-stage
pipeline of 2,824 cells and 32,192 um2 (run C1), which took it to 48.58% of
the base outline's free core (run W2) against its limit of 48%. The drain
offers the unit a voxel at most every six cycles, so the unit was rebuilt as
a sequential one that shares a multiplier and a subtractor, as the
specification's section on sign coherence weighting now gives. The
arithmetic, the pins, the tile period and the base revision are unchanged.

C2: the parts before the RTL
----------------------------

Each part of the planned unit was synthesized on its own at the slow corner
and 12.5 ns (``tools/weight_parts.sv``):

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - area (um2)
   * - 24 x 9 multiplier, 33 register bits
     - 526
     - 4,597
   * - 41-bit accumulator with its base and shift multiplexers, 41 register
       bits
     - 336
     - 2,606
   * - root step of width 15, 19 register bits
     - 259
     - 1,899
   * - one register bit
     - 1
     - 20

Less the registers counted in the parts, the estimate was 3,937 + 2,606 +
1,519 um2, 61 more register bits at 20 um2, and about 1,100 um2 of operand
multiplexers and control: about 10,400 um2 for the unit.

C3: synthesis of the sequential unit
------------------------------------

The first RTL multiplied and subtracted in one cycle and gave 2,297 cells and
16,486 um2 for the unit (36,377 cells in all). Its first placement (run W7)
timed that cycle at -3.38 ns, so the product was registered and the step
register made one-hot (review U7), 15 cycles a voxel. That RTL is run C3:

.. list-table::
   :header-rows: 1

   * - unit
     - C1 cells
     - C1 area (um2)
     - C1 registers
     - C3 cells
     - C3 area (um2)
     - C3 registers
   * - coherence weight (``u_weight``)
     - 2,824
     - 32,192
     - 512
     - 1,417
     - 12,521
     - 145
   * - voxel drain, without the weight
     - 540
     - 7,351
     - 182
     - 198
     - 3,048
     - 87
   * - whole netlist
     - 37,751
     - 402,567
     - 7,053
     - 35,698
     - 376,400
     - 6,591

Areas are synthesis areas less the nine macros, from
``reports/cells_by_module.txt``, and registers are the kept bits of
``reports/registers.tsv``; C1 was synthesized again from its commit for this
table and gave its recorded 37,751 cells. The unit came out 2,100 um2 over
the estimate of C2, the registered product and the one-hot steps included.
The drain lost its four-entry buffer of 24-bit words and its count of voxels
in flight, and gained a 33-bit pair register. The estimate of FLOW-040 met
12.5 ns with 0.04 ns to spare, on paths in the solver lanes.

W7 and W8: layout from the base's database
------------------------------------------

W7 laid out the first RTL and was stopped in its route stage once its
placement had shown the long cycle. W8 laid out C3 with the flow of W2, from
the base's database after its grid stage:

.. code-block:: text

   outline: standard cells after scan replacement 35689, area 417648 um2
   outline: utilization 45.42% of 919436 um2 free core
   timing: setup wns -1.542 ns, tns -101.045 ns                    (placement)
   timing: repaired ss setup wns 0.400 tns 0.000 hold wns 0.410    (tree stage)
   [INFO GRT-9038] Overflow: 11045 tracks on 6558 gcell edges       (route stage)
   eco: repair call 3 leaves 9 pins over their limits, setup 0.064, hold 0.102

The placement's worst paths were in the solver lanes, as in the base. The
whole sign-off of W8 passed every check but two: the record, whose figures
the change moves, and the electrical check, with two pins over the slew
limit of 0.5 ns::

    FAIL  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 2 pins over; worst g_lane[0].u_lane/_11621_/A 0.7278 ns (at most 0.5), u_bank_4/u_sram/din0[16] 0.594 ns (at most 0.5)

The first is the end of a 1,150 um wire from a 16-drive buffer in the west
region to a gate of lane 0 that placement put in the channel below the
spine, 1,000 um east of its lane. The second is a bank data input 280 um
from its driver, which the layout's own extraction read at 0.45 ns. The
routed repair of the ECO stage had left both, since it could not place a
repeater in the crowded rows along these wires. The revision's ECO stage
therefore adds a scripted round (``flow/eco_wires.tcl``, since merged into the ECO stage
of both revisions, ``flow/eco.tcl``): a pin over the
slew target at the end of a wire of 200 um or more gets repeaters spaced
along the wire, and the touched wires are routed again.

W9: the signed-off layout
-------------------------

W9 is W8 with the revision's ECO round. It placed five repeaters, two on the
1,150 um wire and one each on three wires of 204 to 276 um to bank 4's data
inputs, and 125 cells gave way to them. Two adder-tree pins at 0.487 ns on
the layout's extraction lie 38 and 46 um from their driver and were left to
the repair; the sign-off read them under 0.5 ns::

    eco: round 1, 4 long wires over the slew target
    eco: round 2, 0 long wires over the slew target
    eco: 5 repeaters, 0 router violations, 0 antenna nets

The whole sign-off (``signoff run signoff/harpy_tfm_cw.toml -j 12
--record``) ended::

    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  frozen       3 of 3 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS harpy_tfm-cw: 30 passed; not applicable: rebuilt, levels, faults, record

The bench measured 16,872 cycles a tile, as in the base. Run D1 measured the
drain on the same workload: the throughput check's build of the top-level
testbench on the cw RTL, with a monitor bound into the drain
(``tests/throughput/check_throughput.py --design
build/harpy_tfm/cw/design.json --top build/harpy_tfm/cw/src/rtl/harpy_tfm.sv
--monitor tests/throughput/drain_monitor.sv``; the testbench itself is
unchanged). Each of the three packets, the last one's included, which meets
no accumulation, took the same time::

    FIGURE drain_cycles 967 packet 0, 64 beats, 15.00 cycles a voxel from the first beat
    FIGURE drain_cycles 967 packet 1, 64 beats, 15.00 cycles a voxel from the first beat
    FIGURE drain_cycles 967 packet 2, 64 beats, 15.00 cycles a voxel from the first beat
    FIGURE tile_cycles 16872

The drain takes 967 cycles from ``drain_start`` to the ``voxel_tlast`` beat,
5.7% of the tile period, and 15 cycles a voxel. The mutation run
caught 28 of 30 (18 of 20 in control logic); its survivors are in the mutant
proofs record, none in the weight unit or the drain. Coverage was 98.5% of
lines and 96.7% of branches.

.. list-table::
   :header-rows: 1

   * - figure
     - W2 (pipelined unit)
     - W9 (sequential unit)
   * - weight unit, synthesis
     - 2,824 cells, 32,192 um2
     - 1,417 cells, 12,521 um2
   * - cells after scan
     - 37,742 cells, 446,706 um2
     - 35,689 cells, 417,648 um2
   * - starting utilization (limit 48%)
     - 48.58%
     - 45.42%
   * - routed cells
     - 57,462 cells, 580,489 um2
     - 55,008 cells, 546,841 um2
   * - setup, ss, func / shift
     - +0.275 / +0.801 ns
     - +0.269 / +0.282 ns
   * - setup, ff, func / shift
     - +3.656 ns / not recorded
     - +3.768 / +8.027 ns
   * - hold, ss, func and shift
     - +0.394 ns
     - +0.431 ns
   * - hold, ff, func and shift
     - +0.060 ns
     - +0.086 ns
   * - global-route overflow at the route stage
     - 11,348 tracks
     - 11,045 tracks
   * - power on the workload, tt (an estimate)
     - 132.1 mW
     - 129.7 mW

The freed room did not let the route stage run without accepting congestion:
its global route still overflows by 11,045 tracks, almost all in the two
spine channels as in the base, so ``-allow_congestion`` stays and the row
``global_route_overflow`` of ``signoff/pending`` carries the new figure.
Detailed routing closed with 0 violations. The routed checks and the own
checks of W9 ran in the release's ``make signoff`` (release record).
