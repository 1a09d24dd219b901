Harpy-TFM unit interfaces
=========================

This document gives the signals between the units of ``harpy_tfm`` and the
cycle contracts that each unit keeps. Function and arithmetic are in the
Harpy-TFM specification, the port behaviour in the interface specification.
Shared types and constants are in the package ``tfm_pkg``.

Conventions
-----------

Every core unit runs on ``core_clk`` with the synchronized core reset
``core_rst_sync_n`` (asynchronous, active low). The register file and the
fabric half of the crossings run on ``fabric_clk`` with ``fabric_rst_n``.
A pulse is high for exactly one cycle. A valid and ready pair transfers in a
cycle with both high; a valid, once high, stays high with its data unchanged
until the transfer.

Package ``tfm_pkg``
-------------------

.. list-table::
   :header-rows: 1

   * - name
     - value or fields
   * - ``tfm_config_t``
     - packed struct, most significant first: ``probe_origin_x``, ``_y``,
       ``_z``, ``pitch_col_x``, ``_y``, ``_z``, ``pitch_row_x``, ``_y``,
       ``_z`` (16 bits each), ``tx_element`` (``logic [3:0][5:0]``, index
       = transmit), ``velocity_ratio``, ``wedge_slowness``,
       ``steel_slowness``, ``volume_origin_x``, ``_y``, ``_z``,
       ``voxel_step_x``, ``_y``, ``_z`` (16 bits each), ``tiles_x_m1``,
       ``tiles_y_m1``, ``tiles_z_m1`` (8 bits each), ``window_start`` (10
       bits)
   * - ``tfm_ray_t``
     - packed struct: ``d2n``, ``h2n``, ``p2n`` (16 bits each), ``hs`` (4
       bits), ``tag`` (``tfm_tag_t``)
   * - ``tfm_tag_t``
     - packed struct: ``receive`` (1: delay table, 0: transmit table),
       ``address`` (9 bits; for the transmit table bit 8 is 0), ``upper`` (1:
       bits 31:16 of the word)
   * - ``LANE_LATENCY``
     - 3: cycles from a lane request to its sample
   * - ``SCAN_CHAINS``
     - number of scan chains

Register file and crossings
---------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``config_fabric``
     - ``tfm_regs``
     - ``tfm_cdc``
     - ``tfm_config_t``, the configuration registers
   * - ``run_req``
     - ``tfm_regs``
     - ``tfm_cdc``
     - run handshake request, a flop output
   * - ``run_ack_seen``, ``run_fin_seen``, ``core_reset_seen``
     - ``tfm_cdc``
     - ``tfm_regs``
     - synchronized in the fabric domain; ``run_ack_seen`` resets to 1, the
       others to 0
   * - ``run_req_seen``
     - ``tfm_cdc``
     - ``tfm_sequencer``
     - synchronized in the core domain, resets to 0
   * - ``config_take``
     - ``tfm_sequencer``
     - ``tfm_cdc``
     - pulse: copy the configuration
   * - ``config_core``
     - ``tfm_cdc``
     - core units
     - ``tfm_config_t``, the core's copy
   * - ``run_ack``, ``run_fin``
     - ``tfm_sequencer``
     - ``tfm_cdc``
     - flop outputs
   * - ``oow_count[31:0]``, ``gather_errors[15:0]``
     - ``tfm_sequencer``
     - ``tfm_regs``
     - held constant while ``run_fin`` is 1; the fabric copies them on
       entering DONE_WAIT

``tfm_cdc`` also takes the raw ``core_rst_n`` and synchronizes its inverse
into ``core_reset_seen``. The configuration copy is a bank of registers
behind one ``tfm_clock_gate`` enabled by ``config_take``.

