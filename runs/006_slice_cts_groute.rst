Clock tree and global route of tcm_slice
========================================

``make LEVEL=tcm_slice cts`` and trial global routes, 8 threads, on the slice as
committed at ``76d77da`` plus the clock-tree and routing scripts of the next
commit. Timing at SS with the tree built and the SDC read again after it
(``clock_tree_built``), SRAM timing from its typical-only view.

Clock tree and scan
-------------------

The SRAM clock pins come off the clock net before the tree is built and each
then gets its own leaf buffer beside the leaf of the nearest ungated register,
which brought their arrival from 404-483 ps to 381-434 ps, inside the registers'
spread. The 147 clock gates are balanced by the tree builder. Scan chains (8)
are stitched after the tree, leaf by leaf: stitched by location alone, 9,818
shift paths failed hold and repair ran out of buffers (``RSZ-0060``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS at SS
     - +20.0 ps / 0 (-141 ps before repair)
   * - Hold WNS at SS / FF
     - +20.2 ps / +14.2 ps, 1,085 hold buffers
   * - Insertion delay at SS (FF)
     - mean 382 ps, 330-420 ps (mean 199 ps)
   * - Utilisation
     - 53.4%
   * - Runtime
     - 147 s, 1.6 GB

The worst paths after repair are the enables of the queue entries' clock gates,
because the gates sit about 250 ps earlier in the tree than the registers that
launch their enables; ``report_clock_skew`` prints that offset (261 ps).

Global route: failed
--------------------

No trial converged. Each was two rounds with a 0.25 adjustment on M2 to M5, the
slice's locked top routing layer.

.. list-table::
   :header-rows: 1

   * - Trial
     - M2
     - M3
     - M4
     - M5
     - Total
   * - B: density 0.52, chains stitched, 24 um channels
     - 77,923
     - 4,955
     - 98,116
     - 4,576
     - 185,570
   * - C: B with 44.5 um channels
     - 74,103
     - 6,121
     - 101,979
     - 5,408
     - 187,611
   * - D: C with 0.10 on M2 and M4
     - 61,558
     - 4,107
     - 85,777
     - 4,215
     - 155,657
   * - E: C with soft blockages in the channels
     - 87,906
     - 4,708
     - 94,232
     - 5,188
     - 192,034
   * - F: C with a core 25% taller (42%)
     - 51,384
     - 1,978
     - 49,127
     - 1,103
     - 103,592
   * - G: C with SRAMs paired by level lane
     - 76,057
     - 6,691
     - 104,279
     - 4,883
     - 191,910

.. image:: img/tcm_slice_groute_congestion.png

The overflow is on the horizontal layers (M2, M4). The SRAMs obstruct M1 to M4
over the lower 86 um of the core, so no horizontal wire crosses them, and the
logic band above them carries all horizontal traffic. The largest user is the
event queue: 144 entries of 96 bits with a clock gate each and a 144-way read
select, spread over the whole band. Timing on the trial-C estimate was -199.9 ps
setup (377 endpoints) and -52.3/-73.6 ps hold at SS/FF. A taller core (F) halved
the overflow but left 103,592 at 42% utilisation, against the 53% target, so a
larger outline alone is not the fix.

Next: the slice needs either a queue whose storage and read select are laid out
as banks that route locally (or fewer wires per entry), or a macro arrangement
that leaves horizontal tracks across the core. Detailed routing, fill, the GDS,
the routed views and the whole sign-off run of the slice were not started.
