Implementation flow
===================

The flow takes each level of the block from its RTL to a routed, streamed layout
and its views. It is a set of plain Tcl and Python scripts in ``flow/``,
which run Yosys, OpenROAD and KLayout with one make target per stage. Each stage
reads the database of the stage before it from ``build/LEVEL/`` and writes a new
one there, so any stage can be opened in the GUI, compared with another run or run
again by itself. The slice (``LEVEL=tcm_slice``) is built first. The top
(``LEVEL=tcm_bank``) is built on the slice's abstract and Liberty views and places
the slice four times as a block.

Two sets of inputs steer a build besides the RTL and the SDC. The settings of each
level are in ``flow/tcm_slice.toml`` and ``flow/tcm_bank.toml``, arranged by
stage. Everything taken from the kit (corners, cell lists, unit RC and stage
margins) is written into ``build/tech/`` by ``flow/tech.py`` from the installed
ASAP7 platform in ``$FLOW_HOME/platforms/asap7``.

Running the flow
----------------

A stage is a make target, and asking for one also runs the stages before it that
are out of date. The level is the slice unless ``LEVEL`` says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Command
     - Result
   * - ``make LEVEL=tcm_slice place``
     - the slice through synthesis, floorplan, grid, scan flops and placement
   * - ``make LEVEL=tcm_slice check``
     - the placement reports, the floorplan check and the flow gate
   * - ``make LEVEL=tcm_slice VIEWS_STAGE=final gds views``
     - the slice routed and streamed, with its views written from the final
       database
   * - ``make LEVEL=tcm_bank VIEWS_STAGE=final gds``
     - the top to GDS on the views of the routed slice, once the slice's GDS is
       built
   * - ``make -o partition-views LEVEL=tcm_bank groute``
     - the top through global routing, with the slice's build left as it is
   * - ``make signoff``
     - every level to GDS, ``signoff run`` on each and the project's own checks
   * - ``make LEVEL=tcm_bank clean-level``, ``make clean``
     - removes ``build/tcm_bank/``, or both levels and ``build/tech/``

Logs go to ``build/LEVEL/logs/STAGE.log``, and reports and pictures to
``build/LEVEL/reports/``. From the clock tree on, each timing session writes its
setup WNS at SS and its hold WNS at SS and FF, with TNS and the count of failing
endpoints, to a report (``reports/cts_timing.txt``,
``reports/groute_timing.txt``, ``reports/final_timing.txt`` and others).

Thread count
~~~~~~~~~~~~

OpenROAD runs on ``NUM_THREADS`` threads, 8 unless the command line gives another
count. ``scripts/signoff.sh`` has the same default, and ``scripts/ci.sh`` also
reads ``NUM_THREADS`` and falls back to 8. The count reaches OpenROAD through the
environment (``set_thread_count`` in ``flow/common.tcl``) and is no part of any
stage's command, so a different count never makes a stage run again. We have not
checked whether OpenROAD writes the same database at any count. A build that is
to be compared with a run record therefore keeps to 8, and the records give the
count they used.

Stages
------

The stages run in the order of the table. Files are in ``build/LEVEL/`` unless the
table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 11 30 24 35

   * - Stage
     - Scripts
     - Reads
     - Writes
   * - ``tech``
     - ``flow/tech.py``
     - the platform's Liberty, LEF and GDS, ``rcx_patterns.rules``,
       ``setRC.tcl``
     - ``build/tech/tech.json``, ``tech.tcl``, ``rc.tcl``, ``margins.tcl``,
       ``margins.json``
   * - ``settings``
     - ``flow/settings.py``
     - ``flow/LEVEL.toml``
     - ``settings.tcl``, ``settings_synth.tcl``, ``settings/STAGE.tcl``
   * - ``synth``
     - ``flow/synth.tcl``, ``flow/abc_delay.script``
     - RTL, the kit's Liberty at SS
     - ``synth.v``, ``synth_bus.v``
   * - ``floorplan``
     - ``flow/floorplan.tcl``, ``flow/floorplan.py``,
       ``flow/finish_floorplan.tcl``
     - ``synth.v``
     - ``floorplan_outline.odb``, ``floorplan_macros.odb``, ``floorplan.odb``
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``floorplan.odb``
     - ``pdn.odb``
   * - ``scan``
     - ``flow/scan.py``
     - ``pdn.odb``
     - ``scan.odb``
   * - ``place``
     - ``flow/place.tcl``
     - ``scan.odb``
     - ``place.odb``
   * - ``cts``
     - ``flow/cts.tcl``, ``flow/stitch.py``, ``flow/cts_repair.tcl``
     - ``place.odb``
     - ``cts_tree.odb``, ``stitch.odb``, ``cts.odb``
   * - ``groute``
     - ``flow/groute.tcl``
     - ``cts.odb``
     - ``groute.odb``, congestion report and map
   * - ``route``
     - ``flow/route.tcl``
     - ``groute.odb``
     - ``route.odb``, ``reports/route_drc.rpt``
   * - ``eco``
     - ``flow/extract.tcl``, ``flow/eco.tcl``
     - ``route.odb``
     - ``route.spef``, ``eco.odb``
   * - ``eco_reroute``
     - ``flow/extract.tcl``, ``flow/eco_reroute.tcl``
     - ``eco.odb``
     - ``eco.spef``, ``eco_reroute.odb``
   * - ``eco_vt``
     - ``flow/extract.tcl``, ``flow/eco_vt.tcl``
     - ``eco.odb`` (``eco_reroute.odb`` at a level listed in
       ``ECO_REROUTE_LEVELS``)
     - ``eco.spef`` (``eco_reroute.spef``), ``eco_vt.odb``
   * - ``eco_fix``
     - ``flow/extract.tcl``, ``flow/eco_fix.tcl``, ``flow/eco_route.tcl``
     - ``eco_vt.odb``
     - ``eco_vt.spef``, ``eco_fix.odb``
   * - ``eco_trim``
     - ``flow/extract.tcl``, ``flow/eco_trim.tcl``, ``flow/eco_route.tcl``
     - ``eco_fix.odb``
     - ``eco_fix.spef``, ``eco_trim.odb``
   * - ``eco_close``
     - ``flow/extract.tcl``, ``flow/eco_close.tcl``
     - ``eco_trim.odb``
     - ``eco_trim.spef``, ``eco_close.odb``
   * - ``eco_taps``
     - ``flow/eco_taps.tcl``, ``flow/tap_columns.tcl``, ``flow/eco_route.tcl``
     - ``eco_trim.odb``
     - ``eco_taps.odb``
   * - ``eco_drivers``
     - ``flow/extract.tcl``, ``flow/eco_drivers.tcl``, ``flow/weak_drivers.tcl``,
       ``flow/eco_route.tcl``
     - ``eco_trim.odb``
     - ``eco_trim.spef``, ``eco_drivers.odb``
   * - ``final``
     - ``flow/finish.tcl``
     - ``eco_vt.odb`` (``eco_trim.odb`` at a level listed in ``ECO_FIX_LEVELS``,
       ``eco_close.odb`` at one listed in ``ECO_CLOSE_LEVELS``, ``eco_taps.odb``
       at one listed in ``ECO_TAPS_LEVELS``, ``eco_drivers.odb`` at one listed in
       ``ECO_DRIVERS_LEVELS``)
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``
   * - ``gds``
     - ``flow/stream_gds.py``
     - ``final.def``, the kit's cell GDS
     - ``final.gds``
   * - ``views``
     - ``flow/views.tcl``
     - the database of ``VIEWS_STAGE`` (``place`` unless given)
     - ``views/LEVEL.lef``, ``views/LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - ``report``
     - ``flow/report.tcl``, ``flow/report_layout.tcl``
     - ``place.odb``, the SDC of both modes
     - ``reports/place_func.*``, ``reports/place_shift.*``,
       ``reports/place_layout.txt``
   * - ``check``
     - ``scripts/check_floorplan.py``, ``scripts/check_flow.py``
     - ``place.odb``, the placement reports
     - nothing (fails on a miss)

