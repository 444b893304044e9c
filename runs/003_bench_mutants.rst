Testbench and first mutant run
==============================

``signoff run signoff/tcm_bank.toml --only lock,design,bench`` and then
``--only lock,design,mutants -j 6``, at commit ``1c54163``.

All eight runs of the testbench pass on the RTL in 15 s of simulation
(``bench_tap_gbps=1024``); the slice's configuration, which tests it where it
stands in the top, passes the same runs.

The mutant check took 650 s and caught 22 of the 30 faults drawn over all
modules (73%, the bar is 85%); the 20 drawn in control logic passed their bar.
The survivors, and what they show:

.. list-table::
   :header-rows: 1

   * - Fault
     - What the testbench misses
   * - event_queue entry 116 bit 25, entry 139 bit 40 stuck; entry 107's gate stuck open
     - The envelope run fills the queue past 140 entries but checks only drop
       counts, so the content of deep entries is never compared
   * - snapshot_port's dropped-flag clear inverted, or its constant inverted
     - Bit 253 is not checked over two seconds on every slice
   * - level_lane's BIAE repeat count saturating value
     - Repeat counts past acceptance are not checked
   * - fabric reset bypass in test mode
     - No run uses ``test_mode``
   * - context read enable stuck on; second_engine's SRAM enable and write gate stuck on
     - Only change what an idle RAM or register sees; no defined behaviour shows them

Fix, in the testbench and the model only: the envelope run gives every burst
word varied overhead and compares the level state and running signatures of all
704 burst channels, then bit 253 of every snapshot entry over two consecutive
seconds; the model stops masking repeat counts past acceptance; the workload
window grew to 48,000 cycles with a row starting in every byte lane; the through
run checks the reset bypass in test mode. The bench now takes 22 s.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Time
   * - before (commit ``1c54163``)
     - 22 of 30 (73%)
     - passed
     - 650 s
   * - after (commit ``3c33cff``)
     - 29 of 30 (97%)
     - 18 of 20 (90%)
     - 727 s

The remaining survivors keep a RAM or register enabled while idle (the context
read enable, and the snapshot SRAM enable and write gate of the second engine).
Two of the newly caught faults (a deep queue entry's near-end flag and the
dropped-flag clear) are caught through the seed's choice of channels: about a
third of the (entry, slot) pairs see a checked near-end error, and about 130 of
the 1,024 channels drop an event. The envelope burst carries no BIP error,
because near-end errors count only from frame 3 and the burst channels send one
frame; the workload run covers BIP errors in the queue instead.
