Design review
=============

The plan was reviewed before any design work, from the requirements and the plan
alone, by working concrete cases through it. Rows R1 to R10 are the faults found
then. A second review of the revised plan worked the event rate, the resets and the
clock pins through again and found R11 to R15. Every fault below was accepted and
the design changed. Where a later row changes an earlier fix, the earlier row says
so. Bench runs are named as the testbench's ``+test=`` argument. A row is closed
once every test or run in its Covered by column exists and passes, and stays open
otherwise, with the reason in its Status column.

Every bench run first passed on the RTL in ``runs/003_bench_mutants.rst`` and
passes again in the sign-off runs of ``runs/012_slice_route_signoff.rst`` and
``runs/014_bank_route_signoff.rst``. In those runs the gate-level simulation
check also passes every bench run on the synthesized and final netlists of both
levels, from three random start states and from all ones.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 31 22 8

   * - Row
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
     - Status
   * - R1
     - With 256 aligned channels an event arrives every cycle and the engine retires
       one every two, so a 32-entry queue of raw bytes fills at cycle 64, and the
       same channels lose the same row in every frame.
     - High
     - Entries hold per-level flags instead of bytes. A drop is counted, marked in
       the channel's snapshot and raised as an interrupt. Depth and merging were
       revised by R11.
     - Bench run ``envelope`` (slice 0 at the rated calendar, slices 1 to 3 beyond
       it), on RTL and in gate-level simulation
     - Closed
   * - R2
     - After a core reset in mid-traffic, or at power-up, contexts, filters and
       counters are stale or random, which gives false errors, defects and
       interrupts for several frames.
     - High
     - A clearing walk over every memory follows each core reset, taps are dropped
       and core accesses answer SLVERR meanwhile. A channel is monitored from its
       first frame start, and BIP-8 is compared from frame 3.
     - Bench runs ``reset_alone`` and ``reset_min``, gate-level simulation from
       random start states (``runs/012``, ``runs/014``), four-state simulation
       after reset (``scripts/four_state.py``, ``runs/005_own_checks.rst``)
     - Closed
   * - R3
     - A one-cycle ``core_clk`` pulse between two ``cfg_clk`` edges is not seen, so a
       cause is lost or an answer never arrives and AXI stalls. A one-cycle
       ``cfg_clk`` strobe is seen twice on ``core_clk``.
     - High
     - Every crossing signal is a level or a toggle held two core cycles, requests
       and answers are toggle handshakes, and single-cycle causes are made sticky
       before the crossing.
     - Bench runs ``crossing`` and ``reset_min``
     - Closed
   * - R4
     - An asynchronous reset assertion through an untimed tree reaches some flops a
       cycle before others, so an SRAM write can leave with a half-reset address.
     - Medium
     - Synchronizers act on assertion and release, all logic has a synchronous
       reset with the clocks running, and each slice gets one registered core reset
       with a timed latency.
     - Bench run ``reset_min``, sign-off crossings check of the slice
       (``runs/012``) and of the top (``runs/014``, second pass)
     - Closed
   * - R5
     - An ODU4 has 856,388 blocks a second, so counters that never saturate need 20
       bits, and 14 of them do not fit a 256-bit snapshot word.
     - High
     - 18-bit saturating counters, which hold 30% of an ODU4's blocks, and a
       snapshot word of 14 counters and 4 flag bits.
     - Unit bench ``tb/level_lane_tb.sv``, which drives both counters to 262,143
       (in CI, and seen to fail without saturation in ``runs/005_own_checks.rst``)
     - Open in part. The counters saturate, but no run reads a saturated
       counter or its flag (bit 254) through a snapshot entry.
   * - R6
     - Seven stamps in the 64-bit DM half leave 8 bits each, which wrap after 299 us
       at the ODU4 frame rate.
     - Medium
     - One 40-bit slice time of the first toggle since the last capture, with a
       previous DM bit and a toggle-seen bit per level and an overrun bit. R15 adds
       the level mask.
     - Bench runs ``levels`` and ``snapshot``
     - Closed
   * - R7
     - No row carries more than four levels, so the planned second pass never
       happens and three of seven lanes idle on every event.
     - Medium
     - Every event is one pass. Seven lanes give each level its own evaluator, four
       share the lanes through a row select, and both are counted at the first
       synthesis.
     - Lane table in :doc:`specification`, cell counts at both lane counts in
       ``runs/001_slice_synthesis.rst``
     - Closed
   * - R8
     - The two slice columns' pin groups are about 200 um apart, so four snapshot
       SRAMs in the middle of the spine leave two 266-bit buses running along the
       spine and over an SRAM on M6, where the through bus already takes 640 of
       about 1,300 tracks.
     - High
     - Two mirrored SRAM pairs, one between each column's pin groups, with their pin
       edges facing a channel that holds that column's snapshot datapath.
     - Top global route and detailed route (``runs/014_bank_route_signoff.rst``)
     - Closed. Global routing ends with no overflow, and detailed routing after
       the ECO round with no violation.
   * - R9
     - An M8 strap over a slice's M6 supply pin fills the overlap with vias, so no
       M7 track passes and the taps and north-edge signals cannot reach the spine.
     - High
     - M9 straps land on the M6 pins through via stacks at their crossings, M8
       straps run between the pins, and pins keep out of the M7 columns under M9.
     - Top global route with the grid in (``runs/007_bank_groute.rst``,
       ``runs/014``), sign-off grid, IR and DRC checks (``runs/014``)
     - Open. Routing, grid and IR pass, with the slice abstract that leaves M6 to
       its supply pins. DRC finds 827 markers of M7.W.2 on the via stacks' M7
       pads. The grid script now limits a stack to 3 cuts across, which a
       routed top has not yet been built with.
   * - R10
     - Scan, repair and the clock tree add 8% to 24% to the synthesized cell area,
       so an outline sized from synthesis ends at 54% to 56% once routed, after the
       outline is frozen.
     - Medium
     - The outline is sized from the first placement, and 53% is judged on the
       placed and routed slice.
     - ``scripts/check_floorplan.py`` in CI, ``scripts/check_targets.py`` on the
       routed slice (``runs/012``, 53.1%)
     - Closed
   * - R11
     - 160 aligned ODU0 channels with a straddling row 3 leave 137 events queued at
       the peak (114 when spread evenly over the round), more than 64 entries. A
       first part leaves at about cycle 2k and its second part arrives at
       206 + k, so merging never helps.
     - High
     - 144 entries of per-level flags with no merging, each part acting on its own
       bytes, and engine priority over host and snapshot accesses.
     - Bench run ``envelope``, on RTL and in gate-level simulation
     - Closed
   * - R12
     - A core reset did not clear the frame contexts, which also hold whether a
       frame start was seen, so a channel caught mid-frame continued from a stale
       position and took payload for overhead.
     - High
     - The clearing walk also clears both context register files, and tap words are
       accepted only after it.
     - Bench run ``reset_alone`` (frame starts during the reset, in the first cycle
       after it, in the walk and after it), and the slice bench's ``clearing`` run
       (``tb/tcm_slice_tb.sv``), which reads a cleared entry in the first cycle
       after the walk
     - Closed
   * - R13
     - A reset of one domain alone left a ``cfg_clk``/``core_clk`` handshake with
       unequal toggles, which gave a repeated write, a wrong read answered OKAY, or
       an access with the reset address and data.
     - High
     - Each domain's reset state is passed to the other, both ends of every
       handshake are held cleared while either is in reset, and an access pending
       when the core reset starts ends with SLVERR.
     - Bench runs ``reset_alone``, ``reset_min`` and ``crossing``
     - Closed
   * - R14
     - Paths between ``core_clk`` and ``cfg_clk`` were signed off with no skew
       between their pins, although the chip delivers them on separate trees.
     - High
     - A maximum pin skew of 20 ps is stated in :doc:`integration`, and the SDC adds
       it to the setup and hold uncertainty between the two clocks in both
       directions.
     - ``constraints/tcm_bank.func.sdc``, the sign-off SDC check and sign-off
       timing at SS and FF (``runs/014``)
     - Open. The SDC check passes. Sign-off slack of the top still misses, on the
       fabric reset, the tap inputs and the scan ports, none of which is a path
       between the two clocks.
   * - R15
     - When several levels toggle, the host cannot tell which level the single
       stored DM time belongs to.
     - Medium
     - A seven-bit mask of the levels that toggled at the stored time.
     - Bench run ``snapshot`` (TCM1 and TCM4 toggle in one frame)
     - Closed
   * - R16
     - Found in the slice's first global route: the 144-entry queue in flops, with a
       clock gate per entry and a 144-way read select, fills the band above the
       SRAMs with horizontal wiring that M2 and M4 cannot carry, and the SRAMs
       block M1 to M4 below it. Global route overflowed by 185,570 at 53% and by
       103,592 with a core 25% taller.
     - High
     - The queue shifts towards its head and writes a new event into the first
       free entry, so each entry talks only to its neighbour and the read select is
       gone. The placed signal wire fell from 1,002,000 um to 529,000 um.
     - Slice global route (``runs/010_slice_routability.rst``), detailed route
       (``runs/012``), every bench run
     - Closed. No overflow, and no routing violation.
   * - R17
     - Found in the next global routes: with the queue fixed, 58,000 to 91,000 of
       overflow remained, nearly all on gcells over the SRAMs, where no horizontal
       track exists below M5. Cells in the channels between SRAM pairs talked to
       cells in other channels, and with four lanes each shared lane read a row 3
       and a row 2 macro about 90 um apart.
     - High
     - Seven level lanes, so that each lane reads and writes one level-state macro.
       The SRAM pairs stand back to back, row 3, signatures, row 2. The lower 70 um
       of each channel has no rows and carries only wires. The register files move
       from under the tap pins to the north-west corner. Global route converged
       with no overflow.
     - Slice global route (``runs/010_slice_routability.rst``) and detailed route
       (``runs/012``)
     - Closed. No overflow, and no routing violation.