Every OpenROAD stage also reads ``flow/common.tcl``, the level's settings and the
kit files in ``build/tech/``, and from placement on the unit RC, the margins and
the functional SDC. These sessions load the SS and FF corners and read the SDC with
the case analysis on ``scan_en`` and ``test_mode`` taken off, so scan and test paths
are timed and repaired together with the functional ones. Once the tree is built
the SDC is read with it in place, because the port budgets count from the
registers' mean clock arrival. Only the report stage times each mode with that
mode's SDC, as sign-off reads it.

Synthesis
~~~~~~~~~

Yosys reads the RTL through ``read_slang`` and synthesises it flat. Flops are
mapped first, from the SS sequential library of the first Vt and only onto cells
that have a scan twin. ABC then maps the logic for delay against
``[synth] abc_delay_target`` (1,000 ps) over all three Vt groups. Every flop is
named after the register bit it holds, so that equivalence checking can match
registers by name. Two netlists come out. ``synth_bus.v`` keeps the RTL's bus
ports, which sign-off simulates, and ``synth.v`` has each port bit split out, as
the scan and pin scripts expect.

Floorplan, grid and scan flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/floorplan.tcl`` reads the netlist, removes the synthesis buffers and draws
the outline from ``[floorplan]``. ``flow/floorplan.py`` finds the macros and pins by
master and name and places them from ``[macros]`` and ``[pins]``. Macros stand in
mirrored pairs whose pin edges face the channel between them, and pins go on the
tracks of their edge and layer. ``flow/finish_floorplan.tcl`` cuts the rows a halo
short of each macro, drops row pieces shorter than ``min_row_width``, adds taps and
endcaps every 25 um and gives each tie input a separate tie cell. The new ties are
left unplaced for the global placer, because they land on their loads' pins and some
of those are over macros.

``flow/pdn.tcl`` draws the M1/M2 rails and the M5 and M6 straps from ``[pdn]``. The
M6 straps are the slice's supply pins. ``flow/scan.py`` then swaps each
``DFFHQN`` for the ``SDFH`` of the same drive and name, connects ``SE`` to the scan
enable and ties all ``SI`` pins to one placeholder net (``scan_si_low``) until the
chains are stitched. It stops if a flop without a scan twin is left.

Placement
~~~~~~~~~

Ports are buffered, and global placement runs timing- and routability-driven at
``[place] density``. Design repair and setup repair against the placement margin
follow, then detailed placement. The top's placement regions are removed before
``check_placement``, which otherwise stops on a range check.

Clock tree
~~~~~~~~~~

The stage runs three scripts on one chain of databases. ``flow/cts.tcl`` builds the
tree with leaves of at most ``[cts] cluster_size`` sinks within
``cluster_diameter`` (12 sinks within 25 um) and clock wires at the unit RC of M5.
The SRAMs' clock pins are taken off the clock net first, because the tree builder
would give them a separate tree, clocked well apart from their registers. Each
SRAM then gets a leaf buffer beside its clock pin, copied from the leaf of the
nearest register.

``flow/stitch.py`` stitches the ``[scan]`` chains leaf by leaf of the built tree, so
that most scan inputs are fed from a flop on the same leaf buffer. Stitched by
location alone, 9,818 shift paths missed hold and hold repair ran out of buffers
(``runs/006_slice_cts_groute.rst``). ``flow/cts_repair.tcl`` reads the SDC again with
the tree in place, writes the insertion delays to ``reports/cts_clock.txt`` and
repairs setup and hold against the clock-tree margins.

Global and detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global router keeps ``[route] layer_adjustments`` of each layer's tracks (a
quarter on M2 to M5) back for the detailed router and gives up after
``congestion_iterations`` rounds. Overflow stops the stage once the congestion
report and map are written. Otherwise the stage repairs on the global route's
parasitics, design rules first with ``slew_margin`` (a percentage of each limit, as
``repair_design`` takes it), then setup and hold against the global-route margins.

