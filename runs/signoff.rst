Whole sign-off runs
===================

Three whole runs of ``signoff run signoff/harpy_tfm.toml`` (signoff 1.6d)
were made on the routed, GDS-streamed base revision, each with every group, both
modes (``func`` and ``shift``) and the three corners of the specification
(ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95). The second (R4) was made with
``--record``, which wrote ``runs/signoff.csv``; that file is written by the
sign-off command and committed as it wrote it.

R3: the R2 layout, first whole run
----------------------------------

The layout of R2, rebuilt on a new machine with identical stage results, after
the clock trunk's buffers were renamed (the first attempt stopped in six groups
because the netlist reader refused a cell named as a net). Verdict::

    SIGNOFF FAIL harpy_tfm-base (not signed off): 22 passed; failed: equiv, rtl, structure, crossings, drc, slack, electrical, record

The misses, each with its cause and what followed:

.. list-table::
   :header-rows: 1

   * - group
     - report line
     - cause
     - fix
   * - structure
     - 11 unread inputs not listed under [[allow]]: hburst[0], hburst[1], hburst[2], hmastlock, hprot[0] and 6 more
     - AHB-Lite inputs that the register map does not use
     - ``[[allow]]`` entry with the interface specification's reason
   * - crossings
     - 448 crossings with no [[crossing]] entry
     - entries not yet written
     - three synchroniser levels, the core reset, and the counters and
       configuration as qualified data
   * - rtl, equiv
     - 12 of 82 outputs differ (scan_out), 6,283 of 6,529 registers' next states differ
     - scan compared as function
     - ``[[inserted]]`` with scan_en and scan_mode held at 0
   * - rtl
     - design.json says "sync": true, but fabric_rst_n resets registers only asynchronously
     - wrong flag in design.json
     - ``"sync": false``
   * - slack
     - setup/func/ss_100C_1v60: -0.016911 ns, scan_in[1] to g_lane[2].u_lane/steel_root[10]/SCD
     - the scan ports kept 10 ns of the 12.5 ns period in functional mode,
       leaving too little for the hold buffers that shift mode needs
     - a quarter of the clock's period in each mode (3.125 ns for core_clk
       in ``func``, 10 ns in ``shift``)
   * - electrical
     - slew/func/ss_100C_1v60: 1 pins over; worst u_bank_4/u_sram/din0[29] 0.5092 ns (at most 0.5)
     - the flow extracted with the platform's rules, which read the routed
       wires lighter than the kit's rules that sign-off uses (the flow read
       +0.058 ns where sign-off read -0.017 ns)
     - ECO stage on the routed database, on the kit's rules
   * - drc
     - rule/npc.2: 35 markers
     - every marker lies at an ``and2_0``, whose nitride poly cut meets that of
       an abutting decap or buffer cell
     - ``and2_0`` kept out of synthesis and repair
   * - record
     - runs/signoff.csv has no row for harpy_tfm-base
     - first run
     - ``--record`` on the next whole run

R4: and2_0 out, scan budgets by mode, ECO stage
-----------------------------------------------

The whole layout was built again from synthesis (34,659 cells after scan,
44.44% of the frozen outline), through the new ECO stage, which took the
routed layout from -0.242 ns and 59 pins over their slew limit (kit
extraction, scan case analysis lifted) to +0.002 ns and none. Verdict::

    SIGNOFF PASS harpy_tfm-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack by mode and corner (report.json, group slack; TNS is 0 in every
case, since no endpoint misses):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - worst setup path
     - hold (ns)
     - worst hold path
   * - func, ss_100C_1v60
     - +0.117
     - voxel_tready to u_voxel_drain/voxel_tdata[12]
     - +0.454
     - haddr[11] to u_regs/write_word[9]
   * - func, tt_025C_1v80
     - +2.603
     - voxel_tready to u_voxel_drain/voxel_tdata[12]
     - +0.169
     - gather_tdata[38] to u_gather_load/entry_1[38]
   * - func, ff_n40C_1v95
     - +3.597
     - voxel_tready to u_voxel_drain/outstanding[2]
     - +0.076
     - gather_tdata[38] to u_gather_load/entry_1[38]
   * - shift, ss_100C_1v60
     - +0.237 (recovery, core_rst_n)
     - core_rst_n to u_accum_5/result_sample[2]/RESET_B
     - +0.454
     - haddr[11] to u_regs/write_word[9]
   * - shift, tt_025C_1v80
     - +5.674 (recovery)
     - core_rst_n to u_accum_5/result_sample[2]/RESET_B
     - +0.169
     - gather_tdata[38] to u_gather_load/entry_1[38]
   * - shift, ff_n40C_1v95
     - +7.931 (recovery)
     - core_rst_n to u_accum_5/result_sample[2]/RESET_B
     - +0.076
     - gather_tdata[38] to u_gather_load/entry_1[38]

