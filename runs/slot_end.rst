End of a dropped slot with discarded power
==========================================

The plan gave one end for every dropped ``frm_last`` slot that runs the
final dump, 1,119 cycles after its marker. When the occasion's power is
discarded, because its half is still waiting for or under search, the power
accumulator drops the 1,024 powers and writes no word. Its pipeline then
holds ``busy`` two cycles less (no combine or write-back stage), so the
slot ends two cycles sooner. Only the plan's figures changed.

We checked the figure in run ``j03`` with the simulator, on release 1.1's
sources (``build/eco/source``) and on the low-power revision's. The
stimulus came from the case generator's own functions, and a testbench task
added to a scratch copy of the locked testbench read ``STATUS`` and
``REP_CYCLES`` around each marker. Neither is in the repository. The cases
had ``CTRL`` 0xF3, ``THRESHOLD`` 0 and ``rpt_ready`` low throughout. Two
one-repetition occasions take both halves, and the first one's search
stops with reports waiting. A third occasion then runs either

- two repetitions, the second dropped by a silent lane 0 in its
  ``frm_last`` slot, so that the final dump finds half 0 busy, or
- four repetitions, a restart at the third (its dump discarded, ``DISCARD``
  set 100 cycles before the next marker) and the fourth dropped in its
  ``frm_last`` slot.

A marker with ``frm_first`` and ``frm_last`` was then sent 1,115 to 1,119
cycles after the last marker, one distance a run. The same cases with
``rpt_ready`` high give the slot with half 0 free.

::

   I34 slot 3: REP_CYCLES 1116, STATUS 0x00000221
   I34 probe marker 1116 cycles after the last marker: STATUS 0x00000231, OVERRUN 1
   I34 probe marker 1117 cycles after the last marker: STATUS 0x00000221, OVERRUN 0
   I34 slot 3: REP_CYCLES 1118, STATUS 0x00000001          (half 0 free)

.. list-table::
   :header-rows: 1

   * - dropped ``frm_last`` slot
     - ``REP_CYCLES``
     - first accepted marker
   * - half 0 free, final dump written
     - 1,118
     - 1,119 (1,118 sets ``OVERRUN``)
   * - power discarded at the final dump
     - 1,116
     - 1,117 (1,115 and 1,116 set ``OVERRUN``)
   * - power discarded at an earlier restart dump
     - 1,116
     - 1,117 (1,115 and 1,116 set ``OVERRUN``)

Both sources gave the same figures. The restart slot itself read 13,085
cycles against 13,087 with its half free, two cycles less for the same
reason. The plan gives no figure for such a slot. Not run: the grade's RTL
(the same units as the release's), Verilator, and any gate-level netlist.
