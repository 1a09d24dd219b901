Releases
========

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - revisions and what changed
     - built
   * - 1.0
     - 55c2a69
     - base and cw, the first signed-off layouts (R7, W2)
     - clean clone, both rebuilt byte for byte and signed off again (R8, W4), release bars (R9, W5); rebuilt on a replaced machine (R10, W6)
   * - 1.1
     - c37bf05
     - cw's sequential coherence weight (area recovery); base unchanged
     - clean clone, base byte for byte as 1.0, cw as W9; sign-off with the lock (R11, W10), release bars (R12, W11)
   * - 1.2
     - 9a4b035
     - spare cells and the ``ID`` revision field in base and cw, revision m1 made in metal
     - clean clone of b5a8e24 signed off base and cw; m1 after a fix of the Makefile in the same clone
   * - 1.3
     - 3a6063a
     - cw takes m1's gather-error interrupt in its RTL (V9); base and m1 unchanged
     - one ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone, exit 0 after 8,111 s
   * - 1.4
     - 6e3e783
     - revision cw100, cw at a 100 MHz speed grade (F8); base, m1 and cw as in 1.3
     - one ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone, exit 0 after 7,630 s
   * - 1.5
     - 937530a
     - cw100 under its power budget of 150 mW, with gated memory clocks (Q6); base, m1 and cw as in 1.4
     - one ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone, exit 0 after 8,585 s
   * - 1.6
     - 719a09f
     - the gather loader's change in every revision, laid out on release 1.5's routed databases (N8, N9, N6, N10); m1 in metal on the changed base
     - one ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone, exit 0 after 12,876 s

Release 1.6
===========

