Slice mutants as a release counts them
======================================

``signoff run signoff/tcm_slice.toml --only mutants -j 4`` at commit ``0663520``
and again at ``85d349c``, then ``--only lock,design,bench,coverage`` and
``--only mutants`` on ``signoff/tcm_bank.toml`` at ``85d349c``.

The slice's design file names the top's bench (``tcm_bank_tb``, with the slice
as ``dut.u_slice0``) as its own. The slice bench ``tb/tcm_slice_tb.sv`` is an
``[[extra_bench]]``, which counts for the mutant and coverage checks but not at
a release. The command prints the release figure as a note, and at ``0663520``
it stood below the bar::

    PASS  mutants      2 of 2 items passed, 958 s
            note: all: 76.7% by the design's own bench alone, which is what binds at a release
            note: control: 100.0% by the design's own bench alone, which is what binds at a release

Survivors
---------

Seven of the 30 mutants drawn over all modules got through the top's bench.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - No.
     - Mutant
     - Why the top's bench missed it
   * - 4
     - ``host_access``: ``!clearing`` stuck at 1 in ``accepted``
     - The top never passes a request to a slice that is clearing (see below).
       The slice bench's ``clearing`` run catches it.
   * - 6
     - ``event_queue``: entry 20's clock gate with its test enable stuck at 0
     - Shows only with ``test_mode`` or ``scan_en`` high, and no run used them
       with traffic.
   * - 11
     - ``tcm_slice``: ``test_mode`` stuck at 0 in ``test_mode || scan_en``
     - As above: the slice's gates stay shut in test mode.
   * - 23
     - ``overhead_extract``: ``event_valid`` loses its reset
     - Shows only after a slice reset of one edge (see below).
   * - 27
     - TCM1 lane, far-end count: the group 0 term of the bit 12 carry stuck at 1
     - Needs 4,033 far-end errors on one TCM1 counter between clears.
   * - 28
     - ``bip_fold``: bit 3 of the prefix parity over lanes 0 to 21 inverted
     - Cancels in every whole frame (see below).
   * - 29
     - TCM5 lane, near-end count: bit 10 inverted in the bit 11 carry
     - Needs 1,024 near-end errors on one TCM5 counter. The slice bench's
       ``realign`` run (1,100 frames) catches it.

Causes and fixes
----------------

**Short frames.** Mutant 28 flips the parity of lanes 0 to 21, which a word uses
where a row edge falls on lane 22. A start lane of 6, 8, 22 or 24 puts such an
edge in two rows of every frame, so in whole frames the two flips cancel in the
frame's BIP-8 and no count moves. The new run ``short_frames`` sends 12 frames
of 121 words with start lane 6 on every tap, one channel each. Each frame start
realigns the channel just after row 2, so only row 2's edge at lane 22 is left.
TCM4 gets the right BIP-8, TCM5 a wrong one every frame, TCM6 a wrong one in odd
frames and TCM5 a random BEI. The bench keeps its own BIP-8 of each frame and
checks the level state after frames 5 and 12, the running signatures, the
defects, and the snapshot entry and cleared counts after one second. With the
mutant, TCM4's near-end count reads 3 at frame 5::

    BENCH FAIL short_frames: read of 24260: 00000003, expected 00000000 under mask ffffffff

**A reset of one edge.** From the second reset edge on, ``position_valid`` is
already low, so a lost reset on ``event_valid`` shows only when the slice's reset
lasts exactly one edge. Through the synchroniser a reset lasts at least the
specified 16 cycles. In test mode the pin reaches every register directly, so a
one-edge pulse on ``core_rst_n`` is a one-edge reset of every slice. The
minimum length covers the synchroniser stages and the handshake with the
``cfg_clk`` side, and the run holds ``cfg_rst_n`` low meanwhile, so no request
can cross. The ``through`` run already pulses ``fabric_rst_n`` for one to four
edges in test mode on the same grounds. With the mutant, an event formed just
before the pulse enters the queue after it, and the engine's read and write then
take the memories from the walk for two cycles, so channels 2 and 3 keep their old
words. The new run ``test_mode`` writes the expected words of channels 0 to 7,
sends a frame, pulses the reset at each of the eight cycles in which the two
row 2 words are inside the block, and after each walk reads every one of those
words back as zero::

    BENCH FAIL test_mode: read of 20020: 36ed716b, expected 00000000 under mask ffffffff

