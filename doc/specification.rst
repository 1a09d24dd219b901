Harpy-TFM specification
=======================

Harpy-TFM forms a total-focusing-method (TFM) image of a steel volume behind a
wedge. A 6x6 matrix probe on the wedge fires four sparse transmit elements in
turn, and every receive element records an A-scan of 512 samples at 40 MS/s
(50 MS/s beside ``cw100``).
For every voxel the block sums the 144 transmit-receive A-scans at the focal
delay, which is the transmit element's one-way time to the voxel plus the
receive element's one-way time. The one-way times are computed in hardware by
bisection on Snell's condition at the planar wedge-to-steel interface.

The block is one flat level, ``harpy_tfm``, in the sky130 high-density library
(sky130hd) with nine single-port-plus-read-port SRAM macros of the kit. It runs
at 80 MHz on ``core_clk`` (100 MHz in ``cw100``) and takes its control on a 50 MHz AHB-Lite port on
``fabric_clk``. It sits between the acquisition front end, which delivers
gathers on a 96-bit AXI4-Stream, and the DRAM writer, which takes voxels on a
32-bit AXI4-Stream.

The ports, the register map and the behaviour at the ports are given in the
Harpy-TFM interface specification. This document gives the function, the
arithmetic, the units, the memories, the clocking and resets, test and the
floorplan.

Four revisions are delivered in one outline: ``base``; ``cw``, which adds
sign coherence weighting at the output; ``m1``, the base with an
interrupt for gather errors, made in metal on the base's layout (section
"Metal changes"); and ``cw100``, revision ``cw`` at 100 MHz (section "Speed
grade cw100"). All have the same pins, macros and power grid, and ``base``,
``cw`` and ``cw100`` carry spare cells for later changes in metal.

Processing order
----------------

The volume is cut into tiles of 4 x 4 x 4 = 64 voxels. One START images a
whole volume of ``TILES_X x TILES_Y x TILES_Z`` tiles, taken with x fastest,
then y, then z. For each tile the front end delivers 24 gathers. Gather
``q = 4 g + t`` holds receive group ``g`` (0 to 5, outer) and transmit ``t``
(0 to 3, inner). A gather is 512 beats of 96 bits, and beat ``n`` holds sample
``n`` of each of the six receivers of the group.

Three activities overlap:

* the solver computes one-way times into two tables, one receive group ahead
  of the accumulation, and the transmit times of the next tile in between;
* gather loading and accumulation alternate: a gather is written into the six
  gather banks, then every voxel of the tile is accumulated from it;
* the voxel drain sends the finished partial sums of the previous tile.

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - work per tile
     - cycles per tile
   * - solver
     - 40 rays per voxel (36 receive, 4 transmit) x 64 voxels = 2,560 rays,
       14 loop passes a ray, one pass a cycle in each lane
     - 35,840 / lanes
   * - gather load
     - 24 gathers x 512 beats, one beat a cycle
     - 12,288
   * - accumulation
     - 24 gathers x 64 voxels x 3 cycles (three delay-table words a voxel)
     - 4,608
   * - tile period
     - the larger of the solver and of load plus accumulation
     - 16,896 at three lanes (11,947 for the solver)

The lane count ``SOLVER_LANES`` is 3. It was chosen from the first synthesis
at two lanes (27,543 cells, 7,122 for one lane) as the count that brings the
total nearest 36,000 cells, so the gather path and not the solver sets the
tile period. The derivation is kept with the first synthesis's run record.

Each bank is used through one port, so the load of a gather and its
accumulation follow each other, but the hand-overs between gathers overlap. A
gather's 511 word writes take 511 cycles with the stream always valid. Its 64
lane requests follow three cycles apart, the first three cycles after the
last write, and the three delay-table reads of voxel 0 are made during the
load. The next load starts two cycles before the last lane request and writes
its first word one cycle after it. A gather therefore takes 703 cycles, and a
tile 24 x 703 = 16,872 cycles. The gather stream is stalled for 191 cycles
after each gather.

The solver jobs of a tile are taken in a fixed order, the transmit job of
tile ``n`` followed by the six receive jobs of tile ``n``. At three lanes the
solver finishes a receive group in 1,792 cycles, against 2,812 for the four
gathers that use it, so it waits for free table halves and never delays the
accumulation once the first group of the volume is ready.

The throughput figure is the steady-state number of cycles between two tile
completions (two ``voxel_tlast`` beats) with the gather stream always valid and
the voxel stream always ready. Its limit is 1.01 times the larger of
35,840 / lanes and 16,896, which is 17,065 cycles at three lanes.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - unit
   * - positions, pitches, voxel step
     - 16-bit two's complement, arithmetic modulo 2^16
     - one length unit (LU), chosen by software; 1/32 mm is typical
   * - velocity ratio ``K``
     - unsigned 0.16 fraction
     - (wedge velocity / steel velocity) squared, below 1
   * - slowness ``W1`` (wedge), ``W2`` (steel)
     - unsigned 0.16 fraction
     - sample periods per LU
   * - one-way and two-way times
     - unsigned, 7 fraction bits (16 bits one-way, 17 bits two-way)
     - sample periods of the front end, 25 ns at 40 MS/s (20 ns at 50 MS/s
       beside ``cw100``)
   * - samples
     - 16-bit two's complement
     - ADC codes
   * - partial sums
     - 32-bit two's complement, modulo 2^32
     - ADC codes

A one-way time of 0xFFFF is saturated and marks a ray outside every window.
Slowness must be below one sample period per LU, so the LU must be shorter
than the distance sound travels in one sample period in the slower medium.

Geometry
--------

The interface is the plane z = 0. The wedge lies at z < 0 and the steel at
z > 0. Element ``e`` (0 to 63, of which 0 to 35 exist) has column
``i = e mod 6`` and row ``j = e div 6``, and its position is::

    E = PROBE_ORIGIN + i * PITCH_COL + j * PITCH_ROW        (each axis modulo 2^16)

Receive group ``g`` is row ``g`` of the probe, so receiver ``r`` of group ``g``
is element ``6 g + r``. The transmit elements are the four indices in
``TX_ELEMENTS``. Tile ``(x, y, z)`` and voxel ``v = {c[1:0], b[1:0], a[1:0]}``
within it lie at::

    V = VOLUME_ORIGIN + (4 x + a, 4 y + b, 4 z + c) * VOXEL_STEP   (per axis, modulo 2^16)

Ray arithmetic
--------------

Each ray joins one element ``E`` and one voxel ``V``. The arithmetic below is
exact: every result is the integer that the formula gives, ``>>`` is a
logical right shift of a non-negative value and ``sat`` limits to 0xFFFF. The
reference model implements it line for line.

Ray setup (ray issue)::

    dx = Vx - Ex,  dy = Vy - Ey                     17-bit signed
    h  = Ez < 0 ? -Ez : 0                           16-bit unsigned, wedge height
    d  = Vz > 0 ?  Vz : 0                           16-bit unsigned, steel depth
    D2 = dx*dx + dy*dy,  H2 = h*h,  P2 = d*d
    m  = D2 | H2 | P2
    e  = the least even number with (m >> e) < 2^16          0 to 18
    D2n = D2 >> e,  H2n = H2 >> e,  P2n = P2 >> e            16 bits each
    hs  = e / 2                                              0 to 9

The crossing point lies on the segment between the projections of ``E`` and
``V`` on the interface, at fraction ``s`` of the horizontal distance. Snell's
condition, squared and divided by the squared horizontal distance, is::

    s^2 ((1-s)^2 D2 + P2) = K (1-s)^2 (s^2 D2 + H2)

The left side minus the right side rises with ``s``, so bisection on its sign
finds the crossing. With ``s`` and ``t = 1 - s`` as 16-bit fractions, one
evaluation at ``s`` is::

    t  = 65536 - s
    S2 = (s * s) >> 16,     T2 = (t * t) >> 16                   multiply 1
    SD = (S2 * D2n) >> 16,  TD = (T2 * D2n) >> 16,  TK = (T2 * K) >> 16   multiply 2
    A  = TD + P2n,          B  = SD + H2n                        17 bits
    L  = S2 * A,            R  = TK * B                          multiply 3, 33 bits
    below = L < R

Bisection (solver lane)::

    lo = 0, hi = 65536
    repeat 12 times:
        s = (lo + hi) >> 1
        evaluate at s
        if below: lo = s  else: hi = s
    s = (lo + hi) >> 1
    evaluate at s, keep A and B

One-way time (the lane's time unit)::

    r1 = isqrt(B << 14),  r2 = isqrt(A << 14)       floor square roots, 16 bits
    t1 = ((r1 * W1) << hs) >> 16
    t2 = ((r2 * W2) << hs) >> 16
    time = sat(t1 + t2)                             0xFFFF when t1 + t2 >= 0xFFFF

``r1`` is the wedge path length and ``r2`` the steel path length, both in LU
times 2^(7 - hs). The time is stationary at the crossing point, so the error of
the 12-step bisection enters the time only to second order. The larger error
comes from truncating the normalized squares. Against a floating-point Fermat
solution (LU 1/32 mm, wedge 2.33 mm/us, steel 5.9 or 3.24 mm/us, probe 3 to
20 mm above the interface, voxels 1 to 50 mm deep and up to 30 mm to the side
in any direction) the time is at most 0.393 samples early at 40 MS/s and 0.489
samples early at 50 MS/s (run A3), 0.04 to 0.07 samples early on average at
40 MS/s. The worst cases lie at ``hs = 3``. The time is late by at most 0.007 samples,
which comes from rounding the slowness to its register.

Focal delay and interpolation
-----------------------------

For receiver ``r`` of gather ``q = 4 g + t`` and voxel ``v``, with the
transmit time ``Ttx`` of transmit ``t`` to ``v`` and the receive time ``Trx`` of
element ``6 g + r`` to ``v``::

    outside = (Ttx == 0xFFFF) or (Trx == 0xFFFF)
    pos     = Ttx + Trx - 128 * WINDOW_START        signed
    outside = outside or pos < 0 or (pos >> 7) > 510
    i = pos >> 7,  f = pos & 127
    y = outside ? 0 : s[i] + (((s[i+1] - s[i]) * f) >>> 7)

``>>>`` is an arithmetic shift (rounding towards minus infinity), and ``y``
always lies between ``s[i]`` and ``s[i+1]``. Each outside contribution is
counted in ``OOW_COUNT``. The sum over the six receivers is added to the
voxel's partial sum, which the first gather of the tile (``q = 0``) writes
without reading. After gather 23 the partial sum is the voxel's output word.

Sign coherence weighting (revision ``cw``)
------------------------------------------

Revision ``cw`` weights each voxel by the agreement of the signs of its 144
contributions. A voxel whose contributions all have the same sign keeps its
sum, and one whose signs cancel is set to zero. The base revision leaves word
1 of each partial-sum entry unused, so the revision needs no new memory and
no new pin. The arithmetic below is exact, and the reference model follows
it bit for bit.

The sign of a contribution ``y`` is +1 for ``y > 0``, -1 for ``y < 0`` and 0
for ``y = 0``. An outside contribution has ``y = 0`` and so a sign of 0. For
each voxel and gather the adder tree adds the signs of the six receivers (-6
to +6) into the voxel's sign sum ``S``, in the same read-modify-write as the
amplitude sum ``A``. The first gather of the tile writes its sign sum without
reading. After gather 23, ``S`` lies between -144 and +144, which takes 9
bits. The mean sign is ``S / 144``, taken over all 144 contributions, outside
ones included: an outside contribution counts as a sign of 0 and lowers the
weight, as a zero sample does. Word 1 of the entry holds ``S`` in bits 8:0 and its sign extension in
bits 31:9.

The drain reads both words of a voxel and computes, in unsigned integers
unless marked::

    q   = S * S                               0 to 20,736
    m   = (q * 25,891) >> 13                  (S / 144)^2, 0.16, 0 to 65,536
    u   = 65,536 - m                          1 - (S / 144)^2, 0.16
    r   = floor(sqrt(u * 65,536))             sqrt(1 - (S / 144)^2), 0.16, 0 to 65,536
    w   = 65,536 - r                          the weight, 1.16, 0 to 65,536
    out = (A * w + 32,768) >>> 16             signed, rounded half up

The constant 25,891 / 8,192 stands for 256 / 81 = 65,536 / 20,736, and is the
smallest numerator for which ``|S| = 144`` gives ``m = 65,536`` exactly. At the
ends the weight is exact: equal signs on all 144 contributions give ``w =
65,536`` and ``out = A``, and ``S = 0`` gives ``u = 65,536``, ``r = 65,536``,
``w = 0`` and ``out = 0``. Because ``w`` never exceeds one, ``out`` always lies
between ``A`` and 0, so it needs no saturation. ``A`` itself never exceeds
144 x 32,768 = 4,718,592 in magnitude, since every contribution lies between
two samples, so its low 24 bits carry it whole and the product takes at most
41 bits. The voxel word is ``out`` as a 32-bit two's complement number.

The weight unit takes one voxel at a time. The drain offers it at most one
voxel every six cycles while the next tile accumulates (two reads a voxel in
one read cycle of three), and the tile period leaves the drain of 64 voxels
more than 16,000 cycles, so the unit is sequential. One multiplier and one
subtractor serve the square, the constant product and the final product, and
the square root has its own root step of two trial subtractions. The
multiplier's product is registered (``P``), so that a multiply and the
subtraction that uses it fall in consecutive cycles. The unit takes 15
cycles a voxel:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
     - multiplier (signed 24 bits by unsigned 9 bits) into ``P``
     - subtractor (41 bits) into ``acc``
   * - 0 (the cycle in which the unit takes ``A`` and ``S``)
     - square
     - ``|S| * |S|`` = ``q``
     -
   * - 1
     - constant product, low part; ``q`` kept in the root register
     - ``25,891 * q[8:0]``
     -
   * - 2
     - constant product, high part
     - ``25,891 * q[14:9]``
     - ``acc = 536,879,103 - P``
   * - 3
     - complement
     -
     - ``acc = acc - P * 512``; then ``u = acc[29:13]``
   * - 4 to 11
     - square root, step ``k`` = 1 to 8
     -
     - idle, ``acc`` holds ``u``
   * - 12
     - final product, low part
     - ``A * r[8:0]``
     -
   * - 13
     - final product, high part
     - ``A * r[16:9]``
     - ``acc = A * 65,536 + 32,768 - P``
   * - 14
     - final product, sum
     -
     - ``acc = acc - P * 512``
   * - 15
     - result, ``out = acc[39:16]``; the next voxel's cycle 0
     -
     -

The constant product and the complement are one subtraction: with ``x = q *
25,891``, ``(2^29 + 8,191 - x) >> 13`` equals ``65,536 - (x >> 13)`` for every
``x`` (write ``x = 8,192 a + b`` with ``0 <= b < 8,192``; the left side is
``65,536 - a``), so ``u`` follows without forming ``m``. The value is never
negative, since ``x`` is at most 20,736 x 25,891 = 2^29 + 4,864. Splitting a
product into a low part of 9 bits and a high part weighted 512 changes no
bit, since the parts add exactly. The square root is the restoring method of
two result bits a step on the radicand ``u * 65,536``: its top bit pair
holds only ``u[16]`` and leaves no remainder, so step 1 starts from the
partial root ``u[16]`` (``acc[29]``) and a remainder of 0. Steps 1 to 4 take
the bits of ``u[15:0]`` from ``acc``, four a step, and steps 5 to 8 take
zeros, so ``acc`` must hold ``u`` unchanged until step 4. One root step of the
widest case (a 15-bit remainder and partial root) serves all eight steps, the
narrower ones with leading zeros. Its second trial value needs 18 bits (for
example 262,080 in step 8 at ``S = 2``). The final product is ``A * w + 32,768`` formed as ``A *
65,536 + 32,768 - A * r``, so ``w`` itself is never formed. Each step equals
the formulas above bit for bit.

The unit has a valid and ready handshake on each side. In cycle 15 it
offers its result, and it is ready for a voxel when it is idle or when that
result is taken in the same cycle; that cycle is then the next voxel's cycle
0, so back-to-back voxels take 15 cycles each. Its result waits in the accumulator until the
drain's output register is free (``voxel_tvalid`` low, or high with
``voxel_tready``); a stalled writer therefore stops the unit, and the unit
stops the drain's reads, and nothing is dropped or repeated.

The drain reads a voxel's two words into a pair register (``A``, 24 bits,
and ``S``, 9 bits) while the unit works on the voxel before, and reads the
next voxel's word 0 only once the unit has taken the pair. A voxel therefore
waits for the unit and never for the read port: the two reads take at most
six cycles under accumulation, against the unit's 15. The output register
takes each result from the unit; the base's four-entry word buffer is not
needed and is left out. The read-modify-write takes two of the three
read-port cycles of each voxel (word 0, then word 1) and writes each word two
cycles after its own read.

