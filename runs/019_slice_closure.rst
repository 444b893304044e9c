Slice rebuilt with the correlated flow
======================================

The slice ran from synthesis to GDS and views with the flow of record
``017_flow_correlation`` (via resistances in the estimates and the flow's own
extraction, estimate C calibrated, ECO on its own extraction), 8 threads,
``make LEVEL=tcm_slice NUM_THREADS=8 VIEWS_STAGE=final gds views`` at commit
``3b12ef8`` and then at ``5ebdeba`` with the Vt ECO stage below. The settings
that changed for the slice:

* leaves of at most 12 sinks within 25 um (20 within 40 before), since leaves
  over the event queue reached 146.7 ps of clock slew at TT;
* ``set_max_fanout 32`` in both SDCs, and design repair after global routing
  20% under each slew and capacitance limit;
* the ECO stage in the chain to ``final`` with 20 / 10 ps margins.

``signoff run signoff/tcm_slice.toml -j 4 --record`` judged the result.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, SS / FF
     - Other
   * - Placement
     - +43.3 ps
     - ideal clocks
     - 53% utilisation
   * - Clock tree (repaired)
     - +31.1 ps
     - +32.5 / +14.7 ps
     - SS insertion 324.3 to 391.0 ps
   * - Global route, start
     - -354.1 ps, 160 endpoints
     - +16.6 / -21.8 ps
     - no overflow
   * - Global route, repaired
     - +9.0 ps
     - +25.6 / +4.2 ps
     - 325 slew buffers, 468 resized, 3,017 hold buffers
   * - Detailed route, extracted
     - -92.2 ps, 112 endpoints
     - +26.6 / +0.9 ps
     - 0 violations, 36 min
   * - ECO, before routing again
     - +20.0 ps
     - met the 10 ps margin
     - 111 slew and 52 hold buffers, 232 resized (351 cells)
   * - ECO, routed again, extracted
     - -60.8 ps, 17 endpoints
     - +26.0 / +6.7 ps
     - 0 violations, 44 min
   * - Vt ECO
     - -24.2 ps, 2 endpoints
     - +26.0 / +6.7 ps
     - 106 cells to a faster Vt, no wire moved

Global routing's estimate, via resistances now included, still read the long
host read-data and snapshot paths about 100 ps better than the routed
extraction. The ECO met its margins on the routed extraction, and routing
every net again from the guides then gave back 80 ps on the same paths. A
second repair and reroute would move them again, so the last step is an ECO
that moves no wire: each cell on a path under 10 ps of setup takes the next
faster Vt of the same footprint (``flow/eco_vt.tcl``). The three flavours'
layouts have the same size and pin shapes, so the routing stays valid. Its
limit is reached where every cell on a path is already SLVT::

    eco_vt: round 0, 27 paths under 10 ps, 90 cells to a faster Vt
    eco_vt: round 1, 6 paths under 10 ps, 16 cells to a faster Vt
    eco_vt: round 2, 3 paths under 10 ps, 0 cells to a faster Vt
    snap_rdata[254]_reg/D (SDFHx1_ASAP7_75t_L) 1284.97 1309.15  -24.18 (VIOLATED)
    host_rdata[29]_reg/D (SDFHx1_ASAP7_75t_L)  1306.42 1310.82   -4.40 (VIOLATED)

Sign-off
--------

The flow's final report and sign-off now agree to the tenth of a picosecond
on setup (-24.2 ps), where they were 84 ps apart in ``012``.

.. list-table::
   :header-rows: 1

   * - Check
     - ``012``
     - This run
   * - Setup, SS
     - -68.3 ps, 59 endpoints
     - -24.2 ps, 2 endpoints (``u_level_state3`` read data to ``snap_rdata[254]_reg``)
   * - Hold, FF
     - -14.4 ps, 3 endpoints
     - pass
   * - Slew over 320 ps at SS
     - 429 pins (worst 438 ps)
     - 9 pins (worst ``wire16321/A``, 347.2 ps)
   * - Port skew, clock slew
     - 63.6 ps; 21 pins over 60 ps at TT
     - pass
   * - Placement, grid, LVS, equivalence, crossings, bench, coverage, routing, power, IR, SDC
     - pass
     - pass

Own checks on the final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Targets (``check_targets.py``)
     - 53.4% utilisation, 1.487:1, SLVT 4.4% (3,082 of 70,243 logic cells): pass
   * - Unit R and C (``rc_correlation.py``)
     - R within 0.1%; C -1.5% (M2), +1.1% (M3), -2.5% (M4), +5.2% (M5): fail on M5 by 0.2 points
   * - Scan shift (``scan_shift.py``)
     - 8 chains, 16,015 flops, lengths 2,001 and 2,002: pass (120 s)

The slice's picture (``img/tcm_slice_final_019.png``) shows the six SRAMs on
the south edge, the level lanes in their channels and the event queue's
vertical wiring over the north half.

.. image:: img/tcm_slice_final_019.png

The run's verdict line::

    SIGNOFF FAIL tcm_slice (not signed off): 25 passed; failed: clocks; open: slack, electrical

``clocks`` failed only on its pending row (``nothing fails under the pending
row tcm_slice:clocks: remove the row``): port skew and clock slew pass, and
the row is gone. Mutants (2 of 2 items), gate-level simulation (20 of 20),
DRC, LVS and IR drop pass. The 15 figures went into ``runs/signoff.csv``.

Clock report (``clock_report.tcl``), register clock pins:

.. list-table::
   :header-rows: 1

   * - Corner
     - Least
     - Mean
     - Most
   * - SS (max arrival)
     - 346.9 ps
     - 379.6 ps
     - 427.8 ps
   * - FF (min arrival)
     - 181.1 ps
     - 200.9 ps
     - 244.6 ps

Stage margins (``stage_margin.py``, margins 40 / 30 / 20 ps)::

    stage    mode         WNS  margin       net  sign-off  optimism  verdict
    place    func        44.3      40       4.3     -24.2     +28.5  FAIL
    place    shift     6443.3      40    6403.3    6414.1     -10.8  pass
    cts      both        31.1      30       1.1     -24.2     +25.3  FAIL
    groute   both         9.0      20     -11.0     -24.2     +13.2  pass

They were +70.7, +71.6 and +38.1 ps in ``012``. The technology set-up now gives
placement 50 ps and the clock tree 40 ps; no build has used them yet.

Not run or still open
---------------------

* Slew on 9 pins and setup on 2 endpoints stay in ``signoff/pending``.
* M5's unit C is 5.2% above extraction. The calibration is not repeated in
  this run, since it would rerun every stage from placement.
* The new stage margins are untested.