The route stage places fill first, decaps included and in all three Vt groups, so
that the detailed router sees the decaps' M1 shapes. Signals are routed from M2 up.
The stage fails if a net is left unrouted.

ECO
~~~

The ECO stage repairs the routed database on its extraction, in two OpenROAD
sessions. ``flow/extract.tcl`` extracts ``route.odb`` into ``route.spef`` and never
writes the database back, because ``extract_parasitics`` rewrites the wires that it
measures. In the earlier ECO trials on the slice, whose extraction ran in the
repair's session, the detailed router counted about 1.8 million violations in its
first pass (``runs/012_slice_route_signoff.rst``, ``runs/014_bank_route_signoff.rst``).
We take the rewritten wires to be the cause, but no run has confirmed it yet.

Every session on a routed database reads the SPEF ahead of the SDC:
``at_mean_arrival`` picks each port budget's reference register from the clock
arrivals at the moment the SDC is read, and on estimated wires it picked a register
clocked 13.5 ps later at FF than sign-off's, so the flow read the top's tap-input
hold 14 ps better than sign-off (``runs/021_bank_eco_signoff.rst``).

``flow/eco.tcl`` reads ``route.odb`` with that SPEF and then:

* gives the reset pins scan shift's hold budget into their own synchronisers
  (``[eco] shift_reset_inputs``), and, with ``port_reference_check``, measures
  the reference register against sign-off's at FF;
* with ``[eco] port_band``, moves the port registers' leaves once more, on the
  extraction, as the top's clock tree stage does, and reads the SDC again;
* buffers a clock port whose net reaches its loads over ``max_transition``, at
  the port;
* gives the clock pins over ``[eco] clock_slew`` at SS a new buffer at their
  centroid, leaving the clock pins of SRAMs and slices on the tree;
* repairs design rules to ``max_transition``, then hold and setup against
  ``hold_margin`` and ``setup_margin``, then, with every net estimated from
  placement (the new nets have no parasitics), design rules and hold once more;
* legalises the new and resized cells with all other cells locked;
* removes every wire, places fill with its decaps and routes every net again
  from its guides. Routing only the changed nets stopped twice on a pin without
  an access point (DRT-1231, ``runs/017_flow_correlation.rst``).

At the levels listed in ``ECO_REROUTE_LEVELS`` ``flow/eco_reroute.tcl``
follows on the timing ECO's extraction, before the Vt ECO. No level is listed:
on the top its detailed router did not converge, with the tracks between the
ports closed (61 violations from its 12th pass on, stopped after 1 h 53 min)
or open (5 violations beside an SRAM's pins from its 29th pass on, stopped in
its 53rd), ``runs/030_tap_columns.rst``. ``flow/eco_taps.tcl`` (below) makes
the tap inputs' move on the last ECO's database instead. The tap inputs enter
on M7 at the south edge, two tracks apart, under the south slices, and reach their
first loads on the spine's south edge over 166 um of M7; the router had moved
most of those wires off their ports' tracks, with M6 jogs of up to 10 um to
first loads that stood off their ports' columns, and packed them side by side, so
that 30 first loads read over the slew limit at sign-off
(``runs/029_slice_useful_skew.rst``). The stage

* gives each net with a load over ``[eco_reroute] max_transition`` at SS a
  stronger driver: a buffer or inverter under ``driver_size`` takes that size in
  its Vt, a logic gate or register gets a ``driver_buffer`` beside it. ``eco_fix``
  splits such nets with a buffer halfway and leaves the driver, and behind a
  BUFx2 or an OAI21x1 the halfway buffers' inputs read up to 514.8 ps at sign-off
  in ``029``;
