The project's own checks and coverage
=====================================

Checks that the sign-off command does not make, each run on the design and once
on a bad input made for the purpose (scratch copies under ``build/``, never
committed). Commit ``3964ae0``.

.. list-table::
   :header-rows: 1

   * - Check
     - On the design
     - Bad input and result
   * - ``scripts/four_state.py`` (Icarus, every reset at its minimum length)
     - 31,362 output samples after reset, none unknown; 33 s
     - the snapshot walk writing unknown data: ``axi_rdata`` unknown at core
       cycle 585; ``axi_rresp`` without reset: unknown at cycle 21
   * - ``scripts/check_targets.py``
     - slice 50.3% (placed), aspect 1.487, SLVT 11.1%; top channels 10.26 um,
       SLVT 3.5%
     - slice widened 59.5 um and 14,818 cells swapped to SLVT: utilisation
       40.1%, aspect 1.859, SLVT 40.6% fail; ``u_slice1`` moved 5 um east:
       channel 15.26 um fails
   * - ``scripts/check_flow.py``
     - passes on the slice
     - the first placed slice, whose repair buffers had no supply: 8,894
       unconnected supply pins; an SDC naming a port that does not exist gives
       ``[WARNING STA-0366] port 'tap_nonexistent*' not found.``, which the gate
       matches
   * - ``tb/level_lane_tb.sv`` (counter saturation)
     - BENCH PASS
     - saturation removed from a copy of ``level_lane``: both counts read 1
       after 262,144 increments
   * - ``scripts/check_floorplan.py``
     - passes on the slice
     - ``u_expected`` turned to R0 and ``alarm_drop`` moved to the south edge:
       four items fail

Coverage, ``signoff run --only coverage``: 99.26% of lines (801 of 807) and
98.45% of branches (382 of 388), above both 90% bars. The holes are in
``axi_slave`` (the testbench's master always accepts a response at once, so the
slave is never seen holding one; two states entered only when a master drops a
valid signal, which AXI forbids; the state case's default arm) and the counter
saturation in ``level_lane``, which only the unit bench reaches.
