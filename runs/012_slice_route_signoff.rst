Routed slice and its first sign-off run
=======================================

``make LEVEL=tcm_slice NUM_THREADS=10 VIEWS_STAGE=final gds views`` at commit
``32ceb34`` (the flow files of ``0f7b4de`` are the same for the slice), then
``signoff run signoff/tcm_slice.toml -j 8``. SRAM timing rests on the fake
macros' typical-only views, so every timing figure is an estimate.

Detailed route
--------------

The global route of ``runs/010_slice_routability.rst`` was routed in 27 minutes
(10 threads, 13.9 GB) to no violation::

    [INFO DRT-0199]   Number of violations = 32786.     (0th iteration)
    [INFO DRT-0199]   Number of violations = 5350.      (1st)
    ...
    [INFO DRT-0199]   Number of violations = 0.
    utilisation 53.1% (cells, taps and macros over the core)
    Vt          LVT 24562, RVT 43745, SLVT 2829 of 71136 instances (SLVT 4.0%)

The flow's own extraction (OpenRCX with the kit's rules) gave setup +15.4 ps at SS
and hold +18.4 / -1.0 ps at SS / FF (one endpoint), and the GDS streamed with the
two fake macros as empty cells.

Sign-off
--------

``SIGNOFF FAIL``: 18 checks passed, among them placement, routing, grid, DRC, LVS,
equivalence, crossings, bench, coverage, constrained, SDC and macros::

    FAIL  slack        setup/func/SS: -0.068284 ns, u_host_access.request_macro[0]_reg/QN
                       to host_rdata[6]_reg/D; 59 of 33159 endpoints miss
                       hold/func/FF: -0.014395 ns, u_frame_context.update_channel[2]_reg/QN
                       to front_position_channel[2]_reg/D; 3 of 33159 endpoints miss
    FAIL  electrical   slew/func/SS: 429 pins over; worst _106468_/B 0.438 ns (at most 0.32)
    FAIL  clocks       port_skew/func/SS/core_clk: 0.063614 ns (at most 0.05);
                       slew/func/TT: 146.66 ps (at most 60), 21 of 16015 pins over
    FAIL  mutants      all: 76.667 % (at least 85), 23 of 30 caught
    FAIL  structure    constant_output: snap_rdata[252], snap_rdata[255]
    ERROR gatesim      the synth netlist lacks the RTL's ports tap_channel, tap_data, ...
    ERROR power, ir    the final netlist lacks the RTL's ports ...
    ERROR record       runs/signoff.csv has no row for tcm_slice

DRC ran on 85 of the die's 425 windows, as the command does for a block of this
size, and left only the markers that stock blocks also carry. LVS traced metal and
vias to the cells' pins (the kit has no device deck).

Causes and fixes
~~~~~~~~~~~~~~~~

* Timing and slew: sign-off derates every path by 5% and extracts more coupling on
  long high-fanout nets than the flow does. The flow's STA ignored
  ``set_timing_derate`` once its corners were defined (the slack did not move), so
  a scripted ECO stage (``flow/eco.tcl``, ``make eco``) repairs on the routed
  database with margins in its place: 80 ps of setup, 15 ps of hold and a 200 ps
  slew limit. Before it, 180 endpoints had less than 80 ps of setup slack and 455
  less than 15 ps of hold slack at the flow's extraction. Its first run on a copy
  of the routed slice added 754 slew buffers, 649 hold buffers and 281 resized or
  swapped cells (1,762 cells, 3,233 nets to route again) and met the margins, but
  the detailed router then counted 1,831,018 violations part way through its first
  pass, and the run was stopped. The likely cause is the fill, which the stage
  places again with its decaps' M1 shapes across wires that are already routed.
  The stage is therefore not in the chain to ``final`` yet, and the slice's timing
  misses stand.
* Ports: synthesis splits every port into bits for the flow's scripts, and sign-off
  simulates and estimates power against the RTL's buses. Synthesis now also writes
  ``synth_bus.v``, and the final stage gives the port bits plain bus names.
* Constant outputs: bits 252 (valid, set by the top) and 255 of the snapshot word
  are constant at the slice, as the interface specification states. They are listed
  under ``[[allow]]`` with that reason.
* Mutants at the slice: the bench reaches a slice only through the top, and the
  survivors are in test mode, an extractor reset and the lanes' counter carries.
  They need better tests and stand in ``signoff/pending``.
* Clocks: the port-skew and clock-slew misses come from the tree and are open.

Second run
~~~~~~~~~~

With the bus ports and the ``[[allow]]`` rows in place, the slice was run again
(``signoff run signoff/tcm_slice.toml -j 10 --record``), on a final database whose
ports carry bus names and the GDS of the first run (the same layout). 22 checks
passed, among them gate-level simulation (16 items), power (54.97 mW) and static
IR drop, and the misses were those of ``signoff/pending``::

    OPEN  electrical   slew/func/SS: 429 pins over; worst _106468_/B 0.438 ns (at most 0.32)
    OPEN  slack        setup/func/SS: -0.068284 ns; hold/func/FF: -0.014395 ns
    OPEN  clocks       port_skew/func/SS/core_clk: 0.063614 ns (at most 0.05)
    OPEN  mutants      all: 76.667 % (at least 85)
    FAIL  record       nothing fails under the pending row tcm_slice:record: remove the row

The recorded figures are in ``runs/signoff.csv``, and the record row is gone from
the pending list. The final stage first crashed in ``read_spef`` (signal 11) after
renaming the ports in place, and wrote a netlist that still had the split ports; it
now renames them on a private copy of the routed database before the timing
network is built.

A third run, on the final database, netlist and GDS written again by the fixed
final stage, ended ``SIGNOFF OPEN tcm_slice (not signed off): 22 passed; open:
mutants, slack, clocks, electrical``, with the same figures as the second.

Its static IR check takes each rail as an ideal supply over the slice's 90 M6 pin
shapes and reads::

    drop/VSS     0.66971 % (at most 0.75), 4.69 mV at u_frame_context.u_context_odd.u_macro
    drop/VDD     0.67529 % (at most 0.75), 4.73 mV at u_frame_context.u_context_odd.u_macro

Own checks on the routed slice
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - Utilisation, outline, SLVT share (``check_targets.py``)
     - 53.1%, 1.487:1, 4.1%
     - pass
   * - Unit R and C of the estimates against extraction (``rc_correlation.py``)
     - R within 0.1% on M2 to M5; C 0.6% on M2, 37.5% on M3, 14.2% on M4, 55.5% on M5 over extraction
     - fail
   * - Stage WNS less margin against sign-off (``stage_margin.py``)
     - placement +70.7 ps, clock tree +71.6 ps, global route +38.1 ps optimistic (bound 20)
     - fail
   * - Clock insertion at SS (``clock_report.tcl``)
     - registers 335.0 to 463.9 ps, mean 363.1; SRAMs 375.1 to 439.8 ps; spread 128.9 ps
     - reported
   * - Scan shift through every chain (``scan_shift.py``), final netlist
     - 8 chains, 16,015 flops, 2,001 and 2,002 long, 129 s
     - pass

The estimates' capacitance model assumes a wire between routed layers with its
neighbours at the minimum spacing half the time, which suits M2 but not the
sparser M3 and M5 of this slice (41% and 13% of their tracks at global route). The
stage margins were set before any sign-off figure existed and do not cover the
derate.

.. image:: img/tcm_slice_route.png
