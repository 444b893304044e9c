# tcm_bank

`tcm_bank` is the ODU path and tandem-connection monitor bank of a 4.8 Tb/s OTN
switch, on ASAP7 at 1.0 GHz. It watches one sixth of the switch's ODU traffic
without touching it: four copies of the hardened partition `tcm_slice` each take
one 256-bit tap word a cycle and keep 256 channel contexts with seven monitored
levels (PM and TCM1 to TCM6), and the top level retimes the taps, runs the
AXI4-Lite registers, moves the error counters into snapshot SRAMs once a second,
raises interrupts and carries another block's 640-bit through bus from west to
east. The block holds 36 SRAM macros.

![tcm_slice routed: six SRAMs on the south edge with wires-only channels, register files in the north-west corner](runs/img/tcm_slice_route.png)

![tcm_bank routed after its ECO: four slices, the spine with its four snapshot SRAMs, M6 along the spine and M7 over the slices to their pins](runs/img/tcm_bank_route.png)

The design is **not signed off**. The RTL is frozen (commit `32ceb34`, outlines and the one later change in
`doc/specification.rst`, section RTL freeze). Both levels are routed, streamed to
GDS and run through `signoff run`. The slice passes placement, routing, grid,
DRC, LVS, equivalence, crossings, bench and coverage, and misses setup, hold,
slew and clock skew (`runs/012_slice_route_signoff.rst`). The top, after one ECO
round, passes structure, crossings, equivalence, grid, LVS, bench, coverage,
mutants, gate-level simulation, power and IR drop, and misses slack, slew,
clock skew, DRC (the grid's M7 via pads, fixed in the flow since) and the
levels check, which needs the slice's own run to pass
(`runs/014_bank_route_signoff.rst`). Every miss stands in `signoff/pending`
with its figure.

## Targets and results

Figures come from the run records in `runs/` and the commit named there.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Tap throughput | 1,024 Gb/s | 1,024 Gb/s (`FIGURE tap_gbps`) | signoff bench, commit `32ceb34` |
| Testbench on RTL | every run passes | 10 of 10 pass | `runs/018_slice_mutants_release.rst`, commit `85d349c` |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | `runs/018_slice_mutants_release.rst`, commit `85d349c` |
| Mutants caught, slice | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 through the top's bench, which a release counts (28 of 30 with the slice bench) | `runs/018_slice_mutants_release.rst`, commit `85d349c` |
| Coverage | 90% of lines and branches | 99.2% lines, 98.6% branches | `runs/018_slice_mutants_release.rst`, commit `85d349c` |
| Slice utilisation | 53% | 52.9% after the tree, 53.1% routed | `runs/010_slice_routability.rst`, `runs/012_slice_route_signoff.rst` |
| Slice outline | about 1.5:1 | 238.572 x 159.03 um core (1.50:1) | `runs/010_slice_routability.rst` |
| Slice global route | no overflow | 0 | `runs/010_slice_routability.rst` |
| Slice timing after global route, SS / FF | setup and hold >= 0 | setup -10.2 ps (3 endpoints), hold +13.0 / -3.5 ps (1 endpoint) | `runs/010_slice_routability.rst` |
| Slice detailed route | no violation | 0 violations, 27 min | `runs/012_slice_route_signoff.rst` |
| Slice sign-off timing, SS / FF | setup and hold >= 0 | setup -68.3 ps (59 endpoints), hold -14.4 ps at FF (3 endpoints) | `runs/012_slice_route_signoff.rst` |
| Slice DRC and LVS at sign-off | pass | pass | `runs/012_slice_route_signoff.rst` |
| Slice slew and clocks at sign-off | locked limits | 429 pins over 320 ps; port skew 63.6 ps (limit 50); 21 clock pins over 60 ps | `runs/012_slice_route_signoff.rst` |
| Unit R and C of the estimates, slice | within 5% of extraction | R within 0.1%; C 0.6% (M2), 37.5% (M3), 14.2% (M4), 55.5% (M5) high | `runs/012_slice_route_signoff.rst` |
| Stage WNS against sign-off, slice | at most 20 ps optimistic | placement +70.7, clock tree +71.6, global route +38.1 ps | `runs/012_slice_route_signoff.rst` |
| Slice clock insertion at SS | reported | 335.0 to 463.9 ps, mean 363.1 ps | `runs/012_slice_route_signoff.rst` |
| Slice cells | plan 22,000, `cells = 44000` | 64,762 mapped (over, see below) | `runs/010_slice_routability.rst` |
| Top's own cells | plan 14,000, `cells = 28000` | 17,085 at the flow's synthesis (4,735 of them QN inverters) | `runs/004_bank_place.rst` |
| Channel between slices | at most 12 um | 10.26 um | `runs/004_bank_place.rst` |
| No unknown control output after reset | none | none in 31,362 samples | `runs/005_own_checks.rst` |
| Scan shift through every chain | no broken or unknown bit | slice: 8 of 8 chains of the final netlist (16,015 flops); top with the slices: 40 of 40 (69,892 flops) | `runs/012_slice_route_signoff.rst`, `runs/014_bank_route_signoff.rst` |
| SLVT share, slice | at most 28% | 4.1% routed | `runs/012_slice_route_signoff.rst` |
| Top clock tree, SS | registers at the slices' arrival | after routing and the ECO: slice pins and SRAMs 338.7 to 508.0 ps, core registers mean 588.4 ps, cfg 633.5, fabric 490.2 (flow extraction) | `runs/014_bank_route_signoff.rst` |
| Top timing after the tree, SS / FF | setup and hold >= 0 | setup -156.4 ps (37 slice scan inputs), hold +40.3 / +10.1 ps, 4,693 hold buffers | `runs/013_bank_clock_tree.rst` |
| Top global route | no overflow | 0; setup -98.9 ps (28 endpoints, scan ports), hold +40.3 / +12.7 ps SS / FF | `runs/014_bank_route_signoff.rst`, commit `405c239` |
| Top detailed route | no violation | first pass 1 (M2 spacing at an SRAM pin), 29 min; after the ECO 0, 29 min | `runs/014_bank_route_signoff.rst` |
| Top sign-off timing after the ECO, SS / FF | setup and hold >= 0 | setup -59.7 ps (16 endpoints, fabric reset) and -133.9 ps on the scan outputs in functional mode; hold -27.2 / -36.8 ps functional, -57.2 ps at FF in shift mode | `runs/014_bank_route_signoff.rst`, commit `2ff00f5` |
| Top DRC and LVS at sign-off | pass | LVS pass (metal traced to the cells' and slices' pins); DRC 827 markers of M7.W.2 from the grid's via stacks, fixed in the grid script since, not yet rerun | `runs/014_bank_route_signoff.rst` |
| Top slew and clocks at sign-off | locked limits | 95 pins over 320 ps at SS (worst 520 ps, a hold buffer's input); `fabric_clk` port skew 63.1 ps (limit 50, 2 registers) | `runs/014_bank_route_signoff.rst` |
| Top power, IR drop, gate-level simulation at sign-off | locked limits | pass (267.91 mW with the four slices) | `runs/014_bank_route_signoff.rst` |
| Flat timing, both levels, SS / FF | setup and hold >= 0 | setup -104.7 ps (scan ports); hold -40.7 ps SS shift, -21.8 / -51.8 ps FF functional / shift | `runs/014_bank_route_signoff.rst` |
| Unit R and C of the estimates, top | within 5% of extraction | R within 0.1%; C 9.3% (M2) to 57.9% (M7) high | `runs/014_bank_route_signoff.rst` |
| Stage WNS against sign-off, top | at most 20 ps optimistic | placement +12.8 ps, clock tree -52.5, global route +15.0 ps (functional); placement in shift mode +72.3 ps (over) | `runs/014_bank_route_signoff.rst` |
| SLVT share, top | at most 28% | 3.4% | `runs/014_bank_route_signoff.rst` |
| Slice IR drop, power and gate-level simulation at sign-off | locked limits | pass (54.97 mW) | `runs/012_slice_route_signoff.rst` |

## What is closed and what is open

Closed: the specification (`doc/`), the RTL of both levels (frozen), the reference
model and the self-checking testbench, the constraints of both levels in both
modes, the slice from synthesis to a DRC- and LVS-clean GDS with its views, the
top from synthesis to GDS with one ECO round and no routing violation, the
floorplan, target and flow checks, the four-state simulation, the scan shift
simulation of both levels' final netlists (all 40 chains through the slices),
and the early sign-off runs of both levels. The slice's whole sign-off run ends
`SIGNOFF OPEN`, and so does the top's after its ECO round: every miss of both
stands in `signoff/pending` (`runs/014_bank_route_signoff.rst`).

Open, each with its figure in the run records and in `signoff/pending`:

- Slice timing at sign-off: setup -68.3 ps and hold -14.4 ps. The flow's own
  extraction read +15.4 / -1.0 ps, because its STA does not apply sign-off's 5%
  derate. The ECO stage repairs with margins and then routes every net again;
  on the slice its detailed routing did not converge (429 violations after 16
  passes), and keeping the unchanged nets' wires made the router's first pass
  reach 1.8 million violations, so the slice's final database is still its
  route (`runs/013_bank_clock_tree.rst`, `runs/014_bank_route_signoff.rst`).
- Slice slew (429 pins over 320 ps), port skew (63.6 ps against 50) and clock slew
  (21 clock pins over 60 ps at TT).
- Top timing at sign-off after its ECO: setup -59.7 ps on the fabric reset's
  fan-out and -133.9 ps on the scan outputs in functional mode (their 500 ps
  budget from the north edge); hold -36.8 ps at FF on the tap inputs and -57.2 ps
  in shift mode on `fabric_rst_n`. Sign-off's port budgets at the tap inputs are
  not those of the flow's SDC, whose STA saw none of these hold misses. Routing
  every net again after the repair moved the parasitics that the repair had met.
  Since then each through-bus column resets from its own registered copy, and the
  functional constraints no longer check setup to the scan outputs, which nothing
  samples in that mode. On the same routed top the new constraints leave setup at
  -59.7 ps, the reset alone. The top has not been built from the new RTL yet
  (`runs/016_reset_copies_scan_outputs.rst`).
- Top slew (95 pins over 320 ps) and `fabric_clk` port skew (63.1 ps against 50).
- Top DRC: 827 markers of M7.W.2 from the 1.542 um M7 pads of the grid's
  M6-to-M9 via stacks. `flow/pdn_top.tcl` now limits them to 3 cuts across
  (0.516 um pads, checked on the grid stage alone); the routed top predates it,
  so the top needs a run from its grid stage.
- The levels check stays open while the slice's own run is OPEN.
- The ECO split the slices' clock pins onto a buffer of their own (their slew
  was over 45 ps), which delays the slices' clocks and costs hold on the paths
  into them: flat timing reads up to 21.8 ps short at FF on the slices'
  endpoints, against 1.0 ps before the ECO. The split should leave partition
  pins alone.
- The estimates' unit capacitance on M3 to M7 (up to 57.9% over extraction at the
  top, 55.5% at the slice) and the stage margins (slice up to 71.6 ps
  optimistic; top within the bound except placement in shift mode).