Excerpt of the slack group at the slow corner in functional mode::

    recovery/func/ss_100C_1v60 | 2.5622 ns (at least 0), u_core_reset/stage_2$_DFF_PN0_/Q to u_accum_5/result_sample[2]$_DFF_PP0_/RESET_B
    setup/func/ss_100C_1v60 | 0.11682 ns (at least 0), voxel_tready to u_voxel_drain/voxel_tdata[12]$_DFFE_PP0P_/D
    output_setup/func/ss_100C_1v60 | 3.6356 ns (at least 0), u_voxel_drain/voxel_tdata[5]$_DFFE_PP0P_/Q to voxel_tdata[5]
    removal/func/ss_100C_1v60 | 0.49146 ns (at least 0), fabric_rst_n to u_regs/hrdata[15]$_DFFE_PN0P_/RESET_B
    hold/func/ss_100C_1v60 | 0.45379 ns (at least 0), haddr[11] to u_regs/write_word[9]$_DFFE_PN0P_/D
    min_period/func/ss_100C_1v60 | 10.544 ns (at least 0), u_bank_0/u_sram/clk0

Electrical (worst pins, slow corner; the same in both modes)::

    slew/func/ss_100C_1v60 | 0 pins over; worst u_delay_table/u_sram/addr1[2] 0.3633 ns (at most 0.5)
    capacitance/func/ss_100C_1v60 | 0 pins over; worst u_delay_table/u_sram/dout1[19] 25.53 fF (at most 27.56)
    fanout/func/ss_100C_1v60 | 0 pins over; worst u_bank_1/u_sram/dout0[10] 1 (at most 4)

Clocks: 6,547 clock pins on the trees; core_clk arrives at 6.69 ns on
average at the slow corner, with 0.218 ns of skew and a worst port-register
spread of 0.097 ns (at most 0.5); the worst clock slew is 144.7 ps at the
typical corner (at most 150).

Power and IR drop (workload run, typical corner, mode func)::

    total | 130.1 mW on the run test=workload, mode func, corner tt_025C_1v80
    drop/VGND | 0.041833 % (at most 3), 0.753 mV at u_bank_0/u_sram (479.15, 1227.89)
    drop/VPWR | 0.040667 % (at most 3), 0.732 mV at u_bank_3/u_sram (479.15, 213.71)

Of the 130.1 mW, 73.2 mW are the nine macros, taken from their Liberty and the
limits' 4 mW per macro. The SRAMs have typical views only, so every path that
touches them, their power and the IR drop are estimates. The drop is static,
with the supplies fed over all 159 VGND and 156 VPWR pin shapes on met5, as the
chip's grid would feed them; a drop from real bump positions was not run.

DRC, LVS, routing and antennas::

    drc   deck: ran 236 KLayout rules; 0 violations (density not checked)
    lvs   top/harpy_tfm: compared 109661 instances, 56900 nets and 262 ports; 0 opens, 0 shorts
    routing  0 of 56712 signal nets open, 0 violations, 0 nets above met4
    antenna  0 nets break an antenna rule

The macros are black boxes to DRC and LVS: only their edges are checked.

Notes of this run that limit what it shows:

- rtl: ``not a full proof: 1001 of 20187 compare points rest on 20000 random
  cycles`` (solver lane multiplier registers). The project's own proof of the
  routed netlist against the RTL proved all of it
  equal, with scan_en held at 0.
- crossings: the shift mode only shifts scan chains and was not searched.
- mutants: survivors 15, 18 and 101, as the review table lists.
- Global routing still overflows before detailed routing (18,824 tracks on the
  route stage's adjustments, about 10,300 in the channel above the spine and
  8,300 below, almost all horizontal; tightest at (786.6, 1007.4) um, 152%,
  the mouth of the gap between banks 0 and 1). Detailed
  routing closes with no violation, but the target of a global route without
  overflow is not met.