* moves a clock-slew buffer of the timing ECO whose input is over the limit
  halfway to its driver (one stood 178 um from its leaf's driver in ``029``);
* gives a slice's clock pin that shares its trunk net with another slice's a copy
  of the trunk buffer beside it, on the same input net, so that each slice's
  clock pin has a driver of its own at the same depth (``u_slice1`` read
  133.6 ps against the views' 115 ps in ``029``);
* moves each south tap input's first load onto its port's column
  (``flow/tap_columns.tcl``): onto the first free site of the lowest of ``rows``
  rows, from the lowest first load up, whose input pin falls within
  ``column_tolerance`` of its port's track, or failing that within
  ``fallback_tolerance``; more than ``max_left`` first loads without such a site
  stop the stage;
* where ``close_tracks`` is set, closes with a routing obstruction the M7 track
  between each two south ports that stand two tracks apart, over the south
  slices, the obstructions staying in the database for the later stages. The
  top leaves them open: with them closed this stage's detailed router stood at
  61 violations from its 12th pass on and was stopped after 1 h 53 min
  (``runs/030_tap_columns.rst``);
* legalises the resized, new and moved cells with every other cell locked, the
  first loads included, and routes every net again from its guides, as
  ``flow/eco.tcl`` does.

``flow/eco_vt.tcl`` then moves the cells of paths under ``[eco_vt] setup_margin``
to a faster Vt of the same footprint, which moves no wire.

``flow/eco_fix.tcl`` runs at the levels listed in ``ECO_FIX_LEVELS`` (both) and
fixes what is left on the Vt ECO's extraction. First the clock buffers above port
registers more than ``[eco_fix] port_band`` from their clock's mean at SS are
resized, one at a time, each to the size of the kit's clock buffer list that most
lowers the squared excess of the port registers over ``port_target``. A move that
takes setup at SS below ``setup_floor`` is taken back, and the SDC is read again
so that the port budgets count from the new mean. Then each net with a load over
``max_transition`` at SS gets a buffer halfway between its driver and its loads,
one for each group of at most ``split_loads`` loads taken in order along the wider
side of their box (one buffer for 113 loads left 7 of them over the limit in
``runs/026_slice_view_clock_slew.rst``). Nets driven by an input port are left
alone: a spacing rule on the tap inputs' wires did not route, given on the routed
top or before global routing (``runs/027_top_slew_eco.rst``). Clock nets are left
alone but for a trunk, a clock net whose only load is a clock buffer: it becomes a
clock net on the clock layers with a clock buffer halfway, which delays every
register below it alike. ``fabric_clk``'s port buffer reached its tree's root over
such a net, 250 um long, that the ECO stage had created as a signal net with 80 um
of it on M2 and M3 (342.9 ps at the root at SS in
``runs/026_slice_view_clock_slew.rst``). A buffer that drives an output port over
``max_transition`` is resized to ``output_buffer`` (BUFx12f) in its own Vt. Setup and then hold are
repaired to their margins, and only the nets with a pin on a new or resized cell
lose their wires and are routed again. Where the router stops on a pin without an
access point, that pin's net loses its wires too and the router runs again, up to
four times. That legalising and routing step is one procedure in
``flow/eco_route.tcl``, which ``eco_trim`` calls too. With ``[eco_fix]
reroute_all`` (the slice) every wire is removed after the incremental global
route and the detailed router routes every net again from its guides. The
slice's ``[eco_fix]`` resizes no port clock buffer (``port_band = 0``: its port
skew passes) and splits nets over 280 ps; on the Vt-ECO database of
``runs/027_top_slew_eco.rst`` it took the slice from 18 slew pins at SS to none
at sign-off and its setup from -27.8 to -7.7 ps, where splitting nets over
250 ps added 109 buffers and left -75.4 ps.

The stage has a history. Routing every net again had moved the top's setup by
130 ps and its hold by 20 ps (``runs/021_bank_eco_signoff.rst``), and on the
rebuilt top of ``runs/022_bank_clock_balance.rst`` its split of a long clock
branch cost 71 ps of setup and 56 ps of hold, so the chain ended at ``eco_vt``
for a while. The tree stage's balance moves whole tree levels and left
``fabric_clk``'s port skew at 70.1 ps in the release run; resizing on the
extraction took it to 43.7 ps at SS and 49.7 ps at FF
(``runs/025_bank_port_skew_eco.rst``). On the slice, routing 92 nets among the
kept wires stopped at 934 violations after 60 passes, so the slice's chain ended
at ``eco_vt`` until its ``eco_fix`` routed every net again.

``flow/eco_trim.tcl`` is each level's last touch, on ``eco_fix``'s extraction. Cells
of paths under ``[eco_trim] setup_margin`` move to a faster Vt and cells of paths
under ``hold_margin`` to a slower one where their own setup keeps the margin,
which moves no wire. A hold miss that no swap reaches gets a hold buffer beside
its register, and only that buffer's nets are routed again. In
``runs/025_bank_port_skew_eco.rst`` one tap input missed hold by 4.5 ps through
two cells already at the slowest Vt, and three such buffers closed it. Each
routing pass of this stage takes about 13 minutes on the top however few nets
changed.

Where a level's ``[eco_trim] skew_buffer`` names a cell, a register that the
swaps leave under the setup margin gets useful skew: a buffer of that cell on
its clock leaf delays its clock pin alone (registers on one leaf share one
buffer, at their centre). The buffer stays only where the paths that the
register launches keep ``skew_launch_margin`` ps of setup, its own setup slack
rises, and a port register stays within ``skew_band`` ps of its clock's mean
arrival at SS (sign-off's bar is 50 ps); otherwise the registers go back to
their leaf. The hold step that follows sees the later clock. The slice's last
misses were the SRAM ``u_level_state3``'s read data into ``host_rdata[29]``
and ``[26]`` (-7.7 and -4.8 ps), whose registers launch into their output
ports with 346 ps to spare; with a BUFx4 on their clock the stage read +14.2
and +18.0 ps, their scan inputs then read 2.5 ps of hold at FF and took a
hold buffer each (``runs/029_slice_useful_skew.rst``). Routed again among the
kept wires, the buffer's leaf net stopped at five shorts with its neighbours
after 46 passes, so the slice's ``[eco_trim]`` routes every net again
(``reroute_all``), as its ``eco_fix`` does. The top sets no skew buffer.

Routing every net again moves paths by a few picoseconds: on the slice of
``runs/029_slice_useful_skew.rst`` it took
``u_level_engine.filter_changed_reg`` from +6.0 to -6.3 ps, through _R and _L
cells that ``eco_trim`` had left alone at +6.0 ps. At the levels listed in
``ECO_CLOSE_LEVELS`` (the slice) ``flow/eco_close.tcl`` therefore follows on
``eco_trim``'s own extraction: cells of paths under ``[eco_close]
setup_margin`` move to the faster Vt, and a swap is undone where a hold path
through the cell falls under ``hold_margin``. No cell moves and no wire.

At the levels listed in ``ECO_TAPS_LEVELS`` (none yet) ``flow/eco_taps.tcl`` is
the last stage, on ``eco_trim``'s database: each south tap input's first load
moves onto its port's column as in ``eco_reroute`` above (``flow/tap_columns.tcl``,
``[eco_taps]`` settings), the moved cells are legalised with every other cell
locked, and only the nets on their pins are routed again among the kept wires
(``flow/eco_route.tcl``). Moving a first load changes no cell and no logic;
its nets' wires change, which the sign-off's extraction times. On the top of
``029`` its incremental global route of the 2,168 nets ran for over 40 min
without finishing (``runs/030_tap_columns.rst``), so no level lists it yet.

At the levels listed in ``ECO_DRIVERS_LEVELS`` (none yet) ``flow/eco_drivers.tcl``
is the last stage, on ``eco_trim``'s database and extraction. It takes the first
two steps of ``eco_reroute`` above (``flow/weak_drivers.tcl``, ``[eco_drivers]``
settings): stronger drivers for the nets over ``max_transition`` at SS, the
timing ECO's clock-slew buffers halfway to their drivers, and a copy of the
trunk buffer for each clock pin of a ``partition_masters`` block that shares
its net with another (the SRAMs are blocks too, and keep their nets). The new,
resized and moved cells are legalised with every other cell locked, and only
the nets on their pins, with the trunk nets that lost a pin to a copy, are
routed again among the kept wires (``flow/eco_route.tcl``).

Final database, GDS and views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/finish.tcl`` renames the port bits to plain bus names (``tap_data[0]`` rather
than ``tap_data\[0\]``) on a private copy of the database, since renaming them in
place crashed the SPEF reader. It writes the database, DEF and netlist before the
extraction, which drops the router's patches, and then extracts ``final.spef`` and
reports timing on it, with the reset pins' shift budgets of the ECO stages
(``apply_shift_reset_budgets``): without them the top's report timed
``fabric_rst_n`` through the reset synchroniser's test-mode bypass and read
-18.4 ps where the ECO stages read +44.8 ps (``runs/025_bank_port_skew_eco.rst``).

``flow/stream_gds.py`` streams the DEF with KLayout and puts the kit's cell layouts
in place of the LEF views. It runs under ``$PYTHON_EXE`` from the environment, the
Python that carries KLayout's module. The fake SRAMs ship no layout and stay empty
cells. Any other empty cell stops the stage.

``flow/views.tcl`` writes the Liberty of each corner in a separate session,
because with several corners loaded each view took the slow clock-to-output. It
reads the functional SDC without its input driving cell, which would otherwise be
counted into each arc, and the database's SPEF where there is one (placement
estimates with ideal clocks otherwise). The abstract comes from the SS session
without its M6 obstruction, for the reason given in :doc:`integration` (Slice
abstract).

