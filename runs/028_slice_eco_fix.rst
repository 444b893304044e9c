The slice's chain through the last ECO, and both levels built again
===================================================================

Run ``027`` left the slice at setup -27.8 ps and 18 slew pins at sign-off,
and a trial there of the last ECO stage with every net routed again read
-7.7 ps and no slew pin. Commit ``3e92f75`` takes that trial into the flow and
writes the slice's views for the clock slew that the top's tree gave its
slices in ``027``. This record gives the ``make signoff`` that built the
slice from its Vt ECO on and the top from synthesis on that commit, the
slice's remaining setup path and a trial on it, and a trial on the top's
tap-input slew.

What changed
------------

Commit ``3e92f75``:

* ``Makefile``: ``ECO_FIX_LEVELS = tcm_bank tcm_slice``, so that the slice's
  chain runs ``eco_fix`` and ``eco_trim`` after the Vt ECO, as the top's does.
* ``flow/eco_route.tcl``: with ``[eco_fix] reroute_all``, every wire is removed
  after the incremental global route and the detailed router routes every net
  again from its guides. Routing the changed nets among the kept wires had
  stalled on the slice at 934 violations (``022``).
* ``flow/tcm_slice.toml``, ``[eco_fix]``: no port clock resizing
  (``port_band = 0``: the slice's port skew passes), halfway buffers on nets
  over 280 ps at a load in groups of at most 40, BUFx6f, hold and setup margins
  of 10 ps, ``reroute_all = true``; ``[eco_trim]``: setup margin 5 ps, hold
  margin 3 ps. These are the settings of the trial in ``027``.
* ``flow/tcm_slice.toml``, ``[views] clock_slew``: 115 / 110 / 110 ps at
  SS / TT / FF, from 110 / 105 / 105. The top's tree gave ``u_slice0`` and
  ``u_slice2`` 112.1 and 111.2 ps at SS and 106.8 and 105.9 ps at FF in
  ``027``, over what the views were written for.
* ``signoff/pending``: the slice's electrical row is removed.

The run
-------

``make signoff NUM_THREADS=8 SIDE_THREADS=6`` ran at ``3e92f75`` in the
build folder of ``027``, whose clone was moved to that commit, started at
19:24. The flow reruns a stage only when the content of its inputs changes
(``flow/stamp.py``): the slice's stages through the Vt ECO read the same
files as at ``02250f4``, where ``027`` built them from an empty folder, and
were up to date; the slice ran ``eco_fix``, ``eco_trim``, ``final``, GDS and
its views, and the top, whose every stage reads the slice's views, ran again
from synthesis.

Slice
-----

From ``eco_vt`` to its views in 41 min. ``eco_fix`` (35 min) put 26 halfway
buffers on nets over 280 ps, no trunk buffer and no output-driver resize, and
20 hold buffers; it removed the wires of all 71,437 nets, and the detailed
router went from 31,128 violations to 0 in 16 passes (31,128, 5,421, 4,354,
474, 174, 36, 35, 35, then 2 for seven passes, and 0). ``eco_trim`` moved 17 cells
to a faster Vt. Setup at SS and hold at SS / FF, from the stages' own reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``027`` (chain ends at ``eco_vt``)
     - This run
   * - Vt ECO, extracted
     - -27.8 ps (2); +26.8 / +2.5 ps
     - the same database
   * - ``eco_fix``, routed again, extracted
     - n/a
     - -35.7 ps (3); +26.7 / +8.5 ps
   * - ``eco_trim`` and final report
     - n/a
     - -7.7 ps (2); +26.7 / +8.5 ps

At 8 threads every figure came out as in the 4-thread trial of ``027``, to
the last digit of the sign-off figures below.

``signoff run signoff/tcm_slice.toml -j 6`` (33 min)::

    tcm_slice figures: bench_tap_gbps=1024 bench_window_start_ns=4434 bench_window_end_ns=52434 synth_cells=64754 die_area_um2=39676 core_area_um2=37940 cell_area_um2=11213 wire_length_um=6.1361e+05 power_mw=55.983 period_ns=1 setup_slack_ns=-0.007702 hold_slack_ns=0.008503 timed_endpoints=66920 exceptions=4 excepted_endpoints=0
    SIGNOFF FAIL tcm_slice (not signed off): 27 passed; failed: record; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

``electrical`` passes, 19 of 19 items: no pin over the slew limit at any
corner (18 / 1 / 9 at SS / TT / FF in ``027``). ``record`` failed on the
moved setup figure, -7.7 ps against the recorded -27.8 ps (the bar is 2% of
the period); ``signoff run signoff/tcm_slice.toml --only slack --record``
then wrote the run's setup and hold figures into ``runs/signoff.csv``.
``slack`` stays open on two endpoints: ``host_rdata[29]_reg`` at -7.7 ps and
``host_rdata[26]_reg`` at -4.8 ps.

The slice's own checks of ``scripts/signoff.sh`` on this build:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Stage margins (``scripts/stage_margin.py``), bound 20 ps
     - pass: placement +12.0 ps, clock tree +8.8 ps and global route
       -3.3 ps above sign-off's -7.7 ps, placement in shift mode -17.3 ps
       (``027``: +32.1 and +28.9 ps against -27.8 ps, fail)
   * - Unit R and C (``scripts/rc_correlation.py``)
     - FAIL: C of M5 5.4% above extraction (0.1390 against 0.1319 fF/um);
       M2 -1.2%, M3 +0.8%, M4 -2.8%, R within 0.1%
   * - Clock reports, SS and FF; targets; scan shift (8 chains, 16,015
       flops); four-state simulation
     - pass

The slice's remaining path
--------------------------

Read on the final database with its SPEF, SS alone in the session
(``report_checks -format full_clock_expanded``)::

    clkbuf_4_10__f_core_clk_regs/Y (BUFx24)        9 loads 55.8 fF     333.1
    clkbuf_macro_u_level_state3_u_macro/Y (BUFx24)  1 load  25.3 fF    424.5  (91.5 ps)
    u_level_state3.u_macro/clk                                          427.2
    u_level_state3.u_macro/rd_out[61]                                   667.0  (239.8 ps access)
    ...
    host_rdata[29]_reg/D                                               1314.6
    host_rdata[29]_reg/CLK (capture)                                   1330.5
    slack                                                                -7.7

``flow/cts.tcl`` hangs each SRAM's clock pin, off the tree during its build,
on a leaf buffer of its own beside the pin, driven from the parent net of the
nearest ungated register's leaf buffer. For ``u_level_state3`` that parent
net's driver stands at 164.6, 122.4 and the SRAM's clock pin at 221.3, 85.7,
so the SRAM's buffer is the far end of a 90 um wire: it reaches the SRAM
91.5 ps after its parent's driver, where a register leaf buffer of the same
level takes 35 to 40 ps (``clkbuf_leaf_149``, on the capture side, 40.0 ps),
so the SRAM is clocked about 50 ps after the registers around it. Its read
paths pay for that lateness; the writes into it gain from it. The same session
reads:

* paths into ``u_level_state3``'s inputs from elsewhere: worst +34.9 ps
  (``u_host_access.request_word[1]_reg`` to ``wd_in[40]``);
* paths from the SRAM back into itself (read, modify, write): worst +9.2 ps,
  which the SRAM's clock shifts at both ends alike;
* paths from the SRAM to other endpoints: worst -7.7 ps (above).

So the SRAM's clock can come up to about 35 ps earlier before a write path
from a register misses.

**Trial: the SRAM's buffer halfway along the wire.** On this run's
``eco_trim`` database, by hand (2 threads, not in the flow), the buffer
``clkbuf_macro_u_level_state3_u_macro`` moved to the midpoint between its
parent's driver and the SRAM's clock pin and was legalised alone; its two
nets, and one more whose pin the router could not reach among the kept wires
(DRT-1231, ``net11874``), were routed again among the kept wires, and the
extraction read:

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - As built
     - Buffer halfway
   * - Buffer's delay
     - 91.5 ps
     - 67.2 ps
   * - Its output wire to the SRAM's clock pin
     - 2.7 ps, slew 23.7 ps
     - 45.6 ps, slew 105.1 ps
   * - SRAM clock pin
     - 427.2 ps
     - 444.2 ps
   * - Setup WNS
     - -7.7 ps (2)
     - -24.8 ps (4: ``host_rdata[29]``, ``[26]``, ``snap_rdata[254]``, ``host_rdata[28]``)
   * - Hold WNS, SS / FF
     - +26.7 / +8.5 ps
     - +26.6 / -3.8 ps (13 endpoints at FF)

The 45 um of wire from the buffer to the SRAM's clock pin took 45.6 ps and
left a slew of 105.1 ps there, more than the 24.3 ps that the buffer's shorter
input wire saved. The SRAM's buffer stays beside its pin. No nearer parent
exists: the clock buffers within 16 um of the pin all belong to the event
queue's gated clocks, and the nearest drivers of the ungated register tree
are leaf buffers 50 um away (408.6 ps) and level-4 buffers 95 um away
(330 to 333 ps). A level-3 parent (293.3 ps) would clock the SRAM about
40 ps earlier, more than the writes from registers (+34.9 ps) can give.
Not tried.

Top
---

From synthesis to GDS in 1 h 59 min (20:05 to 22:04), on this run's slice
views. Setup WNS at SS; hold at SS / FF, from the stages' own reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``027``
     - This run
   * - Clock tree (its margin of 30 ps included)
     - +31.7 ps; +27.7 / +14.3 ps
     - +40.5 ps; +19.7 / +11.9 ps
   * - Global route, before and after repair
     - -69.5 ps (8), then -63.5 ps (171)
     - -363.4 ps (450), then +38.6 ps; +14.4 / +7.4 ps
   * - Routed, extracted
     - -78.9 ps (132); +15.1 / -8.3 ps
     - +10.3 ps; +12.4 / +0.7 ps
   * - ECO, routed every net again, extracted
     - -38.8 ps (14); +1.7 / +0.6 ps
     - -43.1 ps (14); +13.4 / +7.6 ps
   * - Vt ECO
     - +11.0 ps; +1.7 / +0.6 ps
     - +20.0 ps (366 cells to a faster Vt); +13.4 / +7.6 ps
   * - ``eco_fix``, ``eco_trim``, final report
     - +7.2 ps; +10.3 / +8.6 ps
     - +19.9 ps; +21.4 / +4.3 ps
   * - Pins over 320 ps in the final report (SS)
     - 23
     - 11

The global route's setup repair went from -73.9 ps to +38.6 ps (``027``:
-68.2 to +22.0 ps, then -63.5 ps after the repaired nets were routed
incrementally); here the incremental route left +38.6 ps. The top's
``eco_fix`` resized no clock buffer for port skew (``fabric_clk``'s port
registers at most 29.2 ps from their mean), put 30 halfway buffers on slow
nets, no trunk buffer, resized 9 output-port drivers and added 11 hold
buffers; it left the 50 input-port nets over 280 ps alone, and its router
took the 98 nets from 1,174 violations to 0 in six passes. ``eco_trim`` had
nothing to do.

