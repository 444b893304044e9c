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

The item stands in ``signoff/pending``. The testbench is being extended to check
the content of the burst, the dropped flags over two seconds, the repeat counts
and the test-mode reset bypass.
