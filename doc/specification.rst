Specification of tcm_bank
=========================

``tcm_bank`` monitors the ODU traffic of one sixth of a 4.8 Tb/s OTN switch without
altering it. It contains four copies of one hardened partition, ``tcm_slice``. Each
slice takes one 256-bit tap word per ``core_clk`` cycle, with no back-pressure, and
keeps 256 channel contexts. For every channel it follows the frame position,
computes BIP-8 over the OPU area and monitors seven levels (PM and TCM1 to TCM6).
Per level it counts near-end and far-end errored blocks, filters STAT, BDI and BIAE
for persistency, checks the trail trace signature (dTIM) and records delay
measurement (DM) toggles with a time stamp.

The top level retimes the four tap buses, serves the AXI4-Lite register interface,
moves and clears every channel's counters into snapshot memories once a second,
collects interrupts, and carries another block's 640-bit framer-to-fabric bus from
the west edge to the east edge. At 1.0 GHz the four slices take 1.024 Tb/s of raw
tap words, which carries up to 800 Gb/s of ODU traffic. The chip holds six blocks,
so 24 slices and 6,144 channel contexts.

Ports, registers, memory words and the monitoring rules are specified in
:doc:`interface`, and the testbench and reference model are written from it. Where
this document and the interface differ, the interface applies. Frame positions
follow ITU-T G.709, clause 15.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Names
   * - Levels
     - ``tcm_bank`` (top), ``tcm_slice`` (partition, placed four times)
   * - Clocks
     - ``core_clk`` 1.0 ns, ``cfg_clk`` 2.0 ns, ``fabric_clk`` 1.0 ns
   * - Modes
     - ``func``, ``shift`` (every clock at 10 ns)
   * - Sizing parameter
     - ``LEVEL_LANES`` of ``tcm_slice``, 4 to 7 accepted

The slice
---------

A tap word moves through the slice in one direction. It is registered at the pins,
its byte parities are folded while the channel's context is read, and the context
is updated and written back in the next cycle. The word's position then tells the
extractor which overhead bytes it carries, and those bytes become a row event. Row
events wait in a queue for the level engine, which reads the channel's level state,
evaluates it and writes it back. Host and snapshot accesses use the level memories
only in the cycles that the engine leaves free.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``tap_input``
     - Registers ``tap_valid``, ``tap_channel``, ``tap_data``, ``tap_sof`` and
       ``tap_sof_lane``. A word is accepted only when ``slice_control`` allows it.
       Only the valid bit is reset, because every later stage qualifies the payload
       with it.
   * - ``bip_fold``
     - Computes the XOR of lanes 0 to k-1 for every k in a prefix network, one stage
       ahead of the context update. The update then only has to select lanes once
       the context says where the OPU area starts and ends in the word. In a frame
       start word it also splits the parity into the part that closes the old frame
       and the part after the new frame's 14 overhead columns.
   * - ``frame_context``
     - Reads the channel's 64-bit context from ``u_context_even`` or
       ``u_context_odd`` (bank by channel bit 0, address by bits 7 to 1). The cycle
       after the registered read it advances the word index with frame wrap, adds
       the word's OPU bytes to the running BIP-8, moves the running value into the
       two previous-frame values at each frame boundary, captures MFAS and writes the
       context back. A word of the same channel in the next cycle takes the new
       context by forwarding, because the register file returns the old word on a
       same-edge read. A context with a zero frame count has not seen a frame start
       and its words are ignored.
   * - ``overhead_extract``
     - Rotates the first 13 columns of row 2 or row 3 down from the row's start lane
       and picks each level's TTI, BIP-8 and third byte and the PM&TCM byte. It
       compares each received BIP-8 with the context's value of two frames back and
       reduces the third byte to flags (far-end error, BIAE, BDI, STAT). Each word
       that carries any of these bytes gives one row event, with a valid bit per
       byte.
   * - ``event_queue``
     - ``EVENT_DEPTH`` = 144 entries of ``row_event_t`` (``rtl/tcm_pkg.sv``, 96 bits).
       An entry holds the channel, the row, the TTI index (MFAS bits 5 to 0), a
       nine-bit arrival stamp and four slots of flags and bytes. Row 3 slots are PM,
       TCM1, TCM2 and TCM3, row 2 slots TCM4, TCM5, TCM6 and the PM&TCM byte. Each
       entry is a clock-gated flop bank. The oldest event is always in entry 0:
       a take moves every event one entry down, and a new event is written into
       the first free entry. An event that finds the queue full with nothing
       leaving is dropped, counted, marked for the channel's next snapshot and
       reported on ``alarm_drop``.
   * - ``level_engine``
     - Takes the oldest event in any cycle in which the queue is not empty and it
       took none in the cycle before. In the first cycle it reads the row's two
       level-state words and the channel's ``u_expected`` and ``u_tti_running``
       words. In the second it evaluates the event in ``LEVEL_LANES`` evaluators and
       writes back. Per level it updates the 18-bit saturating counters, the STAT,
       BDI and BIAE filters, the CRC-16 signature and dTIM state, and the DM half.
       It pulses ``alarm_defect`` when an event changes a defect bit and
       ``alarm_dm`` when a DM time is stored.
   * - ``host_access``
     - Serves the top's ``host_`` requests: read-modify-write of ``u_expected``
       under the byte strobes, reads of running signatures, defects, level state
       and the drop count, and the DM capture that reads and clears. A request
       that needs a memory waits for a window from ``slice_control``, reads in its
       first cycle and writes back in its second.
   * - ``snapshot_port``
     - Reads and clears one channel's 14 counters for the top's second engine and
       keeps the per-channel dropped flags. The read and the clearing write take
       one window, with no engine access between them, so every error lands in
       exactly one second.
   * - ``slice_control``
     - Runs the clearing walk over all eight memories after reset, drives
       ``host_clearing`` and the tap accept, and keeps the 40-bit slice time. It
       also owns the ports of the six level macros. The engine's read and write
       cycles come first, and the host and the snapshot port take turns in
       two-cycle windows that open only while the queue is empty and the engine
       is idle.