The project's own checks on the same layout (``make own-checks``, run by
``make signoff``): the four-state reset check, the floorplan and scan check
(placed), the routed outline, pin and chain check (88 passed; routed cell fill
59.1%), the scan shift of every chain of the routed netlist (12 chains, and
both broken copies fail), the proof of the routed netlist (equivalent), and the
throughput check (16,872 cycles against 17,065). All passed.

R4 repeated by make signoff
---------------------------

``make signoff`` on the committed tree (the same layout: its DEFs are
byte-identical to those of R4; the GDS is now written without time stamps)
ran the whole sign-off again and then the own checks. Verdict::

    SIGNOFF PASS harpy_tfm-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record group compared all 16 items with ``runs/signoff.csv`` and found
them equal; every own check passed.

A clean build of the same commit in a fresh clone with an empty home (the
CI command, ``.ci/run``) gave a final DEF and a GDS byte-identical to those
of this run.

R5: the closure layout, whole sign-off
--------------------------------------

R5 is the base revision laid out with the closure changes of runs L5 to L9
(reset tree, four-buffer clock trunk, met1 capacity from the routed track
count) and the scan stripes split by flop count. Its whole sign-off was
stopped after the groups below had reported, because electrical had failed::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 4 pins over; worst rebuffer18977/A 0.5132 ns (at most 0.5), load_slew31831/A 0.5129 ns (at most 0.5)
            fail slew/shift/ss_100C_1v60: 4 pins over; worst rebuffer18977/A 0.5132 ns (at most 0.5), load_slew31831/A 0.5129 ns (at most 0.5)
    PASS  slack        48 of 48 items passed

The ECO stage aimed its repair at 0.47 ns and read every pin within it, while
the sign-off's own extraction read four pins at up to 0.513 ns, 9% above.
The ECO stage now aims at 0.45 ns. DRC, LVS, mutants and the rtl check were
not reached in R5.

R6: slew margin, antenna miss
-----------------------------

R6 is R5 with the ECO stage's repair aimed at 0.45 ns. Its whole sign-off
(``--record``) passed every group but one::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net15633 on met3 at u_bank_3/u_sram/csb0 (ratio 433.20, at most 400.00)
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    SIGNOFF FAIL harpy_tfm-base (not signed off): 28 passed; failed: antenna

The net runs 478 um from a repair inverter in the north half to the chip
select of bank 3 in the south row. The layout tool's own check of the same
database, with ``-verbose``, read the pin's met3 piece at a ratio of 108: it
counted the gate of a buffer that the net reaches only through met4 on that
piece, which the sign-off (and the physics of the met3 etch) does not.
Repairing with a wide margin was no answer, since a margin of 75% marked
2,276 nets. The route stage now puts a diode next to every signal input of
the nine SRAMs before global routing (509 diodes), so that the net into a
macro is protected at its pin whatever the tool's check reads. Slack at ss
in R6 was +0.162 ns setup and hold +0.067 ns at ff, with 52,980 cells and
546,991 um2 routed.

R7: the signed-off base layout
------------------------------

R7 is R6 with a diode beside each of the 509 SRAM signal inputs. Its whole
sign-off (``signoff run signoff/harpy_tfm.toml -j 14 --record``) ends::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    SIGNOFF PASS harpy_tfm-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - R7
   * - setup, func, ss / tt / ff (ns)
     - +0.117 / +2.603 / +3.597
     - +0.228 / +2.745 / +3.675
   * - hold, ss / tt / ff (ns)
     - +0.454 / +0.169 / +0.076
     - +0.357 / +0.193 / +0.079
   * - core_clk mean arrival at ss, worst clock slew
     - 6.69 ns, 144.7 ps
     - 5.34 ns, 131.9 ps
   * - routed cells, area
     - 52,715, 543,793 um2
     - 53,744, 548,047 um2
   * - global-route overflow at the route stage
     - 18,824
     - 19,971
   * - power at tt, IR drop
     - 130.1 mW, 0.042%
     - 132.1 mW, 0.042%

The diodes at the macro edges raised the global router's overflow at the
route stage from 10,120 (R6) to 19,971, above R4's. Detailed routing closed
with no violation. The own checks on R7 (``make own-checks``) all passed: the
four-state reset check, the floorplan and routed checks (88 passed each), the
scan shift of every chain of the routed netlist, the proof of the routed
netlist (equivalent), the throughput check (16,872 cycles) and the views
check (16 passed).
