Harpy-TFM integration notes
===========================

``harpy_tfm`` is delivered to the chip as one hard block in sky130hd: a
rectangle with its signal pins on met2 and met3 at the die edge, its supplies
on horizontal met5 straps, nine SRAM macros of the kit inside, and timing
views at three corners. These notes give what chip integration needs to place
it, connect it and time it. The function and the registers are given in the
Harpy-TFM specification and the Harpy-TFM interface specification.

Unless a figure names another source, it was read from the base revision's
views, written by ``make views REVISION=base`` from the final database of the
layout signed off in run R7 and checked by ``make check-views`` (16 passed,
0 failed). Figures of the scan chains, the power and the IR drop were first
read on the layout of run R4 and are repeated for R7 and W2 in the run
records.

Revisions
---------

The four revisions have the same outline, pins, macros and power grid, and
the same views; ``cw100``, ``cw`` at 100 MHz, has a section of its own below. ``cw`` differs from the base in what ``voxel_tdata`` carries
(the specification's section "Sign coherence weighting (revision ``cw``)").
``m1`` is the base with a change in metal: an interrupt for a run that
completed with gather errors. ``cw`` carries the same interrupt in its RTL
since release 1.3. Software tells the revisions apart by the ``ID`` register
at address 0x000, which reads 0x48544D01 in ``base``, 0x48544D11 in ``m1``
and 0x48544D12 in ``cw``. Bits 7:4 are the change step and 3:0 the revision
(interface specification, "Register map"), and the interrupt exists wherever
the change step is not 0. Release 1.2's ``cw`` read 0x48544D02 and had no
interrupt.

Since release 1.6 every revision carries the gather loader's change
(interface specification, Abort), made on its release 1.5 routed database
(specification, Layout of a change after a release). Outline, pins, pin
order, macros, grid, scan chains and clock trees are as released, but for
one register of the loader moved to a leaf of the ungated ``core_clk`` tree
whose arrival lies within 0.25 ns of its released one, and ``ID`` reads as before, since no register or port changed. Figures below
that name an earlier run describe the released layouts; the changed layouts'
timing and power are in the run record of the change.

Revisions ``m1`` and ``cw`` change these registers against the base, and
nothing at the pins:

.. list-table::
   :header-rows: 1

   * - register
     - base
     - ``m1``
     - ``cw``
   * - ``ID`` (0x000)
     - 0x48544D01
     - 0x48544D11
     - 0x48544D12 (0x48544D02 in release 1.2)
   * - ``IRQ_STATUS`` (0x00C)
     - bits 2:0 (DONE, ABORTED, LOST)
     - bit 3 GATHER_ERROR added, R/W1C, set when the counters are copied at
       the end of a run with a non-zero ``GATHER_ERRORS``
     - as ``m1``
   * - ``IRQ_ENABLE`` (0x010)
     - bits 2:0
     - bits 3:0; bit 3 enables GATHER_ERROR into ``irq``
     - as ``m1``

A driver that writes 0x7 to ``IRQ_STATUS`` to clear the base's bits leaves
GATHER_ERROR set in ``m1`` and ``cw``; write 0xF. The interface
specification's section "Interrupt for gather errors" gives the behaviour,
which is the same in both. In ``m1`` the two new register bits are spare
flops outside the scan chains, so the chains and their lengths are the
base's, and base scan patterns that observe ``irq`` or ``hrdata[3]`` must
mask them. In ``cw`` they are ordinary scan flops of the register file, on
the ``fabric_clk`` chain.

The ``cw`` revision's views are built by the same target, ``make views
REVISION=cw``, from that revision's own final database (run V9, releases
1.3 and 1.4, with the gather-error interrupt) and pass the same check (16 passed). Its clock insertion is
given beside the base's below. Its outline, pins and pin order are those of
the base, as the sign-off's frozen check of run V9 shows against the base
revision's final DEF.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - die (block outline)
     - 2,312.42 x 1,441.60 um, origin at its lower left corner
   * - core
     - 2,301.38 x 1,430.72 um, 5.52 um from the west and east edges and
       5.44 um from the south and north edges
   * - orientation
     - R0, as drawn; the pin and strap positions below are for R0

