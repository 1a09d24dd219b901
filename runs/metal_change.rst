Revision m1 in metal (run E1)
=============================

Revision m1 adds the gather-error interrupt (specification, Metal changes)
to the base's routed database of run K9 by ``flow/metal_eco.tcl``, the ECO
stage of ``make layout REVISION=m1``. The script reads the mapping
``eco/m1/mapping.tsv``, which names for each pin of a spare cell, of the
``irq`` and ``hrdata[3]`` flops and of the tie cell of ``ID`` bit 4 the net
it joins, looks every name up before the first pin moves, rewires the pins,
destroys the wires of the touched nets and routes them again. It fails if a
cell was added, removed, moved or resized, or if the router or the antenna
check leaves a violation. The final stage then reports it as for the other
revisions.

::

  eco: 103 pins connected, 64 nets to route
  eco: 0 cells added, moved or resized, 0 removed
  timing: metal ss setup wns 0.029 tns 0.000 hold wns 0.407 tns 0.000
  timing: metal ff setup wns 3.628 tns 0.000 hold wns 0.062 tns 0.000
  eco: 0 router violations, 0 antenna nets

Mapping
-------

The first mapping followed the specification's plan of 18 cells in five
clusters, with the count's ``nor4_1`` gates spread over clusters 6, 8, 9 and
10. Its wires of 200 to 400 um from one-drive gates left 110 pins over the
0.5 ns slew target. Three more mappings kept every wire that leaves a
cluster on a buffer, a multiplexer or a flop (48, 30, then 19 pins over),
and took the count from clusters 8 and 9 beside the counter, with bit 15
after its load buffer and ``hwdata[3]`` from its first buffer. The design
review's findings M1 to M3 and M8 are in it: the new flops take the ``irq``
flop's ungated ``fabric_clk`` leaf and reset branch.

.. list-table::
   :header-rows: 1

   * - cell
     - used
     - clusters
   * - ``nor2_1``
     - 6
     - 8, 9, 10
   * - ``nand2_1``
     - 5
     - 8, 9, 10
   * - ``inv_1``
     - 4
     - 8, 9, 10
   * - ``a21oi_1``, ``o21ai_1``
     - 3 each
     - 8, 9, 10
   * - ``buf_2``
     - 3
     - 8, 9, 10
   * - ``mux2_1``, ``nand4_1``, ``dfrtp_1``
     - 2 each
     - 8, 9, 10
   * - ``nor4_1``
     - 1
     - 8
   * - all
     - 31 of the base's 880
     - 10 in cluster 8, 9 in 9, 12 in 10

The tie cell of ``ID`` bit 4 drives the read logic from its high output.
Its former high net, which had no load, was removed.

Sign-off
--------

::

  PASS  frozen       4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  FAIL  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 17 pins over; worst spare_8_mux2_1_0/S 0.662 ns (at most 0.5)
  SIGNOFF FAIL harpy_tfm-m1 (not signed off): 29 passed; failed: electrical

The frozen check against the base's final DEF (base layers, pins, pin order,
outline) passes with 0 cells added, removed, resized or moved, and counts
198 nets rerouted. The script touched 64 nets; the router, given only those
nets to route, moved the wires of 134 neighbours too, so the aim of routing
only the changed nets is not met. The equivalence check proves the routed
netlist against the resynthesised m1 RTL and the rtl check against the m1
RTL, the used spare flops taking the places of ``irq_status[3]`` and
``irq_enable[3]``; the unused spare cells needed no entry. The crossings
check passes the new set's path from the counter.

The 17 pins lie on four nets:

.. list-table::
   :header-rows: 1

   * - net
     - slew at ss (ns)
     - cause
   * - counter bit 11
     - 0.662
     - ``sdfxtp_1`` flop, branch of about 60 um to cluster 8
   * - counter bit 9
     - 0.588
     - ``sdfxtp_1`` flop, the same
   * - zero term of ten bits in cluster 8
     - 0.564
     - ``nor4_1`` output, inside the cluster
   * - the new enable flop's output
     - 0.512
     - ``dfrtp_1`` of cluster 10 to the interrupt gate in cluster 9

No cluster lies nearer the two counter bits, and their flops cannot be
resized in metal, so a change that reads them within the slew target needs a
spare buffer beside the sequencer's counter, which this layout lacks. The
other two need the interrupt term and the zero term rebuilt from other
gates of their clusters.

Against the base
----------------

``make compare-layers REVISION=m1`` compares the base's GDS with m1's by
layer (``flow/compare_layers.py``, in the routing layers of the top cell and
its via instances):

::

  compare: layer li1 changed, 199 shapes or via instances
  compare: layer mcon changed, 199 shapes or via instances
  compare: layer met1 changed, 1208 shapes or via instances
  compare: layer met2 changed, 1552 shapes or via instances
  compare: layer met3 changed, 969 shapes or via instances
  compare: layer met4 changed, 352 shapes or via instances
  compare: 1461 via instances added or removed, 0 other instances added, removed or moved
  PASS compare: only routing layers changed: li1, mcon, met1, met2, met3, met4, via, via2, via3

met5 and via4 are unchanged. li1 and mcon change only in the vias that join
the cells' li1 pins to met1. The same script fails on the base against cw
(``make test-compare-layers``: 193,969 instances differ).

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - base K9
     - m1 E1
   * - setup func, ss / tt / ff
     - +0.090 / +2.752 / +3.725
     - +0.090 / +2.752 / +3.725
   * - setup shift, ss / ff
     - +0.129 / +7.848
     - +0.128 / +7.847
   * - hold func, ss / tt / ff
     - +0.407 / +0.140 / +0.062
     - +0.408 / +0.140 / +0.062
   * - power at tt
     - 130.8 mW
     - 130.8 mW

What a metal change leaves untested
-----------------------------------

The two new flops and the 31 gates around them are outside the scan chains:
scan can neither set nor observe them, and the scan flops ``irq`` and
``hrdata[3]`` now capture through them, so base patterns that observe those
two flops must mask them. The change is covered by the function alone: the
sign-off bench with the m1 patch, the equivalence and rtl checks of the
routed netlist, and the gate-level simulation of the sign-off. The bench's
run with a saturated count is run by hand only (tests/cases/README.rst).
