# Harpy-TFM

Harpy-TFM is the total-focusing-method volume imager of a phased-array
ultrasonic flaw detector ASIC. A 6x6 matrix probe on a wedge fires four
sparse transmit elements in turn. For every voxel of a steel volume the block
sums the 144 transmit-receive A-scans at the focal delay, and finds each
element's one-way time to the voxel in hardware by bisection on Snell's
condition at the planar wedge-to-steel interface. It takes gathers on a
96-bit AXI4-Stream from the acquisition front end, sends voxels on a 32-bit
AXI4-Stream to the DRAM writer, and is controlled over AHB-Lite.

The block is one flat level, `harpy_tfm`, in sky130hd at 80 MHz (ss, 1.60 V,
100 C), with three solver lanes, about 35,000 cells and nine SRAM macros of
the kit. It is delivered in three revisions in one outline with the same pins:
`base`, whose RTL is `rtl/`; `cw`, which adds sign coherence weighting as the
patches in `eco/cw/` to a copy of that RTL and its testbench; and `m1`, the
base with an interrupt for gather errors, made in metal on the base's routed
database from spare cells (`eco/m1/`). Revision `cw` carries the same
interrupt in its RTL since release 1.3. `base` carries 58 clusters of spare
cells and `cw` 59, three and four of them beside the registers that firmware
reads for a run's outcome. The ID register tells the revisions apart
(0x48544D01, 0x48544D12 and 0x48544D11; bits 7:4 are the change step, and
the interrupt exists wherever it is not 0).

![Routed base revision, run K12](doc/images/route_base_small.png)

*Routed base revision with its spare cells (run K12, the final stage; [full
size](doc/images/route_base.png), and revision cw with the interrupt, run V9,
[here](doc/images/route_cw.png)), drawn by `flow/picture.tcl` and copied
from the build: six gather banks in two rows, the delay table, transmit table
and partial sums along the spine, the logic in the west column, the west
region, the two spine channels and the gaps between the macros. Gathers enter
on the west edge and voxels leave on the east; AHB-Lite, clocks and resets
are on the north edge of the west column, scan on its south edge.*

**All three revisions are signed off.** The whole sign-off runs end in
`SIGNOFF PASS harpy_tfm-base` (run K12, 29 passed), `SIGNOFF PASS
harpy_tfm-cw` (run V9, 30 passed, its frozen check included, with the
gather-error interrupt) and `SIGNOFF PASS harpy_tfm-m1` (run E3, 30 passed,
its frozen check included), all recorded ([spare cells](runs/spares.rst),
[cw with the interrupt](runs/cw_interrupt.rst), [metal
change](runs/metal_change.rst)).
Revision m1's change in metal adds, removes, moves and resizes no cell and
routes only its own nets and 12 neighbours that stood over its cells' pins
(82 nets rerouted); only li1, mcon, met1 to met4 and via to via3 differ from
the base's GDS.

**Release 1.3 is built from commit 3a6063a.** Against release 1.2 it
changes revision cw alone in function: cw takes the gather-error interrupt of
m1 in its RTL (`ID` 0x48544D12), with its bench, model, cases and review, and
is laid out again in the base outline with every pin unchanged (run V9). The
ECO stage gained three steps that change nothing on the base, the
saturated-count run of the bench joined the own checks of m1 and cw, and CI
runs its steps side by side. One `make signoff SIGNOFF_FLAGS=--release` in a
clean clone of the release commit, with no second call, ended in `SIGNOFF
PASS harpy_tfm-base` (30 passed), `SIGNOFF PASS harpy_tfm-m1` (31 passed)
and `SIGNOFF PASS harpy_tfm-cw` (31 passed), with the lock and record checks,
and every own check of the three revisions passed, the saturated-count runs of m1 and cw included (8,111 s, exit 0). The final DEF and GDS of base and m1 equal release 1.2's, and
cw's equal V9's ([record](runs/release.rst)). Still open: the global-route
overflow and the other items listed below.

