The gather loader's change on the released layouts (runs N1 to N9)
===================================================================

The gather loader took beats that an aborted run had taken or held as the
next run's volume start (interface specification, Abort). The mend changes
only the loader's next-state logic: a gather is in flight while the input
buffer holds a beat, and both buffer entries lose their ``gather_tuser``
while ``load_abort`` is high. The tile period stays 16,872 cycles (the
throughput check on the changed RTL of base, cw and cw100). Every revision
holds the loader, so each needed a layout again. ``ID`` keeps its values:
the change brings the block to its specification and adds no function, and
the revision field's change step counts changes of function (specification,
Revision field).

Run N1: new layouts of the changed RTL
--------------------------------------

``make layout`` of the changed RTL from its netlist, as every earlier
revision was laid out, did not close in any of the three layouts that it
reached:

.. list-table::
   :header-rows: 1

   * - revision
     - where it stopped
     - figures
   * - base
     - route stage: 471 router violations and 396 antenna nets, in the
       channel between the delay table and the upper bank row (y 950 to
       1,000 um, x 500 to 1,250 um)
     - global-route overflow 22,181 tracks (K12: 20,386); setup -0.103 ns
       repaired on global routes; a trial ``finish_route`` on the same
       database left 140 violations
   * - cw
     - ECO stage: no fill for bank spare cluster 58 within 180 um of its
       counter flops
     - setup -0.336 ns repaired on global routes
   * - cw100
     - final, setup -0.656 ns at ss (the flow's timing), with 10 paths
       from the velocity ratio's configuration bits into lanes 0 and 1's
       ``tk`` registers and one inside lane 1
     - placed -1.861 ns (Q6: -1.759); the routed repair stopped at -0.655
       ns after four calls

The three misses lie in paths and channels that the change does not touch:
the loader's logic is some 500 cells in the west column. They are the
spread of a fresh placement, which release 1.5's layouts had drawn
favourably (cw100 with 0.002 ns of setup). So the change is laid out on the
released databases instead (specification, Layout of a change after a
release).

Runs N2 to N6: the change on the release 1.5 databases
------------------------------------------------------

``make`` unpacks commit 937530a into ``build/released`` and runs its make
there. Its DEF and GDS equal the sums of the release record for base, cw and
cw100 (490f4f5a…, 8e1b5ed2…, 102cf33a… for the DEFs). Stage ``cones`` takes
the logic in front of the loader's registers and clock gates from the new
netlist, stage ``eco`` puts it in place of the released logic that served
only them, and the final stage follows.

.. list-table::
   :header-rows: 1

   * - run
     - stage as run
     - outcome
   * - N2
     - the new logic connected by register name
     - the registers' names carry escaped brackets, which a pattern search
       took as wildcards, so most data inputs were tied high; the sign-off's
       structure check on cw100 failed on 98 unread inputs
       (``gather_tdata``), and the run was ended
   * - N3
     - names looked up exactly
     - the loader's clock gates (``clockgate$_N``) are registers without a
       data input: the stage stopped on the first
   * - N4
     - the enables of the clock gates taken too
     - cw +0.079 ns repaired; cw100 -21.0 ns: the new logic's nets came
       unbuffered (an enable of 97 loads on a ``nor2b_1``, 16 ns of slew),
       and the routed repair could not mend them
   * - N5
     - the new nets repaired for limits and setup on placement estimates
       before routing, every other net and cell held; ``entry_1[96]``
       taken off its clock gate, as the new netlist has it
     - cw +0.072 ns and cw100 +0.047 ns at the final stage, 0 pins over a
       limit; the sign-off on cw100 read -0.011 ns on the loader's
       ``bank_we`` into bank 5's port-0 gate, which the stage had read at
       +0.047 ns or better
   * - N6
     - at 10 ns the routed repair aims 0.10 ns above zero
     - below

eqcheck gave no answer on N5's cw with the hints of the new synthesis (no
relation between the registers), and proved it and cw100 equivalent to the
new RTL with the released synthesis's hints, whose registers the layout
holds.

Run N6
------