The drain takes 64 x 15 = 960 cycles a tile plus the first voxel's reads and
the output register, about 970 cycles, 6% of the tile period of 16,872
cycles, whether or not the next tile accumulates meanwhile. The tile rate is
that of the base revision, and the next tile but one, which waits for the
drain before it writes the same half, never waits. The unit adds latency to
the drain and none to the accumulation.

The sign-sum logic sits with the adder tree beside the partial sums, and the
weight unit with the voxel drain between the partial sums' read port and the
voxel pins on the east edge. The floorplan section gives the room for both.

An abort or a core reset in mid-tile leaves words 0 and 1 of the half in use
as they are. A drain that has started finishes its packet, the voxel in the
unit and the one in the pair register included, as in the base revision; a
core reset clears the unit's state and the drain's with the rest of the
core, and the unit starts idle. The half's words are never drained, and the
first gather of the next tile in that half writes both words without reading
them.

Units
-----

One module per file. The floorplan scripts find the macros by these instance
paths.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - domain
     - function
   * - top
     - ``harpy_tfm``
     - both
     - instances, scan ports, no logic
   * - register file
     - ``tfm_regs``
     - fabric
     - AHB-Lite slave, configuration, status, interrupt, run handshake
   * - crossings
     - ``tfm_cdc``
     - both
     - run request and acknowledge synchronizers, core reset seen by the
       fabric, configuration and counter capture
   * - tile sequencer
     - ``tfm_sequencer``
     - core
     - run state, tile, group and transmit order, table and buffer hand-over,
       abort, counters
   * - ray issue
     - ``tfm_ray_issue``
     - core
     - element and voxel positions and ray setup for each ray of a job
   * - solver lane (``SOLVER_LANES`` copies)
     - ``tfm_solver_lane``
     - core
     - six-slot bisection loop, one-entry input register, time unit
   * - time writer
     - ``tfm_time_writer``
     - core
     - writes each 16-bit time into its half word of the delay or transmit
       table, counts the rays of each table half
   * - gather loader
     - ``tfm_gather_load``
     - core
     - AXI4-Stream slave, neighbour pairs, bank writes, gather errors, volume
       start
   * - delay fetch
     - ``tfm_delay_fetch``
     - core
     - reads both tables, forms each lane's sample address and fraction
   * - accumulation lane (six copies)
     - ``tfm_accum_lane``
     - core
     - owns its bank's port 0, reads the sample pair, interpolates
   * - adder tree
     - ``tfm_adder_tree``
     - core
     - sums the six lanes, read-modify-writes the partial sums, arbitrates the
       partial-sum read port
   * - voxel drain
     - ``tfm_voxel_drain``
     - core
     - AXI4-Stream master; in ``cw`` also the coherence scaling
   * - wrappers
     - ``tfm_sram_512x32``, ``tfm_sram_256x32``, ``tfm_clock_gate``,
       ``tfm_sync``, ``tfm_reset_sync``
     -
     - the only modules that instantiate kit cells or macros