**Release 1.2 is built from commit 9a4b035.** Against release 1.1 it adds
spare cells to base and cw (55 clusters by density and three beside the
counter and interrupt registers, 928 cells, 1.67% of the cell area after
scan), the ID register's revision field from one tie cell a bit, and revision
m1, the base with an interrupt for gather errors made in metal alone; base
and cw keep release 1.1's function, pins and outline. In a clean clone,
`make signoff SIGNOFF_FLAGS=--release` (release candidate b5a8e24) signed off
base and cw with the release bars and the lock check (`SIGNOFF PASS
harpy_tfm-base`, 30 passed; `SIGNOFF PASS harpy_tfm-cw`, 31 passed) and
stopped m1's run on a missing m1 netlist, which `make` did not build; after
that fix, m1's run in the same clone ended in `SIGNOFF PASS harpy_tfm-m1` (31 passed). Every final DEF and
GDS of the clone equals the signed-off file byte for byte, and the SHA-256
sums are in the [record](runs/release.rst). It left open, besides the
global-route overflow, cw without the interrupt and m1's saturated-count run
by hand only; release 1.3 closes both.

**Release 1.1 is built from commit c37bf05.** Against release 1.0 it
changes revision cw alone: the coherence weight is a sequential unit of 15
cycles a voxel that shares one multiplier and one subtractor, behind a pair
register in the drain, which cut the unit from 32,192 to 12,521 um2 and the
starting utilization from 48.58% to 45.42% with the arithmetic, pins, tile
period and base unchanged; the revision's ECO stage adds repeaters on long
wires left over the slew target; the new mutant survivor of its draw is
proved unobservable; and the netlist proofs' make targets are named
`prove-synth`, `prove-place` and `prove-final`. `make signoff` in a clean
clone of it rebuilt the base's final DEF and GDS byte for byte as release
1.0's and cw's as W9's, and signed both off again with the lock check
(runs R11 and W10); `signoff run --release` of each revision ended in `SIGNOFF PASS harpy_tfm-base` (30 passed) and `SIGNOFF PASS harpy_tfm-cw` (31 passed), runs R12 and W11 ([record](runs/release.rst)). Still
open: the global-route overflow of the spine channels, listed below.

**Release 1.0 was built from commit 55c2a69.** `make signoff` in a clean
clone of it rebuilt both layouts with the same final DEF and GDS as R7 and
W2 and signed both off again (runs R8 and W4), and `signoff run --release`
of each revision ended in `SIGNOFF PASS harpy_tfm-base` (30 passed) and
`SIGNOFF PASS harpy_tfm-cw` (31 passed), runs R9 and W5
([record](runs/release.rst)). The release carries the misses listed below.

## Targets and results

