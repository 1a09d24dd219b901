Harpy-TFM design review
=======================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second set of cases was worked through
the plan later. Each finding below gives the failing case, its severity, the
fix taken into the specification, and the test or run that shows it. The
test names are runs of the top-level testbench (``+test=NAME``) unless
stated otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A time unit that takes its ray straight from the hand-over pass can
       take one only every 14 cycles of its own slot. Since 14 mod 6 = 2,
       hand-overs reach three of the six slots, and a cycle model gives 15 to
       16 cycles a ray, 19,200 to 19,260 cycles a tile at two lanes, over the
       limit of 18,100.
     - high
     - One-entry input register in front of each lane's time unit, so a lane
       finishes one ray every 14 cycles.
     - lane-level ray-rate test (1,280 rays); ``FIGURE tile_cycles`` of
       ``workload``
   * - R2
     - With one tile origin held static while busy, one START imaged one
       tile, and the next tile's rays could not be computed during the
       current one: at least 20,224 cycles a tile.
     - medium
     - The register file holds a volume description (origin, voxel step,
       tile counts). The sequencer steps the tiles and the solver runs ahead
       across tile boundaries.
     - ``workload`` over three tiles in one START, steady ``tile_cycles``
       within 18,100
   * - R3
     - A fixed tile limit does not follow the lane-count rule: one lane gives
       35,840-cycle tiles against 18,100, and three lanes would still be held
       only to 18,100.
     - medium
     - The lane count is chosen from the first synthesis before the outline
       is set, and the tile limit is 1.01 x max(35,840 / lanes, 16,896).
     - first-synthesis run record with the cells of one lane and the choice
   * - R4
     - A toggle handshake is left mismatched by a reset of one domain alone:
       a core reset after a run lets the next release start a run that
       nobody requested, and a fabric reset can leave BUSY set for good.
     - high
     - The run handshake is a level protocol (``run_req``, ``run_ack``,
       ``run_fin``) in which a new run is only a rising ``run_req`` seen by
       an idle core, and a reset only drives levels low. The fabric sees the
       core reset and ends a pending run as LOST.
     - reset runs: each reset alone after a completed run and in each cycle
       of a start, abort and done handshake; no run without a START write,
       BUSY always clears
   * - R5
     - Going idle on an abort dropped ``voxel_tvalid`` before
       ``voxel_tready`` (a 17-beat packet without ``tlast``), and a gather
       cut mid-stream made the next run's first gather an early-``tlast``
       error.
     - high
     - The abort completes the voxel packet in flight to its ``tlast`` and
       discards the gather in flight through its ``tlast``. A core reset
       resets both ends of both streams.
     - ``abort`` in mid-gather and mid-drain, with the stream checkers on
       both ports
   * - R6
     - An AHB-Lite transfer in the first cycle after ``fabric_rst_n`` rose
       met a register file still held by a release synchronizer, and the
       write was lost with an OKAY response.
     - high
     - ``fabric_rst_n`` is HRESETn, released synchronously by the system. The
       register file uses it directly and its release is timed at the port.
     - reset runs: a write and a read in the first cycle after the fabric
       reset; recovery and removal in sign-off timing
   * - R7
     - Each domain learned of the other's reset only after two synchronizer
       flops, so a START could get OKAY after the core reset began.
     - medium
     - Kept as a defined outcome rather than removed. An asynchronous block
       of START would feed a reset edge into running fabric logic (second
       review, case 2). START is refused once the fabric sees the core reset
       (within three fabric periods), and a START accepted before that is
       reported LOST. ``gather_tready`` falls at once, with the core's own
       reset.
     - reset runs: a START and gather beats in each cycle around each
       reset's assertion
   * - R8
     - BUSY and the start acknowledge crossed separately, so the status
       could read idle for one cycle after START and a configuration write
       then got OKAY during the run.
     - medium
     - BUSY is the fabric's run state, set by the START write itself and
       cleared only when the core is seen idle.
     - ``registers``: a configuration write in each fabric cycle after START
       gets ERROR until the run ends
   * - R9
     - The west logic region was too small for its contents with the solver
       lanes in it (87 to 106% before taps and the tree) while channels sat
       near 12%.
     - high
     - Regions sized from the first synthesis's area by module at about 60%;
       the solver lanes are placed in the channel at the tables' write ports;
       spine macros 60 um apart.
     - first placement run: per-region density and congestion; global route
       without overflow
   * - R10
     - An outline sized from a netlist without scan would put the base
       revision at 48.5% and the coherence-weighting revision near 52%.
     - medium
     - The outline is set from the netlist after scan replacement, with its
       clock gates.
     - floorplan check: utilization of that netlist at 44.5%
   * - R11
     - The locked cell ceiling of 72,000 is twice the estimate of 36,000, so
       108,000 synthesized cells would pass the size check.
     - medium
     - Not taken. The figure is a ceiling against synthesis settings; the
       size target is met by the lane-count rule, and the README reports the
       count against 36,000.
     - first-synthesis run record; the README's size row

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After an abort the front end already presents beat 0 of the next
       gather, which AXI4-Stream does not let it withdraw. The next run takes
       that stale gather as gather 0, every later gather is one place late,
       and no ``tlast`` error shows it.
     - high
     - ``gather_tuser`` marks beat 0 of the first gather of a volume. After a
       START the loader discards whole gathers until one carries it.
     - ``abort`` (front end resumes the old stream, then starts a volume);
       ``errors`` (stale gathers before the volume start)
   * - S2
     - An asynchronously asserted copy of the other domain's reset clears
       synchronizer and edge-detect flops at different times while the
       sequencer, not in reset, samples them: a false start or an illegal
       state.
     - high
     - No flop is reset by the other domain's reset. Only single-bit levels
       cross, each through a two-flop synchronizer, and the fabric's view of
       the core reset is synchronized on both edges.
     - reset runs in each cycle of the handshakes, from a random start
       state; the crossings check of sign-off
   * - S3
     - A fabric reset cleared BUSY while the core was still aborting, so a
       new START collided with the old run.
     - high
     - The fabric leaves reset in WAIT_IDLE with BUSY set, and goes to IDLE
       only when ``run_ack`` is seen low. An abort caused by a reset sets no
       interrupt.
     - reset runs: fabric reset while the core is aborting; START gets ERROR
       until the core is idle
   * - S4
     - A core reset during a run left BUSY set for good, because no done
       event would come.
     - high
     - The fabric's synchronized view of the core reset ends a run in REQ or
       RUN, sets LOST and returns to IDLE.
     - reset runs: core reset during a run; BUSY clears, LOST is set, a new
       START works
   * - S5
     - One-way times of 512 samples or more wrapped in 16 bits back into the
       acquisition window, so a deep voxel took a near-surface echo.
     - medium
     - The time unit saturates at 0xFFFF, which is outside every window, and
       the two-way sum is formed in 17 bits.
     - ``errors`` (deep voxels with saturated times, counted in
       ``OOW_COUNT``); model self-test that a wrapped time fails