Solver lane
~~~~~~~~~~~

A lane holds exactly six rays. Its loop has six pipeline stages, and each ray
comes back to its slot six cycles after its last pass: two stages for each of
the three dependent multiplies, with the shift, the additions, the compare and
the update of ``lo`` and ``hi`` inside them. A deeper loop with as many
slots would finish rays at the same rate, since each slot comes round once
a loop and a ray takes 14 turns of its slot whatever the depth; it costs a
slot's registers, which is why ``cw100`` keeps six (section "Speed grade
cw100").

A ray holds its slot for 14 passes: load, twelve bisection steps and the
hand-over of ``A``, ``B`` and ``hs`` to the lane's time unit. A slot that
hands over its ray is loaded again in its next pass, not in the same one. The time unit
(two square roots and two scalings) takes its ray from a one-entry input
register. Without that register a slot could hand over only on its own turn
of the loop, and since 14 is not a multiple of 6, hand-overs 14 cycles apart
would reach only three of the six slots, giving 15 cycles a ray. With it, each
lane finishes one ray every 14 cycles.

Rays and tables
~~~~~~~~~~~~~~~

The solver runs jobs in a fixed order: the transmit job of tile ``n`` (four
transmit elements times 64 voxels, into transmit-table half ``n mod 2``),
then the receive jobs of groups 0 to 5 of tile ``n`` (six receivers times 64
voxels, into delay-table half ``g mod 2``). A job starts when its table half
is free: a delay half is freed when the four gathers of the group that last
used it have been accumulated, and a transmit half when the tile that last
used it has been accumulated. The ray issue streams rays across job
boundaries without a gap, and the time writer counts the rays written into
each half (384 for a receive half, 256 for a transmit half) to mark it ready.

Gather loading and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gather loader registers the 96-bit beat at the west edge and splits it
into six 16-bit streams. On beat ``n`` (1 to 511) it writes word ``n - 1`` of
every bank, ``{sample n, sample n-1}``, so one bank read returns the two
neighbour samples of the interpolation. Word 511 is never written or read.

For one gather the delay fetch steps the 64 voxels, three cycles a voxel: in
cycle ``p`` (0 to 2) it reads delay word ``{half, v, p}``, which holds the
receive times of receivers ``2p`` and ``2p+1``, and once a voxel the transmit
word. When the three words of a voxel are in, it forms the six sample
addresses and fractions and issues them to the six accumulation lanes in one
cycle, so every bank is read once every three cycles. The adder tree adds the
six interpolated samples and read-modify-writes the voxel's partial sum. Only the interpolated sample (16
bits) travels from a lane to the adder tree.

Voxel drain
~~~~~~~~~~~

After the last gather of a tile has been accumulated, the drain reads the 64
partial sums of that tile's half in voxel order and sends them as one packet,
``voxel_tlast`` on voxel 63. The drain reads on the partial-sum read port in
the cycles that the read-modify-write leaves free, so it never delays the
accumulation. The next tile but one waits for the drain before it writes the
same half.

Memories
--------

Nine macros, all ``sky130_sram_*_1rw1r_*`` from the kit. Port 0 is read-write
with a byte mask and port 1 is read-only. Inputs are sampled on the rising
edge and read data appears after the falling edge, so a read leaves half a
cycle to the capturing register, which is placed next to the macro with no
logic in between. Each wrapper holds its chip selects inactive while
``scan_mode`` is 1.

.. list-table::
   :header-rows: 1

   * - memory
     - instance
     - macro
     - word map
     - ports
   * - gather banks 0 to 5
     - ``u_bank_0`` to ``u_bank_5``, macro ``u_sram`` inside
     - 2 KB, 32 x 512
     - word ``i`` = ``{sample i+1, sample i}`` of receiver ``r``
     - port 0 only (the loader writes, the lane reads), port 1 tied off
   * - delay table
     - ``u_delay_table``
     - 2 KB, 32 x 512
     - address ``{half, voxel[5:0], pair[1:0]}``, bits 15:0 receiver
       ``2 pair``, bits 31:16 receiver ``2 pair + 1``, pair 3 unused
     - port 0 time writer (half-word writes), port 1 delay fetch
   * - transmit table
     - ``u_tx_table``
     - 1 KB, 32 x 256
     - address ``{half, voxel[5:0], pair}``, bits 15:0 transmit ``2 pair``,
       bits 31:16 transmit ``2 pair + 1``
     - port 0 time writer, port 1 delay fetch
   * - partial sums
     - ``u_psum``
     - 1 KB, 32 x 256
     - address ``{half, voxel[5:0], word}``, word 0 the sum, word 1 the sign
       count (``cw`` only)
     - port 1 reads (adder tree and drain), port 0 writes (adder tree)

Requests that meet on one memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cycles in the table are those of the 80 MHz revisions. In ``cw100`` the
adder tree reads and writes the partial sums three cycles later (section
"Speed grade cw100"), and every outcome below holds as written.

.. list-table::
   :header-rows: 1

   * - memory
     - requests
     - outcome
   * - gather bank
     - loader write and lane read
     - never in one cycle: a gather is accumulated only after it has been
       loaded, and the next load starts after the last read
   * - delay table, transmit table
     - time writer on one half, delay fetch on the other
     - never the same half: a half is written only after it was freed and
       read only after it was marked ready
   * - delay table, transmit table
     - two lanes finish a ray in the same cycle
     - the time writer takes one a cycle, lane 0 first, and the other lane
       holds its result
   * - partial sums
     - read-modify-write read and drain read in one cycle
     - the read-modify-write wins and the drain reads in a later cycle
   * - partial sums
     - read-modify-write write and drain read of the same address
     - never: the drain reads the other half
   * - partial sums
     - read and write of one address in one cycle
     - never: a voxel is written two cycles after its read, and the next
       voxel's read is three cycles after the last
   * - partial sums (``cw``)
     - read and write of one address in one cycle, with words 0 and 1 of
       voxel ``v`` read in cycles ``t`` and ``t+1`` and written in ``t+2``
       and ``t+3``
     - never: in cycle ``t+3`` the word-1 write of voxel ``v`` meets at most
       the word-0 read of voxel ``v+1``, another address, because voxels are
       issued at least three cycles apart
   * - partial sums (``cw``)
     - read-modify-write reads and drain read in one cycle
     - the read-modify-write takes cycles ``t`` and ``t+1``, and the drain
       reads in cycle ``t+2`` or later

The RTL asserts these cases: the memory wrappers at the macro pins, the
accumulation lanes against the load and the adder tree on its arbitration.
The time writer's lane order is not asserted. The top-level testbench checks
the outcome at the ports.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional mode
     - shift mode
   * - ``core_clk``
     - ``core_clk``
     - 12.5 ns (10 ns in ``cw100``), all core units and all nine macros
     - 40 ns
   * - ``fabric_clk``
     - ``fabric_clk``
     - 20 ns, asynchronous to ``core_clk``, register file and its crossings
     - 40 ns

``fabric_rst_n`` is the AHB-Lite HRESETn. The system asserts it
asynchronously and releases it synchronously to ``fabric_clk``, so the
register file uses it directly and its release is timed at the port (recovery
and removal). ``core_rst_n`` is also the AXI4-Stream reset of the front end
and the DRAM writer. It is asserted asynchronously and released through a
two-flop reset synchronizer in the core domain.

No flop is reset by the other domain's reset. Between the domains only single
bits cross, each through a two-flop synchronizer and each a level whose
change has one meaning (the run handshake below). A reset of one domain
drives its outgoing levels to their idle values, which the other domain reads
as an abort or a lost run. The fabric also synchronizes ``core_rst_n`` itself
(both edges) to learn that the core is in reset. The configuration and the
counters cross as held data, qualified by the handshake.

Run handshake
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``run_req``
     - fabric to core
     - 1 while a run is wanted; set by START, cleared by abort, by the end of
       the run, by a fabric reset and by a core reset seen by the fabric
   * - ``run_ack``
     - core to fabric
     - 1 from the core taking the request until it is idle again with
       ``run_req`` low
   * - ``run_fin``
     - core to fabric
     - 1 while the core holds a finished run and its counters
   * - core reset seen
     - ``core_rst_n`` to fabric
     - the core domain is in reset