The four level-state macros hold one 128-bit word per channel, two levels to a
word. A row 3 event touches the first two macros and a row 2 event the last two, so
every event reads and writes two level-state words.

.. list-table::
   :header-rows: 1

   * - Macro
     - Bits [63:0]
     - Bits [127:64]
     - Updated by
   * - ``u_level_state0``
     - PM
     - TCM1
     - row 3 events
   * - ``u_level_state1``
     - TCM2
     - TCM3
     - row 3 events
   * - ``u_level_state2``
     - TCM4
     - TCM5
     - row 2 events
   * - ``u_level_state3``
     - TCM6
     - DM half of all seven levels
     - row 2 events

``u_expected`` holds the seven expected signatures and the channel's configuration,
and ``u_tti_running`` the seven running signatures and their dTIM states. The bit
layouts are in :doc:`interface`.

The top
-------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Unit
     - Clock
     - Function
   * - ``tap_retime`` (four)
     - ``core_clk``
     - Two register stages per tap bus, the first where the bus lands in the spine
       and the second beside the slice's tap pins. Only the valid bits are reset.
   * - ``through_bus``
     - ``fabric_clk``
     - Registers ``through_in[639:0]`` at the west edge, in the middle and at the
       east edge, which drives ``through_out[639:0]``. The bus is otherwise not
       touched.
   * - ``axi_slave``
     - ``cfg_clk``
     - AXI4-Lite slave with 32-bit data, one access at a time. Slice and snapshot
       accesses cross to ``core_clk`` and hold the response until answered.
   * - ``register_file``
     - ``cfg_clk``
     - ID, STATUS, IRQ_STATUS, IRQ_MASK and SECOND_COUNT, and the ``cfg_clk`` end
       of the request handshake to the core domain.
   * - ``core_bridge``
     - ``core_clk``
     - The ``core_clk`` end of that handshake. It passes a request to one slice's
       ``host_`` port or to the snapshot read, and answers SLVERR at once while
       the core domain is not ready.
   * - ``second_engine``
     - ``core_clk``
     - On each ``second_tick`` it walks the 256 channels of all four slices, reads
       and clears their counters over ``snap_`` and writes them into ``u_snapshot0``
       to ``u_snapshot3``. AXI reads a snapshot through a 256-bit holding register,
       so an entry is read whole.
   * - ``irq_summary``
     - ``core_clk``, ``cfg_clk``
     - Turns the slices' alarm pulses and the engine's status into sticky causes on
       ``core_clk``, and keeps IRQ_STATUS, IRQ_MASK and ``irq`` on ``cfg_clk``.