Layout arrangement
------------------

The plan allows the arrangement to change where the first placement or route
shows that it cannot route, with the change reviewed. The outline, the pin
edges and the utilization did not change. These entries record each change
and each place where the arrangement still falls short.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - change, or reason for none
     - covered by
   * - L1
     - With 53 AHB-Lite pins over the gap between banks 0 and 1, their wires
       ran down the gap into the channel above the spine, which the bank,
       fetch and adder buses already fill: detailed routing stopped with
       1,190 violations and 435 antenna nets.
     - high
     - All 97 fabric-side pins of the north edge stand over the west column,
       where the register file lies, on met2 at a 1.30 um pitch.
     - runs R1 and R2 (routing record); floorplan check, pin sides
   * - L2
     - Both spine channels overflow in global routing: 18,824 tracks on the
       route stage's adjustments in run R4, about 10,300 in the channel above
       the spine (53 um) and 8,300 below (128 um), almost all horizontal,
       tightest at the mouth of the gap between banks 0 and 1 (152%). The two
       channels share the 181 um that the frozen outline leaves beside the
       spine. Detailed routing closes with no violation, so the route stage
       accepts the congested global routes.
     - medium
     - Partly. met1 is counted at 70% of its tracks, as detailed routing was
       seen to use it in the channels, which leaves 8,698 tracks at the route
       stage (run L9). Lanes in the bank gaps, the delay fetch between the
       tables with the transmit table mirrored, guides for the fetch and the
       adder tree, and a spine split by the crossing wires all overflowed more
       (runs L1 to L4). The target of a global route without overflow is not
       met.
     - runs R2 to R4, L1 to L9; the route stage's written exception
   * - L3
     - A cell choice of synthesis and repair, ``and2_0``, has a nitride poly
       cut taller than its neighbours' and broke the kit's npc.2 rule beside
       decap and buffer cells (35 markers).
     - medium
     - ``and2_0`` is kept out of synthesis and every repair.
     - sign-off DRC, runs R3 and R4
   * - L4
     - The flow's own extraction read routed wires lighter than the kit's
       rules, so the flow's last repair left a setup miss and a slew miss
       that only sign-off saw.
     - medium
     - An ECO stage on the routed database repairs on the kit's rules, with
       the scan case analysis lifted, and the final stage reports each
       corner on its own rules.
     - runs R3 and R4
   * - L5
     - The core reset from ``u_core_reset`` reached the core domain's flops
       through a serial chain of about 45 buffers that slew repair strung
       along one Steiner tree across the die, 9.1 ns at the slow corner.
     - low
     - A reset tree is built after scan stitching (leaves of 16 pins, pairs
       up to one root, repeaters on long branches) and kept from the repairs:
       at most 7.3 ns and a spread of 2.3 ns at the slow corner (run L9).
     - runs R4, L5 to L9; sign-off slack (recovery and removal)

Coherence-weighting revision
----------------------------

The drop changes the architecture, so the specification's section on sign
coherence weighting, with the requirements, the interface specification and
the plan, was reviewed again by a reviewer who had no part in it. The review
worked the arithmetic at the ends (``S`` of 0, 1, 72, 143 and 144), the
read-modify-write of word 1 beside word 0 across voxel, gather and tile
boundaries, an abort and a core reset in mid-tile, the new logic's place and
its stage timing. These held: the constant 25,891 is the only numerator that
gives ``m = 65,536`` at ``|S| = 144`` without overshooting, ``w`` rises
monotonically from 0 to 65,536 within 1.34 LSB of the real-valued weight,
``A`` lies between -4,718,592 and +4,718,448 so 24 bits carry it, the output
lies between ``A`` and 0, and the port schedule has no same-address read and
write and no cycle claimed twice.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - The plan gave the new logic no region. The drain reads the partial
       sums at the east end of the spine and drives the east pins, and the
       channel above the spine, already overflowing in global routing, would
       reach 88% with the whole drop in it.
     - medium
     - The specification places the sign sums with the adder tree and the
       weight pipeline with the drain, between the partial sums and the east
       pins, and the floorplan section gives the room at 48% by region.
     - the coherence-weighting layout's global route and placement density
   * - C2
     - Only the square root had a stage count. The square with the constant
       multiply, and the 24 x 17 product with its rounding, each take about
       14 and 12.8 ns as one stage at the slow corner, over the 12.5 ns cycle.
     - medium
     - Two stages each, stated in the specification.
     - the coherence-weighting revision's sign-off slack at ss
   * - C3
     - An abort between the drain's first read and its first beat: the
       interface counted a packet as in flight only from its first beat, so
       voxels already in the weight pipeline had no defined fate.
     - low
     - A packet is in flight from the cycle the drain starts reading its
       tile, and is completed. This is also what the base revision does.
     - the ``abort`` run on both revisions
   * - C4
     - The table of requests that meet on one memory gave the base revision's
       reasoning for the partial sums, in which the next voxel's read comes
       three cycles after the last write. In ``cw`` the word-1 write of one
       voxel meets the word-0 read of the next.
     - low
     - Rows for ``cw`` added, with the four word accesses of a voxel and
       their cycles.
     - the adder tree's assertions in the coherence-weighting RTL
   * - C5
     - The mean sign could be read as over the 144 contributions or over
       those inside the window (one outside contribution with 143 positive
       gives 0.882 or 1).
     - low
     - The specification states 144 contributions, outside ones included as
       sign 0.
     - the model self-test and the out-of-window case of the revision

Sequential coherence weight
---------------------------