Every signal pin touches the die edge. Pins on met2 are 0.14 um wide and
reach 0.49 um into the block, and pins on met3 are 0.30 um wide and reach
0.80 um into it. The routed DEF and the pin order file give each pin's
location.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - pin centres along the edge (um)
     - pitch (um)
   * - west
     - ``gather_*``, 100 pins, ``gather_tvalid`` lowest
     - met3
     - y = 434.86 to 1,006.74
     - 5.78
   * - east
     - ``voxel_*``, 35 pins, ``voxel_tvalid`` lowest
     - met3
     - y = 950.98 to 1,014.90
     - 1.88
   * - north, west column
     - ``fabric_clk``, ``fabric_rst_n``, AHB-Lite and ``irq``, 97 pins
     - met2
     - x = 8.05 to 133.17
     - 1.30
   * - north, over the gap between banks 1 and 2
     - ``core_clk`` (x = 1,591.37) and ``core_rst_n`` (x = 1,596.43)
     - met2
     -
     -
   * - south, west column
     - ``scan_mode``, ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``,
       26 pins
     - met2
     - x = 9.89 to 131.33
     - 4.86

The AHB-Lite, fabric clock and scan pins lie over the west column, so the
chip's wires to them need not cross the bank rows.

Supplies and layers
-------------------

The block has two supply nets, ``VPWR`` and ``VGND``, which feed the cells
and the macros (``vccd1``, ``vssd1``). Their pins are the met5 straps, 1.6 um
wide and running the full width of the block from x = 0 to 2,312.42 um. Each
net has a strap every 27.2 um, and the two nets alternate every 13.6 um:

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - lowest strap (um)
     - highest strap (um)
   * - ``VGND``
     - 53
     - y = 18.24 to 19.84
     - y = 1,432.64 to 1,434.24
   * - ``VPWR``
     - 52
     - y = 31.84 to 33.44
     - y = 1,419.04 to 1,420.64

The chip grid must continue these straps at the block's west and east edges
on the same pitch, so the block is placed at a height where the chip's met5
straps of each net meet the block's. The block's met4 straps and the macros'
rings join the met5 straps inside the block, so nothing else is needed to
connect it.

The block leaves no layer free over its area. Its cells, macros and signal
wires fill met1 to met4, and met5 carries its straps, which are the chip
grid there. The abstract LEF therefore blocks nwell, pwell, li1 and met1 to
met5 over the whole outline, with the pins as the only openings, and the
chip routes around the block. No chip wire may cross the block on met5
between the straps.

Clocks
------

``core_clk`` enters on the north edge over the gap between banks 1 and 2
and drives every core register and the clock pins of all nine macros.
``fabric_clk`` enters at the west end of the north edge and drives only the
register file and its crossings. The two clocks are asynchronous. In shift
mode both run at 40 ns.

The insertion delay inside the block is large, because the tree of
``core_clk`` runs from the north edge down to the middle of the spine. The
table gives the arrival of the rising edge at the clock pins of the
registers and of the macros, with an ideal edge at the block's pin and the
5% derates, from a session with one corner loaded
(``build/harpy_tfm/REVISION/views/clock/CORNER.csv``). The mean over the
registers is the arrival from which the port budgets count.

