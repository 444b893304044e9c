Interface of tcm_bank
=====================

This document gives everything that is visible at the pins of ``tcm_bank`` and of
its partition ``tcm_slice``: the ports, the transfer rules, the register and memory
map, the layout of every word the host can read, and the result wherever two
requests meet on one address or resource. The testbench and the reference model
are written from it. Frame positions use the numbering of ITU-T G.709 (rows 1 to 4,
columns 1 to 3824, bit 1 of a byte is its most significant bit).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - 1.0 GHz. Taps, slices, snapshot engine, interrupt causes.
   * - ``cfg_clk``
     - in
     - 500 MHz, the chip's divide-by-two of ``core_clk``. Its rising edges coincide
       with every other rising edge of ``core_clk`` at the pins. AXI4-Lite and
       the register file.
   * - ``fabric_clk``
     - in
     - 1.0 GHz, asynchronous to the other two. Clocks only the through bus.
   * - ``core_rst_n``
     - in
     - Active low, synchronised inside. Minimum length 16 ``core_clk`` cycles.
   * - ``cfg_rst_n``
     - in
     - Active low, synchronised inside. Minimum length 8 ``cfg_clk`` cycles.
   * - ``fabric_rst_n``
     - in
     - Active low, synchronised inside. Minimum length 4 ``fabric_clk`` cycles.

All clocks run during reset. Each reset is taken through a two-stage synchroniser
in its own domain, for assertion and release alike, and all logic behind it uses a
synchronous reset. Take E0 as the first edge of a domain's clock that samples its
reset pin low and R0 as the first that samples it high. The ``cfg_clk`` logic is
in reset from edge E0+2 and runs normally from edge R0+2. The ``core_clk`` logic,
top and slices alike, takes one more registered stage on its way to the slices, and
the ``fabric_clk`` logic one more on its way to each through-bus register column,
so both are in reset from E0+3 and run from R0+3.
While a domain is in reset every ready or valid output that it drives is low (``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
``axi_rvalid`` and ``irq`` for ``cfg_clk``), and ``through_out`` is all zeros for
``fabric_clk``. The outputs follow the logic, so they drop after edge E0+2 on
``cfg_clk`` and after edge E0+3 on ``fabric_clk``.

What each reset does alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Clears every context, level state, signature, configuration word and
       snapshot entry, the drop counts, the slices' DM holding registers and the
       slice time. After release each slice and the snapshot engine walk all
       addresses of their memories to clear them (256 cycles). Tap words that
       arrive during the reset or the walk are dropped, so every channel starts
       unmonitored and waits for its next frame start. Tap words sampled at the
       ``tapN_`` pins from edge R0+257 on are taken.
       STATUS.core_ready is 0 until every walk has ended. An AXI access that needs
       the core domain (a slice window or a snapshot) while it is in reset or
       walking completes with SLVERR, and so does an access that was waiting for the
       core domain when the reset began. The snapshot holding register is
       cleared. A ``second_tick`` during the reset itself is lost without a
       cause; one during the walk raises cause 13. The ``cfg_clk`` registers
       (IRQ_STATUS, IRQ_MASK, SECOND_COUNT) keep their values.
   * - ``cfg_rst_n``
     - Clears the AXI slave, IRQ_STATUS, IRQ_MASK and SECOND_COUNT. An access
       in flight is abandoned without a response. ``cfg_rst_n`` is the AXI4-Lite
       interface's ARESETn, so the master must be reset with it. Core-domain work
       already started finishes, and its answer is discarded. The first
       core-domain access after it can also wait for the abandoned one to
       finish. Causes raised during the reset are lost, and a second moved
       during it is not counted in SECOND_COUNT. Monitoring is not disturbed.
   * - ``fabric_rst_n``
     - Clears the three through-bus register stages.

No request crosses between ``cfg_clk`` and ``core_clk`` while either domain is in
reset: both ends of every handshake are held cleared until both domains are out of
reset, so a reset of one domain alone never causes or repeats an access.

Tap inputs
----------

Four identical groups, ``tapN_`` for N = 0 to 3, each feeding slice N. All are
sampled on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``tapN_valid``
     - 1
     - A word is present. There is no back-pressure.
   * - ``tapN_channel``
     - 8
     - Channel of the word, 0 to 255.
   * - ``tapN_data``
     - 256
     - 32 bytes. Byte lane l is ``tapN_data[8l+7:8l]``, lane 0 first in
       transmission order.
   * - ``tapN_sof``
     - 1
     - The word holds the first byte of a frame (row 1, column 1).
   * - ``tapN_sof_lane``
     - 5
     - Lane of that first byte when ``tapN_sof`` is 1. Lanes below it belong to the
       channel's previous frame.