Revision ``cw`` first weighted a voxel a cycle in an eleven-stage pipeline,
although the drain offers a voxel at most every six cycles. Its area
recovery replaces the pipeline with a sequential unit and gives the drain a
pair register in place of its word buffer. That change of the architecture,
with a unit of 13 cycles a voxel, was reviewed against the requirements and
the specification by working concrete cases through the new section on sign
coherence weighting and the unit's contract, and the 15-cycle schedule of U7
was later worked through again cycle by cycle (U8). These held: the identity that
forms ``u`` by one subtraction for every ``q * 25,891`` up to 2^29 + 4,864;
the whole schedule against the formulas for every ``|S|`` from 0 to 144 and
every ``A`` from -4,718,592 to +4,718,592; ``S`` of 0, 1 and 144 at the
largest ``A`` of either sign; zero and outside contributions; widths (``q``
in 15 bits, ``r[16:9]`` at most 128, the final sum under 2^39); back-to-back
voxels at 13 cycles; 200 random patterns of ``voxel_tready`` stalls and
read-port use with 64 voxels in order each; an abort and a core reset while
the unit iterates; the last voxel of one drain before the next
``drain_start``; and a drain of 838 to 842 cycles, which meets no
read-modify-write read in steady state, so the interval between two
``voxel_tlast`` beats stays 16,872 cycles. For the 15-cycle schedule these
held again: the register contents of every cycle at ``S`` of 0, 1, 2 and 144
at the largest ``A``, all 289 values of ``S``, the overlap of one voxel's
result cycle with the next one's square, results held under ``voxel_tready``
low from 2% to 100% of cycles, a core reset in each of the first 1,000 cycles
of a packet, and a drain of 965 to 972 cycles that still meets no
read-modify-write read.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - U1
     - The schedule put the square root on the shared subtractor. Two root
       bits a cycle need two dependent trial subtractions, so one
       subtractor gives 21 cycles a voxel, and writing ``acc`` in step 1
       destroys ``u[11:0]`` (0xFF4 at ``S = 2``) before steps 2 to 4 read
       it.
     - medium
     - The root step has its own two trial subtractions, ``acc`` holds
       ``u`` through cycle 10, and step 1 starts from ``acc[29]`` and a
       remainder of 0.
     - the weight unit test (every ``S``) and its root test over every
       ``u``
   * - U2
     - The root step's contract gave its values as ``WIDTH + 2`` bits. The
       second trial value needs ``WIDTH + 3`` (262,080 in step 8 at
       ``S = 2``); at 17 bits ``r`` is 65,528 for 65,529, and ``out`` is 576
       for 504 at ``A`` = 4,718,592, for 51 of the 145 values of ``|S|``.
     - medium
     - The contract gives the trial width and the inputs it holds for. The
       step forms its trials in ``WIDTH + 4`` bits.
     - the root test over every ``u`` from 0 to 65,536
   * - U3
     - With the word buffer's count gone, nothing said where ``voxel_tlast``
       comes from. Taken from the read count, it marks voxel 62, since voxel
       63's reads end in cycle 810 and voxel 62's result enters the output
       register in cycle 823, giving a packet of 63 beats and a stray beat.
     - medium
     - The drain counts results into the output register and marks the
       64th, and asserts that all 128 reads were made by then.
     - the datapath unit test (``voxel_tlast`` on voxel 63 of each packet)
       and the top-level testbench's packets
   * - U4
     - The unit's assertion read "no voxel is offered a result while it is
       busy". Read as no ``in_valid`` while busy, it fires in 8 of every 13
       cycles, since the pair register offers the next voxel early.
     - medium
     - The unit asserts that no voxel is taken in cycles 1 to 12, with the
       step count in range.
     - the weight unit test with random gaps and stalls
   * - U5
     - The contract made ``out_valid`` a function of ``out_ready``, which
       would drop a result's valid while the writer stalls.
     - low
     - ``out_valid`` depends on the unit's state alone, ``in_ready`` on the
       state and ``out_ready``.
     - the weight unit test's hold check under ``out_ready`` stalls
   * - U6
     - The floorplan section still sized the revision by the pipelined unit
       (32,800 um2 in the drain, 48.6% after scan), while the sequential unit
       comes to about 11,000 um2.
     - low
     - The section gives the figures of the sequential unit's first
       synthesis (run C3) and its starting utilization.
     - the revision's floorplan check (run W7)
   * - U7
     - Found by the first placement of the revision (run W7), not by the
       review: the reviewed schedule multiplied and subtracted the product
       in one cycle. The path from the step register through the operand
       select, the 24 x 9 multiply and the 41-bit subtraction arrived at
       15.9 ns, -3.38 ns of slack at ss, and the tree stage's repair closed
       it only by growing the cells from 513,467 to 534,324 um2.
     - medium
     - The product is registered and the step register is one-hot, so a
       multiply and its subtraction fall in consecutive cycles. The unit
       takes 15 cycles a voxel and the drain about 970 cycles a tile.
     - the revision's placement and sign-off slack, the weight unit test
   * - U8
     - Found when the 15-cycle schedule was worked through again: the root
       step's contract allowed ``p = 2^(WIDTH-1)`` with ``R`` up to ``2p``.
       At width 15, ``p`` = 16,384, ``R`` = 16,384 and radicand bits 0011
       give a remainder of 131,074, which needs 18 bits, so the 17-bit
       output holds 2. In the unit ``p`` reaches 16,384 only in step 8 at
       ``S = 0``, with ``R = 0``, so no voxel is wrong.
     - low
     - The contract allows ``p = 2^(WIDTH-1)`` only with ``R = 0``.
     - the root test over every ``u``, which stays inside the contract

Metal change of revision m1
---------------------------

