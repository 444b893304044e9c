Why the flow read better timing than sign-off
=============================================

The routed slice of ``012_slice_route_signoff`` read +15.4 ps of setup and
-1.0 ps of hold in the flow's own final report, and -68.3 / -14.4 ps at
sign-off. The top of ``014_bank_route_signoff`` had the same kind of gap. We
first blamed the derate, and the stage margins and the ECO's 100 ps setup
margin were sized to cover it. Three small experiments on the existing
databases, at commit ``cea4111``, found the real causes.

Derates
-------

On the placed slice of ``012``, with both corners defined and the functional
SDC read after them (as every stage does), the worst setup slack at SS moved
as expected with the derate::

    SDC as written (cell and net derate 1.05 late, 0.95 early)   +41.84 ps
    unset_timing_derate                                           +65.61 ps
    the four derates set again                                    +41.84 ps
    late cell derate 1.5                                         -288.46 ps

So the flow's timer has always carried sign-off's derates, including the
10% on the typical-only SRAM views. The earlier note that it ignored them was
wrong, and the margins sized for it are withdrawn.

Parasitics
----------

In one flow session on the routed slice (``finish.tcl``'s set-up), only the
SPEF was swapped:

.. list-table::
   :header-rows: 1

   * - SPEF read
     - Setup, SS
     - Hold, FF
   * - the flow's own extraction (``final.spef``)
     - +15.40 ps
     - -0.99 ps
   * - sign-off's extraction (``parasitics/SS.spef``, ``FF.spef``)
     - -68.28 ps
     - -14.39 ps
   * - sign-off's report
     - -68.3 ps
     - -14.4 ps

With sign-off's SPEF the flow reads exactly what sign-off reads. The worst
path (``u_host_access.request_macro[0]_reg`` to ``host_rdata[6]_reg``) loses
most of the 84 ps on long nets whose far pins sit behind via stacks: one
AO22 input's wire delay goes from 118.3 to 163.1 ps. Sign-off gives every cut
layer the kit's resistance before it extracts (17.2 ohm a cut on V1 to V3,
11.8 on V4 and V5, 8.2 on V6 and V7), and the platform's own
``set_layer_rc -via`` lines carry the same values. The extraction rules leave
cuts at 0 ohm, and so did the flow's extraction and its estimates.

The technology set-up now reads the via resistances from the platform's RC
file. They go into the estimates (``set_layer_rc -via``) and onto the cut
layers ahead of the flow's own extraction (``extract_routed`` in
``flow/common.tcl``).

On the routed top of ``014`` (first pass, before its ECO) the flow's
extraction with the via resistances now reads setup -63.8 ps at SS and hold
-41.3 ps at FF (58 endpoints), where the flow had read the routed top as
nearly clean.

Port reference register
-----------------------

On the top the swap alone did not close the gap:

.. list-table::
   :header-rows: 1

   * - SPEF read, top after its ECO
     - Setup, SS
     - Hold, FF
   * - the flow's own extraction, both corners in the session
     - -95.9 ps
     - -14.1 ps
   * - sign-off's extraction, both corners in the session
     - -92.7 ps
     - -12.8 ps
   * - sign-off's report, one corner a session
     - -133.9 ps
     - -36.8 ps

The remaining difference is the port budgets. ``at_mean_arrival`` picks as
the reference of every port delay the register nearest the clock's mean
arrival at every corner in the session. Sign-off loads one corner a session
and gets the register nearest that corner's mean. The flow loads SS and FF
together and gets another one. At FF sign-off took ``tap_data[784]_reg``
(0.3405 ns), and the tap's first-stage registers are clocked up to 0.4214 ns,
so their input hold needs about 24 ps more than the flow's session shows.

The ECO stage now gives the registers that capture from input ports 32 ps of
hold uncertainty (the SDC's 8 ps and the 24 ps measured here), set per level
in ``[eco] port_hold_uncertainty``. The top's spread of register arrivals
(core registers 560 to 698 ps at SS) is the underlying cause and stays open.

Estimates
---------

The unit C of the estimates was 0.6% to 57.9% above the flow's extraction of
the routed levels (``012``, ``014``). Each layer's estimate is now divided by
the geometric mean of the two levels' ratios (``C_HIGH_PERCENT`` in
``flow/tech.py``), which puts both within 5% if the next routed levels look
like these.

Extraction and the ECO
----------------------

``extract_parasitics`` rewrites the wires that it measures (the final stage
already wrote its database ahead of extraction for that reason). The ECO
stage extracted and then kept those wires, and its first attempt to route
only the changed nets reached 1.8 million violations. Extraction now runs in
a session of its own (``flow/extract.tcl``), and the ECO reads its SPEF on a
fresh copy of the routed database.

On the routed top of ``014`` the new ECO (20 / 10 ps margins, 32 ps at the
input captures) added 3,551 hold buffers and routed again the 6,528 nets of
the 3,815 new or resized cells, keeping every other wire. Detailed routing
stopped 6 minutes in::

    [ERROR DRT-1231] Pin u_second_engine.holding\[134\]_reg/SE does not have access point

an untouched flop whose scan enable net had gained hold buffers. Routing the
nets of every cell beside a new one as well (15,435 nets) stopped on the same
pin. The ECO therefore routes every net again from its guides, as it did in
``014``, where the top converged to 0 violations in ten passes; the fill goes
back before routing. The hold uncertainty at the input captures now leaves
out the scan enable, test mode and scan inputs, which sign-off holds by case
analysis, and so reaches 1,790 registers instead of 1,800 with their scan
enables.

Reset pins in shift mode
------------------------

The functional SDC leaves the reset pins out of hold, and the flow reads only
that SDC, so the top's -57.2 ps at FF on ``fabric_rst_n`` in shift mode
(``014``) was never seen by a repair. The ECO session now lifts the hold
exception of the top's three reset pins and gives them shift mode's budget
(0 ps at the clock's mean arrival, ``[eco] shift_reset_inputs``). On the
routed top of ``014`` it then reads -30.8 ps at ``fabric_rst_n``'s
synchroniser and -32.8 ps at the tap inputs (32 ps uncertainty included),
against -57.2 and -36.8 ps at sign-off.

Not checked
-----------

The experiments ran on the databases of ``012`` and ``014``; the new flow's
own figures come from the next full build of each level.