**Open clock gates.** Queue entries are clock-gated flop banks, so with
``test_mode`` high they load on every edge and an event is overwritten before the
engine takes it. The same run sends six frames with far-end errors on TCM5 once
in functional mode, where every error must be counted, and once in test mode
with ``scan_en`` low, where the count must not reach the number sent. On the RTL
it reads 5 of 5 and then 0 of 5. This is an indirect check: the specification
says only that the gates open, not what the slice does with traffic in test
mode, so the run can show that the gates opened but not which of them did.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level, commit
     - All benches
     - Top's bench alone (release)
     - Control
     - Time, 4 threads
   * - tcm_slice, ``0663520``
     - 26 of 30
     - 23 of 30 (76.7%)
     - 20 of 20
     - 958 s
   * - tcm_slice, ``85d349c``
     - 28 of 30
     - 26 of 30 (86.7%)
     - 20 of 20
     - 982 s
   * - tcm_bank, ``85d349c``
     - 28 of 30
     - 28 of 30
     - 19 of 20
     - 1,167 s

The top keeps its three survivors of before: the even context register file's
read enable stuck at 1, bit 19 of slice 2's dropped-event count stuck at 0, and
the enable of slice 3's snapshot write gate in the second engine stuck at 1. The
command tries the shortest runs first, and ``short_frames`` is now the run that
catches 17 of the top's 47 caught mutants.

All ten runs of the top's bench pass. Coverage on the top is 99.24% of lines (787
of 793) and 98.62% of branches (358 of 363).

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Time (s)
   * - ``short_frames``
     - 5,165
     - 0.42
   * - ``test_mode``
     - 7,835
     - 0.67
   * - all ten
     - 452,538
     - 40.5

The machine was shared during these runs, and the eight older runs took 34.3 s
earlier the same day against 39.4 s here. The command's note that all runs
together exceed 40 s is back. The ``envelope`` run is 44% of the total.

What is left
------------

* Mutant 4 cannot be caught through the top. The bridge passes a request only
  when STATUS.core_ready is 1, which is registered from every slice's
  ``host_clearing`` being low, and every slice and the bridge leave reset on the
  same edge, in test mode as well. ``host_req`` is therefore never high while
  ``host_clearing`` is.
* Mutant 6 shows only when a clock gate's test pin rises. With traffic in test
  mode every entry of the queue loads on every edge, with or without it, and the
  specification gives no result to compare against. The command sets aside a
  mutant that shows only when a clock gate's test pin rises, where
  ``[[inserted]]`` holds that input at 0 as it does here, but its analysis may
  not finish on a design of this size, and this one stayed a survivor.
* Mutants 27 and 29 need 4,033 far-end errors on TCM1 and 1,024 near-end errors
  on TCM5. A level's counter rises by at most one a frame from zero after a
  clear, and the host cannot write level state. A frame realigned at row 3 takes
  240 words and one at row 2 takes 120, so that is about 968,000 and 123,000
  cycles of one tap, or 80 s and 10 s at the RTL bench's 12,000 cycles a second.
  Neither fits a bench already at 40 s, which gate-level simulation runs eight
  times. The lane bench that CI runs (``tb/level_lane_tb.sv``) fails on a
  scratch copy of ``level_lane`` with either change, because it counts through
  every value to saturation.

Gate-level simulation of the new runs was not run, since this tree has no
netlists. Nor was a ``--release`` run, which would fail on every open item.