| target | specification | base | cw | m1 | run |
|---|---|---|---|---|---|
| core and fabric clocks | 12.5 ns and 20 ns at ss_100C_1v60, 375 and 600 ps setup uncertainty, 5% OCV | func: setup +0.090 ns at ss, +2.752 ns at tt, +3.725 ns at ff; shift at ss +0.129 ns; TNS 0 | func: setup +0.232 ns at ss, +2.804 ns at tt, +3.723 ns at ff; shift at ss +2.240 ns; TNS 0 | func: setup +0.090 ns at ss, +2.752 ns at tt, +3.725 ns at ff; shift at ss +0.128 ns; TNS 0 | K12, V9, E3: sign-off slack |
| hold | slack of 0 or more, 50 ps uncertainty, every corner and mode | +0.062 ns at ff, +0.140 ns at tt, +0.407 ns at ss | +0.071 ns at ff, +0.155 ns at tt, +0.365 ns at ss | +0.062 ns at ff, +0.140 ns at tt, +0.405 ns at ss | sign-off slack |
| tile period | 1.01 x max(35,840 / 3, 16,896) = 17,065 cycles | 16,872 cycles | 16,872 cycles; the drain 967 cycles a tile, 15 a voxel (D1) | 16,872 cycles | sign-off bench, goal bench_tile_cycles |
| size | about 36,000 cells; lanes 1 to 3 by the lane-count rule | 34,700 cells after scan, three lanes | 36,137 cells after scan with the interrupt; weight unit 1,417 cells, 12,521 um2 (C3) | the base's netlist and 34 spare cells | sign-off size |
| starting utilization | 44.5% within 0.2 points (base), at most 48% (cw) of the frozen outline | 44.40%; spare cells beside it 6,818 um2, 0.74% of the free core | 45.65%; spare cells 6,934 um2 | the base's | floorplan check |
| spare cells | clusters by the data flow and density, 1% to 2% of the cell area, within a derived reach | 58 clusters, 928 cells, 1.67% of the cell area after scan: 55 by density and 3 beside the counter and interrupt registers; farthest logic cell 316 um from a free cluster (bound 441 um) | 59 clusters, 944 cells, the fourth bank cluster at the interrupt registers' nine flops; 311 um | 34 of the base's spare cells used, in the bank clusters 55 to 57 and clusters 9 and 8 | floorplan and routed checks |
| outline | rectangle near 1.6:1, at most 3,333,590 um2 of die | die 2,312.42 x 1,441.60 um (3,333,585 um2), core aspect 1.609 | the same; sign-off frozen check: pins, pin order and outline equal the base's | frozen check: base layers, pins, pin order and outline equal the base's | goal die_area_um2; frozen |
| pins | gathers west, voxels east, AHB-Lite, clocks, resets north, scan south, met1 to met4 | held (routed check) | held, and equal to the base's | the base's | routed check; frozen |
| scan | full scan, chains of one domain and edge, about 600 flops at most | 12 chains, 461 to 552 flops | 12 chains, 463 to 558 flops, the interrupt's two flops on the fabric_clk chain | the base's chains; the two new flops are outside them | place logs; `make scan-sim-routed` |
| equivalence | each netlist equal to its own revision's RTL | sign-off equiv and rtl pass | the same, against the cw RTL | sign-off equiv (against the resynthesised m1 RTL) and rtl pass | sign-off equiv, rtl |
| global routing | no overflow before detailed routing | **not met**: 20,386 tracks at the route stage (19,971 in R7 without spare cells) | **not met**: 9,466 tracks (11,071 in K12) | the base's routes; the frozen check counts 82 nets rerouted, 70 of them the change's and 12 released neighbours | route log; frozen |
| electrical | slew 0.5 ns, capacitance and fanout limits | 0 pins over | 0 pins over | 0 pins over | sign-off electrical |
| antennas | no violation | 0 nets | 0 nets | 0 nets | sign-off antenna |
| clock tree | propagated, near-mean arrival at port registers | core_clk mean arrival 4.96 ns at ss, worst clock slew 138 ps | 4.91 ns, 143 ps | 4.96 ns, 138 ps | sign-off clocks |
| static IR drop | 3% per rail | 0.042%, an estimate | 0.042%, an estimate | 0.042%, an estimate | sign-off ir |
| power |  | 130.8 mW on the workload at tt, an estimate | 128.2 mW, an estimate | 130.8 mW, an estimate | sign-off power |
| coverage, mutants |  | lines 98.4%, branches 96.3%; mutants 28 of 30, 19 of 20 | lines 98.6%, branches 96.7%; mutants 28 of 30, 18 of 20 in control | lines 98.4%, branches 96.3%; mutants 28 of 30, 19 of 20 | sign-off coverage, mutants |
| DRC, LVS | clean | 0 DRC violations, LVS clean; macros as black boxes | 0 DRC violations, LVS clean | 0 DRC violations, LVS clean; only routing layers differ from the base's GDS (li1, mcon, met1 to met4, via to via3) | sign-off drc, lvs |
| routed cells |  | 53,330 cells, 542,978 um2, the spare cells included | 54,247 cells, 551,722 um2 | the base's | sign-off placement |

K12 is the round of whole sign-off runs of base and cw with their bank
clusters on the layout files of commit 7a9a576, E3 the sign-off of revision m1 on the same
files, V9 the sign-off of cw with the gather-error interrupt ([record](runs/cw_interrupt.rst)); K9 the round before the bank clusters (commit a28a1a4); R7
and W9 are the runs of release 1.1 without spare cells, whose figures the
records compare. R7 was the whole sign-off run of the base on commit 9652f12, W9 that of cw on
commit 9881e8b. The release commit 55c2a69, on which cw starts from the base's saved
database (run W3), rebuilt both layouts byte for byte from a clean clone and
gave every figure of this table again (runs R8 and W4), as did a rebuild
from commit 6dc2692 on a replaced machine (runs R10 and W6), and the other runs
are described in [runs/](runs/README.rst). A
figure taken from the sign-off command names its check. Paths through the
SRAMs, their power and the IR drop rest on typical-only SRAM views and are
estimates.

## Status

Done and checked:

- specification, interface specification and unit interfaces in `doc/`, with
  the review tables of the plan, the second review, the layout arrangement,
  the coherence-weighting drop and the testbench;
- the bit-accurate reference model in `model/` for both revisions, which
  writes the test cases of both;