Core states: IDLE (ack 0), RUN (ack 1), ABORTING (ack 1), FIN (ack 1, fin 1).
IDLE takes ``run_req`` high, copies the configuration and enters RUN. RUN
enters FIN when the last voxel of the volume has been sent, and ABORTING when
``run_req`` falls. ABORTING returns to IDLE at the clean point. FIN returns to
IDLE when ``run_req`` falls. The fabric states and the register behaviour are
in the interface specification.

Only one bit changes at each step, a new run is only ever a rising
``run_req`` seen in IDLE, and a reset only ever drives a level low, so a reset
of either domain alone never starts a run.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 160 ns (8 ``fabric_clk`` periods,
12.8 ``core_clk`` periods) with both clocks running. For ``core_rst_n`` this
covers the fabric seeing the reset (up to three fabric periods) and clearing
``run_req`` (one more) before the core's synchronizers leave reset. For
``fabric_rst_n`` it covers the core taking a ``run_req`` pulse that was in
flight (up to four core periods) and raising ``run_ack`` before the fabric's
synchronizers leave reset.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - behaviour
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - scan chains shift; resets come straight from the ports, the reset
       synchronizer is bypassed, SRAM chip selects are inactive and clock
       gates are open
   * - capture
     - 1
     - 0
     - the flops take their functional inputs for one or more test clocks;
       resets come from the ports and SRAM chip selects are inactive, as in
       shift mode. Capture is not a timed mode of the sign-off.

Design for test
---------------

Every flop of the design is a mux-scan flop in a chain of one clock domain and
one edge; the spare flops (section "Spare cells") are plain flops outside the
chains.
Clock gates are the kit's ``sdlclkp`` behind ``tfm_clock_gate``, with the test
enable on ``scan_en``. The chains are stitched by location after the first
global placement, none longer than about 600 flops and none ending on a
synchronizer's first stage. The top declares ``SCAN_CHAINS`` chain inputs
``scan_in`` and outputs ``scan_out``; the RTL ties the outputs low and the
flow connects them.

Layout of a change after a release
----------------------------------

A change of the RTL that stays inside one unit's next-state logic is laid
out on each revision's released routed database, not from a new placement.
The release's layouts are built again from its commit, in a folder of their
own, and the logic in front of the unit's registers is taken from the new
netlist: every combinational cell in the fan-in of their data and enable
pins, back to registers, ports and macro outputs. The released cells that
served only those registers are removed, the new ones are placed in the room
that these and the fill leave (in the base spread by the global placer, every
released cell held), their nets are routed, and the ECO stage's routed repair
follows. A register that the new netlist clocks from another source takes
the leaf of the nearest register so clocked whose arrival lies within 0.25 ns
of its own released arrival. The registers, scan chains, clock and reset trees,
spare cells and every other cell stay where they are. Revision ``m1`` keeps
its change in metal, on the changed base.

The gather loader's change after release 1.5 (interface specification,
Abort) is laid out so on ``base``, ``cw`` and ``cw100``, from the layouts of
release 1.5, commit 937530a.

Metal changes
-------------

A change after the base layers are fixed is made in metal alone: spare cells
that every layout carries are wired into the logic, and tie cells change the
output they drive. No cell is added, removed, moved or resized, fill
included.

Revision field
~~~~~~~~~~~~~~

``ID`` bits 7:0 are the revision field: bits 7:4 the change step and bits
3:0 the revision. The change step counts the changes of function made to a
revision after its first release, in metal or in its RTL, and is 0 for a
revision as first laid out. Step 1 of every revision is the gather-error
interrupt, so firmware takes bits 7:4 not equal to 0 to mean that
``IRQ_STATUS`` and ``IRQ_ENABLE`` have bit 3. ``tfm_id_strap`` makes each
bit from a tie cell of its own (``sky130_fd_sc_hd__conb_1``), from its high
output for a 1 and its low output for a 0. Synthesis and layout keep the
eight cells, and the read logic takes each bit as a signal, so a metal change
moves a bit by moving its wire from one output of the cell to the other.

