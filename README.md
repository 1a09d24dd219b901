# Harpy-TFM

Harpy-TFM is the total-focusing-method volume imager of a phased-array
ultrasonic flaw detector ASIC. A 6x6 matrix probe on a wedge fires four
sparse transmit elements in turn; for every voxel of a steel volume the block
sums the 144 transmit-receive A-scans at the focal delay, and finds each
element's one-way time to the voxel in hardware by bisection on Snell's
condition at the planar wedge-to-steel interface. It takes gathers on a
96-bit AXI4-Stream from the acquisition front end, sends voxels on a 32-bit
AXI4-Stream to the DRAM writer, and is controlled over AHB-Lite.

The block is one flat level, `harpy_tfm`, in sky130hd at 80 MHz (ss, 1.60 V,
100 C), with three solver lanes, about 35,000 cells and nine SRAM macros of
the kit. It is delivered in two revisions in one outline: `base`, and `cw`
with sign coherence weighting. This tree holds the base revision.

![Routed base revision, run R4](doc/images/route_base_small.png)

*Routed base revision (run R4; [full size](doc/images/route_base.png)): six
gather banks in two rows, the delay table, transmit table and partial sums
along the spine, the logic in the west column, the west region, the two
spine channels and the gaps between the macros; gathers enter on the west
edge, voxels leave on the east, AHB-Lite, clocks and resets on the north edge
of the west column, scan on its south edge.*

**The base revision is signed off for this first full pass**: the whole
sign-off run on the routed, GDS-streamed layout (run R4) ends in
`SIGNOFF PASS harpy_tfm-base`. Items that stay open are listed below. The
coherence-weighting revision `cw` has its RTL as a patch in `eco/cw/`, a first
synthesis proved equal to its RTL (run C1) and unit tests, and is neither laid
out nor signed off.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 12.5 ns at ss_100C_1v60, 375 ps setup uncertainty | routed setup WNS +0.117 ns, TNS 0 (func); +0.237 ns (shift, recovery) | R4, sign-off slack |
| fabric clock | 20 ns, 600 ps setup uncertainty | no endpoint misses at any corner or mode (the slack group reports the worst of both clocks together) | R4, sign-off slack |
| hold | slack of 0 or more with 50 ps hold uncertainty, every corner | +0.076 ns at ff_n40C_1v95, +0.169 ns at tt, +0.454 ns at ss, both modes | R4, sign-off slack |
| tile period | 1.01 x max(35,840 / lanes, 16,896) = 17,065 cycles at three lanes | 16,872 cycles | sign-off bench `bench_tile_cycles`; `make throughput` |
| size | about 36,000 cells; solver lanes 1 to 3 by the lane-count rule | 34,659 cells after scan at three lanes (27,543 at two in the first synthesis, 7,122 a lane) | S1, S2, R4 |
| utilization | 44.5% (base) | 44.44% of the frozen outline | R4, floorplan check |
| outline | rectangle near 1.6:1 | core 2,301.38 x 1,430.72 um (aspect 1.609), die 2,312.42 x 1,441.60 um (3.334 mm2) | R4, routed check |
| pin edges | gathers west, voxels east, AHB-Lite, clocks and resets north, scan south | held on the routed layout (routed check, 88 passed) | R4 |
| signal layers | met1 to met4 | 0 nets above met4 | R4, sign-off routing |
| scan | full scan, chains of one domain and edge, about 600 flops at most | 12 chains, 461 to 553 flops; the shift of every chain of the routed netlist passes | R4, `make scan-sim-routed` |
| equivalence | netlist equal to the RTL | routed netlist proved equal (scan_en held at 0); sign-off rtl and equiv pass | R4, `make eqcheck-final` |
| routing | no overflow before detailed routing | **not met**: 8,698 tracks over capacity at the route stage (18,824 in R4); detailed routing closes with 0 violations | L9 |
| electrical | slew 0.5 ns, capacitance and fanout limits | 0 pins over; worst slew 0.363 ns | R4, sign-off electrical |
| static IR drop | 3% per rail | 0.042% (VGND), 0.041% (VPWR), an estimate: supplies fed at every met5 pin, SRAM power from Liberty | R4, sign-off ir |
| power | | 130.1 mW on the workload at tt (73.2 mW macros), an estimate | R4, sign-off power |
| DRC, LVS | clean | 0 DRC violations (236 rules, density not checked), LVS 0 opens, 0 shorts; macros as black boxes | R4, sign-off drc, lvs |

