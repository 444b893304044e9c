The top to sign-off on the clean rebuild, with the crossing and slew row narrowed
=================================================================================

Run ``031`` started ``make signoff`` from a clean checkout of ``094dd02`` into
an empty build folder; the top had reached its ``eco_fix`` when a stop ended
it. This run is ``make signoff`` at commit ``e5ea517`` in the same folder,
from the same clone path, at ``NUM_THREADS=8`` and ``SIDE_THREADS=6``,
01:06 to 02:59. The commits between the two change no input of a stage that
had ended: they add the stage ``eco_drivers``, which no level runs, its
settings section and ``flow/weak_drivers.tcl``, which ``eco_reroute`` (run at
no level) now sources, and the records, the documents and the sign-off set-up.
So the slice's stages, its views and the top's stages through ``eco_vt`` were
current by their stamps and were not run again, and the top ran ``eco_fix``,
``eco_trim``, ``final`` and ``gds``. Both levels' sign-off and every own check
then ran on this build, and the top's sign-off read the crossing and the slew
row as narrowed in ``b0e35e8``.

Top, last stages
----------------

``eco_fix`` 01:07 to 01:35, ``eco_trim``, ``final`` and ``gds`` to 01:40.
Every figure came out as in ``029``:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``029`` and this run alike
   * - ``eco_fix``
     - 121 halfway buffers on nets over 280 ps and one on a clock trunk, 13
       output-port drivers to BUFx12f, 146 new or resized cells, the wires of
       292 nets removed; 5,358 violations to 0 in 6 passes (5,358, 180, 80,
       7, 7, 0)
   * - ``eco_fix``, extracted
     - -17.4 ps (1); hold +20.5 / +7.8 ps (SS / FF)
   * - ``eco_trim``
     - 53 cells to a faster Vt, 5 to a slower, no skew buffer; +18.9 ps;
       +20.5 / +7.8 ps

MD5 sums, for the next rebuild to compare: ``eco_fix.odb`` ``e7dda2cb...``,
``eco_trim.odb`` ``43acca96...``, ``final.odb`` ``0f494108...``,
``final.gds`` ``56a384bc...``.

.. image:: img/tcm_bank_final_032.png
   :alt: tcm_bank final layout of this run with its routed nets

Sign-off
--------

``signoff run signoff/tcm_slice.toml -j 6`` (01:07 to 02:03), beside the
top's last stages::

    tcm_slice figures: bench_tap_gbps=1024 bench_window_start_ns=4434 bench_window_end_ns=52434 synth_cells=64754 die_area_um2=39676 core_area_um2=37940 cell_area_um2=11213 wire_length_um=6.1365e+05 power_mw=55.985 period_ns=1 setup_slack_ns=0.012056 hold_slack_ns=0.00888 timed_endpoints=66920 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS tcm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/tcm_bank.toml -j 8`` (02:09 to 02:57), with the entries
