Integration notes
=================

``tcm_bank`` is delivered as one hard macro for the chip, with four placements of the
hardened partition ``tcm_slice`` inside it. The chip sees only the top's views. The
slice views are listed because the top is built and timed from them, and a flat
timing run of the chip needs them too.

Views
-----

The Makefile builds every view from a clean checkout with the installed tools.
``make handoff`` writes them for both levels from one build, and :doc:`handoff`
describes each file.

.. list-table::
   :header-rows: 1

   * - Level
     - Views
   * - ``tcm_slice``
     - Abstract LEF, Liberty at each corner (SS, TT, FF), GDS, gate netlist, SPEF,
       SDC of each mode
   * - ``tcm_bank``
     - GDS, LEF, Liberty at each corner, gate netlist, SPEF, SDC of each mode

The SRAM macros are the kit's ``fakeregfile_128x64``, ``fakeram_256x128`` and
``fakeram7_256x256``. Their Liberty views are typical only, so the Liberty of both
levels is an estimate for every arc that passes through a macro.

The slice views in use are those of the routed slice of
``runs/012_slice_route_signoff.rst``. Of the top's views, the routed top of
``runs/014_bank_route_signoff.rst`` has given the GDS, netlist and SPEF. No run has
built the top's LEF and Liberty yet. Two points need care when they are:

* ``flow/views.tcl`` leaves the M6 obstruction out of every abstract it writes,
  which is right for the slice (see Slice abstract below) but not for the top,
  whose signals use M6 across the spine. Until the views stage treats the levels
  apart, the chip must take every layer up to M9 over the block as blocked, apart
  from the M9 supply pins.
* ``constraints/tcm_bank.func.sdc`` sets its port budgets through the sign-off
  command's SDC procedures (``/opt/signoff/sdc.tcl``), which finds each clock's mean
  arrival at the block's registers. A chip-level run without that file needs the
  budgets written as fixed delays.

Timing views and on-chip variation
----------------------------------

Each Liberty view is written by OpenROAD's ``write_timing_model``, one corner a
session, from the functional SDC without its input driving cell
(``flow/views.tcl``). Two properties of that command matter to whoever times the
block from its views:

* Its setup and hold figures are scalars taken at the slew that the SDC gives the
  clock port. With no driving cell that slew is 0 ps, and the top's tree reaches
  a slice's clock pin with 78 to 112 ps (``runs/027_top_slew_eco.rst``). The
  slice's views are therefore written with the clock slew of ``[views]
  clock_slew`` in ``flow/tcm_slice.toml`` (115, 110 and 110 ps at SS, TT and FF),
  and ``scripts/clock_report.tcl`` fails the top
  if a slice clock pin is slower than that at SS or FF. At FF the 95 ps clock input
  raised ``tap_data[0]``'s hold figure by 11.3 ps.
* It leaves the SDC's derates (5% early and late on cells and wires, 10% on the
  SRAMs) out of the inputs' setup and hold figures: they come out the same with
  and without them. A parent reading the view applies its own derates to the
  clock-to-output arcs, which are cell delays there, but not to those figures. For
  the slice, ``flow/views.tcl`` times each input's figures again in the same
  session with the derates (``[views] derated_checks``), after checking that the
  same sums without them give the model's figures to 0.05 ps. The derates add 13.6
  to 22.8 ps to the hold figures at FF and 21.7 to 36.6 ps at SS
  (``runs/026_slice_view_clock_slew.rst``).

The top's own views are written with neither: a chip that times ``tcm_bank`` from
its Liberty reads its inputs' setup and hold without the block's internal
variation and at an ideal clock input, and needs its own margin there or a flat
run. On the top the re-timing above does not give the model's figures without
derates: at FF ``core_rst_n``'s setup read 120.1 ps against the model's -247.3 ps,
timed through the port and also into registers only. The cause is not found, and
the re-timing is left off there.

Pins
----

