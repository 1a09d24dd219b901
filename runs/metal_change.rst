Revision m1 in metal (runs E1 to E3)
====================================

Revision m1 adds the gather-error interrupt (specification, Metal changes)
to the base's routed database by ``flow/metal_eco.tcl``, the ECO stage of
``make layout REVISION=m1``. The script reads the mapping
``eco/m1/mapping.tsv``, which names for each pin of a spare cell, of the
``irq`` and ``hrdata[3]`` flops and of the tie cell of ``ID`` bit 4 the net
it joins, looks every name up before the first pin moves, rewires the pins
and destroys the wires of the touched nets. Since run E2 it routes only
those nets: it writes the patched database as DEF, and a layout session of
its own (``flow/metal_eco_route.tcl``) reads that DEF, makes every other
net special with its routed shapes as special wires, routes the touched
nets and writes them back as DEF, whose wiring the script reads into the
database. Where the held wires leave the router no track (violations in its
report), the held nets with a shape on that layer within 0.5 um of a
violation are released and routed again with the change's, clock nets
never; the stage reports them. It fails if a cell was added, removed, moved
or resized, or if the router or the antenna check leaves a violation.

.. list-table::
   :header-rows: 1

   * - run
     - base
     - mapping
     - nets routed (frozen check: nets rerouted)
     - pins over the 0.5 ns slew target at ss
   * - E1
     - K9
     - 31 cells of clusters 8, 9, 10; the router free to move neighbours
     - 198 (64 touched, 134 neighbours moved)
     - 17 on four nets (sign-off)
   * - E2
     - K9
     - 32 cells of clusters 8, 9, 10 (counter bits 9 and 11 from their
       inverters, the ``nor4_1`` replaced, the enable in cluster 9); only
       the change's nets routed
     - 91 (65 touched, 26 released)
     - 19 on ten nets (sign-off): the held wires sent the long wires round
       (the set wire 195 um for 125 um between its pins, the read data 350
       um for 218), and the inverted counter bits still missed (0.64 and
       0.67 ns)
   * - E3
     - K12, with the bank clusters
     - 34 cells of clusters 55, 56, 57, 9 and 8; only the change's nets
       routed
     - 82 (70 touched, 12 released)
     - 0 (sign-off)

E1 and E2 showed that no cluster of K9 lay near enough to the sequencer's
counter: its bits 9, 11 and 15 come from one-drive scan flops
(``sdfxtp_1``), and a branch of 75 to 95 um from them, or from the
inverters on bits 9 and 11, missed the target however it was routed. A
change in metal cannot add a cell, so the base and cw gained clusters beside
the register banks that such a change reads (specification, Spare cells;
runs K10 to K12 in the record of the spare cells), and E3 maps the change
onto them.

Run E3
------

::

  eco: 106 pins connected, 70 nets to route
  eco: round 1, 70 nets routed, 13 router violations
  eco: round 1 released 12 held nets at the violations: _0005_ _1074_ core_reset_net_0_17 net7786 ...
  eco: round 2, 82 nets routed, 0 router violations
  eco: 0 cells added, moved or resized, 0 removed
  timing: metal ss setup wns 0.029 tns 0.000 hold wns 0.407 tns 0.000
  timing: metal ff setup wns 3.628 tns 0.000 hold wns 0.062 tns 0.000
  electrical: metal slew 0 cap 0 fanout 0
  eco: 0 router violations, 0 antenna nets

The count is read in clusters 55 and 56 beside the counter's flops, bits 9
and 11 from the base's inverters on them (a NAND of the inverted bits is
their OR) and bit 15 after its load buffer; GATHER_ERROR and the set stand in
cluster 57 beside the interrupt flops, its enable, the interrupt term and the
read terms in cluster 9 beside the ``irq`` flop and the read selects, and the
read data is ORed into ``hrdata[3]``'s former input in cluster 8. Every wire
that leaves a cluster starts at a ``buf_2`` or a flop. The 12 released nets
lay over the pins of the spare cells in clusters 56 and 57; no clock net was
released.