SRAMs, clock gates and synchronizers are used only through their wrappers
(``sram_context``, ``sram_level``, ``sram_snapshot``, ``clock_gate``, ``sync_cell``
and ``reset_sync``). Register banks that share one enable, such as queue entries and
the snapshot holding register, are clock-gated.

Memories
--------

The block has 36 SRAM macros. All run on ``core_clk`` and all are cleared by the
walk after a core reset.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Contents
   * - ``u_context_even``, ``u_context_odd``
     - ``fakeregfile_128x64`` (1R1W)
     - 2 per slice
     - Frame contexts of the even and the odd channels
   * - ``u_level_state0`` to ``u_level_state3``
     - ``fakeram_256x128``
     - 4 per slice
     - Level state, two levels per word
   * - ``u_expected``
     - ``fakeram_256x128``
     - 1 per slice
     - Expected signatures and channel configuration
   * - ``u_tti_running``
     - ``fakeram_256x128``
     - 1 per slice
     - Running signatures and dTIM states
   * - ``u_snapshot0`` to ``u_snapshot3``
     - ``fakeram7_256x256``
     - 4 at the top
     - One second's counters of slice 0 to 3

Clocks
------

``core_clk`` clocks the slices, the tap retiming, the second engine with its
snapshot memories, and the interrupt causes. ``cfg_clk`` is the chip's
divide-by-two of ``core_clk``, delivered on its own pin with its rising edges
aligned to every other rising edge of ``core_clk``. It clocks the AXI slave, the
register file and the interrupt summary. It is declared on its port with a 2.0 ns
period and no clock group against ``core_clk``, so every path between the two is
timed as synchronous, with at most 1.0 ns from a launching edge to the next
capturing edge. The two pins may differ by up to 20 ps, and the constraints add
that to the setup and hold uncertainty of every path between the two clocks in both
directions.

``fabric_clk`` is asynchronous to both and clocks only the through bus, which does
not meet the other domains. No clock group is declared for it, because no path
should run between it and the other clocks, and a group would hide one that
appeared by mistake. In ``shift`` mode all three clocks run at 10 ns from the
tester.

Between ``core_clk`` and ``cfg_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Neither side knows which ``core_clk`` edge coincides with a ``cfg_clk`` edge, so
every crossing follows these rules:

* Every signal that crosses is a level, or a toggle held for at least two
  ``core_clk`` cycles. A one-cycle pulse on ``core_clk`` could fall between two
  ``cfg_clk`` edges, and a one-cycle strobe on ``cfg_clk`` would be seen twice.
* Requests and answers are toggle handshakes. A request toggles on one side and is
  taken when the other side sees its copy differ.
* Single-cycle causes (a dropped event, a defect change, a stored DM time) become
  sticky bits on ``core_clk`` before the ``cfg_clk`` side samples them.
* Each domain's reset state is passed to the other as a level. Both ends of every
  handshake are held cleared while either domain is in reset, so a reset of one
  side alone can never leave the two toggles unequal and start or repeat an access.

Resets
------

