First clock tree of tcm_bank
============================

``make LEVEL=tcm_bank VIEWS_STAGE=place groute`` at commit ``0f7b4de`` and the
fixes of the next commit, 5 threads, on views of the slice written from its
placed database with ideal clocks. Every figure here rests on those views and is
an estimate. The run stopped in the clock-tree stage.

Floorplan and placement
-----------------------

The slice die grew to 242.89 x 163.35 um with the shifting queue, and the top's
floorplan script sized the die from it: 500.364 x 431.190 um, a 10.26 um channel
between the slices and a 100.17 um spine. Placement ended at +99.4 ps setup at SS
(ideal clocks), with the cells at 82% of the free area of the spine.

Clock tree
----------

The first attempt failed on missing settings (``[cts]`` and the scan stitching
keys had never been given for the top). The second put the slices' clock pins on
the register tree like the snapshot SRAMs. The third hung each
slice's clock pin on its own buffer fed from the ``core_clk`` port, with repeaters
on the port net every 100 um (``repair_clock_nets``, 14 buffers). The fourth,
in the flow now, is described below. Scan stitching
now keeps each chain in one clock domain: 4 chains on ``core_clk`` (922 to 925
flops), 3 on ``fabric_clk`` (640 to 641) and 1 on ``cfg_clk`` (213).

::

    ss insertion delay at 5840 register clock pins: mean 491.1, least 254.3, most 821.9 ps
    Clock core_clk
      821.9 source latency u_slice1/core_clk ^
     -281.2 target latency u_second_engine.g_slice[1].u_write_gate.u_cell/CLK ^
    --------------
      555.4 setup skew
    cts_tree ss  hold  WNS   -278.1 ps  TNS  -236663.8 ps  failing endpoints 2053
    [INFO RSZ-0032] Inserted 6309 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Slice clock pins (SS)
     - Top registers (SS)
     - Hold before repair (SS)
     - Result
   * - Slice pins on the port net, no repeaters
     - up to 1,248.8 ps
     - 248 to 1,249 ps, mean 685
     - -521.7 ps, 2,396 endpoints
     - hold repair out of buffers
   * - Repeaters on the port net
     - 605 to 822 ps
     - 254 to 822 ps, mean 491
     - -278.1 ps, 2,053 endpoints
     - hold repair out of buffers

The slice's port budgets count from the mean arrival at its own registers, about
363 ps after its clock pin at SS on the routed slice, so the slice pins must be
clocked about that much ahead of the top's registers. They arrive 100 to 300 ps
after them instead, because the repeater chain from the port crosses the die with
small buffers, and the top's own tree spreads over 570 ps because its gated
branches (the second engine's write gates, 256 sinks each) are not balanced with
the rest.

A fourth attempt (commit ``f570b88``) left the slice pins on the tree, whose
builder reads the slice's insertion delay (``min_clock_tree_path`` and
``max_clock_tree_path``) from the views of the routed slice, copied into the top's
build for this trial. The slice pins then came early enough, but the top's own
registers spread further::

    ss insertion delay at 5840 register clock pins: mean 690.3, least 260.5, most 899.2 ps
      893.6 source latency snap_req[1]_reg/CLK ^
     -353.8 target latency u_slice1/core_clk ^
      551.2 setup skew
    cts_tree ss  hold  WNS   -562.1 ps  TNS  -139152.2 ps  failing endpoints 1628
    [ERROR RSZ-0060] Max buffer count reached.

The slice's registers sit about 363 ps behind its pin, so at about 717 ps, near
the top registers' mean of 690 ps; what is left is the top tree's own spread of
640 ps.

Next: a trunk of our own from the port to the four slice pins with matched
lengths and large buffers, the top's register tree built behind it with an
insertion delay set to the slice's, and the gated branches balanced. The top's
global route, detailed route, GDS and sign-off run were not reached.