The gather-error interrupt of revision ``m1`` was reviewed against the
requirements, the specification's sections on metal changes and spare cells,
the interface specification and the RTL patch, by working cases cycle by
cycle on ``fabric_clk``, and for its fit against the placed base of run K5
and its spare cluster plan. A unit testbench of the register file with the
patch applied, driving the handshake inputs directly, passed its 87 checks,
and failed 17 of them on the base register file. No case showed a
difference between the RTL patch and the specification. These held: a run
with five gather errors and one without, a count of 0xFFFF, GATHER_ERROR set
at the copy edge and DONE at least one edge later, clearing the two apart in
either order with one or both enabled, a set meeting a write of 1 (for bit 3
and for DONE), an enable written while the status is set, the ABORT and
``run_fin`` meeting, a lost run, a core reset seen in DONE_WAIT, reads in the
copy cycle and right after a write, a clean run after one with errors, and
the first cycles after a fabric reset. The findings are about the change in
metal.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - The new flops were to take "a ``fabric_clk`` leaf of the register
       file". The register file has 29 clock gates, and the flops nearest
       the planned clusters (``gather_errors_register``) are clocked only at
       the counters' copy, so on such a leaf a write of 1 to bit 3 would act
       only at the next copy and an ``IRQ_ENABLE`` write would be lost.
     - high
     - The specification names the ungated leaf, and the mapping takes the
       clock and reset nets of the ``irq`` flop's pins.
     - the m1 bench (clear with no run after it, enable read back); the
       sign-off's equivalence and rtl checks of the routed netlist
   * - M2
     - The gate table had no repeaters, and one-drive gates on the planned
       wires of 330 to 490 um miss the slew target several times over.
     - high
     - Each cluster's buffer repeats a wire that leaves it, and the
       mapping keeps the other new wires within a cluster. Runs E1 and E2
       still missed the target on the counter bits of one-drive flops, so
       base and cw gained clusters beside the counter and interrupt
       registers (specification, Spare cells), and run E3 passes with no
       pin over.
     - the sign-off's electrical check of m1
   * - M3
     - A fifth cluster was needed only because of the choice of ``nor4``
       gates for the count.
     - low
     - The count uses two-input terms and ``nand4`` gates (clusters 8 and
       9 in E1, the counter's own clusters 55 and 56 since E3).
     - the mapping; the run record lists the cells used
   * - M4
     - The router's antenna repair adds diodes, which a metal change may not.
     - medium
     - The change's script fails on any antenna violation, and the spare
       diodes are named for the purpose. The routed change had none.
     - the script's antenna check and the sign-off's antenna check
   * - M5
     - Hold on the new paths cannot be repaired with new cells.
     - medium
     - The new flops share the ``irq`` flop's leaf, and hold is read at the
       fast corner on the routed change.
     - the sign-off's slack check of m1 at ff_n40C_1v95
   * - M6
     - What a metal change leaves untested was not stated: the new flops and
       their gates are outside the scan chains, and ``irq`` and
       ``hrdata[3]`` now capture through them.
     - medium
     - The specification states it and gives the functional test that
       covers the change.
     - none in the layout; the m1 bench covers the function
   * - M7
     - The set reads the core's counter bits through gates before the copy
       enable, unlike the copy into ``GATHER_ERRORS``.
     - low
     - None to the design: the bits stand still for at least two fabric
       periods before the copy edge. The specification gives the reason.
     - the sign-off's crossings check of m1
   * - M8
     - "The ``fabric_rst_n`` net" is a buffered tree.
     - low
     - The mapping names the branch of the flop that the new bits join.
     - the mapping; the m1 bench (fabric reset with bit 3 set)
   * - M9
     - The interface's table of requests that meet had no rows for the set
       meeting a write of 1, nor for the end of a run meeting a fabric
       reset.
     - low
     - Both rows added.
     - the m1 bench (set against clear; fabric reset in mid-run)
   * - M10
     - The clock leaf, hold and the wires cannot be judged on a placed
       layout.
     - low
     - The change is made and judged on the routed database.
     - the run record of the metal change

Gather-error interrupt of revision cw
-------------------------------------

Revision ``cw`` takes the gather-error interrupt of ``m1`` into its RTL. Its
register file is that of ``m1`` but for the revision field, so the review
worked the cases in which the two differ, those in which the weight unit
stands between the last accumulation of a run and ``run_fin``. They were
worked cycle by cycle on ``fabric_clk`` and ``core_clk`` against the
requirements, the interface specification (Run state, Counters, Abort,
Interrupt for gather errors, Resets, Requests that meet), the
specification's sections on sign coherence weighting, the voxel drain and
metal changes, and the findings of the m1 review. The m1 testbench was run
in the simulator on the RTL of ``cw`` with the cases of ``cw``: 11 of its 12
runs passed, and ``gather_irq`` failed one check (G1). Its ``registers`` and
``gather_irq`` runs on the synthesized netlist of ``cw``, without cell
delays, gave the same results, and its run of a saturated count passed
(65,664 gathers). A run written for the review, kept outside the repository,
adds monitors on the RTL at every ``run_fin`` rise and every copy. It passed
at seeds 3, 41 and 77, and failed on two faults put in to try it (a drain
that reports done at its 64th result, and a set from the count copied
before).

These held. ``run_fin`` rises at the second ``core_clk`` edge after the edge
that transfers the last beat of the volume, with the drain, its pair
register and the weight unit empty and ``voxel_tvalid`` low, and the copy
follows two to three fabric periods later, so GATHER_ERROR never comes
before the last voxel (40 copies, none with a voxel held). A gather error in
the last gather of the last tile is counted at its early ``gather_tlast`` or
at beat 511, long before ``run_fin``: GATHER_ERRORS read 1 and GATHER_ERROR
was set, also with the writer ready in 30% of cycles, and no error pulse
came after ``run_fin``. An ABORT while the weight unit held a voxel of the
last packet, timed across the unit's 15 steps (45 runs a seed, each step
seen by the core at seeds 41 and 77), completed the packet with the right
words and ended ABORTED alone with the count kept. An ABORT in each of the
16 fabric cycles after voxel 62 ended ABORTED with the count kept (10) or
DONE with GATHER_ERROR and the new count (6). A core reset alone at each
unit step, with GATHER_ERROR set and enabled, never lowered ``irq``, and a
transfer in the first cycle after its release read LOST and GATHER_ERROR,
the enable, the copied count and 0x48544D12. A fabric reset alone at each
unit step lowered ``irq``, a transfer in the first cycle after its release
read zeros and 0x48544D12 or wrote ``IRQ_ENABLE`` with effect, a START then
got ERROR, and the core finished the packet with the right words and went
idle with no interrupt. The spare clusters (G5) were only reasoned from the
flow's rule, on no layout of this RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - The m1 bench times its copy windows and its ABORT sweep from the first
       beat of the last packet. In ``cw`` that packet takes 15 core cycles a
       voxel, so the copy came at read 592 of the 600-read window (41 in
       ``m1``), and ABORTs written 30 to 45 fabric cycles after that beat
       gave 16 ABORTED and no DONE, failing the sweep.
     - medium
     - Time the windows and the sweep from the last voxels of the run. Swept
       from voxel 62, the review's run saw both outcomes within 16 fabric
       cycles.
     - the cw bench (gather_irq: the copy edge and the ABORT sweep, timed
       from voxel 56 of the last packet)
   * - G2
     - The bench of ``cw`` still expects ``ID`` 0x48544D02 and
       ``IRQ_ENABLE`` bits 2:0. On the new RTL its ``registers`` run gave 3
       errors and ``reset_both`` 1, and the testbench's own description
       still names 0x48544D02.
     - medium
     - Expect 0x48544D12 and bits 3:0, and take the m1 bench's interrupt
       run into the bench of ``cw``.
     - the cw bench (registers, reset_both, gather_irq)
   * - G3
     - The interface does not say that DONE and GATHER_ERROR wait for the
       voxel stream. A writer that holds ``voxel_tready`` low holds back
       both, and in ``cw`` the copy came 592 fabric cycles after the first
       beat of the last packet, against 41 in ``m1``.
     - low
     - None to the design. The interface states that both bits follow the
       transfer of the last beat of the volume, ``run_fin`` two core edges
       after it and the copy two to three fabric periods after that.
     - the cw bench (gather_irq: the late error and the last beat held)
   * - G4
     - The specification gives the new bits of ``cw`` the ungated
       ``fabric_clk``. Synthesis of ``cw`` puts all four ``IRQ_ENABLE``
       bits behind an inferred clock gate, because the register now reaches
       the width at which it infers one (the three bits of the base have
       none). ``IRQ_STATUS`` and ``irq`` stay ungated. The gate opens on the
       ``IRQ_ENABLE`` write, so the fault of M1 cannot arise.
     - low
     - None to the design. The specification says that ``IRQ_ENABLE`` takes
       an inferred gate and that the new flops are in the chains, so the
       masks of ``m1`` do not apply.
     - the sign-off's equivalence and gate-level runs of cw; the cw bench
       (registers, gather_irq)
   * - G5
     - The specification gives the register file seven interrupt flops and
       three bank clusters. In ``cw`` the interrupt bank has nine flops, so
       the rule of one cluster for each eight flops gives it two, and
       ``cw`` four bank clusters. Not run on a layout.
     - low
     - The specification gives the counts of each revision.
     - the routed check of cw against its spare plan
   * - G6
     - The crossing reason for the counters names only the copy. In ``m1``
       and ``cw`` the count-not-zero of ``gather_errors`` also sets
       ``IRQ_STATUS`` bit 3 at the copy edge, and the specification's
       section on ``cw`` does not give the reason that M7 gives for ``m1``.
     - low
     - The crossing reason names the set, and the section on ``cw`` refers
       to the reason in the section on ``m1``.
     - the sign-off's crossings check of cw
   * - G7
     - A missing ``gather_tlast`` on the last gather of a volume is counted
       at beat 511, but the loader then discards beats through the next
       ``gather_tlast`` also after the run has ended. With 3,000 extra beats
       the block took 1,808 while the core was idle, although the interface
       keeps ``gather_tready`` low while idle. The base and ``m1`` do the
       same.
     - low
     - None to the design. The interface names the discard as an exception
       to ``gather_tready`` low while idle.
     - the datapath unit test (the last gather of a volume without
       ``gather_tlast`` on beat 511, then 400 beats after the last packet,
       ``gather_tlast`` on the last), at seeds 1 to 3, and a copy of the
       loader that holds ``gather_tready`` low in that discard, which fails
       it. The test shows beat 0 of the next volume taken into the input
       buffer in the cycle after the ``gather_tlast`` beat, before the loader
       is idle, and loaded by the next volume. The bench has no such run.

