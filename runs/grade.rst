122.88 MHz grade
================

The grade builds release 1.1 at a ``clk_core`` period of 8.138 ns in the
release's footprint (``doc/plan.rst``, "122.88 MHz grade"). It needed no
RTL change and no layout setting of its own: synthesis reads the grade's
period, and the release's flow closed both levels once the partition's
port budgets had been derived again. Every run here used the committed
flow with its default thread counts (4 for the stages, 8 for the router).

First layouts and the budgets (``g01``)
---------------------------------------

The first grade layouts kept the release's data budgets and gave the reset
a 4.7 ns setup budget and a +0.4 ns hold budget. With the hold budget above
the top's reset arrival, the partition's hold repair put no delay cell at
``rst_core_n``, where the release has ``rebuffer1461`` (``dlygate4sd1``)
and ``hold4360`` (``dlygate4sd3``). The pin now drives two ``buf_8``
buffers. The routed partition's worst recovery path in the flow was
+0.49 ns at ``u_coherent_accumulator.read_register_1[4]``.

``make flat-timing GRADE=122``, on the routed layouts with the flow's own
extraction at max, nominal and min RC in place of sign-off's, gave:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ns)
     - hold (ns)
     - insertion (ns)
     - skew (ns)
   * - slow
     - +0.109 (``rpt_ready`` to ``u_report_port.rpt_data[46]``)
     - +0.353
     - 2.705 to 3.208
     - 0.503
   * - typical
     - +1.745
     - +0.198
     -
     -
   * - fast
     - +2.482
     - +0.097
     -
     -

The worst setup path is a report input, whose budget counts from the mean
arrival over every register of the flat design, 0.21 ns later than over
the top's own registers that the top's sign-off averages. The partition
port budgets were derived from this run once, by the release's rule
(``doc/plan.rst``, "Port budgets"):

::

    group    dir        setup    budget       new      hold    budget       new
    lane_    input      0.868       1.9       1.4     0.045      -0.3     -0.30
    coef_    input      0.895       1.3       1.4     0.035      -0.3     -0.30
    seq_     input      0.670       1.4       1.2    -0.205      -0.3     -0.55
    rst_     input      3.777       4.7       4.3     2.252       0.4      1.95
    res_     output     1.037       1.1       1.6     0.154      -0.3     -0.15
    sts_     output     0.813       1.0       1.4     0.249      -0.3     -0.10

(slow corner; the reset's least hold figure, 0.851 ns, is at the fast
corner, which allows up to +0.55 ns.) The result group used 1.037 ns of
its release budget of 1.1 ns, and its new budget is 1.6 ns. The reset's
setup budget is 4.3 ns, since the grade's top reaches the partitions'
reset pins sooner than the release's (3.777 against 4.162 ns).

Layouts on the derived budgets (``g02``)
----------------------------------------

Both levels were laid out again with the derived budgets and timed flat the
same way before sign-off. Every group stays inside its new budget at every
corner, and the slow corner's setup figures are 0.745 (lane), 0.992
(coefficient), 1.021 (command), 3.986 (reset), 0.888 (result) and 0.762 ns
(status). The reset's least hold figure fell to 0.699 ns at the fast
corner, above its 0.4 ns budget, so the 0.15 ns kept below the rule's
figure in ``g01`` was used. Flat setup is +0.303 ns (inside
``u_antenna_2/u_shared_multiplier``), hold +0.071 ns, insertion 2.903 to
3.564 ns and skew 0.661 ns at the slow corner.

The flow's closing report on the partition reads +0.16 ns at
``u_idft_ram_1.u_macro/A_MEN``. The flow leaves ``scan_en`` and
``test_mode`` free, and sign-off's functional mode, which holds both, gives
that pin 6.30 ns of setup slack, so the flow's path starts at one of them.

Sign-off of the layouts (``g02``)
---------------------------------

The first whole run of ``signoff/prach_antenna_122.toml`` (``g02a``)
failed four checks, ``bench``, ``coverage``, ``mutants`` and ``gatesim``,
on one test::

    ERROR coverage     1 of 2 items passed, 631 s
            error run: run test=no_occasion of bluetail_prach_tb does not pass:
            BENCH FAIL no_occasion: clk_core and hclk line up only every
            81380000 ps (at 72684.2 ns, core cycle 8931)

and ``record``, since the configuration had no rows in ``runs/signoff.csv``
yet. Everything else passed, timing included. The testbench's sweep of a
``STATUS`` read or write against a late marker starts each trial where both
clocks are in phase again, and refuses to wait more than 20 us for that.
At 8.138 ns and 20 ns the phases repeat every 81.38 us. The grade's
benches therefore run ``clk_core`` at 8.130 ns (phases every 16.26 us),
which the grade's design descriptions carry, while the SDC and every
timing check keep 8.138 ns. A trial of that test alone at 8.130 ns passed
(47 s), and sign-off notes the difference in its power check::

    pass period/clk_core: the workload test=workload runs clk_core at 8.13 ns,
         and the mode func signs it off at 8.138 ns

Both configurations were then run whole with ``--record``, the partition
first:

