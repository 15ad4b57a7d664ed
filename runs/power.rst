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
draws 0.28 mW more, which was not traced further.