- The testbench's ten runs take about 40 s together, which is the most that the
  sign-off command advises, because gate-level simulation and mutants repeat
  them. The `envelope` run is 44% of it. Two carries of the slice's error
  counters are therefore not reached through the top. TCM5's near-end count at
  1,024 needs 123,000 cycles of one tap and is reached by the slice bench, and
  TCM1's far-end count at 4,033 needs 968,000 and is reached only by the lane
  bench (`runs/018_slice_mutants_release.rst`).
- The slice is 64,762 cells against the planned 22,000 and the limits' setting of
  44,000, because the 144-entry event queue that the rated aligned burst needs is
  held in flops with a select in front of each. The block comes to about 290,000
  instances rather than 102,000. The specification gives the derivation.
- The flow reruns every stage of a level when any of its settings changes, and
  when the thread count changes, because each stage reads the level's whole
  settings file and its command line.
- `flow/cts.tcl` still carries a branch for partition clock pins that only the
  top used. The top now has `flow/cts_top.tcl`, which repeats the sink search of
  `flow/cts.tcl`. Both are left as they are until the slice is rebuilt, since any
  change to `flow/cts.tcl` reruns the slice.
- The top's tree puts about 600 to 700 ps of insertion in front of its registers
  (the slices' pin arrival plus their own 334 ps), so about 30 to 35 ps of the
  sign-off derate falls on each side of every path between the top and a slice.
- The trunk from the spine's centre to the column buffers still reaches them
  with a 233 ps slew at SS on M5 to M7; a repeater on each side would shorten it.
- The top's Liberty gives `core_clk` a `max_clock_tree_path` of 288.6 ps at SS,
  the latency to the slices' clock pins without their own tree, below its
  minimum of 427.4 ps. The latency to use is 427.4 to 691.5 ps
  (`doc/handoff.rst`, section Clocks in the models).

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
| `make signoff` | every level to GDS, `signoff run` on each, and the own checks (hours) |
| `make handoff` | both levels' hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode) in `build/LEVEL/handoff/` from one build (`doc/handoff.rst`) |
| `make handoff-check` | the hand-off views read back with KLayout, OpenROAD and `sta`, failing on a missing view or a read that warns |
| `python3 model/tcm_model.py --selftest` | the reference model's own tests |
| `python3 model/make_vectors.py` | regenerates the bench vectors in `tests/cases/` |

The test command, which CI runs through `.ci/run`, is:

    scripts/ci.sh

It runs `signoff run --only lock,design,bench,mutants,coverage` on the top and
`--only lock,design` on the slice, takes the slice through placement with its
floorplan check and flow gate, and runs `signoff run --early` on both levels.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` has models of the three SRAMs |
| `tb/`, `model/` | the top-level testbench, the slice's own bench, the level evaluator's unit bench, a clock-gate cell model for simulation, and the Python reference model |
| `tests/` | the four-state bench, and in `tests/cases/` the bench vectors that `model/make_vectors.py` writes |
| `constraints/` | SDC per level and mode |
| `flow/` | the make stages, per-level settings and the technology set-up |
| `scripts/` | CI, the floorplan check and the flow gate |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and records |
