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

![tcm_bank final layout of run 029: four slices, the spine with its four snapshot SRAMs, the tap inputs' wires over the south slices](runs/img/tcm_bank_final_029.png)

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
+6.7 ps and 23 slew pins, all at SS. Run `028` was `make signoff` at
commit `3e92f75` in that build folder (`runs/028_slice_eco_fix.rst`): the
slice's chain now ends with the last ECO, which routes every net again, and
its sign-off reads `SIGNOFF OPEN` with setup -7.7 ps on 2 endpoints and no
slew pin; the top, built again from synthesis on the slice's new views, reads
`SIGNOFF OPEN` with setup +19.9 ps, hold +4.9 ps and 11 slew pins at SS, and
flat timing of both levels and the slices' clock pins pass. The latest
build, run `029`, is `make signoff` at commit `7cb1e5d` in that folder, with the slice's
last stage `eco_close` of commit `28c13d5` run by hand before its sign-off
(`runs/029_slice_useful_skew.rst`): the slice's last ECO now gives the two
remaining registers useful skew and routes every net again, `eco_close`
swaps Vt on what that routing moved, and **the slice's sign-off reads
`SIGNOFF PASS`** (setup +12.1 ps, hold +8.9 ps). The top, built again from
synthesis on the slice's views, reads `SIGNOFF OPEN` with only `electrical`
open (37 slew pins at SS, 4 at TT, 3 at FF) and `levels` passing; on this
build flat timing, the slices' clock pins, the top's unit C and the top's
placement margin fail the project's own checks. Run `030`
(`runs/030_tap_columns.rst`) tried to close the top's tap-input slew by moving
each tap input's first load onto its port's column: with every net of the top
routed again after the move (new stage `eco_reroute`) the detailed router did
not converge, with the tracks between the ports closed (61 violations) or
open (5, at an SRAM's pins), and on the last ECO's database with only the
moved cells' nets routed again (new stage `eco_taps`) the incremental global
route did not finish; all three were stopped. No level runs either stage, so
the committed flow builds `029`'s databases (its `eco_vt`, whose script
changed, came out byte for byte at both levels), and every figure below is
still `029`'s. Run `031` (`runs/031_clean_checkout.rst`) is `make signoff`
from a clean checkout of commit `094dd02` on a new machine, into an empty
build folder: the slice came out figure for figure as in `029` and its
sign-off reads `SIGNOFF PASS` again; the top came out as `029`'s database
through its Vt ECO (the same MD5 sum), when a stop ended the run. Run `032`
(`runs/032_top_signoff.rst`) is `make signoff` at commit `e5ea517` in that
folder: the top ran its last stages to GDS figure for figure as in `029`, the
slice's sign-off reads `SIGNOFF PASS` again, and **the top's sign-off reads
`SIGNOFF OPEN`, 29 passed, open: electrical (slew alone)**, as in `029`, so
both levels now stand on one build from a clean checkout. The top's
snapshot crossing and its slew row in `signoff/pending` are narrowed to
what their reasons cover: on that final database they take the same four
crossings and only the six slew items, and a capacitance or fanout failure
made with a scratch SDC gives `SIGNOFF FAIL` with the narrowed row where the
wide row took it as open. The RTL was frozen at commit `32ceb34`; one later
change (a registered copy of the fabric reset in each through-bus column) is
listed with its reason in `doc/specification.rst`, section RTL freeze.

## Targets and results

Each figure names the run record in `runs/` that made it; the record names the
commit. `023` is the release run; `025` is the release build with the top's two
new ECO steps; `026` is the top rebuilt from synthesis on the slice's new views
(the slice is still the release slice); `027` is one `make signoff` from a
clean checkout, which rebuilt the slice of `023` unchanged and the top with
the last ECO's new steps; `028` built the slice from its Vt ECO on with the
last ECO in its chain, and the top again from synthesis; `029` built the
slice from its last ECO on with useful skew and `eco_close`, and the top again
from synthesis; `031` and `032` are one `make signoff` from a clean checkout
into an empty folder, split by a stop, which gave `029`'s databases and
figures at both levels.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Tap throughput | 1,024 Gb/s | 1,024 Gb/s | `runs/023_release_1_0.rst` |
| Testbench on RTL | every run passes | bench check pass at both levels (15 of 15 items at the top, 13 of 13 at the slice) | `runs/023_release_1_0.rst` |
| Mutants, top | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | `runs/024_mutant_tests.rst` |
| Mutants, slice, as a release counts them | 85% of 30, 70% of 20 in control | 27 of 30 (90.0%), 100% in control | `runs/024_mutant_tests.rst` |
| Coverage, slice | 90% of lines and branches | 100.0% lines, 99.5% branches | `runs/023_release_1_0.rst` |
| Slice utilisation and outline | 53%, about 1.5:1, die at most 39,677 um2 | 53.4%, 1.487:1, 242.892 x 163.350 um (39,676 um2) | `runs/023_release_1_0.rst` |
| Slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 passed, again from a clean checkout in `031` and on the same build in `032` | `runs/029_slice_useful_skew.rst`, `runs/031_clean_checkout.rst`, `runs/032_top_signoff.rst` |
| Slice routing, DRC, LVS | clean | routing, DRC and LVS pass | `runs/029_slice_useful_skew.rst` |
| Slice setup / hold at sign-off | >= 0 | setup +12.1 ps; hold +25.7 / +18.6 / +8.9 ps (SS / TT / FF), pass in both modes | `runs/029_slice_useful_skew.rst` |
| Slice slew, port skew, clock slew | locked limits | no pin over 320 ps at any corner (worst 309.8 ps); port skew 45.9 ps worst (bar 50), clock slew 41.8 ps (bar 60) | `runs/029_slice_useful_skew.rst` |
| Slice power, IR, gate-level simulation | locked limits | pass; 55.99 mW, IR 0.675% (bar 0.75%) | `runs/029_slice_useful_skew.rst` |
| Slice unit R and C of the estimates | within 5% of extraction | R within 0.1%; C within 2.4% on M2 to M4, 5.3% on M5 | `runs/029_slice_useful_skew.rst` |
| Slice scan shift | every chain | 8 of 8 chains, 16,015 flops | `runs/029_slice_useful_skew.rst` |
| Slice SLVT share | at most 28% | 4.4% | `runs/023_release_1_0.rst` |
| Slice clock insertion, SS | reported | 347.3 to 427.9 ps (`doc/tables.rst`) | `runs/023_release_1_0.rst` |
| Top sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN`, 29 passed, open: electrical (slew items only); levels pass; again from a clean checkout in `032`, with the narrowed crossing and slew row | `runs/029_slice_useful_skew.rst`, `runs/032_top_signoff.rst` |
| Top routing | no overflow, no violation | routing check pass | `runs/029_slice_useful_skew.rst` |
| Top setup / hold at sign-off | >= 0 | setup +18.9 ps; hold +23.5 / +18.7 / +7.8 ps (SS / TT / FF), +7.5 ps at FF in shift mode, pass | `runs/029_slice_useful_skew.rst` |
| Top port skew, clock slew | 50 ps | `fabric_clk` 32.5 / 31.6 / 31.7 ps at SS / TT / FF, `core_clk` 25.9 / 25.3 / 25.3 ps; clock slew 33.8 ps at TT, pass | `runs/029_slice_useful_skew.rst` |
| Top slew | 320 ps | 37 pins over at SS: 30 first loads of tap inputs (worst 350.2 ps) and 7 pins on nets that the ECO stages split (worst 514.8 ps); 4 at TT, 3 at FF (11 at SS only in `028`) | `runs/029_slice_useful_skew.rst` |
| Top DRC, LVS, equivalence, power, IR, gate-level simulation, exceptions, crossings | locked limits | pass; 274.74 mW with the four slices, IR 1.13% (bar 2.25%) | `runs/029_slice_useful_skew.rst` |
| Top scan shift | every chain | 40 of 40 chains | `runs/029_slice_useful_skew.rst` |
| Top unit R and C of the estimates | within 5% of extraction | R within 0.1%; C +8.9% M2, +8.2% M4, others within 4.3% | `runs/029_slice_useful_skew.rst` |
| Stage margins | at most 20 ps above sign-off | slice -7.8 (-16.9 shift) / -11.0 / -23.1 ps, pass; top +116.6 (+137.5 shift) / -17.8 / -26.3 ps (placement / clock tree / global route), fail at placement | `runs/029_slice_useful_skew.rst` |
| Flat timing, both levels | setup and hold >= 0 | fail: setup -7.6 ps at SS on `scan_in[1]` into `tap_channel[2]_reg/SI` (+26.1 ps at the top's sign-off); hold +3.1 ps FF (+7.5 ps shift) | `runs/029_slice_useful_skew.rst` |
| Slices' clock pins against their views | at most 115 / 110 ps (SS / FF) | fail: `u_slice1` 133.6 / 129.6 ps, the others at most 114.3 ps at SS | `runs/029_slice_useful_skew.rst` |
| Hand-off views | build and read back | both levels, read back by KLayout, OpenROAD and `sta` | `runs/029_slice_useful_skew.rst` |
| Slice cells | plan 22,000, limits' `cells = 44000` | 64,754 at synthesis (the event queue in flops; see the specification) | `runs/023_release_1_0.rst` |
| Channel between slices | at most 12 um | 10.26 um | `runs/023_release_1_0.rst` |
| No unknown control output after reset | none | none | `runs/023_release_1_0.rst` |

The correlation, stage-margin and clock tables of the release run are in
`doc/tables.rst`, written by `scripts/release_tables.py`.

## What is closed and what is open

Closed: the specification, the RTL of both levels, the reference model and the
self-checking testbench, the constraints of both levels in both modes, the flow
from synthesis to GDS with its ECO stages, the hand-off views (`make handoff`),
release 1.0 with its record, and **the slice, `SIGNOFF PASS`** on the build of
`runs/029_slice_useful_skew.rst` (its own checks pass there but unit C),
built again from a clean checkout with the same figures in
`runs/031_clean_checkout.rst`. The top was built to sign-off from a clean
checkout in runs `031` and `032` (one `make signoff`, split by a stop between
two commits that change no input of a stage that had ended), with every
figure of `029` and `SIGNOFF OPEN` on slew alone
(`runs/032_top_signoff.rst`).

Open, each with its figure in `signoff/pending` (from `runs/029_slice_useful_skew.rst`; the same figures
on the clean rebuild of `runs/032_top_signoff.rst`):

- Top slew: 37 pins over the 320 ps limit at SS, 4 at TT and 3 at FF. 30 are
  first loads of tap inputs, whose ports lie under the slices with no site
  near them for a buffer, 170 um of M7 away; the router shifts many of those
  wires onto the track between two ports, beside their neighbours. Wide
  wires (`026`), a spacing rule (`027`) and blockages before global routing
  (`028`) did not route or did not converge; closing the tracks between the
  ports after global routing routed and lowered most of them (16 to 7 pins
  over at the route stage, `029`), not the worst, and is not in the flow.
  On `029` most shifted wires lead to first loads standing up to 10 um off
  their port's column; moving those loads onto their columns (1,044 of 1,084
  find a site there) did not route in `030`, with every net routed again or
  with the tap nets alone, and is in the flow (`eco_reroute`, `eco_taps`)
  for no level. The
  other 7 pins were made by this build's ECO stages: halfway buffers on nets
  whose driver stays a BUFx2 or an OAI21x1 (worst 514.8 ps), and one
  clock-slew buffer whose input hangs far from its leaf's driver.
  `eco_reroute` sizes such drivers up before `eco_fix` (110 resized and 8
  buffers in `030`), but did not converge. The stage `eco_drivers` does the
  same on the last ECO's database with only the changed nets routed again;
  it routed clean in a trial on the slice (`031`) and no level runs it yet.
- Slices' clock pins: the top's tree gives `u_slice1` 133.6 ps of slew at SS
  and 129.6 ps at FF, over the 115 / 110 ps that the slice's views are
  written for (107.4 / 102.4 ps worst in `028`). `eco_reroute` gives each
  slice's clock pin a copy of its trunk buffer, but did not converge (`030`);
  `eco_drivers` makes the same copies, and has not run on the top.
- Flat timing at SS: `scan_in[1]` into `tap_channel[2]_reg/SI` at -7.6 ps.
  The top's sign-off reads that path at +26.1 ps: its port budget counts
  from the register that the SDC takes for `core_clk`'s mean arrival, and
  the flat session, which sees the slices' registers too, takes one clocked
  33.6 ps later (676.9 against 643.3 ps).
- Estimates: the top's M2 unit C is 8.9% and M4 8.2%, the slice's M5 5.3%
  above extraction (bound 5). A table a level is written on branch
  `rc-per-level` from `028`'s figures and not built.
- Stage margins: the top's placement reads 116.6 ps (functional) and
  137.5 ps (shift) better than sign-off; its clock tree and global route,
  and every stage of the slice, are within the bound. The cause (`031`):
  with ideal clocks the paths between the top and the slices count the
  views' own clock-tree delays (295.1 ps at a slice's input), which the
  built tree, balanced to their mean of 351.1 ps with the top's registers
  spread over 116 ps, misses by about 100 ps. The top's placement repairs
  nothing at +175.5 ps, so a placement margin of its own would change no
  cell; the margins are the technology's, shared by both levels.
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
- `make signoff` in `032` ended with 22 steps passed and 6 failed, each
  failure on its row in `signoff/pending`: both levels' unit C, flat timing
  at SS, the top's stage margins and the top's clock reports at SS and FF.
  Its build is from an empty folder, but in two calls of `make signoff`
  (`031` at `094dd02`, stopped in the top's `eco_fix`, and `032` at
  `e5ea517`, which ran the slice's sign-off and checks again); the slice's
  steps up to its views ran in `031` only.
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
| `make LEVEL=tcm_slice cts` | the clock tree, scan stitching and repair (`groute`, `route`, `eco`, `eco_vt`, `eco_fix`, `eco_trim`, `eco_close` at the slice, `final`, `gds` follow; `eco_reroute` and `eco_taps` are at no level, `doc/flow.rst`) |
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