100 MHz grade of revision cw
----------------------------

Revision ``cw100`` was reviewed against the requirements, the
specification's section "Speed grade cw100" and the sections that it
changes, the interface specification, the limits of the grade and the RTL
that ``eco/cw100`` makes from that of ``cw``. Cases were worked cycle by
cycle on the cw100 copy of the RTL, and the following were run on it. The
sign-off's bench passed its 12 runs (16 of 16 items) with ``bench_tile_cycles`` 16,872, and
``make bench-drift`` passed both runs. Runs written for the review, kept
outside the repository, took every test but ``workload`` at core periods of
9.997 and 10.003 ns (18 runs), ``reset_core``, ``reset_fabric``,
``reset_both``, ``abort``, ``done_handshake`` and ``handshake`` at each of the
23 phases that the bench gives the fabric clock at 10 ns (138 runs), and
``gather_irq`` at the same 23 phases. All of them passed. The solver's lane
test gave 14.000 cycles a ray and the datapath unit test passed its 4 runs,
both started by hand (H3). The model checks of ``make mutant-model-check``
were run with ``--rtl`` on the cw100 copy (H1). A cycle model of one lane
tested the claim that the loop could be deepened. Copies of the bench with
the weight unit's result offered after 16 and after 18 cycles tested the
reason given for 19 (H2).

