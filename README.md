# Harpy-TFM

Harpy-TFM is the total-focusing-method volume imager of a phased-array
ultrasonic flaw detector ASIC. A 6x6 matrix probe on a wedge fires four
sparse transmit elements in turn. For every voxel of a steel volume the block
sums the 144 transmit-receive A-scans at the focal delay, and finds each
element's one-way time to the voxel in hardware by bisection on Snell's
condition at the planar wedge-to-steel interface. It takes gathers on a
96-bit AXI4-Stream from the acquisition front end, sends voxels on a 32-bit
AXI4-Stream to the DRAM writer, and is controlled over AHB-Lite.

The block is one flat level, `harpy_tfm`, in sky130hd (ss, 1.60 V, 100 C),
with three solver lanes, about 36,000 cells and nine SRAM macros of the kit.
Four revisions share one outline and every pin:

| revision | what it is | core clock | `ID` |
|---|---|---|---|
| `base` | the RTL in `rtl/` | 80 MHz | 0x48544D01 |
| `m1` | the base with an interrupt for gather errors, made in metal on the base's routed database from spare cells (`eco/m1/`) | 80 MHz | 0x48544D11 |
| `cw` | sign coherence weighting at the output and the gather-error interrupt, as patches to a copy of the RTL and bench (`eco/cw/`) | 80 MHz | 0x48544D12 |
| `cw100` | `cw` pipelined for a front end at 50 MS/s, with its memory clocks gated for a budget of 150 mW (`eco/cw/` then `eco/cw100/`) | 100 MHz | 0x48544D12 |

![Routed base revision, run N8](doc/images/route_base_small.png)

*Routed base revision with the gather loader's change (run N8, [full
size](doc/images/route_base.png); cw, run N6, [here](doc/images/route_cw.png);
cw100, run N10, [here](doc/images/route_cw100.png)), drawn by
`flow/picture.tcl`: six gather banks in two rows, the delay table, transmit table and partial sums along the
spine, the logic in the west column and the two spine channels. Gathers enter
on the west edge and voxels leave on the east; AHB-Lite, clocks and resets
are on the north edge, scan on the south edge.*

## Status

The gather loader's change (commit 4d09ee1; interface specification,
Abort) is in the RTL of every revision: an abort now discards a gather from
its beat 0 in the input buffer on, and no beat that an aborted run took or
held starts the next volume. It is laid out on release 1.5's routed
databases, which `make` rebuilds from the release's commit 937530a
([specification](doc/specification.rst), Layout of a change after a
release; [record](runs/loader_change.rst)), and m1 is made in metal on the
changed base.

**Release 1.6 (commit 719a09f) signs off all four revisions with the
change.** One `make signoff SIGNOFF_FLAGS=--release` from a clean clone of
that commit ([record](runs/release.rst), release 1.6) gave
`SIGNOFF PASS harpy_tfm-base`, `SIGNOFF PASS harpy_tfm-m1`,
`SIGNOFF PASS harpy_tfm-cw` and `SIGNOFF PASS harpy_tfm_cw100` (31 passed
each), passed every own check of every revision, and ended with exit 0
after 12,876 s. Its final DEF and GDS equal those of runs N8 (base), N9
(m1), N6 (cw) and N10 (cw100) byte for byte.

## Targets and results

