The gather loader's change on the released layouts (runs N1 to N6)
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
around a reset.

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
