Harpy-TFM interface specification
=================================

This document gives everything that is seen at the ports and in the
registers of ``harpy_tfm``, fully enough to verify the block from. The
function and the arithmetic are given in the Harpy-TFM specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 80 MHz (100 MHz in revision ``cw100``, which reads the
       ``ID`` of ``cw``)
   * - ``core_rst_n``
     - 1
     - in
     - asynchronous
     - core reset, active low; also the reset of both AXI4-Stream interfaces
   * - ``fabric_clk``
     - 1
     - in
     -
     - AHB-Lite clock, 50 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - 1
     - in
     - ``fabric_clk``
     - AHB-Lite HRESETn, asserted asynchronously, released synchronously
   * - ``gather_tvalid``
     - 1
     - in
     - ``core_clk``
     - gather beat valid
   * - ``gather_tready``
     - 1
     - out
     - ``core_clk``
     - gather beat accepted
   * - ``gather_tdata``
     - 96
     - in
     - ``core_clk``
     - bits ``16r+15:16r`` hold the sample of receiver ``r`` (0 to 5)
   * - ``gather_tlast``
     - 1
     - in
     - ``core_clk``
     - last beat of a gather, expected on beat 511
   * - ``gather_tuser``
     - 1
     - in
     - ``core_clk``
     - volume start, high on beat 0 of gather 0 of tile 0 of a volume
   * - ``voxel_tvalid``
     - 1
     - out
     - ``core_clk``
     - voxel beat valid
   * - ``voxel_tready``
     - 1
     - in
     - ``core_clk``
     - voxel beat accepted
   * - ``voxel_tdata``
     - 32
     - out
     - ``core_clk``
     - the voxel's output word
   * - ``voxel_tlast``
     - 1
     - out
     - ``core_clk``
     - voxel 63 of a tile
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hready``,
       ``hwdata[31:0]``
     -
     - in
     - ``fabric_clk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     -
     - out
     - ``fabric_clk``
     - AHB-Lite slave outputs
   * - ``irq``
     - 1
     - out
     - ``fabric_clk``
     - interrupt, level, active high
   * - ``scan_mode``, ``scan_en``
     - 1 each
     - in
     - static, shift clocks
     - test mode and scan shift enable
   * - ``scan_in``, ``scan_out``
     - ``SCAN_CHAINS`` each
     - in, out
     - shift clocks
     - scan chain inputs and outputs

In functional operation ``scan_mode`` and ``scan_en`` are 0. ``hburst``,
``hprot`` and ``hmastlock`` are accepted and ignored.

Gather stream
-------------

The gather port is an AXI4-Stream slave. A beat is transferred on a rising
``core_clk`` edge with ``gather_tvalid`` and ``gather_tready`` both high. A
gather is 512 beats, beat ``n`` carrying sample ``n`` of each receiver of the
group, and ``gather_tlast`` on beat 511. Gathers arrive in the order of the
specification's processing order, 24 a tile.

``gather_tready`` is low while the core is in reset, from the assertion of
``core_rst_n`` on, while the core is idle, and while the block has no room for
the next beat. One exception applies to the idle core: a gather that had no
``gather_tlast`` on beat 511 is discarded up to the next beat with
``gather_tlast``, and this goes on after the run has ended. With the stream
valid, beat 0 of the next gather is taken in the cycle after each
``gather_tlast`` and held; after the last gather of a run, the next run reads
it as its first beat. That holds after such a discard too. The block never
lowers ``gather_tready`` to end a gather early.

Volume start
~~~~~~~~~~~~

After a START has been taken, the block accepts and discards whole gathers
(each through its ``gather_tlast``) until a gather arrives whose beat 0 has
``gather_tuser`` high. That gather is gather 0 of tile 0. Within a run,
``gather_tuser`` is read only on beat 0 of this first gather, and is ignored
on every other beat. A front end that resumes a stream after an abort
therefore cannot shift the gathers of the next run.

