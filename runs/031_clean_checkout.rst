A clean checkout built again, and the top's crossing and slew entries narrowed
==============================================================================

The build folder of runs ``023`` to ``030`` is gone with the machine that held
it. This record gives ``make signoff`` from a clean checkout of commit
``094dd02`` (the committed flow, which builds ``029``'s databases) into an
empty build folder, at ``NUM_THREADS=8`` and ``SIDE_THREADS=6``, started at
18:57; the cause of the top's placement margin, read on this build; the new
stage ``eco_drivers`` and its trial on the slice; and the top's crossing entry
and slew row narrowed to what their reasons cover.

The run did not reach the top's sign-off before this record was written: the
slice took 3 h 16 min from synthesis to GDS (2 h 3 min in ``027`` on the
earlier machine; here a CI run and the trial below ran beside it for part of
the time), and the top, which started at 22:15, was at its ``eco_fix``. Every
top figure below that is not from this run says which run it is from.

Slice
-----

Synthesis to GDS from 18:57 to 22:12, views at 22:15. Every stage figure and
every sign-off figure came out as in ``029``: ``eco_vt.odb`` has the MD5 sum
that ``029``'s had (``f474ddb1...``), ``eco_trim`` moved the same 17 cells to
a faster Vt and put the skew buffer on ``host_rdata[29]_reg`` and
``[26]_reg`` (+6.0 ps at SS before its routing), and
``signoff run signoff/tcm_slice.toml -j 6`` (22:15 to 22:58)::

    tcm_slice figures: bench_tap_gbps=1024 bench_window_start_ns=4434 bench_window_end_ns=52434 synth_cells=64754 die_area_um2=39676 core_area_um2=37940 cell_area_um2=11213 wire_length_um=6.1365e+05 power_mw=55.985 period_ns=1 setup_slack_ns=0.012056 hold_slack_ns=0.00888 timed_endpoints=66920 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS tcm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

So the slice's ``SIGNOFF PASS`` of ``029``, which came from a build folder
with stages run by hand, stands on a build from a clean checkout. The own
checks beside it: placement reports, targets, stage margins (-7.8 / -16.9
shift / -11.0 / -23.1 ps), clock reports at SS and FF, scan shift (8 chains)
and the four-state simulation pass; unit C fails on M5 at +5.3% (M2 -2.4%,
M3 +1.0%, M4 -2.1%), as in ``029``.

Top
---

Synthesis from 22:15 on the slice's views above (8 threads; the slice's
sign-off and checks ran beside it at 6). Every stage that ended before this
record was written came out figure for figure as in ``029``, from the
stages' own reports (setup WNS at SS with failing endpoints; hold at SS / FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``029`` and this run alike
   * - Placement (ideal clocks)
     - +175.5 ps
   * - Clock tree (its margin of 30 ps included)
     - +31.1 ps; +30.0 / +14.7 ps
   * - Global route, after repair
     - +12.6 ps; +23.4 / +8.5 ps (FF -28.1 ps on 584 endpoints before it)
   * - Routed (23:04 to 23:29, 15,336 violations to 0 in 9 passes), extracted
     - -66.4 ps (62); +4.3 / -12.1 ps (71)
   * - ECO (23:31 to 00:29), extracted
     - 3,378 new or resized cells, the wires of all 33,551 nets removed,
       18,356 violations to 0 in 22 passes; +1.8 ps; +23.9 / +3.6 ps
   * - Vt ECO
     - +27.9 ps (113 cells); +23.9 / +3.6 ps

The top's ``eco_vt.odb`` has the MD5 sum of ``029``'s (``4b47d414...``), so
the top is the same database as ``029``'s through its Vt ECO. When this record
was written ``eco_fix`` was running. A stop ends every run, so this build's
``eco_fix``, ``eco_trim``, final database, GDS, the top's sign-off, its
hand-off views, flat timing of both levels and the top's own checks did not
run here; for them the figures of ``029`` stand.

.. image:: img/tcm_bank_route_031.png
   :alt: tcm_bank routed, before the ECO stages, in this run

The slice's final layout in this run:

.. image:: img/tcm_slice_final_031.png
   :alt: tcm_slice final layout of this run

The top's placement margin
--------------------------

