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
therefore adds a scripted round (``flow/eco_wires.tcl``): a pin over the
slew target at the end of a wire of 200 um or more gets repeaters spaced
along the wire, and the touched wires are routed again.
