Slice routability: shifting queue, seven lanes, wires-only channels
===================================================================

Global routes of ``tcm_slice`` after the clock tree, from the queue change to the
first floorplan that routes. All trials ran on the slice outline of the next
paragraph at 53% with a 0.25 adjustment on M2 to M5, 8 threads. Trials marked
"2 rounds" stop after two rounds against overflow, so that layouts can be
compared in a minute each; the flow's own stage runs 40.

Queue
-----

The slice placed at commit ``d9b5288`` had 1,002,000 um of signal wire (half
perimeter, cells placed), and 604,000 um of it touched the queue's read select
(16,909 cells fanning 144 entries of 96 bits into the head register). We traced
the fan-in cone of the head register on the clock-tree database to get these
figures. The queue now shifts: a take moves every event one entry down and a new
event goes into the first free entry, so each entry loads either the entry above
it or the new event (``rtl/event_queue.sv``). The bench passes unchanged (13 of
13 items). The slice maps to 64,403 cells against 47,825, because each entry flop
now has a two-input select in front of it, and its outline was recomputed
(``flow/tcm_slice.toml``): a core of 238.572 x 159.03 um, 37,940 um2.

.. list-table::
   :header-rows: 1

   * - Slice after the clock tree
     - Signal wire (half perimeter)
     - Clock wire
     - Global route
   * - Read select (``runs/006``)
     - 1,002,000 um
     - 174,000 um
     - 185,570 overflow (2 rounds)
   * - Shifting queue, same floorplan
     - 529,000 um
     - 43,000 um
     - 71,197 (2 rounds), 90,999 (20 rounds)

Macros
------

With the queue fixed, the overflow was on M2 and M4 only, and binning the
router's congestion report showed where: 34,000 of the 35,600 overflowed tracks
in the report were horizontal crossings of gcells with no capacity, over the
SRAMs. The SRAMs obstruct M1 to M4, M5 is vertical, and M5 is the slice's top
layer, so nothing can cross a macro horizontally. The placer does not know that
and filled the channels between the SRAM pairs with queue cells and lanes that
talk to other channels. Vertical layers were nearly idle (M5 at 15%).

.. list-table::
   :header-rows: 1

   * - Trial (2 rounds)
     - M2
     - M4
     - Total overflow
   * - A: pairs spread, 24 um channels, 4 lanes
     - 31,958
     - 39,071
     - 71,197
   * - B: pairs back to back, 44 um channels, 4 lanes
     - 33,337
     - 52,673
     - 86,140
   * - C: B with 7 lanes
     - 24,904
     - 33,417
     - 58,418
   * - D: C with no rows in the lower 42 um of each channel
     - 24,147
     - 18,849
     - 43,058
   * - E: C with no rows in the lower 70 um
     - 6,962
     - 6,078
     - 13,329
   * - F: E with the register files moved from under the tap pins to the north-west corner
     - 4,269
     - 1,803
     - 6,358
   * - G: F with a buffer on every SRAM output at the channel top
     - 4,336
     - 1,822
     - 6,509
   * - H: F with a buffer on every SRAM signal pin at the channel top
     - 4,505
     - 1,638
     - 6,461

With four lanes, lanes 0 to 2 read both a row 3 and a row 2 macro, so their
cells sat between channels; seven lanes (C) took 28,000 off the overflow. Rows in
the lower channel drew cells that talk across the macros; without them (E) most
crossings went. The rest came from the register files under the tap pins, which
split the byte parity and byte select trees of the front end (F). Buffers at the
channel tops (G, H) changed nothing after two rounds and were not kept. E run to
30 rounds left 6,654.

F is the floorplan now in ``flow/tcm_slice.toml``. Its global route stage, run to
40 rounds with repair, ended with no overflow::

    M2              804162        299683           37.27%             0 /  0 /  0
    M3             1070443        438428           40.96%             0 /  0 /  0
    M4              820835        281855           34.34%             0 /  0 /  0
    M5              776801         98764           12.71%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 804070 um

.. list-table::
   :header-rows: 1

   * - Stage (F)
     - Setup WNS at SS
     - Hold WNS at SS / FF
     - Utilisation
   * - Placement
     - +41.8 ps
     - ideal clocks
     - 50.4%
   * - Clock tree
     - +30.6 ps
     - +24.9 / +14.7 ps
     - 52.9%
   * - Global route, before repair
     - -445.5 ps (198 endpoints)
     - +13.0 / -50.0 ps
     -
   * - Global route, after repair
     - -10.2 ps (3 endpoints)
     - +13.0 / -3.5 ps (1 endpoint)
     - 53%

The worst setup paths end at the odd context register file's write data (-10.2 ps),
the loop that moved furthest from the tap pins. The register files' place is the
price of F. The worst hold path is a ``front_position_channel`` flop at FF.

Not done in this record: detailed routing of F, which follows in the next record,
and a floorplan with the register files placed at the top of a channel, which
might shorten the context loop again.

.. image:: img/tcm_slice_groute_congestion_f.png