Gather errors
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``gather_tlast`` on beat ``n`` below 511
     - the gather ends at beat ``n``; samples ``n+1`` to 511 read as zero;
       ``GATHER_ERRORS`` counts one; the next beat is beat 0 of the next gather
   * - no ``gather_tlast`` on beat 511
     - the gather is complete at beat 511; the following beats are accepted
       and discarded up to and including the next beat with
       ``gather_tlast``; ``GATHER_ERRORS`` counts one
   * - beats while the block waits for the volume start
     - accepted and discarded by whole gathers; not counted

Voxel stream
------------

The voxel port is an AXI4-Stream master. Each tile is one packet of 64 beats
in voxel order, with ``voxel_tlast`` on voxel 63. Tiles leave in the
processing order. Once ``voxel_tvalid`` is high it stays high, with
``voxel_tdata`` and ``voxel_tlast`` unchanged, until ``voxel_tready`` is high.
``voxel_tvalid`` is low while the core is in reset.

In the base revision ``voxel_tdata`` is the voxel's 32-bit partial sum after
the tile's 24 gathers. In revision ``cw`` it is that sum scaled by the
voxel's sign coherence weight, as the specification's section on sign
coherence weighting gives it. The packets, their order and the handshake are
the same in both revisions.

Register map
------------

All registers are 32 bits wide at word addresses. Fields not listed read as
zero and ignore writes. Configuration fields of 16 bits take
``hwdata[15:0]`` and read back zero-extended.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x48544D01 (``base``), 0x48544D12 (``cw``), 0x48544D11 (``m1``)
     - bits 31:8 the block identity 0x48544D, bits 7:0 the revision field:
       bits 7:4 the change step and 3:0 the revision; 0x01 ``base``, 0x12
       ``cw``, 0x11 ``m1``
   * - 0x004
     - ``CONTROL``
     - WO, reads 0
     - 0
     - bit 0 START, bit 1 ABORT
   * - 0x008
     - ``STATUS``
     - RO
     - 0x9, see below
     - bit 0 BUSY (run state not IDLE), bit 1 RUNNING (state RUN), bit 2
       CORE_RESET (the core is seen in reset), bit 3 CORE_ACTIVE (``run_ack``
       as seen by the fabric). Bits 3:2 are the synchronizers' outputs in the
       address phase, and bits 1:0 the run state after its end, which has
       already acted on them.
   * - 0x00C
     - ``IRQ_STATUS``
     - R/W1C
     - 0
     - bit 0 DONE, bit 1 ABORTED, bit 2 LOST; in ``m1`` and ``cw`` also
       bit 3 GATHER_ERROR
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 2:0, as ``IRQ_STATUS``; bits 3:0 in ``m1`` and ``cw``
   * - 0x014
     - ``OOW_COUNT``
     - RO
     - 0
     - outside-window contributions of the last completed run, saturating at
       2^32 - 1
   * - 0x018
     - ``GATHER_ERRORS``
     - RO
     - 0
     - bits 15:0, gather errors of the last completed run, saturating
   * - 0x040, 0x044, 0x048
     - ``PROBE_ORIGIN_X``, ``_Y``, ``_Z``
     - RW, config
     - 0
     - element 0 position, signed
   * - 0x04C, 0x050, 0x054
     - ``PITCH_COL_X``, ``_Y``, ``_Z``
     - RW, config
     - 0
     - step from column ``i`` to ``i+1``, signed
   * - 0x058, 0x05C, 0x060
     - ``PITCH_ROW_X``, ``_Y``, ``_Z``
     - RW, config
     - 0
     - step from row ``j`` to ``j+1``, signed
   * - 0x064
     - ``TX_ELEMENTS``
     - RW, config
     - 0
     - bits 5:0, 13:8, 21:16, 29:24: elements of transmits 0 to 3
   * - 0x068
     - ``VELOCITY_RATIO``
     - RW, config
     - 0
     - ``K``, unsigned 0.16
   * - 0x06C
     - ``WEDGE_SLOWNESS``
     - RW, config
     - 0
     - ``W1``, unsigned 0.16
   * - 0x070
     - ``STEEL_SLOWNESS``
     - RW, config
     - 0
     - ``W2``, unsigned 0.16
   * - 0x080, 0x084, 0x088
     - ``VOLUME_ORIGIN_X``, ``_Y``, ``_Z``
     - RW, config
     - 0
     - voxel 0 of tile (0, 0, 0), signed
   * - 0x08C, 0x090, 0x094
     - ``VOXEL_STEP_X``, ``_Y``, ``_Z``
     - RW, config
     - 0
     - voxel pitch on each axis, signed
   * - 0x098
     - ``TILE_COUNT``
     - RW, config
     - 0
     - bits 7:0, 15:8, 23:16: tiles on x, y and z, minus one
   * - 0x09C
     - ``WINDOW_START``
     - RW, config
     - 0
     - bits 9:0: time of sample 0, in whole sample periods

