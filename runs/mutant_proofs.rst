Mutant proofs
=============

The sign-off's mutation run of the base RTL leaves mutants 15, 18 and 101
alive. Each is believed to change nothing at the ports, for the reasons in
the testbench section of the design review. All three are now proved to
change nothing at the ports, by model checks of the units that read what
each mutant changes (run M1 for the base, M2 for revision cw). The proof of
15 takes two facts proved in two-clock models, which assume the
specification's clock ratio and reset lengths.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - before
     - now
   * - 15
     - clock of the configuration copy's clock gate inverted
     - open, no answer from the equivalence checker
     - proved, ``miter_15`` with ``accumulation``, ``config_mutant`` and
       ``fabric``
   * - 18
     - bit 1 of the transmit-half free flag set at every tile end
     - open, no answer from the equivalence checker
     - proved, ``miter_18``
   * - 101
     - ``solver_clear`` held through ABORTING and FIN
     - open, no answer from the equivalence checker
     - proved, ``miter_101``

Tests
-----

Before the proofs, each mutant was worked through the cases in which a test
might show it. For 15, a configuration write right behind START, or any
later one, gets ERROR, so the configuration is the same on both edges of the
copy. A core reset clears the copy on both sides, and ``scan_en`` is 0 in
functional mode. The one case that parts the copies is a fabric reset
asserted in the half cycle between the falling edge and the rising edge that
ends ``config_take``. The original then copies the cleared configuration and
the mutant the one written, but ``run_req`` falls with the reset and the core
aborts two cycles later. No job is taken in those two cycles, the loader
discards the gather it started, and the next START copies the configuration
again on both sides. For 18, gaps on ``gather_tvalid``, back-pressure on
``voxel_tready`` and aborts only slow the solver or the accumulation, and
the solver can never lead by two tiles (design review, T4). For 101, a START
after an abort pulses the clear again, and STATUS during ABORTING and FIN
reads the fabric's own state. No test was found that shows any of the three,
so the testbench was not changed.

Equivalence checker
-------------------

``make mutant-proofs`` synthesizes the original and the mutated RTL alike and
compares the two netlists from reset (see the tools README). The runs up to
the sign-off, and the new ones with the options of the tools README:

.. list-table::
   :header-rows: 1

   * - mutant
     - scope
     - job
     - budget (s)
     - ended at (s)
     - exit
   * - 15
     - whole design
     - registers paired by name
     - 1,800 / 3,600
     - 980 / 2,796
     - 2, 2
   * - 15
     - whole design
     - registers unpaired
     - 1,800
     - 1,065
     - 2
   * - 18
     - whole design
     - registers paired by name
     - 1,800 / 3,600
     - 1,044 / 2,806
     - 2, 2
   * - 101
     - whole design
     - registers paired by name
     - 1,800
     - 991
     - 2
   * - 101
     - sequencer, ray issue and time writer, other units as black boxes
     - registers paired by name
     - 300 / 900 / 2,400
     - 273 / 846 / 2,043
     - 2, 2, 2
   * - 101
     - the same
     - registers unpaired
     - 900
     - 846
     - 2
   * - control
     - whole design
     - registers paired by name
     - 1,800
     - 12 (whole run)
     - 1

Every survivor ended with no answer (exit 2), which counts as a failure. The
checker's diagnosis was the same each time: the mutated register differs
under the pairing, and no run shows a port. The relation that each mutant
needs holds only in some states (the clear may differ outside RUN, a free
flag only while the other half is in use), and the checker's search found
none. Asked for the points that stay open on the scoped job of mutant 101,
the checker wrote no point and reported the designs apart at
``solver_clear``, so a hint has nothing to start from. No Lean proof was
tried.

Model checks
------------

``make mutant-model-check`` runs ``tests/mutants/prove.py`` (see its README)
with SymbiYosys, k-induction of depth 3, one processor and a budget of 600 s
a job. The facts that the miters need are proved first on the original RTL,
each job taking only the facts of the jobs above it. The figures are those of
run M1, ``make mutant-model-check`` on commit a080c1c, which ended in ``19
passed, 0 failed``:

.. list-table::
   :header-rows: 1

   * - job
     - proves
     - exit
     - verdict
     - time (s)
   * - ``config``
     - the configuration copy changes only at the rising edge that ends
       ``config_take``
     - 0
     - PASS
     - 1
   * - ``config_mutant``
     - mutant 15's copy changes only at a falling edge inside
       ``config_take``, to the configuration of the step before
     - 0
     - PASS
     - 1
   * - ``fabric``
     - after the rising edge that ends a take, mutant 15's copy equals the
       original's unless the ``run_req`` synchronizer has just taken a 0,
       and the configuration changes inside the take only in a fabric reset
     - 0
     - PASS
     - 2
   * - ``fabric_cover``
     - both outcomes of ``fabric`` are reached
     - 0
     - PASS (step 22)
     - 4
   * - ``lane``
     - a solver lane hands on exactly the rays that it takes
     - 0
     - PASS
     - 2
   * - ``solver``
     - rays in flight, the solver's lead and the transmit half on offer, on
       the sequencer, ray issue, lanes and time writer
     - 0
     - PASS
     - 43
   * - ``solver_cover``
     - a transmit job taken and its first time written under the
       assumptions of ``solver``
     - 0
     - PASS
     - 85
   * - ``miter_18``
     - mutant 18 against the original, every output of the scope
     - 0
     - PASS
     - 38
   * - ``miter_101``
     - mutant 101 against the original, every output of the scope
     - 0
     - PASS
     - 109
   * - ``accumulation``
     - the delay fetch runs only inside an accumulation, and nothing is
       loaded or accumulated in IDLE or at the take
     - 0
     - PASS
     - 2
   * - ``miter_15``
     - mutant 15's copy against the original's, every output of the scope
       with the delay fetch and the adder tree
     - 0
     - PASS
     - 73
   * - ``config_control``
     - mutant 15 against the configuration fact
     - 2
     - FAIL, as required (step 1)
     - 1
   * - ``config_mutant_control``
     - the original RTL against the fact of mutant 15's copy
     - 2
     - FAIL, as required (step 8)
     - 1
   * - ``fabric_control``
     - a register file that takes configuration writes in REQ
     - 2
     - FAIL, as required (step 15)
     - 2
   * - ``lane_control``
     - a lane that loads into a full slot
     - 2
     - FAIL, as required (step 8)
     - 1
   * - ``solver_control``
     - an accumulation that starts before its halves are written
     - 2
     - FAIL, as required (step 5)
     - 2
   * - ``miter_control``
     - the mutant without ``run_ack`` against the original
     - 2
     - FAIL, as required (step 2)
     - 5
   * - ``accumulation_control``
     - a delay fetch that starts without an accumulation
     - 2
     - FAIL, as required (step 2)
     - 2
   * - ``miter_15_control``
     - ``miter_15`` without the assumption that a changed configuration
       comes with ``run_req`` low
     - 2
     - FAIL, as required (step 5)
     - 4

Each control ended in a counterexample from reset, found within 20 steps.
``miter_15_control`` fails on the miter's own claim that a take with a
changed configuration ends the run, at step 5, before the copies could part
at an output (a job needs the run to go on, and a time reaches the writer
after about 80 cycles).
An earlier run of the same jobs with a budget of 900 s gave the same
verdicts in 1 to 99 s.

Three first attempts ran out of time and changed the method. The first two
runs of ``solver`` counted the rays in the lanes slot by slot, and their
induction step ran past the budget of 15 minutes (the first with the lanes'
data paths still in the model). The lane facts were then proved apart and the
count taken at the lane's ports, after which ``solver`` took under a minute.
The base case of ``miter_control`` with yices ran past its budget of 300 s
(sby exit 8, after which sby did not return until it was stopped) on the two
copies of the data paths, which z3 settles in seconds, so the miters use z3
and the script stops a job a minute after its budget.

Revision cw
-----------