.. list-table::
   :header-rows: 1

   * - revision, clock and sinks
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
   * - ``base`` (run R7), ``core_clk``, 6,068 registers, early to late
     - 4.581 to 5.400
     - 2.526 to 3.008
     - 1.676 to 1.978
   * - ``base`` (run R7), ``core_clk``, 6,068 registers, mean
     - 4.939
     - 2.733
     - 1.809
   * - ``base`` (run R7), ``core_clk``, 18 macro clock pins, early to late
     - 4.611 to 5.349
     - 2.531 to 2.965
     - 1.672 to 1.945
   * - ``base`` (run R7), ``fabric_clk``, 461 registers, early to late
     - 1.593 to 1.900
     - 0.867 to 1.048
     - 0.578 to 0.698
   * - ``base`` (run R7), ``fabric_clk``, 461 registers, mean
     - 1.715
     - 0.938
     - 0.626
   * - ``cw`` (run V9), ``core_clk``, 6,130 registers, early to late
     - 4.301 to 5.301
     - 2.373 to 2.926
     - 1.569 to 1.941
   * - ``cw`` (run V9), ``core_clk``, 6,130 registers, mean
     - 4.614
     - 2.574
     - 1.710
   * - ``cw`` (run V9), ``core_clk``, 18 macro clock pins, early to late
     - 4.307 to 4.964
     - 2.375 to 2.787
     - 1.576 to 1.839
   * - ``cw`` (run V9), ``fabric_clk``, 463 registers, early to late
     - 1.926 to 2.262
     - 1.039 to 1.231
     - 0.685 to 0.814
   * - ``cw`` (run V9), ``fabric_clk``, 463 registers, mean
     - 2.066
     - 1.119
     - 0.740

The ``core_clk`` figures are estimates at ss and ff, because the macros'
clock pins load the tree with the capacitance of their typical view at every
corner. The chip adds its own driver's delay to these figures. The sign-off
reports a mean ``core_clk`` arrival of 5.34 ns at ss in run R7 (4.94 ns in the views, with an ideal edge at the pin), and 6.69 ns in run R4, measured with
the constraints' ``sky130_fd_sc_hd__buf_2`` driving the clock pin.

The chip's clock tree must treat the block's clock pins as sinks with these
insertion delays, so that the chip's registers that talk to the block see
the edge at about the time the block's registers do. The timing models carry
the same delays as their clock tree paths.

Port budgets
------------

A port budget is the share of the clock period that the path outside the
block may take. It counts from the mean clock arrival at the block's
registers at each corner, not from the clock pin. An input budget of 5.6 ns
means that the data may reach the block's pin up to 5.6 ns after the block's
registers have seen the launching edge, and an output budget of 6.8 ns means
that the logic outside may take up to 6.8 ns from the block's pin to its own
capturing register. The lower bound of every budget is 0 ns, which is the
hold side. The SDC views name, for each budget, the register nearest the mean
arrival as the reference pin.

The budgets come from the locked limits and ``signoff/harpy_tfm.toml``, and
the constraints (``constraints/common.tcl``) set them, with the driver and
load that the sign-off times against:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (ns)
     - output (ns)
     - load (fF)
   * - ``gather_*`` (front end, adjacent)
     - ``core_clk``
     - 5.6
     - 5.6
     - 10
   * - ``voxel_*`` (DRAM writer, across the die)
     - ``core_clk``
     - 6.8
     - 6.8
     - 20
   * - ``h*`` (AHB-Lite) and ``fabric_rst_n``
     - ``fabric_clk``
     - 8.0
     - 8.0
     - 15
   * - ``irq``
     - ``fabric_clk``
     -
     - 8.0
     - 15
   * - ``scan_in[10:0]``, ``scan_out[10:0]``, functional mode
     - ``core_clk``
     - 3.125
     - 3.125
     - 10
   * - ``scan_in[11]``, ``scan_out[11]``, functional mode
     - ``fabric_clk``
     - 5.0
     - 5.0
     - 10
   * - ``scan_in``, ``scan_out``, shift mode
     - chain's clock at 40 ns
     - 10.0
     - 10.0
     - 10

