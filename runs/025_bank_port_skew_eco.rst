Top: port skew by resizing, and a last hold touch
=================================================

The release build of ``023`` (commit ``4b1a3b9``) taken from the top's Vt ECO
through two new steps at the end of its chain, with ``NUM_THREADS=8`` for
``eco_fix`` and 4 for ``eco_trim``. Nothing before ``eco_vt`` ran again, and the
slice is the release slice. ``025a`` is the build after ``eco_fix`` (commit
``3c43535``), ``025b`` the build after ``eco_trim`` (commit ``d23c246``, the
top's chain as it now stands).

The cause
---------

Sign-off read ``fabric_clk``'s port skew at 70.1 ps in ``023``. On the routed
extraction the through bus's late east output registers (``through_out[442]``
and 122 others) sat behind two ``BUFx4`` delay buffers that the tree stage's
balance had put ahead of an early leaf. Later rounds moved late leaves one
level up onto them, until the second drove eight leaves across 55 um, and each
buffer took 64 to 66 ps::

    clkbuf_leaf_93_fabric_clk      BUFx24  at 493.1 233.3  fanout 13  in 571.2  out 614.3
    clkbuf_port_balance_69         BUFx4   at 438.4 221.1  fanout  3  in 491.4  out 557.0
    clkbuf_port_balance_24         BUFx4   at 438.4 220.9  fanout  9  in 426.5  out 490.4
    clkbuf_3_4_1_fabric_clk        BUFx24  at 422.0 210.9  fanout  4  in 374.3  out 416.3

The balance moves whole tree levels (a level up or a buffer more), so it
overshoots: leaves 15 to 19 went from +78 ps to -57 ps in one round. The rule of
``f9f017a`` then kept the ECO's round from moving the late leaf at all.

The fix
-------

``eco_fix`` now resizes the clock buffers above port registers more than 30 ps
from their clock's mean, one at a time, each to the size that most lowers the
squared excess over 25 ps on the extraction, and takes a move back where setup
at SS falls below -40 ps. It reads the SDC again afterwards, so the port budgets
count from the new mean. Clock nets are no longer split for slew, and setup is
repaired before hold. From the log::

    eco_fix: fabric_clk, 1287 port registers, mean 548.0 ps, worst +67.8 ps
    eco_fix: fabric_clk clkbuf_port_balance_23 BUFx4_ASAP7_75t_L -> BUFx12_ASAP7_75t_L, mean 543.0 ps, worst +72.8 ps, setup -16.5 ps
    eco_fix: fabric_clk clkbuf_port_balance_24 BUFx4_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L, mean 539.9 ps, worst +66.2 ps, setup -18.1 ps
    eco_fix: fabric_clk clkbuf_leaf_148_fabric_clk BUFx24_ASAP7_75t_L -> BUFx6f_ASAP7_75t_L, mean 538.5 ps, worst +52.2 ps, setup -25.9 ps
    eco_fix: fabric_clk clkbuf_3_1_0_fabric_clk BUFx24_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L, mean 538.5 ps, worst +45.7 ps, setup -25.9 ps
    eco_fix: 11 clock buffers resized for port skew
    eco_fix: 118 nets over 280 ps at a load, each split halfway
    [INFO RSZ-0051] Resized 205 instances: 16 up, 0 up match, 0 down, 189 VT
    [INFO RSZ-0032] Inserted 179 hold buffers.
    eco_fix: 509 new or resized cells, wires of 894 nets removed

The router took the 894 nets from 6,213 violations to 0 in seven passes; the
stage took 24 min. Sign-off of ``025a`` passed setup (+3.2 ps) and port skew,
and missed hold by 4.5 ps at SS on ``tap1_data[125]`` into
``u_tap1.stage_spine_data[125]``, through an input buffer and a ``BUFx3``, both
already at the slowest Vt.

``eco_trim``, a new stage after ``eco_fix``, moves cells of paths under 5 ps of
setup to a faster Vt and cells of paths under 3 ps of hold to a slower one
where their setup allows, which moves no wire. Where no swap helps, it puts a
hold buffer beside the register and routes only its nets. Here no swap was
possible, and three buffers went in (the flow read -3.3, +1.7 and +2.4 ps at
SS). Six nets took two routing passes of about 13 minutes each, since each
pass walks the whole die; the stage took 39 min at 4 threads.

Before and after
----------------