Of the files of the scopes, the cw patches change only the adder tree, whose
``acc_done`` comes one stage later (``prove.py`` reads the stage from the
RTL), and the ID value in the register file. The survivors 17, 20 and 100 of
the cw mutation run are the same edits as 15, 18 and 101. Run M2, ``make
mutant-model-check REVISION=cw`` on commit a080c1c, read the cw copy of the
RTL and gave the same 19 verdicts as M1::

    miter_18: sby exit 0, PASS in 38 s, as required (proof, must pass)
    miter_101: sby exit 0, PASS in 108 s, as required (proof, must pass)
    accumulation: sby exit 0, PASS in 2 s, as required (proof, must pass)
    miter_15: sby exit 0, PASS in 94 s, as required (proof, must pass)
    miter_15_control: sby exit 2, FAIL in 5 s, as required (control, must fail)
    19 passed, 0 failed

The same checks on commit f197473, run as an own check of ``make signoff``
(run W6), had also passed 19 jobs, ``miter_15`` in 87 s.

In that ``make signoff`` the base revision's model check ran while
``prove.py`` was being changed, and its ``miter_15`` (before the operator
twins) had no answer in 602 s. That run is not a record; M1 repeated the
check on the committed script.

Revision cw after its area recovery
-----------------------------------

The mutation run of run W9 (the sequential weight) kept four survivors in
revision cw: 17 and 20, the edits of 15 and 18; 99, the edit of 101; and
110, new to this draw, ``state != SYNC`` stuck at 0 in the logic of the
gather loader's ``at_beat_0``. No survivor lies in the weight unit or the
drain. For 110, ``miter_gather`` and its control were added to
``prove.py`` and run on the cw copy of the RTL (run M3)::

    miter_gather: sby exit 0, PASS in 2 s, as required (proof, must pass)
    miter_gather_control: sby exit 2, FAIL in 1 s, as required (control, must fail)

The control fails at step 5 on the claim that ``at_beat_0`` is set in IDLE,
FILL and at beat 0 of LOAD. The whole set of model checks of cw runs as an
own check of the release's ``make signoff`` (release record).

Speed grade cw100
-----------------

