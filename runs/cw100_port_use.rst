Use of the macro ports in the workload
======================================

The nine SRAM macros of ``cw100`` have 18 ports, port 0 read-write and port 1
read-only (specification, section "Memories"). The macros' view charges power
on every clock edge of a port, selected or not, so the power plan needs to
know in which share of the workload's cycles each port is selected and in
which share its read word is actually used. In the generated source of
``cw100`` each port's macro clock is gated by the port's select, which does
not change when a port is selected.

Method
------

``tests/power/port_use.sv`` is bound into ``harpy_tfm`` and counts, for each
port, the core clock cycles, the selected cycles (enable and not
``scan_mode``, at the wrapper), the reads, the writes, and the reads whose
word the consumer in the RTL takes. Neither the RTL nor the testbench is
changed. ``tests/power/run_port_use.py`` builds the locked testbench with the
monitor in Verilator 5.046 (unoptimized, with the kit's functional cell models
and the SRAM stand-ins of the unit tests), runs ``+test=workload`` at the
design file's first clock period (10 ns), and requires ``BENCH PASS`` and one
line for each of the 18 ports::

    python3 tests/power/run_port_use.py --src SRC --build BUILD --activity ACTIVITY

``SRC`` was a copy of ``build/harpy_tfm/cw100/src`` as make generated it, and
``ACTIVITY`` the activity file of release 1.4's sign-off of cw100 (run F8).
``make port-use REVISION=cw100`` runs the same on the revision's sources, with
the activity of its own sign-off folder where there is one.
The build took 54 to 72 s and the workload run (547 us
simulated) 1 s, about one minute in all.

A read in cycle ``t`` is captured at the end of ``t + 1`` by a register
beside the macro, which loads every cycle. A read is counted as used when the
consumer behind that register takes the word in the cycle that the RTL
intends. The monitor also counts reads that reach that cycle untaken (lost)
and words taken with no read of the port (stray). The script fails when
either is found, so a definition that does not match the RTL's pipeline
cannot pass.

.. list-table::
   :header-rows: 1

   * - port
     - consumer of the read word
     - used when
   * - ``u_bank_N.p0``
     - accumulation lane N, ``pair``, then the difference stage
     - ``read_valid`` and ``read_inside`` in ``t + 2``
   * - ``u_bank_N.p1``
     - none (enable tied low, read word unconnected)
     - never
   * - ``u_delay_table.p0``, ``u_tx_table.p0``, ``u_psum.p0``
     - none (the time writer and the adder tree only write)
     - never
   * - ``u_delay_table.p1``
     - delay fetch, ``delay_word``, then the pair stage
     - ``word_valid`` in ``t + 2``
   * - ``u_tx_table.p1``
     - delay fetch, ``tx_word``, ``tx_time``, then ``tx_base``
     - ``tx_selected`` in ``t + 3``
   * - ``u_psum.p1``
     - adder tree, ``psum_word``, then the sum word, the sign word or the
       drain's pair register
     - in ``t + 2``, the add stage (sum word) or the write stage (sign word)
       of a gather other than the tile's first, or ``drain_data_valid``

Results
-------

Shares are of the 54,669 core clock edges of the whole run, from time 0 to
the end of the testbench, which loads 72 gathers for three tiles. The last
column is the sign-off's figure for the released layout (one minus the high
probability of ``csb``).

.. list-table::
   :header-rows: 1

   * - port
     - selected (%)
     - read (%)
     - used (%)
     - used / selected (%)
     - sign-off selected (%)
   * - ``u_bank_0.p0``
     - 75.25
     - 7.95
     - 7.95
     - 10.56
     - 75.25
   * - ``u_bank_1.p0``
     - 75.19
     - 7.89
     - 7.89
     - 10.50
     - 75.19
   * - ``u_bank_2.p0``
     - 75.15
     - 7.85
     - 7.85
     - 10.44
     - 75.15
   * - ``u_bank_3.p0``
     - 75.14
     - 7.84
     - 7.84
     - 10.44
     - 75.14
   * - ``u_bank_4.p0``
     - 75.18
     - 7.88
     - 7.88
     - 10.48
     - 75.18
   * - ``u_bank_5.p0``
     - 75.25
     - 7.95
     - 7.95
     - 10.56
     - 75.25
   * - ``u_bank_0.p1`` to ``u_bank_5.p1``
     - 0.00
     - 0.00
     - 0.00
     - none selected
     - 0.00
   * - ``u_delay_table.p0``
     - 12.64
     - 0.00
     - 0.00
     - 0.00
     - 12.64
   * - ``u_delay_table.p1``
     - 25.29
     - 25.29
     - 25.29
     - 100.00
     - 25.29
   * - ``u_tx_table.p0``
     - 1.40
     - 0.00
     - 0.00
     - 0.00
     - 1.40
   * - ``u_tx_table.p1``
     - 8.43
     - 8.43
     - 8.43
     - 100.00
     - 8.43
   * - ``u_psum.p0``
     - 16.86
     - 0.00
     - 0.00
     - 0.00
     - 16.86
   * - ``u_psum.p1``
     - 16.86
     - 16.86
     - 16.86
     - 100.00
     - 16.86

