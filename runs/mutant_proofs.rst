Mutant proofs
=============

The sign-off's mutation run of the base RTL leaves mutants 15, 18 and 101
alive. Each is believed to change nothing at the ports, for the reasons in
the testbench section of the design review. Mutants 18 and 101 are now proved
to change nothing, by model checks of the sequencer and the units around it.
Mutant 15 is still open.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - before
     - now
   * - 15
     - clock of the configuration copy's clock gate inverted
     - open, no answer from the equivalence checker
     - open, no answer from the equivalence checker; not covered by the
       model checks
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
``make mutant-model-check`` on commit a897c3e, which ended in ``10 passed, 0
failed``:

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
   * - ``lane``
     - a solver lane hands on exactly the rays that it takes
     - 0
     - PASS
     - 3
   * - ``solver``
     - rays in flight, the solver's lead and the transmit half on offer, on
       the sequencer, ray issue, lanes and time writer
     - 0
     - PASS
     - 50
   * - ``solver_cover``
     - a transmit job taken and its first time written under the
       assumptions of ``solver``
     - 0
     - PASS (steps 4 and 101)
     - 79
   * - ``miter_18``
     - mutant 18 against the original, every output of the scope
     - 0
     - PASS
     - 35
   * - ``miter_101``
     - mutant 101 against the original, every output of the scope
     - 0
     - PASS
     - 118
   * - ``config_control``
     - mutant 15 against the configuration fact
     - 2
     - FAIL, as required
     - 1
   * - ``lane_control``
     - a lane that loads into a full slot
     - 2
     - FAIL, as required
     - 1
   * - ``solver_control``
     - an accumulation that starts before its halves are written
     - 2
     - FAIL, as required
     - 2
   * - ``miter_control``
     - the mutant without ``run_ack`` against the original
     - 2
     - FAIL, as required
     - 5

Each control ended in a counterexample from reset, found within 20 steps.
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

The cw patches change none of the RTL files in the scope (each is the same
file in the cw copy of the sources), and the survivors 20 and 100 of the cw
mutation run are the same edits as 18 and 101. ``make mutant-model-check
REVISION=cw``, which reads the cw copy, gave the same ten verdicts as the
base (``miter_18`` 29 s and ``miter_101`` 78 s, every control failing)::

    miter_18: sby exit 0, PASS in 29 s, as required (proof, must pass)
    miter_101: sby exit 0, PASS in 78 s, as required (proof, must pass)
    miter_control: sby exit 2, FAIL in 4 s, as required (control, must fail)
    10 passed, 0 failed

Both revisions' model checks are among the own checks of ``make signoff``.
Survivor 17 of cw, the inverted clock of the configuration copy, is open as
15 is in the base.

Mutant 15 by model checking
---------------------------

A proof of mutant 15 by SymbiYosys was attempted in two parts and did not
finish, so no job was added to ``prove.py`` and the mutant stays open. The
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

The argument for mutant 15 rests on the specification's clock periods and
reset lengths, which the two-clock model assumed. By reasoning, with no trace
found, a fabric clock much faster than the core's could write the
configuration and START again within half a core cycle, and the core would
then never see ``run_req`` fall. This is listed as a weakness of the
argument, not as a fault of the design within its specified clocks.

Not checked
-----------

- Mutant 15, which needs a model of both clock edges over every reader of
  the configuration.
- The proofs assume the kit's clock gate as its Liberty statetable gives it,
  both copies powering up alike, functional mode (``scan_en`` at 0, and a
  core reset that lasts to a rising edge, as the synchronizer gives it), and
  asynchronous resets as Yosys reads them. They take the RTL's immediate
  assertions out of the models, and hold for three solver lanes.
- The cover run reaches a transmit job, not a receive job, which comes
  about 1,200 cycles after reset.