These held. The six-stage loop with the new compare keeps 14 cycles a ray:
the parts are 25 bits wide, each side stays below 2^33, and the 35-bit
difference gives the sign of ``left - right`` exactly. A ring of L slots
with the one-entry input register and a time unit taking a ray every 10 to
14 cycles finishes a ray every 13.98 to 14.01 cycles for every L from 4 to
14, so the argument for a deeper loop holds. It costs 14 L cycles of latency
a ray, which the abort bound of 600 core cycles still covers at L = 9. The
ray issue's shifted adds equal the product modulo 2^16 for the 2-bit
offsets. The transmit base of voxel ``v + 1`` is a register in the cycle in
which its pair-0 delay word lands, both on the straight path and after the
wait for the banks. The lane requests, the bank reads and ``fetch_ending``
keep their cycles, so the tile period of 16,872 cycles and the 191 stalled
cycles after each gather are unchanged. With the request in cycle ``t``, the partial sum is
read in ``t + 4`` and ``t + 5`` and written from the register in ``t + 7``
and ``t + 8``. Voxels are at least three cycles apart, so a write meets at
most the read of the next voxel, and a drain read granted in ``t + 6`` lands
in ``t + 8``, where nothing reads ``psum_word``. ``acc_done`` three cycles
later lengthens no gather, because the next start waits for a load of 511
beats. The first gather of tile ``n + 2`` still waits for ``psum_full`` of
its half, which only ``drain_done`` clears. At the 2:1 ratio the minimum
reset of 160 ns is 8 fabric and 16 core periods, and the model checks of
mutant 15 assume at least one core edge between two fabric edges (there are
two, or one where the other coincides) and fabric resets of 3 and core resets
of 4 fabric edges, so the assumptions hold. A transfer in the first cycle
after each reset, alone and together, passed at every phase.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - H1
     - The specification says that the model checks of mutant 15 hold at the
       new ratio, but only their assumptions do. On the cw100 RTL,
       ``config``, ``fabric``, ``lane``, ``solver``, ``miter_18`` and
       ``miter_101`` pass and their controls fail. The induction step of
       ``accumulation`` fails at ``accumulation_facts.sv`` line 38 (no last
       request in flight while the fetch runs), although a bounded run from
       reset to depth 24 finds no counterexample. The edit of
       ``accumulation_control`` no longer occurs in the cw100 delay fetch, so
       the script stops before ``miter_15``, its control and
       ``miter_gather``. The proof is undecided on cw100, and no mutation run
       of cw100 says which mutants survive.
     - medium
     - Give the accumulation facts the cw100 fetch (``issue_starting``, the
       pair stage and the transmit stages in the set of fetch registers),
       write the control's edit for that text, and run the model checks on
       the cw100 copy among its own checks. Until they pass, list the proof
       as unmet.
     - ``make mutant-model-check REVISION=cw100``: 21 of 21 jobs as
       required, after the accumulation facts took the fetch's stage flags
       from its RTL (also 21 of 21 on cw). The sign-off's mutation run of
       cw100 leaves cw's survivors 17, 20, 99 and 110 (28 of 30, 18 of 20)
   * - H2
     - The weight unit's arithmetic ends at step 15, and steps 16 to 18 only
       hold the result. The only reason given for them is the ABORT sweep of
       ``gather_irq`` in the bench of ``cw``, which writes ABORT 68 to 83
       fabric cycles after voxel 56. A copy with the result offered after 16
       cycles, the shortest the arithmetic allows, fails that sweep with 0
       ABORTED and 16 DONE, and passes ``stalls`` and ``abort``. A copy with
       18 cycles passes it with 5 ABORTED and 11 DONE, and 19 gives 9 and 7
       at all 23 phases. The design is therefore slowed to suit a window of
       the locked bench that was set for 15 cycles of 12.5 ns. That window
       is not a requirement, and its miss is not listed.
     - medium
     - Offer the result at step 15 (16 cycles a voxel and about 1,034
       cycles a drain). List the sweep of the bench of ``cw`` as a miss of
       ``cw100``, with the reason that its window is counted in fabric
       cycles from 15 voxels of 12.5 ns. Keep the hold cycles only if the
       specification gives a reason at the ports that needs a voxel period
       of 190 ns.
     - kept at 19 cycles: the specification gives the bench's window as the
       reason, and the drain's 1,226 cycles a tile leave the tile period as
       it is. The sign-off's bench of cw100 (F8) and the weight unit test at
       19 cycles
   * - H3
     - ``make units-revision REVISION=cw100`` stops at the weight unit test,
       which still expects 15 cycles, so the datapath and lane tests in the
       same recipe never run, also under ``make -k`` and in the own checks.
       The weight test's broken copies fail on the 15-cycle check and not on
       their faults (rounding, scale, take held, give without ready), so on
       cw100 they show nothing. The broken copy of the adder tree cannot be
       made on cw100 (its edit matches 0 lines, because the sign count now
       reads ``WRITE_STAGE``), and the script ends there. With 19 cycles
       expected, the weight test passes at seeds 1 and 2, its broken copies
       of the unit fail on their own faults, and the adder tree copy still
       cannot be made. Started by hand, the datapath test passes 4 runs and
       the lane test passes at 14.000 cycles a ray.
     - medium
     - A cw100 patch of the unit tests that expects 19 cycles (or the
       cycles of H2) and makes the adder tree copy on ``WRITE_STAGE``.
       ``units-revision`` should run all three tests and fail at the end.
     - ``eco/cw100/units.patch``: ``make units-revision REVISION=cw100``
       passes (weight 21, datapath 4, the lane tests), every broken copy on
       its own fault
   * - H4
     - The section on the solver lane of ``cw100`` says that each lane
       multiplies by its own copy of ``K``, loaded one cycle after the
       configuration and checked by an assertion. The cw100 RTL has no such
       copy and no such assertion. ``tk_low`` and ``tk_high`` read the
       configuration's ``velocity_ratio`` directly, because the copies were
       taken out of the solver patch (48 flops, chain 0 at 603 flops,
       48.07%).
     - medium
     - Remove the copies of ``K`` from the specification, and give the
       reason why they were dropped.
     - not testable. The specification against ``tfm_solver_lane.sv`` of
       the cw100 copy.
   * - H5
     - The figures of ``cw100`` name runs F1, F4 and F5, which have no
       record and no row in the runs folder. ``cw100`` appears neither in
       the README nor in ``signoff/pending``. "Closes at a core period of
       10 ns" rests on setup at the slow corner after the clock tree
       (+0.31 ns, F5). Routed timing, hold at ff_n40C_1v95, IR drop at the
       limit's 5 mW a macro, the stitched chains and the routed
       utilization are on no record. Five groups of the table stay over the
       9.3 ns left by a 10 ns cycle after placement. The solver's second
       products (9.67 to 10.15 ns) and ``A`` and ``B`` (9.13 to 9.60 ns) got
       slower with no change to them. Two cases were not run and stay
       questions. The partial sums' write data now leaves a register
       0.84 ns from the macro, where the ECO's ``clkbuf_2`` ahead of that
       macro's clock would take hold margin. The core reset tree (up to
       7.3 ns at ss on run L9) leaves about 1.5 ns of recovery at 10 ns,
       worked by hand.
     - medium
     - Records of runs F1 to F5 with their reports, a row in the table of
       runs, and a pending entry for each check of ``cw100`` that has not
       passed. The specification then states the stage that its figures
       come from.
     - the run record of cw100 (F1 to F8) and the whole sign-off of F8,
       ``SIGNOFF PASS`` with ``slack``, ``corners``, ``ir`` and ``routing``
       among its 30 checks
   * - H6
     - The weight unit's section says that no path runs from either side's
       valid or ready to the other side's. One does: ``in_ready = !busy ||
       give``, ``give = out_valid && out_ready``, and ``out_ready`` is the
       drain's ``output_free = !voxel_tvalid || voxel_tready``. So
       ``voxel_tready`` reaches the unit's take and the drain's pair
       register in one cycle, which is the port path of +0.42 ns given in
       the section on ports.
     - low
     - Correct the sentence. The unit's ready depends on the output side's
       ready in the cycle of a give, and ``voxel_tready`` is timed into the
       step and pair registers.
     - the sign-off's port budgets of ``cw100``
   * - H7
     - The interface specification still gives ``core_clk`` as 80 MHz and
       does not name ``cw100``. The number formats give times in sample
       periods of 25 ns, although the front end of ``cw100`` samples every
       20 ns, so firmware must program ``W1`` and ``W2`` per 20 ns. ``ID``
       is 0x48544D12 in both ``cw`` and ``cw100``, so firmware cannot tell
       the grade from the block.
     - low
     - The port table and the number formats give the values of ``cw100``,
       and the interface says that ``ID`` does not show the grade.
     - not testable. Document only.
   * - H8
     - The table of requests that meet on one memory still gives the
       cycles of ``cw`` (reads in ``t`` and ``t + 1``, writes two cycles
       later). In ``cw100`` each word is written three cycles after its
       read. The outcome in the table still holds.
     - low
     - Give the cycles of each revision in the table.
     - the adder tree's assertions in the sign-off's bench of ``cw100``
   * - H9
     - The sign-off's runs keep one phase each at the exact 2:1 ratio, and
       only ``handshake`` and ``reset_both`` drift (1,667 fabric periods for
       a full turn, 11 and 19 turns a run). ``reset_core``,
       ``reset_fabric``, ``abort``, ``done_handshake`` and ``gather_irq``
       see one phase in the sign-off. The review's runs at every bench phase
       and at both drifting periods showed no failure, so this is a gap in
       what the testbench reaches and not a failing case.
     - low
     - Take ``reset_core``, ``reset_fabric``, ``abort`` and ``gather_irq``
       into ``make bench-drift``.
     - ``make bench-drift REVISION=cw100``, now six tests at 9.997 ns
       (handshake, the three resets, abort and gather_irq), all passing
   * - H10
     - Question. The fetch now reads voxel 0's transmit word in the cycle of
       ``acc_start``, and the sequencer counts a transmit half as present in
       the cycle of its last write, so a start on a half that has just been
       marked ready would read it in the cycle of that write. In ``cw`` the
       read came one cycle later. No failing case was found. Rays are issued
       voxel by voxel, so the last write is voxel 63's word, and a transmit
       half is ready long before its tile's first group of 384 receive rays.
     - low
     - None to the design. The wrappers assert the same-address case.
     - the memory wrappers' assertions in the bench of ``cw100``
   * - H11
     - Question. The grade leaves no room for new flops. The 11 core_clk
       chains hold 599 or 600 flops with the 12 scan pins frozen, and 47.87%
       against 48% leaves about 1,200 um2 of the 919,500 um2 free core. Any
       later change in the RTL that adds core flops needs a longer chain or
       a pin that the outline does not have.
     - low
     - The specification states both margins, so that a change to
       ``cw100`` is planned against them.
     - the floorplan check of ``cw100`` (chains, utilization)

