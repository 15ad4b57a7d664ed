Flat timing of both levels
==========================

Run ``f01`` timed the routed top with its four routed partitions linked as
real modules, each with its own extracted parasitics (``make flat-timing``,
``scripts/flat_timing/flat_timing.tcl``), in one session a corner, with the
functional SDC of the top and propagated clocks. The top's netlist and
parasitics came from its first whole sign-off run, the partition's from
run ``b04``. Both corners took about 19 s together.

Slack
-----

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ns)
     - hold WNS (ns)
     - into a partition, setup / hold (ns)
     - out of a partition, setup / hold (ns)
   * - slow, max RC
     - +0.521
     - +0.207
     - +1.633 / +1.456
     - +5.406 / +1.572
   * - fast, min RC
     - +2.730
     - +0.067
     - +5.578 / +0.492
     - +7.239 / +0.560

TNS is zero at both corners. The worst setup path lies inside the top's
drift estimator and the worst hold path inside its lane aligner. The paths
across the partition boundary have ample slack at both corners, so finding
9 of the design review holds flat.

Insertion and skew
------------------

Late arrival from the ``clk_core`` pin, in ns. The PHY's capture flops
count its pin arrival plus its internal insertion (0.9 ns slow, 0.387 ns
fast).

.. list-table::
   :header-rows: 1

   * - sinks
     - slow
     - fast
   * - top registers (3,812)
     - 2.341 to 2.799
     - 1.034 to 1.269
   * - power SRAM clock pins (2)
     - 2.527 to 2.572
     - 1.095 to 1.115
   * - partition registers (5,868)
     - 2.482 to 2.699
     - 1.107 to 1.264
   * - partition SRAM clock pins (24)
     - 2.357 to 2.521
     - 1.049 to 1.154
   * - PHY capture flops
     - 2.541
     - 1.126
   * - all sinks, max and skew
     - 2.799 and 0.457
     - 1.269 and 0.235

The specification allows 5.1 ns and 0.8 ns. The timer's own clock latency
report mixes early and late arrivals and reads 0.727 ns of skew at the slow
corner, also within the limit.

Partition port budgets
----------------------

Setup is taken at the slow corner and hold at the fast one, over all four
partitions. The new setup budget is the time used outside plus 0.5 ns,
rounded up to 0.1 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - used outside (ns)
     - setup budget, first and new (ns)
     - hold figure (ns)
     - hold budget (ns)
   * - ``lane_``
     - 1.317
     - 4.774 to 1.9
     - 0.008
     - -0.3, kept
   * - ``coef_``
     - 0.773
     - 4.774 to 1.3
     - -0.006
     - -0.3, kept
   * - ``seq_``
     - 0.856
     - 4.774 to 1.4
     - 0.013
     - -0.3, kept
   * - ``rst_core_n``
     - 3.708
     - 4.774 to 4.3
     - 0.834
     - -0.3, kept
   * - ``res_``
     - 0.574
     - 4.774 to 1.1
     - 0.045
     - -0.3, kept
   * - ``sts_``
     - 0.493
     - 4.774 to 1.0
     - 0.064
     - -0.3, kept

The setup budgets fell because each partition's stage register at the top
sits beside its pins, so the outside path is a clock-to-output and a short
wire. The lane group keeps the most because the lane stage of
``u_antenna_1`` is the latest sink of the top's tree. The reset keeps more
still, since its buffer tree spans the top. The hold window was kept: the
closest port leaves 0.294 ns of its 0.3 ns unused. Scan ports keep 4.774 ns
because functional timing does not reach them. The partition alone with
the new budgets moves from +0.334 to +0.528 ns of setup slack, and its
timing views do not depend on port delays, so the top needs no change.

Not covered
-----------

Shift mode and the typical corner were not run flat. Six partition outputs
drive nothing at the top (``res_valid`` and ``res_kind`` of ``u_antenna_1``
to ``u_antenna_3``, which synthesis of the top merged with those of
``u_antenna_0``) and are listed rather than timed. The timer credits no
clock path shared at the hierarchical pins, so output figures are
pessimistic by up to about 0.14 ns.

Shift mode and the typical corner
---------------------------------

Run ``f02`` extended ``make flat-timing`` to the shift mode
(``constraints/bluetail_prach.shift.sdc``: 40 ns on both clocks, with
``scan_en`` and ``test_mode`` held high) and to the typical corner, so the
target now makes six sessions, each mode at the slow, fast and typical
corners with that corner's extracted parasitics. The functional logs keep
their names (``slow.log``), and the shift logs are ``shift_CORNER.log``. A
session fails on negative slack, on a missing input, on a report it cannot
read, and also when it exits with an error or ends without its closing
count. In shift mode the boundary checks and budgets cover the chains
(``scan_in`` and ``scan_out`` of each partition) against
``constraints/prach_antenna.shift.sdc``.

