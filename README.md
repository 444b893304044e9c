# tcm_bank

`tcm_bank` is the ODU path and tandem-connection monitor bank of a 4.8 Tb/s OTN
switch, on ASAP7 at 1.0 GHz. It watches one sixth of the switch's ODU traffic
without touching it: four copies of the hardened partition `tcm_slice` each take
one 256-bit tap word a cycle and keep 256 channel contexts with seven monitored
levels (PM and TCM1 to TCM6), and the top level retimes the taps, runs the
AXI4-Lite registers, moves the error counters into snapshot SRAMs once a second,
raises interrupts and carries another block's 640-bit through bus from west to
east. The block holds 36 SRAM macros.

![tcm_slice after placement](runs/img/tcm_slice_place.png)

The design is **not signed off**. Both levels are placed at 1.0 GHz and the slice
has its clock tree and scan chains, but neither level routes yet: the slice's
global route overflows (`runs/006_slice_cts_groute.rst`).

## Targets and results

Figures come from the run records in `runs/` and the commit named there.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Tap throughput | 1,024 Gb/s | 1,024 Gb/s (`FIGURE tap_gbps`) | signoff bench, commit `1c54163` |
| Testbench on RTL | 8 runs pass | 8 of 8 pass | signoff bench, commit `1c54163` |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | `runs/003_bench_mutants.rst` |
| Slice WNS at placement, SS, func | >= -50 ps | +53.7 ps | `runs/002_slice_place.rst` |
| Slice utilisation | 53% placed and routed | 50.1% at placement, 53.4% after the tree | `runs/002_slice_place.rst`, `runs/006_slice_cts_groute.rst` |
| Slice timing after the tree, SS / FF | setup and hold >= 0 | setup +20.0 ps, hold +20.2 / +14.2 ps | `runs/006_slice_cts_groute.rst` |
| Slice global route | no overflow | 185,570 overflow (failed) | `runs/006_slice_cts_groute.rst` |
| Top global route after placement | no overflow | 1,689 overflow (trial) | `runs/007_bank_groute.rst` |
| Coverage | 90% of lines and branches | 99.3% lines, 98.7% branches | `runs/005_own_checks.rst`, commit `597b545` |
| No unknown control output after reset | none | none in 31,362 samples | `runs/005_own_checks.rst` |
| Slice outline | about 1.5:1 | 233.82 x 155.79 um core | `runs/002_slice_place.rst` |
| SLVT share, slice | at most 28% | 10.1% | `runs/002_slice_place.rst` |
| Slice cells | plan 22,000, `cells = 44000` | 47,825 mapped (over, see below) | `runs/001_slice_synthesis.rst` |
| Top's own cells | plan 14,000, `cells = 28000` | 17,085 at the flow's synthesis (4,735 of them QN inverters) | `runs/004_bank_place.rst` |
| Top WNS at placement, SS, func | >= -50 ps | core +125.3, cfg +293.8, fabric +230.1 ps (estimates) | `runs/004_bank_place.rst` |
| Channel between slices | at most 12 um | 10.26 um | `runs/004_bank_place.rst` |
| Setup, hold, IR, DRC, LVS at sign-off | locked limits | not run | |

## What is closed and what is open

Closed: the specification (`doc/`), the RTL of both levels, the reference model
and the self-checking testbench (29 of 30 mutants caught), the constraints of
both levels in both modes, the flow through placement of both levels, the slice's
clock tree and scan chains, the floorplan, target and flow checks, the four-state
simulation, and the early sign-off runs of both levels.

Open, each with its figure in the run records:

- The slice does not route on M2 to M5: its global route overflows by 185,570,
  mostly on the horizontal layers in the band above the SRAMs, where the
  144-entry flop queue and its read select sit (design review R16). This blocks
  routing, the GDS, the routed views and every sign-off check past the early
  group at both levels.
- At the top, the router closes M7 over a block that obstructs M6; with M8 given
  to the router at no capacity the trial overflow is 1,689. An abstract that
  leaves the slice's M6 straps to its pins routed with no overflow in a trial,
  and is not made yet.
- The slice is 47,825 cells against the planned 22,000 and the limits' setting of
  44,000, because the 144-entry event queue that the rated aligned burst needs is
  held in flops. The specification gives the derivation.
- The top's timing figures rest on views of the placed slice and are estimates.
  Its flow gate still reports 40 `check_setup` lines (the reset inputs have no
  input delay, and the slices' scan outputs are unconstrained at the top).
- Gate-level simulation, equivalence, crossings, sign-off timing with extracted
  parasitics, power, IR drop, DRC and LVS have not run. The RTL is not frozen.

## Building

Tools the project needs, all as installed on the build machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS signs a level off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU make
and Python 3.11. The ASAP7 platform is read where it lies in
`$FLOW_HOME/platforms/asap7`.

| Command | Result |
|---|---|
| `make LEVEL=tcm_slice place` | the slice through synthesis, floorplan, grid, scan flops and placement in `build/tcm_slice/` |
| `make LEVEL=tcm_slice check` | the placement reports, the floorplan check and the flow gate |
| `make LEVEL=tcm_slice cts` | the clock tree, scan stitching and repair (`groute`, `route`, `final`, `gds` follow) |
| `python3 scripts/four_state.py` | the four-state simulation after reset |
| `make LEVEL=tcm_bank place` | the top level on the slice's views |
| `python3 model/tcm_model.py --selftest` | the reference model's own tests |
| `python3 model/make_vectors.py` | regenerates `tb/vectors/` |

The test command, which CI runs through `.ci/run`, is:

    scripts/ci.sh

It runs `signoff run --only lock,design,bench,mutants` on the top and
`--only lock,design` on the slice, takes the slice through placement with its
floorplan check and flow gate, and runs `signoff run --early` on both levels.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` has models of the three SRAMs |
| `tb/`, `model/` | the top-level testbench, its vectors, and the Python reference model |
| `constraints/` | SDC per level and mode |
| `flow/` | the make stages, per-level settings and the technology set-up |
| `scripts/` | CI, the floorplan check and the flow gate |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and records |