Every released layout came out of ``build/released`` with the sums of the
release record, and the change stage of each revision repeated its final
DEF byte for byte when run again on the committed scripts. The whole
sign-off of each revision ran with ``--record`` in the working tree, one at
a time, and wrote its figures to ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - cw, V9 (release 1.5)
     - cw, N6
     - cw100, Q6 (release 1.5)
     - cw100, N6
   * - released cells removed, new cells placed (stage)
     -
     - 691, 692
     -
     - 898, 1,459
   * - setup func ss / tt / ff (ns)
     - +0.232 / +2.804 / +3.723
     - +0.238 / +2.799 / +3.720
     - +0.002 / +2.174 / +2.918
     - +0.005 / +2.158 / +2.909
   * - setup shift ss (ns)
     - +2.240
     - +2.236
     - +0.329
     - +0.278
   * - hold ss / tt / ff (ns)
     - +0.365 / +0.155 / +0.071
     - +0.365 / +0.184 / +0.087
     - +0.398 / +0.187 / +0.092
     - +0.276 / +0.094 / +0.022
   * - routed cells, cell area
     - 54,247, 551,722 um2
     - 54,508, 553,115 um2
     - 61,803, 585,090 um2
     - 62,331, 590,320 um2
   * - power on the workload, tt
     - 128.2 mW
     - 128.58 mW
     - 135.33 mW
     - 136.69 mW
   * - static IR drop
     - 0.042%
     - 0.042%
     - 0.035%
     - 0.035%
   * - mutants, whole draw and control (locked bench alone)
     - 28, 18
     - 28, 18
     - 27, 19
     - 27, 19
   * - verdict
     - PASS
     - ``SIGNOFF PASS harpy_tfm-cw: 30 passed``
     - PASS
     - ``SIGNOFF PASS harpy_tfm_cw100: 30 passed``

cw100's ``core_clk`` port skew at ss is 0.491 ns against its limit of 0.5
ns: ``entry_1[96]``, which takes ``gather_tuser``, is clocked from the leaf
of its nearest root-clocked register, 0.491 ns before the mean of the port
registers. cw's port skew is 0.100 ns. cw100's hold at ff fell from 0.092
to 0.022 ns. The new draw of cw100's mutants differs from release 1.5's by
one number from 21 on, since the loader's logic has one more site: its
survivors are 21 (bit 1 of ``tx_free`` stuck at 1) and 100
(``solver_clear`` through ABORTING), the same edits as cw's 20 and 99, which
the model checks prove to change nothing at the ports (record of the mutant
proofs). The two edits of ``memory_wake`` (14 and 18 of this draw) are
again caught only by the extra bench ``tb_memory_clocks``, so that the
locked bench alone catches 27 of 30. cw keeps its survivors 17, 20, 99 and
110.

Final DEF and GDS (SHA-256)::

  92827ce139d451c71363dc62500630ed4a64e94815ad094dabd47cdefbd180b6  build/harpy_tfm/cw/final/harpy_tfm.def
  548cb9099625581183845b32e526ba78072c93d0d8980bbfe567f93a7dc2a6d6  build/harpy_tfm/cw/final/harpy_tfm.gds
  763912e038c3de9ba8271d42673021f7535764809be0f38501f6b7b14712e9d4  build/harpy_tfm/cw100/final/harpy_tfm.def
  96df9e11feeda537f1c174a28d25882656ffe6805aed85ef16d5d9e0318a0950  build/harpy_tfm/cw100/final/harpy_tfm.gds

Own checks: cw's (``make -k own-checks REVISION=cw``) all passed, among
them the floorplan and routed checks (92 passed each), the scan shift of the
routed netlist (0 wrong, broken copies failing), its proof against the RTL
(equivalent, with the released hints), the throughput check (16,872 cycles),
the views (16 passed), the model checks, the unit tests, the start from the
base and the saturated count. cw100's passed too, with its drifting-phase
runs, the power breakdown and its check, the port use and the memory clocks
around a reset; the breakdown, though, read ``BUILD/place``, ``cts``,
``route`` and ``eco``, which the change flow does not write, and there found
run N1's stale layout of cw100 (see the end of this record).

The base in N6
~~~~~~~~~~~~~~