Power recovery of revision cw100
--------------------------------

The first plan for bringing ``cw100`` under its power budget gated each of
the 18 macro port clocks with the kit's ``sdlclkp``, enabled by the port's
select alone. It was reviewed against the requirements, the specification's
section "Speed grade cw100" with its power section, "Memories", "Requests
that meet on one memory" and "Modes", the interface specification on
resets, abort and the run handshake, and the run records of the power
breakdown and of the macro port use of run F8. Cases were worked cycle by
cycle on the patched RTL of the wrappers, the accumulation lanes, the delay
fetch, the adder tree and the voxel drain, and the control logic of the
kit's macros was read from their SPICE netlists. The memory clock gate unit
test was run on the patched sources, the top-level testbench's
``workload``, ``abort``, ``reset_core``, ``reset_both`` and ``stalls`` were
run with a monitor of the macros' open rows bound into the wrappers (a
probe kept outside the repository), and static timing of the first gated
layout (run Q1) and of F8 was read at the slow corner. No electrical
simulation of a macro was run, and the gates' power-up state was reasoned
from the RTL rather than simulated in four states.

These held. Every enable is the select that the macro samples, driven from
flops of ``core_clk`` with an asynchronous reset or tied low, and none comes
from a port or an asynchronous path but ``scan_mode``, which is constant in
each mode. Every consumer of a read word captures it at the edge after the
read and uses it under its own valid flag, so a held word is never taken in
place of a read. Each gated clock drives only its macro's clock pin, so no
register sits behind a macro's gate and nothing that a reset or scan must
reach is cut off. The tree builder balanced the gated macro pins against
the registers (Q1, slow corner: macro pins 4.89 to 5.02 ns, registers 4.82
to 5.03 ns), and the 55 test enables tied in the netlist were all moved to
``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - A stopped macro clock leaves the port's last row open. The macro
       registers the port's select at each edge of the port's clock and
       drives the word line from that register and the clock's low phase,
       so the row that an access opened stays open until the port's next
       edge. With the clock enabled by the select alone, that edge came only
       with the next access. Port 0 of the partial sums then wrote word 1 of
       voxel 63 into a row that port 1 still held open from its read three
       cycles before (69 times in ``workload``), after an abort or a core
       reset the transmit table's port 0 wrote rows that port 1 had held
       open for 1,400 to 5,900 cycles, and port 1 read rows that port 0
       held open after a write. The ungated design never had the two ports
       on one row unless both opened it at the same edge. A port whose clock
       never ran, as port 1 of the banks, would keep the select that its
       register took at power-up. The kit's Verilog model keeps no row
       state, so no test on it could show this.
     - high
     - The ports of the delay table, transmit table and partial sums
       (``CLOSE_ROWS``) take one more edge in the cycle after each selected
       cycle, which closes the row as an unselected edge did on the ungated
       macro, from one flop per port. Every port's clock runs through a core
       reset and the cycle after it (``memory_wake``), which leaves each
       registered select inactive. The specification's power section gives
       the rule.
     - the wrappers' open-row check (RTL, outside synthesis), which fails
       any run in which port 0 writes a row that port 1 holds open from an
       earlier cycle: silent in the sign-off's 12 runs of the testbench on
       the RTL, and it failed ``workload`` at 34.35 us (``u_tx_table``,
       row 63) with ``CLOSE_ROWS`` cleared in a copy; the memory clock gate
       unit test (edges in exactly the cycles of the rule, broken copies
       without the closing edge or the reset term); ``make memory-clocks``
       (every macro clock runs in a reset and none after it on the idle
       block, and copies with ``memory_wake`` inverted fail)
   * - P2
     - The first gated layout did not close: -0.199 ns of setup at the
       slow corner on the paths from the velocity ratio's configuration
       bits into the ``tk`` products of the lane farthest east, a recovery
       miss of 0.032 ns in shift mode, and a 0.87 ns slew on the core reset
       port's net, whose ECO buffer sat between synchronizer stages that
       placement had set 1.1 mm apart.
     - high
     - The ECO stage gives each cluster of the core reset port's loads its
       own branch of buffers, and the routed repair at 10 ns takes narrow
       gains and moves late registers' clocks. The layout was run again on
       the RTL with the fix of P1.
     - run Q6: ``SIGNOFF PASS harpy_tfm_cw100`` with +0.002 ns of setup at
       ss and no pin over a limit; the cases of runs Q1 to Q6 are in the run
       record "Power of revision cw100"
   * - P3
     - The budget's margin was an estimate from F8's activity. Of the
       32.0 mW expected, 16.6 mW is port 1 of the banks, which is never
       selected, and the rest follows the select shares of the workload
       (30.9 mW over a steady tile). With every other port selected in
       every cycle the draw would be 150.3 mW.
     - medium
     - None to the design: the budget is set on the testbench's workload.
       The sign-off's ``power_mw`` of the gated layout is the figure.
     - run Q6: the sign-off's ``power_mw`` of 135.33 mW, judged by its goal
       of at most 150 mW; select shares in the record "Use of the macro
       ports in the workload"
   * - P4
     - Statements of the first power section were wrong or unproved: the
       gate enables' slack (more than 5 ns placed, 1.27 ns routed, since the
       gates' clock pins come 0.3 to 0.6 ns before the registers'), the
       ports' 46.5 mW (the macros' whole instance power, of which the port
       clocks take 46.34 mW), and that the held word is unused after a
       reset, an abort and at a tile boundary, which rested on the workload
       alone.
     - low
     - The section was corrected; the enable slack is left to the
       sign-off's timing.
     - the open-row check and the read-word checks of the unit test run in
       every test of the testbench and every seed of the unit test
   * - P5
     - In capture (``scan_mode`` high, ``scan_en`` low) the macro clocks
       stop, so a stuck fault on a gate's enable cannot be seen by scan.
     - low
     - None to the design: the macros are not tested by scan either. The
       power section says that the macro clocks stop in capture.
     - none, and none needed beyond the functional testbench, which fails
       on a port that is never clocked
   * - P6
     - ``memory_wake`` is set asynchronously by the core reset and feeds
       every gate's enable. A reset asserted within the latch's setup time
       before a rising edge can leave a runt pulse on a macro clock, with
       every select inactive.
     - low
     - None to the design: the reset lasts at least 16 core cycles
       (specification, "Minimum reset lengths"), whose clean edges with the
       selects inactive set each registered select again, as the config
       gate's enable does for its registers. The specification's reset
       lengths and the integration notes state it.
     - not simulated: the simulators have no latch timing; the memory clock
       gate unit test asserts the reset 2.5 ns and 7.3 ns after a rising
       edge