The block is 500.364 x 431.190 um (``runs/011_bank_cts_trial.rst``). Its signal
pins are 0.288 um long and stand on the tracks of their layer, placed by
``flow/floorplan_top.py`` from ``flow/tcm_bank.toml`` (section ``[pins]``). Pins
on M7 keep two tracks clear of the columns under the M9 supply straps, and pins on
M6 two tracks clear of the spine's M6 straps, so a group has small gaps where a
strap passes. Spans are those of the routed top of ``runs/014``, measured from the
die's south-west corner. The block's LEF is the reference for exact positions.

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 18 20

   * - Edge
     - Pins, in order from west or south
     - Count
     - Layer, pitch
     - Span (um)
   * - South
     - ``tap0_`` then ``tap2_``, over slice 0
     - 542
     - M7, two tracks
     - x 8.2 to 91.4
   * - South
     - ``tap1_`` then ``tap3_``, over slice 1
     - 542
     - M7, two tracks
     - x 260.0 to 346.0
   * - West
     - ``fabric_clk``, ``fabric_rst_n``, ``through_in[0]`` to ``through_in[639]``
     - 642
     - M6, one track
     - y 189.1 to 243.5
   * - East
     - ``through_out[0]`` to ``through_out[639]``
     - 640
     - M6, one track
     - y 191.0 to 240.2
   * - North
     - ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``, ``second_tick``,
       ``test_mode``, ``scan_en``, the AXI write address, write data, write
       response, read address and read data ports, ``irq``, ``scan_in[39:0]``,
       ``scan_out[39:0]``
     - 208
     - M7, two tracks
     - x 218.4 to 281.2

Within each tap group the order is ``tapN_channel``, ``tapN_data``, ``tapN_sof``,
``tapN_sof_lane`` and ``tapN_valid``, and every bus runs from bit 0 upward. The tap
pins of a column lie west of its slices' own tap pins, so each tap bus climbs over
the south slice on M7 to its first register stage in the spine. The buses of the
north slices (``tap2_``, ``tap3_``) then cross the spine to their second stage at
its north edge.

The chip connects to the block's supply on M9 only (see Supply pins and IR drop).

Slice abstract
--------------