.. list-table::
   :header-rows: 1

   * - revision
     - ``ID``
     - change step, revision
   * - ``base``
     - 0x48544D01
     - 0, 1
   * - ``cw``
     - 0x48544D12 (0x48544D02 in release 1.2)
     - 1, 2 (the interrupt in the RTL, laid out again)
   * - ``m1``
     - 0x48544D11
     - 1, 1 (the base's layers)

Revision m1
~~~~~~~~~~~

Revision ``m1`` is the base with one change of function: an interrupt for a
run that completed with gather errors, so that firmware learns of a corrupted
acquisition before it uses the volume. ``IRQ_STATUS`` bit 3 ``GATHER_ERROR``
is set when the register file copies the counters on entering DONE_WAIT and
the copied ``GATHER_ERRORS`` is not zero; ``IRQ_ENABLE`` bit 3 enables it
into ``irq``; ``ID`` reads 0x48544D11. The register behaviour is in the
interface specification (Register map, Interrupt for gather errors). The
change is made on the base's routed database from the spare cells nearest
the register file and from the tie cell of ``ID`` bit 4; its two new register
bits are spare flops on ``fabric_clk``, outside the scan chains. Revision
``cw`` carries the same change in its RTL (section "Gather-error interrupt
in revision cw").

The set reads the core's ``gather_errors`` bits, as the copy into
``GATHER_ERRORS`` does, through the count-not-zero gates and then the copy
enable. It is held data: the counters stop at the core edge at which
``run_fin`` rises, the copy enable follows ``run_fin`` through two
synchronizer stages, so the bits have stood still for at least two fabric
periods when they are sampled, and they change again only after the next
start, which needs ``run_req`` high.

The new register bits take the ungated ``fabric_clk`` leaf net and the
``fabric_rst_n`` branch of the ``irq`` flop, so that GATHER_ERROR and its
enable are clocked in every cycle, as the existing bits are. A metal change
leaves them outside the scan chains: scan can neither set nor observe the
new flops or the gates around them, and the scan flops ``irq`` and
``hrdata[3]`` now capture through logic from unscanned flops, so patterns of
the base that observe these two flops must mask them. A functional test
covers the change instead: write and read back ``IRQ_ENABLE`` bit 3, run a
short volume with a gather error, see ``irq`` rise, clear the bit and read
``ID`` as 0x48544D11.

The change takes 34 spare cells from the clusters beside the register banks
that it reads (section "Spare cells"): clusters 55 and 56 at the lower and
upper eight of the sequencer's gather-error counter flops, 57 at the register
file's interrupt flops, 9 beside the read selects and the ``irq`` flop, and 8
beside ``hrdata[3]``, and the tie cell of ``ID`` bit 4. A one-drive gate
meets the 0.5 ns slew target only over a short wire, so a new wire that
leaves its cluster starts at a buffer or a flop, every counter bit is read in
the cluster beside its flop, and the bits whose scan flops drive weakly
(``sdfxtp_1``: bits 9, 11 and 15) are read from the inverters that the base
has on bits 9 and 11 and after bit 15's load buffer. Each new gate reads nets of the base's
routed netlist, named in the change's mapping beside its script.

.. list-table::
   :header-rows: 1

   * - function
     - spare cells
     - cluster
     - reads
   * - count not zero, bits 0 to 7
     - 2 ``nor2_1``, ``a21oi_1`` and ``o21ai_1`` as two-input NORs,
       ``nand4_1``, ``buf_2``
     - 55
     - the sequencer's ``gather_errors`` bits
   * - bits 8 to 15, and the whole count
     - ``nor2_1``, ``a21oi_1`` and ``o21ai_1`` as two-input NORs,
       ``nand2_1`` and ``inv_1`` for bits 9 and 11, ``nand4_1``, ``mux2_1``
       as an OR, ``buf_2``
     - 56
     - the same, bits 9 and 11 inverted, bit 15 after its load buffer
   * - set
     - ``mux2_1`` as an AND
     - 57
     - the enable of the counters' clock gate (the copy)
   * - kept unless cleared, next GATHER_ERROR
     - 2 ``inv_1``, ``nand2_1``, ``a21oi_1``
     - 57
     - ``hwdata[3]``, the select of a write to ``IRQ_STATUS``
   * - next enable
     - ``mux2_1``
     - 9
     - ``hwdata[3]``, the select of a write to ``IRQ_ENABLE``
   * - register bits
     - ``dfrtp_1`` for GATHER_ERROR in 57, with a ``buf_2`` to cluster 9;
       ``dfrtp_1`` for its enable in 9
     - 57, 9
     - the ``fabric_clk`` leaf and ``fabric_rst_n`` branch of the ``irq``
       flop
   * - interrupt
     - ``a21oi_1``, ``nand2_1``
     - 9
     - the former D input of the ``irq`` flop
   * - read data bit 3
     - ``nor2_1``, ``buf_2`` in 57; ``inv_1``, ``nor2_1``, ``o21ai_1``,
       ``buf_2`` in 9; ``buf_2`` in 56; ``inv_1``, ``nand2_1`` in 8
     - 57, 9, 56, 8
     - the address-phase selects of ``IRQ_STATUS`` and ``IRQ_ENABLE``, the
       former D input of ``hrdata[3]``
   * - ``ID`` bit 4
     - none
     -
     - its tie cell's high output in place of the low one

Gather-error interrupt in revision cw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision ``cw`` had not shipped when ``m1`` was released, so it takes the
gather-error interrupt in its RTL and is laid out again in the base outline
with every pin unchanged. The register behaviour is that of ``m1`` in every
point (interface specification, Interrupt for gather errors), and ``ID``
reads 0x48544D12, change step 1 of revision 2. The change is the same edit of
the register file as ``m1``'s, carried beside the weighting: ``IRQ_STATUS``
and ``IRQ_ENABLE`` widen to four bits, and bit 3 of the status is set in the
cycle in which the run state moves from RUN to DONE_WAIT when the core's
count is not zero, which is the cycle of the copy.

The run state leaves RUN only on ``run_fin``, which the sequencer raises once
the last tile's partial sums have been drained and the drain is idle. In
``cw`` the weight unit sits inside the drain, and the drain stays busy from
its start until the last beat of its packet, which leaves the weight unit
last, has been taken on the voxel stream. GATHER_ERROR therefore never comes
before the last voxel of the run.
The set reads the core's count through its count-not-zero at the copy
edge, as in ``m1`` and for the same reason (section "Revision m1").

The new bits are scan flops of the register file on the ``fabric_clk``
chain, like every other register bit, so scan sets and observes them, and
the masks that ``m1`` needs on ``irq`` and ``hrdata[3]`` do not apply.
``IRQ_STATUS`` and ``irq`` take the ungated ``fabric_clk``. ``IRQ_ENABLE``,
now four bits wide, reaches the width at which synthesis infers a clock
gate, so its four bits take one that opens on the write of ``IRQ_ENABLE``.
The three bits of the base have none, and the equivalence proof covers the
gate.

Speed grade cw100
-----------------

Revision ``cw100`` is revision ``cw`` for a front end that samples at
50 MS/s, which needs the imager at twice the sample rate. It has ``cw``'s
function, register map, ``ID`` (0x48544D12), ports, pin order and outline,
and closes at a core period of 10 ns. Its RTL is ``cw``'s with pipeline
changes of its own, which move no result and no cycle at the ports but
those given below. The 80 MHz revisions are not changed by it.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock or port
     - 80 MHz revisions
     - ``cw100``
   * - ``core_clk``, functional mode
     - 12.5 ns
     - 10 ns
   * - ``fabric_clk``, functional mode
     - 20 ns, asynchronous, 1.6 core periods
     - 20 ns, asynchronous, 2 core periods nominal, with no phase relation
   * - both clocks, shift mode
     - 40 ns
     - 40 ns
   * - gathers, each way
     - 5.6 ns
     - 4.48 ns
   * - voxels, each way
     - 6.8 ns
     - 5.44 ns
   * - AHB-Lite and ``irq``, on ``fabric_clk``
     - 8 ns
     - 8 ns
   * - scan ports in functional mode
     - 3.125 ns
     - 2.5 ns
   * - crossings and asynchronous inputs
     - 12.5 ns
     - 10 ns

The stream budgets keep the same share of the core period (0.448 and
0.544), and the scan ports of the core_clk chains a quarter of it, as in
shift mode. The core
period and every budget that follows it come from one table of speed grades
in the constraints, which both modes read.

The two clocks are asynchronous in ``cw100`` too, and a 2:1 ratio gives no
phase relation. The sign-off's runs of the testbench keep one phase each,
so six of its tests (the handshake, the three resets, the abort and the
interrupt run) also run with a core period 3 ps short of 10 ns
(``make bench-drift``), over which the phase between the clocks drifts
through every value.

Tile period and reset lengths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile period in cycles and its limit of 17,065 cycles are those of
``cw`` (section "Throughput"). At 10 ns a tile of 64 voxels takes
168.7 us, against 210.9 us at 80 MHz.

The minimum reset length stays 160 ns, now 8 ``fabric_clk`` and 16
``core_clk`` periods. The reasons of section "Minimum reset lengths" hold
with more margin: the fabric's four periods to see a core reset and clear
``run_req`` are the same 80 ns, and a ``run_req`` pulse in flight during a
fabric reset is taken by the core in up to four core periods, 40 ns instead
of 50. The model checks of mutant 15 use at least one core edge between two
fabric edges and no upper bound on core edges, and 4 and 3 fabric edges of
core and fabric reset, so they hold at the new ratio. The model checks
themselves pass on the RTL of ``cw100`` (21 jobs).

Pipeline at 10 ns
~~~~~~~~~~~~~~~~~

At 10 ns a register-to-register path has about 9.3 ns after the 0.375 ns
uncertainty and the setup of a scan flop. ``cw``'s RTL synthesized at
10 ns placed at -2.17 ns (run F1), and aiming synthesis at 80% of the
period only moved the worst slack to -1.60 ns for 3.8 points more
utilization (run F4), so the long paths are cut in the RTL. The table gives
the data-path delay of each register group in ns, placed and routed at
12.5 ns in ``cw`` (run V9) and placed at 10 ns before and after the changes.

.. list-table::
   :header-rows: 1

   * - unit, register group
     - V9, placed / routed
     - F1, placed
     - cw100, placed
   * - solver lane, ``s_square``
     - 11.36 / 10.37
     - 8.90
     - 8.88
   * - solver lane, second products (``sd``, ``td``, ``tk``)
     - 12.33 / 10.57
     - 9.67
     - 10.15
   * - solver lane, ``A`` and ``B``
     - 11.79 / 10.36
     - 9.13
     - 9.60
   * - solver lane, third products (``left``, ``right``)
     - 11.76 / 10.44
     - 9.73
     - 9.44
   * - solver lane, bisection step (``slot_s``)
     - 11.39 / 10.10
     - 9.54
     - 9.04
   * - time unit, root step and scaling
     - 11.84 / 10.25
     - 9.36
     - 8.66
   * - ray issue
     - 11.27 / 9.86
     - 8.56
     - 9.14
   * - delay fetch, window test (``lane_inside``)
     - 12.06 / 9.79
     - 9.98
     - 9.84
   * - accumulation lane, interpolation (``result_sample``)
     - 11.45 / 9.89
     - 9.49
     - 9.06
   * - adder tree, lane sum
     - 12.01 / 10.51
     - 9.36
     - 9.65
   * - partial sums, write data
     - 11.63 / 9.74
     - 9.54
     - 0.84
   * - weight unit, product
     - 11.54 / 10.09
     - 10.61
     - 9.26

The changes keep every result bit for bit and every cycle at the block's
ports but the weight unit's, and they keep the tile period of 16,872
cycles.

Solver lane
  The loop keeps six stages and six slots. It could be deepened: a lane of
  L slots in an L-stage loop finishes one ray every 14 cycles at any L,
  since each slot comes round every L cycles and a ray takes 14 turns, and
  the one-entry input register lets a slot hand over on its own turn at any
  L (a cycle model of the ring, the register and a time unit busy for 10 to
  13 cycles a ray gave 14.0 cycles a ray for L = 6 to 9). A deeper loop
  gains only where the byte products are cut thinner too, and a slot costs
  85 to 89 register bits a lane, about 2,300 um2, so an eighth stage in
  three lanes takes 1.1 points of utilization that the 48% limit does not
  leave. Instead the bisection compare is the sign of one difference of
  the four partial products (``left_low + 256 left_high - right_low - 256
  right_high``), and the ray issue forms a voxel's position by adding the
  voxel step shifted by its two offset bits instead of multiplying. A copy
  of ``K`` beside each lane's multipliers was tried and left out: it
  gained nothing measurable, and its 48 flops took the core_clk chains to
  603 flops and the utilization to 48.07% (first start of run F5).

Delay fetch
  The transmit word of each voxel is read ahead, voxel 0 in the cycle of
  ``acc_start`` and voxel ``v + 1`` with pair 1 of voxel ``v``. The selected
  transmit time is registered, then its window base ``tx_time - 128 *
  WINDOW_START`` and its saturation flag, held for the voxel's three pairs.
  The window add and compare end in a pair register, from which the lane
  registers load unchanged. The stage that this adds is made up by reading
  voxel 1's first delay word in the cycle in which the banks become ready,
  so the lane requests, the bank reads and ``fetch_ending`` keep their
  cycles; only when the banks are already ready at ``acc_start`` do the
  requests come one or two cycles later. The outside count is registered
  and reaches the sequencer one cycle later.

Accumulation lanes
  A stage registers the difference of the two neighbour samples and the
  lower sample, both cleared for an outside request, ahead of the multiply
  and add. A lane's sample reaches the adder tree four cycles after its
  request (``LANE_LATENCY`` 4, three in the 80 MHz revisions). The bank read
  stays in the request cycle.

Adder tree
  The six samples are summed in two halves of three and the halves added in
  a cycle of their own. With the lane request in cycle ``t``, the partial
  sum's words 0 and 1 are read in ``t + 4`` and ``t + 5`` (``t + 2`` and ``t
  + 3`` before) and written in ``t + 7`` and ``t + 8`` from a write-data
  register (``t + 4`` and ``t + 5``). A voxel is written three cycles after
  its read. Voxels are at least three cycles apart, so a write meets at most
  the read of the next voxel, at another address. ``acc_done`` comes with
  the word 1 write of voxel 63, three cycles later than before, and the
  drain is granted the read port only in cycles without a read of the
  read-modify-write, as before.

Weight unit
  The multiplier runs every cycle from two factor registers, the narrow
  factor held as radix-4 Booth digits (24 by 8 bits). The constant product is
  ``25,891 * |S|`` then ``* |S|``, so the complement is one subtraction. The
  final product is split at bit 8, and its high half runs during the root
  steps. The accumulator is written every cycle from registered one-hot
  selects, and the root step forms its three trial subtractions side by side.
  The unit takes 19 cycles a voxel, against 15 in ``cw``. The arithmetic
  takes 16 (the table below); the last three hold the result, so that a
  voxel takes 190 ns, as near as whole cycles allow to ``cw``'s 187.5 ns at
  12.5 ns. The reason is the testbench, which is held as released for
  ``cw``: its run of an ABORT written 68 to 83 fabric cycles after voxel 56
  of the last packet must see some runs end ABORTED and some DONE, and with
  15 cycles a voxel at 10 ns the last eight voxels take 60 fabric cycles, so
  every run ended DONE. The drain then takes 64 x 19 = 1,216 cycles a tile
  and about 10 more, 7% of the tile period.

.. list-table::
   :header-rows: 1

   * - cycle after the take
     - multiplier into ``P``
     - accumulator
     - root
   * - 0 (take)
     - factors ``25,891`` and ``|S|``; ``A``, or 0 when ``S = 0``, kept
     -
     -
   * - 1
     - ``P = 25,891 * |S|``
     -
     -
   * - 2 and 3
     - ``P = (25,891 * |S|) * |S|``
     -
     -
   * - 4
     -
     - ``acc = 536,879,103 - P``, ``u = acc[29:13]``
     - partial root and remainder 0
   * - 5 to 12
     - from 10, ``P = A * r[15:8]`` (``r[15:8]`` known after step 4)
     - 11: ``acc = A * 65,536 + 32,768 - 256 P``
     - steps 1 to 8
   * - 13 to 15
     - ``P = A * r[7:0]`` in 14
     - 15: ``acc = acc - P``
     -
   * - 16 to 18
     -
     - held
     -
   * - 19
     - result ``out = acc[39:16]`` offered; the next voxel's take
     -
     -

``r[16]`` is set only for ``u = 65,536``, which is ``S = 0``, and the
amplitude is then cleared at the take, so ``out`` is 0 as the formula
gives; an assertion checks it. The handshake is that of ``cw``: the unit is
ready when idle or when its result is taken in the same cycle, so its ready
follows the drain's output register being free, and with it
``voxel_tready``, in the same cycle.

With these changes the placed design's worst slack at 10 ns is -1.74 ns
(run F5, in the delay fetch's pair stage), against the aim of about 5% of
the period (-0.5 ns) before the clock tree, which is not met. Placed slack
moved by up to 0.8 ns between placements of unchanged logic, and the
worst groups are long wires and fan-outs across the spine more than deep
logic. The timing repair after the clock tree brings the worst setup slack
to +0.31 ns at the slow corner (F5, clock tree stage), and the routed
layout signs off with +0.118 ns of setup and +0.076 ns of hold (F8). With the
memory clock gates of section "Power" the placed slack is -1.76 ns and the
routed layout signs off with +0.002 ns of setup and +0.092 ns of hold (Q6),
its worst paths those of F8, from the velocity ratio's configuration bits
into lane 2's ``tk`` products.

Three paths that the 80 MHz revisions met with room were checked again at
10 ns. The memories' reads, which leave half a cycle to the register beside
each macro, kept 2.1 to 3.4 ns of placed slack (the partial sums' port 1 the
least, F1), and need no change. The clock gates' enables are timed by the
sign-off's gating checks, which F8 passed with the rest of the slack checks.
Of the long buses across the macro field, the configuration reaches the
lanes' products with ``K`` in the same cycle (``tk``, -1.27 ns placed in F5,
met after the repairs), and the voxel words leave registers beside the
drain for the east edge (+2.5 ns at the ports). Wires that needed them took
repeaters under the ECO stage's long-wire rule.

In shift mode the reset reaches every flop from the port, through the
bypass select and the reset tree (section "Core reset tree"), and the
constraints bound every path from ``core_rst_n`` by one core period. At
10 ns, after the tree's 5.5 ns, that leaves about 4 ns from the port to the
select. The port's net therefore has buffers of its own in ``cw100``, laid
by the ECO stage on the routed layout and kept from the repairs: a buf_16 at
the port on the north edge, and from it one branch of buf_8 steps of at most
450 um to each cluster of the core's loads (the synchronizer's two stages and
its select, which placement may set apart: 1.1 mm in run Q1) and one to the
fabric's synchronizer at the west edge. Where a step's wire still reads over
the slew target at the end of the stage, it takes a repeater in the fill.
Without these buffers the repairs had strung 41 buffers on the net, and the
far flops saw the port 14.7 ns late (F6); with them run Q6 keeps 0.33 ns in
shift mode.

