The top's tap inputs on their ports' columns
=============================================

Run ``029`` left the top at ``SIGNOFF OPEN`` with only electrical open: 37
pins over the 320 ps slew limit at SS, 30 of them first loads of tap inputs
and 7 made by the ECO stages, and ``u_slice1``'s clock pin at 133.6 ps
against the 115 ps that the slices' views are written for. This record reads
the cause of the tap inputs' slew on ``029``'s databases, gives two tries of a
stage that moves the tap inputs' first loads onto their ports' columns and
routes every net of the top again (neither converged, both stopped), and the
stage that the flow keeps: the same move on the last ECO's database, with
only the moved cells' nets routed again.

Every figure here comes from the build folder of ``029`` (its ``eco``,
``eco_trim`` and ``final`` databases of the top), in sessions of their own at
SS unless said otherwise, or from the stages' logs.

The tap inputs' slew on ``029``
-------------------------------

Each of the 1,084 south tap inputs drives exactly one load, a hold or input
buffer on the spine's south edge, 166 um north of its port, over the south
slices. On ``029``'s final database, with its sign-off SPEF:

* the port itself (the SDC's BUFx4 drive) reads 106 ps of slew (median) and up
  to 166 ps, and the first load 201 ps (median) and up to 350.2 ps: the worst
  nets carry 47 to 49 fF of wire, the median net about 30 fF;
* 447 of the 1,084 wires run on their port's own M7 track (within 0.2 um); 289
  run more than 2 um off it, with M6 jogs of up to 10 um in the die margin
  under the slices (y < 2.2 um) and again on the spine's edge, onto tracks
  that they share with their neighbours' wires over the full 166 um. The
  shifted wires hold 26 of the 30 pins over 320 ps (median 207 ps); the
  straight ones 4 (median 154 ps, worst 325.5 ps);
* the first loads stood up to 10 um off their ports' columns, and most of
  them changed in the timing ECO (942 of the 1,084 first loads at the route
  stage were not the final ones), which routed every net again.

On the route of the trial in ``029`` (tracks between the ports closed after
global routing) the straight wires read 233 ps or less, but for two whose load
stood 2 to 4 um off the column (318.3 and 312.1 ps). The cause is the wires'
detour and the neighbours beside them, both from first loads that stand off
their ports' columns.

The seven pins made by the ECO stages sit on nets that ``eco_fix`` split
with a halfway buffer: three BUFx2 wire repeaters and an OAI21x1 (the halfway
buffer's input at 514.8, 444.2, 323.6 and 431.9 ps; the OAI21x1's own output
at 375.3 ps) and ``clkbuf_eco_slew_428421``, which the timing ECO put beside
the one register that it clocks (``u_through_bus.stage_middle[357]_reg``), 178 um
from its leaf's driver, with 367.5 ps at its input. Each trunk buffer of
``core_clk`` drives the clock pins of a south and a north slice, 16.7 fF each;
``u_slice1``'s branch reads 133.6 ps and ``u_slice3``'s 102.9 ps on the same
net.

What changed
------------

Commits ``482e436``, ``97b519f``, ``a74b070`` and ``623a375`` (the tries),
``a67098f`` (``eco_taps``) and ``b5bcc7a`` (both stages left to no level):

* ``flow/tap_columns.tcl``: each south input port on M7 with a single load
  moves that load onto the first free site, on the lowest of ``rows`` rows
  from the lowest first load up, whose input pin falls within
  ``column_tolerance`` of the port's track; a load that finds none takes the
  nearest site within ``fallback_tolerance``, once every other load has its
  site; more than ``max_left`` loads without a site stop the stage.
* ``flow/eco_reroute.tcl`` (a stage after ``eco``, at the levels in
  ``ECO_REROUTE_LEVELS``): on the timing ECO's extraction, a net with a load
  over ``max_transition`` at SS gets a stronger driver (a buffer or inverter
  under ``driver_size`` takes that size in its Vt, a logic gate or register a
  ``driver_buffer`` beside it), an ECO clock-slew buffer whose input is over the
  limit moves halfway to its driver, a slice clock pin that shares its net with
  another slice's gets a copy of the net's driver; then the tap move above,
  where ``close_tracks`` is set a routing obstruction on each M7 track between
  two south ports two tracks apart over the south slices, and every net routed
  again. ``eco_vt`` reads its database at those levels (``ECO_VT_FROM``).
  ``ECO_REROUTE_LEVELS`` is empty: neither try below converged.
* ``flow/eco_vt.tcl``: ``[eco_vt] input_margin``, where set, holds the paths
  from the input ports to a margin of their own (for flat timing, whose
  reference register for the inputs' budgets is clocked 33.6 ps later at SS
  in ``029``). A session on ``029``'s ``eco.odb`` with 45 ps moved 4 cells on
  one path. No level sets it.
* ``flow/eco_taps.tcl`` (the last stage at the levels in
  ``ECO_TAPS_LEVELS``, the top): the tap move on ``eco_trim``'s database, the
  moved cells legalised with every other cell locked, and only the nets on
  their pins routed again among the kept wires (``flow/eco_route.tcl``).
  ``final`` starts from ``eco_taps.odb`` at those levels.
* ``Makefile``: ``ECO_REROUTE_LEVELS`` and ``ECO_TAPS_LEVELS`` are empty, and
  ``[eco_vt] input_margin`` is not set, since no build with them converged
  or was signed off (below). The committed flow builds ``029``'s databases.

The placement step alone, on ``029``'s ``eco.odb`` (sessions by hand): with
12 rows and one site's tolerance 831 of the 1,084 first loads found a site
on their column; with 48 rows and 0.128 um (one M7 track) 1,044, with the
fallback of 2 um 34 more, and 6 none (their old site, up to 3.6 um off, after
legalising). Rows start at 167.67 um, 2.16 um above the slices.

The slice
---------

``flow/eco_vt.tcl`` is read by the slice too, so its ``eco_vt`` ran again
(by hand on a copy at 4 threads, then by make in the build at 8 threads,
06:45 to 06:50): the
database came out byte for byte as in ``029`` (MD5 ``f474ddb1...``), so no
later stage of the slice ran, and its sign-off of ``029`` (``SIGNOFF PASS``)
stands on the same GDS. The top's ``eco_vt`` with ``ECO_REROUTE_LEVELS`` empty
ran again as well and came out byte for byte as ``029``'s (MD5
``4b47d414...``).