The whole run holds three tiles, the configuration before the start and the
last drain, so it is lighter than a steady tile. Between the first two tile
completions (16,872 cycles, the bench's own period of tile 1) the shares are
higher.

.. list-table::
   :header-rows: 1

   * - port
     - selected (%)
     - read and used (%)
   * - ``u_bank_0.p0`` to ``u_bank_5.p0``
     - 80.44 to 81.02
     - 7.75 to 8.33
   * - ``u_delay_table.p0``
     - 13.66
     - 0.00
   * - ``u_delay_table.p1``
     - 27.31
     - 27.31
   * - ``u_tx_table.p0``
     - 1.52
     - 0.00
   * - ``u_tx_table.p1``
     - 9.10
     - 9.10
   * - ``u_psum.p0`` and ``u_psum.p1``
     - 18.21
     - 18.21 (port 1)

Every read was used, and no port lost a word or had a stray one. Port 0 of
each bank is selected mostly for the load's writes (36,792 of about 41,100
selected cycles), so only about a tenth of its selected cycles deliver a
word. The lanes read a bank only for a request inside the window, which is
why the bank reads differ (4,287 to 4,346). Of the partial sums' 9,216
port 1 reads, 8,832 are the read-modify-write's (4,416 sum and 4,416 sign
words) and 384 the drain's. It equals the write count because the first
gather of each tile writes without reading, and the drain reads each tile's
128 words once. No transmit word read ahead was replaced before a delay word
used it, and no table read fell outside a gather's fetch (from
``acc_start`` to the read of voxel 63, pair 2), so the RTL reads no table
between gathers or between tiles.

Many used words are read again unchanged. 10,368 of the 13,824 delay-table
reads return a word already read since it was written (each is read once for
each of the four transmits), 4,224 of the 4,608 transmit-table reads do so
(each word is read by 12 gathers of a tile), and about 52% of the bank reads
do so (neighbouring voxels on the same sample pair). Use is counted per word.
Only half of each transmit word (the time selected by ``transmit[0]``) and 9
bits of each sign word reach the logic, and the drain keeps 24 bits of each
sum word.

At every port the macro clock pin, after the wrapper's gate, rose exactly in
the selected cycles (291,188 edges of the 18 ports, 29.6% of 18 ungated
clocks, 31.8% in the period of tile 1).

Relation to the sign-off's activity
-----------------------------------

These figures come from the RTL simulation of the locked testbench's workload
run on the RTL of ``cw100``. The sign-off's activity of the released layout
(release 1.4) comes from the same workload run on its routed netlist, over
the whole run (54,668 ``core_clk`` cycles at 10 ns), as the time share of
each ``csb`` pin. Both agree to within 0.001 points at every port, so the
select pattern of the released netlist is that of the RTL. In the released
layout the macro clocks have no gate. Its activity gives every ``clk0`` and
``clk1`` pin, those of the never selected bank port 1 included, a toggle on
every core cycle, which the gated source reduces to the selected share.

Check seen to fail
------------------

The script was run on bad inputs, and each run exited 1:

- a monitor that prints no line for ``u_psum.p1`` gave ``FAIL port use: no
  PORT line for u_psum.p1``
- the workload output with ``BENCH PASS`` replaced by ``BENCH FAIL`` (with
  ``--log``) gave ``FAIL port use: the workload test did not end in BENCH
  PASS``
- a monitor that expects the delay word one cycle late gave ``FAIL port use:
  u_delay_table.p1: 143 words taken with no read of the port``
- a monitor with a syntax error gave ``FAIL port use: the testbench did not
  build``

Not measured
------------

Power itself was not computed from these shares. The RTL ran with the unit
tests' SRAM stand-ins, not the kit's macro models, and no netlist with the
port clock gates was simulated. Only the workload run was measured, so the
testbench's runs with stalls, aborts, resets and errors, and shift mode, are
not covered. Address, data and read-word toggles were not counted. Whether
a used word changes a voxel's result was not traced past the first
consumer, so a delay word whose two receivers both fall outside the window
counts as used, because the window test needs it.
