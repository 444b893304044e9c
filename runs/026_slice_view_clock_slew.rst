Slice views with the clock slew and the derates, and a rebuilt top
==================================================================

The flat timing of ``025`` read hold into the slices' front registers 17 to
27 ps worse than the top read it through the slices' views. This run finds the
two causes in the views, writes the slice's views again with both fixed, and
builds the top again on them, from synthesis to GDS, with the chain of ``025``
(commit ``c6f7458``; ``NUM_THREADS=8``). The slice itself is the release slice:
its final stage ran again for the new final report and gave the same DEF, so
its GDS and sign-off stand (``023``, ``024``).

The causes
----------

Both were read on the release slice at FF, one corner in the session as the
views stage runs it, on ``tap_channel[0]`` into
``front_word_channel[0]_reg``.

**Clock slew.** ``write_timing_model`` gives each input's setup and hold as a
scalar taken at the slew that the SDC gives the clock port. The views' SDC has no
driving cell (``runs/015``), so that slew was 0 ps. On the routed top of
``025b`` the slices' clock pins read::

    corner  u_slice0  u_slice1  u_slice2  u_slice3   (ps, rise)
    SS      107.2      93.1     104.9      92.0
    TT      102.5      87.3     100.1      86.2
    FF      101.9      86.0      99.4      84.8

With 95 ps on the clock port the model's hold figure for ``tap_data[0]`` rose
from 132.9 to 144.2 ps at FF (``tap_channel[0]``: 134.4 to 145.7 ps rising,
142.0 to 153.3 ps falling).

**Derates.** The model's figures came out identical with the SDC's
``set_timing_derate`` lines and without them. Timed in the same session with
the derates, the path reads::

    tap_channel[0] (in)                       0.0
    ... five hold buffers, input206, hold12674
    front_word_channel[0]_reg/D             112.0   data arrival (early, x0.95)
    core_clk (in), slew 95.0                  0.0
    ... delaybuf_19 to clkbuf_leaf_12
    front_word_channel[0]_reg/CLK           279.2   (late, x1.05)
    library hold time                         5.3
    hold figure, no uncertainty             172.5   = 279.2 + 5.3 - 112.0

against the model's 153.3 ps, which is 265.9 + 5.3 - 117.9: the same path
without derates. A parent applies its own derates to a view's clock-to-output
arcs, which are cell delays there, but not to these figures, so the slice's own
5% on either side was lost inside it. The two causes together come to 30.5 ps
on this pin, against the 17 to 27 ps of ``025``'s flat gap.

The fix
-------

Commits ``2c42339`` and ``c6f7458`` (``flow/views.tcl``, section ``[views]`` of
``flow/tcm_slice.toml``; the gating commit ``abe1ed2`` leaves the slice's
views byte for byte the same):

* ``clock_slew = {ss 110 tt 105 ff 105}`` is put on the slice's clock port
  before the model is written: the worst of the table above, rounded up.
  ``scripts/clock_report.tcl`` now fails the top where a slice clock pin is
  slower than that figure. On the ``025b`` top it read 107.2 ps against
  110 ps at SS (pass); with a copy of the slice's settings at 100 ps it failed
  on ``u_slice0`` (107.2 ps) and ``u_slice2`` (104.9 ps).
* With ``derated_checks = true`` each input's setup and hold figures are timed
  again in the same session: input delay 0 on the arc's clock, no
  uncertainty, hold as the negated slack through the port and setup as the
  period less it. The same sums without the derates must first give the
  model's own figures within 0.05 ps, or the stage stops. From the views
  log::

      views: ss hold_rising, 680 figures with derates, +21.7 to +36.6 ps from the model's
      views: ss setup_rising, 680 figures with derates, +20.9 to +39.6 ps from the model's
      views: ss without derates the figures match the model's within 0.001 ps
      views: tt hold_rising, 680 figures with derates, +16.8 to +27.8 ps from the model's
      views: tt setup_rising, 680 figures with derates, +16.5 to +30.0 ps from the model's
      views: tt without derates the figures match the model's within 0.000 ps
      views: ff hold_rising, 680 figures with derates, +13.6 to +22.8 ps from the model's
      views: ff setup_rising, 680 figures with derates, +13.4 to +24.9 ps from the model's
      views: ff without derates the figures match the model's within 0.000 ps

  Run once at FF with the step that removes the derates left out, the check
  stopped the stage: ``views: without derates the figures differ from the
  model's by up to 24.941 ps``.
* On the top's own views the same re-timing does not give the model's
  figures: at FF ``core_rst_n``'s setup read 120.1 ps against the model's
  -247.3 ps, timed through the port and also into registers only. The cause
  is not found; the top's views keep the model's figures, and
  ``doc/integration.rst`` says what a chip reading them does not get.