The inputs were the sign-off outputs of the present layouts: the top's
routed database of 2026-12-21 13:45 UTC (``final.def`` sha256
``7546be98...``, signed off by ``t05`` to ``t08``) and the partition's of
12:17 UTC (``fab47cf1...``, signed off by ``b04`` and ``b05``), with the
parasitics that sign-off extracted from them. The scripts were those of
commit ``590d576``. The six sessions took 25 s with 4 threads.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - worst setup path
     - hold WNS (ns)
     - worst hold path
   * - func, slow
     - +0.500
     - ``u_reset_synchronizer.second_stage`` to
       ``u_band_stage.res_data_out[91]/RESET_B``
     - +0.216
     - ``u_antenna_3/u_idft_engine.write_data_1[29]`` to
       ``u_antenna_3/u_idft_ram_1.u_macro/B_DIN[29]``
   * - func, typical
     - +2.088
     - ``u_antenna_3/lane_register[0]`` to ``scan_out[12]``
     - +0.141
     - as at slow
   * - func, fast
     - +2.717
     - ``u_antenna_2/coefficient[12]`` to ``scan_out[9]``
     - +0.063
     - ``scan_in[16]`` to ``u_lane_aligner.g_lane[0].line[9]/SCD``
   * - shift, slow
     - +16.575
     - ``u_antenna_2/coefficient[12]`` to ``scan_out[9]``
     - +0.312
     - ``u_partition_stage_3.coef_data_out[5]`` to
       ``u_partition_stage_3.res_data_out[24]/SCD``
   * - shift, typical
     - +17.748
     - ``u_antenna_3/lane_register[0]`` to ``scan_out[12]``
     - +0.162
     - ``u_report_port.rpt_data[3]`` to ``u_report_port.rpt_data[24]/SCD``
   * - shift, fast
     - +18.377
     - ``u_antenna_2/coefficient[12]`` to ``scan_out[9]``
     - +0.063
     - ``scan_in[16]`` to ``u_lane_aligner.g_lane[0].line[9]/SCD``

TNS is zero in every session. The functional figures differ from those of
``f01`` (+0.521 and +0.067 ns) because the top has been routed again since.
The shift setup paths end at the scan
outputs, whose 20 ns output delay is half the shift period, and the worst
fast hold path is the same top chain input in both modes. The kit's scan
flops time their ``D`` and ``SCD`` pins whatever ``scan_en`` holds, so each
mode also times the other's flop-to-flop paths. The tree does not depend on
the mode, and insertion and skew read the same in both (2.889 ns and
0.349 ns at slow, 1.321 ns and 0.206 ns at fast, 1.894 ns and 0.262 ns at
typical).

The slow shift session reports its worst setup path as follows:

.. code-block:: text

   2.776    2.776   clock network delay (propagated)
   0.356    3.132 ^ u_antenna_2/coefficient[12]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   0.786    3.919 ^ u_antenna_2/scan_out_buffer_1/X (sg13g2_dlygate4sd3_1)
   ...
   0.001    5.686 ^ scan_out[9] (out)
 -20.000   22.261   output external delay
           16.575   slack (MET)

Sign-off times the top with each partition as its abstract. Flat timing
reads a little less slack in every session that both ran, because each
partition's own wires and cells now stand behind its pins:

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - top sign-off, ``t05``
     - flat, ``f02``
   * - func setup, slow
     - +0.574
     - +0.500
   * - func hold, fast
     - +0.073
     - +0.063
   * - shift setup, slow
     - +16.690
     - +16.575
   * - shift hold, slow
     - +0.334
     - +0.312
   * - shift hold, fast
     - +0.073
     - +0.063

The chains' first budgets are met at every corner. At slow the top uses
21.333 ns of the 22.0 ns ``scan_in`` budget (``u_antenna_2/scan_in[3]``) and
21.266 ns of the ``scan_out`` budget (``u_antenna_2/scan_out[1]``), of which
20 ns is the top's own port delay. The hold figures are -0.050 ns for
``scan_in`` and +0.132 ns for ``scan_out`` at fast, inside the -0.3 ns
window. The budgets were left as they are.

Functional budget miss
~~~~~~~~~~~~~~~~~~~~~~

The functional slow session fails one item on the present layouts, which
``f01`` did not see on the top's first routed layout:

.. code-block:: text

   FAIL budget_setup_res_: flat 1.234 ns at u_antenna_0/res_data[13], budget -max 1.1 ns
   26 passed, 1 failed