Every input is driven by ``sky130_fd_sc_hd__buf_2`` in the sign-off. The
functional budgets hold in shift mode too. ``core_rst_n`` has no budget: it
is asynchronous, and the path from the pin to every register must be within
12.5 ns, with no hold requirement. ``scan_mode`` and ``scan_en`` are static in
each mode and have no budget. ``hburst``, ``hprot``, ``hmastlock``,
``htrans[0]``, ``hwdata[31:30]`` are read by nothing, so they have no timing
arcs.

The timing models give the block's side of each budget as setup and hold
checks on the inputs and clock-to-output delays on the outputs, all related
to the port's clock. They were written without the input driver, so the chip
adds its own.

Resets
------

``fabric_rst_n`` is the AHB-Lite HRESETn. The chip asserts it at any time and
must release it synchronously to ``fabric_clk``, within the 8.0 ns input
budget, because the register file uses it directly and its recovery and
removal are timed at the pin. ``core_rst_n`` is also the reset of both
AXI4-Stream peers. It is asserted and released at any time, and is released
inside the block through a two-flop synchronizer on ``core_clk``.

Each reset must be held low for at least 160 ns with both clocks running
(8 ``fabric_clk`` and 12.8 ``core_clk`` periods), as the specification's
section "Minimum reset lengths" gives it. The two resets may be asserted
together or alone, and the order of their releases is free (interface
specification, "Resets"). In shift and capture modes the synchronizers are
bypassed and both resets act straight from the pins.

Scan and test mode
------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - 12.5 ns and 20 ns
   * - shift
     - 1
     - 1
     - 40 ns on both
   * - capture
     - 1
     - 0
     - test clocks; not timed by the sign-off

Every flop is a mux-scan flop. There are 12 chains, each of one clock and
one edge. Chains 0 to 10 are on ``core_clk`` with 551 or 552 flops in the base
revision (run R7) and 557 or 558 in revision cw (run V9), and chain 11 is on
``fabric_clk`` with 461 flops in the base and 463 in cw, whose interrupt adds
two (``build/harpy_tfm/REVISION/scan/chains.tsv``). Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, and a chip
test controller must shift each chain with its own clock. While ``scan_mode``
is 1 the SRAM chip selects are held inactive and the clock gates are open in
shift. ``scan_mode`` and ``scan_en`` must be held at 0 in the chip's
functional operation.

Power and IR drop
-----------------

The sign-off of run R7 gives 132.1 mW on the workload at tt_025C_1v80, of
which 73.2 mW are the nine macros (128.2 mW in revision cw, run V9). With
the supplies fed at every one of the met5 pin shapes, the worst static drop
inside the block is 0.042% of the supply in both revisions. Both figures are estimates, because the macros' power and
the paths through them come from typical-only SRAM views (4 mW a macro for IR).

The limit of 3% per rail is the whole chip's. In a hierarchy the drops of
the levels add, so the chip must share the 3% out between its grid and the
block. The block's figure takes every met5 strap as held at the supply along
its whole length, because the sign-off feeds a block over all its pin shapes.
The drop along the straps themselves, which carry the block's current across
its 2.3 mm width, is therefore not in the block's figure and falls to the
chip's share. It was not run. A chip analysis with the real bump or pad
positions, taking the block's straps as part of the chip grid, closes it.

Speed grade cw100
-----------------

Revision ``cw100`` is ``cw`` at a 10 ns core clock, for a front end that
samples at 50 MS/s. It has ``cw``'s function, register map and ``ID``
(0x48544D12), so software cannot tell the grade from the block; the chip
must record it elsewhere. Outline, pins and pin order are the base's, as its
sign-off's frozen check shows against the base revision's final DEF.