Try A: every net routed again, tracks between the ports closed
--------------------------------------------------------------

``make LEVEL=tcm_bank NUM_THREADS=8 VIEWS_STAGE=final gds`` at ``a74b070``, in
``029``'s folder, from 06:45. ``eco_reroute``::

    eco_reroute: clkbuf_eco_slew_428421 read 370.2 ps at its input, moved halfway to clkbuf_4_11__f_fabric_clk
    eco_reroute: u_slice2/core_clk shared clknet_trunk_core_clk_1 with 1 other partition pins; driven now by clkbuf_trunk_core_clk_1_u_slice2 (BUFx24_ASAP7_75t_L)
    eco_reroute: u_slice3/core_clk shared clknet_trunk_core_clk_0 with 1 other partition pins; driven now by clkbuf_trunk_core_clk_0_u_slice3 (BUFx24_ASAP7_75t_L)
    eco_reroute: 110 drivers resized, 8 buffers beside logic drivers, 1 clock-slew buffers moved
    eco_reroute: 1045 of 1084 first loads on their port's column, 35 more within 2.000 um of it (worst input pin 1.993 um from the track), on 48 rows from 167.670 um
    eco_reroute: 1066 M7 tracks between south ports closed over the south slices
    eco_reroute: after legalising, the first loads' input pins stand up to 2.613 um from their port's track, 29 more than 1 um
    eco_reroute: wires of 37569 nets removed

The 110 resized drivers were 97 BUFx2, 12 BUFx3 and one INVx1 (to BUFx6f and
INVx6); the 8 buffers went beside seven OAI21x1 and one register. The
detailed router's violations after each pass: 34,579, 3,912, 3,295, 562, 383,
329, 285, 256, 252, 239, 118, 62, 61, 61. Its 14th pass (stubborn tiles) had
run 48 min and stood at 44 at 90% when the stage was stopped, 1 h 53 min
into the router, its memory at 20.5 GB and growing. The violations of the 10th pass were
shorts on M6 and M7 of a few tap nets (``tap2_data[14]``, ``[67]``,
``[66]``, ``[71]``) against the M6 obstruction and supply pins over the
slice, where a wire left its track with both neighbours closed, and spine
nets at the SRAM ``u_snapshot1``'s pins. ``623a375`` adds ``close_tracks``
and the top leaves the tracks open.

Try B: every net routed again, tracks open
------------------------------------------