- the RTL of every unit in `rtl/`, the drop as `eco/cw/rtl.patch`, and the
  testbench in `tb/` with `eco/cw/tb.patch`: 11 runs in the base and 12 in
  m1 and cw, whose interrupt run `gather_irq` ends each sign-off bench;
- constraints for the `func` and `shift` modes in `constraints/`, shared by
  both revisions;
- synthesis, floorplan, macros, pins, power grid, scan, placement, a designed
  core reset tree and clock trunk, clock trees, routing, the ECO stage on the
  routed database, the final database, DEF and the GDS merged with the
  macros', for each revision;
- the hand-off views of each revision (`make views`) with their check, and
  the [integration notes](doc/integration.rst);
- the mutant survivors of the sign-off (15, 18, 101 in base; 17, 20, 99 in
  cw, the same three changes, and 110 in cw, a change of the gather loader
  that its draw added after the area recovery), each proved to change nothing at the ports by
  the model checks of `make mutant-model-check` on the units that read what
  the mutant changes, in both revisions. The proof of 15 rests on two-clock
  facts that assume the specification's clock ratio and reset lengths
  ([record](runs/mutant_proofs.rst)); the equivalence checker gave no answer
  on any survivor.

**RTL freeze** of the base revision is declared at the state signed off in R4
(see [runs/](runs/README.rst)): every change to `rtl/` since needs a reason
from a report, a review or a failing test, written in its commit. The
changes since, to `rtl/` and to the revisions' RTL patches, are these (also
in the [run index](runs/README.rst)):

| commit | release | file | change | reason |
|---|---|---|---|---|
| 4644ea8 | 1.2 | `rtl/tfm_regs.sv`, new `rtl/tfm_id_strap.sv` | `ID` bits 7:0 from one tie cell a bit; read values unchanged | a later revision must be able to change its `ID` in metal alone (specification, Metal changes) |
| c29f726, 797ee32 | 1.1 | `eco/cw/rtl.patch` | the coherence weight as a sequential unit | cw's starting utilization of 48.58% over its 48% limit (run record of the area recovery), then the first placement's -3.38 ns in the weight's multiply cycle |
| 4891dbf | 1.2 | `eco/m1/rtl.patch` | revision m1's gather-error interrupt, `ID` 0x48544D11 | the change of function that m1 makes in metal |
| c163294 | 1.3 | `eco/cw/rtl.patch` | cw takes m1's interrupt, `ID` 0x48544D12 | firmware for cw relies on the interrupt as on m1 |

- spare cell clusters in both revisions: 55 by density in the place stage
  (`flow/spares.tcl`) and three (base) or four (cw, whose interrupt bank has
  nine flops) beside the counter and interrupt registers in the fill of the routed layout (`flow/bank_spares.tcl`), held to the plan
  by the floorplan and routed checks, whose tests fail on a layout with a
  cluster removed and on a bank cluster with the window mix;
  the ID register's revision field from one tie cell a bit;
- revision m1: the interrupt's specification, RTL patch, model, cases and
  bench patch (`eco/m1/`; the bench's new run passes, and seven faulty RTL
  copies each fail it), its review (doc/design_review.rst, M1 to M10), and
  the change in metal by `flow/metal_eco.tcl` and the mapping
  `eco/m1/mapping.tsv` on the base's routed database, routed in a session of
  its own that holds every other net's wiring (`flow/metal_eco_route.tcl`),
  whose frozen check passes with no cell added, removed, moved or resized;
- the own checks of release 1.3's clean-clone `make signoff` (after the
  sign-off runs of each revision, one call, exit 0): in each revision the
  four-state reset check, the routed check (92 passed) and, but in m1, the
  floorplan check, the scan shift simulation of the routed netlist (12
  chains, 0 wrong bits), its proof against the revision's RTL (equivalent),
  the throughput check (16,872 cycles, limit 17,065), the views check (16
  passed) and the model checks of the mutants (21 passed) pass; for base the
  tests of the routed and views checks, for m1 the layer comparison and the
  saturated-count run, for cw the unit tests (14 and 3 passed), the test of
  its start from the base and the saturated-count run ([record](runs/release.rst));
- revision cw with the gather-error interrupt: RTL patch, model, cases,
  bench (its new runs pass, and release 1.2's cw RTL and eight faulty copies
  fail them), review (doc/design_review.rst, G1 to G7, no RTL fault found),
  mutant draw (survivors 17, 20, 99 and 110, each proved by its model check)
  and layout (run V9);

