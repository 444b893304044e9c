Global route of tcm_bank after placement
========================================

Scratch global routes of the placed top (no clock tree yet) at commit
``aa256e0``, 2 to 4 threads, to judge the floorplan and grid before the top's
clock tree.

The first trial (``runs/004_bank_place.rst``) overflowed by 242,962, nearly all
vertical over the south slices on the tap buses, with no M7 capacity over the
slices. The database has nothing on M7 there: the slice abstract obstructs M1
to M6, M7 tracks cover the die, no blockage or halo is set, and removing the
whole grid changed M7's resources by 1%. The cause is the global router's rule
for block instances: when a block obstructs the layer just below the top
routing layer, the router closes the top layer over the block as well. The
slice abstract obstructs M6 and the top layer was M7, so M7 was closed over all
four slices. A second rule then halves M7 wherever a block obstructs M6,
because M7 counts as a transition layer for the M7-M8 via.

.. list-table::
   :header-rows: 1

   * - Trial
     - M7 resources
     - M7 tracks free per gcell over a slice
     - Overflow
   * - M2-M7 (first trial, 3 rounds)
     - 1,570,338
     - 0 of 9
     - 242,962
   * - M2-M8 with no capacity on M8 (flow settings, 20 rounds, 36 min)
     - 3,394,962
     - 4 of 9
     - 1,689 (M6 1,272, M5 133, M3 108, M7 102)
   * - M2-M7, abstract without its M6 obstruction and the top closing M6 (20 rounds, 3.6 min)
     - 5,637,542
     - 9 of 9
     - 0

The flow now routes the top with M8 as the router's top layer and no signal
capacity on it. What remains (1,689) sits at the west end of the ``tap1`` and
``tap3`` pins beside the channel between the south slices and at the west edge
of ``u_snapshot1``. The cure shown by the third trial is an abstract whose M6
supply straps are left to the pins rather than obstructed, with the top closing
M6 over the slices itself (already in ``flow/pdn_top.tcl``); that change to the
views is not made yet, and no routed top exists.