Testbench
---------

These entries record the mutants that the sign-off's mutation run leaves
alive, and what covers the behaviour behind each. A mutant that no input
sequence is believed to show at the ports needs a proof of the mutated RTL
against the original. The equivalence checker's proofs of the whole design
(``make mutant-proofs``) find a control mutant, which never raises
``run_ack``, different in 12 s, but give no answer on any survivor. The
model checks of ``make mutant-model-check`` prove the sequencer's mutants on
the scope of the sequencer, ray issue, solver lanes and time writer, and
mutant 15 on that scope with the delay fetch and the adder tree, with every
other unit free, and fail on each of their controls. The runs are
recorded in the mutant proofs record of the runs folder.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - Mutant 18 sets bit 1 of the sequencer's transmit-half free flag at the
       end of every tile, also while half 1 still holds the next tile's
       transmit times. No run of the testbench shows it, with gaps on
       ``gather_tvalid``, back-pressure on ``voxel_tready`` or an abort,
       because the flag is read only when a transmit job is on offer, and
       the half is then always free (T4).
     - low
     - None to the design. The testbench cannot see the flag at the ports.
     - proved: ``miter_18`` of ``make mutant-model-check`` (35 s), on the
       facts of ``solver``; the equivalence checker gave no answer after
       1,044 s and 2,806 s
   * - T2
     - Mutant 101 holds ``solver_clear`` high through ABORTING and FIN,
       where the RTL pulses it once on entering ABORTING. The ray issue is
       empty in both states, and the time writer's counts and ready flags,
       which the held clear keeps at zero, are read by the sequencer only in
       RUN and are cleared by the clear pulse of the next START.
     - low
     - None to the design. ``abort`` times each abort against the bound of
       600 cycles, which catches a missing clear but not a held one.
     - proved: ``miter_101`` of ``make mutant-model-check`` (118 s), on the
       facts of ``solver``; the equivalence checker gave no answer on the
       whole design (991 s) nor on its units (846 s, 2,043 s)
   * - T3
     - Mutant 15 inverts the clock of the configuration copy's clock gate,
       so the copy is taken on the falling edge half a cycle before the
       rising edge that follows ``config_take``. The configuration is held
       from the START write, so the copied value is the same. At that rising
       edge the run has just left IDLE, and the registers that sample
       ``config_core`` there (the ray issue's position stage and each solver
       lane's product with the velocity ratio) hold data of empty stages and
       slots. A fabric reset asserted in that half cycle clears the
       configuration after the mutant's copy and before the original's, and
       the two copies then differ until the next START, but the run is
       aborted two cycles later, before any job is taken.
     - low
     - None to the design. ``scan_en`` is held at 0 in functional mode, as
       the sign-off holds it for mutants.
     - proved: ``miter_15`` of ``make mutant-model-check`` on the scope of
       the sequencer, ray issue, lanes, time writer, delay fetch and adder
       tree, with the mutated copy (``config_mutant``) and the fabric side
       of the take (``fabric``) proved in two-clock models under the
       specification's clock ratio and reset lengths; the equivalence
       checker gave no answer after 980 s and 2,796 s, nor after 1,065 s
       with unpaired registers
   * - T4
     - The transmit-half free flag could hold the solver back if the solver
       ran two tiles ahead of the accumulation. It never can. A receive job
       waits for a free delay half, which only the end of an accumulation
       group frees, and a group is accumulated only once all its rays are
       written, so the solver leads the accumulation by at most two receive
       groups. A transmit job is then offered only after the tile that last
       used its half has ended.
     - low
     - None. The case cannot arise, so no test can reach it.
     - proved on the original scope: fact ``tx_offered`` of ``solver``
       (50 s), with the lane and configuration facts it needs
   * - T5
     - In revision cw with the sequential weight, the mutation run keeps a
       mutant of the gather loader alive: ``state != SYNC`` stuck at 0 in
       the logic of ``at_beat_0``. The flag is then copied from each beat
       in every state, but it is read only in SYNC, and every way into SYNC
       starts with it set, so no input sequence from reset shows it.
     - low
     - None to the design. No test at the loader's ports can see it.
     - proved: ``miter_gather`` of ``make mutant-model-check`` (2 s), with
       every input of the loader free; its control fails