The top's wire from the pin to ``u_partition_stage_0.res_data_out[13]`` now
runs through three slew-repair buffers (``load_slew8706``,
``load_slew8658``, ``load_slew8123``) and takes 0.805 ns, and that stage
register's clock arrives 0.2 ns before the partition's mean of 2.627 ns.
Slack on the path is still +5.192 ns. The budgets were derived once and
are not derived again, so the top's repair must keep this wire within the
budget. It is open, and ``make flat-timing`` fails until it is fixed.

Failing inputs
~~~~~~~~~~~~~~

The shift sessions were seen to fail on three bad inputs, made in the build
folder and not committed:

- A copy of the top's shift SDC with a 4 ns clock in place of 40 ns
  (``FLAT_CONSTRAINTS``). All three corners failed, at slow with setup
  -4.153 ns (TNS -23,512.9 ns), the chains' boundary setup -1.381 ns in and
  -1.425 ns out, and ``budget_setup_scan_out``.
- The partition's slow SPEF left out (``FLAT_PARTITION_SIGNOFF``). The slow
  session failed at once on ``inputs ... missing .../slow_1p08V_125C.spef``
  and the other two passed.
- A copy of the top's shift SDC with a bracket left open. The session
  stopped with ``Error: flat_timing.tcl, 126 missing close-bracket`` and
  exit code 1, with no closing count, and the target failed.

Not covered
~~~~~~~~~~~

No mode times the scan capture cycle, with ``test_mode`` high and
``scan_en`` low, and sign-off has no such mode either. The six unloaded
partition outputs and the clock pessimism of up to 0.14 ns noted for
``f01`` apply to ``f02`` too.

Closed layouts (``f03``)
------------------------

Run ``f03`` is ``make flat-timing`` on the parasitics of the clean run
``c02``, with the partition's stage registers beside their pins, the
chained buffers removed, the spare cells and the Metal5 straps in place
(``closure.rst``). Shift mode passes at all three corners and the
functional mode at the typical and fast corners. The functional slow
session fails two items:

.. code-block:: text

   FAIL setup: worst slack -0.037 ns, total negative slack -0.057 ns, from u_peak_detector.state[1]$_DFFE_PP0P_/Q to u_report_port.rpt_data[33]$_DFFE_PP0P_/D
   PASS hold: worst slack 0.367 ns, total negative slack 0.000 ns, from u_antenna_0/u_idft_engine.write_data_0[20]$_DFF_PN0_/Q to u_antenna_0/u_idft_ram_0.u_macro/B_DIN[20]
   PASS insertion: 2.131 to 2.770 ns, limit 5.1 ns
   PASS skew: 0.639 ns, limit 0.8 ns
   FAIL budget_setup_rst_: flat 4.801 ns at u_antenna_1/rst_core_n, budget -max 4.3 ns
   PASS budget_setup_res_: flat 1.075 ns at u_antenna_2/res_data[10], budget -max 1.1 ns
   25 passed, 2 failed

The result group's overrun of ``f02`` is gone. The causes of the two
misses and the attempts made on them are in ``closure.rst``.

Release layouts (``f04``)
-------------------------

Run ``f04`` is the ``make flat-timing`` step of the clean run ``c03`` (commit
``a4ebffa``), on that run's parasitics of both levels, after the top's
partition reset driver and hold-repair changes (``closure.rst``, ``x02``).
All six sessions pass:

.. list-table::
   :header-rows: 1

   * - session
     - setup (ns)
     - hold (ns)
     - insertion (ns)
     - skew (ns)
     - items
   * - functional, slow
     - +0.562
     - +0.344
     - 2.805 to 3.204
     - 0.400
     - 27 passed
   * - functional, typical
     - +2.146
     - +0.212
     - 1.804 to 2.069
     - 0.265
     - 27 passed
   * - functional, fast
     - +2.795
     - +0.086
     - 1.224 to 1.435
     - 0.210
     - 27 passed
   * - shift, slow
     - +16.634
     - +0.344
     - 2.805 to 3.204
     - 0.400
     - 19 passed
   * - shift, typical
     - +17.806
     - +0.212
     - 1.804 to 2.069
     - 0.265
     - 19 passed
   * - shift, fast
     - +18.428
     - +0.086
     - 1.224 to 1.435
     - 0.210
     - 19 passed

At the slow corner the partition port groups use 0.991 ns (lane), 0.978 ns
(coefficient), 0.718 ns (command), 2.919 ns (reset), 0.898 ns (result) and
0.666 ns (status) of their setup budgets of 1.9, 1.3, 1.4, 4.3, 1.1 and
1.0 ns. The worst functional setup path now lies inside a partition
(``u_antenna_0/u_shared_multiplier``), and the PHY's capture flops sit at
2.986 ns, inside the registers' spread.