Sequencer and solver
--------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``job_valid``, ``job_ready``
     - sequencer, ray issue
     -
     - one solver job; the ray issue is ready when it has issued the last ray
       of the job before
   * - ``job_receive``, ``job_half``, ``job_group[2:0]``, ``job_tile_x``,
       ``job_tile_y``, ``job_tile_z`` (16 bits each)
     - sequencer
     - ray issue
     - job kind, table half, receive group, and the position of voxel 0 of
       the tile (``VOLUME_ORIGIN + 4 x VOXEL_STEP x tile`` per axis, modulo
       2^16)
   * - ``ray_valid[LANES-1:0]``, ``ray_ready[LANES-1:0]``, ``ray``
     - ray issue, lanes
     -
     - one ``tfm_ray_t``; the ray issue raises ``ray_valid`` only for the
       lowest-numbered lane that is ready, so ``ray_valid`` depends on
       ``ray_ready`` in the same cycle, and every rise of ``ray_valid``
       transfers at once
   * - ``time_valid``, ``time_ready``, ``time_value[15:0]``, ``time_tag``
     - lane
     - time writer
     - one result per lane; the writer takes one a cycle, lowest lane first
   * - ``lane_busy``, ``issue_busy``, ``writer_busy``
     - lane, ray issue, time writer
     - sequencer
     - a ray or job is held
   * - ``delay_half_ready[1:0]``, ``tx_half_ready[1:0]``
     - time writer
     - sequencer
     - pulse in the cycle of a half's last write at the macro pins (384
       receive, 256 transmit), so the half can be read from the next cycle
   * - ``solver_clear``
     - sequencer
     - ray issue, time writer
     - pulse at the start of a run and when an abort begins: clears the ray
       counts and ends the job in progress

Within a job the ray issue takes the voxels in order and, for each voxel, the
receivers (or transmits) in order. The lanes may finish rays out of order;
the tag carries the table address.

Gathers, accumulation and drain
-------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``load_start``
     - sequencer
     - gather loader
     - pulse: load the next gather into the banks; no bank write follows in
       the next two cycles
   * - ``volume_sync``
     - sequencer
     - gather loader
     - with ``load_start``: discard gathers until one with ``gather_tuser``
       on beat 0
   * - ``load_done``
     - gather loader
     - sequencer
     - pulse: the gather is in the banks (after an early ``gather_tlast``,
       after the zero fill)
   * - ``load_idle``
     - gather loader
     - sequencer
     - between gathers: no gather in flight and no discard in progress
   * - ``load_abort``
     - sequencer
     - gather loader
     - level: discard the rest of the gather in flight, then stop
   * - ``gather_error``
     - gather loader
     - sequencer
     - pulse: one gather error
   * - ``bank_we``, ``bank_address[8:0]``
     - gather loader
     - accumulation lanes
     - write of the same word of all six banks
   * - ``bank_sample_valid``, ``bank_sample[5:0][15:0]``
     - gather loader
     - accumulation lanes
     - one 16-bit sample for each bank (zero in a fill), valid with every
       beat taken and every fill write. Each lane keeps the last valid sample
       and writes ``{bank_sample, last sample}`` when ``bank_we`` is high
   * - ``acc_start``, ``acc_transmit[1:0]``, ``acc_delay_half``,
       ``acc_tx_half``, ``acc_psum_half``, ``acc_first``
     - sequencer
     - delay fetch
     - pulse: accumulate the gather of the last ``load_start`` into the
       partial sums; may come while that gather is still loading
   * - ``acc_bank_ready``
     - sequencer
     - delay fetch
     - level: no bank write of the gather is to come after this cycle; high
       in the cycle of ``load_done``, and while no load is in progress
   * - ``fetch_ending``
     - delay fetch
     - sequencer
     - pulse two cycles before the last lane request of the gather
   * - ``lane_valid``, ``lane_address[5:0][8:0]``, ``lane_fraction[5:0][6:0]``,
       ``lane_inside[5:0]``, and the voxel tag (``voxel[5:0]``, ``first``,
       ``last``, ``half``; ``last`` marks voxel 63)
     - delay fetch
     - lanes, adder tree
     - one voxel's six requests in one cycle, at most every third cycle
   * - ``oow_increment[2:0]``
     - delay fetch
     - sequencer
     - outside contributions in this cycle
   * - ``sample_valid``, ``sample[15:0]``
     - lane
     - adder tree
     - exactly ``LANE_LATENCY`` cycles after the request; 0 when outside
   * - ``acc_done``
     - adder tree
     - sequencer
     - pulse: the last partial-sum write of the gather is issued
   * - ``drain_start``, ``drain_half``
     - sequencer
     - voxel drain
     - pulse: send the 64 sums of a half as one packet
   * - ``drain_done``, ``drain_idle``
     - voxel drain
     - sequencer
     - pulse when the ``voxel_tlast`` beat is transferred; level between
       packets
   * - ``drain_read_valid``, ``drain_read_ready``, ``drain_read_address[7:0]``
     - voxel drain, adder tree
     -
     - a read of the partial-sum read port; granted in a cycle with no
       read-modify-write read
   * - ``drain_data_valid``, ``drain_data[31:0]``
     - adder tree
     - voxel drain
     - the registered read data, two cycles after the grant cycle, because
       the macro takes the address at the end of the grant cycle