as committed (narrowed)::

    tcm_bank figures: bench_tap_gbps=1024 bench_window_start_ns=4434 bench_window_end_ns=52434 synth_cells=17140 die_area_um2=2.1575e+05 core_area_um2=2.1175e+05 cell_area_um2=4691.4 wire_length_um=1.1956e+06 power_mw=274.74 period_ns=1 setup_slack_ns=0.018888 hold_slack_ns=0.007522 timed_endpoints=29570 exceptions=12 excepted_endpoints=86 max_delays_ns=3
    SIGNOFF OPEN tcm_bank (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults

The verdict and every figure are ``029``'s, and ``record`` passed against the
figures that ``029`` wrote into ``runs/signoff.csv``. ``levels`` passed on the
slice's ``SIGNOFF PASS`` above.

Before and after: the crossing and the slew row
-----------------------------------------------

"Before" is the configuration of ``094dd02`` (``signoff/tcm_bank.toml`` and
``signoff/pending``, with the wide entries), run on this build's final
database from a second checkout whose ``build`` names the same folder, each
run with its own ``--out``: ``--only crossings,electrical -j 4`` (02:02 to
02:06) and the whole ``signoff run signoff/tcm_bank.toml -j 8`` (03:02 to
03:50). "After" is the whole run above. The whole run before gave the same
figures line and the same verdict::

    SIGNOFF OPEN tcm_bank (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults

and its ``report.json`` against the one after, check by check and item by
item (name, status, whether on the list): all 34 checks have the same status
and the same items, but for the name of the crossings item of the static
entry. So narrowing waived nothing new and left nothing newly failing.

Crossings, 4 of 4 items pass in both. ``crossings/crossings.tsv`` before::

    func	u_slice0.snap_rdata[255]	asynchronous	sram_write_data[255]_reg	core_clk	static/u_slice*.snap_rdata
    func	u_slice1.snap_rdata[255]	asynchronous	sram_write_data[511]_reg	core_clk	static/u_slice*.snap_rdata
    func	u_slice2.snap_rdata[255]	asynchronous	sram_write_data[767]_reg	core_clk	static/u_slice*.snap_rdata
    func	u_slice3.snap_rdata[255]	asynchronous	sram_write_data[1023]_reg	core_clk	static/u_slice*.snap_rdata

after::

    func	u_slice0.snap_rdata[255]	asynchronous	sram_write_data[255]_reg	core_clk	static/u_slice*.snap_rdata[255]
    func	u_slice1.snap_rdata[255]	asynchronous	sram_write_data[511]_reg	core_clk	static/u_slice*.snap_rdata[255]
    func	u_slice2.snap_rdata[255]	asynchronous	sram_write_data[767]_reg	core_clk	static/u_slice*.snap_rdata[255]
    func	u_slice3.snap_rdata[255]	asynchronous	sram_write_data[1023]_reg	core_clk	static/u_slice*.snap_rdata[255]

The three lines of the reset pins into their synchronisers are the same in
both, and the items read ``unlisted/func`` 0 crossings, ``reset/core_rst_n``
3, and 4 under the static entry. No other ``snap_rdata`` bit reads as
asynchronous on the final database: the slice's views give every bit but 255
its arc, and nothing in the views needed mending.

Electrical, ``OPEN`` in both, 7 of 13 items passed, the same items with the
same figures (from ``report.json``; shift mode reads as functional)::

    fail slew/func/SS         37 pins over; worst eco_fix_4531793/A 0.5148 ns (at most 0.32), eco_fix_11331861/A 0.4442 ns   [open]
    fail slew/func/TT          4 pins over; worst eco_fix_4531793/A 0.4622 ns (at most 0.32), eco_fix_11331861/A 0.387 ns    [open]
    fail slew/func/FF          3 pins over; worst eco_fix_4531793/A 0.4359 ns (at most 0.32), clkbuf_eco_slew_428421/A 0.3636 ns [open]
    pass capacitance/func/SS   0 pins over; worst _23720_/Y 35.04 fF (at most 46.08)
    pass capacitance/func/TT   0 pins over; worst _23720_/Y 35.14 fF (at most 46.08)
    pass capacitance/func/FF   0 pins over; worst _23720_/Y 35.29 fF (at most 46.08)
    pass port_buffers          0 ports meet logic with no buffer or pad between
    note: neither Liberty nor the SDC limits fanout

Before, the six slew items were open on the row ``tcm_bank:electrical``;
after, on ``tcm_bank:electrical:slew/*``. These are the 37 / 4 / 3 pins of
``029``, so the row's figure and cause stand unchanged.

The narrowed row against a failure outside slew
-----------------------------------------------

The design has no electrical failure outside slew, so one was made in the
sign-off set-up alone: a scratch SDC, not committed, added to both modes'
``sdc`` lists in uncommitted copies of the two configurations::

    set_max_capacitance 5 [current_design]
    set_max_fanout 4 [current_design]

``signoff run --only electrical -j 4`` on this build's final database,
narrowed (02:02 to 02:06) and wide (02:16 to 02:20), 19 items each:

.. list-table::
   :header-rows: 1

   * - Items
     - Wide row
     - Narrowed row
   * - slew, 6 items (37 / 4 / 3 pins)
     - fail, open
     - fail, open
   * - capacitance, 6 items (10,891 to 11,018 pins over 5 fF)
     - fail, open
     - fail, not on the list
   * - fanout, 6 items (830 / 831 pins over 4)
     - fail, open
     - fail, not on the list
   * - port_buffers
     - pass
     - pass
   * - Check, last line
     - ``OPEN electrical``; ``SIGNOFF PARTIAL``, open: electrical
     - ``FAIL electrical``; ``SIGNOFF FAIL``, failed: electrical

With the wide row the new failures would have read open and passed without
notice; with the narrowed row they fail the sign-off, and the slew items stay
open on their row.

Own checks on this build
------------------------

``make signoff`` ended with 22 steps passed and 6 failed (``steps.txt``),
every figure as in ``029``:

* pass: both levels' GDS and views, the slice's sign-off, placement reports,
  targets, stage margins (-7.8 / -16.9 shift / -11.0 / -23.1 ps) and clock
  reports at SS and FF, scan shift of the slice (8 chains) and of the top
  (40 chains), the four-state simulation, the hand-off views of both levels
  and their read-back, the proof behind the top's exception on the slices'
  scan inputs, flat timing at SS in shift mode and at FF in both modes (hold
  +3.1 ps at FF, functional), the top's sign-off (``SIGNOFF OPEN``, every miss
  on the list), placement reports and targets;
* failed, each on its row in ``signoff/pending``: the slice's unit C (M5
  +5.3%), the top's unit C (M2 +8.9%, M4 +8.2%), flat timing at SS,
  functional (-7.6 ps on ``scan_in[1]`` into ``tap_channel[2]_reg/SI``), the
  top's stage margins (placement +116.6 ps, +137.5 ps in shift mode; clock
  tree -17.8 ps and global route -26.3 ps pass) and the top's clock reports
  at SS and FF (``u_slice1/core_clk`` 133.6 ps against the views' 115 ps at
  SS, 129.6 against 110 ps at FF).

Between them, runs ``031`` and ``032`` are one ``make signoff`` from a clean
checkout into an empty folder, split by a stop between two commits that
change no input of a stage that had ended: the slice reads ``SIGNOFF PASS``
and the top ``SIGNOFF OPEN`` on electrical slew alone.