Every slice is placed from one abstract, ``tcm_slice.lef``, written by
``flow/views.tcl``. The north slices are mirrored about the x axis (MX), so every
slice has its pin edge on the spine. The slices of a row are 10.26 um apart
(``runs/004_bank_place.rst``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Abstract
   * - Size
     - 242.892 x 163.350 um, which is the 238.572 x 159.03 um core of
       ``runs/010_slice_routability.rst`` with 2.16 um on each side
   * - Signal pins
     - M5, on the spine edge (north in the slice's own coordinates), 0.288 um
       long, on every fourth M5 track and two tracks clear of the M5 straps, groups
       2 um apart (``flow/tcm_slice.toml``, section ``[pins]``)
   * - Pin order, west to east
     - ``scan_in[7:0]``, ``scan_en``, ``test_mode``, ``core_rst_n``, ``host_``,
       ``alarm_``, then ``tap_`` in the middle, then ``core_clk``, ``snap_``,
       ``scan_out[7:0]``
   * - Supply pins
     - ``VDD`` and ``VSS`` on M6: horizontal straps 0.288 um wide across the whole
       width, one pair every 5.4 um with 0.096 um between its two straps
       (``flow/tcm_slice.toml``, section ``[pdn]``)
   * - Obstructions
     - M1 to M5 over the whole block. M6 carries only the supply pins, and nothing
       is drawn above M6.

M6 is left open in the abstract on purpose. The global router closes the layer
above any block that obstructs the layer below it, so an M6 obstruction would close
M7 over the slices, where the top routes its taps and north-edge signals
(``runs/007_bank_groute.rst``). The top closes M6 over each slice itself in
``flow/pdn_top.tcl``, once its via stacks are in. Any other user of the abstract
must do the same, because M6 over a slice carries its supply straps every 5.4 um.

Over a slice the top routes only on M7. Its M9 straps reach the slice's M6 pins
through via stacks where they cross, and its M8 straps run between those pins.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Clock
     - Requirement
   * - ``core_clk``
     - 1.0 GHz.
   * - ``cfg_clk``
     - 500 MHz, ``core_clk`` divided by two, with each rising edge aligned to every
       other rising edge of ``core_clk``. The skew between the ``core_clk`` and
       ``cfg_clk`` pins must not exceed 20 ps in either direction. The block's
       timing assumes this, and its SDC adds 20 ps to the setup and hold uncertainty
       of every path between the two clocks.
   * - ``fabric_clk``
     - 1.0 GHz, asynchronous to the other two. It clocks only the through bus.

In scan shift all three clocks run at 100 MHz from the tester.

``core_clk`` and ``cfg_clk`` enter 2.2 um apart at the west end of the north pin
group (``runs/014``), and ``fabric_clk`` at the south end of the west group. The port budgets
below are counted from the edge as it arrives, on average, at the block's
registers, with a minimum delay of 0 outside on every port. The chip therefore
balances each clock pin against the block's own insertion delay. After the ECO
round of ``runs/014``, at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Clock
     - Sinks
     - Insertion at SS (ps)
   * - ``core_clk``
     - The top's registers
     - 560.2 to 697.7, mean 588.4
   * - ``core_clk``
     - Snapshot SRAMs and the slices' clock pins
     - 338.7 to 508.0
   * - ``core_clk``
     - Registers inside a slice, from its clock pin (``runs/012``)
     - 335.0 to 463.9, mean 363.1
   * - ``cfg_clk``
     - Registers
     - 630.3 to 638.7
   * - ``fabric_clk``
     - Through-bus registers
     - 460.7 to 590.5

Sign-off holds the registers at each port within 50 ps of their clock's mean
arrival. The top misses that on ``fabric_clk`` (63.1 ps, 2 of 1,282 registers,
``runs/014``) and the slice on ``core_clk`` (63.6 ps, ``runs/012``). Both are open.

Resets
------

Each reset pin is active low and is synchronized inside its own domain, so it can
be asserted and released at any time, in any order, and alone. The clocks must run
during reset. Each reset must be held low for at least its minimum length:
``core_rst_n`` 16 ``core_clk`` cycles, ``cfg_rst_n`` 8 ``cfg_clk`` cycles and
``fabric_rst_n`` 4 ``fabric_clk`` cycles. After a core reset the block clears its
memories for 256 cycles, and STATUS.core_ready reads 1 once it is ready for
configuration. A core reset clears the expected signatures and configuration, so
the host has to write them again. The effect of each reset alone is given in
:doc:`interface`.

Port budgets of the block
-------------------------

Delays are outside the block, in functional mode, against the mean arrival of the
port's clock at the block's registers. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. The reset pins are
asynchronous to their clocks and are bounded to one period of their clock up to
the first synchronizer stage.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``tap0_`` to ``tap3_``
     - ``core_clk``
     - 400
     -
   * - ``second_tick``
     - ``core_clk``
     - 500
     -
   * - ``scan_in``, ``scan_out``
     - Clock of the chain
     - 500
     - 0 for hold only (see Scan)
   * - ``axi_``
     - ``cfg_clk``
     - 900
     - 900
   * - ``irq``
     - ``cfg_clk``
     -
     - 500
   * - ``through_in``, ``through_out``
     - ``fabric_clk``
     - 550
     - 550

In scan shift every port has 30% of the 10 ns period outside, against the clock of
its logic as in functional mode, and each scan port against the clock of its chain.

Supply pins and IR drop
-----------------------

The block's supply pins are the top's M9 straps. ``VDD`` and ``VSS`` alternate,
1.6 um wide, each net every 21.6 um from 5.0 um inside the core's west edge, and
they run the height of the core (``flow/tcm_bank.toml``, section ``[pdn]``, and
``flow/pdn_top.tcl``). That gives 23 straps of each net (``runs/014``). Below
them M8 straps run east to west between the slices' M6 pins, and the spine's M6
straps continue the slices' pattern.

The static IR drop of 3% per rail is shared between the levels, because a slice's
drop adds to the top's at the slice's M6 pins.

.. list-table::
   :header-rows: 1
   :widths: 14 24 10 30 22

   * - Level
     - Fed at
     - Share
     - Sign-off drop, VDD / VSS
     - Run
   * - ``tcm_bank``
     - its M9 straps
     - 2.25%
     - 0.883% / 0.890%
     - ``runs/014``, after the ECO
   * - ``tcm_slice``
     - its M6 straps
     - 0.75%
     - 0.675% / 0.670%
     - ``runs/012``
   * - Both, added
     -
     - 3%
     - 1.558% / 1.560%
     -

Both analyses run at the power of the testbench's sustained workload (54.97 mW a
slice in ``runs/012``, 267.91 mW for the block with its four slices in
``runs/014``). Each takes every pin shape of its level as an ideal supply along its
whole length, so no bump pattern is modelled. The sum overstates the drop a little,
since the worst points of the two levels lie in different places. The top's figure holds only if the
chip keeps every M9 strap at the supply voltage over its length. If the chip feeds
the straps from bumps or through a grid with drop of its own, the top's share must
be checked again with those feed points.

Start-up and reset order
------------------------

The three resets need no order between them. From power-up, with every clock
running, the host can proceed as follows:

1. Hold every reset low for at least its minimum length (see Resets).
2. Release them in any order. The ``cfg_clk`` registers answer from the second
   ``cfg_clk`` edge after release.
3. Poll STATUS.core_ready. It reads 1 once the core logic is out of reset and
   every slice and the snapshot engine have walked their 256 addresses. Until
   then a slice window or snapshot access ends with SLVERR and tap words are
   dropped. A ``second_tick`` during the walk is ignored and raises IRQ cause 13.
4. Write the expected signatures and configuration of every monitored channel,
   and IRQ_MASK. Each channel starts at its next frame start, and its BIP-8 is
   compared from its third frame.

After a core reset alone the host repeats step 4 for the slice windows, since the
reset clears them, while IRQ_MASK keeps its value. After a ``cfg_clk`` reset alone
only IRQ_MASK has to be written again, and monitoring carries on. The testbench
applies each reset at its minimum length alone and together, in mid-traffic and
against an access in every cycle of a transfer (bench runs ``reset_alone`` and
``reset_min``). The exact effect of each reset is given in :doc:`interface`.

Slice port budgets
------------------

Every slice port is on ``core_clk``, and the top registers every signal that enters
or leaves a slice. The slice's signal pins are on M5 along its spine edge, with
``tap_`` in the middle, ``scan_in``, ``scan_en``, ``test_mode``, ``core_rst_n``,
``host_`` and ``alarm_`` to the west, and ``core_clk``, ``snap_`` and ``scan_out``
to the east (in the slice's own coordinates). The budgets below are those of
``constraints/tcm_slice.func.sdc``, against the mean clock arrival. Hold is checked
with no credit for the wire (a minimum delay of 0).

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Port group
     - Delay outside (ps)
     - Reason
   * - ``tap_`` inputs
     - 150
     - The second ``tap_retime`` stage stands beside the pins: 60 clock-to-output,
       40 of port buffer and wire, 50 of skew between the two clock trees.
   * - ``host_`` inputs, ``snap_req``, ``snap_channel``, ``core_rst_n``,
       ``scan_in``
     - 400
     - Launched in the spine up to 200 um away: 60 clock-to-output, about 200 of
       repeated wire on M6 and M7, 50 of skew, rounded up.
   * - ``host_`` outputs, ``snap_ack``, ``snap_rdata``, ``alarm_``, ``scan_out``
     - 400
     - Captured in the spine: 200 of wire, 30 setup, 50 of skew and a little logic
       ahead of the register, rounded up.

``scan_en`` and ``test_mode`` are held by case analysis in each mode. In scan shift
every slice port has 30% of the 10 ns period outside.

Scan
----

The block has 40 scan chains, stitched per level after the clock tree by
``flow/stitch.py``. ``scan_en`` shifts every chain. ``test_mode`` opens every clock
gate and lets the reset pins reach the registers directly, past the synchronizers
and the slices' reset registers. ``scan_en`` alone also opens the clock gates. Both
must be held low in functional mode. In scan shift both are high and all three
clocks run at 100 MHz from one tester source, in phase.

Stitching keeps each chain in one clock domain, so no chain has a lockup latch. The
top's 5,832 own flops (``runs/014``) are shared out over its eight chains in
proportion to each domain's flops (213 on ``cfg_clk``, 3,697 on ``core_clk`` and
1,922 on ``fabric_clk``, ``runs/008_scan_shift.rst``), and each slice's 16,015
flops (``runs/012``) over its own eight. The lengths below are from the scan shift
simulation of the top after its ECO round, in which all 40 chains passed
(``runs/014``).

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 16 20

   * - Block chains
     - Logic
     - Clock
     - Flops
     - Slice pins
   * - 0
     - ``tcm_bank`` own logic
     - ``cfg_clk``
     - 213
     -
   * - 1 to 3
     - ``tcm_bank`` own logic
     - ``core_clk``
     - 925 each
     -
   * - 4
     - ``tcm_bank`` own logic
     - ``core_clk``
     - 922
     -
   * - 5 and 6
     - ``tcm_bank`` own logic
     - ``fabric_clk``
     - 641 each
     -
   * - 7
     - ``tcm_bank`` own logic
     - ``fabric_clk``
     - 640
     -
   * - 8 to 15
     - Slice 0 (south-west)
     - ``core_clk``
     - 2,002, and 2,001 on 15
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - 16 to 23
     - Slice 1 (south-east)
     - ``core_clk``
     - 2,002, and 2,001 on 23
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - 24 to 31
     - Slice 2 (north-west)
     - ``core_clk``
     - 2,002, and 2,001 on 31
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - 32 to 39
     - Slice 3 (north-east)
     - ``core_clk``
     - 2,002, and 2,001 on 39
     - ``scan_in[7:0]``, ``scan_out[7:0]``

Block chain 8 + 8s + i is chain i of slice s, and it enters and leaves the block on
``scan_in[8 + 8s + i]`` and ``scan_out[8 + 8s + i]``. The longest chain has 2,002
flops, so a full load or unload takes 2,002 shift cycles, or 20.02 us at 100 MHz.
The scan flops in use (``SDFH``) have only an inverted output, so a chain of odd
length delivers the complement of what was shifted in. Block chains 0 to 3, 5, 6, 15,
23, 31 and 39 invert, and the others do not.

While ``scan_en`` is high every register output of the block carries shift data,
``through_out`` and the AXI outputs among them, so the neighbouring blocks must
ignore them in test. The chains have been checked by a zero-delay shift
simulation only (``scripts/scan_shift.py``). No capture patterns exist yet.

The scan ports serve only the tester, in scan shift at 100 MHz, where every port has
30% of the period outside. In functional mode the chip holds ``scan_en`` and
``test_mode`` low, and each ``scan_out`` pin then shows the last register of its
chain changing with the functional logic. The chip must not capture ``scan_out`` on
any clock in functional mode, for example by sending it only to the tester's pins or
through a selection that test mode alone opens. The block's functional constraints
therefore check no setup from the chains to ``scan_out``, and keep its hold check
with 0 ps outside. ``scan_in`` keeps its 500 ps budget. Inside a slice each scan
input reaches only the scan input of a scan flop, whose scan enable comes from
``scan_en``, so in functional mode no register captures it; the slice's timing view
has no condition on ``scan_en``, and the functional constraints leave out setup
through the slices' ``scan_in`` pins (chains 8 to 39). ``scripts/check_scan_inputs.py``
shows that structure on the final netlists of both levels, and ``make signoff``
runs it. Hold through those pins stays checked. The top's own chains 0 to 7 keep
their setup check. All are timed against the
clock of their chain: chain 0 on ``cfg_clk``, chains 1 to 4 and 8 to 39 on
``core_clk``, and chains 5 to 7 on ``fabric_clk``.

Through bus
-----------

The 640-bit framer-to-fabric bus is registered on ``fabric_clk`` at the west port,
in the middle of the block and at the east port. A value on ``through_in`` at rising
edge k appears on ``through_out`` after edge k+2, so the bus takes three
``fabric_clk`` cycles pin to pin including the budgets outside. Both ports meet a
register directly, so the framer and the fabric each see a register-to-register
path with 550 ps outside the block. The bus is otherwise not touched, and it reads
all zeros while ``fabric_rst_n`` holds it in reset. The reset passes the two-stage
synchronizer and then a register in each column, so ``through_out`` drops to zeros
three ``fabric_clk`` edges after the first edge that samples the pin low, and the
bus runs again from the third edge after the first that samples it high. All three
stages are cleared, so two more zero words follow the release before the first new
word arrives.

Blocks on each side
~~~~~~~~~~~~~~~~~~~

To the framer on the west and the fabric on the east the bus is a plain
register-to-register path on ``fabric_clk``. It has no valid bit, handshake or
back-pressure. Every bit is carried in every cycle, and whatever framing the two
blocks use travels inside the 640 bits. The bus never meets ``core_clk`` or
``cfg_clk`` logic, and core and ``cfg_clk`` resets leave it alone (bench run
``through``).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Side
     - What the bus expects
   * - Framer (west)
     - ``through_in[k]`` is launched from a register on ``fabric_clk`` and is
       stable at the block's west pins no later than 550 ps after the edge as it
       reaches the block's registers. It may change right after that edge, since
       the minimum delay outside is 0.
   * - Fabric (east)
     - ``through_out[k]`` comes straight from a register, and the fabric captures
       it on the next ``fabric_clk`` edge, with 550 ps of that cycle for its wire
       and setup. The latency from ``through_in`` is exactly three cycles.
   * - Both
     - One ``fabric_clk``, balanced at the two neighbours against the block's
       insertion (see Clocks). Pins on M6 with bit 0 at the south, one per track,
       and ``through_out[k]`` about 2.4 um south of ``through_in[k]`` (see Pins),
       so a neighbour that abuts on M6 lines up within a few tracks.