The same commits make the final report apply the reset pins' shift budgets
(``runs/025``, open item 7) and put the ECO stages' legalising and routing in
one procedure (``flow/eco_route.tcl``).

The rebuilt top
---------------

With the slice's views changed, the top ran again from synthesis with
``make LEVEL=tcm_bank NUM_THREADS=8 VIEWS_STAGE=final gds`` in one go
(started 05:19 after the slice's views, GDS at 08:09; ``eco_fix`` took 21 min and ``eco_trim`` 2 min,
since nothing was left for it to do). After the build the work tree moved to
commit ``1670b66``, which changes only the views' comments and the docs: the
slice's views came out byte for byte the same and every stage of the top was up
to date. Sign-off, the hand-off views and the own checks then ran on it by the
steps of ``scripts/signoff.sh`` (the top's sign-off at ``-j 8``, the rest at 6
threads beside it).

Setup WNS at SS, hold WNS at SS / FF, from each stage's timing report, against
``025b`` (the release build's tree, ``eco_fix`` and ``eco_trim`` added):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``025b``
     - this run
   * - Clock tree
     - +36.3; +30.2 / +13.3 ps
     - +31.7; +27.7 / +14.3 ps
   * - Global route
     - +17.6; +20.9 / +8.4 ps
     - -63.5 (171 endpoints); +13.9 / -0.1 ps
   * - Routed, extracted
     - -38.7 (3); +8.2 / -6.4 ps
     - -78.9 (132); +15.1 / -8.3 ps
   * - ECO, extracted
     - -57.8 (9); +8.3 / -5.2 ps
     - -38.8 (14); +1.7 / +0.6 ps
   * - Vt ECO
     - +13.4; +8.3 / -5.2 ps
     - +11.0; +1.7 / +0.6 ps
   * - ``eco_fix``, extracted
     - +4.4 after ``eco_trim``
     - +8.1; +8.5 / +9.0 ps
   * - Final report
     - -18.4 (``fabric_rst_n`` through the test-mode bypass)
     - +8.1; +8.5 / +9.0 ps (reset budgets applied)

Hold buffers: 3,487 at the tree stage (4,429 in ``025b``), 2,041 at global
route (870), 582 in the ECO (835), 24 in ``eco_fix`` (179); 6,134 in the final
netlist (6,313). ``eco_fix`` resized 4 clock buffers for port skew and split 98
slow nets, and the router took its 252 nets to 0 violations.

The global-route miss is new and is not the views'. ``through_out[476]`` and 170
more east output registers missed setup by up to 63.5 ps through the east
column's reset copy::

    through_east_reset_q_reg   at 490.3 180.6   (launch clock 580.1 ps)
    place20568, place20567, wire25617, wire25616   west along the spine
    _20014_ OA21x2             at 260.8 186.6   the test-mode bypass of the east reset
    place17212 ... place17204  east again, fanout 20 and 26
    _20197_ NOR2x1             at 476.3 234.1
    through_out[476]_reg/D     1551.9 ps, required 1488.4 ps

The bypass gate, ``test_mode ? fabric_rst_n : through_east_reset_q``, is fed by
two ports (``test_mode`` and ``fabric_rst_n``) and by the copy at the east
edge, and global placement left it at the centre, 230 um from its register and
its 640 loads. In ``025b`` the same path read +20.2 ps at global route. The ECO and
the Vt ECO closed it here (+11.0 ps), but it is a placement accident.

Commit ``5c4fcd7`` put each column's bypass gate into that column's register
region with its reset copy (``flow/floorplan_top.py``). The top built again
from the floorplan with that change, at 4 threads beside the sign-off of this
run, put ``_20014_`` at 490.4 189.8, beside its register:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS; hold WNS at SS / FF
   * - Global route
     - +6.4; +24.4 / +11.3 ps
   * - Routed, extracted
     - -44.8 (34 endpoints); -31.5 / -40.3 ps, 1 routing violation left after
       60 passes
   * - ECO, extracted
     - -35.3 (7); -3.3 / -15.3 ps
   * - Vt ECO
     - +11.5; -3.3 / -15.3 ps (24 endpoints at FF)

Its clock tree came out worse at the ports: ``eco_fix`` found ``fabric_clk``'s
port registers up to +117.0 ps from their mean (+41.9 ps on this run's build),
and after 7 resizings they stood at +101.1 ps, against a band of 30 ps and
sign-off's 50 ps. Its routing pass had 488 violations left when the trial was
stopped for this record. Whether the regions caused the spread is not known,
so the change is taken back, and the top at HEAD builds this run's top.

Sign-off
--------

``signoff run signoff/tcm_bank.toml -j 8`` (40 min)::

    SIGNOFF OPEN tcm_bank (not signed off): 28 passed; open: electrical, levels; not applicable: frozen, antenna, rebuilt, faults
    tcm_bank figures: bench_tap_gbps=1024 bench_window_start_ns=4434 bench_window_end_ns=52434 synth_cells=17140 die_area_um2=2.1575e+05 core_area_um2=2.1175e+05 cell_area_um2=4469.8 wire_length_um=1.1952e+06 power_mw=274.39 period_ns=1 setup_slack_ns=0.008078 hold_slack_ns=0.008117 timed_endpoints=29570 exceptions=12 excepted_endpoints=86 max_delays_ns=3

.. list-table::
   :header-rows: 1

   * - Item
     - ``025b``
     - this run
   * - Setup at SS, functional
     - +3.2 ps
     - +8.1 ps
   * - Hold SS / TT / FF
     - +3.2 / +6.1 / +3.7 ps
     - +9.9 / +12.5 / +8.1 ps
   * - ``fabric_clk`` port skew SS / TT / FF
     - 43.7 / 47.0 / 49.7 ps
     - 33.3 / 28.1 / 26.5 ps
   * - ``core_clk`` port skew SS / TT / FF
     - 26.4 ps at SS
     - 35.8 / 35.8 / 35.9 ps
   * - Slew over 320 ps, SS / TT / FF
     - 46 / 0 / 0 pins
     - 32 / 1 / 1 pins
   * - Power
     - 275.08 mW
     - 274.39 mW
   * - DRC, LVS, routing, IR, equivalence, gate-level simulation, bench, mutants, record
     - pass
     - pass

The slew pins, read again at SS in an own session (31 of them there): 22 are the
first loads on tap inputs' nets, whose ports lie under the slices (worst
``hold25946/A``, 348.6 ps, on ``tap2_data[169]``), and 1 is on an
``axi_wdata`` input's net; 7 are ``AO22x1`` B1 pins at 320.7 to 322.5 ps on one
net of 113 loads, all of which ``eco_fix``'s halfway buffer (a ``BUFx6f``) took
over; and ``clkbuf_0_fabric_clk/A``, the root of ``fabric_clk``'s tree at the
end of the wire from its port, reads 342.9 ps at SS, 341.1 ps at TT and 342.6 ps
at FF, the only pin over at TT and FF. ``eco_fix`` leaves clock nets alone
(``runs/022``), which also leaves this root wire. The mutants' survivors are
those of ``024`` (14 and 30).

Own checks
----------

From the steps' logs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, SS functional
     - FAIL: setup -18.8 ps on 8 endpoints, all inside the slices
       (``snap_rdata[254]``, the slice's own miss, and ``u_slice1``'s
       ``u_event_queue.full_reg``, -8.8 ps); hold +17.8 ps
   * - Flat timing, SS shift
     - pass (setup +5,667.8 ps, hold +20.8 ps)
   * - Flat timing, FF functional and shift
     - pass: hold +2.5 ps in both, the slices' own registers (-9.0 ps on 55
       endpoints into the slices in ``025``)
   * - Clock report, SS and FF
     - FAIL: ``u_slice0`` and ``u_slice2``'s clock pins read 112.1 and 111.3 ps
       at SS, 106.8 and 105.9 ps at FF, over the views' 110 and 105 ps;
       ``u_slice1`` and ``u_slice3`` 77.6 to 85.2 ps
   * - Scan shift, top
     - pass, 40 of 40 chains
   * - Scan inputs proof, targets
     - pass
   * - Hand-off views of both levels, read back
     - pass
   * - Unit R and C against extraction
     - FAIL: C +8.5% on M2 and +7.9% on M4 (bound 5%); others within 2.0%,
       R within 0.1%
   * - Stage margins
     - FAIL: placement +97.2 ps functional and +194.5 ps shift over sign-off;
       clock tree -6.4 ps and global route -91.6 ps pass

The slew at the slices' clock pins came out 2 to 5 ps over what the views
assume, on the two slices whose pins lie farthest from the tree's taps. Flat
timing, which times the slices' own clock networks from the real slew, passes
hold, so the views' figures are a few tenths of a ps short there, not more
(11.3 ps for 95 ps of slew, above).

Trial: wide wires on the tap inputs
-----------------------------------

On a copy of the routed ``025b`` top, the 1,084 nets of the tap inputs got a
non-default rule of the next widths that the kit's width table allows (0.12 um
on M5, 0.16 um on M6 and M7, minimum spacing), their wires were removed and
the router ran on them alone (3 threads). The first pass stood at 50% with
10,800 violations after 50 minutes, and the trial was stopped. It gave no
figure for the slew, and wide wires are not pursued this way.

.. image:: img/tcm_bank_final_026.png
   :width: 600