Each bank is used through one port, which the loader and its lane share, so
the load of a gather and its accumulation follow each other. The hand-overs
between them are overlapped on both sides with fixed cycle relations.

After ``load_start`` in cycle ``t`` the loader takes beat 0 in cycle ``t + 1``
at the earliest and writes word 0 together with beat 1, so the first bank write
is in cycle ``t + 3`` or later. The last write of a gather (word 510, from
beat 511 or from the zero fill after an early ``gather_tlast``) is in the cycle
of ``load_done``.

The sequencer gives ``acc_start`` once the gather's ``load_start`` and the
previous gather's ``acc_done`` have passed and the delay and transmit halves
are ready. The delay fetch reads the three words of voxel 0 and then holds
voxel 1 until ``acc_bank_ready`` is high. With ``acc_start`` in cycle ``s``
and ``r`` the first cycle from ``s + 3`` on with ``acc_bank_ready`` high, the
lane request of voxel ``v`` is in cycle ``r + 3 + 3v``, and ``fetch_ending``
is high in cycle ``r + 190``. The sequencer gives the next ``load_start`` in
that cycle, unless the gather is the last of the volume, so the next gather's
first write is in cycle ``r + 193`` or later, after the request of voxel 63
in cycle ``r + 192``.

The first lane request of a gather therefore comes after its last bank write,
and the first bank write of a gather comes after the last lane request of the
gather before. Assertions in ``harpy_tfm`` check both rules in every cycle.
The loader asserts that no bank write follows a start within two cycles, and
the delay fetch that its last lane request comes exactly two cycles after
``fetch_ending``.

With the gather stream always valid, beat 0 of the next gather waits in the
loader's input buffer, and ``load_done`` follows ``load_start`` after 513
cycles. A gather then takes 190 + 513 = 703 cycles, and a tile 24 x 703 =
16,872 cycles, which is also the figure of the workload run of the top-level
testbench.

After a missing ``gather_tlast`` a ``load_start`` waits in the loader until
the discard has ended. An abort clears the sequencer's load in progress, so
``acc_bank_ready`` rises and a held accumulation runs to its end on the banks
as they are. Its partial sums are never drained, because the next run starts
with both halves empty.

Sign sums and weighting (revision ``cw``)
-----------------------------------------

Revision ``cw`` keeps every signal above and changes the cycle contracts of
the adder tree and the voxel drain as follows. It adds the weight unit
``tfm_coherence_weight``, instantiated as ``u_weight`` inside the drain, and
its root step ``tfm_weight_root_step``.

For a voxel with its lane request in cycle ``t`` (``t + 2`` is the request's
read cycle, since ``LANE_LATENCY`` is 3), the adder tree uses the partial-sum
ports as below. The first gather of a tile makes neither read and writes
both words.