A channel's words arrive in order. A frame is 15,296 bytes, exactly 478 words, so
the first byte of every frame of one channel falls in the same lane.

Through bus
-----------

``through_in[639:0]`` is registered on ``fabric_clk`` at the west edge, again at
the middle of the block, and again at the east edge, whose register drives
``through_out[639:0]``. The value on ``through_in`` at rising edge k appears on
``through_out`` after rising edge k+2 and before edge k+3, so the latency is three
``fabric_clk`` cycles pin to pin counting the output's budget. The bus is not
otherwise touched.

AXI4-Lite slave
---------------

``axi_awaddr[18:0]``, ``axi_awvalid``, ``axi_awready``, ``axi_wdata[31:0]``,
``axi_wstrb[3:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_bresp[1:0]``,
``axi_bvalid``, ``axi_bready``, ``axi_araddr[18:0]``, ``axi_arvalid``,
``axi_arready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_rvalid``,
``axi_rready``, all on ``cfg_clk``. Protection signals are not used.

The slave handles one access at a time. A write is taken when both the address and
the data are valid, and ``axi_awready`` and ``axi_wready`` are raised together for
one cycle. The slave chooses at an edge at which it is idle. A write whose address
and data are both valid then goes ahead of a valid read, and the chosen access is
taken at the next edge. Address bits [1:0] are ignored. Byte lanes whose
``axi_wstrb`` bit is 0 keep their old value, in registers and in memory words
alike. A read or write of an unmapped address, a write to a read-only address and
any access that the core domain cannot serve completes with SLVERR (2'b10) and
read data 0; all else completes with OKAY. A register access completes within 4
``cfg_clk`` cycles of the handshake; an access to a slice or a snapshot holds the
response until the core domain answers. Because the level engine has priority over
host accesses, that takes at most 700 ``core_clk`` cycles under the rated event
load, whose 320 events keep the engine busy for about 640 cycles before the access
and the crossing.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte address
     - Region
   * - ``0x00000`` - ``0x000FF``
     - Block registers
   * - ``0x20000 + 0x8000*s``
     - Window of slice s (s = 0 to 3), 32 KiB each
   * - ``0x40000 + 0x2000*s``
     - Snapshots of slice s, 8 KiB each

Everything else is unmapped.

Block registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x54434D42
     - Block identifier.
   * - 0x004
     - STATUS
     - RO
     - 0
     - [0] core_ready: the core domain is out of reset and every walk has ended.
       [1] second_busy: the snapshot engine is moving a second.
       [2] snapshot_valid: a second has been moved since the core reset.
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - 0
     - [3:0] event dropped in slice s. [7:4] defect changed in slice s.
       [11:8] DM time stored in slice s. [12] second moved. [13] second tick
       missed (the engine was busy or the core domain not ready).
   * - 0x014
     - IRQ_MASK
     - RW
     - 0
     - Same bits; 1 enables the cause onto ``irq``.
   * - 0x018
     - SECOND_COUNT
     - RO
     - 0
     - Seconds moved since the ``cfg_clk`` reset, wrapping at 2^32.

Offsets in this range that name no register are unmapped. Bits that the table
does not name read 0, and writes to them are ignored.

``irq`` is high while any unmasked IRQ_STATUS bit is set. It is registered from
IRQ_STATUS and IRQ_MASK, so it follows them one ``cfg_clk`` cycle later. A cause
reaches IRQ_STATUS at most 8 ``core_clk`` cycles after the event that raised it.
Where a cause and a write of 1 to clear it meet in one cycle, the cause wins and
the bit stays set. Every pulse of a cause sets its bit, however close it follows
the previous one or a clear.

Slice window
~~~~~~~~~~~~

Offsets within the 32 KiB window of one slice; ``ch`` is the channel, 0 to 255.

.. list-table::
   :header-rows: 1

   * - Offset
     - Contents
     - Access
   * - ``0x0000 + 16*ch + 4*w``
     - Expected signatures and configuration, word w (0 to 3) of the 128-bit entry
     - RW
   * - ``0x1000 + 16*ch + 4*w``
     - Running signatures and dTIM state, word w of the 128-bit entry
     - RO
   * - ``0x2000 + 8*ch + 4*w``
     - Defects, word w (0 or 1)
     - RO
   * - ``0x2800 + 8*ch + 4*w``
     - DM capture: w = 0 reads and clears, w = 1 returns the captured upper word
     - RO
   * - ``0x3000``
     - Dropped events of the slice, saturating at 2^32-1
     - RO
   * - ``0x4000 + 64*ch + 16*m + 4*w``
     - Level state m (0 to 3), word w of the 128-bit entry
     - RO

Word w of a 128-bit entry holds bits [32w+31:32w]. A write to an expected entry
changes the bytes that ``axi_wstrb`` selects and keeps the rest of the 128 bits.

Reading DM word 0 returns bits [31:0] of the channel's DM half, copies bits
[63:32] into a holding register of the slice, and clears the toggle-seen bits, the
mask, the overrun bit and the time-valid bit, all in one access. DM word 1 returns
that holding register, whichever channel it was taken from. The engine and this
read are ordered: a toggle is either in the value read or remains after it.

Snapshots
~~~~~~~~~

``0x40000 + 0x2000*s + 32*ch + 4*w``, w = 0 to 7, read-only. Reading word 0 reads
the 256-bit entry of channel ch of slice s into the block's snapshot holding
register and returns bits [31:0]. Words 1 to 7 return bits [32w+31:32w] of the
holding register, whichever entry was last loaded. A read of word 0 and the
snapshot engine's write of the same entry are ordered: the word-0 read returns
the whole old entry or the whole new one.

Memory words
------------

Levels are numbered L = 0 (PM) and L = 1 to 6 (TCM1 to TCM6).

Expected and configuration entry (128 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[16L+15:16L]``
     - Expected SAPI/DAPI signature of level L
   * - ``[112+L]``
     - Level L monitored
   * - ``[119+L]``
     - dTIM enabled for level L
   * - ``[127:126]``
     - Zero; writes to them are ignored

Running signature entry (128 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[16L+15:16L]``
     - Running signature of level L
   * - ``[113+2L:112+2L]``
     - dTIM state of level L, 0 to 3; dTIM is declared at 3
   * - ``[127:126]``
     - Zero

Level state entries: four 128-bit words, two 64-bit halves each.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits [63:0]
     - Bits [127:64]
   * - 0
     - PM
     - TCM1
   * - 1
     - TCM2
     - TCM3
   * - 2
     - TCM4
     - TCM5
   * - 3
     - TCM6
     - DM half

A level half:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[17:0]``
     - Near-end errored blocks, saturating at 262,143
   * - ``[35:18]``
     - Far-end errored blocks, saturating at 262,143
   * - ``[38:36]``
     - STAT last received
   * - ``[40:39]``
     - STAT repeat count
   * - ``[43:41]``
     - STAT accepted
   * - ``[44]``
     - STAT accepted is known
   * - ``[45]``
     - BDI last received
   * - ``[48:46]``
     - BDI repeat count
   * - ``[49]``
     - BDI accepted
   * - ``[50]``
     - BIAE last received
   * - ``[52:51]``
     - BIAE repeat count
   * - ``[53]``
     - BIAE accepted
   * - ``[63:54]``
     - Zero

The DM half:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[6:0]``
     - Previous DM bit of level L at bit L
   * - ``[13:7]``
     - Toggle seen since the last DM capture, level L at bit 7+L
   * - ``[20:14]``
     - Levels that toggled at the stored time, level L at bit 14+L
   * - ``[21]``
     - Overrun: a toggle came after the time was stored
   * - ``[22]``
     - Time valid
   * - ``[62:23]``
     - Slice time of the stored toggle
   * - ``[63]``
     - Primed: a PM&TCM byte has been seen since the last clear

Defect words. Level L has seven bits at ``[8L+6:8L]`` of a 64-bit vector; word 0 is
bits [31:0] (PM, TCM1 to TCM3) and word 1 bits [63:32] (TCM4 to TCM6).

.. list-table::
   :header-rows: 1

   * - Bit
     - Defect
     - Condition, with level L monitored
   * - 0
     - dAIS
     - STAT accepted is known and equals 111
   * - 1
     - dOCI
     - STAT accepted is known and equals 110
   * - 2
     - dLCK
     - STAT accepted is known and equals 101
   * - 3
     - dLTC
     - L is a TCM and STAT accepted is known and equals 000
   * - 4
     - dBDI
     - BDI accepted
   * - 5
     - dBIAE
     - L is a TCM and BIAE accepted
   * - 6
     - dTIM
     - dTIM state is 3

All defect bits of a level that is not monitored read 0.

Snapshot entry (256 bits): level L's near-end count at ``[36L+17:36L]`` and
far-end count at ``[36L+35:36L+18]`` for L = 0 to 6, then ``[252]`` valid (written
by a completed move), ``[253]`` an event of this channel was dropped during the
second, ``[254]`` one of the 14 counters is saturated, ``[255]`` zero.

Monitoring
----------

Position and frames
~~~~~~~~~~~~~~~~~~~

A channel is started by its first word with ``tapN_sof`` after the core reset;
its earlier words are ignored. A word with ``tapN_sof`` and lane s puts lane s at
row 1, column 1. A word without it continues 32 bytes on from the channel's
previous word, and after row 4, column 3824 the position continues at row 1,
column 1 of the next frame. Frame 1 of a channel starts at its first frame start.
A frame start always ends the channel's previous frame at lane s: the bytes below
lane s count towards that frame's BIP-8, whatever position the channel had
reached. They give no row event, and the position does not wrap among them. A
frame start that comes early or late thus realigns the channel at once.

BIP-8
~~~~~

The BIP-8 of a frame is the even parity, bit by bit, of all bytes of columns 15
to 3824 of its four rows (the byte-wise XOR). The received BIP-8 byte of every
level in frame i is compared with the BIP-8 computed over frame i-2, from frame 3
of the channel on. A difference in any bit is one near-end errored block.

Overhead bytes
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Row
     - TTI
     - BIP-8
     - BEI/BIAE, BDI, STAT
   * - PM
     - 3
     - 10
     - 11
     - 12
   * - TCM1
     - 3
     - 7
     - 8
     - 9
   * - TCM2
     - 3
     - 4
     - 5
     - 6
   * - TCM3
     - 3
     - 1
     - 2
     - 3
   * - TCM4
     - 2
     - 11
     - 12
     - 13
   * - TCM5
     - 2
     - 8
     - 9
     - 10
   * - TCM6
     - 2
     - 5
     - 6
     - 7

The PM&TCM byte is row 2, column 4, and MFAS is row 1, column 7. In the third byte
of a level, bits 1 to 4 (``[7:4]``) are BEI/BIAE, bit 5 (``[3]``) BDI and bits 6
to 8 (``[2:0]``) STAT. In the PM&TCM byte, bit 1 (``[7]``) is TCM1's DM bit down to
bit 6 (``[2]``) for TCM6, bit 7 (``[1]``) is PM's and bit 8 is not used.

Every word of a started channel that carries one of these row 2 or row 3 bytes
gives one row event, which holds the bytes it carries. A row whose bytes straddle
two words gives two events, each acting only on the bytes it holds. The counters,
filters, signature and dTIM state of a level that is not monitored are not
updated, and its DM bit never counts as toggled.

Per level and frame
~~~~~~~~~~~~~~~~~~~

* BIP-8 byte, from frame 3 on: a mismatch adds one to the near-end count.
* Third byte: a BEI of 1 to 8 adds one to the far-end count. For a TCM, BEI 1011
  is BIAE and counts nothing. STAT, BDI and (TCM only) BIAE each pass through a
  persistency filter: a value received in the same way as the last one adds one to
  the repeat count, another value restarts it at 0 and becomes the last received.
  A value is accepted once received 3 times in a row (STAT, BIAE) or 5 times (BDI),
  and the repeat count then stays at 2 (STAT, BIAE) or 4 (BDI). Accepted STAT
  becomes known at its first acceptance. A cleared filter holds 0 as last received
  with a repeat count of 0, which counts as one reception of 0, so a STAT of 000
  straight after a clear is accepted at its second reception.
* TTI byte: with MFAS[5:0] = k, bytes k = 0 to 31 are SAPI and DAPI. At k = 0 the
  running signature restarts from 0xFFFF; each byte of k = 0 to 31 updates it as
  CRC-16 with polynomial 0x1021, most significant bit first, with no reflection
  and no final XOR (the check value of "123456789" is 0x29B1). After byte 31 the
  signature is compared with the expected one if dTIM is enabled: a mismatch
  raises the dTIM state by one up to 3, a match returns it to 0. With dTIM
  disabled the compare after byte 31 returns the state to 0.
* PM&TCM byte: the first one after a clear only primes the previous DM bits. Each
  later one compares each monitored level's DM bit with its previous value; the
  levels that differ have toggled. Toggles set their toggle-seen bits. If the time
  is not valid, the slice time of the event is stored with the mask of the levels
  that toggled and the time becomes valid; otherwise the overrun bit is set.
  Every PM&TCM byte stores all seven DM bits as the previous ones, monitored or
  not.

The slice time counts ``core_clk`` cycles. A word that the slice samples at its tap
pins at edge R+k, where R is the first edge that samples its ``core_rst_n`` high,
has slice time k. On the block's ``tapN_`` pins that word was sampled at edge
R0+1+k. The time stored for a toggle is the slice time of the cycle in which its
word was on the slice's tap pins, which is two cycles after it was on the block's
``tapN_`` pins.

Event queue and level engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Events enter a queue of 144 entries a fixed number of cycles after their word.
The level engine takes the oldest entry in any cycle in which the queue is not
empty and it did not take one in the cycle before, so it serves one event every
two cycles. An event that arrives while the queue holds 144 events, with none
leaving in that cycle, is dropped: the slice's drop count rises by one, the
channel's next snapshot entry has bit 253 set, and IRQ_STATUS gets the slice's
drop cause.

Host accesses, DM captures and snapshot reads use the memories only in cycles that
the engine leaves free, and each completes as one read and one write with no
engine access between them. So every error of a channel lands in exactly one
second's snapshot, and an event and a host access to the same channel take effect
in the order in which they reach the memories. A host access and a snapshot read
of the same channel take effect in either order, each whole.

Rated envelope: 160 ODU0 channels (one word each every 206 cycles) with aligned
frames, whatever the order of the calendar, lose no event; this includes rows that
straddle two words. Bursts beyond that are absorbed until the queue is full, and
then dropped as above.

Snapshot engine
~~~~~~~~~~~~~~~

``second_tick`` is a one-cycle pulse on ``core_clk``. If the engine is idle and
STATUS.core_ready is 1, it walks channels 0 to 255 of all four slices: it reads and
clears each channel's 14 counters and its dropped flag through the slice's
snapshot port and writes the entry with bit 252 set. When all four slices are
done it raises IRQ cause 12 and SECOND_COUNT counts up by one. A tick that finds
the engine busy or the core domain not ready is ignored and raises cause 13.
A walk takes at least 1,024 ``core_clk`` cycles, four for each channel, and longer
while a slice's level engine is busy.
Counters that saturate stay at 262,143 until moved.

The slice partition
-------------------

``tcm_slice`` is hardened once and placed four times. All its ports are on
``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Clock
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset from the top, already synchronised; held low for at
       least 16 cycles
   * - ``tap_valid``, ``tap_channel``, ``tap_data``, ``tap_sof``, ``tap_sof_lane``
     - in
     - 1, 8, 256, 1, 5
     - As the block's ``tapN_`` ports, two cycles later
   * - ``host_req``
     - in
     - 1
     - One-cycle request; at most one outstanding
   * - ``host_write``
     - in
     - 1
     - Write when 1
   * - ``host_addr``
     - in
     - 13
     - Word address within the slice window (byte offset bits [14:2])
   * - ``host_wdata``, ``host_wstrb``
     - in
     - 32, 4
     - Write data and byte strobes
   * - ``host_ack``
     - out
     - 1
     - One-cycle answer
   * - ``host_rdata``, ``host_error``
     - out
     - 32, 1
     - Valid with ``host_ack``; error for a write to a read-only word or an unmapped offset
   * - ``host_clearing``
     - out
     - 1
     - High during reset and the clearing walk. It goes low after the 256th edge
       that samples ``core_rst_n`` high, and tap words are taken from the next edge.
   * - ``snap_req``, ``snap_channel``
     - in
     - 1, 8
     - One-cycle read-and-clear request; at most one outstanding
   * - ``snap_ack``, ``snap_rdata``
     - out
     - 1, 256
     - Answer: the snapshot entry with bit 252 zero
   * - ``alarm_drop``, ``alarm_defect``, ``alarm_dm``
     - out
     - 1 each
     - One-cycle pulses: an event dropped; an event changed a defect bit; a DM time was stored
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Scan chains, stitched after the clock tree
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - Scan shift enable, test mode

Requests made while ``host_clearing`` is high are not answered; the top answers
them with SLVERR itself.

Scan and test
-------------

``scan_in[39:0]`` and ``scan_out[39:0]`` carry 40 chains: 0 to 7 in the top's own
logic, 8 + 8s to 15 + 8s in slice s. ``scan_en`` shifts every chain. ``test_mode``
opens every clock gate and bypasses the reset synchronisers and the registered
copies behind them, so the reset pins reach the registers directly during test.
