Top rebuilt on the rebuilt slice
================================

The top ran from synthesis with the RTL of record
``016_reset_copies_scan_outputs`` (a registered fabric reset in each
through-bus column), the slice views of ``019_slice_closure``, the grid script
with 3-cut M6-to-M9 stacks, the trunk arm repeaters, leaves of 12 sinks within
25 um and the ECO of ``017_flow_correlation``:
``make -o partition-views LEVEL=tcm_bank NUM_THREADS=10 VIEWS_STAGE=final gds``
at commit ``5ebdeba``, and again from the ECO stage at ``452c5ab``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, SS / FF
     - Other
   * - Placement
     - -63.6 ps
     - ideal clocks
     - each reset copy placed in its column's region (641 registers a column)
   * - Clock tree, built
     - -170.4 ps, 24 endpoints
     - -55.2 / -69.5 ps
     - slice pins 311.7 to 323.0 ps at SS, core registers 598.1 to 710.9 ps
   * - Clock tree, repaired
     - -115.3 ps, 16 endpoints (slice scan inputs)
     - +26.4 / +14.9 ps
     - 5,256 hold buffers
   * - Global route, start
     - -149.7 ps, 22 endpoints
     - -19.2 / -65.5 ps
     - no overflow
   * - Global route, repaired
     - -106.9 ps, 16 endpoints (slice scan inputs)
     - +24.1 / +10.0 ps
     - 440 hold buffers
   * - Detailed route, extracted
     - -134.1 ps, 21 endpoints
     - +14.6 / -11.0 ps
     - 0 violations after 21 passes, 37 min

The worst setup endpoints from the clock tree on are the slices' scan inputs
(``u_slice0/scan_in[3]`` and others), which the flow times because it leaves
``scan_en`` free; sign-off holds ``scan_en`` low in functional mode.

ECO
---

The first ECO attempt gave the input captures' 32 ps of hold uncertainty to
the registers behind the reset pins as well. Through the test-mode bypass
those are nearly all of the top's registers, so the uncertainty reached their
shift paths, and hold repair stopped at its buffer limit::

    0 |  0 |    0 | 0 | +0.0% | -86.422 | -25465.146 | u_fabric_reset_sync.u_sync.stage1_reg/D
    final | 0 | 7580 | 0 | +0.3% | -57.946 | -1966.366 | u_through_bus.stage_middle[184]_reg/SI
    [ERROR RSZ-0060] Max buffer count reached.

The reset pins keep shift mode's hold budget, but no longer the extra
uncertainty. The second attempt met hold (+5.9 ps against its 10 ps margin,
6,805 hold buffers, 470 slew buffers) and left setup at -71.0 ps on the slice
scan inputs.

RESULTS_PLACEHOLDER
