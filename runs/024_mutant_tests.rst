Tests for the mutant survivors
==============================

``signoff run signoff/tcm_bank.toml --only bench,mutants -j 4`` and the same on
``signoff/tcm_slice.toml``, first at ``594aa60`` and then at ``313d66d``, which
adds three tests. The new tests did not move the draw at either level.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Level, no.
     - Mutant
     - Outcome
   * - top 90 (control)
     - Enable of slice 3's snapshot write gate in the second engine stuck at 1
     - Caught by ``reset_min``.
   * - slice 6
     - Entry 20's queue clock gate with its test enable stuck at 0
     - Caught by ``test_mode``.
   * - slice 27
     - TCM1 lane, far-end count: the group 0 term of the bit 12 carry stuck at 1
     - Caught by the slice bench's new ``far_count`` run.
   * - top 14
     - Read enable of slice 0's even context register file stuck at 1
     - Changes no output (see below).
   * - top 30
     - Bit 19 of slice 2's dropped-event count stuck at 0 on ``host_rdata``
     - Needs 524,288 dropped events, out of reach of a short run (see below).

**Snapshot entries after a core reset.** The write data register of each
snapshot SRAM is cleared by reset and loads only on a slice's answer, so the
clearing walk writes zeros. With its gate stuck open it loads the slice's
answer with bit 252 set in every cycle, and the walk writes the valid bit into
every entry of slice 3. The interface says a core reset clears every snapshot
entry and that bit 252 is written by a completed move. After each core reset of
``reset_min`` the bench now reads words 0 and 7 of the trial channel's entry in
all four slices and expects zero, also where the trial moved a second before
the reset. With the mutant::

    BENCH FAIL reset_min: read of 47adc: 10000000, expected 00000000 under mask ffffffff

**One edge without a take in test mode.** The specification says that
``test_mode`` opens every clock gate, that each queue entry is a clock-gated flop
bank, and that an entry loads either the entry above it or the new event. So at
an edge with the gates open and no take, every waiting event moves one entry
down and the oldest is overwritten, but none is repeated. ``test_mode`` now sends
one frame on each of 64 channels of slice 0 with TCM4 monitored, with the row 2
words of all channels back to back, so the queue holds over 30 events. Eight
cycles after the last word has entered, ``test_mode`` is high for two edges, one
of which has no take because the engine takes on every other edge. Every
channel's far-end TCM4 count must then be 0 or 1, with one to two events lost
(the oldest waiting one, and the one the engine was evaluating, whose head
register the open gate also reloads). The RTL loses 1 of 64. With entry 20's
gate shut the event in entry 20 stays and is also copied into entry 19::

    BENCH FAIL test_mode: channel 181: far-end TCM4 count 2 after one error, so an event was repeated

**A long count.** A far-end count rises by at most one a frame, and the host
cannot write level state, so the mutant needs 4,033 frames on one channel. A
frame cut just after row 3's overhead takes 240 words, which is 968,000 cycles.
The top's bench runs at about 14,000 cycles a second, and the slice bench at
about 80,000, so the new run ``far_count`` is in the slice bench (12 s on the
RTL, 25 s on the command's model with the mutants built in, whose limit is
135 s). Its last step goes from 4,032, where bits 6 to 11 are full and bits 0
to 5 empty. Note that the mutant flips bit 12 again at every later step, so a
count that stops an even number of steps past 4,032 reads right. On a copy of
``level_lane`` with the change, a first version with 4,040 frames passed for
that reason. With 4,033::

    BENCH FAIL far_count: host read of 1902: 7f040000, expected 3f040000 under mask ffffffff

Survivors left
--------------

**Top 14 changes no output.** The even bank's read enable is
``word_valid & ~clear & ~word_channel[0]``. Its read data reaches only
``current`` in the update stage, through ``select_even``. The update writes the
context back, selects forwarding for the next word and makes a position valid
only when ``update_valid`` is set, which is ``word_valid & ~clear`` of the cycle
before, and ``select_even`` then means that the channel was even. So every cycle
whose result is kept follows a read with the enable high, as written. The
extra reads only change the register file's output in cycles whose update is
discarded: no write-back, no forwarding (``select_forward`` needs a write), and
no valid position, so the extractor forms no event. A read does not touch the
array. The command sets aside such mutants as reads that no output uses, but it
did not do so for this one at the top.

**Top 30 needs half a million drops.** The drop count is read-only (a host
write answers with an error), has no preset or test path in the interface, and
only a core reset clears it. It rises by one for each dropped event, and an
event comes only from a word that carries row 2 or row 3 overhead. A channel's
frame start realigns it at once, but row 2 is still 119 words after it, so even
frames cut after row 2 give at most two events per 121 words. 524,288 drops
therefore take more than 31 million cycles of one tap, or about 40 minutes of
the top's bench, and more, because the engine takes one event every two cycles
and only aligned bursts fill the queue. The bar allows for such survivors.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - All
     - Control
     - Top's bench alone (release)
     - Bench check
     - Mutant check
   * - tcm_bank
     - ``594aa60``
     - 28 of 30
     - 19 of 20
     - same
     - 67 s
     - 1,012 s
   * - tcm_bank
     - ``313d66d``
     - 28 of 30
     - 20 of 20
     - same
     - 77 s
     - 1,118 s
   * - tcm_slice
     - ``594aa60``
     - 28 of 30
     - 20 of 20 (1 proved equivalent)
     - 26 of 30 (86.7%)
     - 78 s
     - 865 s
   * - tcm_slice
     - ``313d66d``
     - 30 of 30
     - 20 of 20 (1 proved equivalent)
     - 27 of 30 (90.0%)
     - 123 s
     - 944 s

All ten runs of the top's bench and all three of the slice bench pass.
``reset_min`` grew from 28,000 to 32,000 core cycles and ``test_mode`` from 7,800
to 17,800, about 1 s together. The machine was shared during the second pair
(load average 6 to 7), and the command printed that the top's runs took 46 s
in all, over its 40 s. Run one after the other on the same machine straight
afterwards, the ten runs took 41.3 s with the old bench and 37.9 s with the new
one, so the load decides that figure.

Coverage was not run. Nor was gate-level simulation, since this build has no
netlists.