A level's ``[views]`` section sets two more things, both used by the slice
(:doc:`integration`, Timing views and on-chip variation). ``clock_slew`` is the
slew put on the clock ports for each corner, since the model's setup and hold
figures are scalars taken at that slew. ``derated_checks`` has each input's setup
and hold figures timed again with the SDC's derates, which ``write_timing_model``
leaves out: with input delay 0 and no uncertainty, hold is the negated slack
through the port and setup the period less it. The same sums without the
derates must first give the model's own figures within 0.05 ps, or the stage
stops; run once with the derates left in for that step, it stopped on a 24.9 ps
difference at FF (``runs/026_slice_view_clock_slew.rst``).

The top level
-------------

The top is built by the same Makefile with ``LEVEL=tcm_bank``. Five things differ.

* Its synthesis first asks for the slice's views (``partition-views``, which runs
  ``make LEVEL=tcm_slice views``). They are written from the slice's
  ``VIEWS_STAGE`` database, so ``make LEVEL=tcm_bank place`` works on views of the
  placed slice and ``make signoff`` on those of the final one. Yosys reads the
  slice as a black box from its SS Liberty, and the OpenROAD sessions read its
  LEF and the Liberty of each corner.
* ``flow/floorplan_top.py`` takes the place of ``flow/floorplan.py`` and draws the
  outline itself from the slice abstract. The die is two slices and the channel
  wide, and two slices and the spine high. The spine is raised in whole rows until
  the M6 supply pins of the mirrored north slices fall on the pattern of the south
  ones. The script then places the slices, the snapshot SRAM pairs, the pins by
  edge and the register regions of the through bus and the tap stages
  (``[regions]``). The die's margins west and east of the slices are closed on
  the layers that the slice abstract obstructs, since the router had run four
  tap inputs 165 um along M3 there (``runs/021_bank_eco_signoff.rst``).
* ``flow/pdn_top.tcl`` takes the place of ``flow/pdn.tcl``. The spine's M6 straps
  continue the slices' M6 pins, and an M8/M9 mesh covers the die with the M9 straps
  as the block's supply pins. The M9 straps land on the slices' M6 pins through via
  stacks of at most ``[pdn] stack_columns`` cuts across, and M6 is closed over each
  slice once the grid is in. At 12 cuts across, the stacks' M7 pads were 1.542 um
  wide and gave 827 markers of M7.W.2 at sign-off. At 3 they are 0.516 um
  (``runs/014_bank_route_signoff.rst``).
* ``flow/cts_top.tcl`` takes the place of ``flow/cts.tcl``. The slices' clock pins
  hang on an H over the spine, and the top's registers sit behind a delay chain
  whose length is set after the tree, so that their mean arrival at SS equals the
  slice pins' arrival plus the slice's insertion delay (334.1 ps in its SS view,
  ``runs/013_bank_clock_tree.rst``). The snapshot SRAMs are fed from a tap of that
  chain, ``[cts] sram_lead`` (100 ps) ahead of the registers, which gives their
  write inputs the hold they need at FF. After the tree, each clock net that
  drives more than ``[cts] max_tree_fanout`` clock buffers is split by x, each
  further group on a copy of its driver at the group's centre, and the leaves of
  port registers that sit more than ``[cts] port_band`` from their clock's mean
  at SS are moved, up to three rounds: a late leaf takes its input one level up
  the tree while that net keeps ``max_tree_fanout`` loads at most, an early one
  gets a clock buffer ahead of it (``split_clock_fanout`` and
  ``balance_port_registers`` in ``flow/common.tcl``). Sign-off allows 50 ps of
  port skew; the routed top of ``runs/021_bank_eco_signoff.rst`` had the west
  tap's first stage 57 ps late on ``core_clk`` and the through bus's east output
  registers 65 ps early on ``fabric_clk``.
* ``flow/scan_repair.tcl`` runs between stitching and ``flow/cts_repair.tcl``. It
  buffers the wires that stitching draws from the north-edge scan ports across the
  spine, which unbuffered missed setup by up to 565 ps
  (``runs/013_bank_clock_tree.rst``).

The top's GDS stage also merges the slice's ``final.gds``. No rule of the top
builds it, so the slice's ``gds`` must have run first, as it does in
``make signoff``.

Settings
--------

