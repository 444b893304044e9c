Top ECO to sign-off
===================

The rebuilt top of ``020_bank_closure`` (routed database, 0 violations) went
through the ECO stage four times, each attempt fixing what the previous one's
reports showed, and then through ``signoff run``. Earlier stages were not run
again (``make -o partition-views -o place -o cts -o groute -o route
LEVEL=tcm_bank NUM_THREADS=10 gds``); they keep the margins of ``020``.

ECO attempts
------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Hold repair
     - Result
   * - A
     - reset pins hold-timed only into their own synchronisers; 32 ps input
       capture uncertainty kept
     - 2,980 endpoints, 6,805 buffers
     - stopped before routing: the buffers, not the reset pins, were the cost
   * - B, commit ``fb6670b``
     - the flat 32 ps replaced by the measured reference offset (under
       0.4 ps)
     - 230 endpoints, 610 buffers, +10.0 ps
     - routed in 38 passes (27.5 min, 10 threads); sign-off below
   * - C
     - SPEF read ahead of the SDC in every routed session; clock port buffer;
       slew and hold repaired again on placement estimates; the slices' scan
       inputs excepted from functional setup
     - 423 endpoints, 1,585 + 183 buffers
     - routed in 14 passes (43 min, 8 threads, shared); sign-off timing
       below
   * - D
     - last ECO stage ``eco_fix`` on C's Vt database: a buffer halfway along
       each net with a load over 280 ps, hold repaired, only the touched
       nets routed again
     - 140 endpoints, 519 buffers, after 224 nets split
     - 1,324 nets routed again, 0 violations in 15 min; flow setup -91.3 ps
       (tap inputs), hold -8.8 ps at FF, 32 slew pins
   * - E, commit ``dc26c39``
     - as D, with nets driven by an input port left alone
     - 3 endpoints at -56.8 ps, 344 buffers, after 112 nets split
     - 867 nets routed again, 0 violations in 15 min (915 s stage);
       ``signoff run`` below

Attempt B at sign-off
---------------------

``signoff run signoff/tcm_bank.toml -j 8 --record`` on B's final database:
``SIGNOFF FAIL tcm_bank (not signed off): 23 passed; failed: drc, exceptions,
levels; open: slack, clocks, electrical``.

* DRC: no M7.W.2 marker is left (the 3-cut stacks of the grid script); the
  check fails only because the pending row still stood.
* Setup -56.4 ps at SS, 6 endpoints: ``scan_in[11]`` into
  ``u_slice0/scan_in[3]``. The slice's timing view puts 68 ps of setup on its
  scan inputs, against the slice's pin clock, which arrives 360 ps before the
  top's mean register arrival that the port budget counts from. The flow had
  read it too (-73.0 ps) and taken it for a flow-only path, since it leaves
  ``scan_en`` free; sign-off times it because the view has no condition on
  ``scan_en``.
* Hold -14.2 ps at FF, 40 endpoints, the tap inputs into the tap's first
  stage. The flow's final report read +0.1 ps. The flow read the SDC ahead of
  the SPEF, so ``at_mean_arrival`` picked its reference registers on
  estimated wires: ``snap_channel[1]_reg``, clocked 13.5 ps later at FF than
  sign-off's ``u_core_bridge.busy_reg``. Measured with the SPEF loaded, the
  session's and sign-off's references differ by under 0.4 ps at every clock.
  This, and not the two corners in one session, was the 24 ps of
  ``017_flow_correlation``.
* Slew: 79 pins over 320 ps at SS. The worst are hold buffers placed at their
  capture registers, 170 um from the input ports that drive them
  (``hold28368/A``, 529 ps), and ``clkbuf_0_fabric_clk/A`` (528.6 ps):
  ``fabric_clk`` enters on the west edge and its tree's root stands at the die's
  centre, 250 um away. The ECO's new nets had no parasitics in its session,
  so its repair read these wires as nothing.
* Port skew: ``core_clk`` 59.0 ps (``u_tap0.stage_spine_channel[0]_reg`` late),
  ``fabric_clk`` 63.4 ps (``through_out[148]_reg`` early), limit 50 ps.
