First placement of tcm_bank
===========================

``make LEVEL=tcm_bank place report`` with 4 threads, on early slice views
written from the slice's placed database (abstract LEF and SS/TT/FF Liberty,
one corner a session, without the driving cell). Every figure that crosses a
slice rests on those views and on the SRAMs' typical-only timing, so all are
estimates until the views come from the routed slice.

.. list-table::
   :header-rows: 1

   * - Clock (func, SS, ideal clocks)
     - WNS (ps)
     - TNS (ps)
   * - core_clk
     - +125.3
     - 0
   * - cfg_clk
     - +293.8
     - 0
   * - fabric_clk
     - +230.1
     - 0

Worst hold with ideal clocks is +61.1 ps; shift mode has over 6 ns of slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die (core)
     - 490.86 x 425.79 um (486.54 x 421.47 um)
   * - Slice outline from its abstract
     - 238.14 x 160.11 um
   * - Channel between the slices of a row
     - 10.26 um (limit 12 um)
   * - Spine height
     - 101.25 um
   * - Top cells at synthesis / placed
     - 17,085 (4,735 of them inverters on the QN outputs of 5,832 flops) / 25,444
   * - SLVT share
     - 2.9%
   * - Runtime
     - grid 91 s, placement 329 s (1.9 GB)

.. image:: img/tcm_bank_place.png

The slices stand 2 x 2 with the north row mirrored (MX), every slice pin on its
layer's track. The snapshot SRAMs stand in two mirrored pairs with a 30 um
channel, under the ``snap_`` pins of each column. The through-bus registers sit
in three columns (west end, middle, east end) and each tap bus's two register
stages in bands, held there by placement regions that are removed once the
cells are legal; the west end of the spine:

.. image:: img/tcm_bank_place_west.png

The grid keeps M8 off the slices' M6 supply pins (70 straps, no overlap) and
lands M9 on them through via stacks, so M7 is taken only under the 45 M9
columns (14.7% of the width).

The worst core_clk paths are the host address registers into the slices'
``host_addr`` pins against the 400 ps slice budget (+125 ps).

Open, and failed: a trial global route did not converge (242,962 overflow,
98% of it vertical over the south slices on the ``tap*_data`` nets). The router
saw no vertical capacity on M7 over the slices although the slice abstract
obstructs only M1 to M6. The cause is not found yet. ``check_placement`` in this
OpenROAD build stops with a vector range check while placement regions exist,
which is why they are removed first.