Each level has one TOML file in ``flow/``, with lengths in um and times in ps. Its
sections follow the stages, and a comment beside a value gives its reason and the
run record behind it. The ``settings`` target writes the file out as Tcl
(``set cfg(SECTION,KEY) VALUE``) in ``build/LEVEL/settings.tcl``, which each
OpenROAD stage sources through ``flow/common.tcl``. The Python steps read the TOML
directly through ``flow/settings.py``.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Section
     - Contents
     - Stages that run again on a change
   * - ``[design]``
     - top module, RTL files, black boxes, partitions, SDC files, clocks
     - every stage
   * - ``[synth]``
     - ABC delay target, registers kept apart (top)
     - synthesis
   * - ``[floorplan]``
     - core size and margin (slice), channel and spine rules (top), utilisation
       bounds
     - floorplan
   * - ``[macros]``
     - macro groups or pairs, channels, halo, shortest row
     - floorplan, grid, clock tree
   * - ``[pins]``
     - pin layers, pitch and order by edge
     - floorplan
   * - ``[regions]``
     - register regions of the spine (top only)
     - floorplan
   * - ``[pdn]``
     - strap widths, pitches and offsets, via stacks (top)
     - floorplan, grid
   * - ``[place]``
     - density, signal and clock routing layers
     - every stage from the floorplan on
   * - ``[scan]``
     - chain count, enable, stitching bands, port buffer
     - every stage from the floorplan on
   * - ``[cts]``
     - clock wire layer, leaf size, SRAM lead (top)
     - clock tree
   * - ``[route]``
     - track adjustments, bottom layer, rounds against overflow, slew margin
     - global route, detailed route, ECO
   * - ``[eco]``
     - the ECO's margins and limits
     - ECO

``[place]`` and ``[scan]`` count for all stages from the floorplan on because
``flow/common.tcl`` reads the routing layers and the scan enable in each session.
A stage that is run again writes a new database, which in turn runs the stages
after it.

When a stage runs again
-----------------------

Each stage from ``tech`` to ``views`` runs through ``flow/stamp.py``, which hashes
the path and content of each input file together with the stage's command line and
keeps the result in ``build/LEVEL/stamps/STAGE``. The stage runs only when that key
differs from the one of its last good run or when an output is missing. A failed
stage leaves no stamp, so it runs again next time. Because the key rests on content
and not on dates, an input that is written again unchanged leaves the stage alone,
and a stage that runs again but writes the same bytes leaves the stages after it
alone. ``build/LEVEL/stamps/runtime.tsv`` keeps the last run time and peak memory of
each stage.

Three things keep the key to what a stage depends on:

* Each stage hashes ``build/LEVEL/settings/STAGE.tcl``, which holds only the
  sections listed for it in the table above (``STAGE_SECTIONS_stage`` in the
  Makefile), although it sources the whole ``settings.tcl``. A change to the top's
  ``[eco]`` section therefore runs the ECO and the stages after it, and nothing
  before. Synthesis hashes ``settings_synth.tcl``, which holds ``[design]`` and
  ``[synth]`` only.
* The technology set-up is split into kit files (``tech.json``, ``tech.tcl``), unit
  RC (``rc.tcl``) and margins (``margins.tcl``, ``margins.json``). Synthesis,
  floorplan, grid, scan flops and GDS read only the kit files, so a new RC
  calibration or margin runs the flow again from placement on.
* The thread count is passed through the environment, as described above.

Note that a script which starts to read another section must have that section
added to its stage's list in the Makefile, or a change there will not run the stage
again. The ``build/`` paths in the key are absolute, so a checkout in another
directory builds all stages again.

There are three ways to run one stage again:

* Change one of its inputs and ask for it. After an edit of ``flow/groute.tcl``,
  ``make LEVEL=tcm_slice NUM_THREADS=8 groute`` reports the stages before global
  routing as up to date and runs global routing alone.
* Delete its stamp (``rm build/tcm_slice/stamps/groute``) to run it on unchanged
  inputs.
* Hold an earlier stage with ``make -o``. ``make -o cts LEVEL=tcm_slice groute`` runs
  global routing on the ``cts.odb`` that is there, and make looks neither at the
  clock tree nor at any stage before it. ``make -o partition-views -o tech
  LEVEL=tcm_bank ...`` works on the top with the slice and the technology set-up
  held, as in ``runs/014_bank_route_signoff.rst``. The next make without ``-o`` runs
  a held stage again if its inputs have changed since.

The ``settings`` target is a prerequisite of synthesis, so with a stage held by
``-o`` the settings files are not written again. After an edit of a level's TOML,
run ``make LEVEL=... settings`` before a held build.

Technology set-up
-----------------

``flow/tech.py`` writes the technology set-up from the installed platform and stops
if a file it needs is missing. It only selects cells and sets estimates and
margins, so the kit's decks and views apply unchanged. Its stamp hashes the
script and the platform's ``config.mk``, ``rcx_patterns.rules`` and ``setRC.tcl``.

Corners
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 58

   * - Corner
     - Voltage
     - Temperature
     - Used for
   * - SS
     - 0.63 V
     - 100 C
     - setup and hold in every timing session, synthesis, Liberty views
   * - TT
     - 0.70 V
     - 25 C
     - Liberty views
   * - FF
     - 0.77 V
     - 0 C
     - hold in every session from placement on, Liberty views

The voltages and temperatures are those of the kit's Liberty files at each corner.
A corner reads the cell libraries (AO, INVBUF, OA, SIMPLE and SEQ of each Vt)
ahead of the three SRAM views, so that the session keeps the cells' ps and fF. The
SRAMs ship one typical view, which all corners read and the SDC derates.

Cells
~~~~~

