Integration notes
=================

``tcm_bank`` is delivered as one hard macro for the chip, with four placements of the
hardened partition ``tcm_slice`` inside it. The chip sees only the top's views. The
slice views are listed because the top is built and timed from them, and a flat
timing run of the chip needs them too.

Views
-----

The Makefile builds every view from a clean checkout with the installed tools.

.. list-table::
   :header-rows: 1

   * - Level
     - Views
   * - ``tcm_slice``
     - Abstract LEF, Liberty at each corner (SS, TT, FF), GDS, gate netlist
   * - ``tcm_bank``
     - GDS, LEF, Liberty at each corner, gate netlist, SPEF, SDC

The SRAM macros are the kit's ``fakeregfile_128x64``, ``fakeram_256x128`` and
``fakeram7_256x256``. Their Liberty views are typical only, so the Liberty of both
levels is an estimate for every arc that passes through a macro.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Pins
     - Layer
   * - South
     - ``tap0_`` and ``tap2_`` over slice 0, ``tap1_`` and ``tap3_`` over slice 1
     - M7
   * - West
     - ``through_in[639:0]``, ``fabric_clk``, ``fabric_rst_n``, in the spine band
     - M6
   * - East
     - ``through_out[639:0]``, in the spine band
     - M6
   * - North
     - ``axi_``, ``irq``, ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``,
       ``second_tick``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, over
       the north slices and centred on the die
     - M7

M8 and M9 carry the top's power grid (``VDD``, ``VSS``), and the chip connects to
it on M9. Pins on M7 keep out of the columns under the M9 straps.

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

In scan shift every port has 30% of the 10 ns period outside.

Power and IR drop
-----------------

The block's static IR drop is limited to 3% per rail, split into 2.25% in the top and
0.75% in each slice. The top's IR analysis feeds ``VDD`` and ``VSS`` at points on M9
placed at a 50 um pitch per rail over the whole block, as a model of the chip's
bumps above it. If the chip's bumps over this block are sparser than that, the top's
share has to be checked again with their real positions.

Slice port budgets
------------------

Every slice port is on ``core_clk``, and the top registers every signal that enters
or leaves a slice. The slice's signal pins are on M5 along its spine edge, with
``tap_`` in the middle over the context register files, ``scan_in``, ``scan_en``,
``test_mode``, ``core_rst_n``, ``host_`` and ``alarm_`` to the west, and
``core_clk``, ``snap_`` and ``scan_out`` to the east (in the slice's own
coordinates). The budgets below are those of ``constraints/tcm_slice.func.sdc``,
against the mean clock arrival. Hold is checked with no credit for the wire (a
minimum delay of 0).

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

The block has 40 scan chains, stitched per level after the clock tree. ``scan_en`` shifts
every chain, and ``test_mode`` opens every clock gate and lets the reset pins reach
the registers directly.

.. list-table::
   :header-rows: 1

   * - Block chains
     - Logic
     - Slice pins
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``tcm_bank`` own logic
     -
   * - ``scan_in[15:8]``, ``scan_out[15:8]``
     - Slice 0 (south-west)
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - ``scan_in[23:16]``, ``scan_out[23:16]``
     - Slice 1 (south-east)
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - ``scan_in[31:24]``, ``scan_out[31:24]``
     - Slice 2 (north-west)
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - ``scan_in[39:32]``, ``scan_out[39:32]``
     - Slice 3 (north-east)
     - ``scan_in[7:0]``, ``scan_out[7:0]``

Block chain 8 + 8s + i is chain i of slice s. A chain stays in one clock domain or
crosses through a lockup latch. The chain lengths are recorded in ``runs/`` with the
scan insertion.

The scan ports serve only the tester, in scan shift at 100 MHz, where every port has
30% of the period outside. In functional mode the chip holds ``scan_en`` and
``test_mode`` low, and each ``scan_out`` pin then shows the last register of its
chain changing with the functional logic. The chip must not capture ``scan_out`` on
any clock in functional mode, for example by sending it only to the tester's pins or
through a selection that test mode alone opens. The block's functional constraints
therefore check no setup from the chains to ``scan_out``, and keep its hold check
with 0 ps outside. ``scan_in`` keeps its 500 ps budget. Both are timed against the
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