For the first two fabric cycles after the fabric reset ``STATUS`` reads 0x9
(BUSY and CORE_ACTIVE), until the synchronizers show the core's state.

AHB-Lite behaviour
------------------

A transfer is an address phase with ``hsel``, ``hready`` and ``htrans[1]``
high. IDLE and BUSY transfers, and cycles without ``hsel``, get a zero-wait
OKAY and change nothing. A read or write with an OKAY response has no wait
state, except a write to ``CONTROL``, which always takes one wait state
because START and ABORT arrive in the data phase and the response is formed
from a register. An ERROR response takes two cycles, ``hreadyout`` low then
high, with ``hresp`` high in both, and the transfer has no effect. For a
START refused by the run state or the core reset the two ERROR cycles follow
the wait state; a write to ``CONTROL`` with a wrong size or alignment gets
them at once.

.. list-table::
   :header-rows: 1

   * - transfer
     - response
   * - ``hsize`` other than word, or ``haddr[1:0]`` not zero
     - ERROR
   * - address not in the map
     - ERROR
   * - write to a read-only register (``ID``, ``STATUS``, counters)
     - ERROR
   * - write to a configuration register while the run state is REQ or RUN
     - ERROR
   * - write to ``CONTROL`` with START, while the run state is not IDLE or
       the core is seen in reset
     - ERROR
   * - write to ``CONTROL`` with ABORT
     - OKAY in every state; START in the same write is ignored
   * - every other transfer
     - OKAY

Reads of ``CONTROL`` return zero. The state used for a decision is the run
state after the rising edge that ends the address phase. For START it is the
run state after the rising edge that ends the wait state, with the core reset
as seen before that edge. A write takes effect at the rising edge that ends
its data phase, so a read of a register in the transfer after a write to it
returns the new value, and a transfer after an accepted START sees REQ. An
ABORT written in REQ is held, also when the state moves to RUN in the same
cycle.

Run state
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - ``run_req``
     - leaves on
     - to
   * - WAIT_IDLE (after the fabric reset)
     - 0
     - ``run_ack`` seen low, or core reset seen
     - IDLE, with no interrupt
   * - IDLE
     - 0
     - a START accepted
     - REQ
   * - REQ
     - 1
     - ``run_ack`` seen high
     - RUN; an ABORT written in REQ is held and acts in RUN
   * - RUN
     - 1
     - ``run_fin`` seen high
     - DONE_WAIT; the counters are captured
   * - RUN
     - 1
     - ABORT written, or held from REQ
     - ABORT_WAIT
   * - DONE_WAIT
     - 0
     - ``run_ack`` seen low
     - IDLE, DONE set
   * - ABORT_WAIT
     - 0
     - ``run_ack`` seen low
     - IDLE, ABORTED set
   * - REQ or RUN
     - 1
     - core reset seen
     - IDLE, LOST set
   * - DONE_WAIT or ABORT_WAIT
     - 0
     - core reset seen
     - IDLE, DONE or ABORTED set as above