The Vt groups are read in the order LVT, RVT, SLVT. The first gives the flops, the
tie cells, the taps and the clock cells, and synthesis and the resizer may use all
three. LVT, which the specification leaves open, comes first. SLVT, which
it holds to 28% of each level's instances, comes last, and
``scripts/check_targets.py`` measures the share (4.1% on the routed slice and 3.4%
on the top, ``runs/012_slice_route_signoff.rst`` and
``runs/014_bank_route_signoff.rst``).

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - List
     - Cells
     - Reason
   * - Don't use
     - ``*x1p*_ASAP7*``, ``*xp*_ASAP7*``, ``SDF*``, ``ICG*``
     - the platform's own list, copied from its ``config.mk``
   * - Don't use
     - ``DFFHQx4``, ``DFFLQx4``, ``DFFASRHQNx1``
     - no scan twin, so that every register can become an ``SDFH`` in place
   * - Scan twins
     - ``DFFHQNx1``, ``x2``, ``x3`` to ``SDFHx1``, ``x2``, ``x3``
     - swapped in by the scan stage
   * - Clock buffers
     - ``BUFx4``, ``BUFx6f``, ``BUFx8``, ``BUFx12``, ``BUFx12f``, ``BUFx16f``,
       ``BUFx24``, with ``BUFx24`` as root
     - the tree builder's list
   * - Clock inverters
     - ``CKINVDCx8`` to ``CKINVDCx20``
     - written into the set-up, but not given to the tree builder
   * - Ties, taps, fill
     - ``TIEHIx1``, ``TIELOx1``, ``TAPCELL``, ``FILLERxp5``, ``FILLER``,
       ``DECAPx1`` to ``DECAPx10``
     - fill is offered in all three Vt groups

``SDFH`` has a QN output only and no reset, which is why the registers are mapped
onto ``DFFHQN`` and all logic uses synchronous reset.

Unit R and C of the estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimates before extraction (``rc.tcl``) come from the kit's extraction rules,
``rcx_patterns.rules``. A layer's unit resistance is the rules' value at minimum
width. Its unit capacitance is that of a wire between routed layers above and
below, whose neighbours on the same layer stand at minimum spacing half the time,
one track further a quarter of the time and far away otherwise. That is the
picture of a block routed at about half its track capacity. Signal nets before
global routing take the mean of M2 to M5, and clock nets take the resistance of M5
with the capacitance of far neighbours.

The routed blocks turned out sparser than that above M2. On both levels'
routed databases ``scripts/rc_correlation.py`` read the resistance within 0.1% on
all layers and the capacitance of the estimates high by the figures below. We
therefore divide each layer's capacitance by the geometric mean of the two levels'
figures (``C_HIGH_PERCENT`` in ``flow/tech.py``). Against the extraction of those
runs that leaves both levels within 5% on all layers, with M2 closest to the
bound.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 14 32

   * - Layer
     - Slice, ``runs/012``
     - Top, ``runs/014``
     - Divisor
     - Left after division, slice / top
   * - M2
     - 0.6%
     - 9.3%
     - 1.049
     - -4.1% / +4.2%
   * - M3
     - 37.5%
     - 35.5%
     - 1.365
     - +0.7% / -0.7%
   * - M4
     - 14.2%
     - 20.3%
     - 1.172
     - -2.6% / +2.6%
   * - M5
     - 55.5%
     - 54.0%
     - 1.547
     - +0.5% / -0.5%
   * - M6
     - no signal wire
     - 12.9%
     - 1.129
     - top 0%
   * - M7
     - no signal wire
     - 57.9%
     - 1.579
     - top 0%

The top's figures are from its run after the ECO. The last column is computed from
the records' figures and has not been measured. It holds only as far as the next
routed run of each level uses its layers as the last one did.

The extraction rules leave the cuts at 0 ohm. ``flow/tech.py`` takes the cut
resistances from the platform's ``set_layer_rc -via`` lines in ``setRC.tcl`` and
writes them into ``rc.tcl`` for the estimates and into ``tech.tcl``. From there
``extract_routed`` in ``flow/common.tcl`` sets the resistance of each cut layer in
the database before the flow's extraction, as sign-off's extraction does.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cut layers
     - Resistance of one cut
   * - V1 to V3
     - 17.2 ohm
   * - V4, V5
     - 11.8 ohm
   * - V6, V7
     - 8.2 ohm
   * - V8
     - 6.3 ohm

A stack of V1 to V3 on a pin is thus about 50 ohm. The script notes that the
routed slice's worst path read 84 ps better without the cuts than the same session
read with them. No run record holds that comparison yet.

Stage margins
~~~~~~~~~~~~~

Placement, the clock tree and global routing repair setup and hold to a margin
beyond zero slack (``MARGINS`` in ``flow/tech.py``, in ps). The margins shrink from
stage to stage as the estimates come closer to extraction.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Stage
     - Setup
     - Hold
     - Used in
   * - Placement
     - 40
     - 0
     - ``flow/place.tcl`` (setup repair only)
   * - Clock tree
     - 30
     - 15
     - ``flow/cts_repair.tcl``
   * - Global route
     - 20
     - 12
     - ``flow/groute.tcl``

A stage's setup WNS, less its margin, may read at most 20 ps better than sign-off's
at SS. ``scripts/stage_margin.py`` measures that in each ``make signoff`` run. It
compares placement mode by mode, and the clock tree and global route with
sign-off's worst mode, since their sessions time scan and functional paths
together. It does not measure hold.

The margins above have stood since the first placement. The slice of
``runs/019_slice_closure.rst`` read +28.5, +25.3 and +13.2 ps on the present
estimates. A slice built with 50 and 40 ps at placement and the clock tree read
-53.6 ps at global route and -152.5 ps routed, against -24.2 ps signed off on the
slice of ``runs/019`` (``runs/021_bank_eco_signoff.rst``), so the margins stay
at 40, 30 and 20 ps and the bound stays open. Before that: In the two runs that
measured them the slice missed the bound at all three stages and the top at
placement in shift mode. The figures below are each stage's WNS less its margin, in
ps above sign-off's setup WNS, which was -68.3 ps on the slice, and -133.9 ps in
functional and +5,901.2 ps in shift mode on the top.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Stage
     - Slice, ``runs/012``
     - Top after its ECO, ``runs/014``
   * - Placement
     - +70.7
     - +12.8 functional, +72.3 shift
   * - Clock tree
     - +71.6
     - -52.5
   * - Global route
     - +38.1
     - +15.0

