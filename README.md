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

![Placed base revision, run P2](doc/images/place_base.png)

*Placed base revision (run P2): six gather banks in two rows, the delay
table, transmit table and partial sums along the spine, gathers entering on
the west edge, voxels leaving on the east.*

**The design is not signed off.** It has been placed, not yet routed; the
items still open are listed below.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 12.5 ns at ss_100C_1v60, 375 ps setup uncertainty | placed setup WNS -0.606 ns, TNS -2.184 ns, ideal clocks (allowed before the tree: -0.63 ns) | P2 |
| fabric clock | 20 ns, 600 ps setup uncertainty | placed worst slack +1.05 ns (haddr to hrdata) | P2 |
| hold | 50 ps at ss and ff | not run: no clock tree yet | |
| tile period | 1.01 x max(35,840 / lanes, 16,896) = 17,065 cycles at three lanes | 16,872 cycles | sign-off bench, `bench_tile_cycles` |
| size | about 36,000 cells; solver lanes 1 to 3 by the lane-count rule | 35,004 cells at three lanes (27,543 at two, 7,122 a lane) | S1, S2 |
| utilization | 44.5% (base) | 44.49% | P2 |
| outline | rectangle near 1.6:1 | core 2,305.06 x 1,430.72 um (1.611), die 2,316.10 x 1,441.60 um | P2 |
| pin edges | gathers west, voxels east, AHB-Lite, clocks and resets north, scan south | held by the floorplan check (87 passed) | P2 |
| signal layers | met1 to met4 | no signal pin or wire above met4 after placement; routing not run | P2 |
| scan | full scan, chains of one domain and edge, about 600 flops at most | 12 chains, 461 to 561 flops, scan shift simulation passes | P2 |
| equivalence | netlist equal to the RTL | placed netlist proved equal (scan_en held at 0) | P2 |
| routing | no overflow before detailed routing | 8,128 tracks over capacity in the spine channels | P2 |
| static IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run | |

S1, S2, P1 and P2 are described in [runs/](runs/README.rst). A figure taken
from the sign-off command names its check.

## Status

Done and checked:

- specification, interface specification and unit interfaces in `doc/`, with
  the review table of the plan;
- the bit-accurate reference model in `model/`, which writes the test cases;
- the RTL of every unit in `rtl/`, and its testbench in `tb/`: `signoff run
  signoff/harpy_tfm.toml --only lock,design,bench` passes, with 11 runs and
  `bench_tile_cycles` = 16,872, and the mutant bars pass (26 of 30, 14 of 20
  in control logic);
- constraints for the `func` and `shift` modes in `constraints/`, which pass
  the early sign-off run on the placed layout (lock, placement taps, sdc,
  constrained and exceptions);
- synthesis, floorplan, macro and pin placement, power grid, scan, placement,
  and the proof of the placed netlist against the RTL.

Open:

- global routing overflows in the spine channels, so detailed routing has not
  started; the clock tree, routing, GDS, and the whole sign-off run (timing
  with parasitics, electrical, power and IR drop, DRC and LVS) are not run;
- the locked goal `bench_tile_cycles` (at most 18,100) is the two-lane figure
  and needs locking again at 17,065 for three lanes (`signoff/pending`);
- the mutant survivors and what was done about them are listed in the
  testbench section of the review table;
- the coherence-weighting revision is not started;
- flat timing across a hierarchy does not apply, because the block is one
  flat level.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the model self-test, the sign-off command's
function checks (`signoff run signoff/harpy_tfm.toml --only
lock,design,bench,mutants`), the unit tests, the four-state reset check,
synthesis and the flow through placement, the floorplan and scan check and its
test on bad layouts, the proof of the placed netlist, the scan shift
simulation and the early sign-off run on the placed layout, and ends with a
count of passed and failed steps.

Other targets: `make synth`, `make floorplan`, `make place`,
`make check-floorplan`, `make scan-sim`, `make xcheck`. Each layout stage
saves its database under `build/harpy_tfm/REVISION/` and runs again only when
the content of one of its inputs changes.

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
| [runs/](runs/README.rst) | the run table and the record of each run that decided something |
| [tools/](tools/README.rst) | the tools, their versions and which one runs each step |