The top's placement read 175.5 ps of setup at SS (functional, ideal clocks),
as in ``029``, where sign-off read +18.9 ps: 116.6 ps more than sign-off after
the placement margin of 40 ps, against the project's bound of 20. On this
build's ``place.odb`` and ``cts.odb``, in sessions of their own at SS with
placement parasitics:

* the worst placement path runs from ``host_addr[12]_reg`` into
  ``u_slice0/host_addr[12]``: arrival 339.1 ps, and the slice's input is
  required at 970 ps less the view's clock-tree delay (295.1 ps, which
  OpenSTA takes off an ideal clock at a hardened block's pin) and its setup
  (160.2 ps): 175.5 ps. With the tree built, the top's register is clocked
  at 713.4 ps and the slice's pin at 311.3 ps, 402.1 ps apart rather than
  295.1 ps, and the same path reads 72.6 ps;
* the path that sign-off reads worst, ``u_slice1/host_ack`` into
  ``answer_rdata[3]_reg``, reads 319.1 ps at placement, where the view's
  clock-to-output arc counts 176.9 ps from an ideal clock; with the tree,
  ``u_slice0``'s copy of it reads 216.0 ps (585.7 ps from the slice's pin at
  350.5 ps, captured at 630.5 ps).

With an ideal clock, the view's clock-tree delay comes off a slice input's
required time (295.1 ps) and off a slice output's arc (585.7 less 176.9, that
is 408.8 ps), so the slices' registers are timed as if clocked with the top's
own. The top's tree instead clocks its registers at the slices' pins plus the
views' mean insertion (351.1 ps at SS, ``cts_trunk.txt``), with the registers
spread from 620.6 to 736.6 ps and the slices' pins at 311.7 to 323.0 ps: on
the first path above the top's register is clocked 107 ps later than the
view's 295.1 ps allows for, and on the second the slice's register launches
at 759.3 ps, 129 ps after its capturing register. Both directions of the paths
between the top and the slices therefore read about 100 ps better at placement
than once the tree is built (103 ps on each path above); the clock-tree and
global-route stages read within the bound (-17.8 and -26.3 ps in ``029``). The top's placement repaired nothing at
175.5 ps, so a placement margin of its own that covers this would change no
cell; the technology's margins are shared by both levels, and a margin per
level is not written yet.

Stage ``eco_drivers``
---------------------

Commit ``24716bd`` adds a last stage for the top, ``eco_drivers``
(``flow/eco_drivers.tcl``), at no level yet: the stronger drivers, the
clock-slew buffers moved halfway and the copies of the trunk buffer for the
slices' clock pins of ``eco_reroute`` (``runs/030_tap_columns.rst``), now in
``flow/weak_drivers.tcl``, on ``eco_trim``'s database and extraction, with only
the changed cells' nets routed again. Its trial ran on a copy of this build's
slice ``route.odb`` named as ``eco_trim.odb``, 4 threads, 20:27 to 20:52: 59
drivers resized, 15 buffers beside logic gates and registers, 2 SRAM clock
pins given a copy of their driver (which led to the ``partition_masters``
setting, below), 78 cells legalised with the rest locked, the wires of 152
nets removed, and the detailed router went from 2,731 violations to 0 in 7
passes (2,731, 71, 44, 8, 7, 7, 0). The trial's database was not timed. The copy step now takes only blocks that
``[eco_drivers] partition_masters`` names (``tcm_slice``), since the SRAMs are
blocks too; no trial ran after that change.

The crossing and the slew row
-----------------------------

Two entries of the top's sign-off set-up were wider than their reasons:

* the static crossing named every bit of each slice's ``snap_rdata``
  (``u_slice*.snap_rdata``) into every register of the SRAMs' write data
  (``sram_write_data[*]_reg``, 1,024 registers), for a reason that holds for
  bit 255 alone, the slice's constant zero. Sign-off takes a static crossing
  on its reason alone, so a view that lost the arcs of other bits would have
  left their paths untimed with the crossings check passing;
* the pending row ``tcm_bank:electrical`` covered every item of the top's
  electrical check, for a reason that speaks of slew pins only.