| target | specification | base | m1 | cw | cw100 |
|---|---|---|---|---|---|
| core clock, setup at ss / tt / ff, func | 12.5 ns (cw100: 10 ns), 375 ps uncertainty, 5% OCV | +0.117 / +2.749 / +3.723 ns | +0.117 / +2.749 / +3.723 ns | +0.238 / +2.799 / +3.720 ns | +0.110 / +2.159 / +2.910 ns |
| setup at ss, shift | 40 ns | +0.113 ns | +0.113 ns | +2.236 ns | +0.293 ns |
| hold at ss / tt / ff | 0 or more, 50 ps uncertainty | +0.376 / +0.138 / +0.046 ns | +0.376 / +0.138 / +0.046 ns | +0.365 / +0.184 / +0.087 ns | +0.311 / +0.109 / +0.032 ns |
| tile period | at most 17,065 cycles | 16,872 cycles | 16,872 cycles | 16,872 cycles | 16,872 cycles, 168.7 us |
| size | about 36,000 cells | 34,597 in the sign-off's size check; the released netlist that the layout keeps, 34,700 after scan | 34,733 in the size check; the base's cells and 34 spare cells | released netlist 36,137 after scan | released netlist 38,957 after scan |
| starting utilization | base 44.5% within 0.2 points, the others at most 48% | 44.40% | the base's | 45.65% | 47.996% |
| spare cells | 1% to 2% of the cell area, within a derived reach | 58 clusters, 1.67% | 34 of the base's used | 59 clusters | 59 clusters |
| outline, pins | 3,333,590 um2 at most, the base's pins | 3,333,585 um2, held | frozen check passes | frozen check passes | frozen check passes |
| scan | 12 chains of about 600 flops at most | 461 to 552 flops | the base's | 463 to 558 flops | 463 to 600 flops |
| equivalence | each netlist equal to its RTL | pass | pass | pass | pass |
| global routing | no overflow before detailed routing | **not met**: 20,386 tracks | the base's routes | **not met**: 9,466 tracks | **not met**: 7,543 tracks |
| electrical, antennas | slew 0.5 ns, capacitance, fanout; no antenna violation | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| clock tree | propagated, near-mean arrival at port registers | mean 4.97 ns at ss, port skew 0.19 ns, slew 138 ps | as base | mean 4.93 ns at ss, port skew 0.10 ns | mean 5.10 ns at ss, port skew 0.17 ns (limit 0.5) |
| static IR drop | 3% per rail | 0.042% (estimate) | 0.042% | 0.042% | 0.035% (5 mW a macro) |
| power on the workload | cw100: at most 150 mW | 130.75 mW (estimate) | 130.76 mW | 128.6 mW | 136.7 mW (release 1.5: 135.3 mW) |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 98.4%, 96.3%; 28, 19 | 98.4%, 96.3%; 28, 19 | 98.6%, 96.7%; 28, 18 | 98.7%, 96.7%; 27, 19 |
| DRC, LVS | clean | clean | clean | clean | clean |
| routed cells | | 53,295 cells, 542,983 um2 | the base's | 54,508 cells, 553,115 um2 | 62,308 cells, 590,232 um2 |
| verdict | `SIGNOFF PASS` and own checks in one clean-clone run | signed off: `SIGNOFF PASS` and own checks (release 1.6) | signed off: `SIGNOFF PASS` and own checks (release 1.6) | signed off: `SIGNOFF PASS` and own checks (release 1.6) | signed off: `SIGNOFF PASS` and own checks (release 1.6) |

Figures are the sign-off command's, each with the loader's change, from
release 1.6's run and the runs whose layouts it repeats byte for byte: base
N8, m1 N9, cw N6, cw100 N10. The rows of starting utilization, spare cells and scan
are those of the released
layouts, which the change keeps; it replaces the loader's logic after the
floorplan (base: 677 released cells by 636, with the buffers of its
repairs; cw: 691 by 692 before the routed repair; cw100: 898 by 1,440). Paths
through the SRAMs, their power and the IR drop rest on typical-only SRAM
views and are estimates.

## Open items

- The base laid out from the changed RTL's netlist (`FROM_RTL=1`) starts at
  44.27% utilization, 0.03 points under the window of 44.5% within 0.2
  points: the new synthesis has 407,032 um2 of cells after scan against the
  409,169 um2 that set the frozen outline, and `make check-floorplan
  FROM_RTL=1` fails on it. That layout is not the base's: the base is
  release 1.5's placement with the change, 44.40%, and `make ci` now reads
  that placement for the base's floorplan check and its test (commit
  beb9db9). Until then `make check-floorplan` read a placement that a clean
  build of the change never writes.