Area and floorplan
~~~~~~~~~~~~~~~~~~

``cw100`` has 38,966 cells and 7,060 registers after synthesis, with the
memory clock gates of section "Power" (38,770 and 7,053 without them, run F5),
against ``cw``'s 36,137 cells at 12.5 ns, and starts at 47.996% of the free
core, 39 um2 under the limit of 48% for the revisions that fill the base
outline (run Q6). The core_clk chains then hold 599 or 600 flops each, at the
limit of about 600, so neither margin leaves room for another change that
adds cells or core flops.
The floorplan is the base's, read from its saved database with its macros,
channels and grid, as for ``cw``; no macro moved for the 10 ns data flow,
since the worst paths lie inside the logic columns and between the spine's
tables and the lanes, which the macro rows do not separate further than in
``cw``.

Ports
~~~~~

Placed at 10 ns (F5), ``voxel_tready`` reaches the weight unit's step
register with +0.42 ns and ``gather_tvalid`` the enables of the gather
loader's input buffer with +0.12 ns, after the budgets of 5.44 and 4.48 ns.
The outputs are driven from registers and keep 2.5 ns or more. No port path
needed a change in the RTL.

Power
~~~~~

``cw100`` must draw at most 150 mW on the workload: the sign-off's
``power_mw``, from the gate-level run of the testbench's workload test on the
final netlist with extracted parasitics at tt, 25 C, 1.8 V, with 5.0 mW added
for each of the nine macros as the limits state. The function, register map,
``ID``, tile period of 16,872 cycles, 10 ns core clock, pins and outline are
those given above, and the workload stays the testbench's. The released
layout (run F8) draws 166.9 mW, of which the nine macros take 91.5 mW: the
fixed 45.0 mW and 46.5 mW of their views.

The macros' views charge a fixed energy on every rising and falling edge of
each port's clock pin, whatever the port's select and write enable are
(13.8 pJ an edge for the 2 kbyte macro, 9.6 pJ for the 1 kbyte one, at the
typical corner only). A select held inactive therefore saves nothing; only
an edge that does not reach the pin does. A port's clock costs 2.76 mW
(2 kbyte) or 1.92 mW (1 kbyte) at 100 MHz, and the 18 port clocks together
46.3 mW of the macros' 46.5 mW, whether or not the ports are selected.

In ``cw100`` each port's clock passes its own clock gate (``tfm_clock_gate``
in ``tfm_sram_512x32`` and ``tfm_sram_256x32``). The macro registers the
port's select at each rising edge of the port's clock and opens the addressed
row for the low phase that follows, until the next edge, which closes it
whether or not the port is selected again. A clock that stands low would
therefore hold the last row open, where the other port could write or read
it, and a port whose clock never ran would keep the select that its register
took at power-up. The gate's enable follows from this.

.. list-table::
   :header-rows: 1

   * - ports
     - the port's clock runs
   * - both ports of ``u_delay_table``, ``u_tx_table`` and ``u_psum``
       (``CLOSE_ROWS`` set)
     - in each cycle in which the port is selected (``p0_enable`` or
       ``p1_enable``, and not ``scan_mode``), in the cycle after each such
       cycle, and through a core reset and the cycle after it
   * - both ports of the six banks
     - in each cycle in which the port is selected, and through a core
       reset and the cycle after it

The edge after a run of accesses closes the row as an unselected edge did on
the ungated macro, so the two ports of a table never hold one row open
together unless they opened it at the same edge, as before. The banks are
read and written on port 0 alone, and their port 1 is never selected, so a
bank's row can stay open on port 0 between accesses with nothing on the other
port to meet it. The clocks run during a reset with every select inactive,
which leaves each port's registered select inactive. One flop at the top
level, set by the core reset and cleared at the first edge after it
(``memory_wake``), holds them on, so that no logic of the gates sits on the
reset net itself. The previous cycle's select comes from one flop per port of
the tables and partial sums, six in all, with no reset: at power-up it can
only add an edge, which the reset adds anyway. A check in the wrappers' RTL,
outside synthesis, fails any run in which the two ports of a macro hold one
row open from different edges while port 0 writes.

An edge that is not a port's access leaves the array as it is and drives the
port's read word unknown, as the macro does after every edge until its read
completes. Every word the design takes is taken in the cycle after its read
(the record "Use of the macro ports in the workload" counts no word taken
otherwise), so the gates change no value that is used: in a cycle without an
edge the port holds its last word where it was unknown before. The enable is
built from the select that the macro already samples, so the gates add no
cycle, and the logic that drives the selects is unchanged.