``signoff/tcm_bank.toml`` now names ``u_slice*.snap_rdata[255]`` and the four
registers that store it (``sram_write_data[255]_reg``, ``[511]``, ``[767]``
and ``[1023]``; in the synthesised netlist each takes its slice's bit 255
through one AND2 gate), and ``signoff/pending`` keys the row
``tcm_bank:electrical:slew/*``, with the same figure and cause. A capacitance
or port-buffer failure of the top now gives ``SIGNOFF FAIL``.

The whole sign-off of the top on this build's final database has not run:
the top had not reached it. Both entries were read instead on this build's
routed top (``route.odb``, before the ECO stages), with
``signoff run --only crossings,electrical -j 3`` on a copy of the
configuration whose ``[files] odb`` names that database, once with the
entries as they were (from the checkout of ``094dd02``) and once narrowed,
23:40 to 23:48. The copies are not committed.

Crossings, 4 of 4 items pass in both; ``crossings/crossings.tsv`` before::

    func	u_slice0.snap_rdata[255]	asynchronous	sram_write_data[255]_reg	core_clk	static/u_slice*.snap_rdata
    func	u_slice1.snap_rdata[255]	asynchronous	sram_write_data[511]_reg	core_clk	static/u_slice*.snap_rdata
    func	u_slice2.snap_rdata[255]	asynchronous	sram_write_data[767]_reg	core_clk	static/u_slice*.snap_rdata
    func	u_slice3.snap_rdata[255]	asynchronous	sram_write_data[1023]_reg	core_clk	static/u_slice*.snap_rdata

and after::

    func	u_slice0.snap_rdata[255]	asynchronous	sram_write_data[255]_reg	core_clk	static/u_slice*.snap_rdata[255]
    func	u_slice1.snap_rdata[255]	asynchronous	sram_write_data[511]_reg	core_clk	static/u_slice*.snap_rdata[255]
    func	u_slice2.snap_rdata[255]	asynchronous	sram_write_data[767]_reg	core_clk	static/u_slice*.snap_rdata[255]
    func	u_slice3.snap_rdata[255]	asynchronous	sram_write_data[1023]_reg	core_clk	static/u_slice*.snap_rdata[255]

The other lines (the three reset pins into their synchronisers) are the same.
The wide entry took only these four crossings on this build, and no other
``snap_rdata`` bit reads as asynchronous: the slice's views give every other
bit its arc.

Electrical, ``OPEN`` in both, 7 of 13 items passed, the same items::

    fail slew/func/SS 79 pins over; worst clkbuf_0_fabric_clk/A 0.481 ns (at most 0.32) [open: ...]
    pass capacitance/func/SS 0 pins over; worst _24223_/Y 8.314 fF (at most 23.04)
    fail slew/func/TT 4 pins over; worst clkbuf_0_fabric_clk/A 0.4335 ns (at most 0.32) [open: ...]
    fail slew/func/FF 4 pins over; worst clkbuf_0_fabric_clk/A 0.4118 ns (at most 0.32) [open: ...]
    (shift mode the same), capacitance at TT and FF pass (8.357, 8.425 fF)
    pass port_buffers 0 ports meet logic with no buffer or pad between

The check gives the top no fanout item ("neither Liberty nor the SDC limits
fanout"), so the narrowed row covers exactly the six slew items, the only
ones that fail, and nothing else. These are the routed top's figures before
the ECO stages, which in ``029`` fixed the clock-tree pins above and left
37 / 4 / 3 pins; the row keeps ``029``'s figure. Tightening
``[timing] max_fanout`` to 8 in a third copy, to make a failure outside slew,
gave no fanout item either (the key bounds the SDC, not this check), so the
narrowed row was not seen to turn a non-slew failure into ``SIGNOFF FAIL``.

Left as found
-------------

* ``duplicates --change`` lists ``flow/eco_drivers.tcl``'s first lines
  (reading the database, the corners, the extraction and the SDC, removing
  fill and opening the incremental global route) as the same lines or shape
  as in ``eco_taps.tcl``, ``eco_close.tcl``, ``eco_fix.tcl``,
  ``eco_trim.tcl``, ``eco.tcl`` and ``eco_reroute.tcl``. Sharing them would
  change the scripts of every ECO stage, which are inputs of those stages, and
  run both levels again from their ECO stages.
* The narrowed pending row was not seen to turn a failure outside slew into
  ``SIGNOFF FAIL`` (above); the top's electrical check had no such failure to
  show on this build.