``signoff run signoff/tcm_bank.toml -j 8`` (31 min)::

    tcm_bank figures: bench_tap_gbps=1024 bench_window_start_ns=4434 bench_window_end_ns=52434 synth_cells=17140 die_area_um2=2.1575e+05 core_area_um2=2.1175e+05 cell_area_um2=4577.3 wire_length_um=1.1616e+06 power_mw=274.15 period_ns=1 setup_slack_ns=0.019947 hold_slack_ns=0.004917 timed_endpoints=29570 exceptions=12 excepted_endpoints=86 max_delays_ns=3
    SIGNOFF FAIL tcm_bank (not signed off): 27 passed; failed: levels, record; open: electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Item
     - ``027``
     - This run
   * - Setup, SS
     - +7.2 ps
     - +19.9 ps (``through_east_reset_q_reg`` to ``through_out[150]_reg``)
   * - Hold, SS / TT / FF
     - +9.7 / +11.7 / +6.7 ps
     - +21.8 / +13.8 / +4.9 ps (``tap1_data[0]`` to
       ``u_tap1.stage_spine_data[0]_reg``), the same in shift mode
   * - ``fabric_clk`` port skew, SS / TT / FF
     - 38.0 / 28.7 / 27.0 ps
     - 27.3 / 24.9 / 23.9 ps (``core_clk`` 27.8 / 28.1 / 28.3 ps)
   * - Slew over 320 ps, SS / TT / FF
     - 23 / 0 / 0 pins
     - 11 / 0 / 0 pins (worst ``wire29240/A`` on ``tap2_data[182]``, 350.0 ps)
   * - Levels
     - open, the slice's verdict
     - FAIL: the slice's report said FAIL (its record figure, above)
   * - Record
     - pass
     - FAIL: cell area 4,577.3 um2 against 4,467.7, wire length 1.1616e6 um
       against 1.2033e6
   * - DRC, LVS, equivalence, power, IR, gate-level simulation, mutants, crossings, exceptions, clocks
     - pass
     - pass