- The change stage places by revision: the base's new cells are spread by
  the global placer at a density of 0.3 (trials N7a to N7f), while cw's and
  cw100's stand at the middle of their pins, as they closed in N6. In m1, a
  stage that released held nets round a slow net of the change made the
  route worse and was dropped (N9); its zero term in cluster 56 reads 0.467
  ns of slew by the stage's own timing, where the sign-off reads no pin of
  m1 above 0.4125 ns.
- cw100: 0.032 ns of hold at ff (run N10; 0.022 ns in N6, whose port skew
  of 0.491 ns the reclocking rule took to 0.172 ns). Placed timing of the
  released layout is -1.759 ns before the clock tree (18% of
  the period, run Q6), against the aim of about 5%. Its weight unit takes 19
  cycles a voxel, three of them held, because cw's testbench, locked as
  released, times an ABORT at the end of a run in fabric cycles and fails
  with 15 (review H2). Its core_clk chains hold 599 and 600 flops and its
  released starting utilization is 47.996%, 39 um2 under 48%; the change
  added 5,142 um2 of routed cells after the floorplan.
- cw100's power rests on the typical-only SRAM views and on the workload's
  select shares: a stream that selected the tables and partial sums in every
  cycle would draw about 150 mW (review P3). The macros' open rows were read
  from their netlists and modelled by a check in the memory wrappers; no
  electrical simulation of a macro was run (review P1), and a reset asserted
  within a gate's setup time may leave a runt macro clock pulse with every
  select inactive (review P6).
- Two of cw100's mutants, `memory_wake` inverted, change only the memory
  clocks; the sign-off's draw finds them alive with the locked testbench,
  and its extra bench `tb_memory_clocks` (`make memory-clocks`) kills both,
  which counts outside a release only.
- Global routing overflows in the two spine channels (20,386 tracks at the
  route stage in the base, 9,466 in cw, 7,543 in cw100), so the target of a
  global route without overflow is not met; detailed routing closes clean
  (`signoff/pending`).
- cw100's ECO stage reads long-wire slew on OpenRCX, the sign-off's
  extractor, leaves long wires to repeaters in the fill, puts a buf_16 by the
  driver where no fill lies along a wire, buffers the reset port's branches
  there too, and takes narrow gains in its routed repair; the 80 MHz
  revisions keep the rules of V9 (0.40 ns at 1,000 um on the stage's own
  extraction), under which the stage reads long wires up to a fifth low, so
  that their layouts stay as released. The bank spare clusters may now stand
  up to 180 um from their flops, which only cw100 needs (176 um in Q6).
- Review finding G7's discard after a missing `gather_tlast` has a unit run
  now; it also showed beat 0 of the next volume taken one cycle before the
  loader reports idle, which the interface now names (held for the next run).
- The comment on the gather loader's `in_flight` (`rtl/tfm_gather_load.sv`)
  says that an abort discards a gather from its beat 0 in the buffer on.
  That holds with the loader in a load state; with the loader between
  gathers the beat is held instead (interface specification, Abort). The
  comment is left as it is, since the RTL under the layouts awaiting
  sign-off is kept unchanged.
- Revision m1 routes 11 neighbours besides its own nets; its mapping names
  cells of K12's base; the bank clusters stand up to 36 um (base), 85 um
  (cw) from their flops' centre.
- cw's fault copies of the interrupt run were run in the simulator only.
- The sign-off's rtl check rests about 1,000 of 20,000 compare points on
  random cycles; `make prove-final` covers all of them. Shift mode is not
  searched by the crossings check; the scan shift simulation covers the
  chains. IR drop is static with ideal supplies at the met5 pins. The views
  have been used in no chip-level run.