.. list-table::
   :header-rows: 1

   * - cycle
     - port 1 (read)
     - port 0 (write)
   * - ``t + 2``
     - word 0 ``{half, voxel, 0}``
     -
   * - ``t + 3``
     - word 1 ``{half, voxel, 1}``
     -
   * - ``t + 4``
     - free for the drain
     - word 0, the sum ``A``
   * - ``t + 5``
     - word 0 of the next voxel, at the earliest
     - word 1, the sign sum ``S`` sign-extended from 9 bits

The sign of each lane's sample is taken in the cycle of ``sample_valid``, so
a zero sample (also an outside one) counts as zero. ``acc_done`` is high in
the cycle of the word 1 write of voxel 63, one cycle later than in the base.
The tree asserts that lane requests are at least three cycles apart, that
its two reads and its two writes never meet, and, as in the base, that no
write meets a read of the same address.

The drain reads two words a voxel, word 0 then word 1, with
``drain_read_address`` = ``{half, voxel[5:0], word}`` and the handshake of the
base. It keeps the returned words in a pair register, ``A`` (bits 23:0 of
word 0) and ``S`` (bits 8:0 of word 1), and offers the pair to the weight
unit. A voxel's word 0 read is made only while no earlier voxel is claimed,
that is, from the grant of its word 0 read until the unit takes its pair, so
the pair register is never written while it is full. The result goes from the
unit straight into the output register when that is free (``voxel_tvalid``
low, or ``voxel_tready`` high); the base's word buffer and its count of
voxels in flight are not used in this revision. The drain counts the results
that enter the output register and sets ``voxel_tlast`` on the 64th, since
the next voxel's reads are made while the unit works on the one before. The drain asserts that word 0
carries its sum in 24 bits and word 1 a sign-extended ``S``, that a drain
starts only with the unit idle and no pair held, that the pair register
is never written while full, and that the 64th result comes after all 128
reads with no pair held.

With the read port free, a voxel's word 0 is granted in the cycle after the
unit took the voxel before, and its pair is complete three cycles later.
While the next tile accumulates, the two reads take at most six cycles. Both
are less than the unit's 15 cycles, so the drain takes 15 cycles a voxel in
either case, and a packet takes about 970 cycles from ``drain_start``. The
voxel stream keeps the handshake and packets of the base.

.. list-table::
   :header-rows: 1

   * - ``tfm_coherence_weight`` port
     - direction
     - meaning
   * - ``core_clk``, ``core_rst_sync_n``
     - in
     - clock and reset of the core
   * - ``in_valid``, ``in_amplitude[23:0]``, ``in_sign_sum[8:0]``
     - in
     - one voxel's ``A`` and ``S``, two's complement, held until taken
   * - ``in_ready``
     - out
     - the unit takes the voxel in a cycle with ``in_valid`` and ``in_ready``
   * - ``out_valid``, ``out_amplitude[23:0]``
     - out
     - the weighted word, held until taken, in input order
   * - ``out_ready``
     - in
     - the result is taken in a cycle with ``out_valid`` and ``out_ready``
   * - ``idle``
     - out
     - no voxel in the unit

``in_ready`` is high when the unit is idle, or when it offers a result and
``out_ready`` is high. A voxel taken in cycle 0 gives ``out_valid`` from
cycle 15 on, and a result is offered until taken; with ``out_ready`` high
throughout, voxels go in and results come out every 15 cycles. The unit
squares ``|S|`` in cycle 0, forms ``u`` in cycles 1 to 3 by subtracting the
two parts of ``25,891 * q`` from 536,879,103, takes the square root of ``u *
65,536`` in cycles 4 to 11 with one ``tfm_weight_root_step`` of width 15, and
forms ``A * 65,536 + 32,768 - A * r`` in cycles 12 to 14, as the
specification's section on sign coherence weighting gives. The product of
the shared multiplier is registered, and the multiplier squares the offered
``S`` in every cycle in which the unit is idle or offers its result, so that
the square is ready in cycle 1. That choice follows the state alone and not
``in_ready``, which would bring the ``voxel_tready`` input into the
multiplier's path. ``out_valid`` is a function of the unit's state alone, and
``in_ready`` of the state and ``out_ready``, never of ``in_valid``. A core
reset leaves the unit idle with ``out_valid`` low. The unit holds ``A``, the
product, the accumulator (``u`` through the root steps), the root with the
square ``q`` before it, the remainder and a one-hot step register. It
asserts that ``S`` lies between -144 and +144, that no voxel is taken in
cycles 1 to 14, that the step register is one-hot or clear, that ``u`` is at
most 65,536, that the remainder of root steps 1 to 7 fits 15 bits, and that
the result fits 24 bits.