Both runs predate the cut resistances and the capacitance calibration above, which
move the estimates of all stages, so these figures do not carry over. The margins
stay at their present values until the next full run of both levels gives
``stage_margin.py``'s table on the present estimates. Each stage's setup margin is
then set from its measured difference to sign-off, and the table goes into that
run's record.

The ECO stage repairs on extraction, so its margins cover only what routing the
changed nets again moves. They are set per level in ``[eco]``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Setting
     - Slice
     - Top
     - Unit
   * - ``setup_margin``
     - 20
     - 20
     - ps
   * - ``hold_margin``
     - 10
     - 10
     - ps
   * - ``clock_slew``
     - 45
     - 45
     - ps
   * - ``max_transition``
     - 280
     - 280
     - ps
   * - ``port_reference_check``
     - off
     - on, over the SDC's 8 ps
     - ps

``clock_slew`` is judged at SS, where the flow reads the clock pins, and is set
below the specification's 60 ps at TT because sign-off read the first routed
slice's worst clock pin at 146.7 ps (``runs/012_slice_route_signoff.rst``).
``max_transition`` keeps 40 ps under the specification's 320 ps. Sign-off times
one corner a session and takes as port reference the register nearest that
corner's mean clock arrival; the flow's session, with both corners loaded, takes
the register nearest the mean at both. On the top of ``runs/017_flow_correlation.rst``
that register was clocked 24 ps later at FF than sign-off's, and the flow read the
tap inputs' hold 24 ps better. With ``port_reference_check`` the ECO measures that
difference for each clock and adds it, where positive, to the SDC's hold
uncertainty at the registers that capture from the clock's input ports. A flat
32 ps in its place cost the rebuilt top 6,805 hold buffers, where the difference
measured under 0.4 ps (``runs/020_bank_closure.rst``).

Sign-off and the project's checks
---------------------------------

Sign-off is the installed ``signoff`` command, configured for each level in
``signoff/``. The flow writes the files that the command reads (``synth_bus.v``,
``final.odb``, ``final.gds`` and the rest), and our scripts cover what the command
does not measure. ``make signoff`` runs ``scripts/signoff.sh`` with the thread
count. The script builds each level to GDS, runs ``signoff run`` on it and then our
checks, and goes on after a failure. Steps that need only the slice run beside the
top's flow (the slice's sign-off, its checks, its scan chains and the four-state
simulation), and the top's sign-off runs beside the hand-off views, the scan
checks and flat timing; the top's margin and clock checks wait for its sign-off.
The flow and the top's sign-off run on ``NUM_THREADS`` threads, the steps beside
them on ``SIDE_THREADS`` (6 unless the environment gives another count), so that
8 and 6 fill the build machine's 15 cores. Each step logs to
``build/signoff_logs/STEP.log`` and adds its result to
``build/signoff_logs/steps.txt``. The script ends with both levels' verdict lines
and fails if any step failed. ``signoff run`` exits 0 on ``SIGNOFF OPEN``, so its step
passes when every miss stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Step
     - Runs
     - Result
   * - ``LEVEL_gds``
     - ``make LEVEL=... VIEWS_STAGE=final gds``, slice first
     - each level to GDS
   * - ``slice_views``
     - ``make LEVEL=tcm_slice VIEWS_STAGE=final views``
     - the slice's views from its final database
   * - ``LEVEL_signoff``
     - ``signoff run signoff/LEVEL.toml --out build/signoff/LEVEL``
     - the verdict and ``report.json``
   * - ``LEVEL_place_reports``
     - ``make report``
     - placement timing per mode for the margin table
   * - ``LEVEL_targets``
     - ``scripts/check_targets.py`` on ``final.odb``
     - utilisation, outline, SLVT share, channels
   * - ``LEVEL_rc``
     - ``scripts/rc_correlation.py``
     - unit R and C of the estimates against extraction, 5%
   * - ``LEVEL_margin``
     - ``scripts/stage_margin.py``
     - stage WNS against sign-off, 20 ps
   * - ``LEVEL_clocks_ss``, ``_ff``
     - ``scripts/clock_report.tcl``
     - insertion delay and skew
   * - ``slice_scan``, ``bank_scan``
     - ``scripts/scan_shift.py`` on ``final.v``
     - shift through every chain
   * - ``flat_CORNER_MODE``
     - ``scripts/flat_timing.tcl`` at SS and FF in both modes
     - the top and its four slices in one session
   * - ``four_state``
     - ``scripts/four_state.py``
     - no unknown control output after reset
   * - ``handoff_slice``, ``handoff_bank``, ``handoff_check``
     - ``make LEVEL=... handoff``, ``make handoff-check``
     - each level's hand-off views, read back (:doc:`handoff`)
   * - ``scan_inputs``
     - ``scripts/check_scan_inputs.py``
     - the proof behind the top's functional exception on the slices' scan inputs

A miss of one of our checks stands in ``signoff/pending`` under a key without a
colon, such as ``stage_margin`` or ``rc_correlation_slice``. Note that the script
does not clean ``build/``, and stages with a current stamp are kept. A build from a
clean checkout starts with ``make clean``.

CI (``scripts/ci.sh``) runs a shorter set on every landing. Besides the model's
self-test, the level evaluator's bench, the four-state run and ``signoff run
--only`` on both levels, it takes the slice through ``make LEVEL=tcm_slice place
check``, runs ``scripts/check_targets.py`` and ``signoff run --early`` on the placed
slice, and synthesises the top on views of the placed slice for ``signoff run
--early`` on its netlist. The flow gate (``scripts/check_flow.py``) fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply pin, and ``scripts/check_floorplan.py`` holds the placed slice
to its floorplan and scan targets.

The release run
---------------

Release 1.0 (commit ``4b1a3b9``) ran ``make signoff`` once from a clean
checkout in 5 h 17 min (``runs/023_release_1_0.rst``): 2 h 25 min for the
slice to GDS, 2 h 5 min for the top, and the top's sign-off and checks after
it; the slice's sign-off ran beside the top's flow. Its stage margins,
correlation and clock tables are in :doc:`tables`. Figures measured there and
not met stand in ``signoff/pending``.