The stage removed 677 released cells and placed 1,173 (the new logic with
the buffers of its repair before routing). Routed, the change read +0.033
ns of setup and 58 pins over the stage's slew target of 0.45 ns; three
routed repair calls, each rerouting in the crowded channels for about 15
minutes, left +0.051 ns and 12 pins over 0.45 ns and one over its
capacitance target. The route after the fill then left 34 shorts, all
within x 500 to 600 um and y 950 to 1,050 um, where the west column meets
the channel above the delay table, between nets of the change and released
nets. Moving the 76 cells of the change that stood within 10 um of them
out of those windows left 1,050 violations after the next route, and a
second round (147 cells) left 32; the stage then stopped on a padding check
of the tie cells that it had not restored for its own check (``DPL-0033``),
a fault of this path that the cw and cw100 runs never reached (the check
now clears the padding first), and would have stopped on the 32 violations
otherwise. The base's
change therefore has no routed database, and m1, made on it, was not built.

By hand, on the database that the stage saves after its repair (before the
fill), the router's check found 36 violations in the same windows
(``drt::check_drc``), so the repair's own routes left them and the fill did
not make them. Swapping the decap cells within 10 um of each violation (80
cells) for fill cells and routing again also left 36. The next step is to
keep the change's cells and buffers out of that channel mouth from their
first placement on, since moving them afterwards made the route worse.

Run N7: the base's change stage up to its first route
------------------------------------------------------

Trials of the base's change stage on copies of its script outside the
repository, at four threads, each stopped after the stage's first detailed
route (five rounds of the router), save the first (eight threads, the
committed stage with a placement box, stopped after its first route). The
first route of N6 had left 1,099 violations, reported by the router as more
nets than tracks at the delay table's northwest corner (114 in 531 to 544 um
by 966 to 978 um, the rest within 60 um east and north of it). The loader's
control registers (beat, fill and bank address counters, state) stand there,
in the mouth of the channel above the delay table, and the new logic put at
the middle of its pins and legalized crowded round them: cell density in
the 20 um bins at 500 to 540 um by 940 to 980 um rose from 52% and 76% to
66% and 86%, and the stage's repair before routing found 421 slew
violations and added 300 buffers.

.. list-table::
   :header-rows: 1

   * - trial
     - new cells placed (with buffers)
     - global-route overflow left by the change
     - first route
   * - N6 as run: middle of the pins, legalized
     - 1,173
     - 1,297 tracks
     - 1,099 violations
   * - N7a: new cells kept out of 490 to 610 um by 930 to 1,019.6 um
     - 1,239
     - not read
     - 1,168 violations: the cells piled on the box's east edge (69 at 612
       to 626 um) and the table's corner kept 85
   * - N7b: global placement from those places, released cells held,
       density 0.6
     - 887 (124 buffers)
     - 619 tracks
     - 783 violations; setup -0.484 ns
   * - N7c: as N7b, routability-driven
     - 660 (109)
     - 490 tracks
     - 938 violations, at 557 to 598 um by 967 to 1,005 um
   * - N7d: density 0.4, routability-driven
     - 620 (117)
     - 373 tracks
     - stopped at 9 violations in its later rounds
   * - N7e: density 0.5, routability-driven, with a box at 530 to 620 um by
       955 to 1,019.6 um
     - 593 (113)
     - 392 tracks
     - stopped at 11 violations
   * - N7f: density 0.3, routability-driven
     - 626 (85)
     - none reported
     - 0 violations after its tenth pass; setup +0.032 ns, hold -0.037 ns
       at ff before the routed repair

At density 0.6 the control logic gathered again in the channel beside its
registers: 134 to 144 new nets had wire in the box at 557 to 597 um by 967
to 1,005 um, beside 235 released ones, where the released layout had 299.
At 0.3 the global placer spread it over the free room round the channel and
the west column. The stage now spreads the base's new cells so
(``flow/change_eco.tcl``); cw and cw100, which closed in N6 with the cells
at the middle of their pins, keep that placement.

Run N8: the base with the change
--------------------------------