.. list-table::
   :header-rows: 1

   * - clock or ports
     - clock
     - input (ns)
     - output (ns)
   * - ``core_clk``
     -
     - 10 ns in functional mode, 40 ns in shift
     -
   * - ``fabric_clk``
     -
     - 20 ns, asynchronous, 40 ns in shift
     -
   * - ``gather_*``
     - ``core_clk``
     - 4.48
     - 4.48
   * - ``voxel_*``
     - ``core_clk``
     - 5.44
     - 5.44
   * - ``h*``, ``fabric_rst_n``, ``irq``
     - ``fabric_clk``
     - 8.0
     - 8.0
   * - ``scan_in*``, ``scan_out*``, functional mode
     - their chain's clock
     - 2.5 (core chains), 5.0 (fabric chain)
     - 2.5, 5.0

Loads, drivers and the reference of the budgets to the mean clock arrival
are those of the 80 MHz revisions. The crossings and the asynchronous
inputs are bounded by 10 ns. A voxel leaves every 19 core cycles at most
(190 ns), about the pace of ``cw`` at 80 MHz, and the tile period is 16,872
cycles, 168.7 us.

The clock insertion of ``cw100``'s views (run Q6; ideal edge at the pins, 5%
derates, one corner a session) is:

.. list-table::
   :header-rows: 1

   * - clock and sinks
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
   * - ``core_clk``, 6,597 registers, early to late
     - 4.418 to 5.172
     - 2.443 to 2.861
     - 1.622 to 1.891
   * - ``core_clk``, 6,597 registers, mean
     - 4.770
     - 2.643
     - 1.751
   * - ``core_clk``, 18 macro clock pins, early to late
     - 4.479 to 5.167
     - 2.457 to 2.844
     - 1.619 to 1.874
   * - ``fabric_clk``, 463 registers, early to late
     - 1.769 to 2.079
     - 0.962 to 1.141
     - 0.643 to 0.758
   * - ``fabric_clk``, 463 registers, mean
     - 1.899
     - 1.038
     - 0.692

The macro clock pins lie behind their gates (section "Memory clock gates"),
which the tree balanced against the registers.

At 10 ns the insertion at ss is half the period, so the chip's tree must
balance the block's clock pin against these figures with care: the port
budgets count from the mean arrival, and a chip register that sees the edge
1 ns early or late takes it from the budget of the stream it talks to.

Each reset must still be held low for at least 160 ns, now 8 ``fabric_clk``
and 16 ``core_clk`` periods. The 12 scan chains hold 599 or 600 flops on
``core_clk`` and 463 on ``fabric_clk``.

The sign-off of run Q6 gives 135.3 mW on the workload at tt_025C_1v80,
against the budget of 150 mW for this grade, and a worst static drop of
0.035% with 5 mW a macro for IR. Both are estimates from the typical-only
SRAM views, and the chip's share of the 3% per rail is as for the other
revisions. Run F8 (release 1.4) drew 166.9 mW.

Memory clock gates
~~~~~~~~~~~~~~~~~~

In ``cw100`` each port of the nine macros is clocked through a gate that
opens only in the cycles that need an edge (specification, Speed grade
cw100, Power). The saving, about 31 mW, holds for functional operation with
``scan_mode`` and ``scan_en`` held at 0. The chip must also:

* hold ``core_rst_n`` low for at least 16 ``core_clk`` periods with
  ``core_clk`` running, as for every revision: the gates are held open
  through the reset and the cycle after it, and these edges, with every
  select inactive, clear the select that each port registered at power-up;
* expect no macro access in test: with ``scan_mode`` high the selects are
  held inactive, so in capture the macro clocks stop and in shift, with
  ``scan_en`` high, they run without writing or reading a macro.

The saving follows the share of cycles in which each port is selected. On the
workload the tables and partial sums are selected in 1% to 25% of the cycles,
and an input that selected them in every cycle would draw up to about 150 mW
(design review P3).

Hand-off views
--------------