Sign-off (``signoff run signoff/tcm_bank.toml -j 8``), all corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``023`` (release)
     - ``025a`` (``eco_fix``)
     - ``025b`` (``eco_trim``)
   * - ``fabric_clk`` port skew SS / TT / FF
     - 70.1 / 61.6 / 63.6 ps (fail)
     - 43.7 / 47.0 / 49.7 ps
     - 43.7 / 47.0 / 49.7 ps
   * - ``core_clk`` port skew SS
     - 28.5 ps
     - 26.4 ps
     - 26.4 ps
   * - Setup, SS
     - +13.7 ps
     - +3.2 ps
     - +3.2 ps
   * - Hold, worst corner
     - -5.6 ps FF (1 endpoint)
     - -4.5 ps SS (1 endpoint)
     - +3.2 ps SS, +6.1 ps TT, +3.7 ps FF
   * - Pins over the 320 ps slew limit, SS / TT / FF
     - 81 / 5 / 2
     - 46 / 0 / 0
     - 46 / 0 / 0
   * - DRC, LVS, routing
     - pass
     - pass
     - pass
   * - Power
     - 275.02 mW
     - 275.08 mW
     - 275.08 mW
   * - Verdict
     - FAIL: clocks, record; open: slack, electrical, levels
     - FAIL: clocks (the pending row is stale); open: slack, electrical, levels
     - FAIL: clocks, slack (both only for their pending rows, now removed); open: electrical, levels

The flow's own final report reads setup -18.4 ps on six ``fabric_rst_n``
paths into ``through_out`` registers, under the reset pin's 1 ns maximum
delay. These paths exist only through the reset synchroniser's test-mode
bypass: the flow leaves ``test_mode`` free, and sign-off's functional mode
holds it at 0, so sign-off times them only in shift mode (+6.1 ns at TT). The
ECO stages drop them with the reset pins' shift budgets
(``apply_shift_reset_budgets``), which the final report does not apply; with it
applied, the same session reads ``through_out[317]`` at +44.8 ps. The project's own checks on
``025b``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, SS functional
     - setup -18.4 ps, 4 endpoints, all the slices' ``snap_rdata[254]`` (the slice's own miss); hold +25.4 ps
   * - Flat timing, SS shift
     - pass
   * - Flat timing, FF both modes
     - hold -9.0 ps, 55 endpoints, the slices' front registers behind the tap's second stage
   * - Unit R and C against extraction
     - R within 0.1%; C +10.2% on M2 and +7.8% on M4 (fail), others within 4.5%
   * - Targets (``check_targets.py``)
     - pass; SLVT 3.6%
   * - Clock reports, SS and FF
     - pass

Flat hold into the slices
-------------------------

Flat timing reads hold into the slices' front registers 17 to 27 ps worse than
the top reads it at the same slice pins through the slices' timing views
(median gap about 18 ps; each slice's 331 data inputs compared on the release
build). A try that gave the slices' clock pins 25 ps more hold uncertainty in
``eco_fix`` put 658 hold buffers on the tap data nets; their new wires crowded a
corner of ``u_snapshot1``'s pins, and the router stopped improving at 107
violations after 14 passes. That run was stopped and the margin left out. The
likely cause is the clock's slew at the slice pins (86 ps at FF on the long
wire from each column buffer), which the views, written with an ideal clock
input, do not see.

Also run on ``025b``: scan shift through all 40 chains (pass, 69,895 flops)
and the stage margins against its sign-off (placement +113.1 ps functional and
+151.4 ps shift, clock tree +3.1 ps, global route -5.6 ps; placement fails the
20 ps bound as before). The slice's sign-off ran again on the release slice
with the new tests (``SIGNOFF OPEN``, 27 passed, mutants 30 of 30 and 20 of 20,
90.0% by the top's bench alone). Not run here: the slice's flow (unchanged) and
the hand-off views.

With the rows ``tcm_bank:clocks`` and ``tcm_bank:slack`` removed from
``signoff/pending``, ``signoff run --only clocks,slack,electrical`` on this
build reads slack and clocks PASS and electrical OPEN. Of the 46 slew pins at
SS, 44 are the first buffers on input ports' nets (almost all tap inputs,
whose ports lie under the slices) and 2 are ``eco_fix``'s own split buffers on
through-bus wires.

.. image:: img/tcm_bank_final_025.png
   :width: 600
