Hand-off views
==============

Chip integration receives ``tcm_bank`` as one hard macro, and ``tcm_slice`` as the
partition inside it. ``make handoff`` writes the views of both levels into
``build/tcm_slice/handoff`` and ``build/tcm_bank/handoff``, all from the final
databases of one build. It first runs each level's stages up to its GDS, with the
slice's views written from the slice's final database, as ``make signoff`` does, so
the top's views rest on exactly the slice views that are handed off.
``make LEVEL=tcm_bank handoff`` does one level, and ``BUILD_FIRST=0`` takes the
build as it stands without running its stages. Each view is a stage of its own and
is written again only when one of its inputs changes.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``LEVEL.gds``
     - The streamed final layout (``final.gds``). The kit ships no layout for its
       fake SRAMs (``fakeram_256x128``, ``fakeregfile_128x64``, ``fakeram7_256x256``),
       so they stay empty cells that carry only their names, as in the kit's own
       flow. The top's stream holds the slice's layout.
   * - ``LEVEL.lef``
     - Abstract. The slice's is the one the top was built on. It blocks M1 to M5
       and leaves M6 to its supply pins, because the top closes M6 over the slices
       itself. The top's blocks M1 to M8 over the whole die and leaves M9 to its
       ``VDD`` and ``VSS`` straps, which are its supply pins and the only shapes
       on M9.
   * - ``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model of the routed level with its extracted parasitics, written by
       ``write_timing_model`` in one session per corner. With several corners
       loaded the fast model gets the slow clock-to-output. The functional SDC is
       read without its ``set_driving_cell``, which the tool would otherwise count
       into every arc from an input, the clock ports included (49 ps more
       clock-to-output on ``irq`` at SS). ``VDD`` and ``VSS`` are ``pg_pin``
       entries with a ``voltage_map`` at the corner's nominal voltage (0.63,
       0.70 and 0.77 V).
   * - ``LEVEL.v``
     - Final gate netlist, with bus ports as in the RTL. It contains the fill,
       decap and tap cells, which have no Liberty and link as black boxes.
   * - ``LEVEL.spef``
     - Parasitics of the final database from OpenRCX with the kit's
       ``rcx_patterns.rules``. Those rules define one extraction corner only
       (``DensityModel 0``), so there is one SPEF and it goes with all three
       Liberty corners. The stage stops if the rules ever define more.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Each mode's SDC as the routed level resolves it, written by ``write_sdc``
       after the mode's SDC was read on the final database with propagated
       clocks and its SPEF. The port budgets of ``constraints/`` are set against
       the mean clock arrival by procedures that the sign-off tool installs
       (``/opt/signoff/sdc.tcl``). The written file reads without them, since
       each budget names the clock pin of the register nearest that mean (for
       example ``u_tap1.stage_spine_data[118]_reg/CLK`` for ``core_clk`` at the
       top). Times are in ps and loads in fF.

The slice's Liberty is the one that the top was timed with, except that its supply
pins are declared as ``pg_pin`` in the hand-off copy.

Clocks in the models
--------------------

The models give the block's pins only. The port budgets in :doc:`integration` are
set against the mean arrival of each clock at the block's registers, so the chip
must deliver each clock to the block's pin ahead of its own registers by the
block's insertion delay. For example, with ``fabric_clk`` at the pin and nothing
outside, ``through_in[0]`` needs 202 ps of hold at FF. ``fabric_clk`` reaches the
top's registers 265.7 to 373.1 ps after the pin at FF, so a chip tree that
balances to them covers it.

``write_timing_model`` gives each clock pin its least and greatest sink latency
(``min_clock_tree_path`` and ``max_clock_tree_path``). At the top, the latest
``core_clk`` sink is a slice, and the tool writes only the latency to the slice's
clock pin and leaves out the slice's own tree. The model's maximum for
``core_clk`` is therefore below its minimum and must not be used. The table gives
the rising-edge latencies from ``report_clock_latency`` on the final database with
its SPEF, without derate, against the models.

.. list-table::
   :header-rows: 1

   * - Clock at the top
     - Latency, SS (ps)
     - Model, SS (ps)
     - Latency, FF (ps)
     - Model, FF (ps)
   * - ``core_clk``
     - 427.4 to 691.5
     - 427.4 to 288.6
     - 293.2 to 504.5
     - 293.2 to 215.2
   * - ``cfg_clk``
     - 541.0 to 558.9
     - 541.0 to 558.9
     - 341.8 to 354.0
     - 341.8 to 354.0
   * - ``fabric_clk``
     - 355.9 to 494.6
     - 355.9 to 494.6
     - 265.7 to 373.1
     - 265.7 to 373.1

The least ``core_clk`` latency is that of the snapshot SRAMs, which are clocked
ahead of the registers on purpose. The greatest is a slice's clock pin (288.6 ps
at SS) plus the slice's own tree (402.9 ps, the maximum of the slice's model). The
top's own ``core_clk`` registers end at 553.2 ps at SS.

Reading the views back
----------------------

``make handoff-check`` reads what ``build/*/handoff`` holds and fails if a view
is missing or does not read cleanly:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Step
     - Pass condition
   * - ``scripts/read_gds.py``
     - Each GDS has its level as the one top cell, spans exactly the abstract's
       outline and has no empty cell other than the kit's SRAMs.
   * - ``scripts/read_views.tcl`` in OpenROAD
     - Every LEF pin has a port of that name in each corner's Liberty and back,
       and the supply pins are ``pg_pin`` entries.
   * - ``scripts/read_views.tcl`` in OpenROAD and in ``sta``
     - ``tests/cases/chip_wrapper.v`` links with every pin of ``tcm_bank``
       connected. Under ``tests/cases/chip_wrapper.sdc`` (the clocks at the
       pins, nothing outside) a path exists at each corner for a few arcs, and
       the clock-to-output arcs are slowest at SS and fastest at FF.
   * - ``scripts/read_block.tcl`` in ``sta``
     - Each level's netlist links on the kit's SS Liberty (the top with the
       slice's model), and its SPEF and the SDC of each mode read without a
       single warning.

The wrapper and its SDC are the only inputs that the check brings. The check
reports slack but does not judge it, since timing is judged by ``signoff``.
