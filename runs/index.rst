Runs
====

Every run that decided something, with its record. The own checks are recorded in
``005_own_checks``, ``008_scan_shift`` and ``009_correlation_scripts``. Timing is at SS with the
mode's SDC; figures that involve an SRAM rest on its typical-only view and are
estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - ``001_slice_synthesis``
     - tcm_slice
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,503 um2 with macros
   * - ``002_slice_place``
     - tcm_slice
     - placement
     - +53.7
     - 0
     - +12.7 (ideal clocks)
     - not routed
     - not run
     - core 36,427 um2, 50.1%
   * - ``003_bench_mutants``
     - tcm_bank
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 22, then 29 of 30 mutants
   * - ``004_bank_place``
     - tcm_bank
     - placement (trial global route failed)
     - +125.3 core, +293.8 cfg, +230.1 fabric
     - 0
     - +61.1 (ideal clocks)
     - 242,962 (trial, not converged)
     - not run
     - die 490.86 x 425.79 um
   * - ``006_slice_cts_groute``
     - tcm_slice
     - clock tree; global route failed
     - +20.0
     - 0
     - +20.2 SS, +14.2 FF
     - 185,570 (not converged)
     - not run
     - 53.4%
   * - ``007_bank_groute``
     - tcm_bank
     - placement, trial global route
     - +125.3 core
     - 0
     - n/a
     - 242,962, then 1,689
     - not run
     - die 490.86 x 425.79 um
   * - ``010_slice_routability``
     - tcm_slice
     - global route
     - -10.2
     - -11.6
     - +13.0 SS, -3.5 FF
     - 0
     - not run
     - core 37,940 um2, 53%
   * - ``011_bank_cts_trial``
     - tcm_bank
     - clock tree failed (hold repair out of buffers)
     - +99.4 (placement, ideal clocks)
     - n/a
     - -278.1 before repair
     - not routed
     - not run
     - die 500.364 x 431.190 um
   * - ``012_slice_route_signoff``
     - tcm_slice
     - GDS and a whole sign-off run (before the timing ECO)
     - -68.3 at sign-off (+15.4 in the flow)
     - 59 endpoints
     - -14.4 FF at sign-off
     - 0
     - 0 violations (routed); sign-off DRC passes
     - core 37,940 um2, 53.1%
   * - ``013_bank_clock_tree``
     - tcm_bank
     - clock tree (global route stopped, see ``014_bank_route_signoff``)
     - -156.4 after the tree, -298.8 at the start of global routing
     - -2,651.8 after the tree
     - +40.3 SS, +10.1 FF after the tree
     - not reported yet
     - not run
     - 82.3% of the free spine, 30,757 cells
   * - ``014_bank_route_signoff``
     - tcm_bank
     - GDS and ``signoff run``, twice (routed; after one ECO round)
     - -98.9 at global route; sign-off -133.9 (scan outputs), -59.7 on registers, after the ECO
     - -512.2 (flow extraction, after the ECO)
     - sign-off -27.2 SS, -36.8 FF functional, -57.2 FF shift, after the ECO
     - 0
     - routing 1, then 0 after the ECO; sign-off DRC 827 markers of M7.W.2
     - 82.4% of the free spine, 33,393 logic cells after the ECO
   * - ``015_handoff_views``
     - both
     - hand-off views from the final databases, read back
     - +15.4 slice, -142.1 top (read-back, functional)
     - -1,151.2 top
     - -20.2 top at SS
     - n/a
     - n/a
     - die 500.364 x 431.190 um
   * - ``016_reset_copies_scan_outputs``
     - tcm_bank
     - RTL and constraints only; ``signoff --only slack`` on the routed top of ``014``
     - -59.7 at sign-off (fabric reset, before the new RTL is built)
     - -332.8 (16 endpoints)
     - as in ``014``
     - not rerun
     - not rerun
     - three registers added in RTL
   * - ``017_flow_correlation``
     - both
     - experiments on the databases of ``012`` and ``014``
     - slice -68.28 on sign-off's SPEF in the flow's session (sign-off -68.3); top -63.8 at route with via resistances
     - n/a
     - slice -14.39 at FF on sign-off's SPEF; top -41.3 at FF
     - n/a
     - ECO routing of changed nets only stopped on DRT-1231
     - n/a
   * - ``018_slice_mutants_release``
     - tcm_slice, tcm_bank
     - RTL bench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - slice 26 of 30 mutants through the top's bench, top 28 of 30
   * - ``019_slice_closure``
     - tcm_slice
     - GDS, views and ``signoff run``
     - +9.0 at global route; -24.2 at sign-off (2 endpoints)
     - -28.6
     - pass at sign-off (+6.7 FF in the flow)
     - 0
     - routing 0; sign-off DRC pass
     - 53.4%, die 39,676 um2
   * - ``020_bank_closure``
     - tcm_bank
     - ECO detailed routing, stopped at 256 violations after 12 passes
     - -106.9 at global route, -134.1 routed (slice scan inputs, flow only)
     - -816.3 routed
     - +14.6 / -11.0 routed, +5.9 after the ECO's repair
     - 0
     - routing 0 before the ECO
     - die 500.364 x 431.190 um
   * - ``021_bank_eco_signoff``
     - tcm_bank
     - ECO, last ECO, GDS and ``signoff run``
     - -5.5 at sign-off (2 endpoints, tap inputs)
     - -8.8
     - pass functional at every corner; -25.0 FF shift (2 endpoints)
     - 0
     - routing 0; sign-off DRC no marker
     - die 215,752 um2, 275.2 mW
   * - ``022_bank_clock_balance``
     - tcm_bank
     - floorplan to GDS, ``signoff run``; slice last ECO stopped
     - +3.3 at sign-off
     - 0
     - pass functional at every corner; -22.5 FF shift (1 endpoint)
     - 0
     - routing 0; sign-off DRC pass
     - die 215,752 um2, 274.7 mW
   * - ``023_release_1_0``
     - tcm_slice
     - release 1.0: ``make signoff`` from a clean checkout, RTL to GDS, ``signoff run``
     - -27.8 at sign-off (2 endpoints)
     - -37.3 (flow's final report)
     - pass at every corner
     - 0
     - routing pass; sign-off DRC pass
     - die 39,676 um2, 55.99 mW
   * - ``023_release_1_0``
     - tcm_bank
     - release 1.0, same run
     - +13.7 at sign-off
     - 0
     - -5.6 FF (1 endpoint), pass at TT and SS
     - 0
     - routing pass; sign-off DRC pass
     - die 215,752 um2, 275.02 mW
   * - ``024_mutant_tests``
     - tcm_slice, tcm_bank
     - RTL bench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - slice 30 of 30 mutants, top 28 of 30 and 20 of 20 in control
   * - ``025_bank_port_skew_eco`` (``025a``)
     - tcm_bank
     - release build from the Vt ECO, through ``eco_fix``, ``signoff run``
     - +3.2 at sign-off
     - 0
     - -4.5 SS (1 endpoint), -0.8 TT, -1.1 FF
     - 0
     - routing pass; sign-off DRC pass
     - die 215,752 um2, 275.08 mW
   * - ``025_bank_port_skew_eco`` (``025b``)
     - tcm_bank
     - ``025a`` through ``eco_trim``, ``signoff run``
     - +3.2 at sign-off
     - 0
     - +3.2 SS, +6.1 TT, +3.7 FF
     - 0
     - routing pass; sign-off DRC pass
     - die 215,752 um2, 275.08 mW
   * - ``026_slice_view_clock_slew``
     - tcm_bank
     - slice views with clock slew and derates; top rebuilt from synthesis, ``signoff run``
     - +8.1 at sign-off
     - 0
     - +9.9 SS, +12.5 TT, +8.1 FF
     - 0
     - routing pass; sign-off DRC pass
     - die 215,752 um2, 274.39 mW
   * - ``026_slice_view_clock_slew`` (floorplan trial)
     - tcm_bank
     - the same with the reset bypass gates in their columns, through the Vt ECO (4 threads; taken back)
     - +6.4 at global route, -44.8 routed, +11.5 after the Vt ECO
     - n/a
     - -3.3 SS, -15.3 FF after the Vt ECO; ``fabric_clk`` port registers up to +101.1 ps from the mean
     - 0
     - stopped in ``eco_fix``'s routing
     - n/a
   * - ``027_top_slew_eco``
     - tcm_slice
     - ``make signoff`` from a clean checkout (``02250f4``), ``signoff run``
     - -27.8 at sign-off, as ``023``
     - -37.3
     - +26.8 SS, +2.5 FF
     - 0
     - routing pass; sign-off DRC pass
     - die 39,676 um2, 55.99 mW
   * - ``027_top_slew_eco``
     - tcm_bank
     - the same build; ``eco_fix`` with trunk buffer, load groups and output drivers (``1f00319``), ``signoff run``
     - +7.2 at sign-off
     - 0
     - +9.7 SS, +11.7 TT, +6.7 FF
     - 0
     - routing pass; sign-off DRC pass
     - die 215,752 um2, 274.39 mW
   * - ``027_top_slew_eco`` (slice trials)
     - tcm_slice
     - ``eco_fix`` routing every net again on the Vt ECO's database, nets over 280 / 250 ps split; resistance-aware global route
     - -7.7 at sign-off (280 ps); -75.4 after ``eco_trim`` (250 ps); -40.5 at global route (resistance-aware)
     - -12.5 (280 ps)
     - +26.7 SS, +8.5 FF (280 ps)
     - 0
     - routing pass; sign-off DRC pass (280 ps)
     - die 39,676 um2, 55.98 mW (280 ps)
   * - ``028_slice_eco_fix``
     - tcm_slice
     - ``make signoff`` at ``3e92f75`` in ``027``'s build: ``eco_fix`` routing every net again and ``eco_trim`` in the chain, ``signoff run``
     - -7.7 at sign-off (2 endpoints)
     - -12.5
     - +26.7 SS, +8.5 FF
     - 0
     - routing pass; sign-off DRC pass
     - die 39,676 um2, 55.98 mW
   * - ``028_slice_eco_fix``
     - tcm_bank
     - the same run, top from synthesis on the slice's new views, ``signoff run``
     - +19.9 at sign-off
     - 0
     - +21.8 SS, +13.8 TT, +4.9 FF
     - 0
     - routing pass; sign-off DRC pass
     - die 215,752 um2, 274.15 mW
   * - ``028_slice_eco_fix`` (trials)
     - both
     - slice: SRAM clock buffer halfway (by hand); top: tap wires kept on their tracks by blockages (routed top by hand; grid stage on a branch)
     - slice -24.8 routed; top trials not routed to the end
     - n/a
     - slice +26.6 SS, -3.8 FF
     - top: 3,050 and 24 at global route
     - n/a
     - n/a
   * - ``029_slice_useful_skew``
     - tcm_slice
     - ``make signoff`` from ``eco_trim`` on (useful skew, every net routed again) and ``eco_close``, ``signoff run``
     - +12.1 at sign-off (``SIGNOFF PASS``)
     - 0
     - +25.7 SS, +18.6 TT, +8.9 FF
     - 0
     - routing pass; sign-off DRC pass
     - die 39,676 um2, 55.99 mW
   * - ``029_slice_useful_skew``
     - tcm_bank
     - the same run, top from synthesis on the slice's views, ``signoff run``
     - +18.9 at sign-off
     - 0
     - +23.5 SS, +18.7 TT, +7.8 FF; +7.5 FF in shift mode
     - 0
     - routing pass; sign-off DRC pass
     - die 215,752 um2, 274.74 mW
   * - ``029_slice_useful_skew`` (trial)
     - tcm_bank
     - M7 tracks between the tap ports closed after global routing, route stage by hand on ``028``'s top
     - n/a
     - n/a
     - n/a
     - 0 DRC after 8 passes
     - n/a
     - 7 tap loads over 320 ps at the route stage (16 in ``028``)
   * - ``030_tap_columns`` (try A)
     - tcm_bank
     - ``eco_reroute`` on ``029``'s timing ECO: tap first loads on their ports' columns, stronger drivers, tracks between the ports closed, every net routed again; stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 61 after passes 12 and 13, stopped in pass 14 (1 h 53 min)
     - n/a
   * - ``030_tap_columns`` (try B)
     - tcm_bank
     - the same with the tracks open; stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 5 from pass 29 to 49 at an SRAM's pins, stopped in pass 53 (1 h 37 min)
     - n/a
   * - ``031_clean_checkout``
     - tcm_slice
     - ``make signoff`` from a clean checkout of ``094dd02`` into an empty build folder, ``signoff run``
     - +12.1 at sign-off (``SIGNOFF PASS``)
     - 0
     - +25.7 SS, +18.6 TT, +8.9 FF
     - 0
     - routing pass; sign-off DRC pass
     - die 39,676 um2, 55.99 mW
   * - ``031_clean_checkout``
     - tcm_bank
     - the same run, top from synthesis on the slice's views, through the Vt ECO (the same database as ``029``'s); not finished when recorded
     - +27.9 at the Vt ECO (as ``029``)
     - 0
     - +23.9 SS, +3.6 FF
     - 0
     - 0 after 9 passes (route), 0 after 22 (ECO)
     - n/a
   * - ``031_clean_checkout`` (trial)
     - tcm_slice
     - ``eco_drivers`` on a copy of the slice's ``route.odb``
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,731 to 0 in 7 passes, 152 nets
     - 59 drivers resized, 15 buffers
   * - ``031_clean_checkout`` (preview)
     - tcm_bank
     - ``signoff run --only crossings,electrical`` on the routed top, entries wide and narrowed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - crossings 4 of 4 both; electrical 7 of 13, slew items only fail
   * - ``032_top_signoff``
     - tcm_slice
     - ``make signoff`` at ``e5ea517`` in ``031``'s build folder; every stage current, ``signoff run`` again
     - +12.1 at sign-off (``SIGNOFF PASS``)
     - 0
     - +25.7 SS, +18.6 TT, +8.9 FF
     - 0
     - routing pass; sign-off DRC pass
     - die 39,676 um2, 55.99 mW
   * - ``032_top_signoff``
     - tcm_bank
     - the same run, top from ``eco_fix`` on to GDS, ``signoff run`` with the narrowed crossing and slew row
     - +18.9 at sign-off (as ``029``)
     - 0
     - +23.5 SS, +18.7 TT, +7.8 FF; +7.5 FF in shift mode
     - 0
     - 5,358 to 0 in 6 passes (``eco_fix``); sign-off DRC pass
     - die 215,752 um2, 274.74 mW
   * - ``032_top_signoff`` (set-up)
     - tcm_bank
     - the wide entries on the same final database; a scratch SDC with tight capacitance and fanout limits against both rows
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - crossings 4 of 4 both; wide row open on capacitance and fanout, narrowed row ``SIGNOFF FAIL``