S1 to R4 are described in [runs/](runs/README.rst). A figure taken from the
sign-off command names its check. Paths through the SRAMs, their power and
the IR drop rest on typical-only SRAM views and are estimates.

## Status

Done and checked:

- specification, interface specification and unit interfaces in `doc/`, with
  the review table of the plan, the second review and the layout arrangement;
- the bit-accurate reference model in `model/`, which writes the test cases;
- the RTL of every unit in `rtl/`, and its testbench in `tb/`: 11 runs, line
  coverage 98.4% and branch coverage 96.3%, mutants 28 of 30 and 19 of 20 in
  control logic;
- constraints for the `func` and `shift` modes in `constraints/`;
- synthesis, floorplan, macros, pins, power grid, scan, placement, clock
  trees, routing, the ECO stage on the routed database, the final database,
  DEF and the GDS merged with the macros';
- the whole sign-off run on the routed base layout: SIGNOFF PASS (run R4);
- the hand-off views of the base revision from that layout (`make views`),
  read back by `make check-views` (16 passed), with the
  [integration notes](doc/integration.rst).

**RTL freeze** is declared at the state signed off in R4 (see
[runs/](runs/README.rst)): from here on every change to `rtl/` needs a reason
from a report, a review or a failing test, written in its commit.

Open:

- global routing overflows in the two spine channels (8,698 tracks at the
  route stage of run L9, 5,945 above the spine), so the target of a global
  route without overflow is not met after three floorplans that moved units
  out of the channels; the route stage accepts the congested routes, with the
  reason in the flow settings, and detailed routing closes clean;
- the layout of run L9 (core reset tree, shorter clock trunk, met1 capacity
  from the routed track count) passed the sign-off's slack, electrical,
  placement, routing and antenna groups; the whole sign-off has not been run
  on it, so the signed-off record is still R4;
- the locked goal `bench_tile_cycles` (at most 18,100) is the two-lane figure
  and needs locking again at 17,065 for three lanes (`signoff/pending`); the
  project's throughput check holds the three-lane limit meanwhile;
- the mutant survivors (15, 18, 101) are believed to change nothing at the
  ports, but their proofs against the original RTL (`make mutant-proofs`)
  end without an answer; the testbench section of the review table gives
  the reasoning for each;
- the sign-off's rtl check rests 1,001 of 20,187 compare points on random
  cycles; the project's own proof of the routed netlist covers all of them;
- the shift mode is not searched by the crossings check (it only shifts
  chains), and the chains are checked by the project's scan shift simulation;
- IR drop is static, with ideal supplies at the met5 pins; no bump plan was
  given;
- the released core reset reaches the core domain's flops through a tree
  built by the flow, at most 7.3 ns after the synchronizer at ss with a
  spread of 2.3 ns (run L9; a chain of 45 buffers and 9.1 ns in R4);
- the views have been used in no chip-level run, and the drop along the
  block's met5 straps is left to the chip's share of the IR limit;
- flat timing across a hierarchy does not apply, because the block is one
  flat level.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the model self-test, the sign-off command's
function checks (`signoff run signoff/harpy_tfm.toml --only
lock,design,bench,coverage,mutants`), the unit tests, the four-state reset
check, synthesis and the flow through placement, the floorplan and scan check
and its test on bad layouts, the proof of the placed netlist, the scan shift
simulation, the early sign-off run on the placed layout, then the clock trees,
routing, ECO and GDS, the routed outline and pin check and its test on bad
layouts, the scan shift and the proof of the routed netlist, the hand-off
views with their check and its test on bad views, and the throughput check
with its test on bad logs, and ends with a count of passed and failed steps.

    make signoff

rebuilds every stage to GDS, runs the whole sign-off (`signoff run
signoff/harpy_tfm.toml`) and then the project's own checks (`make
own-checks`: `xcheck`, `check-floorplan`, `check-routed`, `scan-sim-routed`,
`eqcheck-final`, `throughput`, `check-views`), each of which runs even when
one before it fails. Only the sign-off command's `SIGNOFF PASS` signs the
design off.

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
targets take the `cw` RTL while `rtl/` stays the base's. `make units-revision
REVISION=cw` runs the unit tests of the weight and of the datapath on that
copy (about five minutes on three processors).

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named in
[tools/](tools/README.rst), with OpenROAD, Verilator, KLayout, Python 3 and the
sky130A kit under `$PDK_ROOT`.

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
