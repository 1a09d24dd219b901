First synthesis and the solver lane count
=========================================

Run S1 is the first synthesis of the complete RTL, at the planned two solver
lanes, with ``make synth`` (slow corner ss_100C_1v60, SRAMs at their typical
view, ``constraints/func.sdc``; the tool and its version are in tools/).
Registers were kept under their RTL names, which costs about 5% of cells. The
RTL was still taking its last unit fixes, so later two-lane netlists differ
by a few dozen cells.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells (sign-off ``synth_cells``)
     - 27,543
   * - standard-cell area
     - 298,797 um2
   * - macros
     - 9, 2,373,194 um2
   * - flip-flops
     - 5,453
   * - clock gates
     - 37 (36 inferred, 1 in the RTL)
   * - one solver lane (``tfm_solver_lane``, two copies)
     - 7,132 and 7,112 cells, 1,177 flip-flops each
   * - estimated setup slack at 12.5 ns
     - +0.05 ns (FLOW-040)

Cells by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - solver lanes (2)
     - 14,244
   * - ray issue
     - 4,585
   * - accumulation lanes (6)
     - 3,280
   * - gather loader
     - 1,082
   * - register file
     - 1,074
   * - sequencer
     - 898
   * - delay fetch
     - 562
   * - voxel drain
     - 408
   * - crossings
     - 346
   * - time writer
     - 251
   * - adder tree
     - 224
   * - top, wrappers and synchronizers
     - 589

The lane count is chosen to bring the total nearest 36,000 cells, using the
mean of the two lanes, 7,122 cells:

.. list-table::
   :header-rows: 1

   * - lanes
     - total cells
     - distance from 36,000
   * - 1
     - 27,543 - 7,122 = 20,421
     - 15,579
   * - 2
     - 27,543
     - 8,457
   * - 3
     - 27,543 + 7,122 = 34,665
     - 1,335

Three lanes are nearest, so ``SOLVER_LANES`` is 3. Run S2, the synthesis of
the three-lane RTL with the overlapped gather hand-overs, gave 35,004
standard cells and 6,624 flip-flops, with the clock met by an estimate with
0.04 ns to spare. That is 2.8% under the estimate of 36,000 cells.

The tile limit moves with the lane count to 1.01 x max(35,840 / 3, 16,896) =
17,065 cycles. The locked goal ``bench_tile_cycles`` still holds the
two-lane figure of 18,100, so it is listed in the pending list until it is
locked again; the testbench holds the workload to 17,065.