.. list-table::
   :header-rows: 1

   * - cell
     - used
     - clusters
   * - ``nor2_1``
     - 5
     - 55, 56, 57, 9
   * - ``buf_2``
     - 6
     - 55, 56 (2), 57 (2), 9
   * - ``inv_1``
     - 5
     - 56, 57 (2), 9, 8
   * - ``nand2_1``
     - 4
     - 56, 57, 9, 8
   * - ``a21oi_1``, ``o21ai_1``, ``nand4_1``, ``mux2_1``
     - 4, 3, 2, 3
     - 55, 56, 57, 9
   * - ``dfrtp_1``
     - 2
     - 57, 9
   * - all
     - 34 of the base's 928
     - 6 in cluster 55, 9 in 56, 9 in 57, 8 in 9, 2 in 8

Sign-off of E3
~~~~~~~~~~~~~~

::

  PASS  electrical   19 of 19 items passed
  PASS  slack        48 of 48 items passed
  PASS  equiv        6 of 6 items passed
  PASS  frozen       4 of 4 items passed
  SIGNOFF PASS harpy_tfm-m1: 30 passed; not applicable: rebuilt, levels, faults, record

The whole sign-off of m1, run with ``--record``, passed in both modes at
every corner. The frozen check against K12's final DEF (base layers, pins,
pin order, outline) counts 0 cells added, removed, resized or moved and 82
nets rerouted: the 70 nets that the mapping touched and the 12 released
neighbours. The worst slew at ss is an SRAM address pin of the base (0.413
ns); at the ECO stage's extraction the only net above 0.45 ns is counter
bit 1's, which the change taps (0.479 ns). The equivalence check proves
the routed netlist against the resynthesised m1 RTL, and the rtl check
passes on 70 of 70 outputs and on every register's clock and reset, with
997 of 20,193 compare points resting on random cycles, as in the base; the
unused spare cells needed no entry.

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - base K12
     - m1 E3
   * - setup func, ss / tt / ff
     - +0.090 / +2.752 / +3.725
     - +0.090 / +2.752 / +3.725
   * - setup shift, ss / ff
     - +0.129 / +7.848
     - +0.128 / +7.847
   * - hold, ss / tt / ff
     - +0.407 / +0.140 / +0.062
     - +0.405 / +0.140 / +0.062
   * - power at tt
     - 130.8 mW
     - 130.8 mW

Against the base
~~~~~~~~~~~~~~~~

``make compare-layers REVISION=m1`` compares the base's GDS with m1's by
layer (``flow/compare_layers.py``, in the routing layers of the top cell and
its via instances):

::

  compare: layer li1 changed, 206 shapes or via instances
  compare: layer mcon changed, 206 shapes or via instances
  compare: layer met1 changed, 1537 shapes or via instances
  compare: layer met2 changed, 1728 shapes or via instances
  compare: layer met3 changed, 582 shapes or via instances
  compare: layer met4 changed, 114 shapes or via instances
  compare: layer via changed, 905 shapes or via instances
  compare: layer via2 changed, 329 shapes or via instances
  compare: layer via3 changed, 80 shapes or via instances
  compare: 1520 via instances added or removed, 0 other instances added, removed or moved
  PASS compare: only routing layers changed: li1, mcon, met1, met2, met3, met4, via, via2, via3

met5 and via4 are unchanged; li1 and mcon change only in the vias that join
the cells' li1 pins to met1. Holding the other nets cut the met3 and met4
shapes that changed from 969 and 352 in E1 to 582 and 114.

What a metal change leaves untested
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two new flops and the 32 gates around them are outside the scan chains:
scan can neither set nor observe them, and the scan flops ``irq`` and
``hrdata[3]`` now capture through them, so base patterns that observe those
two flops must mask them. The change is covered by the function alone: the
sign-off bench with the m1 patch, the equivalence and rtl checks of the
routed netlist, and the gate-level simulation of the sign-off. The bench's
run with a saturated count is run by hand only (tests/cases/README.rst).

Run E1: the first mapping on K9
-------------------------------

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
~~~~~~~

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
~~~~~~~~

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
~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two new flops and the 31 gates around them are outside the scan chains:
scan can neither set nor observe them, and the scan flops ``irq`` and
``hrdata[3]`` now capture through them, so base patterns that observe those
two flops must mask them. The change is covered by the function alone: the
sign-off bench with the m1 patch, the equivalence and rtl checks of the
routed netlist, and the gate-level simulation of the sign-off. The bench's
run with a saturated count is run by hand only (tests/cases/README.rst).
