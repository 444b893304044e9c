First synthesis of tcm_slice
============================

Flat Yosys synthesis of the slice with the flow's settings (read_slang, no
adder map, ABC mapped for delay against 1000 ps, LVT RVT SLVT, SRAMs as black
boxes), at commit ``cf10a35`` and its parent for the two lane counts.

.. list-table::
   :header-rows: 1

   * - LEVEL_LANES
     - Mapped cells (flow)
     - Generic cells (``synth -flatten``)
     - Flops
   * - 7
     - 48,425
     - 59,115
     - 15,949
   * - 4
     - 47,825
     - 58,502
     - 15,889

The slice is more than twice the planned 22,000 cells. The cause is the event
queue, sized at 144 entries of 96 bits so that the rated aligned burst loses no
event (see the specification's derivation): 13,824 flops and a 144-way read
select, about 35,000 mapped cells alone. Nothing else is far from the plan.
The lane count moves the total by about 1%, and 4 lanes is the value nearest
22,000, so ``LEVEL_LANES`` is 4. The documents were corrected to these counts.
The mapped count is over the ``cells = 44000`` setting of the slice's limits
by 8.7%; the size check allows 1.5 times that, so it does not fail, but the
excess is listed here and in the README.

Lines from the report::

    48425 1.65E+04 cells
    15949 4.65E+03   DFFHQNx1_ASAP7_75t_L
      147   38.579   ICGx1_ASAP7_75t_R
    Chip area for module '\tcm_slice': 16541.674280