Each clock has its own active-low reset pin. Each reset passes through a two-stage
``reset_sync`` in its domain, which acts on assertion and release alike, and all
logic behind it uses a synchronous reset with the clocks running. No ASAP7 scan flop
has an asynchronous reset, and an asynchronous assertion into synchronous logic
would reach the flops in different cycles and could tear an SRAM write. The top
feeds one register per slice and one for the spine from the core synchronizer, each
placed beside the logic it resets, so all five core-domain resets release in the
same cycle. In the same way each of the three through-bus register columns gets its
own register from the fabric synchronizer, placed in that column, so no reset net
crosses the die. Every such stage delays a reset but does not shorten it.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Reset
     - Minimum length
     - What the length must cover
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - The two synchronizer stages and the registered copy into each slice. The
       ``cfg_clk`` side must see the core reset state as a level and clear its ends
       of the handshakes while the core side is still in reset.
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - The two synchronizer stages on ``cfg_clk``. The core side must see the
       ``cfg_clk`` reset state and clear its ends of the handshakes, and the AXI
       slave and the ``cfg_clk`` registers must be cleared.
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` cycles
     - The two synchronizer stages, the register of each column and the three
       through-bus stages, which drive zeros while in reset.

A core reset returns every slice to its power-up state. After release each slice
walks 256 addresses and clears all eight of its memories, and the second engine
clears the snapshot memories in the same way. Tap words are dropped until the walk
has ended, so every channel waits for its next frame start, and the host has to
program expected signatures and configuration again. A ``cfg_clk`` reset alone
clears the AXI slave and the ``cfg_clk`` registers and leaves monitoring running. A
``fabric_clk`` reset alone clears the through bus. The exact effect of each reset,
and the rule that no port accepts a transfer while the logic behind it is in reset,
are given in :doc:`interface`.

Sizes and margins
-----------------

Frames and events
~~~~~~~~~~~~~~~~~

An ODU frame is 4 x 3824 = 15,296 bytes, or 478 tap words of 32 bytes. A row
is 3824 bytes and 3824 mod 32 = 16, so each row starts 16 lanes on from the one
before it, and the lane of a channel's frame start fixes where its overhead falls
in every frame. Row 3 starts 7,648 bytes (239 words) after the frame start, in the
frame start lane s, and row 2 in lane s + 16 (mod 32). The levels use columns 1 to
12 of row 3, which straddle two words for s = 21 to 31, and columns 4 to 13 of row
2, which straddle for s = 4 to 12. So a channel gives two or three events per frame,
and for 20 of the 32 start lanes one of its rows (never both) arrives in two parts.
On average that is under 1% of the tap words.

A slice carries up to 200 Gb/s of ODU traffic. ODU0 at 1.244 Gb/s is the smallest
ODU, so 160 ODU0 channels give the most channels and the most events. One channel
brings a 256-bit word every 256 / 1.244 = 205.8 cycles at 1 GHz, so the tap calendar
repeats every 206 cycles.

Event queue
~~~~~~~~~~~

The engine retires one event every two cycles, because every event reads and then
writes single-port SRAMs. The worst case is 160 channels with aligned frames whose
row 3 straddles, with their words in consecutive calendar slots:

* the 160 first parts arrive in cycles 0 to 159 and the 160 second parts one round
  later, in cycles 206 to 365,
* at cycle 365, 320 events have arrived and about 183 have left, so about 137 are
  queued,
* if the calendar spreads the words evenly over the round instead, each round
  brings 160 events and retires 103, and the peak after two rounds is
  2 x (160 - 103) = 114.

The two parts of a row do not meet in the queue. The k-th first part leaves at about
cycle 2k, and its second part arrives at 206 + k, which is later for every k up to
159. Merging parts would therefore buy nothing in the worst case, so each part is
its own event and acts only on the bytes it holds. We take 144 entries, which is the
137 of the worst case plus margin for the events in flight between the extractor
and the queue.

An entry holds flags and bytes per level rather than raw overhead, 96 bits in all.
The 144 entries are 13,824 flops, or about 4,000 um2 at 0.29 um2 for a
``DFFHQNx1_ASAP7_75t_R``, before the entry clock gates and the select of each
entry's input. This is the largest single group of cells in the slice, so the
queue depth drives the slice area.

The queue shifts rather than using read and write pointers. With pointers, the
oldest entry is picked by a 144-way select of every bit, and the first slice
placement spread those select trees over the whole core: 60% of the signal wire
length touched them, and global routing overflowed on M2 and M4 (design review
R16). In the shifting queue each entry loads either the entry above it or the new
event, so the only wires that cross the queue are the new event's 96 bits and the
take signal. The cost is a two-input select in front of every flop and a clock
pulse on every occupied entry at each take.

The arrival stamp is the low nine bits of the slice time when the event leaves the
extractor. An entry waits at most 144 x 2 = 288 cycles, under 2^9 = 512, so the
level engine recovers the full 40-bit time by subtracting the entry's age (the
current low bits minus the stamp, modulo 512) from the current slice time.

The engine has priority over host and snapshot accesses, so they do not delay an
event. Their windows open only while the queue is empty and the engine idle. In the
aligned case above the engine is busy for about 640 cycles from the first event
(320 events of two cycles each), and a host or snapshot access can wait that long.

Bursts beyond the rated envelope still lose events. They are counted, marked in the
channel's snapshot and raised as an interrupt, as listed under Limitations.

Counters and snapshot word
~~~~~~~~~~~~~~~~~~~~~~~~~~

An ODU4 has 856,388 frames a second. A count that cannot saturate within one second
would need 20 bits, and 14 such counters (near end and far end for seven levels)
would need 280 bits, more than one 256-bit snapshot word. An 18-bit counter holds
262,143, which covers 30% of an ODU4's frames (256,916). That is above the
severely-errored-second threshold, so a saturated count no longer changes how the
second is classified. The snapshot word holds 14 x 18 = 252 bits of counters and
four flag bits.

DM half
~~~~~~~

The DM half of ``u_level_state3`` is 64 bits:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - Previous DM bit, one per level
     - 7
   * - Toggle seen since the last capture, one per level
     - 7
   * - Levels that toggled at the stored time
     - 7
   * - Overrun
     - 1
   * - Time valid
     - 1
   * - Slice time of the stored toggle
     - 40
   * - Primed
     - 1

One 40-bit time is kept instead of a short stamp per level. At 1 GHz it wraps after
2^40 ns, about 18 minutes, far longer than any delay measurement. The mask tells the
host which levels the stored time belongs to when several toggle in one event.

Level lanes
~~~~~~~~~~~

No row carries more than four levels (PM and TCM1 to TCM3 in row 3, TCM4 to TCM6
and the PM&TCM byte in row 2), so every event is evaluated in one pass whatever the
lane count. With ``LEVEL_LANES`` = 7 each level has its own evaluator on a fixed
half-word. With 4 the lanes serve row 3 or row 2 through a row select, which saves
three evaluators and adds the select. Both values were synthesized at full size.

.. list-table::
   :header-rows: 1

   * - ``LEVEL_LANES``
     - Organization
     - Slice cells at first synthesis
     - Kept
   * - 7
     - One evaluator per level
     - 48,425
     - yes
   * - 4
     - Lanes serve either row through a row select
     - 47,825
     - no

The first synthesis kept 4, whose count lay nearer the planned 22,000 cells. We
changed to 7 when the slice did not route (design review R17). With the row
select, lanes 0 to 2 read and write both a row 3 and a row 2 macro, which stand
about 90 um apart, so their data crossed the SRAM band, where no horizontal track
is free. With 7 lanes each lane works on one macro and can sit at the top of that
macro's channel. The lane count moves the cell total by about 1%.

The counts above are from the first synthesis, with a queue that had read and
write pointers (``runs/001_slice_synthesis.rst``). The shifting queue adds a select
in front of every entry flop, and the slice now maps to 64,762 cells with 7 lanes
and 64,403 with 4 (``runs/010_slice_routability.rst``). The slice is about three times the planned
22,000 cells because the event queue holds 144 entries of 96 bits in flops, each
with its input select: about 43,000 cells of the total. The block therefore comes
to about 4 x 70,000 placed slice cells plus the top's own 11,400 at synthesis,
some 290,000 instances rather than the 102,000 first estimated.

Slice outline and die
~~~~~~~~~~~~~~~~~~~~~

The slice macros take 2 x 8.36 x 33.6 + 6 x 16.72 x 84.0 = 8,989 um2. The outline
is fixed at RTL freeze, before any routed figure exists, so it is sized from the
first synthesis of the full slice:

* the cell area after scan, repair and the clock tree is taken as 1.2 times the
  synthesized cell area, since these add 8% to 24% on this kit,
* the macros add 8,989 um2, and taps and end caps take about 1% of the core,
* the core area is (1.2 x cells + 8,989) / (0.53 - 0.01),
* the outline is 1.5:1 with its long side on the spine, so for a core area A the
  width is sqrt(1.5 A) and the height sqrt(A / 1.5), rounded up until three SRAM
  pairs, their channels and the register files fit, and snapped to the row grid.

The first synthesis gave 16,503 um2 with macros, about 7,500 um2 of cells, which
made a core of 233.82 x 155.79 um (``runs/002_slice_place.rst``). The shifting
queue added a select to every entry flop, so the outline was sized again from its
synthesis, with the scan flops and a 12% allowance for repair and the clock tree
counted separately (``flow/tcm_slice.toml``): 8,397 um2 of cells without buffers,
1,169 um2 for scan, 1,150 um2 for repair, 8,989 um2 of macros and 400 um2 of taps
make 20,105 um2, and at 53% a core of 37,934 um2. Snapped to 4,418 sites by 589
rows, it is 238.572 x 159.03 um. The slice was at 52.9% after its clock tree and
53.1% after global routing (``runs/010_slice_routability.rst``).

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that introduced the shifting queue and seven lanes
(``32ceb34``), with these outlines:

.. list-table::
   :header-rows: 1

   * - Outline
     - Size (um)
     - Area (um2)
   * - ``tcm_slice`` core
     - 238.572 x 159.030
     - 37,940
   * - ``tcm_slice`` die (core plus 2.16 um on each side)
     - 242.892 x 163.350
     - 39,676
   * - ``tcm_bank`` die
     - 500.364 x 431.190
     - 215,752

The top's die is two slice widths plus the 10.26 um channel and the 2.16 um core
margins, by two slice heights plus the 100.17 um spine.

A later change to the RTL is made only for a reason found in a run report, and is
listed here with that reason. The layout is then built again from synthesis.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Cost
   * - Each through-bus register column resets from its own register
       (``through_west_reset_q``, ``through_middle_reset_q``,
       ``through_east_reset_q``), fed from the fabric synchronizer and placed in
       the column.
     - The routed top's sign-off read setup -59.7 ps at SS on 16 endpoints, from
       the synchronizer's output to through-bus registers. That one net reached
       all 1,920 registers in three columns 250 um apart
       (``runs/014_bank_route_signoff.rst``).
     - Three registers and their three test-mode selects. The through bus enters
       and leaves reset one ``fabric_clk`` cycle later. The minimum reset length
       stays 4 cycles.

Floorplan
---------

The four slices sit in a 2 x 2 array. The north row is mirrored about the x axis, so
every slice has its pin edge facing the spine between the rows. Slice 0 is
south-west, 1 south-east, 2 north-west and 3 north-east. The slices in a row are at
most 12 um apart.

Inside a slice the six ``fakeram_256x128`` macros stand along the edge away from the
spine, flush with the core edge, in three mirrored pairs placed back to back. The
two macros of a pair face each other with their pin edges (M4) across a 44 um
channel. From west to east the pairs are the row 3 levels (``u_level_state0`` and
``u_level_state1``), the expected and running signatures that every level reads,
and the row 2 levels (``u_level_state2`` and ``u_level_state3``).

The macros block M1 to M4, and M5 is the only slice layer above them, so no
horizontal wire can cross a macro. The lower 70 um of each channel therefore has
no rows and carries only the wires from the pins, which climb the channel on M3
and M5. Each macro output drives a buffer at the top of its channel, so that the
net fans out above the macros. All logic stands in the band between the macros
and the spine edge and in the upper 14 um of the channels. The first placements,
which let cells fill the channels, needed tens of thousands of horizontal tracks
across the macros (``runs/010_slice_routability.rst``).

The two register files stand in the north-west corner, against the spine-side
edge. Under the tap pins they split the front end, whose byte parity and byte
select trees then needed horizontal tracks across them.

The spine holds the top's logic and the snapshot macros. The four
``fakeram7_256x256`` macros stand unrotated in two mirrored pairs, one in each
column of slices (0 and 2, 1 and 3), beside that column's tap pin groups. Each
pair's pin edges face a channel that holds that column's snapshot datapath, so no
snapshot bus runs along the spine. The through-bus registers stand in columns at the
west end, the middle and the east end, and the bus runs on M6 over the SRAMs,
leaving room for the grid's straps on that layer. The AXI slave, register file and
interrupt summary sit in the middle under the north-edge AXI pins. Pin edges and
layers are listed in :doc:`integration`.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Signal routing
     - Power
   * - ``tcm_slice``
     - M1 to M5
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6. Signal pins are on M5
       along the spine edge. The abstract blocks M1 to M5, and the top closes M6
       over the slice itself.
   * - ``tcm_bank``, spine
     - M2 to M7
     - Grid on M8 and M9
   * - ``tcm_bank``, over the slices
     - M7 only
     - Grid on M8 and M9

M9 straps land on the slices' M6 supply pins through small via stacks at their
crossings, and the M8 straps run between those pins. An M8 strap lying on top of an
M6 pin would fill the overlap with vias and block every M7 track across it. M7 is
taken only in the columns under the M9 straps, about 15% of its tracks, and the tap
and north-edge pins and their M7 routes keep out of those columns.

Power
-----

Static IR drop is limited to 3% per rail from the feed points to any cell. The drops
of the two levels add, so the limit is split into 0.75% inside a slice and 2.25%
from the block's feed points to the slice pins. The top gets the larger share
because it carries the whole block's current from the feed points down through M9
and M8, while a slice spreads only its own current over short M5 and M6 straps. The
feed points are the top's M9 straps, each taken as an ideal supply along its length,
and :doc:`integration` says what that asks of the chip.

For the IR analysis each ``fakeregfile_128x64`` counts at 3 mW and every other SRAM
at 1 mW. That is 2 x 3 + 6 x 1 = 12 mW of macro power per slice, 4 mW for the
snapshot macros and 52 mW for the block. Cell power comes from the activity of the
testbench's sustained workload run.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Budget
   * - ``core_clk``, ``fabric_clk``
     - 1000 ps, 30 ps setup and 8 ps hold uncertainty
   * - ``cfg_clk``
     - 2000 ps, 60 ps setup and 8 ps hold uncertainty
   * - Between ``core_clk`` and ``cfg_clk``
     - 1000 ps, 80 ps setup and 28 ps hold uncertainty in both directions (the
       ``cfg_clk`` figures plus 20 ps of pin skew)
   * - Sign-off
     - Setup and hold at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) in both modes, 5%
       OCV. Setup is closed at SS.
   * - Context update and level engine (SRAM read to SRAM write)
     - About 680 ps of logic (estimate)
   * - SLVT cells
     - At most 28% of instances per level, LVT open
   * - Per-layer R and C in pre-route estimates
     - Within 5% of extraction, on the routed slice and the top
   * - WNS at placement, CTS and global route, margin included
     - No more than 20 ps more optimistic than sign-off

The context update and the level engine both start at an SRAM output and end at an
SRAM input in the next cycle. The macros' clock-to-output is 218 ps in their typical
view, 240 ps with a 10% derate, and their setup is 50 ps, so
1000 - 30 - 240 - 50 = 680 ps remain for forwarding, the position advance and the
BIP-8 update in the one, and for the level evaluation in the other. The SRAM views
are typical only, so this and every timing figure through a macro is an estimate.

The flow repairs each stage against its own setup and hold margin, which shrinks
from placement to global route as the estimates approach extraction. The margins
are set in ``flow/tech.py`` so that no stage reads more than 20 ps better than
sign-off, and the correlation at each stage is recorded in ``runs/``.

The block's port budgets leave the remainder of the cycle inside. A tap input has
400 ps outside, so about 570 ps, less the register's setup, remain to carry it
from the south pin over the south slice on M7 to the first ``tap_retime`` stage.
The block's port budgets are listed in :doc:`integration`.

Test
----

Scan chains are stitched per level after the clock tree, 8 in each slice and 8 in the
top's own logic, 40 at the block's pins. A chain stays in one clock domain or
crosses through a lockup latch. ``scan_en`` and ``test_mode`` are held by case
analysis in each mode, and ``test_mode`` opens every clock gate and bypasses the
reset synchronizers. The chain map is in :doc:`integration`.

Limitations
-----------

* Bursts of events beyond the rated envelope (160 aligned ODU0 channels) still lose
  events once the queue holds 144. Each loss is counted in the slice, marked in the
  channel's snapshot entry and raised in IRQ_STATUS.
* Under the rated load a host or snapshot access can wait as long as the engine is
  busy, about 640 ``core_clk`` cycles.
* A core reset clears the expected signatures and configuration, which the host has
  to write again.
* Errored-block counters saturate at 262,143 within a second.
* The slice time wraps after about 18 minutes, so a DM time is meaningful only as a
  difference between two nearby captures.
* The SRAM views are typical only, and timing through a macro is an estimate.