.. list-table::
   :header-rows: 1

   * - figure
     - ``prach_antenna_122``
     - ``bluetail_prach_122``
   * - verdict
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 30 passed
   * - setup, slow (ns)
     - +0.304 (``u_shared_multiplier.real_real[29]``)
     - +0.391 (``u_drift_estimator.x[29]`` from ``count[1]``)
   * - hold, fast (ns)
     - +0.118 (``u_idft_ram_0.u_macro/A_MEN``)
     - +0.071 (``u_partition_stage_2.lane_data_out[2]``)
   * - recovery, slow / removal, fast (ns)
     - +0.973 / +0.523 at ``u_coherent_accumulator``
     -
   * - power, workload (mW)
     - 18.33
     - 131.12
   * - static IR (% of supply)
     - 0.035
     - VDD 0.754, VSS 0.885, VDDPHY 0.014
   * - coverage, lines / branches (%)
     - 98.9 / 98.8
     - 99.0 / 98.1
   * - mutants caught, all / control (%)
     - 96.7 / 85.0
     - 96.7 / 85.0
   * - cells placed, utilization
     - 18,138, 53.4%
     - 27,789 at the top, 76.0%
   * - time
     - 17 minutes
     - 18 minutes

The top's worst paths at slow, against the plan's forecast:

.. list-table::
   :header-rows: 1

   * - path
     - forecast at 8.138 ns
     - ``g02``
   * - ``u_reset_synchronizer.second_stage`` to ``u_antenna_1/rst_core_n``
     - +0.184
     - +2.936 (the worst partition reset pin, ``u_antenna_0``, +1.319)
   * - ``u_drift_estimator.count[1]`` to ``v[17]``
     - +0.186
     - ``v[17]`` +0.444; the worst, ``x[29]`` from ``count[1]``, +0.391
   * - ``u_power_ram_0`` read to ``u_power_accumulator.read_register_0``
     - +0.381
     - +0.425
   * - partition, ``x_real[6]`` to ``real_imag[31]``
     - +0.021
     - +0.600 (``real_imag[31]``), the worst +0.304
   * - flat, worst setup
     - +0.020
     - +0.303

With the delay cells gone from the partition's reset pin, the partition's
setup arc at ``rst_core_n`` is short, and the top's reset paths have over
1.3 ns to spare. The partition's worst recovery is +0.973 ns, above the
+0.41 ns forecast, since its budget came out at 4.3 ns rather than 4.7 ns.
Synthesis reads the grade's period, and its partition netlist has 1% more
logic cells than the release's (12,709 against 12,566). The multipliers
and the drift estimator met the period with the release's flow and
settings.

The top's ``VSS`` drop stayed at 0.885%, not near the forecast 0.95%. Its
worst point is under the PHY (229.8, 2397.96 um), whose current is the
fixed figure of its view, and the partitions' extra current does not reach
that corner.

``make correlate GRADE=122`` put the flow's slack within 2.9 ps of
sign-off's at the three worst setup and hold endpoints of both levels, and
``make flat-timing GRADE=122`` on the sign-off outputs passed every item
in both modes at three corners (27, 27, 27, 19, 19 and 19), with the same
figures as the layout-based run above.

The kit's extra DRC rules (``d02``, ``d03``)
--------------------------------------------

The top's sign-off runs the kit's main rules only, as a release run does
over 10,000 cells. ``make drc-extra`` runs the kit's extra rule deck
(``sg13g2_maximal.drc``, 272 rules) on the delivered top's GDS with
KLayout, 4 threads, and counts the markers of its report. Both runs shared
the machine with other runs, and both GDS files are the same files (MD5)
as those that run ``c05`` delivered.

.. list-table::
   :header-rows: 1

   * - run
     - GDS
     - time
     - markers
   * - ``d02``
     - release 1.1's changed top, ``build/bluetail_prach/metal_eco/final.gds``
     - 106 minutes
     - 0 in 272 rules
   * - ``d03``
     - the grade's top, ``build/bluetail_prach_122/layout/final.gds``
     - 110 minutes
     - 0 in 272 rules

::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 6393.53 seconds
    0 markers in 0 rules, 272 rules checked

The counter was seen to fail on a report with one marker written by
KLayout's report API (``FAIL rule/NW.c1.dig: 1 markers``, exit 1) and on
an unreadable report.

Clean run ``c05`` and release runs ``r03``
------------------------------------------

Run ``c05`` is one ``make signoff`` in a clean clone of ``2f8cc91`` with an
empty ``build/``. The release chain and the grade's chain ran side by side,
each with its own threads (4 for sign-off and the stages, 8 for the
router), and the make exited 0 after 57 minutes::

    SIGNOFF PASS prach_antenna: 29 passed
    SIGNOFF PASS bluetail_prach: 31 passed
    SIGNOFF PASS bluetail_prach_metal_eco: 32 passed
    SIGNOFF PASS prach_antenna_122: 29 passed
    SIGNOFF PASS bluetail_prach_122: 31 passed
    make signoff took 57 minutes

Every project check passed in both chains: the slack correlation of both
levels, both floorplan checks (48 and 71), the four-state checks (11 and
41), the scan shift of both levels (10 and 40) and of the changed top (40),
flat timing in both modes at three corners (27, 27, 27, 19, 19 and 19),
and the twelve view sessions (11 each). Every ``record`` check passed
against ``runs/signoff.csv``, and every routed DEF is the same file as in
the working build: the release's partition and top as in ``c04``
(``ffe53b94...``, ``c63be831...``), the grade's as in ``g02``
(``d2497a58...``, ``84422dff...``). The sign-off logs are in
``signoff/*.txt``.

In the checkout of ``c05`` the grade's configurations were then run with
the release bars, each with its own ``--out``::

    SIGNOFF PASS prach_antenna_122: 29 passed          (12.3 minutes)
    SIGNOFF PASS bluetail_prach_122: 31 passed         (19.7 minutes)

The logs are in ``signoff/prach_antenna_122_release.txt`` and
``signoff/bluetail_prach_122_release.txt``.

The routed grade is drawn in ``bluetail_prach_122_routed.png`` and
``prach_antenna_122_routed.png`` (run ``c05``), made and reduced as the
release's pictures are.
