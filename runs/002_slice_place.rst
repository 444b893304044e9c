First placement of tcm_slice
============================

``make LEVEL=tcm_slice check`` at commit ``25337a9``, 8 threads, LEVEL_LANES 4.
Timing is at SS with placement wire estimates and ideal clocks; paths that
touch an SRAM rest on its typical-only view with a 10% derate and are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core (die)
     - 233.82 x 155.79 um (238.14 x 160.11 um)
   * - Standard cells
     - 49,660, 9,091 um2
   * - Utilisation (cells, taps, macros over core)
     - 50.1%
   * - SLVT share
     - 10.1% (5,584 of 55,188 instances)
   * - WNS / TNS func core_clk
     - +53.7 ps / 0
   * - Worst hold (ideal clocks)
     - +12.7 ps
   * - Runtime
     - synth 118 s, floorplan 12 s, grid 50 s, placement 270 s (1.6 GB)

.. image:: img/tcm_slice_place.png

The six SRAMs stand in three mirrored pairs along the south edge with their
pin edges facing each channel, and the two context register files sit under
the tap pins on the north edge. Before repair the worst slack was -16.5 ps;
repair with the 40 ps placement margin lifted it to +56.1 ps and detailed
placement left +53.7 ps. The worst paths run from the ``host_addr`` inputs
through the host read decode to ``host_rdata``, then the level engine's
read-evaluate-write from ``u_level_state0`` back to its write data (+63 ps).

The flow gate failed the first placed database: 8,894 buffers inserted by
repair had no supply connection (``input144/VDD`` first). Placement now ends
with ``global_connect`` and the gate passes::

    PASS illegal macros                          0  8 macros
    PASS unconnected supply pins                 0

Open: the placer's routability pass ended at a weighted congestion of 1.34
(``GPL-1005``), so the slice may not route on M1 to M5 at this size. Global
routing has not been run yet. Utilisation will rise with the clock tree and
the hold buffers at the SRAM pins.