- The duplicates scan lists three pairs of similar blocks in the flow and
  checks, left so as not to lay the released revisions out again; the
  Verilator build of the port-use runner repeats the throughput check's, and
  the memory clocks bench ties the top level's ports as the four-state reset
  check and the scan shift simulation do. The change stage repeats the fill
  placement and the closing checks of the ECO stage and the session setup of
  the metal change, the accuracy grid repeats the reference model's
  evaluation in vector form, and the datapath unit test's abort cases repeat
  their checks of an idle loader.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, side by side
within 15 threads, the model self-test, the unit tests, the sign-off
command's function checks of every revision (lock, design, bench, coverage,
mutants), synthesis and placement of base, cw and cw100 with the floorplan
and scan checks, the proofs of the placed netlists, the scan shift
simulations, the four-state reset checks, the early sign-off on each placed
layout, the saturated-count runs of m1, cw and cw100, and cw100's run with the
clocks' phase drifting, its use of the macro ports in the workload and its
memory clocks around a reset. It routes no revision, and lays the RTL out
from its netlist (`FROM_RTL=1`), but for the base's floorplan check and
that check's test on bad layouts: they read release 1.5's placement, on
which the base's change is made, which the release's own make places in
`build/released` from commit 937530a of the history. In a clean clone of
commit 719a09f (release 1.6) with an empty home folder, `.ci/run` ran its
42 steps in 2,005 s: 42 passed, 0 failed.

`make signoff` rebuilds every stage of the four revisions to GDS (base, cw
and cw100 from release 1.5's routed databases, which it first builds from
that release's commit in `build/released`, with the gather loader's change
made on them; m1 on the base's routed database), runs the whole sign-off of each
(`signoff/harpy_tfm.toml`, `harpy_tfm_m1.toml`, `harpy_tfm_cw.toml`,
`harpy_tfm_cw100.toml`, one at a time) and then each revision's own checks
(`make own-checks`: the four-state reset check, the floorplan and routed
checks, the scan shift simulation of the routed netlist, its proof against
the revision's RTL, the throughput check, the views check, the model checks
of the mutants, and by revision the unit tests, the start from the base, the
layer comparison, the saturated-count run, the drifting-phase run and, for
cw100, the power breakdown from its sign-off folder with that script's own
check, the use of the macro ports and the memory clocks around a reset). Each
layout stage saves its database under `build/harpy_tfm/REVISION/` and runs
again only when the content of one of its inputs changes; `make synth`,
`place`, `cts`, `route`, `eco`, `final`, `gds`, `layout` and `views` take
`REVISION=`. Only the sign-off command's `SIGNOFF PASS` signs a revision off.

A revision other than the base is built from a copy of `rtl/`, `tb/`,
`tests/` and `design.json` with its patches applied (`flow/revision_source.py`).
`FROM_RTL=1` lays a revision out from its netlist instead, as the checks of
every landing do: cw and cw100 then start from the base's saved power-grid
database. m1 always starts from the base's routed one. The constraints take the core period and
the port budgets of each speed grade from `constraints/grades.tcl`.

The project needs the machine's `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
[tools/](tools/README.rst), with OpenROAD, Verilator, KLayout, Python 3, the
sky130A kit under `$PDK_ROOT`, and SymbiYosys with Yosys, yices and z3 for
the model checks.

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, arithmetic, throughput, units, memories, clocks and resets, test, the speed grade cw100, floorplan |
| [doc/interface.rst](doc/interface.rst) | ports, register map, stream and AHB-Lite behaviour, errors, resets, requests that meet |
| [doc/units.rst](doc/units.rst) | signals between the units and their cycle contracts |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | outline, pins, supplies, clocks, budgets, resets, test and the hand-off views, for chip integration |
| [runs/](runs/README.rst) | the run table, the record of each run that decided something, and the releases |
| [tools/](tools/README.rst) | the tools, their versions and which one runs each step |
