Scan shift simulation of the slice
==================================

``scripts/scan_shift.py`` shifts a pattern through every scan chain of a level's
gate-level netlist and compares each ``scan_out`` bit with what the netlist's own
chain predicts. The slice's final netlist does not exist yet, so we ran it on a
netlist written by OpenROAD from the slice database after the clock tree and
stitching of ``runs/006_slice_cts_groute.rst``, with the script at the commit of
this record. The top has no stitched netlist and was not run.

How it checks
-------------

Each chain is traced backwards from its ``scan_out`` pin through buffers,
inverters, lockup latches and the SDFH flops (QN back to SI), and into a
partition where the top connects one. The trace gives the chain's length and the
number of inversions. Every SDFH has only QN, so a chain of odd length delivers
the complement of what was shifted in. A trace that ends anywhere but its own
``scan_in``, a scan flop on no chain or on two chains, and a change of clock
along a chain without a lockup latch (Specification of tcm_bank, section Test)
are failures.

The simulation is Icarus Verilog, four-state, with ``scan_en`` and ``test_mode``
at 1, every clock port from one 100 MHz clock and every other input at 0. Each
chain gets its own pattern of twice its length (``0011010111`` followed by a
PRBS-7), shifted in and then fully out, so 3 x 1,987 + 1 = 5,962 cycles. Every
bit that leaves after the chain is loaded is checked, and an X or Z counts as a
failure. Cell models are built at run time by Yosys from the kit's typical
Liberty, the clock gates use the project's model in ``tb/cells/`` and the SRAMs
their models in ``rtl/macros/``.

Only the shift cone is simulated: the cells that ``scan_out`` depends on through
SI, SE, CLK and the clock gates. The D pins are left floating, so a flop that
``scan_en`` does not turn to SI reads X. The chains are split over four
single-thread simulator jobs. How the run time came down:

.. list-table::
   :header-rows: 1

   * - Set-up
     - Wall time, slice
   * - Icarus, whole netlist, Liberty models as read
     - 437 s simulation
   * - Verilator 5, whole netlist, 3 build threads
     - 161 s build, 0.25 s simulation, but two-state, so an unknown bit is not seen
   * - Icarus, shift cone, models as read
     - 260 s
   * - Icarus, shift cone, unused flop state purged from the models
     - 156 s
   * - The same in four jobs (the script)
     - 49 s

Slice result
------------

Run as ``python3 scripts/scan_shift.py tcm_slice build/scan_sim/tcm_slice_cts.v
--work build/scan_sim/tcm_slice``, 49 s on four threads::

    scan_in[0] -> scan_out[0]      1987       1987  core_clk     pass
    ...
    scan_in[7] -> scan_out[7]      1980       1980  core_clk     pass
    PASS scan_shift tcm_slice: 8 chains, 15889 flops, lengths 1980 to 1987, 4 simulator jobs, 49 s

.. list-table::
   :header-rows: 1

   * - Chains
     - Length
     - Inversions
     - Clock
     - Result
   * - 0 to 6
     - 1,987
     - 1,987 (``scan_out`` inverted)
     - ``core_clk``
     - pass, 3,974 bits each
   * - 7
     - 1,980
     - 1,980 (not inverted)
     - ``core_clk``
     - pass, 3,960 bits

All 15,889 scan flops sit on exactly one chain, with no lockup latch because the
slice has one clock. About 13,800 of them are clocked through the event queue's
clock gates, which ``test_mode`` holds open. A tester has to expect chains 0 to 6
inverted and chain 7 not.

Bad inputs
----------

The script ties one SI pin to 0 in a copy of the netlist when given
``--break-chain N`` and simulates the copy against the intact chain. With
``--break-chain 3`` it cut chain 3 at ``u_event_queue.entry_data[1562]_reg``,
its middle flop::

    scan_in[3] -> scan_out[3]      1987       1987  core_clk     FAIL copy's trace broken, u_event_queue.entry_data[1562]_reg/SI on constant 0; 1972 wrong and 0 unknown of 3974 bits, first after edge 1986
    FAIL scan_shift tcm_slice: 1 failures; 8 chains, 15889 flops, lengths 1980 to 1987, 4 simulator jobs, 41 s

To see the floating D pins work, a copy with the SE pin of
``u_event_queue.entry_data[100]_reg`` (chain 0) tied to 0 was run through the
normal command. Its trace is intact, and the simulation fails on unknown bits::

    scan_in[0] -> scan_out[0]      1987       1987  core_clk     FAIL 0 wrong and 3974 unknown of 3974 bits, first after edge 1986
    FAIL scan_shift tcm_slice: 1 failures; 8 chains, 15889 flops, lengths 1980 to 1987, 4 simulator jobs, 62 s

Top level
---------

The top's command is ``python3 scripts/scan_shift.py tcm_bank build/tcm_bank/final.v
build/tcm_slice/final.v --work build/scan_sim/tcm_bank``. It has not run on a
stitched top. As a trial of the hierarchy we ran it on the top after its flops
were swapped for scan flops (before stitching) with the slice netlist above.
The 32 chains through the four slices passed, 1,980 or 1,987 flops each, in
264 s. The eight own chains failed as they must (``scan_out`` still on its
``TIELO`` tie), and the 5,832 own flops were on no chain. The top connects the
slice's scan pins as buses while the slice netlist has one-bit ports, so the
script writes an adapter module for the simulation.

Open points
-----------

* The top's own flops run on three clocks (3,697 on ``core_clk``, 1,922 on
  ``fabric_clk``, 213 on ``cfg_clk``). ``flow/stitch.py`` walks the leaf nets in
  placement order whatever their clock and inserts no lockup latch, so the top's
  chains will change clock without a latch, and this script will fail them.
  Stitching has to group the leaves by clock or add the latches.
* The two-stage reset synchronizers of the top will sit on its chains. Where a
  chain ends is not known until the top is stitched.
* The simulation is zero-delay, so hold on the shift paths is left to the
  scan-mode timing at sign-off. Capture is not simulated.