``make views REVISION=NAME`` writes the views of a revision into
``build/harpy_tfm/NAME/views/`` from that revision's final database. It runs
again only when the content of one of its inputs changes (the final
database and GDS, the constraints, the SRAM timing views and its scripts), and
a rebuild gives the same bytes. ``SHA256SUMS`` in the folder lists every file
with its checksum.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``harpy_tfm.gds``
     - the layout with the cells and macros merged in, pins on datatypes 16
       and 20
     - a copy of the final stage's GDS
   * - ``harpy_tfm.lef``
     - abstract: size, pins with their antenna figures, supply straps,
       obstructions
     - ``flow/views.tcl``
   * - ``harpy_tfm.v``, ``harpy_tfm_pg.v``
     - the routed netlist, without and with supply connections
     - ``flow/views.tcl``
   * - ``spef/ss_100C_1v60.spef``, ``spef/tt_025C_1v80.spef``,
       ``spef/ff_n40C_1v95.spef``
     - parasitics on the kit's maximum, nominal and minimum extraction rules
     - ``flow/views.tcl``
   * - ``harpy_tfm_pins.csv``
     - each pin's edge, order along the edge (west to east, or south to
       north), layer and centre
     - ``flow/views.tcl``
   * - ``sdc/harpy_tfm_func.sdc``, ``sdc/harpy_tfm_shift.sdc``
     - the constraints of each mode as the sign-off reads them, with
       propagated clocks and the reference pins resolved
     - ``flow/views_sdc.tcl``, one session a mode
   * - ``lib/harpy_tfm_ss_100C_1v60.lib``, ``lib/harpy_tfm_tt_025C_1v80.lib``,
       ``lib/harpy_tfm_ff_n40C_1v95.lib``
     - timing models of the functional mode
     - ``flow/views_timing.tcl``, one session a corner
   * - ``clock/CORNER.csv``
     - clock insertion at the registers and macros
     - ``flow/views_timing.tcl``

Each timing model is written in a session with its corner alone, because
with several corners loaded every model gets the slow corner's
clock-to-output, which hides hold misses at the chip. The models are written
from a copy of the functional constraints without their input driving cells,
so that the chip's own drivers are not counted twice. The SDC views keep the
driving cells, as the sign-off reads them. Paths through the SRAMs in the
timing models and parasitics at ss and ff rest on the SRAMs' typical view and
are estimates.

For flat timing at the chip, the netlist and each corner's SPEF can be read
with ``read_spef -path`` on the block's instance, with the SDC views for the
block's own constraints.

``make check-views`` reads every view back against the routed DEF. In run R4's
layout it passed all 16 checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - files
     - 16 views present
   * - netlists
     - 260 ports in both netlists and in the DEF, ``VPWR`` and ``VGND`` in
       the netlist with supply connections
   * - gds
     - the same bytes as the final stage's GDS
   * - sdc
     - both modes, both clocks, 256 ports with a budget in ``func``
   * - abstract read back in a fresh layout session
     - size equal to the die, all 260 ports on the DEF's layer and location,
       156 ``VPWR`` and 159 ``VGND`` shapes on met5
   * - timing models, each corner
     - all 260 ports, the setup, hold and clock-to-output arcs of 245
       ports with a budget, both clocks with their tree delays
   * - timing models across corners
     - the clock-to-output and clock tree delays of 84 pins fall from ss to
       tt to ff
   * - parasitics, each corner
     - all 56,406 nets of two or more pins, and the 260 ports
   * - pin order
     - 260 pins, each once, on the DEF's edge, layer and location

The check leaves out the setup and hold tables across corners, because each
is the difference of two delays that both scale, and it asks no parasitics of
306 nets of one pin and no wire (11 unread inputs and 295 unused cell
outputs). ``make test-check-views`` runs it on a copy of the views with the
``core_clk`` pin moved by 10 um in the abstract and on one with the typical
timing model removed, and both fail (``FAIL abstract pins`` and ``FAIL
files``, ``FAIL liberty tt_025C_1v80``, ``FAIL liberty corners``).

The views of the base revision were not used in any chip-level run. Their
fitness for the chip is checked only as above, not by a chip place and route
or a chip sign-off.
