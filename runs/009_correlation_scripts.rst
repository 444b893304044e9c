Flat timing, RC correlation, stage margin and clock scripts
===========================================================

Four checks of our own cover targets that the sign-off command does not
measure: flat timing of the top with its four slices, the per-layer unit R and C
of the estimates against extraction, the stage WNS against sign-off's, and the
clock insertion delay of each level. Neither level is routed yet, so each script
was run on databases copied from the flow before routing, on estimated or
synthetic parasitics, to test its reading, its figures and its failures. Every
figure below is from such a copy and says nothing about the design. The final
runs on ``final.odb``, ``final.v`` and ``final.spef`` of both levels and on the
first whole sign-off run are still to be made.

Commands
--------

Each script runs from the root of the checkout, prints its table and ends with
a ``PASS`` or ``FAIL`` line and a non-zero exit on failure.

.. list-table::
   :header-rows: 1

   * - Script
     - Command
     - Bound
   * - ``scripts/flat_timing.tcl``
     - ``CORNER=ss MODE=func sta -no_splash -threads 4 -exit scripts/flat_timing.tcl``,
       then ``ss shift``, ``ff func`` and ``ff shift``
     - no negative setup (SS) or hold (SS, FF) slack, no unannotated driver beyond
       the four listed AXI address bits, no warning while reading
   * - ``scripts/rc_correlation.py``
     - ``openroad -python -no_splash -exit -threads 4 scripts/rc_correlation.py LEVEL``
     - 5% on every layer that carries more than 3% of the wire
   * - ``scripts/stage_margin.py``
     - ``python3 scripts/stage_margin.py LEVEL build/signoff/NAME``
     - stage WNS less its margin at most 20 ps above sign-off's
   * - ``scripts/clock_report.tcl``
     - ``LEVEL=LEVEL CORNER=ss openroad -no_splash -no_init -threads 4 -exit scripts/clock_report.tcl``,
       then ``CORNER=ff``
     - fails on a missing input; ``MAX_SKEW`` (ps) bounds the spread if given

By default the scripts read ``build/LEVEL/final.*``, ``build/tech/`` and the
committed SDC. Environment variables (``TOP_NETLIST``, ``SPEF``, ``DB`` and so
on) or options (``--db``, ``--spef``, ``--rc``, ``--bound``) point them at other
files.

Flat timing
-----------

The first flat read failed on every slice pin. The flow's ``write_verilog``
declares each bus bit of the slice as a port of its own, and the slice's SPEF
names them so, while the top's netlist connects the slice by whole buses and the
top's SPEF names the slice pins as bus bits::

    Warning 201: tcm_bank.v line 102740, instance u_slice0 port host_addr not found.
    Warning 1652: tcm_bank.spef line 514611, pin u_slice0:host_wdata[31] not found.

Gathering the slice's ports into buses instead left the slice's SPEF unread
(``Warning 1650 ... net tap_data\[142\] not found``, 2,480 of them). The script
now splits the 44 slice buses of the top netlist into bits in a copy, and
escapes the 5,032 slice pins in a copy of the top's SPEF, and then both levels
read without a warning. We tried to time both modes in one session with
``set_mode`` and ``read_sdc -mode``, and no path was timed, so every session
takes one corner and one mode.

On the top's ``place.odb`` and the slice's ``cts.odb`` with placement estimates
as SPEF, the run reads clean and fails, as it must, because the top has no clock
tree yet and its clock nets are unbuffered.

.. list-table::
   :header-rows: 1

   * - Session
     - Worst slack
     - Result
   * - SS func, setup
     - -8,385.5 ps (core_clk), 70,459 failing endpoints
     - FAIL, negative slack
   * - SS shift, setup
     - -3,788.2 ps (cfg_clk)
     - FAIL, negative slack
   * - FF func, hold
     - -7,739.7 ps (core_clk), slices' own endpoints -2,425 to -4,461 ps
     - FAIL, negative slack