``tfm_weight_root_step`` has the parameter ``WIDTH`` and takes the
remainder ``R`` and partial root ``p`` of ``WIDTH`` bits and four radicand
bits, and gives two root bits and the next remainder of ``WIDTH + 2`` bits.
It holds for ``R`` at most ``2p`` and ``p`` below ``2^(WIDTH-1)``, or equal
to it only with ``R = 0``, which the restoring method keeps; its trial values
then take ``WIDTH + 3`` bits, and it forms them in ``WIDTH + 4``. With leading zeros on its inputs it gives the
result of a narrower step.

Revision ``cw100``
------------------

Revision ``cw100`` keeps every signal above and changes only these cycle
contracts (specification, Speed grade cw100). Cycle ``t`` is the cycle of a
lane request.

.. list-table::
   :header-rows: 1

   * - contract
     - 80 MHz revisions
     - ``cw100``
   * - ``LANE_LATENCY``, lane request to ``sample_valid``
     - 3
     - 4
   * - partial-sum reads of words 0 and 1
     - ``t + 2``, ``t + 3``
     - ``t + 4``, ``t + 5``
   * - partial-sum writes of words 0 and 1
     - ``t + 4``, ``t + 5``, data from the tree's sum
     - ``t + 7``, ``t + 8``, data from a write register
   * - ``acc_done``
     - with the word 1 write of voxel 63
     - the same, three cycles later
   * - ``oow_increment``
     - in the cycle of the request
     - in ``t + 1``
   * - transmit-table read of voxel ``v``
     - with pair 0 of voxel ``v``
     - voxel 0 at ``acc_start``, voxel ``v + 1`` with pair 1 of voxel ``v``
   * - weight unit, take to result
     - 15 cycles
     - 19 cycles

The lane requests, the bank reads and ``fetch_ending`` keep their cycles
once the banks are ready, since the delay fetch reads voxel 1's first word in
the cycle in which they become ready. When the banks are ready already at
``acc_start``, the requests come one or two cycles later than in ``cw``.

Memory wrappers
---------------

``tfm_sram_512x32`` and ``tfm_sram_256x32`` have parameters none, and the
ports ``clk``, ``scan_mode``, ``p0_enable``, ``p0_write``, ``p0_mask[3:0]``,
``p0_address``, ``p0_wdata[31:0]``, ``p0_rdata[31:0]``, ``p1_enable``,
``p1_address``, ``p1_rdata[31:0]``, with 9 or 8 address bits. The macro
instance inside is ``u_sram``. A read with the enable and address set up
before rising edge ``k`` has its data on ``rdata`` after the falling edge in
cycle ``k``; the caller captures it at edge ``k + 1`` in a register with no
logic in front. Chip selects are inactive while ``scan_mode`` is 1.

Other wrappers
--------------

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - function
   * - ``tfm_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - the kit's ``sdlclkp``; ``test_enable`` is ``scan_en``
   * - ``tfm_sync``
     - parameter ``RESET_VALUE``; ``clk``, ``rst_n``, ``d``, ``q``
     - two-flop synchronizer of one bit
   * - ``tfm_reset_sync``
     - ``clk``, ``rst_n``, ``scan_mode``, ``rst_sync_n``
     - asynchronous assertion, release after two flops; in scan mode the
       output is ``rst_n``
