Low-power revision
==================

The revision builds release 1.1's function at 8.680 ns with clock gates on
register groups, the lane aligner as a 72-entry buffer and the multipliers
holding their operands (``doc/plan.rst``, "Low-power revision"). Both
levels use the release's floorplan, pins, grids, stages and port budgets.
Every run here used the committed flow with its default thread counts (4
for the stages, 8 for the router) and ``make GRADE=low_power``.

First layouts (``l01``)
-----------------------

The partition and the top were laid out with every planned gate. Both
whole sign-off runs passed, the partition at 9.54 mW and the top at
76.34 mW on the workload, but flat timing of the pair failed at the slow
corner:

::

    FAIL skew: 1.191 ns, limit 0.8 ns
    FAIL budget_setup_coef_: flat 1.552 ns at u_antenna_0/coef_data[26], budget -max 1.3 ns
    FAIL budget_setup_res_: flat 1.174 ns at u_antenna_1/res_valid, budget -max 1.1 ns
    FAIL budget_hold_res_: flat -0.324 ns at u_antenna_0/res_data[23], budget -min -0.3 ns
    FAIL budget_hold_sts_: flat -0.381 ns at u_antenna_0/sts_saturated, budget -min -0.3 ns

The top's registers arrived between 2.866 and 3.883 ns, where release 1.1
has 2.568 to 3.131 ns. The latest were the partition stage 0 registers
(3.70 to 3.88 ns), and the tree builder reported that it reached one gate
1.88 ns before the gate's last register (``tools/log_excerpts.rst``).
Reading each gate's place and its loads' arrivals showed two causes:

- The placer leaves clock nets out, so each gate sat beside the source of
  its enable. The result adder's gate stood 958 um from the middle of its
  231 registers, and the band stage's gate sat in the east channel, each
  with a branch of about 1.6 ns behind it. The tree is balanced across
  gates, so every other register was held back to match.
- The result adder, the band stage and the partition stages spread their
  registers along the edge channels. Even a gate in the middle of such a
  group drives a 2 mm branch.

The gate on the partition stages' result word also put its own enable on
the partition's ``res_valid`` pin, and its late branch pushed the result
and status groups outside their budgets.

Gates among their registers (``l02``)
-------------------------------------

The detailed placement stage now moves each gate of the top to the middle
of the cells that it drives before legalization. On the first netlist that
alone made the spread worse (2.776 to 4.370 ns), since the result adder's
and the band stage's gates then drove their whole channel groups from the
middle. The result adder, the band stage and the partition stages
therefore went back to release 1.1's units.
At the clock tree stage the top's registers then lay within 0.225 ns
(3.486 to 3.711 ns), but after routing they spread from 3.098 to 3.952 ns,
and the earliest were again the channel registers of the band stage and
the result adder.

The global route stage removes buffers that drive one buffer a few microns
away, which the repairs leave behind. It also took 13 buffers out of the
revision's tree (18 out of the release's), all of them repeaters on the
long channel branches, so those registers came early by up to 0.5 ns.
Three runs with the tree builder's skew bound at 0.30, 0.35 and 0.40 ns,
which its message had named as leaving room, gave flat skews of 1.214,
0.823 and 0.821 ns, so the bound was left at the release's 0.25 ns.

Clock buffers kept (``l03``)
----------------------------

At the revision's top the buffer-chain removal now passes over clock
nets. The release's levels and the revision's partition are unchanged by
it, and their routed DEFs stay the same files. A first version of the
change also kept the revision partition's clock buffers. That partition
was never signed off, and the top built on it failed sign-off's DRC with
8,192 ``metal1_pin_Offgrid`` markers inside the partition and its LVS,
which found no clean run of that partition, so the change was limited to
the top and the partition rebuilt to its signed-off DEF.

The skew over every sink is now 0.789 ns against the 0.8 ns limit. Of it,
0.51 ns is the partitions' own spread from their earliest RAM clock to
their latest register, and the top's latest registers, the lane aligner's
taps, come 0.28 ns after that. The margin of 11 ps is small, and it is
listed in ``doc/integration.rst``.

.. list-table::
   :header-rows: 1

   * - slow corner, flat
     - ``l01``
     - ``l03``
   * - top registers (ns)
     - 2.866 to 3.883
     - 3.432 to 3.834
   * - partition registers and RAMs (ns)
     - 2.691 to 3.376
     - 3.045 to 3.555
   * - skew over every sink (ns)
     - 1.191
     - 0.789
   * - result group, setup and hold (ns)
     - 1.174 and -0.324
     - 0.600 and -0.026
   * - status group, hold (ns)
     - -0.381
     - 0.058
   * - coefficient group, setup (ns)
     - 1.552
     - 1.130

The figures of ``l03`` come from flat timing on the flow's own extraction
of the routed top, and the project's flat timing on sign-off's extraction
gave the same in ``c07`` and ``c08``. The whole sign-off runs and the
project's checks on that layout are those of ``c08`` (``runs/README.rst``).
