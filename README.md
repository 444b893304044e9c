# tcm_bank

`tcm_bank` is the ODU path and tandem-connection monitor bank of a 4.8 Tb/s OTN
switch, on ASAP7 at 1.0 GHz. It watches one sixth of the switch's ODU traffic
without touching it. Four copies of the hardened partition `tcm_slice` each take
one 256-bit tap word a cycle and keep 256 channel contexts with seven monitored
levels (PM and TCM1 to TCM6). The top level retimes the taps, runs the AXI4-Lite
registers, moves the error counters into snapshot SRAMs once a second, raises
interrupts and carries another block's 640-bit through bus from west to east.
The block holds 36 SRAM macros. The specification, interface, integration notes,
hand-off views and the flow are described in `doc/`.

![tcm_bank final layout of run 028: four slices, the spine with its four snapshot SRAMs, the tap inputs' wires over the south slices](runs/img/tcm_bank_final_028.png)

Release 1.0 is commit `4b1a3b9`: one `make signoff` from a clean checkout of it
built both levels from RTL to GDS in 5 h 17 min (`runs/023_release_1_0.rst`;
release notes in `doc/release_notes.rst`). **The block is not signed off**: the
slice's sign-off is `SIGNOFF OPEN` (setup and slew, both listed) and the top's
`SIGNOFF FAIL` (`fabric_clk` port skew and the record check; the rest listed).
After the release, the top's chain gained two last ECO steps, run on the
release build from its Vt ECO on (commit `d23c246`,
`runs/025_bank_port_skew_eco.rst`): its sign-off now passes port skew, setup
and hold, and `SIGNOFF OPEN` is what is left there (slew and the slice's
verdict, both listed). The slice's views then gained its clock slew and its
own derates, and the top was built again on them from synthesis (commit
`c6f7458`, run at `1670b66`, `runs/026_slice_view_clock_slew.rst`): its sign-off is `SIGNOFF
OPEN` with setup +8.1 ps and hold +8.1 ps, and flat timing now passes hold
into the slices. Run `027` was one `make signoff` from a clean checkout
of commit `02250f4`, whose top ran the scripts of `1f00319` (a fix to the last
ECO, pulled in before the top reached it), in 4 h 49 min at 8 threads
(`runs/027_top_slew_eco.rst`). The slice came out figure for figure as in the
release, and the top, with the last ECO's new clock-trunk buffer, load groups
and output-driver sizing, reads `SIGNOFF OPEN` with setup +7.2 ps, hold
+6.7 ps and 23 slew pins, all at SS. The latest build is `make signoff` at
commit `3e92f75` in that build folder (`runs/028_slice_eco_fix.rst`): the
slice's chain now ends with the last ECO, which routes every net again, and
its sign-off reads `SIGNOFF OPEN` with setup -7.7 ps on 2 endpoints and no
slew pin; the top, built again from synthesis on the slice's new views, reads
`SIGNOFF OPEN` with setup +19.9 ps, hold +4.9 ps and 11 slew pins at SS, and
flat timing of both levels and the slices' clock pins pass. The RTL was frozen at commit `32ceb34`; one later
change (a registered copy of the fabric reset in each through-bus column) is
listed with its reason in `doc/specification.rst`, section RTL freeze.

## Targets and results

Each figure names the run record in `runs/` that made it; the record names the
commit. `023` is the release run; `025` is the release build with the top's two
new ECO steps; `026` is the top rebuilt from synthesis on the slice's new views
(the slice is still the release slice); `027` is one `make signoff` from a
clean checkout, which rebuilt the slice of `023` unchanged and the top with
the last ECO's new steps; `028` built the slice from its Vt ECO on with the
last ECO in its chain, and the top again from synthesis.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Tap throughput | 1,024 Gb/s | 1,024 Gb/s | `runs/023_release_1_0.rst` |
| Testbench on RTL | every run passes | bench check pass at both levels (15 of 15 items at the top, 13 of 13 at the slice) | `runs/023_release_1_0.rst` |
| Mutants, top | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | `runs/024_mutant_tests.rst` |
| Mutants, slice, as a release counts them | 85% of 30, 70% of 20 in control | 27 of 30 (90.0%), 100% in control | `runs/024_mutant_tests.rst` |
| Coverage, slice | 90% of lines and branches | 100.0% lines, 99.5% branches | `runs/023_release_1_0.rst` |
| Slice utilisation and outline | 53%, about 1.5:1, die at most 39,677 um2 | 53.4%, 1.487:1, 242.892 x 163.350 um (39,676 um2) | `runs/023_release_1_0.rst` |
| Slice routing, DRC, LVS | clean | routing, DRC and LVS pass | `runs/028_slice_eco_fix.rst` |
| Slice setup / hold at sign-off | >= 0 | setup -7.7 ps (2 endpoints, `u_level_state3` read data); hold +8.5 ps at FF, pass | `runs/028_slice_eco_fix.rst` |
| Slice slew, port skew, clock slew | locked limits | no pin over 320 ps at any corner; port skew and clock slew pass | `runs/028_slice_eco_fix.rst` |
| Slice power, IR, gate-level simulation | locked limits | pass; 55.98 mW | `runs/028_slice_eco_fix.rst` |
| Slice unit R and C of the estimates | within 5% of extraction | R within 0.1%; C within 2.8% on M2 to M4, 5.4% on M5 | `runs/028_slice_eco_fix.rst` |
| Slice scan shift | every chain | 8 of 8 chains, 16,015 flops | `runs/028_slice_eco_fix.rst` |
| Slice SLVT share | at most 28% | 4.4% | `runs/023_release_1_0.rst` |
| Slice clock insertion, SS | reported | 347.3 to 427.9 ps (`doc/tables.rst`) | `runs/023_release_1_0.rst` |
| Top routing | no overflow, no violation | routing check pass | `runs/028_slice_eco_fix.rst` |
| Top setup / hold at sign-off | >= 0 | setup +19.9 ps; hold +21.8 / +13.8 / +4.9 ps (SS / TT / FF), pass in both modes | `runs/028_slice_eco_fix.rst` |
| Top port skew, clock slew | 50 ps | `fabric_clk` 27.3 / 24.9 / 23.9 ps at SS / TT / FF, `core_clk` 27.8 / 28.1 / 28.3 ps; clock slew pass | `runs/028_slice_eco_fix.rst` |
| Top slew | 320 ps | 11 pins over at SS (worst 350.0 ps), all first loads of tap inputs; none at TT and FF | `runs/028_slice_eco_fix.rst` |
| Top DRC, LVS, equivalence, power, IR, gate-level simulation, exceptions, crossings | locked limits | pass; 274.15 mW with the four slices | `runs/028_slice_eco_fix.rst` |
| Top scan shift | every chain | 40 of 40 chains, 69,895 flops | `runs/028_slice_eco_fix.rst` |
| Top unit R and C of the estimates | within 5% of extraction | R within 0.1%; C +5.6% M2, others within 4.3% | `runs/028_slice_eco_fix.rst` |
| Stage margins | at most 20 ps above sign-off | slice +12.0 (-17.3 shift) / +8.8 / -3.3 ps, top -17.3 (+63.9 shift) / -9.4 / -1.3 ps (placement / clock tree / global route) | `runs/028_slice_eco_fix.rst` |
| Flat timing, both levels | setup and hold >= 0 | pass: setup +3.2 ps SS, hold +3.5 ps FF (+9.6 ps shift) | `runs/028_slice_eco_fix.rst` |
| Slices' clock pins against their views | at most 115 / 110 ps (SS / FF) | pass: 107.4 / 102.4 ps worst | `runs/028_slice_eco_fix.rst` |
| Hand-off views | build and read back | both levels, read back by KLayout, OpenROAD and `sta` | `runs/028_slice_eco_fix.rst` |
| Slice cells | plan 22,000, limits' `cells = 44000` | 64,754 at synthesis (the event queue in flops; see the specification) | `runs/023_release_1_0.rst` |
| Channel between slices | at most 12 um | 10.26 um | `runs/023_release_1_0.rst` |
| No unknown control output after reset | none | none | `runs/023_release_1_0.rst` |

The correlation, stage-margin and clock tables of the release run are in
`doc/tables.rst`, written by `scripts/release_tables.py`.

## What is closed and what is open

Closed: the specification, the RTL of both levels, the reference model and the
self-checking testbench, the constraints of both levels in both modes, the flow
from synthesis to GDS with its ECO stages, the hand-off views (`make handoff`),
release 1.0 with its record, flat timing of both levels, the slices' clock pins
against their views, and for the slice every sign-off check but setup on
2 endpoints.

Open, each with its figure in `signoff/pending` (from `runs/028_slice_eco_fix.rst`):

- Slice setup -7.7 ps on 2 endpoints (`host_rdata[29]_reg`, `[26]_reg`), both
  read data of the SRAM `u_level_state3`, every cell on them SLVT. The SRAM's
  own leaf buffer hangs at the far end of a 90 um wire from its parent's
  driver and clocks it about 50 ps after the registers around it; writes into
  it from registers have +34.9 ps. Moving that buffer halfway read -24.8 ps
  (its output wire to the SRAM pin cost more than it saved). No nearer
  ungated parent exists, and one a level higher would clock the SRAM about
  40 ps earlier, more than its writes can give. Three attempts before this run
  (`012`, `019`, `023`) missed it.
- Top: 11 pins over the 320 ps slew limit at SS, none at TT and FF, all first
  loads of tap inputs, whose ports lie under the slices with no site near them
  for a buffer. In the strip between the die's edge and the south slices the
  router shifts most of the 170 um M7 wires sideways, onto tracks beside other
  wires (322 of 542 over one slice in `027`; up to 0.29 fF/um against 0.10
  alone). Wide wires (`026`) and a spacing rule (`027`) did not route or did not
  converge. Keeping each wire on its port's track by routing blockages, between
  the ports over the slices or on M1 to M6 in the strip below them, left the
  global router with 3,050 and 24 overflow (`028`); neither is in the flow.
- Estimates: the top's M2 unit C is 5.6% and the slice's M5 5.4% above
  extraction (bound 5). One table serves both levels; a table a level is the
  next step.
- Stage margins: the top's placement reads 63.9 ps better than sign-off in
  shift mode, whose worst path (`core_rst_n` into `u_slice3`) has 5.8 ns of
  slack; everything else is within the bound.
- Levels: the top's `levels` check waits on the slice's verdict.
- The ECO stage, and at the slice the last ECO, route every net again from
  their guides, which moves the long read paths by tens of picoseconds either
  way from one build to the next (`runs/027_top_slew_eco.rst`).
- The top's own Liberty views keep `write_timing_model`'s setup and hold
  figures, which leave out the block's internal derates: the re-timing that
  the slice's views get does not reproduce the model's figures on the top
  (`doc/integration.rst`).
- The through bus's east reset bypass gate was placed at the spine's centre
  in `026` (-63.5 ps at global route, closed by the ECOs). Putting the gates
  into their columns' regions (commit `5c4fcd7`, taken back) gave +6.4 ps at
  global route, but that build's `fabric_clk` port registers spread to +101 ps
  from their mean after `eco_fix`, for a cause not yet known (`026`).
- `make signoff` in `028` ended with 23 steps passed and 5 failed: both
  levels' sign-off (the slice's on its record figure, written again since;
  the top's on its record figures and on the slice's verdict), both levels'
  unit C and the top's stage margins. With the record figures written again,
  the slice's sign-off and then the top's read `SIGNOFF OPEN`.