The same stage at ``623a375``, from 08:49, on a copy of the folder: the same
moves and sizes as A, no track closed. The router: 19,304, 3,864, 3,421, 554,
335, 277, 171, 165, 135, 85, 74, 49, 36, 32, 32, 32, 12, 12, 12, 10, 10, 8
(six passes), 7, 7, then 5 from the 29th pass to the 49th; its 53rd pass
(stubborn tiles) had run 19 min when the stage was stopped, 1 h 37 min in.
The five were shorts and end-of-line spacing on M2, M3 and M6 among the read
data pins of ``u_snapshot1.u_macro`` (x = 377.6 um, y = 173.5 to 174.8 um), on
``u_snapshot1.read_data[55]``, ``[48]``, ``[97]``, ``[100]`` and the nets
beside them. ``029``'s own timing ECO, which routes every net again as well,
had reached 0 in 22 passes. Neither try wrote a database, so the tap inputs'
slew with every net routed again was not measured.

The flow's stage: ``eco_taps``
------------------------------

``make LEVEL=tcm_bank NUM_THREADS=8 VIEWS_STAGE=final gds`` at ``a67098f``
(``ECO_TAPS_LEVELS = tcm_bank``) in the copy of ``029``'s folder, from 10:27: ``eco_vt`` ran again (byte for
byte, above), ``eco_fix`` and ``eco_trim`` were up to date, and ``eco_taps``::

    eco_taps: 1084 south input ports on M7
    eco_taps: 1044 of 1084 first loads on their port's column, 34 more within 2.000 um of it (worst input pin 1.993 um from the track), on 48 rows from 167.670 um
    eco_taps: 1084 first loads to be legalised and their nets routed again
    eco_taps: 1084 new or resized cells, wires of 2168 nets removed

The moved cells' legalising moved none of them (HPWL unchanged to 0%). The
incremental global route of the 2,168 nets (``global_route -end_incremental``
in ``flow/eco_route.tcl``) then ran single-threaded in the router's maze
stage (``FastRouteCore::mazeRouteMSMD``, read from the process) for 41 min
without finishing, and the stage was stopped at 11:10, before its detailed
router. The 1,084 first loads stand on 48 rows, 13 um, above the slices,
and each one's input pin reaches up from M1 to its port's M7 track through
the spine's lowest rows; that the global router's layers there are
overloaded by those stacks is the likely cause, not confirmed, since the
router wrote no congestion report before it was stopped.

Neither stage wrote a routed database, so no figure of the top changed: the
top's sign-off of ``029`` stands, on the databases that the committed flow
builds.

Open after this run
-------------------

Each with its figure in ``signoff/pending`` (all from ``029``):

* Top slew: 37 / 4 / 3 pins at SS / TT / FF. Moving the tap inputs' first
  loads onto their ports' columns is written (``flow/tap_columns.tcl``), and
  finds a site on the column for 1,044 of the 1,084; it did not route in
  either form. The placement takes the lowest free row for each load, which
  packs most of them into the band's lowest rows; spreading them over the
  band's rows, so that fewer input pins share a global-routing cell, and
  running the stage's global route with its congestion report, is the next
  thing to try.
* The seven ECO-made slew pins: ``eco_reroute``'s driver sizing (110 resized
  drivers and 8 buffers) is written and ran in both tries, but came with the
  reroute that did not converge. It could run as a step of its own before
  ``eco_fix``, with only the resized cells' nets routed again.
* The slices' clock pins: a copy of the trunk buffer for each slice's pin
  (two copies at the top) ran in both tries and came with the same reroute.
* Flat timing at SS (-7.6 ps on ``scan_in[1]``): ``[eco_vt] input_margin``
  is written and not set.
* Unit C of the estimates and the top's placement margin, as in ``029``.

Noticed and left alone:

* ``flow/eco_reroute.tcl`` routes every net again as ``flow/eco.tcl`` does,
  whose own routing of every net converged in 22 passes on the same top;
  the five violations of try B sat among an SRAM's read-data pins, where
  the resized drivers stand closer to the macro than in ``029``. Why the
  router did not clear them was not examined further.
* ``duplicates`` on this change: ``flow/eco_reroute.tcl`` repeats the fill and
  routing tail of ``flow/eco.tcl`` and ``flow/eco_route.tcl``, and its report of
  the first loads' distance from their tracks is the one at the end of
  ``flow/eco_taps.tcl``. One procedure for each would change the scripts of
  the stages that every level runs, and so run them again; it waits for a
  rebuild.
* Tcl reads a stage's script while it runs: editing ``flow/eco_vt.tcl``
  during the slice's ``eco_vt`` of try A stopped that stage with an invalid
  command (the stage ran again before the top went on, byte for byte).
