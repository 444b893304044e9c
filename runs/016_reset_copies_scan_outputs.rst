Fabric reset copies and the scan outputs in functional mode
===========================================================

The top's sign-off after its ECO (``014_bank_route_signoff``) missed setup in
functional mode at SS in two places. This record covers the RTL change for the
first and the constraint for the second, at commits ``907550e`` and ``5095a1c``.
Neither has been through the flow yet, so the routed top is still that of
``014_bank_route_signoff``.

Fabric reset
------------

The 16 register endpoints at -59.7 ps were all through-bus registers reset from
``u_fabric_reset_sync``::

    setup/func/SS: -0.059691 ns, u_fabric_reset_sync.synced_n_reg/QN to
      through_out[267]_reg/D; 16 of 14096 endpoints miss, by 0.3328 ns in all

The synchronizer's output drove all 1,920 registers of the through bus, which
stand in three columns 250 um apart (west edge, middle, east edge). The
specification needs all three stages cleared in reset, so every register keeps
its reset. Each column now resets from a register of its own
(``through_west_reset_q``, ``through_middle_reset_q``, ``through_east_reset_q``),
fed from the synchronizer. The floorplan puts each copy in its column's region
and stops if one is missing, and ``[synth] keep_registers`` keeps the three apart.
Without that entry Yosys merges them into one register (a generic Yosys run of the
top's RTL found only ``through_east_reset_q_reg``), and the floorplan then stops.

The copies cost three registers and three test-mode selects, and one
``fabric_clk`` cycle of reset latency. The through bus is now in reset from edge
E0+3 and runs from R0+3, as the core domain does. The minimum ``fabric_rst_n``
length stays 4 cycles, since each stage delays the reset without shortening it.
The specification's RTL freeze section lists the change, and the interface and
integration notes give the new edges. The testbench's through-bus check was
changed to the specification's new edges: with the old ones every run fails on
the new RTL (``through_out differs from through_in three fabric_clk edges
before``), with the new ones every run passes.

Scan outputs
------------

The 19 port endpoints at -133.9 ps were scan outputs (the worst ``scan_out[19]``,
from ``u_slice1``), against the 500 ps output budget of the functional SDC. Nothing on the
chip samples a scan output in functional mode. The tester reads the chains only
in scan shift, which has its own constraints at 10 ns. The functional SDC now
takes out the setup check to ``scan_out`` alone, in one ``set_false_path -setup``,
and keeps the output delays, so every scan output keeps its clock and hold check.
The project's functional budget for ``scan_out`` in ``signoff/tcm_bank.toml`` is
removed. The integration notes state that the chip must never capture
``scan_out`` in functional mode.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Bench, ``signoff run --only lock,design,bench``
     - 8 of 8 runs
     - 8 of 8 runs (13 of 13 items), 1,024 Gb/s; the old through-bus check
       fails all 8 on the new RTL
   * - Mutants, top
     - 28 of 30, 19 of 20 in control
     - 28 of 30, 19 of 20 in control, 1,024 s. Survivors: a context read
       enable stuck at 1, bit 19 of a drop count, a snapshot write gate's
       enable stuck at 1
   * - Coverage
     - 99.2% lines, 98.6% branches
     - 99.25% lines (797 of 803), 98.66% branches (368 of 373)
   * - Four-state simulation
     - 31,362 samples, none unknown
     - 31,362 samples, none unknown
   * - ``signoff --early``, synthesized top of ``014`` and its stitched
       clock-tree database
     - 10 exceptions, 12 excepted endpoints (whole run of ``014``)
     - sdc, constrained and exceptions pass: 11 exceptions, 52 excepted
       endpoints on the database (the new exception covers the 40 scan
       outputs); no blanket
   * - Functional setup at SS on the routed top of ``014``, new SDC
     - -133.9 ps (scan outputs), -59.7 ps (16 registers)
     - -59.7 ps (the same 16 registers, until the top is built from the new
       RTL); scan outputs' hold +243.1 / +174.7 / +134.5 ps at SS / TT / FF

The last row is ``signoff run --only slack`` on the routed top of
``014_bank_route_signoff`` with the new constraints. Hold and shift mode read as
before (-36.8 ps at FF functional, -57.2 ps at FF in shift mode).

Not run
-------

The flow was not run, so the setup figure of the new reset path, gate-level
simulation, equivalence and crossings on a netlist with the copies, and the
register columns' placement are unchecked until the top is built again from
synthesis. ``signoff --early`` ran on the netlist and database of ``014``, from the
frozen RTL. The next whole run should read 11 exceptions and about 52 excepted
endpoints against 10 and 12 in ``runs/signoff.csv``, so its record check needs
that run's ``--record``. ``scripts/four_state.py`` stops with a Python error after its
verdict when ``--out`` lies outside the checkout, so it was read from its log.
