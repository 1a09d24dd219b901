Mutant proofs
=============

The sign-off's mutation run of the base RTL leaves mutants 15, 18 and 101
alive. Each is believed to change nothing at the ports, for the reasons in
the testbench section of the design review, so each was given to the proof
of ``make mutant-proofs`` (see the tools README): the mutated and the
original RTL are synthesized alike and their netlists compared from reset,
with ``scan_en`` held at 0. A control mutant, which never raises the
sequencer's ``run_ack``, was found different in 12 s, and the proof of the
original netlist against its own RTL, the second link of the chain, passed.

No survivor was decided. The checker pairs every register by name but the
mutated one, and then searches for a relation between the two designs that
holds in every reachable state. What each mutant needs is a relation that
holds only in some states (the mutated register may differ while the
sequencer is out of RUN, or while the other transmit half is the one in
use), and the search did not find one in either budget:

.. list-table::
   :header-rows: 1

   * - mutant
     - scope
     - budget (s)
     - search ended at (s)
     - exit
     - last diagnosis
   * - 15
     - whole design
     - 1,800 / 3,600
     - 980 / 2,796
     - 2, 2
     - runs made paired registers differ, but no port showed it
   * - 18
     - whole design
     - 1,800 / 3,600
     - 1,044 / 2,806
     - 2, 2
     - no run was found that reaches a case in which the designs part
   * - 101
     - whole design
     - 1,800
     - 991
     - 2
     - runs made paired registers differ, but no port showed it
   * - 101
     - sequencer, ray issue and time writer, other units as black boxes
     - 900 / 2,400
     - 846 / 2,043
     - 2, 2
     - runs made paired registers differ, but no port showed it
   * - control
     - whole design
     - 1,800
     - 12 (whole run)
     - 1
     - ``hrdata[3]`` differs, at ``u_sequencer.run_ack``

The longer runs were started by hand with the same script, a larger budget
and the checker's search share raised to 3,300 s and 2,300 s; ``make
mutant-proofs`` gives every job 1,800 s. Exit 2 is no answer and counts as a failure, so the
three mutants stay open. The sign-off run of the bench, coverage and mutants
on the same RTL and testbench gave 28 of 30 mutants caught and 19 of 20 in
control logic, line coverage 98.4% and branch coverage 96.3%, with the same
three survivors. Not tried: a proof with the relation written out as a
hint, and model checking of the miter by another engine.
