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

The ECO's detailed routing, every net again from its guides, converged far
more slowly than in ``014`` (where ten passes reached 0 with 2,060 hold
buffers). With 6,805 hold buffers it read::

    pass   0      1      2      3      4      5     6     7     8     9    10    11
    viol 24288   7749   7290   2412   1547   1236   896   719   527   447   389   256

after 55 minutes. It was stopped there, with the session's time, so the rebuilt
top has no ECO database, final database, GDS or sign-off run.

Next
----

* The 6,805 hold buffers were read here as the reset pins' paths through the
  test-mode bypass. ``021_bank_eco_signoff`` shows otherwise: with the reset
  pins timed only into their synchronisers and the flat 32 ps kept, hold repair
  still found 2,980 failing endpoints and inserted 6,805 buffers; without the
  flat 32 ps it found 230 and inserted 610. The cause was the 32 ps of extra
  hold uncertainty at the 1,790 input captures.
* The top's sign-off, flat timing, scan shift and correlation scripts then run
  on the rebuilt top; ``signoff/pending`` keeps the figures of ``014`` until
  they do.

Not run
-------

ECO routing to the end, the Vt ECO, final, GDS, ``signoff run``, flat timing,
scan shift, RC correlation, stage margins and the hand-off views on this top.