When ``run_fin`` and an ABORT meet in RUN, ABORT wins: the state goes to
ABORT_WAIT, the counters are not captured, and ABORTED is set.
``irq`` is high while any bit of ``IRQ_STATUS AND IRQ_ENABLE`` is set; it is
the output of a flop, one fabric cycle after the bit.

Configuration copy
~~~~~~~~~~~~~~~~~~

The core copies every configuration register when it takes ``run_req``. The
configuration is held from the START write until the run state leaves REQ,
because writes are refused in REQ and RUN, so the copy is stable. A write in
WAIT_IDLE, DONE_WAIT or ABORT_WAIT is accepted and is used by the next run.

Counters
~~~~~~~~

``OOW_COUNT`` and ``GATHER_ERRORS`` count in the core from zero at the start
of each run. The core holds them while ``run_fin`` is high, and the fabric
copies them on entering DONE_WAIT, so the registers always show the last run
that completed. An aborted or lost run leaves them unchanged.

Abort
-----

An abort comes from an ABORT write or from a fabric reset, which drives
``run_req`` low. The core stops the run at a clean point:

* it issues no new ray, gather or accumulation;
* a gather in flight is accepted and discarded through its ``gather_tlast``.
  A gather of which only beat 0 has been taken is either discarded so, or
  held: a beat that the block holds when the abort ends loses its
  ``gather_tuser``, so the next run discards its gather through its
  ``gather_tlast`` and starts the volume on a ``gather_tuser`` that follows;
* a voxel packet in flight is completed through its ``voxel_tlast``, and no
  other packet is started. A packet is in flight from the cycle in which the
  drain starts to read its tile. Its first beat follows the drain's start by
  at most 6 core cycles in ``base`` and ``m1``, and 25 in ``cw`` and 29 in
  ``cw100``, where the weight pipeline lies between the reads and the port;
* when the loader is between gathers, the drain between packets and the
  solver and accumulation are empty, the core goes to IDLE and lowers
  ``run_ack``.

The solver drops the job it is issuing and finishes only the rays that its
lanes hold, so with no gather and no voxel packet in flight the core lowers
``run_ack`` within 600 core cycles of seeing ``run_req`` low.

An accumulation that was already started when the abort arrives finishes,
also on a gather that the abort left partly loaded. Its partial sums are never
sent, and the next run writes every partial sum with its first gather before
reading it. The abort of a run takes up to the rest of the gather in flight
and the rest of the voxel packet in flight, so it depends on both neighbours. BUSY stays
set until ``run_ack`` is seen low, also after a fabric reset, so a new START
can never meet a core that is still aborting.

Interrupt for gather errors
---------------------------

In revisions ``m1`` and ``cw`` a run that completes with gather errors
raises an interrupt of its own, so that firmware learns of a corrupted
acquisition before it uses the volume. The two revisions behave alike in
every point below. In ``base`` bit 3 of ``IRQ_STATUS`` and ``IRQ_ENABLE``
reads 0 and ignores writes. Firmware knows from ``ID`` alone whether the
interrupt exists: it does where bits 7:4 (the change step) are not 0, which
holds for 0x48544D11 and 0x48544D12 and for no release without it.

* ``IRQ_STATUS`` bit 3 GATHER_ERROR is set in the fabric cycle in which the
  run state moves from RUN to DONE_WAIT, which is the cycle in which the
  counters are copied, if the copied ``GATHER_ERRORS`` is not zero; a
  saturated count (0xFFFF) sets it too. It stays set until a write of 1 to
  bit 3 clears it or the fabric reset; a later run without gather errors
  leaves it set.
* A read sees the value after the edge that ends its address phase, as for
  the other bits: a read whose address phase falls in the copy cycle
  returns GATHER_ERROR set and the new ``GATHER_ERRORS``.