- `028`'s build is not from an empty folder: the slice's stages through its
  Vt ECO are those that `027` built from a clean checkout, whose inputs did not
  change.
- The slice is about 65,000 cells against the limits' 44,000, because the event
  queue that the rated burst needs is held in flops (the specification gives the
  derivation); the block comes to about 290,000 instances rather than 102,000.
- The top's Liberty gives `core_clk` a maximum clock-tree path below its minimum
  (`doc/handoff.rst`).

## Building

Tools the project needs, all as installed on the build machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS signs a level off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU make
and Python 3.11. The ASAP7 platform is read where it lies in
`$FLOW_HOME/platforms/asap7`.

`NUM_THREADS` (default 8) sets OpenROAD's thread count. It reaches the tools
through the environment and is not an input of any stage, so changing it reruns
nothing; each run record names the count it used. `make signoff` runs the steps
that need not wait for the flow beside it, on `SIDE_THREADS` (default 6).

| Command | Result |
|---|---|
| `make LEVEL=tcm_slice place` | the slice through synthesis, floorplan, grid, scan flops and placement in `build/tcm_slice/` |
| `make LEVEL=tcm_slice check` | the placement reports, the floorplan check and the flow gate |
| `make LEVEL=tcm_slice cts` | the clock tree, scan stitching and repair (`groute`, `route`, `eco`, `eco_vt`, `eco_fix`, `eco_trim`, `final`, `gds` follow) |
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