.. list-table:: Expected saving of the port clock gates, from the select
   shares of run F8's workload activity
   :header-rows: 1

   * - ports
     - selected share
     - saving (mW)
   * - banks, port 0 (six)
     - 75.2% each
     - 4.11
   * - banks, port 1 (six)
     - never (the banks are read on port 0)
     - 16.57
   * - ``u_delay_table``, port 0 / port 1
     - 12.6% / 25.3%
     - 2.41 / 2.06
   * - ``u_tx_table``, port 0 / port 1
     - 1.4% / 8.4%
     - 1.89 / 1.76
   * - ``u_psum``, port 0 / port 1
     - 16.9% / 16.9%
     - 1.60 / 1.60
   * - total
     -
     - 32.0

The edges after each run of accesses take back about 0.8 mW of this, by the
counts of the workload. The gates cost 18 ``sdlclkp_4`` cells, seven flops,
which fill seven core_clk chains to 600, their gates of logic, 0.13 points of
starting utilization (47.87% to 47.996%) and no cycle. The macro's clock pin
moves behind one more cell in the tree, which the tree builder balances like
the gates of the logic, and the enables are timed by the sign-off's gating
checks. The estimate leaves about 136 mW, 14 mW
under the budget, and the layout of run Q6 draws 135.3 mW, its macros 15.3 mW
of view power against 46.5 mW in F8.

The other candidates were judged from the breakdown of run F8 and not taken,
because the port clock gates alone meet the budget with margin and each
of the others costs cells, flops or timing in an outline already at 48%:
cutting selects in cycles whose word is unused saves nothing in these views
unless the clock is also stopped, and the clock gates already stop it in
every unselected cycle; gating the clocks of the solver lanes, the gather
loader, the weight unit and the register file needs enables that the
pipelines do not have today; operand isolation of the multipliers and
interpolators adds logic on their critical paths at 10 ns; and the buffers
of timing-driven placement and the clock tree's insertion delay are left as
they close timing.

The gates save power only in functional mode, with ``scan_mode`` and
``scan_en`` low. Their test enables are tied off in the RTL and connected to
``scan_en`` by scan insertion, like those of the other gates, so in shift mode
every macro clock runs while the selects are held inactive and no macro is
written or read. In capture (``scan_mode`` high, ``scan_en`` low) the macro
clocks stop but for an edge that a value shifted into ``memory_wake`` or a
table's select flop opens, and a stuck fault on a gate's enable cannot be
seen by scan, like the macros themselves.

Floorplan
---------

The outline is set once, from the scan netlist of the base revision at three
lanes. Utilization is the standard-cell area after scan replacement, with its
clock gates and before taps and buffering, over the core area less the
macros. The core area is the macro area plus the cell area divided by 0.445,
and its height is the square root of that over 1.6, rounded to the row
whose count puts the top edges of both bank rows 0.8 to 1.5 um above a
multiple of 6.9 um, where columns of these macros were seen to route.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - macro area
     - 2,373,194 um2 (seven 683.10 x 416.54 um, two 479.78 x 397.50 um)
   * - cells after scan replacement
     - 34,659 cells, 408,578 um2 (34,764 and 409,169 um2 when the outline
       was frozen; ``and2_0`` has since been kept out)
   * - core area
     - 2,373,194 + 408,578 / 0.445 = 3,291,347 um2, held at the frozen
       outline below
   * - rows and sites
     - 526 rows of 2.72 um, 5,003 sites of 0.46 um
   * - core
     - 2,301.38 x 1,430.72 um (aspect 1.609), 5.52 um and 5.44 um from the die
       edge
   * - die
     - 2,312.42 x 1,441.60 um
   * - utilization
     - 44.44% of 919,436 um2 of free core (44.50% at the freeze)

The coherence-weighting revision keeps this outline, so its utilization is
its own cell area over the same free core. Its global placement holds the
channel above the delay table to 45% with a partial blockage, which the base
does not need: with the spare cells, the repairs filled that stretch to 55%
and its detailed routing stopped at 548 to 1,098 violations (runs K1 to K5).

Macros
~~~~~~

The data flow decides the placement. Gathers enter at the west and reach all
six banks, the banks' read data converges on the adder tree, and the
partial sums leave to the east. The bank rows are flush with the north and
south core edges and with the east edge, 60 um apart, with their port 0
facing the spine. The spine macros lie west to east after the logic region,
60 um apart, with ``u_psum`` flush with the east edge, port 1 facing north
and port 0 south.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower left (um)
   * - ``u_bank_0``, ``u_bank_1``, ``u_bank_2``
     - R0
     - (137.60, 1,019.62), (880.70, 1,019.62), (1,623.80, 1,019.62)
   * - ``u_bank_3``, ``u_bank_4``, ``u_bank_5``
     - MX
     - (137.60, 5.44), (880.70, 5.44), (1,623.80, 5.44)
   * - ``u_delay_table``
     - R0
     - (544.24, 550.27)
   * - ``u_tx_table``
     - R0
     - (1,287.34, 548.61)
   * - ``u_psum``
     - R0
     - (1,827.12, 548.61)

The spine leaves 181.1 um of height beside the delay table, 52.8 um above it
and 128.3 um below (73.5 um above the transmit table and the partial sums).
During global placement each accumulation lane is held in a 25 um band at
its bank's port 0, and partial blockages keep the placer out of the channel
mouths and the gaps between banks. The solver lanes do not fit in the channel
below (120% of it at 60%), so the placer takes part of them into the west
region.

Channels
~~~~~~~~

The macros block met1 to met4, so every east-west wire crosses the spine in
one of its two channels. The buses that run along them, with their widths in
the synthesized netlist:

.. list-table::
   :header-rows: 1

   * - bus
     - width
     - channel
   * - gather write data, loader to each bank's port 0 and lane
     - 16 a bank and 10 of address and write enable, 58 leaving the west
       region in each channel
     - above for banks 0 to 2, below for banks 3 to 5
   * - bank read data to its accumulation lane
     - 32 a bank, over the 388 um of the bank's data pins
     - at each bank
   * - delay and transmit table reads to the delay fetch
     - 32 and 9 from the delay table, 32 and 8 from the transmit table
     - above
   * - delay fetch to the lanes and banks (address, fraction, flags)
     - 18 a lane, 108 in all
     - both
   * - accumulation lanes to the adder tree
     - 16 a lane, 96 in all
     - both, eastwards
   * - adder tree to and from the partial sums
     - 35 and 32 written, 32 read
     - east end, round the partial sums
   * - voxel drain to the east pins
     - 34
     - east end
   * - ray issue to the solver lanes
     - 124, to all three lanes
     - below
   * - solver lanes to the time writer, time writer to the tables
     - 27 a lane, 24 data and 17 of address and masks
     - below

On the routed layout of run R4 the densest vertical cut (x = 800 um) was
crossed by 211 signal wires in the channel above and 347 below. About 40% of
them were local wires of units strung along a channel: the accumulation
lanes in their 540 um bands, the delay fetch, spread from the gap between
banks 0 and 1 to x 1,590 um, and solver lanes 1 and 2. The rest were the
gather write data (32 above, 28 below), the lane results bound for the adder
tree (22 above, 10 below), the ray bus (40 below), the time writer (19
below) and control.

The horizontal supply is met1 (0.34 um pitch) and met3 (0.68 um pitch). The
global router keeps 70% of met1 and 90% of met3, from detailed routing's own
use of them: in the same layout it laid up to 56 met1 wires across a 27.6 um
gcell, 69% of its tracks. That gives 2.0 met1 and 1.3 met3 tracks a micron,
179 tracks in the channel above and 434 below. The channel below fits its
average demand, but not at the west mouth of the spine, where the ray bus,
the time writer and the south banks' write data enter. The channel above is
short by about 32 tracks over the delay table and at the mouth of the gap
between banks 0 and 1, which is where the global router overflows (run L9:
8,698 tracks at the route stage, 5,945 above the spine and 2,815 below).
Moving the accumulation lanes into the bank gaps, the delay fetch between
the tables or into a guide over the transmit table, and splitting the spine
by the crossing wires (68.5 um above, 112.6 um below) all raised the overflow
(runs L1 to L4), so the arrangement above stands and the overflow is an open
item.

Room for the coherence-weighting revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision may fill at most 48% of the 919,436 um2 of free core, about
441,000 um2 of cells after scan against the base's 408,578. With the
sequential weight unit its synthesized netlist (before scan, run C3) is
376,400 um2 against the base's 367,718. The weight unit takes 12,521 um2 and
the drain around it 3,048 um2, against 32,192 and 7,351 um2 with the
pipelined unit of the first synthesis (run C1). Its parts, synthesized on
their own (run C2), gave about 11,000 um2 for the unit before its RTL was
written: 3,937 for the multiplier, 2,606 for the 41-bit accumulator with its
registers, 1,519 for the root step, 20 a register bit for the other 61 and
about 1,100 for the operand multiplexers and control. The registered product
and the one-hot step register add 45 register bits. The new logic belongs at
the east end, near the partial sums and the voxel pins. The table gives each
region's free area, the base cells placed there after repair (run L9), and
the cell area that each region can still take at the placement's density of
60%.

.. list-table::
   :header-rows: 1

   * - region
     - free (um2)
     - base cells placed (um2)
     - room at 60% (um2)
   * - west region
     - 316,977
     - 219,783
     - none (69.3%)
   * - corner columns
     - 106,701
     - 77,790
     - none (72.9%)
   * - channel above the spine
     - 83,712
     - 45,417
     - 4,800
   * - channel below the spine
     - 211,068
     - 120,179
     - 6,500
   * - gaps between the spine macros
     - 59,718
     - 23,754
     - 12,100
   * - gaps between the banks
     - 86,640
     - 20,186
     - 31,800