Twelve drivers carried no parasitics there: the four AXI address bits below the
word, which are listed, and the top's eight ``scan_in`` ports, which drive
nothing before the top's chains are stitched. Without the eight in the list the
run fails with ``FAIL 8 nets without parasitics``. A missing slice netlist
fails at once, and a top SPEF with one ``*D_NET`` renamed fails with
``FAIL 1 warnings or errors in the netlists and SPEF``. A passing flat run needs
the top's clock tree.

RC correlation
--------------

The script takes each net's routed length per layer and its vias per cut layer
from the database, the net's total R and C from the SPEF, and fits the unit R and
C of every layer by least squares, with one unknown for each via layer so that
via resistance stays out of the wire's. We tried to route a copy of the slice's
``cts.odb`` with 8,415 of its nets, and then with 1,500 nets and their 3,978
cells, but ``detailed_route`` was still initialising its pin query after 25 and 7
minutes, and both were stopped. The flow's own ``route.tcl`` will stop earlier,
because this OpenROAD rejects its options::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

We therefore drew straight wires on M2 to M5 with a via at each turn for the
1,500 nets of the small copy (71,258 um in all, a quarter on each layer) and
extracted them with OpenRCX and ``rcx_patterns.rules``.

.. list-table::
   :header-rows: 1

   * - Estimate file
     - M2 to M5 R
     - M2 to M5 C
     - Result
   * - ``build/tech/rc.tcl``
     - within 0.0%
     - +68% to +124%
     - FAIL on all four layers
   * - C set to the fitted values
     - within 0.0%
     - within 0.0%
     - PASS
   * - as above, M3 R raised 8%
     - M3 +8.0%
     - within 0.0%
     - FAIL on M3

The resistance matches to the digit, which confirms the lengths, units and name
mapping. The capacitance does not, because the drawn wires have almost no
neighbours while the estimates assume a block routed at about half its tracks,
so this layout says nothing about the C of the estimates. A SPEF with one
malformed ``*RES`` line fails with ``FAIL 1 SPEF lines not understood``, and a
database without wires fails with ``FAIL 0 routed nets of 5.0 um or more``.

Stage margin
------------

On the slice's reports as they stand the script fails, because the global route
has not passed and no whole sign-off run exists::

    FAIL build/signoff/tcm_slice/report.json is missing
    FAIL .../tcm_slice/reports/groute_timing.txt is missing
    cts      both        29.3      30      -0.7      none            FAIL

To show the table, we ran it on copies of the placement and clock-tree reports
with a typed global-route line (25.0 ps) and a typed sign-off report
(``setup_slack_func_SS_ns`` 0.010, ``setup_slack_shift_SS_ns`` 6.400). It passed
at 20 ps, with the shift mode's placement 13.7 ps above sign-off, and failed
with ``--bound 5`` on that row. Placement is compared per mode. The clock tree
and global route stages time the functional SDC with ``scan_en`` and
``test_mode`` free, so they are compared with the worst mode.

Clock report
------------

On the slice's ``cts.odb`` with placement estimates as SPEF:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers, least / mean / most (ps)
     - SRAMs, least / mean / most (ps)
     - Skew from ``report_clock_skew``
   * - SS, late arrival
     - 326.3 / 363.0 / 404.0
     - 300.6 / 364.0 / 395.5
     - 286.3 ps setup (to the queue's clock gates)
   * - FF, early arrival
     - 168.1 / 189.8 / 230.3
     - 161.6 / 200.4 / 222.6
     - -125.6 ps hold

With ``MAX_SKEW=50`` the SS run fails with ``FAIL over 50 ps: core_clk spread
103.4 ps``, and without a final database it fails with ``FAIL
build/tcm_slice/final.odb is missing``. The top's ``place.odb`` reads with the
slice's Liberty and reports all three clocks, with insertion delays near 36 ns
on the unbuilt core_clk tree.

Not yet run
-----------

Every figure that these checks exist for: flat timing on both levels'
``final.v`` and SPEF, the RC correlation on the routed slice and top, the stage
margins against the first whole sign-off run of each level, and the clock report
on each final database. The flat run's list of unannotated drivers is to be
checked again on the final netlists, and the stage margin's reading of
``setup_slack_MODE_SS_ns`` against the first real ``report.json``.