* Exceptions: the reset pins' six exceptions shared one comment block, which
  the check does not take as a reason for each; each now has its own
  ``-comment``, and ``signoff run --only exceptions`` then passes (12 of 12
  with a reason, all matching paths).
* Levels: fails on the slice's own report, which still said FAIL from the
  pending row that ``019`` removed afterwards.

Attempt C
---------

With the SPEF read first, the ECO's starting point read what sign-off reads:
hold -22.5 ps at FF on 107 endpoints (-11.0 ps on 9 before). The slices' scan
inputs carry a functional setup exception in the top's SDC, with its proof
(``scripts/check_scan_inputs.py``: in the slice's final netlist each scan
input reaches, through buffers only, nothing but the SI pins of scan flops,
whose SE comes from ``scan_en``; at the top each slice's ``scan_en`` comes from
the ``scan_en`` port, which functional mode holds at 0; seen to fail on two
bad netlists in ``tests/cases/scan_inputs``).

Routing every net again from its guides moved the repaired database a long
way: setup +23.2 ps in the repair, -117.4 ps extracted, +18.9 ps after 805 Vt
swaps; hold +10.0 ps in the repair, -9.7 ps at FF extracted (15 endpoints).
Sign-off on C's final database (``--only slack,electrical,clocks``) agreed
with the flow to 0.2 ps: setup met in both modes, hold -9.5 ps at FF
functional (15 endpoints) and -10.2 ps in shift (17 endpoints), 94 slew pins
(``hold28348/A``, 534.5 ps; ``clkbuf_0_fabric_clk/A`` 396.8 ps behind the new
port buffer, over a 324 um wire).

Attempt D
---------

The tap inputs enter on the south and north edges under the slices
(``u_slice0`` spans 2.2 to 245.1 um across and 2.2 to 165.5 um up), and their
first registers stand in the spine, 165 um away. There is no site for a
buffer on the way: the buffers that ``eco_fix`` put halfway were legalised
beside the loads (``eco_fix_5230207`` at 169.0 um up), and the hold repair
after them added a chain of eleven hold buffers on ``tap0_data[0]``: setup
-91.3 ps. Such nets are left alone from E on.

Attempt E at sign-off
---------------------

``signoff run signoff/tcm_bank.toml -j 8 --record`` on E's final database,
with the slice's report of ``019`` run again first (``SIGNOFF OPEN tcm_slice:
26 passed; open: slack, electrical``, the same figures as ``019``)::

    SIGNOFF FAIL tcm_bank (not signed off): 23 passed; failed: drc; open: slack,
    clocks, electrical, levels

.. list-table::
   :header-rows: 1

   * - Check
     - Attempt B
     - Attempt E
   * - Setup, SS
     - -56.4 ps, 6 endpoints (slice scan inputs)
     - -5.5 ps, 2 endpoints (``tap0_data[0]``, ``[24]``)
   * - Hold, FF functional
     - -14.2 ps, 40 endpoints
     - pass
   * - Hold, FF shift
     - -14.2 ps
     - -25.0 ps, 2 endpoints (``scan_in[6]`` into
       ``u_through_bus.stage_middle[246]_reg/SI``)
   * - Slew over 320 ps, SS
     - 79 pins, worst 529.0 ps
     - 53 pins, worst 529.3 ps (tap inputs)
   * - Port skew, SS
     - 59.0 / 63.4 ps
     - 56.6 ps ``core_clk``, 65.4 ps ``fabric_clk``
   * - DRC
     - no marker
     - no marker; fails only on the pending row, now removed
   * - Exceptions
     - fail (reasons)
     - pass, 12 exceptions
   * - Levels
     - fail (slice report FAIL)
     - open (slice report OPEN)
   * - Power
     - 274.8 mW
     - 275.2 mW
   * - LVS, equivalence, gate-level simulation, IR, mutants, bench, grid,
       routing, crossings
     - pass
     - pass