The committed stage at eight threads repeated N7f's figures (626 cells
placed, 0 violations after the first route) and closed after one call of
the routed repair: 0 router violations, setup +0.063 ns, hold +0.054 ns at
ff (the stage's timing). The whole sign-off with ``--record`` then read 29
passed and failed ``clocks``: port skew 0.686 ns (at most 0.5) at
``u_gather_load/entry_1[96]``, which takes ``gather_tuser`` and which the
new netlist clocks from the root, not from a clock gate. The stage had hung
it on the leaf of the nearest root-clocked register, ``clknet_leaf_6``,
whose arrival at ss is 4.278 ns against the port registers' mean of 4.963
ns.

The stage now keeps a reclocked register's arrival: it takes the leaf of the
nearest register of the new source whose arrival lies within 0.25 ns of the
register's released arrival. A first form, the leaf with the nearest arrival
within 200 um, chose ``clknet_leaf_120`` (4.959 ns released, 4.963 there),
far from the register: its clocks check failed on 19 clock pins over 150 ps
of slew at tt, the worst 154.99 ps at ``entry_1[96]``, and that whole
sign-off was ended there. The committed rule
chose ``clknet_leaf_115`` (4.959 ns released, 4.985 there); ``--only
clocks,electrical`` passed, and so did the whole sign-off (30 passed). The
base was then laid out again as told below, and its whole sign-off,
recorded, gave:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base, K12 (release 1.5)
     - base, N8
   * - cells removed, added, resized, moved (frozen check)
     -
     - 677, 636, 4, 20; 2,770 nets routed again
   * - setup func ss / tt / ff (ns)
     - +0.090 / +2.752 / +3.725
     - +0.117 / +2.749 / +3.723
   * - setup shift ss (ns)
     - +0.129
     - +0.113
   * - hold ss / tt / ff (ns)
     - +0.407 / +0.140 / +0.062
     - +0.376 / +0.138 / +0.046
   * - core_clk port skew at ss, clock slew
     -
     - 0.185 ns, 138 ps
   * - routed cells, cell area
     - 53,330, 542,978 um2
     - 53,295, 542,983 um2
   * - power on the workload, tt; static IR drop
     - 130.8 mW; 0.042%
     - 130.75 mW; 0.042%
   * - coverage; mutants, whole draw and control
     - 98.4%, 96.3%; 28, 19
     - 98.4%, 96.3%; 28, 19
   * - verdict
     - PASS
     - ``SIGNOFF PASS harpy_tfm-base: 30 passed``

The stage's own extraction for the arrivals, in its session, changed what
followed: cw's change stage, run again, placed 1,166 cells where N6 had
placed 692, and its final DEF differed from N6's. The arrivals of the
released layout's registers now come from a session of their own
(``flow/clock_arrivals.tcl``), which leaves the stage's session as it was:
cw's final DEF and GDS again equal N6's byte for byte. The base was laid out
again with it (565 cells placed, ``clknet_leaf_115``, 4.962 ns released and
4.989 ns there, 0 router violations, setup +0.058 ns and hold +0.043 ns at
ff by the stage's timing) and signed off again; the figures above are that
run's.

Run N9: m1 on the changed base
------------------------------

m1's metal stage, unchanged, made on the first N8 base: 0 router violations,
but 4 pins over the sign-off's slew limit of 0.5 ns by the stage's own
timing, two at 0.62 ns on the zero term of gather-error bits 2 and 3
(``spare_55_nor2_1_1`` into ``spare_55_nand4_1_0``) and two at 0.54 ns on
that of bits 8 and 10 in cluster 56. The wire of the first took 67.6 um
between pins 16 um apart. Release 1.5's m1, built again in
``build/released`` (its DEF equal to the release's sum), has 44.5 um there
and 0.431 ns.

A trial stage released the held nets with wire in the box of a net of the
change over 0.45 ns, widened by 5 um, and routed every touched net again.
On the next base it found one such net (0.47 ns), released 237 held nets,
and its routing rounds then left 265, 537, 1,620 and 2,133 violations; a
second round took 7,462 nets and stopped with ``DRT-0073`` (no access point
for a pin of the delay table). It was dropped: the stage is as released.

On the final base the stage routed its 70 nets with 11 violations, released
11 held nets beside them and closed in its second round: 0 router
violations, setup +0.058 ns and hold +0.052 ns at ff, no pin over a limit,
by the stage's timing. The zero terms' wires are 29.7 um (0.328 ns) and 49.5
um (0.467 ns at ``spare_56_nor2_1_0``).

m1's whole sign-off on that base, with ``--record``:
``SIGNOFF PASS harpy_tfm-m1: 30 passed``; setup +0.117 / +2.749 / +3.723 ns
func and +0.113 ns shift, hold +0.376 / +0.138 / +0.046 ns, 130.76 mW, 81
nets routed again and no cell changed (frozen check against the base), no
pin above 0.4125 ns of slew. Its own checks passed, the layer comparison
with the base among them (only routing and cut layers changed).

Run N10: cw and cw100 with the final stage
------------------------------------------

cw's change stage, run again on the final scripts, gave N6's final DEF and
GDS byte for byte (``clknet_leaf_176``, 4.976 ns released, 4.945 ns there,
the nearest leaf as before), so N6's sign-off stands for it. cw100's
nearest leaf had clocked ``entry_1[96]`` 0.49 ns early in N6; the rule now
gave it ``clknet_leaf_411`` (5.193 ns released, 5.209 ns there). The stage
removed 898 released cells and placed 1,440, and closed with 0 router
violations and setup +0.098 ns, hold +0.045 ns at ff by its own timing.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - cw100, N6
     - cw100, N10
   * - setup func ss / tt / ff (ns)
     - +0.005 / +2.158 / +2.909
     - +0.110 / +2.159 / +2.910
   * - setup shift ss (ns)
     - +0.278
     - +0.293
   * - hold ss / tt / ff (ns)
     - +0.276 / +0.094 / +0.022
     - +0.311 / +0.109 / +0.032
   * - core_clk port skew at ss
     - 0.491 ns
     - 0.172 ns
   * - routed cells, cell area
     - 62,331, 590,320 um2
     - 62,308, 590,232 um2
   * - power on the workload, tt
     - 136.69 mW
     - 136.72 mW
   * - mutants, whole draw and control
     - 27, 19 (locked bench alone)
     - 29 and 19 with the extra bench, 27 and 19 by the locked bench alone;
       survivors 21 and 100
   * - verdict
     - ``SIGNOFF PASS harpy_tfm_cw100: 30 passed``
     - ``SIGNOFF PASS harpy_tfm_cw100: 30 passed``

The floorplan checks of cw and cw100 now read their released placements
(``make check-floorplan``; before, they read ``BUILD/place``, which the
change flow does not write, and which held placements of N1): 92 passed
each, at 45.65% and 48.00% utilization.

Final DEF and GDS (SHA-256)::

  d161e6e1872d18e59240676bede2c91c8d667e6f694620bf9fd822562d5beacc  build/harpy_tfm/base/final/harpy_tfm.def
  797166948d7ce35ba534f1aa5a330f570adc53a2b1c0aa054e11e57596a52318  build/harpy_tfm/base/final/harpy_tfm.gds
  0f1c44c2fbe7ef0cf63b98c0630fd5896ba87ba1f7bf427e72ff57790fb27435  build/harpy_tfm/m1/final/harpy_tfm.def
  016eeece539479750b18a360f7d617066a8e464045fe4b21965579091d98455f  build/harpy_tfm/m1/final/harpy_tfm.gds
  92827ce139d451c71363dc62500630ed4a64e94815ad094dabd47cdefbd180b6  build/harpy_tfm/cw/final/harpy_tfm.def
  548cb9099625581183845b32e526ba78072c93d0d8980bbfe567f93a7dc2a6d6  build/harpy_tfm/cw/final/harpy_tfm.gds
  5b6a386a8c660f77dd1f87f7637360af0fbbfb70037d89aa94f9635f6518b97a  build/harpy_tfm/cw100/final/harpy_tfm.def
  d73ac98c3f6dfa90407913b8ae3a28136a6f7d240215d31e69b2bcc8873c7f85  build/harpy_tfm/cw100/final/harpy_tfm.gds


Run Y1, one ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit a3b9256, rebuilt these four final DEF and GDS byte for byte and gave
``SIGNOFF PASS`` for each revision, but failed cw100's power breakdown and
its test, which read stages that the change flow does not write; N10's
breakdown had read run N1's stale placements of cw100 in the working build.
The revisions with the change were therefore not signed off (record of the
releases, runs Y1 and Y2). Release 1.6, one ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of commit 719a09f, rebuilt the
same four final DEF and GDS, gave ``SIGNOFF PASS`` for each revision and
passed every own check, cw100's power breakdown and its test included: the
revisions with the change are signed off (record of the releases, release
1.6).