Open:

- revision m1 routes only its own nets but for 12 neighbours that the
  routing session released where their wires left the change's spare cells
  no track (82 nets rerouted, 70 of them the change's); with every other net
  held, its first routes on K9's clusters went round the held wires and
  missed the slew target (run E2, 19 pins), and E1, whose router moved 134
  neighbours, missed it too (17 pins) ([record](runs/metal_change.rst));
- the mapping names nets and cells of K12's base by their names in its
  routed netlist (such as a repair buffer on `hwdata[3]`), so a base laid out
  again needs the mapping checked against it before the change is rebuilt;
- the interrupt registers' bank cluster of the base stands where the fill
  left room, its cells up to 36 um from the flops' centre, since the fill
  beside them is thin (cw's bank clusters, run V9, below);
- the duplicates scan lists `flow/bank_spares.tcl`'s tie wiring of a cluster
  as the same shape as `flow/spares.tcl`'s (11 lines), the spare parser of
  the floorplan check as that of the views check, and the closing block of
  `flow/metal_eco.tcl` as that of `flow/eco.tcl`; one procedure could serve
  each pair, but changing `spares.tcl` reruns the place stage of both
  layouts, so it waits for the next change to the base;
- revision cw's review finding G7 (the discard after a missing
  `gather_tlast` on the last gather goes on after the run) has no bench run;
  only the review's own run, kept outside the repository, showed it;
- the faulty copies of cw's RTL that show its interrupt run failing were run
  in the simulator, not through the sign-off command, and the gate-level
  runs of the review were not repeated on the final netlist;
- the ECO stage reads the slew at the end of a long wire up to a fifth under
  the sign-off's reading; it now holds pins 1,000 um or more from their
  drivers to 0.40 ns with repeaters on the wire's own route, a rule set from
  cw's three such wires in run V9 (the base has none);
- cw's bank clusters stand where the fill left room, cells up to 85 um from
  the centre of their eight counter flops (the spread within a cluster
  stays under 30 um);
- global routing overflows in the two spine channels in both layouts
  (20,386 tracks at the route stage in K9 and K12 with the spare cells,
  19,971 in R7 without them, 9,466 in cw's V9 with the interrupt, 11,071 in
  cw's K9 and K12 and 11,045 in W9,
  18,824 in R4; the
  diodes at the SRAM inputs raised it from 10,120 in R6), so the target of a global route without overflow is not met; the
  route stage accepts the congested routes, with the reason in the flow
  settings, and detailed routing closes clean (`signoff/pending`, review L2);
- the sign-off's rtl check rests about 1,000 of 20,000 compare points on
  random cycles in each revision; the project's own proof of each routed
  netlist (`make prove-final`) covers all of them;
- the shift mode is not searched by the crossings check (it only shifts
  chains), and the chains are checked by the project's scan shift simulation;
- IR drop is static, with ideal supplies at the met5 pins; no bump plan was
  given. The views have been used in no chip-level run;
- flat timing across a hierarchy does not apply, because the block is one
  flat level.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. For the base revision it runs the model self-test,
the sign-off command's function checks (`signoff run signoff/harpy_tfm.toml
--only lock,design,bench,coverage,mutants`), the unit tests, the four-state
reset check, synthesis and the flow through placement, the floorplan and scan
check and its test on bad layouts, the proof of the placed netlist, the scan
shift simulation and the early sign-off run on the placed layout. For
revision `cw` it runs synthesis and the flow through placement, the function
checks of `signoff/harpy_tfm_cw.toml` with coverage and mutants, the unit
tests of the weight and the datapath, the four-state reset check, the
floorplan and scan check, the proof of the placed netlist, the scan shift
simulation and the early sign-off run. For revision `m1` it runs synthesis,
the function checks of `signoff/harpy_tfm_m1.toml` with coverage and
mutants, the four-state reset check and the saturated-count run, which cw
runs too. Independent steps run side by side in lanes (one for each
revision, one for each revision's function checks, the checks of the placed
layouts and the unit tests), with a fixed thread count each and no more than
15 threads at a time, and the run ends with a count of passed and failed
steps. CI routes no revision: the clock trees, routing, ECO and GDS, the
routed checks, the proofs of the routed netlists, the views and the tests of
the routed and views checks on bad inputs are left to `make signoff`. In a
clean clone of the release 1.3 commit 3a6063a, alone on this machine's 15
cores with an empty home folder, `.ci/run` passed all 29 steps in 522 s; the
longest steps are the function checks of the base and cw (487 and 511 s).
Run one step after another, the 26 steps of release 1.2 took 1,656 and
2,062 s beside that release's sign-off runs.

    make signoff

rebuilds every stage of the three revisions to GDS (base, then m1 on the
base's routed database, then cw), runs the whole sign-off of each
(`signoff/harpy_tfm.toml`, `signoff/harpy_tfm_m1.toml` with its frozen check
of the base layers, `signoff/harpy_tfm_cw.toml`, one at a time) and then each
revision's own checks (`make own-checks`:
`xcheck`, `check-floorplan`, `check-routed`, `scan-sim-routed`,
`prove-final`, `throughput`, `check-views`, `mutant-model-check`, for base `test-check-routed`
and `test-check-views`, for cw `units-revision`, `test-from-base` and
`gather-saturated`, and for m1 the same checks but the floorplan check, with
`compare-layers`, which compares its GDS with the base's by layer, and
`gather-saturated`; `make test-compare-layers` shows that comparison failing
on the base against cw). `make gather-saturated` runs the revision's bench
with a count of gather errors that saturates at 0xFFFF (65,664 gathers, 577
ms of the block, about 30 s in the simulator); it is the only test that
fails on an RTL that ignores that count, and it runs in CI as well,
each of which runs even when one before it fails. `make signoff-revision
REVISION=cw` does this for one revision. Only the sign-off command's
`SIGNOFF PASS` signs a revision off.

    make views REVISION=base

writes the hand-off views of a revision from its final database into
`build/harpy_tfm/REVISION/views/`: the GDS, the abstract LEF, the netlist with
and without supply pins, Liberty timing models and SPEF at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, the SDC of the `func` and `shift` modes, the
pin order and the clock insertion at each corner, with a `SHA256SUMS` list.
It runs again only when the content of one of its inputs changes, and a
rebuild gives the same files. `make check-views` reads every view back
against the routed layout, and `make test-check-views` shows that check
failing on a moved pin and on a missing timing model. The
[integration notes](doc/integration.rst) say how the views are used.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make clock-report`, `make route`, `make eco`, `make final`, `make gds`, `make layout`. Each
layout stage saves its database under `build/harpy_tfm/REVISION/` and runs
again only when the content of one of its inputs changes.

With `REVISION=cw` make writes a copy of `rtl/`, `tb/`, `tests/` and
`design.json` under `build/harpy_tfm/cw/src/`, applies every `eco/cw/*.patch`
to it in name order (`flow/revision_source.py`) and builds from the copy's
`build/harpy_tfm/cw/design.json`, so `make synth REVISION=cw` and the later
targets take the `cw` RTL while `rtl/` stays the base's. The `cw` layout
starts from the base's saved database after its grid stage, which make builds
first: outline, rows, tracks, pins, macros, blockages, taps and grid are read
from it into the `cw` netlist (`flow/from_base.tcl`), and that stage fails
unless each of them equals the base's. `make units-revision
REVISION=cw` runs the unit tests of the weight and of the datapath on that
copy (about four minutes on three processors). `REVISION=m1` writes its copy
the same way from `eco/m1/*.patch`, and its layout is the ECO stage
`flow/metal_eco.tcl` on the base's final database with the mapping
`eco/m1/mapping.tsv`, then the final stage.

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named in
[tools/](tools/README.rst), with OpenROAD, Verilator, KLayout, Python 3 and the
sky130A kit under `$PDK_ROOT`. The model checks of the mutants need
SymbiYosys, Yosys with its SystemVerilog reader (`read_slang`), yices and z3.

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, arithmetic, throughput, units, memories, clocks and resets, test, floorplan |
| [doc/interface.rst](doc/interface.rst) | ports, register map, stream and AHB-Lite behaviour, errors, resets, requests that meet |
| [doc/units.rst](doc/units.rst) | signals between the units and their cycle contracts |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | outline, pins, supplies, clocks, budgets, resets, test and the hand-off views, for chip integration |
| [runs/](runs/README.rst) | the run table and the record of each run that decided something |
| [tools/](tools/README.rst) | the tools, their versions and which one runs each step |