The shift-mode hold miss is a budget that only the shift SDC sets: it times
every scan input against ``core_clk``'s mean arrival, and chain 6 is captured
on ``fabric_clk``; the flow reads the functional SDC, where chain 6 counts from
``fabric_clk``. The tap inputs' setup and the ``core_clk`` port skew have one
cause: the tap's first-stage registers are clocked up to 57 ps after the mean,
so their inputs need about 11 hold buffers each at FF, which leaves setup 5 ps
short at SS. ``fabric_clk``'s through-bus output registers are clocked 65 ps
early. Both are the clock tree's (``flow/cts_top.tcl``), which this run did not
rebuild.

Own checks on E
---------------

Run from the same build (``build/own_logs``), 3 threads each:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check_scan_inputs.py``, both final netlists
     - pass: 8 slice scan inputs, each into one SI; each slice's ``scan_en``
       from the port through 6 to 19 buffers
   * - ``check_targets.py``
     - pass: SLVT 3.5%, two rows of two slices, channels 10.26 um
   * - ``scan_shift.py``, top with four slices
     - pass: 40 chains, 69,895 flops, lengths 213 to 2,002 (489 s)
   * - ``rc_correlation.py``
     - fail: estimate C +9.7% on M2, +8.2% on M4, -6.4% on M7 against
       extraction (bound 5%); M3, M5, M6 within 3.8%; R within 0.1%
   * - ``clock_report.tcl``, SS
     - core registers 584.1 to 697.3 ps (mean 632.6), SRAMs 303.3 to 503.4 ps,
       cfg 593.8 to 606.1 ps, fabric 530.3 to 690.2 ps
   * - ``clock_report.tcl``, FF
     - core registers 315.3 to 400.6 ps, cfg 316.1 to 324.1 ps, fabric 334.3
       to 454.0 ps
   * - ``flat_timing.tcl``
     - SS functional setup -35.9 ps (tap inputs; -14.8 ps on the slices'
       ``snap_rdata[254]``); SS shift pass; FF hold -4.9 ps functional, -7.3 ps
       shift
   * - ``stage_margin.py``
     - fail: placement +138.8 ps (functional) and +124.8 ps (shift) over
       sign-off's -5.5 ps with its 40 ps margin; clock tree and global route
       (from ``020``, where the slices' scan inputs set their WNS) read less
       than sign-off

Flat timing first failed on three drivers without parasitics: the inverters
behind the three through-bus reset copies that the RTL keeps by name, which
drive nothing, since synthesis feeds the reset muxes from the flops' inverted
outputs. ``scripts/flat_timing.tcl`` now lists a driver whose net has no load
instead of failing on it. Flat timing reads the top's port budgets against
the mean of every ``core_clk`` register in the session, the slices' included,
so its setup on the tap inputs differs from sign-off's.

Slice with the raised margins
-----------------------------

A second slice build (its own folder, 4 threads, alongside the runs above)
went through placement to routing with the technology set-up's 50 and 40 ps
placement and clock-tree margins: +42.8 ps after the clock tree, -53.6 ps at
global route (+9.0 ps in ``019``) and -152.5 ps on its routed extraction
(-92.2 ps in ``019``). Its ECO was stopped unfinished for the session's time.
The raised margins did not carry through global route; the slice of ``019``
stays the one of record.

Hand-off views
--------------

``make BUILD_FIRST=0 NUM_THREADS=4 handoff`` (4 min 11 s) wrote both levels'
views from this top and the slice of ``019``, and ``make BUILD_FIRST=0
handoff-check`` read them back::

    read_gds: tcm_bank.gds top cell tcm_bank, 500.364 x 431.190 um, 218 cells, kit macros without layout: fakeram7_256x256 fakeram_256x128 fakeregfile_128x64
    read_views: tcm_slice abstract 242.892 x 163.350 um, 646 signal pins and VSS VDD match its Liberty
    read_views: tcm_bank abstract 500.364 x 431.190 um, 2574 signal pins and VSS VDD match its Liberty
    read_views: openroad linked chip_wrapper, 2574 pins of u_bank connected

Not run
-------

A whole ``make signoff`` from a clean checkout; a port-skew repair of the
top's clock tree.

.. image:: img/tcm_bank_final_021.png
   :width: 600

The final top of attempt E: four slices, the spine with its four snapshot
SRAMs, and the tap inputs' wires over the slices (pink, M7).
