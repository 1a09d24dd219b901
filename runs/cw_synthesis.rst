First synthesis of revision cw
==============================

Run C1 is the first synthesis of revision ``cw``, the base RTL with
``eco/cw/rtl.patch`` applied to its copy under ``build/harpy_tfm/cw/src``, made
with ``make synth REVISION=cw`` and the same synthesis script, libraries and
constraints as the base (slow corner ss_100C_1v60, SRAMs at their typical
view, ``constraints/func.sdc``). Registers are kept under their RTL names, as
for the base. The synthesis ran on three processors and took 8 s of wall time.

.. list-table::
   :header-rows: 1

   * - figure
     - base S2 (first three-lane synthesis)
     - base, current netlist
     - cw, C1
   * - standard cells
     - 35,004
     - 34,668
     - 37,751
   * - standard-cell area (um2)
     - about 370,000
     - 367,718
     - 402,567
   * - registers
     - 6,624
     - 6,529
     - 7,053
   * - clock gates
     -
     - 30
     - 37
   * - estimated setup slack at 12.5 ns (FLOW-040)
     - +0.04 ns
     - +0.23 ns
     - +0.34 ns

The current base netlist is the one in the base build folder
(``build/harpy_tfm/base/synth``). The area is the total of ``reports/results.txt`` less the nine macros (2,373,194 um2):

.. code-block:: text

   base  cells 34668  registers 6529  area 2740912.038
   cw    cells 37751  registers 7053  area 2775761.711

Against the current base netlist, ``cw`` has 3,083 more cells (8.9%) and
34,850 um2 more area (9.5%). The requirements estimate about 8%. The weight
unit accounts for nearly all of it:

.. list-table::
   :header-rows: 1

   * - unit
     - base cells
     - cw cells
     - change
   * - coherence weight (``tfm_coherence_weight``, in the drain)
     -
     - 2,824 (32,192 um2)
     - +2,824
   * - voxel drain
     - 413
     - 540
     - +127
   * - adder tree
     - 224
     - 299
     - +75
   * - partial-sum wrapper ``tfm_sram_256x32``
     - 222
     - 280
     - +58
   * - register file
     - 1,111
     - 1,074
     - -37
   * - all other units
     - 32,698
     - 32,734
     - +36

The counts by unit are those of ``reports/cells_by_module.txt``, whose
modules keep their borders while logic is still optimised across them. Part
of the adder tree's port 0 multiplexer is counted in the partial-sum
wrapper, and the register file lost logic with the new ``ID`` constant. The
spread in the other units (solver lanes, accumulation lanes) is the
synthesis's own variation between runs of the same RTL.

The growth is above the estimate because the weight is pipelined over eleven
register stages. They hold 512 register bits, all kept under their names:
the 24-bit sum travels with its weight through ten of them (240 bits), and
the square root carries its remainders, its partial root and the radicand
bits still to come. The function is neither padded nor cut to meet the
estimate.

Utilization
-----------

Before scan replacement, the C1 netlist fills 402,567 / 919,436 = 43.8% of
the base outline's free core. The floorplan utilization is taken after scan
replacement, which was not run for ``cw``. In the base, scan replacement
added 40,860 um2 to 6,529 registers (367,718 to 408,578 um2), about 6.26 um2 a
register. At that rate the ``cw`` netlist would hold about 446,700 um2 after
scan, 48.6% of the free core, against the ``cw`` target of 48%. This is an
estimate from synthesis, not a floorplan figure.

Timing
------

The estimate meets 12.5 ns with 0.34 ns to spare. Its four latest paths lie in
the solver lanes, an accumulation lane and the ray issue, as in the base, and
none in the weight unit or the drain.

Equivalence
-----------

The proof of the synthesized netlist showed the C1 netlist equal to the ``cw``
RTL of the copy, with the same job settings as the base (both clocks,
``control_rule: off``, macros compared at their pins). The verdict line:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)

The proof took 10 s of wall time on three processors.

Tile period
-----------

The top-level testbench of the base was built once in Verilator on the
``cw`` copy of the RTL (with the macro stand-ins of the unit tests, as the
throughput check does) and run with ``+test=workload``. It printed

.. code-block:: text

   FIGURE tile_cycles 16872
   BENCH FAIL 5 errors in test workload

The tile period equals the base's 16,872 cycles, so moving ``acc_done`` to the
word 1 write costs no cycle. The run fails because that testbench expects the
unweighted base words (192 voxels wrong, every voxel of its three tiles), and
it is no test of ``cw``. No assertion of the RTL fired.

Not run
-------

Scan replacement, placement and the rest of the layout of ``cw`` were not
run, so its utilization after scan and its routability in the base outline
are still open. The top-level testbench of ``cw`` and the sign-off
configuration of the ``cw`` variant are not part of this run.