After scan replacement the revision has 417,648 um2 of cells, 45.42% of the
free core (run W8), 9,070 um2 more than the base, and about 12,000 um2 more
after repair at the base's ratio of routed to scan area (1.32). The channel
above the spine and the gaps between the spine macros have about 17,000 um2
of room at 60%, so the drain and the weight unit fit beside the partial
sums without spreading into the bank gaps. The pipelined unit of runs C1 and
W2 came to 446,706 um2 after scan (48.58%), over the revision's limit.

Spare cells
~~~~~~~~~~~

``base`` and ``cw`` carry clusters of spare cells for changes in metal. One
cluster holds 16 cells, 117.6 um2, chosen for the changes that a register
file, a sequencer or a datapath most often needs: gating or inverting a
signal, a term of a wider condition, a select, a register bit, a repeater, a
tie and an antenna diode.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - area (um2)
     - serves
   * - ``nand2_1``, ``nor2_1``, ``inv_1``
     - 2 each
     - 22.52
     - AND, OR and inversion, by two-input gates
   * - ``nand4_1``, ``nor4_1``
     - 1 each
     - 12.51
     - a term of four signals, such as a flag on a counter or a decode
   * - ``mux2_1``
     - 1
     - 11.26
     - a select, or a register bit's load enable
   * - ``a21oi_1``, ``o21ai_1``
     - 1 each
     - 10.01
     - an AND-OR or OR-AND term in one stage
   * - ``buf_2``
     - 1
     - 5.00
     - a repeater on a new long wire
   * - ``dfrtp_1``
     - 2
     - 50.05
     - register bits with an asynchronous reset, on either clock
   * - ``conb_1``
     - 1
     - 3.75
     - the cluster's ties, and a new constant
   * - ``diode_2``
     - 1
     - 2.50
     - an antenna diode for a new wire, where no new diode can be placed

Each cluster's inputs are tied inactive through its own tie cell: every gate
input, each flop's D and CLK, and the multiplexer's select to the low output,
each flop's RESET_B to the high output. Outputs are open, the diode's pin is
open, and every name starts with ``spare_``. A spare flop therefore holds an
unknown state and drives nothing. In a metal change a spare flop takes its
clock from the nearest leaf net of its clock's tree (a clock tree leaf of
``fabric_clk`` for the register file) and its reset from the net that resets
the flops it joins (the ``fabric_rst_n`` net for the register file), and the
tie wires of its D, CLK and RESET_B are removed.

The clusters are placed on a grid of windows of 200 x 200 um from the core's
lower left corner, after the first global placement and the legalization of
the reset tree, by the placed logic: each window that holds logic cells gets
one cluster for each 20,000 um2 of cell area in it or part of that (one
cluster up to half a window's area, two in the dense windows of the west
column and the west region), at the logic cell nearest the centre of that
share of its cells. So the clusters follow the data flow and the density: the
register file, sequencer and solver lanes in the west column, the gather
loader and accumulation lanes in the west region, the adder tree and the
drain along the spine channels. The cells of a cluster stand within 30 um of
the cluster's centre. They are fixed once legalized, kept from every later
repair, and added after scan stitching, so they are in no chain.

Two exceptions keep the clusters out of the global router's worst overflow.
A row boundary of the grid runs along the channel above the spine, which gave
it two clusters in every window column (14 in all), so its cells count with
the window row that holds its lower edge. And no cluster stands in the
channel above the delay table, 52.8 um high: two clusters there left
revision ``cw`` with 658 router violations around them (run K2), and the
same two moved to the nearest cells outside it stood at the mouths of the
gaps beside it and left 631 (run K3). A share whose cells all lie in that
stretch gets no cluster. On the base's placement this gives 55 clusters, 880
cells and 6,469 um2, 1.58% of the cell area after scan (run K4).

The registers that firmware reads for a run's outcome, and that a change in
metal therefore reads most often, get clusters of their own beside them: the
sequencer's 16 gather-error counter flops and the register file's interrupt
flops (seven in the base, nine in ``cw``, whose ``IRQ_STATUS`` and
``IRQ_ENABLE`` have bit 3), one cluster for each eight flops of a bank taken
in order of height (three clusters in the base, numbered 55 to 57 after the
window clusters, and four in ``cw``, 55 to 58). The
first change in metal, revision ``m1``, read counter bits driven by one-drive
scan flops (``sdfxtp_1``) 75 to 95 um from the nearest window cluster, and no
wire of that length from them met the 0.5 ns slew target (runs E1 and E2).
These clusters are placed by the ECO stage after the routed repair, in place
of decap and fill cells, so that the placement, clock trees and routes of the
rest stand as they were: each cell in the free run of decap and fill nearest
the centre of its eight flops, widest first, with a free site either side of
the tie cell; where the fill there is too thin to keep the cells within 27 um
of the cluster's own centre, that centre moves out in steps of 5 um, up to
60 um. The fill is placed again in the gaps that the cut decap cells leave,
and the ties are routed. Placed at the place stage instead, they changed the
repair, the trees and the routes from there on, and the base's ECO stage
ended 2 ps short of setup with 21 antenna nets and cw's 1.41 ns short
(run K10). A bank cluster holds a second ``buf_2`` in place of the
``nor4_1``, which missed the slew target even within its cluster in run E1,
so that it can repeat one wire in and one out. The ECO stage writes the plan
with the three bank clusters added, and the routed check holds the final
layout to it: count, the mix of each kind and the spread. On the base this
gives 58 clusters, 928 cells and 6,818 um2, 1.67% of the cell area after scan
and 0.74% of the free core (run K12).

A logic cell and its window's cluster lie in one window, and the window row
that takes the channel above the spine reaches 10.2 um above its edge, so the
Manhattan distance from a logic cell to its window's cluster is at most 200 +
200 + 11 + 30 = 441 um. The cells of the channel above the delay table have
no cluster in their windows, so for them the bound is not derived but
checked: in run K4 the farthest logic cell of the layout, in accumulation
lane 1 above the delay table, lies 306 um from a cluster. The floorplan and
scan check holds the layout to 441 um for every placed logic cell, measured
to the nearest cluster that still has a free flop and a free two-input gate,
and holds every cluster to the mix. A new wire of that length may need the
cluster's buffer: the ECO stage puts one repeater every 400 um on wires that
miss the slew target.

The starting utilization stays the figure of the design's netlist after
scan, without the spares; the floorplan check reports the spares beside it,
by type, with their area and their share of the free core, as it reports the
tap cells.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west
     - ``gather_*`` (100 pins)
     - met3
   * - east
     - ``voxel_*`` (35 pins)
     - met3
   * - north
     - AHB-Lite, ``irq``, ``fabric_clk`` and ``fabric_rst_n`` over the west
       column; ``core_clk`` and ``core_rst_n`` over the gap between banks 1
       and 2
     - met2
   * - south
     - ``scan_*`` over the west column
     - met2

Signals use met1 to met4.

Power grid
~~~~~~~~~~

The rows carry met1 rails. met4 carries vertical straps, 1.6 um wide at a
27.14 um pitch, in the regions free of macros. met5 belongs to the chip grid
and carries only horizontal supply straps, 1.6 um wide at a 27.2 um pitch,
across the whole block, the macros included. These straps are the block's
supply pins, and they join the macros' met4 rings (``vccd1``, ``vssd1``)
where they cross them. The two supply nets are ``VPWR`` and ``VGND``.

Clock tree
~~~~~~~~~~

``core_clk`` enters on the north edge over the gap between banks 1 and 2. A
trunk of ``clkbuf_16`` buffers, 500 um apart on met3 and met4, runs down that
gap into the channel above the spine, along it to the spine gap nearest the
tap and down that gap to the tap. The tap is the middle of the extent of the
core clock's sinks, moved clear of the macros, which puts it in the gap
between the delay and transmit tables. The tree below the trunk's last net is
built with a skew bound of 0.15 ns and reaches every flop and the clock pins
of all nine macros. ``fabric_clk`` has its own tree over the register file
and its crossings. On the routed layout of run L9 ``core_clk`` arrives at
5.41 ns on average at ss_100C_1v60 (spread 0.27 ns) and 1.98 ns at
ff_n40C_1v95.

Where an SRAM's data inputs still miss setup after the routed repair, while
the paths from its outputs have at least 2 ns to spare and its inputs 0.2 ns
of hold at the fast corner, the ECO stage puts a ``clkbuf_2`` ahead of its
clock pin, so that it samples later. In the base this serves the partial
sums, whose write data runs round the macro to its south port.

Core reset tree
~~~~~~~~~~~~~~~

The released core reset leaves the synchronizer through its ``scan_mode``
select and reaches 887 reset pins through a tree built after scan stitching:
leaves of at most 16 pins within 300 um, then pairs of buffers up to one
root, each buffer at the centre of what it drives and beside the macros'
keep-outs, with a repeater every 400 um on the longer branches. The repairs
leave the tree as built, because their buffering against crosstalk on nets
ahead of reset pins had made the reset a chain. On run L9 it arrives 5.0 to
7.3 ns after the synchronizer's output at ss_100C_1v60, and 1.8 to 2.6 ns at
ff_n40C_1v95.