Release 1.6 is built from commit 719a09f. Against release 1.5 it carries
the gather loader's change (commit 4d09ee1; interface specification, Abort)
in every revision, made on release 1.5's routed databases, which ``make``
rebuilds from commit 937530a in ``build/released`` (specification, Layout
of a change after a release; run record of the loader's change); m1 is made
in metal on the changed base. Against commit a3b9256 of run Y1 below, the
RTL, constraints, layout flow and sign-off configurations are unchanged;
the power breakdown reads the released stages, which the Makefile passes
it, and its test gained a case (commit 814716c), the accuracy model of run A3 was added, and documents
changed.

Clean clone
-----------

A clean clone of commit 719a09f, at a path from which the locked files can
be reached and with an empty build folder, was given one ``make signoff
SIGNOFF_FLAGS=--release``, with no second call and nothing else running. It
rebuilt release 1.5's layouts of each
revision from commit 937530a, made the change on them, ran the whole
sign-off of each revision with the release bars and the lock check, and
then each revision's own checks. It ended with exit 0 after 12,876 s.
Excerpt of each revision's sign-off log
(``build/harpy_tfm/<revision>/logs/signoff.log``):

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       3 of 3 items passed, 289 s
  PASS  mutants      2 of 2 items passed, 386 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS harpy_tfm-base: 31 passed; not applicable: rebuilt, levels, faults
  PASS  frozen       4 of 4 items passed, 295 s
  PASS  mutants      2 of 2 items passed, 507 s
  SIGNOFF PASS harpy_tfm-m1: 31 passed; not applicable: rebuilt, levels, faults
  PASS  frozen       3 of 3 items passed, 305 s
  PASS  mutants      2 of 2 items passed, 722 s
  SIGNOFF PASS harpy_tfm-cw: 31 passed; not applicable: rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       3 of 3 items passed, 331 s
  PASS  power        4 of 4 items passed, 532 s
  PASS  mutants      2 of 2 items passed, 735 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS harpy_tfm_cw100: 31 passed; not applicable: rebuilt, levels, faults

and of the call's output, at its end::

  PASS port use
  broken copy bank_gate_inverted failed as it must: check failed: tb_memory_clocks.dut.u_bank_5.u_sram.u_clock_counter.clk0 had 0 edges in 20 cycles of reset
  power-breakdown: build/harpy_tfm/cw100/power/breakdown.rst
  exit 0 after 12876 s

Every level gave ``SIGNOFF PASS``, and every own check of every revision
passed (the Makefile's ``own-checks``, by revision), cw100's power
breakdown and its test among them: the breakdown, reading release 1.5's
placement, clock tree, route and ECO stages and then the change's, totals
136.723 mW, as the sign-off's ``report.json``. At the release bars the
mutants count the locked testbench alone: 28 of 30 and 19 of 20 in base
and m1, 28 and 18 in cw, 27 and 19 in cw100 (``memory_wake`` inverted among
cw100's survivors, as in release 1.5). The figures of the README's table
are those of this run: cw100's setup slack +0.110 ns at ss and hold slack
+0.032 ns at ff, 136.72 mW, as N10.

The final DEF and GDS of the four revisions equal those of runs N8 (base),
N9 (m1), N6 (cw) and N10 (cw100), made in the working build, and of run Y1
(the sums in the table of Y1 below).

Runs Y1 and Y2: the gather loader's change from a clean clone (not released)
============================================================================

Commit a3b9256 brings the gather loader's change (commit 4d09ee1; interface
specification, Abort) into every revision. The change is made on release
1.5's routed databases, which ``make`` rebuilds from commit 937530a in
``build/released`` (specification, Layout of a change after a release; run
record of the loader's change), and m1 is made in metal on the changed
base.

Run Y1
------

A clean clone of commit a3b9256, at a path from which the locked files can
be reached and with an empty build folder, was given one ``make signoff
SIGNOFF_FLAGS=--release``, with no second call. It rebuilt release 1.5's
layouts of each revision from commit 937530a, made the change on them (m1
in metal on the changed base), ran the whole sign-off of each revision
with the release bars and the lock check, and then each revision's own
checks. It ended with exit 2 after 11,315 s. Excerpt of each revision's
sign-off log (``build/harpy_tfm/<revision>/logs/signoff.log``):

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       3 of 3 items passed, 300 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS harpy_tfm-base: 31 passed; not applicable: rebuilt, levels, faults
  PASS  frozen       4 of 4 items passed, 326 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS harpy_tfm-m1: 31 passed; not applicable: rebuilt, levels, faults
  PASS  frozen       3 of 3 items passed, 274 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS harpy_tfm-cw: 31 passed; not applicable: rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       3 of 3 items passed, 282 s
  PASS  power        4 of 4 items passed, 474 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS harpy_tfm_cw100: 31 passed; not applicable: rebuilt, levels, faults

and of the call's output::

  power_breakdown: error: missing input /work/release-1.6/build/harpy_tfm/cw100/place/harpy_tfm.def
  make[2]: *** [Makefile:444: power-breakdown] Error 1
  FAIL unchanged folder: exit 1
  make[2]: *** [Makefile:449: test-power-breakdown] Error 1
  make: *** [Makefile:403: signoff] Error 1
  exit 2 after 11315 s

Every level gave ``SIGNOFF PASS``. The base's frozen check applies since
the change: the base is compared with release 1.5's base, whose outline
and pins it keeps. At the release bars the mutants count the locked
testbench alone: 28 of 30 and 19 of 20 in base and m1, 28 and 18 in cw,
27 and 19 in cw100 (``memory_wake`` inverted among cw100's survivors, as in
release 1.5). Every own check of base, m1 and cw passed, and every own
check of cw100 but two: ``power-breakdown`` and ``test-power-breakdown``.
The breakdown dates each cell by the first stage DEF that holds it and read
``build/harpy_tfm/cw100/place``, ``cts``, ``route`` and ``eco``, which the
change flow does not write. In the working build those folders held run
N1's layout of cw100, so the check had passed there (run N10) on stale
placements. By the requirements' definition of sign-off
the run failed, and the revisions with the change are not signed off.

Run Y2
------

Commit 814716c gives the breakdown the release's stages for a revision
changed on its released layout (``--released``; then the change's own
``eco`` and ``final`` DEFs), and its test a case that fails when the
changed build is read alone. In Y1's clone, updated to that commit,
``make power-breakdown test-power-breakdown REVISION=cw100`` was run once
on Y1's results, and passed in 99 s: the breakdown reproduced
``report.json`` (136.72 mW), and its test passed with each broken input
failing, the changed build read alone among them (``missing input``). This is a check of the fix, not a clean-clone
run; the next clean-clone ``make signoff`` is the sign-off.

Y1's final DEF and GDS (SHA-256), equal to those of runs N8 (base), N9
(m1), N6 (cw) and N10 (cw100), made in the working build before it:

.. list-table::
   :header-rows: 1

   * - revision
     - final DEF
     - final GDS
   * - base
     - d161e6e1872d18e59240676bede2c91c8d667e6f694620bf9fd822562d5beacc
     - 797166948d7ce35ba534f1aa5a330f570adc53a2b1c0aa054e11e57596a52318
   * - m1
     - 0f1c44c2fbe7ef0cf63b98c0630fd5896ba87ba1f7bf427e72ff57790fb27435
     - 016eeece539479750b18a360f7d617066a8e464045fe4b21965579091d98455f
   * - cw
     - 92827ce139d451c71363dc62500630ed4a64e94815ad094dabd47cdefbd180b6
     - 548cb9099625581183845b32e526ba78072c93d0d8980bbfe567f93a7dc2a6d6
   * - cw100
     - 5b6a386a8c660f77dd1f87f7637360af0fbbfb70037d89aa94f9635f6518b97a
     - d73ac98c3f6dfa90407913b8ae3a28136a6f7d240215d31e69b2bcc8873c7f85

Release 1.5
===========

Release 1.5 is built from commit 937530a. Against release 1.4 it changes
revision ``cw100`` alone: each port of its nine macros is clocked through a
gate, which brings its draw on the workload from 166.9 mW to 135.3 mW under
the budget of 150 mW, with its function, register map, ``ID``, tile period,
10 ns core clock, pins, pin order and outline as before (the
specification's section "Speed grade cw100", Power; run record "Power of
revision cw100", run Q6). The ECO stage gained steps that only the 10 ns
grade uses, and the routed repair hook takes narrow gains there. Base, m1
and cw are byte for byte as in release 1.4.

Clean clone
-----------

A clean clone of commit 937530a, at a path from which the locked files can
be reached and with an empty build folder, was given one ``make signoff
SIGNOFF_FLAGS=--release``, with no second call. It synthesized and laid out
the four revisions to GDS, ran the whole sign-off of each with the release
bars and the lock check, and then each revision's own checks. It ended with
exit 0 after 8,585 s. Excerpt of each revision's sign-off log
(``build/harpy_tfm/<revision>/logs/signoff.log``):

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS harpy_tfm-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  frozen       4 of 4 items passed, 270 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS harpy_tfm-m1: 31 passed; not applicable: rebuilt, levels, faults
  PASS  frozen       3 of 3 items passed, 228 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS harpy_tfm-cw: 31 passed; not applicable: rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       3 of 3 items passed, 176 s
  PASS  power        4 of 4 items passed, 442 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS harpy_tfm_cw100: 31 passed; not applicable: rebuilt, levels, faults
  exit 0 after 8585 s

cw100's goals are its tile period, its die area and its power of at most
150 mW (135.33 mW). At the release bars its mutants count the locked
testbench alone: 27 of 30 and 19 of 20, with ``memory_wake`` inverted at its
flop and at bank 5's port 1 gate among the survivors, which the extra bench
``tb_memory_clocks`` kills outside a release. Each revision's own checks
ran after its sign-off and passed; for cw100 they include the four-state reset check (0 unknown), the floorplan and
routed checks (92 passed each), the scan shift of the routed netlist (12
chains, 0 wrong, and the broken copies failing), its proof against the RTL
(equivalent), the throughput check (16,872 cycles a tile), the views, the
model checks of the mutants (21 passed), the unit tests (weight 21,
datapath 4, solver lanes, memory clock gates 19 passed), the start from the
base, the saturated count, the six drifting-phase runs, the power breakdown
with its own check (each broken input failing), the port use and the
memory clocks around a reset (with both broken copies failing).

Final DEF and GDS (SHA-256):

.. list-table::
   :header-rows: 1

   * - revision
     - final DEF
     - final GDS
   * - base
     - 490f4f5a3775db0c7692b4eb20b26c2b89b069d54ae3d5f271b3397e5bbf4926
     - 31edb134a898a4de80a3d3b370ae8606dabae2e9b32588d0477ee08c853c3f25
   * - m1
     - 921673703c45b69e52d8e2159a177b0f4bc03324aaa02be641ecdff675a2184d
     - 0ec97190ae78be4459bf2b639c00e48215c86d8bdb3850ec433b9e1ae4f0b8ed
   * - cw
     - 8e1b5ed2da58687f843137c8ce2a417a5dd2505042dccad9eaa9f342b85b56ad
     - af18227261a6ee662862ee8cc7bde630d2c5f52e03c83c1e7a6e6934d863ac0e
   * - cw100
     - 102cf33af5b661ffb478e381263c6fa9c2e0b2dc0b738d343d70df26b803334f
     - 1715d21a8264ade3582fc538b80f57d69561bd55cdf00da2d14eb60461f26299

Base, m1 and cw equal release 1.4's, and cw100's equal run Q6's, made in the
working build before the release.

Release 1.4
===========

Release 1.4 is built from commit 6e3e783. Against release 1.3 it adds
revision ``cw100``: revision ``cw``, with the same function, register map,
``ID``, ports, pin order and outline, at a 10 ns core clock (the
specification's section "Speed grade cw100"; run record of cw100, run F8).
The constraints take each grade's period and budgets from one file, the
ECO stage gained steps that only cw100 uses, and synthesis now fails on any
constraint line that it skips. Base, m1 and cw are byte for byte as in
release 1.3.

Clean clone
-----------

A clean clone of commit 6e3e783, at a path from which the locked files can
be reached and with an empty build folder, was given one ``make signoff
SIGNOFF_FLAGS=--release``, with no second call. It synthesized and laid out
the four revisions to GDS, ran the whole sign-off of each with the release
bars and the lock check, and then each revision's own checks. It ended with
exit 0 after 7,630 s. Excerpt of the call's output and of each revision's
sign-off log (``build/harpy_tfm/<revision>/logs/signoff.log``; the base
freezes nothing, so its frozen check is not applicable):

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS harpy_tfm-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  frozen       4 of 4 items passed, 163 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS harpy_tfm-m1: 31 passed; not applicable: rebuilt, levels, faults
  PASS  frozen       3 of 3 items passed, 170 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS harpy_tfm-cw: 31 passed; not applicable: rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       3 of 3 items passed, 300 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS harpy_tfm_cw100: 31 passed; not applicable: rebuilt, levels, faults
  exit 0 after 7630 s

Each revision's own checks (the Makefile's ``own-checks``) ran after its
sign-off and passed; for cw100 they include the four-state reset check (0 unknown), the floorplan and routed
checks (92 passed each), the scan shift of the routed netlist (12 chains, 0
wrong, and the broken copies failing), its proof (equivalent), the
throughput check (16,872 cycles a tile, limit 17,065), the views, the model
checks of the mutants (21 passed), the unit tests, the start from the base,
the saturated count and the six drifting-phase runs at 9.997 ns.

The final DEF and GDS of base, m1 and cw equal release 1.3's sums (below in
its record), and cw100's equal those of run F8:

.. code-block:: text

   490f4f5a3775db0c7692b4eb20b26c2b89b069d54ae3d5f271b3397e5bbf4926  build/harpy_tfm/base/final/harpy_tfm.def
   31edb134a898a4de80a3d3b370ae8606dabae2e9b32588d0477ee08c853c3f25  build/harpy_tfm/base/final/harpy_tfm.gds
   921673703c45b69e52d8e2159a177b0f4bc03324aaa02be641ecdff675a2184d  build/harpy_tfm/m1/final/harpy_tfm.def
   0ec97190ae78be4459bf2b639c00e48215c86d8bdb3850ec433b9e1ae4f0b8ed  build/harpy_tfm/m1/final/harpy_tfm.gds
   8e1b5ed2da58687f843137c8ce2a417a5dd2505042dccad9eaa9f342b85b56ad  build/harpy_tfm/cw/final/harpy_tfm.def
   af18227261a6ee662862ee8cc7bde630d2c5f52e03c83c1e7a6e6934d863ac0e  build/harpy_tfm/cw/final/harpy_tfm.gds
   85fdff98e56d1389d970c992020f5bee9db1248f71469fafaf53749e208bc106  build/harpy_tfm/cw100/final/harpy_tfm.def
   2f5fad45a315f1e9aeeee48663c06c4fac9537b49721a0f204c78ff3c6c5ca21  build/harpy_tfm/cw100/final/harpy_tfm.gds

Release 1.3
===========

Release 1.3 is built from commit 3a6063a. Against release 1.2 it changes
revision cw alone in function: cw takes the gather-error interrupt of m1 in
its RTL (``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 3, ``ID`` 0x48544D12), with
its bench, model, cases and review, and is laid out again in the base
outline with every pin unchanged (run V9, record of cw with the interrupt).
The ECO stage gained three steps, which change nothing on the base; the
saturated-count run of the bench joined the own checks of m1 and cw; CI
runs its steps side by side. Base and m1 are byte for byte as in release
1.2.

Clean clone
-----------

A clean clone of commit 3a6063a, at a path from which the locked files can
be reached and with an empty build folder, was given one ``make signoff
SIGNOFF_FLAGS=--release``, with no second call. It synthesized and laid out
the three revisions to GDS, ran the whole sign-off of each with the release
bars and the lock check, and then each revision's own checks. It ended with
exit 0 after 8,111 s:

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS harpy_tfm-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  frozen       4 of 4 items passed, 226 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS harpy_tfm-m1: 31 passed; not applicable: rebuilt, levels, faults
  PASS  frozen       3 of 3 items passed, 238 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS harpy_tfm-cw: 31 passed; not applicable: rebuilt, levels, faults
  exit 0 after 8111 s

The final DEF and GDS of base and m1 equal release 1.2's (the sums below
are those of its record), and cw's equal those of run V9 in the working
tree:

.. code-block:: text

   490f4f5a3775db0c7692b4eb20b26c2b89b069d54ae3d5f271b3397e5bbf4926  build/harpy_tfm/base/final/harpy_tfm.def
   31edb134a898a4de80a3d3b370ae8606dabae2e9b32588d0477ee08c853c3f25  build/harpy_tfm/base/final/harpy_tfm.gds
   921673703c45b69e52d8e2159a177b0f4bc03324aaa02be641ecdff675a2184d  build/harpy_tfm/m1/final/harpy_tfm.def
   0ec97190ae78be4459bf2b639c00e48215c86d8bdb3850ec433b9e1ae4f0b8ed  build/harpy_tfm/m1/final/harpy_tfm.gds
   8e1b5ed2da58687f843137c8ce2a417a5dd2505042dccad9eaa9f342b85b56ad  build/harpy_tfm/cw/final/harpy_tfm.def
   af18227261a6ee662862ee8cc7bde630d2c5f52e03c83c1e7a6e6934d863ac0e  build/harpy_tfm/cw/final/harpy_tfm.gds

Every own check of the three revisions passed in that call: the four-state
reset check, the floorplan and routed checks (92 passed each; m1 has the
routed check alone), the scan shift simulation of the routed netlist (12
chains, 0 wrong bits; the broken copies fail), the proof of the routed
netlist against the revision's RTL (equivalent), the throughput check
(16,872 cycles a tile, limit 17,065), the views check (16 passed) and the
model checks of the mutants (21 passed) in each; for base the tests of the
routed and views checks (4 and 3 tests); for m1 the layer comparison (only
li1, mcon, met1 to met4 and via to via3 changed) and the saturated-count
run; for cw the unit tests of the weight and the datapath (14 and 3 passed,
their broken copies failing), the test of its start from the base (2 tests)
and the saturated-count run (65,664 gathers, ``BENCH PASS``).

CI
--

After the release call, with nothing else running, a clean clone of the
release commit ran ``.ci/run`` with an empty home folder: 29 passed, 0
failed, wall time 522 s.

Release bars and records
------------------------

The runs above are the release runs: ``--release`` applies the release
bars, under which any open item fails. The record check compared every
figure with ``runs/signoff.csv``, whose base rows come from K12, m1's from
E3 and cw's from V9, written with ``--record``; only cw's rows moved
against release 1.2. The release carries the misses listed in the README,
among them the global-route overflow of the spine channels (20,386 tracks
in the base, 9,466 in cw).


Release 1.2
===========

Release 1.2 is built from commit 9a4b035. Against release 1.1 it carries
three signed-off layouts in one outline: ``base`` and ``cw`` with spare
cells (55 clusters by density placed in the place stage, three beside the
counter and interrupt registers placed in the fill by the ECO stage) and the
ID register's revision field from one tie cell a bit, and ``m1``, the base
with an interrupt for gather errors made in metal alone on the base's routed
database (runs K12 and E3, records of the spare cells and of the metal
change).

Clean clone
-----------

A clean clone of commit b5a8e24, the release candidate, at a path from which
the locked files can be reached, with an empty build folder, laid out base
and cw (``make layout``; base at 48ff4c2 and cw at 48ff4c2, whose layout
inputs equal b5a8e24's) and was then given ``make signoff
SIGNOFF_FLAGS=--release``, which ran the whole sign-off of each revision with
the release bars and the lock check, and then each revision's own checks.

::

  SIGNOFF PASS harpy_tfm-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL harpy_tfm-m1 (not signed off): 27 passed; failed: gatesim, size, equiv, record; not applicable: rebuilt, levels, faults
  SIGNOFF PASS harpy_tfm-cw: 31 passed; not applicable: rebuilt, levels, faults

m1's size, equivalence and gate-level checks stopped with an error: they
read m1's own synthesized netlist, and ``make signoff`` did not build it,
since m1's layout starts from the base's database (the working tree had it
from an earlier call); the record check then missed the figure
``synth_cells``, and the project's proof of m1's routed netlist
(``prove-final``) found no hints folder. Commits b2d9399 and 9a4b035 make
m1's sign-off and the netlist proofs build the revision's synthesis first.
The whole ``make signoff`` took 5,615 s and ended with exit 2, for m1's
failures alone. In the same clone, m1 was then synthesized by ``make synth
REVISION=m1`` at b2d9399 (the netlist equals the working tree's byte for
byte), the clone was moved to 9a4b035, which changes no input of the base's
or cw's layout, and ``make signoff-revision REVISION=m1
SIGNOFF_FLAGS=--release`` ran m1's whole sign-off with the release bars and
its own checks:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 12 s
  PASS  equiv        6 of 6 items passed, 238 s
  PASS  gatesim      24 of 24 items passed, 548 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS harpy_tfm-m1: 31 passed; not applicable: rebuilt, levels, faults

Every final DEF and GDS of the clone equals the signed-off file of run K12
(base, cw) or E3 (m1) byte for byte:

.. code-block:: text

   490f4f5a3775db0c7692b4eb20b26c2b89b069d54ae3d5f271b3397e5bbf4926  build/harpy_tfm/base/final/harpy_tfm.def
   31edb134a898a4de80a3d3b370ae8606dabae2e9b32588d0477ee08c853c3f25  build/harpy_tfm/base/final/harpy_tfm.gds
   afd05f4ec0990a748e0b438517f444dc067647e7ea493e05d2418c2e84ba60e5  build/harpy_tfm/cw/final/harpy_tfm.def
   736b375e22f1ada675deab88f2d425445119095712ed4ab6c98aff6dcf341034  build/harpy_tfm/cw/final/harpy_tfm.gds
   921673703c45b69e52d8e2159a177b0f4bc03324aaa02be641ecdff675a2184d  build/harpy_tfm/m1/final/harpy_tfm.def
   0ec97190ae78be4459bf2b639c00e48215c86d8bdb3850ec433b9e1ae4f0b8ed  build/harpy_tfm/m1/final/harpy_tfm.gds

The own checks of ``make signoff`` passed in base and cw: the four-state
reset check, the floorplan and routed checks (92 passed each), the scan
shift simulation of the routed netlist (12 chains, 0 wrong bits), the proof
of the routed netlist against the revision's RTL (equivalent), the throughput
check (16,872 cycles, limit 17,065), the views check (16 passed), the model
checks of the mutants (21 passed), for base the tests of the routed and
views checks, and for cw the unit tests (14 and 3 passed) and the test of its
start from the base. m1's own checks in that run passed but for the proof of
its routed netlist, which found no hints folder; in the second run, at 9a4b035, all of m1's own checks pass: the
four-state reset check, the routed check (92 passed), the scan shift
simulation (12 chains, 0 wrong bits), the proof of the routed netlist
(equivalent), the throughput and views checks, the model checks of the
mutants (21 passed) and the layer comparison against the base (only li1,
mcon, met1 to met4 and via to via3 changed). That call ended with exit 0
after 1,954 s.

Release bars and records
------------------------

The runs above are the release runs: ``--release`` applies the release
bars, under which any open item fails, and they found every figure within
its tolerance of ``runs/signoff.csv``, whose rows were written by the
working tree's runs K12 (base, cw) and E3 (m1) with ``--record``. No item of
the sign-off is on the pending list. The release carries the misses listed
in the README: the global-route overflow of the spine channels (20,386
tracks in the base, 11,071 in cw), revision cw without the gather-error
interrupt, the m1 bench's saturated-count run by hand only, and the 12
neighbour nets that m1's routing released.

Release 1.1
===========

Release 1.1 is built from commit c37bf05. It differs from release 1.0 in
revision cw alone: the sequential coherence weight, the drain's pair
register, the revision's repeater round in its ECO stage (run records C2,
C3, W7 to W9 of the area recovery), its unit tests, the floorplan check's
rule for a revision in the frozen outline, the model check of the new
gather-loader survivor, and the make targets of the netlist proofs named
after their step. No file of the base's RTL, constraints or layout scripts
changed.

A clean clone of that commit at a path from which the locked files can be
reached, with an empty build folder, was given ``make signoff``. It
synthesized and laid out both revisions to GDS, ran the whole sign-off of
each with the lock check and then each revision's own checks, and ended
with exit 0 after 3,292 s (runs R11 for base and W10 for cw)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS harpy_tfm-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS harpy_tfm-cw: 31 passed; not applicable: rebuilt, levels, faults

The record check found every figure of both revisions within its tolerance
of ``runs/signoff.csv``, whose cw rows were written by run W9. Every figure
of the README's table was given again.

Rebuild of the base
-------------------

The SHA-256 sums of run R7's final DEF and GDS were not kept, so the base
was rebuilt from the release 1.0 commit 55c2a69 in a clean clone on this
machine (``make layout REVISION=base``), which gave R7's 53,744 cells and
548,047 um2, and its sums were compared with those of R11:

.. code-block:: text

   9839df5a7155ef268f23b885b214054445c645f25896a078c44e931e71b2f86c  harpy_tfm.def
   ab2472d18336d2031e791d6bf0ab157f6b1f112c8630c572cb1dc36b1b3fb55f  harpy_tfm.gds

Both are the same files byte for byte in release 1.0's rebuild, in R11 and
in a build of the base from the working tree before the release. The cw
final DEF and GDS of W10 equal those of W9.

Own checks of R11 and W10
-------------------------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - cw
   * - four-state reset check
     - pass
     - pass
   * - floorplan and scan check
     - 88 passed (44.44%, within 0.2 points of 44.5%)
     - 88 passed (45.42%, at most 48%)
   * - routed check
     - 88 passed
     - 88 passed
   * - scan shift of the routed netlist
     - 12 chains, 0 wrong bits
     - 12 chains, 0 wrong bits
   * - proof of the routed netlist
     - equivalent
     - equivalent
   * - throughput
     - 16,872 cycles, limit 17,065
     - 16,872 cycles, limit 17,065
   * - views read back
     - 16 passed
     - 16 passed
   * - model checks of the mutants
     - 21 passed
     - 21 passed
   * - tests on bad inputs
     - routed check and views check pass
     - start from the base database passes
   * - unit tests
     -
     - weight 14 passed, datapath 3 passed

Release bars
------------

Each revision was then judged with the release bars from the same clone
(``signoff run signoff/harpy_tfm.toml --release``, run R12, and ``signoff
run signoff/harpy_tfm_cw.toml --release``, run W11), with the lock check
applied::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 660 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS harpy_tfm-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 158 s
    PASS  drc          3 of 3 items passed, 682 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS harpy_tfm-cw: 31 passed; not applicable: rebuilt, levels, faults

A release run does not write the record, so ``runs/signoff.csv`` keeps the
base rows of release 1.0 and the cw rows written by run W9 (``--record``),
and both release runs found their figures within its tolerance. No item of
the sign-off is on the pending list. The release carries one listed miss of
the project's own, which the sign-off does not judge: the global-route
overflow of the spine channels (19,971 tracks in the base, 11,045 in cw).

CI
--

``.ci/run`` in a clean clone of commit 54f4c8a (the release commit with the
drain measurement and records) with an empty home folder passed all 23 steps
in 950 s, while the cw half of the release's ``make signoff`` ran beside it.

Release 1.0
===========

Release 1.0 is built from commit 55c2a69. A clean clone of that commit,
with an empty build folder, was given ``make signoff``, which synthesized and
laid out both revisions to GDS, ran the whole sign-off of each and then each
revision's own checks (runs R8 for base and W4 for cw). It ended with exit 0
after 3,027 s on this machine. Each revision was then judged with the release
bars from the same clone (``signoff run signoff/harpy_tfm.toml --release``,
run R9, and ``signoff run signoff/harpy_tfm_cw.toml --release``, run W5).

Rebuild
-------

The final DEF and GDS of both revisions are the files signed off in R7 and
W2: their SHA-256 sums are equal. The whole sign-off of each ended::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS harpy_tfm-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS harpy_tfm-cw: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check had nothing to compare in that clone, since the locked files
cannot be reached from its folder. The clone was then moved to where they
can, and the lock check of both release runs ran there and passed. Every figure of the
README's table was given again: setup slack +0.123 ns (base, the shift mode)
and +0.275 ns (cw), hold +0.079 and +0.060 ns, 16,872 cycles a tile, 53,744
and 57,462 routed cells. The record check found all 16 figures of each
revision within its tolerance of ``runs/signoff.csv``.

The own checks in the same call:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - cw
   * - four-state reset check
     - pass
     - pass
   * - floorplan and scan check
     - 88 passed
     - 87 passed, 1 open (starting utilization, listed)
   * - routed check
     - 88 passed
     - 87 passed, 1 open (the same)
   * - scan shift of the routed netlist
     - 12 chains, 0 wrong bits
     - 12 chains, 0 wrong bits
   * - proof of the routed netlist
     - equivalent
     - equivalent
   * - throughput
     - 16,872 cycles, limit 17,065
     - 16,872 cycles, limit 17,065
   * - views read back
     - 16 passed
     - 16 passed
   * - tests on bad inputs
     - routed check and views check pass
     - start from the base database passes
   * - unit tests
     -
     - weight 8 passed, datapath 3 passed

Release bars
------------

Both release runs passed every check that applies::

    signoff 1.6d: harpy_tfm-base (block, sky130hd); logs in build/signoff/release-base
    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 642 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS harpy_tfm-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff 1.6d: harpy_tfm-cw (block, sky130hd); logs in build/signoff/release-cw
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 213 s
    PASS  drc          3 of 3 items passed, 762 s
    SIGNOFF PASS harpy_tfm-cw: 31 passed; not applicable: rebuilt, levels, faults

No item of the sign-off is on the pending list. The release carries the
project's own listed misses in ``signoff/pending``, which the sign-off does
not judge: the global-route overflow of both revisions and the cw starting
utilization of 48.58% against 48%. The mutant survivors of both revisions
are still without a decided proof.

Rebuild on a replaced machine
-----------------------------

The machine was later replaced by one of the same installation, and ``make
signoff`` was run from commit 6dc2692 with an empty build folder. No file
that the layouts read changed after the release commit, only tests and
documents. Both layouts were rebuilt to GDS and both whole sign-offs passed,
with the lock check applied (run R10 for base, W6 for cw)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS harpy_tfm-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS harpy_tfm-cw: 31 passed; not applicable: rebuilt, levels, faults

The record check found every figure of both revisions within its tolerance
of ``runs/signoff.csv`` (setup slack +0.123 ns for base in the shift mode
and +0.275 ns for cw, hold +0.079 and +0.060 ns, 16,872 cycles a tile).
The sums of the DEF and GDS of release 1.0 were not kept, so byte equality
with R7 and W2 was not checked on this machine. The own checks gave the
table above again, except the model check of the mutants: in the base it
ran while its script was being changed and is not a record, and in cw it
ran the new checks of mutant 15 on commit f197473 (19 passed; the mutant
proofs record gives run M2, the same checks repeated on a later commit). The mutant survivors of both revisions are now proved to change
nothing at the ports (runs M1 and M2).
