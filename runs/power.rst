Power by unit
=============

``scripts/power_units.py`` totals sign-off's per-instance power
(``power/instances.tsv`` of a level's run) by unit and by class, and sorts
the registers by the share of cycles in which their output changes, from
the activity that the power was computed with (``activity/activity.tcl``).
A hardened block counts at its own run's figure, and the table must add up
to the run's ``power_mw`` within 0.1%. The clock tree is the tree
builder's buffers and the clock gates. ``make power-units`` writes the
tables, and ``make power-slots`` measures the same levels over whole slots
with sign-off's own power check in a window (``doc/plan.rst``, "Measuring
power").

The script stops with an error on a missing or cut input. Run on copies of
release 1.3's partition run:

.. code-block:: text

   instances.tsv cut at 3,000,000 bytes:
   power_units: .../cut/power/instances.tsv does not end with a complete line
   instances.tsv cut at 40,000 lines:
   power_units: instances add up to 0.000 mW, the run reports 17.038 mW
   activity.tcl cut at 30,000 lines:
   power_units: .../cut/activity/activity.tcl does not end with its closing loop
   activity.tcl missing:
   power_units: .../missing/activity/activity.tcl is missing

Each exited with status 1.

Release 1.3 (``p01``)
---------------------

``make power-units power-slots`` on the partition and delivered top of the
clean run ``c06`` (typical corner, ``func`` mode, ``workload`` run, seed 1).

.. list-table::
   :header-rows: 1

   * - level
     - whole run (mW)
     - whole slots (mW)
     - slots 0 to 8, back to back (mW)
   * - ``prach_antenna``
     - 17.038
     - 17.185
     - 18.887
   * - ``bluetail_prach_metal_eco``
     - 123.790
     - 124.436
     - 131.982

The whole-slot window runs from edge 321 to edge 159,921 (2,781.94 to
1,388,109.94 ns) of the run's 161,020 cycles, and holds the bench's
15,600-cycle pause between the ninth and tenth slots. The back-to-back
window ends with the ninth slot at edge 129,921 (1,127,709.94 ns).

Partition, whole run, mW:

======================  =========  ==========  =====  ===========  ======  ======
unit                    registers  clock tree  SRAMs  other logic  blocks  total
======================  =========  ==========  =====  ===========  ======  ======
(clock tree)            0.000      2.876       0.000  0.000        0.000   2.876
arrival_multiplier      1.327      0.000       0.000  1.384        0.000   2.711
u_shared_multiplier     1.356      0.000       0.000  0.974        0.000   2.331
u_idft_engine           1.922      0.000       0.000  0.116        0.000   2.038
(top level)             0.560      0.000       0.000  1.230        0.000   1.790
u_coherent_accumulator  1.354      0.000       0.000  0.049        0.000   1.404
u_idft_ram_0            0.000      0.000       1.198  0.000        0.000   1.198
u_idft_ram_1            0.000      0.000       1.198  0.000        0.000   1.198
u_correlator            0.464      0.000       0.000  0.068        0.000   0.532
u_coherent_ram_0        0.000      0.000       0.284  0.000        0.000   0.284
u_coherent_ram_1        0.000      0.000       0.284  0.000        0.000   0.284
u_lane_deserializer     0.207      0.000       0.000  0.010        0.000   0.216
u_step_decoder          0.166      0.000       0.000  0.002        0.000   0.168
u_clock_gate            0.000      0.006       0.000  0.000        0.000   0.006
total                   7.357      2.882       2.964  3.835        0.000   17.038
======================  =========  ==========  =====  ===========  ======  ======

Partition registers, and those whose output changes in fewer than 5% of
cycles:

======================  =========  =====  ========  ===========
unit                    registers  mW     under 5%  mW under 5%
======================  =========  =====  ========  ===========
u_coherent_accumulator  325        1.354  245       0.955
u_correlator            117        0.464  117       0.464
(top level)             113        0.560  77        0.362
u_idft_engine           375        1.922  49        0.218
u_step_decoder          33         0.166  33        0.166
u_lane_deserializer     42         0.207  10        0.042
arrival_multiplier      232        1.327  5         0.023
u_shared_multiplier     262        1.356  5         0.019
total                   1499       7.357  541       2.250
======================  =========  =====  ========  ===========

Top, whole run, mW (each partition at its own run's figure, the PHY at its
Liberty's):

=======================  =========  ==========  =====  ===========  ======  =======
unit                     registers  clock tree  SRAMs  other logic  blocks  total
=======================  =========  ==========  =====  ===========  ======  =======
u_phy                    0.000      0.000       0.000  0.000        26.410  26.410
u_antenna_0              0.000      0.000       0.000  0.000        17.038  17.038
u_antenna_1              0.000      0.000       0.000  0.000        17.038  17.038
u_antenna_2              0.000      0.000       0.000  0.000        17.038  17.038
u_antenna_3              0.000      0.000       0.000  0.000        17.038  17.038
(clock tree)             0.000      7.817       0.000  0.000        0.000   7.817
u_lane_aligner           7.635      0.000       0.000  0.043        0.000   7.678
u_coefficient_generator  2.962      0.005       0.000  1.152        0.000   4.119
u_power_accumulator      1.590      0.000       0.000  0.002        0.000   1.592
(top level)              0.218      0.000       0.000  1.110        0.000   1.327
u_result_adder           0.972      0.000       0.000  0.004        0.000   0.976
u_register_file          0.962      0.000       0.000  0.000        0.000   0.962
u_band_stage             0.929      0.000       0.000  0.000        0.000   0.929
u_slot_sequencer         0.679      0.000       0.000  0.006        0.000   0.685
u_drift_estimator        0.539      0.000       0.000  0.001        0.000   0.541
u_report_port            0.446      0.000       0.000  0.000        0.000   0.446
u_partition_stage_0      0.412      0.000       0.000  0.000        0.000   0.412
u_partition_stage_2      0.402      0.000       0.000  0.000        0.000   0.402
u_partition_stage_1      0.402      0.000       0.000  0.000        0.000   0.402
u_partition_stage_3      0.402      0.000       0.000  0.000        0.000   0.402
u_group_control          0.258      0.000       0.000  0.000        0.000   0.259
u_ahb_slave              0.200      0.000       0.000  0.000        0.000   0.201
u_phy_control            0.025      0.000       0.000  0.000        0.000   0.025
u_peak_detector          0.021      0.002       0.000  0.001        0.000   0.024
u_reset_synchronizer     0.015      0.000       0.000  0.000        0.000   0.015
u_power_ram_0            0.000      0.000       0.007  0.000        0.000   0.008
u_power_ram_1            0.000      0.000       0.007  0.000        0.000   0.008
total                    19.069     7.823       0.015  2.320        94.563  123.790
=======================  =========  ==========  =====  ===========  ======  =======

Top registers:

=======================  =========  ======  ========  ===========
unit                     registers  mW      under 5%  mW under 5%
=======================  =========  ======  ========  ===========
u_power_accumulator      349        1.590   349       1.590
u_result_adder           234        0.972   234       0.972
u_register_file          201        0.962   201       0.962
u_band_stage             199        0.929   150       0.638
u_slot_sequencer         146        0.679   138       0.631
u_drift_estimator        130        0.539   130       0.539
u_lane_aligner           1308       7.635   104       0.479
u_report_port            98         0.446   98        0.446
u_coefficient_generator  606        2.962   80        0.310
u_group_control          61         0.258   61        0.258
(top level)              44         0.218   44        0.218
u_ahb_slave              96         0.200   96        0.200
u_partition_stage_0      82         0.412   45        0.195
u_partition_stage_1      80         0.402   43        0.186
u_partition_stage_2      80         0.402   43        0.185
u_partition_stage_3      80         0.402   43        0.185
u_phy_control            5          0.025   5         0.025
u_peak_detector          151        0.021   151       0.021
u_reset_synchronizer     2          0.015   2         0.015
total                    3952       19.069  2017      8.054
=======================  =========  ======  ========  ===========

Low-power revision (``p02``)
----------------------------

``make power-units power-slots GRADE=low_power`` on the revision's
partition and top of the clean run ``c07`` (the windows at ``41376fb``),
with the same corner, mode, run, seed and windows as ``p01``.

.. list-table::
   :header-rows: 1

   * - level
     - goal (mW)
     - whole run (mW)
     - whole slots (mW)
     - slots 0 to 8, back to back (mW)
   * - ``prach_antenna_low_power``
     - 13.0
     - 9.538
     - 9.629
     - 10.706
   * - ``bluetail_prach_low_power``
     - 95.0
     - 80.034
     - 80.437
     - 85.349

Both levels meet their goals in every window. Against release 1.3 the
partition draws 7.50 mW less over the whole run and the top 43.76 mW less,
30.0 mW of it in the four partitions. The top's own logic comes down from
29.23 to 15.47 mW.

Partition, whole run, mW:

======================  ========  ========  ========
unit                    p01       p02       change  
======================  ========  ========  ========
(clock tree)            2.876     1.503     -1.373
arrival_multiplier      2.711     0.316     -2.395
u_shared_multiplier     2.331     1.828     -0.503
u_idft_engine           2.038     1.324     -0.714
(top level)             1.790     1.408     -0.382
u_coherent_accumulator  1.404     0.312     -1.092
u_idft_ram_0            1.198     1.200     +0.002
u_idft_ram_1            1.198     1.198     +0.000
u_correlator            0.532     0.065     -0.467
u_coherent_ram_1        0.284     0.081     -0.203
u_coherent_ram_0        0.284     0.082     -0.202
u_lane_deserializer     0.216     0.205     -0.011
u_step_decoder          0.168     0.013     -0.155
u_clock_gate            0.006     0.000     -0.006
total                   17.038    9.538     -7.500
======================  ========  ========  ========

The arrival multiplier and the coherent accumulator lose most, since both
now idle behind their gates outside their steps, and the tree loses 1.37 mW
with its gated branches. Holding the shared multiplier's operands saved
0.50 mW.

Top, whole run, mW (each partition at its own run's figure, the PHY at its
Liberty's):

=======================  ========  ========  ========
unit                     p01       p02       change  
=======================  ========  ========  ========
u_phy                    26.410    26.408    -0.002
u_antenna_0              17.038    9.538     -7.500
u_antenna_3              17.038    9.538     -7.500
u_antenna_1              17.038    9.538     -7.500
u_antenna_2              17.038    9.538     -7.500
(clock tree)             7.817     5.229     -2.588
u_lane_aligner           7.678     1.825     -5.853
u_coefficient_generator  4.119     2.581     -1.538
u_power_accumulator      1.592     0.128     -1.464
(top level)              1.327     1.608     +0.281
u_result_adder           0.976     0.973     -0.003
u_register_file          0.962     0.078     -0.884
u_band_stage             0.929     0.927     -0.002
u_slot_sequencer         0.685     0.361     -0.324
u_drift_estimator        0.541     0.009     -0.532
u_report_port            0.446     0.013     -0.433
u_partition_stage_0      0.412     0.412     +0.000
u_partition_stage_3      0.402     0.402     +0.000
u_partition_stage_1      0.402     0.402     +0.000
u_partition_stage_2      0.402     0.404     +0.002
u_group_control          0.259     0.020     -0.239
u_ahb_slave              0.201     0.023     -0.178
u_phy_control            0.025     0.025     +0.000
u_peak_detector          0.024     0.023     -0.001
u_reset_synchronizer     0.015     0.015     +0.000
u_power_ram_0            0.008     0.008     +0.000
u_power_ram_1            0.008     0.008     +0.000
total                    123.790   80.034    -43.756
=======================  ========  ========  ========


The lane aligner's buffer draws 1.83 mW where the shift lines drew
7.68 mW, against the plan's 1.1 mW. Of it, 1.58 mW is in its 1,315
registers, 0.13 mW in its 74 gates and 0.11 mW in other logic. The result
adder, the band stage and the partition stages are release 1.1's units and
draw what they did (``runs/low_power.rst``). The top level's glue logic
draws 0.28 mW more. Both are traced in ``h01`` below.

Lane aligner and top-level glue (``h01``)
-----------------------------------------

We rebuilt the revision's partition and top and release 1.3's partition
and delivered top in a new build folder, and ran sign-off's power check
alone on each level (``--only power``, typical corner, ``func`` mode,
``workload`` run, seed 1). A top run with the power check alone counts
its partitions at zero, so that ``power_units.py`` stops on it
(``instances add up to 80.034 mW, the run reports 41.880 mW``). Each top
was therefore run from a copy of its configuration that sets
``power.macro_mw.prach_antenna`` to its own partition's figure, as
``make power-slots`` does. The four runs gave 9.5385, 80.034, 17.038 and
123.79 mW, and ``make power-units`` with and without ``GRADE=low_power``
gave the tables of ``p02`` and ``p01`` again to the last digit. We did not
compare the rebuilt DEFs with those of ``c08``.

Every figure below is from these runs' ``power/instances.tsv`` and
``activity/activity.tcl``, with the cells grouped by tracing the routed
netlists (``layout/final.v`` of the revision's top and
``metal_eco/final.v`` of the delivered top). The entry flops' power was
split by pin in the same timer session as sign-off's power check, computed
again with the activity of the D pins, then the scan data pins, then the
clock pins of all 1,152 entries set to zero.

The lane aligner
~~~~~~~~~~~~~~~~

The entries' own gates work as planned. Each entry's clock pulses in
0.58% of cycles, once every 72 of the 41.8% of cycles in which the control
gate is open, and the 1,152 entries' clock pins take 0.027 mW. Their D pins
take 1.093 mW. The write word goes to the D pins of all 72 entries, and its
16 bits change in 20.5% of cycles. A closed gate holds its entry's clock
low, and the scan flop's Liberty charges every D change made with the
clock low (``!CLK * RESET_B * !SCE``). So 71 of the 72 entries pay for
every word that they do not store. Only the 26 capture and status flops
and the 74 gates take the clock in every cycle.

The timer charges about 40 fJ for each D change, twice the Liberty table's
20 fJ. The D pin has a state-dependent group and a default group with the
same table, and the timer adds the two. Entry 5, bit 0, in the same
session with the timer's power debug messages on:

.. code-block:: text

   power:  D (!CLK*RESET_B)*!SCE  0.02  1.00  2.01e-14  4.80e-07 no pg_pin
   power:  D   0.02  1.00  2.01e-14  4.81e-07 no pg_pin

Sign-off judges the goals with this count, so we keep its figure. With one
group, the D pins would take 0.547 mW.

``u_lane_aligner``, whole run (revision's top, ``h01``):

=========================================================  =====  =====
part                                                       cells  mW
=========================================================  =====  =====
entry flops, D pins (the write word)                       1152   1.093
entry flops, clock pins                                           0.027
entry flops, scan data pins                                       0.013
entry flops, scan enable, reset, outputs and leakage              0.008
control group flops (control gate, open 41.8% of cycles)   102    0.256
capture and status flops (free clock)                      26     0.182
tap group flops (tap gate, open 0.1% of cycles)            35     0.001
entry gates (free clock in every cycle)                    72     0.129
control and tap gates                                      2      0.006
read tap decode (``read_index`` against each entry)        803    0.054
read mux                                                   890    0.021
write word logic                                           82     0.014
write select decode                                        123    0.009
other control logic                                        426    0.013
total                                                             1.825
=========================================================  =====  =====

The parts are rounded on their own. The unit's nets and clocks cost a
further 0.59 mW that power-units counts elsewhere, and that the plan's
figure leaves out:

=====================================================  =====  ==========  =====
part                                                   cells  counted in  mW
=====================================================  =====  ==========  =====
repeaters on the write word (16 bits to 1,152 D pins)  297    top level   0.152
repeaters on the select, tap and mux nets              281    top level   0.046
leaf buffers that feed only the 72 entry gates         12     clock tree  0.209
gated branch below the control gate                    30     clock tree  0.163
gated branches below the entry gates                   220    clock tree  0.020
=====================================================  =====  ==========  =====

The write word's 298 nets carry 3.04 pF of wire and 3.85 pF of pins, of
which 3.19 pF are the entries' D pins.

The plan counts a flop's cost at its clock pin ("Where the power goes" in
the plan's low-power section), and for gated entries that cost is near
zero, as the layout shows. It has no part for the D pins of flops whose
clock is stopped, and these take more than the whole difference. Without
them the unit would draw 0.73 mW against the plan's 1.1 mW. The broadcast
also needs 0.15 mW of repeaters, and the entry gates draw 0.13 mW with
0.21 mW of leaf buffers, on the free clock in every cycle.

A fix has to keep the write word off the entries that are not written, for
example by banking the entries behind a bank-selected copy of the word.
The RTL is unchanged in this run.

The top level's glue
~~~~~~~~~~~~~~~~~~~~

The top level's glue holds no clock gates, clock buffers or enable logic
of its own. Every gate is in a unit, and the tree builder's buffers count
as the clock tree. Synthesis leaves 465 glue cells at release 1.3's top
(``make synth-bluetail_prach``) and 492 at the revision's, 18 and 28 of
them buffers, and the glue's logic cells in the layout, spare gates
included, draw 0.002 mW. The glue's power is in the layout's repeaters
and the spare flops.

Top level's glue, whole run, mW (``h01``):

=====================================================  =========  ======  =========  ======  ======
kind                                                   p01 cells  p01 mW  h01 cells  h01 mW  change
=====================================================  =========  ======  =========  ======  ======
repeaters and hold buffers on the lane aligner's nets  842        0.100   2070       0.265   +0.165
repeaters and hold buffers on the coefficient bus      711        0.776   787        0.843   +0.067
repeaters and hold buffers on other nets               5085       0.102   6028       0.122   +0.021
spare flops                                            44         0.218   48         0.238   +0.020
repeaters and hold buffers, coefficient generator      615        0.129   832        0.138   +0.008
logic cells, spare gates included                      841        0.002   830        0.002   +0.000
port buffers                                           179        0.001   178        0.000   -0.000
scan enable tree                                       407        0.000   314        0.000   +0.000
tie cells                                              46         0.000   50         0.000   +0.000
total                                                  8770       1.327   11137      1.608   +0.280
=====================================================  =========  ======  =========  ======  ======

The ``p01`` columns are from the delivered top rebuilt for this run. A
repeater counts with a unit when that unit drives the net that it carries
or takes one of its loads, the lane aligner first. Fill, tap and decap
cells draw under 0.0001 mW and are left out.

- The lane aligner's write word accounts for 0.152 mW of the rise. Release
  1.3's shift lines joined neighbouring flops and had no such tree.
- The coefficient bus from the band stage to the four partition stages
  changes as often as before (0.147 against 0.146 times a cycle), but it
  now runs over 68.5 pF of wire with 934 repeaters, where it had 63.1 pF
  and 848.
- The spare set is 1% of the cells placed at the top, which are 24,180
  in the revision and 21,824 in release 1.3, so it holds 24 groups
  instead of 22. The four extra spare flops sit on the free clock.

Not traced
~~~~~~~~~~

- Why the coefficient bus is longer. We did not compare the placements.
- The coefficient generator, the clock tree outside the lane aligner's
  branches, and the partition.
- The slot windows of ``make power-slots``. Only the whole run was split.
- Whether the kit means the D pin's default group to add to its
  state-dependent group. No other power tool was run.
- The grouping is our own netlist tracing and is not kept in the
  repository.

Compact derivative (``p03``)
----------------------------

``make power-units power-slots GRADE=compact`` on the sign-off runs of
``a07`` (partition) and ``a08`` (top), against the revision's ``p02``.
The derivative has the revision's RTL, so only the layout moves its
power.

==========================================  ==========  ==========  ==========  ==========
window, mW                                  partition   partition   top         top
                                            ``p02``     ``p03``     ``p02``     ``p03``
==========================================  ==========  ==========  ==========  ==========
whole run                                   9.538       9.655       80.034      79.740
whole slots, edges 321 to 159,921           9.629       9.746       80.437      80.148
slots 0 to 8, edges 321 to 129,921          10.706      10.838      85.349      85.114
==========================================  ==========  ==========  ==========  ==========

Every window meets the goals of 13.0 and 95.0 mW (``goal:`` lines of
``make power-slots``).

Partition, whole run, mW:

======================  ========  ========  ========
unit                    p02       p03       change
======================  ========  ========  ========
u_shared_multiplier     1.828     1.825     -0.003
(clock tree)            1.503     1.499     -0.004
(top level)             1.408     1.487     +0.079
u_idft_engine           1.324     1.349     +0.025
u_idft_ram_0            1.200     1.198     -0.002
u_idft_ram_1            1.198     1.199     +0.001
arrival_multiplier      0.316     0.318     +0.002
u_coherent_accumulator  0.312     0.313     +0.001
u_lane_deserializer     0.205     0.212     +0.007
u_coherent_ram_0        0.082     0.082     +0.000
u_coherent_ram_1        0.081     0.082     +0.001
u_correlator            0.065     0.071     +0.006
u_step_decoder          0.013     0.015     +0.002
u_clock_gate            0.000     0.005     +0.005
total                   9.538     9.655     +0.117
======================  ========  ========  ========

Top, whole run, mW (each partition at its own run's figure, the PHY at its
Liberty's):

=======================  ========  ========  ========
unit                     p02       p03       change
=======================  ========  ========  ========
u_phy                    26.408    26.411    +0.003
u_antenna_1              9.538     9.655     +0.117
u_antenna_2              9.538     9.655     +0.117
u_antenna_0              9.538     9.655     +0.117
u_antenna_3              9.538     9.655     +0.117
(clock tree)             5.229     4.621     -0.608
u_coefficient_generator  2.581     2.596     +0.015
u_lane_aligner           1.825     1.832     +0.007
(top level)              1.608     1.441     -0.167
u_result_adder           0.973     0.975     +0.002
u_band_stage             0.927     0.922     -0.005
u_partition_stage_0      0.412     0.412     +0.000
u_partition_stage_2      0.404     0.405     +0.001
u_partition_stage_3      0.402     0.399     -0.003
u_partition_stage_1      0.402     0.399     -0.003
u_slot_sequencer         0.361     0.360     -0.001
u_power_accumulator      0.128     0.128     +0.000
u_register_file          0.078     0.077     -0.001
u_phy_control            0.025     0.026     +0.001
u_peak_detector          0.023     0.024     +0.001
u_ahb_slave              0.023     0.023     +0.000
u_group_control          0.020     0.018     -0.002
u_reset_synchronizer     0.015     0.015     +0.000
u_report_port            0.013     0.013     +0.000
u_drift_estimator        0.009     0.009     +0.000
u_power_ram_1            0.008     0.008     +0.000
u_power_ram_0            0.008     0.008     +0.000
total                    80.034    79.740    -0.294
=======================  ========  ========  ========

The top's tree draws 0.61 mW less over a die 1.9 mm2 smaller, and its
own glue 0.17 mW less. Each partition draws 0.12 mW more, 0.08 mW of it in
cells at the partition's own top level and 0.03 mW in the transform
engine, and the top as a whole draws 0.29 mW less. We did not trace the
partition's top-level cells further.