The sign-off's function checks of cw100 (``signoff run
signoff/harpy_tfm_cw100.toml --only lock,design,bench,coverage,mutants``)
drew the same survivors as cw, with the same numbers and changes: 17 (the
configuration gate's clock inverted), 20 (bit 1 of ``tx_free`` stuck at 1),
99 (``solver_clear`` through ABORTING and FIN) and 110 (``state != SYNC`` of
``at_beat_0`` stuck at 0). 28 of 30 mutants were caught in the whole draw
and 18 of 20 in control logic, with one more proved equivalent in each.

The first ``make mutant-model-check REVISION=cw100`` with the harness of cw
could not finish. ``accumulation`` had no answer (sby exit 4), its
induction step failing at depth 3 on ``!last_in_flight || !fetching`` from a
state that no reset reaches, and ``accumulation_control`` could not be
built, because its edit names ``issue_valid`` in the fetch's ``acc_start``
branch, where cw100 sets ``issue_starting``. The 10 ns delay fetch holds
an accumulation's work in a start stage, a pair stage and a transmit
read-ahead that the facts did not name, and it reaches its lane request two
cycles further from ``acc_start``.

The facts now take the fetch as busy when any of its stage flags is set, as
``prove.py`` finds them in the RTL, the control edits whichever statement
opens the ``acc_start`` branch, and ``accumulation`` runs at depth 6 (depth
4 still fails, depth 5 passes). The old facts at depth 6 also pass, but they
leave the transmit read-ahead, which reads ``window_start``, out of the fetch
that ``miter_15`` must find idle while the two configurations differ.

.. list-table::
   :header-rows: 1

   * - job
     - cw100, harness of cw
     - cw100, harness now
     - cw, harness now
   * - ``accumulation``
     - exit 4, no answer (2 s)
     - PASS (2 s)
     - PASS (2 s)
   * - ``accumulation_control``
     - not built
     - FAIL, as required (2 s)
     - FAIL, as required (2 s)
   * - ``miter_15``
     - not run
     - PASS (71 s)
     - PASS (92 s)
   * - all 21 jobs
     - stopped at ``accumulation_control``
     - 21 passed, 0 failed
     - 21 passed, 0 failed

The figures of the last two columns are those of ``make mutant-model-check``
with ``REVISION=cw100`` and ``REVISION=cw`` on commit d62958e.
On the base RTL the three changed jobs were run alone with ``prove.py`` and
gave the same verdicts (``accumulation`` 2 s, its control 2 s, ``miter_15``
72 s); the other base jobs were not run again.
The two-clock jobs of survivor 15 assume only the order of the edges, and
both of their limits hold at 100 MHz against 50 MHz (Model checks of the
mutation survivors, section Limits).

Mutant 15
---------

Mutant 15 takes the configuration copy at the falling edge inside the cycle
of ``config_take``, half a cycle before the original takes it at the rising
edge that ends the cycle. The proof is split at the copy. Two two-clock
jobs describe the copies. ``config`` and ``config_mutant`` give the edge and
the value of each, and ``fabric`` shows, on the register file, the reset
synchronizer, the sequencer and both copies side by side, that after the
rising edge the copies are equal unless the first stage of the ``run_req``
synchronizer has just taken a 0. That needed 34 invariants of the run
handshake, written as assertions of the same job. A single-clock miter,
``miter_15``, then runs two copies of the core scope, one fed with each
copy. Its scope adds the delay fetch, which reads ``window_start``, and the
adder tree, whose ``acc_done`` ends the fetch's accumulation, to the scope of
the other miters, so that it holds every reader of the configuration.
``accumulation`` first proves on the original that the fetch runs only
inside an accumulation and that no gather is loaded or accumulated in IDLE,
at the take or in the cycle after it.

The miter claims more than equal outputs. While the copies differ no job is
offered and the solver and the fetch are empty. After a take whose
configuration changed between the two edges, the core aborts two cycles
later without taking a job. The data that the copies compute from the
configuration (the job's tile origin, the five stages of the ray issue,
each lane's products with the velocity ratio) are compared only where they
hold a ray, and every other register is equal.

The first runs of ``miter_15`` had no answer. With z3 the induction step ran
into the 600 s budget at depth 3, and runs at depth 1 and 2 had no answer
when they were stopped after 4 minutes. yices had not finished the second
step of the base case when it was stopped after 5 minutes, and ABC's PDR
ran into a budget of 1,500 s with one output proved. In the step the data registers
of the two copies are equal only under a condition, so the solver has to
prove two multipliers equal bit by bit. ``twin_operators.py`` now gives each
arithmetic operator of the mutant copy the result of its twin in the
original copy whenever their operands are equal, which changes no value,
and the same job then passed in 70 s (73 s in M1). A copy of the miter in
which both copies read the original configuration passed the same way, as a
check that the rewrite leaves the miter's claims intact.

The translation between the two parts is an argument, not a job: every core
register that reads the configuration does so at a rising edge of
``core_clk``, so the miter gives each copy the value that the two-clock jobs
show at those edges. ``fabric`` assumes at least one rising core edge
between two rising fabric edges (the specification's 80 MHz against 50 MHz)
and uses 3 rising fabric edges of a fabric reset and 4 of a core reset,
where the specification's 160 ns spans 8. With shorter resets bounded runs
find a configuration write inside the take, and the core still aborts.
Without the clock ratio a bounded run finds a configuration write and a
START inside half a core cycle, the weakness listed below.

First attempt on mutant 15
--------------------------

A proof of mutant 15 by SymbiYosys was first attempted in two parts and did
not finish, and no job was kept. The
first part was a two-clock model (``multiclock on``, the kit's gate as in
the other jobs) of the register file, the core reset synchronizer, the
sequencer and both configuration copies. It was to prove that the copies
agree at every rising core edge except the one that ends ``config_take``,
and that after a take in which the configuration changed between the two
edges the core sees ``run_req_seen`` low from the second cycle on while
``run_ack`` is high. The clocks were constrained to one or two rising core
edges between rising fabric edges, as the specification's periods give, and
later also to its minimum reset length of 8 fabric periods for each reset
after the first. The second part was a miter of the solver scope of the
jobs above, with both copies fed alike except for the configuration. The
mutant's configuration was free during the take cycle, and after a take
chosen by the solver it was free until the next take, with
``run_req_seen`` assumed low from the second cycle while ``run_ack`` is
high. Data registers of the ray issue and the lanes were compared only
while their stage holds a ray. The delay fetch, which reads
``window_start``, was not modelled. Whether it is idle at the take depends
on ``acc_done`` from the accumulation units, which are outside both scopes.
Each run below had one processor and yices, unless z3 is named.

.. list-table::
   :header-rows: 1

   * - model
     - run
     - budget (s)
     - ended at (s)
     - sby exit
     - verdict
   * - two clocks, clock ratio only
     - prove, depth 20 and 24
     - 600
     - about 30 each (logs not kept)
     - 4, 4
     - base case passes; induction fails from a handshake state believed
       unreachable (fabric IDLE, core ABORTING, ``run_ack_seen`` high)
   * - two clocks, clock ratio only
     - bounded, depth 140
     - 600
     - about 150, stopped at step 32
     - none
     - no answer, stopped as too slow
   * - two clocks, clock ratio only
     - prove, depth 60
     - 600
     - 229
     - 2
     - base case fails at step 35, after a fabric reset of one step
   * - two clocks, with the reset lengths
     - bounded, depth 60
     - 600
     - 601
     - 8
     - no answer, no counterexample up to step 42
   * - two clocks, with the reset lengths
     - prove, depth 24
     - 600
     - 23
     - 4
     - base case passes; induction fails from a handshake state believed
       unreachable (fabric ABORT_WAIT with ``run_req`` high, core IDLE)
   * - solver scope miter
     - prove, depth 3, z3
     - 600 / 1,500
     - 601 / 1,501
     - 8, 8
     - base case passes; induction no answer

In that counterexample a fabric reset shorter than the
specification allows lets the fabric leave WAIT_IDLE before the core raises
``run_ack``, and a new START reaches the core while it is still in
ABORTING. The core still aborts, so the bound on ``run_req_seen`` was
stronger than the miter needs. Earlier induction runs of the miter failed
on states believed unreachable in the original (a take with a lane's time unit
busy or an accumulation in flight, ``run_ack`` high in IDLE), and each was
answered by an assertion on the original in the miter, which the base case
checks but no finished induction proved. The two-clock model
needs invariants of the run handshake that were not written. A proof still
needs those invariants, an induction of the miter that ends within its
budget, the delay fetch with the units that drive ``acc_done``, and a
control for each method. The harnesses were not kept in the repository.

The proof of mutant 15 rests on the specification's clock periods and reset
lengths, which the two-clock jobs assume. A fabric clock much faster than
the core's could write the configuration and START again within half a core
cycle (a bounded run of ``fabric`` without the clock ratio finds such a
trace), and the core would then never see ``run_req`` fall. This is listed
as a weakness of the proof, not as a fault of the design within its
specified clocks.

Two traces of bounded runs of ``fabric`` with resets shorter than the
specification allows are listed as weaknesses too. With a core reset over 3
fabric edges (about 60 ns), a START decided before the fabric sees the reset
is reported LOST, yet the core leaves reset in time to take the request, and
a configuration write lands inside that take; the core aborts two cycles
later. With a fabric reset over 2 fabric edges, the fabric leaves WAIT_IDLE
on a ``run_ack`` that its synchronizer had not yet seen rise, and a new
START goes to RUN on the stale acknowledge. Both rest on each domain's
synchronizers being reset by their own domain's reset alone, as the
specification's section on clocks, resets and modes chooses, and neither was searched for
within the specified reset length beyond the two facts that ``fabric``
proves.

Not checked
-----------

- The step from the two-clock facts of mutant 15 to the single-clock copies
  of ``miter_15`` is an argument, not a job.
- The proofs assume the kit's clock gate as its Liberty statetable gives it,
  both copies powering up alike, functional mode (``scan_en`` at 0, and a
  core reset that lasts to a rising edge, as the synchronizer gives it), and
  asynchronous resets as Yosys reads them. They take the RTL's immediate
  assertions out of the models, and hold for three solver lanes.
- The cover run reaches a transmit job, not a receive job, which comes
  about 1,200 cycles after reset.
