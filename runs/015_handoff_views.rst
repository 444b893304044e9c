Hand-off views of both levels
=============================

The views were written by ``make handoff BUILD_FIRST=0 NUM_THREADS=4`` at commit
``ce1f852`` from the final databases that stand in ``012_slice_route_signoff``
(the slice's route) and ``014_bank_route_signoff`` (the top after its ECO round).
The top of that run was built on exactly the slice views handed off here (the
abstract and the three models are the same bytes). ``BUILD_FIRST=0`` left the two
builds as they were, so the stages before the views did not run, and
``make -n LEVEL=tcm_bank handoff`` was only traced to show that a normal run
passes ``VIEWS_STAGE=final`` down to the slice's views.

Files and run times
-------------------

.. list-table::
   :header-rows: 1

   * - File
     - ``tcm_slice`` (bytes)
     - ``tcm_bank`` (bytes)
   * - ``.gds``
     - 111,070,296
     - 175,645,980
   * - ``.lef``
     - 112,082
     - 408,645
   * - ``_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 529,780, 528,984, 528,397
     - 1,867,656, 1,865,482, 1,864,577
   * - ``.v``
     - 12,744,246
     - 9,010,122
   * - ``.spef``
     - 133,195,436
     - 65,771,980
   * - ``_func.sdc``, ``_shift.sdc``
     - 280,831, 280,827
     - 1,168,741, 1,139,929

.. list-table::
   :header-rows: 1

   * - Stage
     - ``tcm_slice``
     - ``tcm_bank``
   * - ``handoff_layout`` (GDS and netlist copied)
     - under 1 s
     - under 1 s
   * - ``handoff_views`` (slice abstract and models copied) or ``handoff_abstract``
     - under 1 s
     - 8 s, 487 MB
   * - ``handoff_liberty`` (three sessions)
     - from the slice's views stage
     - 73 s, 885 MB
   * - ``handoff_spef``
     - under 1 s
     - under 1 s
   * - ``handoff_sdc`` (two sessions, SPEF read at SS and FF)
     - 142 s, 2,122 MB
     - 78 s, 1,448 MB

Both levels took 5 min 8 s. Run again, every stage was up to date in 4.7 s.
``make handoff-check NUM_THREADS=4`` took 1 min 46 s.

Driving cell and supply pins
----------------------------

A model written from the functional SDC with its ``set_driving_cell`` kept gave
``irq`` a clock-to-output of 764.4 ps at SS and 1.44 fF, against 715.0 ps
without it, because the BUFx4 on the ``cfg_clk`` port is counted into the arc.
The input checks moved by about 6 ps (setup of ``tap0_valid`` -381.1 against
-375.0 ps). The stage reads the SDC without the driver, as the slice's views do.

``write_timing_model`` lists ``VDD`` and ``VSS`` as plain inputs without arcs. A
chip netlist leaves them unconnected (``sta`` found 2,576 pins on ``u_bank``
for the wrapper's 2,574 ports), and the LEF calls them supply pins.
``flow/liberty_supplies.py`` now turns them into ``pg_pin`` entries with
``voltage_map``, and both levels read back with their pins matched.

Read-back
---------

::

    read_gds: tcm_slice.gds top cell tcm_slice, 242.892 x 163.350 um, 183 cells, kit macros without layout: fakeram_256x128 fakeregfile_128x64
    read_gds: tcm_bank.gds top cell tcm_bank, 500.364 x 431.190 um, 213 cells, kit macros without layout: fakeram7_256x256 fakeram_256x128 fakeregfile_128x64
    read_views: tcm_slice abstract 242.892 x 163.350 um, 646 signal pins and VSS VDD match its Liberty
    read_views: tcm_bank abstract 500.364 x 431.190 um, 2574 signal pins and VSS VDD match its Liberty
    read_views: openroad linked chip_wrapper, 2574 pins of u_bank connected
    slack (ps)                                SS        TT        FF
    cfg_clk to irq                        1254.8    1438.5    1546.3
    fabric_clk to through_out[0]           456.3     561.7     622.7
    tap0_data[0] setup at core_clk        1239.9    1190.1    1162.1
    through_in[0] hold at fabric_clk      -197.7    -200.9    -202.0
    read_views: sta linked chip_wrapper, 2574 pins of u_bank connected
    read_block: tcm_bank link read, 22 allowed warnings
    read_block: tcm_bank SPEF read
    read_block: tcm_bank func SDC read
    Found 8 unannotated drivers.
    wns max -142.10

The hold figure at the inputs is what the block asks with its clock at the pin
and nothing outside. A chip tree balanced to the block's registers reaches the
pin earlier by their latency, 265.7 ps or more for ``fabric_clk`` at FF
(``doc/handoff.rst``). The setup slack at ``tap0_data[0]`` grows from FF to SS
for the same reason.

The block sessions read each level's own hand-off netlist, SPEF and SDC at SS
without sign-off's extraction. The slice's worst functional setup slack is
+15.4 ps, as the flow's extraction gave in ``012_slice_route_signoff``. The top's
WNS is -142.1 ps on ``scan_out[19]`` (sign-off gave -133.9 ps on the scan
outputs) and its hold at SS -20.2 ps on ``u_tap0.stage_spine_data[42]_reg``.
Shift mode has no violation at SS on either level. The eight drivers without
parasitics are the four AXI byte-offset inputs and ``snap_rdata[252]`` of each
slice, which have no load.

Each check was run once on a bad copy of the views and failed:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``tcm_bank_shift.sdc`` removed
     - ``read_views: missing or empty: .../tcm_bank_shift.sdc``
   * - the SS model copied as the FF model
     - ``read_views: cfg_clk to irq is not slowest at SS and fastest at FF``
   * - ``irq`` removed from the top's LEF
     - ``read_views: tcm_bank pins only in the LEF: ; only in tcm_bank_SS: irq``
   * - a reference pin in the top's functional SDC renamed
     - ``read_block: tcm_bank func SDC: Error 130: ... pin  not found.``
   * - the slice's LEF SIZE changed to 160.11 um high
     - ``read_gds: error: tcm_slice.gds spans (0,0;242.892,163.35), its abstract 0 0 242.892 160.11``
   * - the top's GDS cut at 50 MB
     - ``read_gds: error: Unexpected end-of-file``
   * - extraction rules with two corners (``RCX_RULES``)
     - ``handoff: ... holds 2 extraction corners``, stage failed
   * - the top's routing limited to M9 in its settings
     - ``handoff: signals may route on the supply pin layer M9``
   * - the kit's ``fakeram7_256x256.lib``, which has pg_pins already
     - ``liberty_supplies: ... has 0 plain input pins VSS, expected 1``

Open and unchecked
------------------

* The top's models give ``core_clk`` a ``max_clock_tree_path`` of 288.6 ps at
  SS, the latency to the slices' clock pins without the slices' own tree, below
  the minimum of 427.4 ps. ``report_clock_latency -include_internal_latency`` on
  the same database gives 427.4 to 691.5 ps. The other clocks' values match
  their latencies. The models are handed off as written, and
  ``doc/handoff.rst`` gives the latencies to use.
* The slice's model gives ``core_clk`` 265.3 to 402.9 ps at SS. It was not
  compared with the slice's register latencies.
* The kit has one extraction corner, so every Liberty corner comes from the
  same parasitics, and its SRAM views are typical only.
* With ``BUILD_FIRST=1`` the target runs both levels' stages first. That path
  was not run here, since it would rebuild both levels.
* The GDS read checks the top cell, the outline and the empty cells only. DRC
  and LVS stay with ``signoff``.