* GATHER_ERROR is set on entering DONE_WAIT and DONE on leaving it, when
  ``run_ack`` is seen low, so GATHER_ERROR comes at least one fabric cycle
  before DONE, never in the same cycle; each is cleared by its own bit.
* Where the setting of GATHER_ERROR and a write of 1 to bit 3 fall in one
  cycle, the bit is set (the set wins), as for the other bits.
* DONE and GATHER_ERROR follow the transfer of the last beat of the volume
  (``voxel_tlast`` of its last packet). ``run_fin`` rises at the second
  ``core_clk`` edge after that beat, and the counters are copied two to
  three ``fabric_clk`` periods later, so a writer that holds
  ``voxel_tready`` low holds back both bits. An ABORT or a core reset in
  that time ends the run ABORTED or LOST, although every voxel has been
  sent.
* ``IRQ_ENABLE`` bit 3 enables GATHER_ERROR into ``irq``. ``irq`` is the
  output of a flop, one fabric cycle after any bit of ``IRQ_STATUS AND
  IRQ_ENABLE`` is set; an enable written while GATHER_ERROR is set raises
  ``irq`` one cycle after the write takes effect, and clearing either bit
  lowers it one cycle after the clear.
* An aborted run (ABORTED) and a lost run (LOST) copy no counters and never
  set GATHER_ERROR, also where ``run_fin`` and an ABORT meet in RUN.
* A core reset leaves GATHER_ERROR and its enable as they are; a core reset
  seen in DONE_WAIT ends the run with DONE as in the base, and GATHER_ERROR
  stays as set on entering DONE_WAIT. A fabric reset clears both bits at
  once; a transfer in the first fabric cycle after its release reads both as
  0 and ``ID`` as 0x48544D11 (``m1``) or 0x48544D12 (``cw``). A transfer in the first cycle after the core
  reset's release reads them unchanged.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``core_rst_n`` asserted
     - every core flop is reset at once: ``gather_tready`` and
       ``voxel_tvalid`` fall, the run and both streams are lost. The fabric
       sees the reset within three fabric periods: a run in REQ or RUN sets
       LOST and the state goes to IDLE; START is refused while the reset is
       seen.
   * - ``core_rst_n`` released
     - the core leaves reset two ``core_clk`` edges later, in IDLE with
       ``run_req`` low, and waits for a START. The fabric sees the release
       within three fabric periods.
   * - ``fabric_rst_n`` asserted
     - every fabric flop is reset at once: registers to their reset values,
       ``irq``, ``hresp`` and ``run_req`` low, ``hreadyout`` high. A running
       core aborts.
   * - ``fabric_rst_n`` released
     - the register file answers a transfer in the first cycle. The state is
       WAIT_IDLE until the core is seen idle (at least two fabric periods),
       so a START whose decision falls in that time gets ERROR, and
       configuration writes are accepted.
   * - START within three fabric periods after ``core_rst_n`` falls
     - may get OKAY before the reset is seen; the run is then reported LOST

Each reset must be held low for at least 160 ns with both clocks running.
Both resets together reset the whole block, and the order of their releases
is free.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - START and ABORT in one write
     - ABORT; START is ignored
   * - ABORT while IDLE, WAIT_IDLE, DONE_WAIT or ABORT_WAIT
     - OKAY, no effect
   * - end of the volume and ABORT
     - ABORTED, counters not captured (see run state)
   * - end of the volume and fabric reset
     - the core finishes or aborts; neither DONE nor ABORTED is set, and BUSY
       clears when the core is idle
   * - core reset and a START, ABORT or end of the run in the same cycle
     - LOST when the state was REQ or RUN
   * - in ``m1`` and ``cw``, the setting of GATHER_ERROR and a write of 1
       to ``IRQ_STATUS`` bit 3
     - GATHER_ERROR is set
   * - in ``m1`` and ``cw``, end of the volume and fabric reset
     - as in the base, and GATHER_ERROR is not set: no counters are copied
   * - two requests on one memory
     - as the specification's table of requests that meet on one memory