All 11 slew pins are first loads of tap inputs (``tap0_`` to ``tap2_``: 8 hold
buffers and 3 repair buffers at the spine's south edge); ``input75`` on
``axi_wdata[5]`` is no longer over. ``signoff run signoff/tcm_bank.toml --only
placement,routing --record`` wrote the moved cell-area and wire-length
figures into ``runs/signoff.csv``.

**Sign-off again, on the renewed record.** ``signoff run
signoff/tcm_slice.toml -j 6`` on the same GDS and views (37 min)::

    tcm_slice figures: bench_tap_gbps=1024 bench_window_start_ns=4434 bench_window_end_ns=52434 synth_cells=64754 die_area_um2=39676 core_area_um2=37940 cell_area_um2=11213 wire_length_um=6.1361e+05 power_mw=55.983 period_ns=1 setup_slack_ns=-0.007702 hold_slack_ns=0.008503 timed_endpoints=66920 exceptions=4 excepted_endpoints=0
    SIGNOFF OPEN tcm_slice (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

A top run started 7 min after it, while the slice's report folder was still
being written, read ``levels`` as FAIL (``no run of its own has judged this
GDS``) and ``power_mw`` as 50.216 mW, the top without its slices, so that
``record`` failed as well: the top's run takes the slice's report as it
stands when the run starts. It was run again once the slice's run had
ended (``-j 8``, 30 min)::

    tcm_bank figures: bench_tap_gbps=1024 bench_window_start_ns=4434 bench_window_end_ns=52434 synth_cells=17140 die_area_um2=2.1575e+05 core_area_um2=2.1175e+05 cell_area_um2=4577.3 wire_length_um=1.1616e+06 power_mw=274.15 period_ns=1 setup_slack_ns=0.019947 hold_slack_ns=0.004917 timed_endpoints=29570 exceptions=12 excepted_endpoints=86 max_delays_ns=3
    SIGNOFF OPEN tcm_bank (not signed off): 28 passed; open: electrical, levels; not applicable: frozen, antenna, rebuilt, faults

``levels`` is open on the slice's ``SIGNOFF OPEN``, and ``record`` passes
18 of 18. Every other item read as in the first run.

Own checks of ``scripts/signoff.sh`` on this build:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Hand-off views of both levels, read back; scan inputs; scan shift of
       the top (40 chains, 69,895 flops)
     - pass
   * - Flat timing, both levels in one session
     - pass at SS and FF in both modes: setup +3.2 ps at SS (inside every
       slice, against the slice's own -7.7 ps alone), hold +3.5 ps at FF
       functional and +9.6 ps in shift mode (``027``: setup -18.8 ps)
   * - Top clock reports, SS and FF
     - pass: the slices' clock pins at most 107.4 ps at SS and 102.4 ps at FF,
       against the views' 115 and 110 ps
   * - Top targets
     - pass
   * - Top unit R and C
     - FAIL: C +5.6% on M2; M3 -2.4%, M4 +2.6%, M5 +2.1%, M6 -0.3%, M7 +4.3%;
       R within 0.1% (``027``: +8.5% on M2, +8.0% on M4)
   * - Top stage margins
     - FAIL: placement in shift mode +63.9 ps (its worst path,
       ``core_rst_n`` into ``u_slice3``, has 5.82 ns at sign-off); placement
       functional -17.3 ps, clock tree -9.4 ps, global route -1.3 ps pass

The script ended at 22:36:53, 3 h 13 min after it started, with
``signoff: 23 passed, 5 failed``: both levels' sign-off runs, both levels'
unit C and the top's stage margins.

.. image:: img/tcm_bank_final_028.png
   :width: 600


Top trials: the tap inputs' wires on their own tracks
-----------------------------------------------------

**Where the wires leave their tracks.** On ``027``'s final database, the 542
tap wires over ``u_slice0`` (ports at x = 8.2 to 91.4 um) were decoded: 220
run over the slice on their own port's M7 track, and 322 on another, shifted
by 1 to 180 tracks (up to 11.5 um). Every shift lies in the 2.16 um strip
between the die's edge and the slices, or in the spine, on M6 (996 segments),
M4 (444) and M2 (68): over the slices the top routes only M7, so a wire keeps
there the track that it took in the strip. An own slew session on ``027``'s
``eco_trim`` database (its extraction, SS alone) read 22 pins over 320 ps,
worst ``hold25946/A`` 348.6 ps, as sign-off did.

**A: blockages between the ports, on the routed top** (by hand, 4 threads).
M7 routing blockages on the 1,066 tracks between neighbouring south ports
over the south slices, the 1,084 tap nets' wires removed and routed again
among the kept wires on their old guides: 5,319 violations, then 55, 41, 32,
26 and 23, and 20 to 22 from the 12th pass to the 40th, all on
``tap2_data[14]`` (through the closed M6 and against ``tap2_data[30]``),
whose old guide lay 2 um from its port's track. Stopped after 40 passes; its
database was not written, so its slew was not read.

**B: the same blockages in the grid stage** (``flow/pdn_top.tcl`` on branch
``trial-tap-blockage``, ``make LEVEL=tcm_bank`` from the grid stage on this
run's slice views, 6 threads). The global router's M7 resources fell by 5.5%,
and after its 20 rounds against overflow 3,050 were left (13 horizontal,
7 vertical at most): in the port bands each column of cells had as many free
tracks as ports, and the router sent tap nets sideways over the slices,
where no horizontal layer is open.

**C: M1 to M6 closed in the strip below the south ports** (the same branch),
x = 8.192 to 346.016 um, y = 0 to 2.160 um, so that a wire can leave its port
only upwards on its own track. After 20 rounds 22 overflow were left on two
nets; with 40 rounds (1 h 30 min) 24 on one, ``tap0_channel[7]``, which the
router sends one column west over the slice at y = 21 um, where the capacity
is 0. The stage stops on overflow, so C was not routed. Neither B nor C is in
the flow.


Not checked
-----------

* The build was not made from an empty folder: the slice's stages through
  its Vt ECO are those that ``027`` built from a clean checkout of
  ``02250f4``, reused because their inputs did not change.
* The SRAM trial and top trial A ran from hand-written stage commands on
  copies of the databases; trials B and C ran ``make`` on a branch. None of
  their databases is kept.
* Trial A's slew was not read, since it stopped before writing its database;
  no trial here routed the tap wires on their own tracks to the end.
* The slice's sign-off ran twice on the same GDS and views (before and after
  its record figures were written again), and the top's twice as well; only
  the record and levels items differ between them.

