Closure: grid, spares, repair stage and port stages
===================================================

These runs took both levels from the layouts of ``b05`` and ``t05`` to the
layouts of the release run. Each change was judged on the routed layouts
with ``--only slack,electrical,parasitics`` runs of sign-off and with
``make flat-timing`` on their parasitics, and both levels were then signed
off whole from a clean checkout (``README.rst``).

Top DRC
-------

The 8,192 ``metal1_pin_Offgrid`` markers of ``t05`` came from a renamed
copy of the kit's 1P SRAM inside the partitions, not from the mirrored
placements. ``top_backend.rst`` gives the trace. The GDS merge now reads
the partition's layout before the kit's files, so that no kit master is
renamed. A first fix, which pointed the renamed copies at the kit's
masters, made the partition's cell in the top differ from its own GDS,
and the top's LVS failed on that.

Partition grid on Metal5
------------------------

The first attempt put Metal5 straps into the grid generator's core grid,
each over a rail of its own net. The generator stopped with PDN-0179: it
found "channels" between the Metal5 straps on Metal1 that it could not
repair. The straps are now drawn by query after the generator, 2.0 um
wide on every seventh rail, so that ``VDD`` and ``VSS`` alternate 26.46 um
apart, and they end at each SRAM's halo. Each takes in the existing via
stacks from its rail to the TopMetal1 straps of its net. The partition has
35 such straps. Global routing found no overflow (15.6% of the resources
used), and the sign-off ``grid`` and ``ir`` checks pass. The floorplan
check now requires core straps on Metal1, Metal5 and TopMetal1 in the
partition. It was seen to fail on a DEF whose Metal5 straps were removed:

.. code-block:: text

   FAIL grid_layers_VDD: core straps on Metal1 TopMetal1, planned Metal1 Metal5 TopMetal1
   FAIL grid_layers_VSS: core straps on Metal1 TopMetal1, planned Metal1 Metal5 TopMetal1

Spare cells
-----------

A stage between scan stitching and detailed placement (``flow/spares.tcl``)
adds the spare groups. The first version spread them over an even grid of
free points, which at the top left 6 places for 22 groups, since the
partitions cover most of its core. The groups now go to the middle cell of
grid bins that hold logic: 16 groups (192 cells) in the partition and 22
(264 cells) at the top. The spare flops first had their clock pins tied
low, and the stage check stopped at 32 unclocked registers (STA-9762).
They now hang on ``clk_core``.

The scan shift check counted the spare flops as scan flops left off the
chains, and failed in CI. It now counts them apart and fails if one is on
a chain. The equivalence proof of the placed partition passed with the
spares in place.

Closing repair stage
--------------------

``flow/eco.tcl`` runs after detailed routing on the extracted database.
It repairs only where setup is under 0.05 ns, hold under the flow's
0.1 ns margin or a slew or load limit is broken, keeps the old cells in
place and reroutes only the nets of new, resized or moved cells. On the
final layouts it found hold under the margin at both levels:

.. list-table::
   :header-rows: 1

   * - level
     - setup before / after (ns)
     - hold before / after (ns)
     - nets rerouted
   * - partition
     - +0.585 / +0.588
     - +0.023 / +0.133
     - 391
   * - top
     - -0.437 / -0.111
     - +0.038 / +0.115
     - 962

These are the flow's own figures on the base SDC, in which ``scan_en`` is
timed at the functional period. The top's worst paths there end at the
partitions' ``scan_en`` pins, which sign-off holds by case analysis in
the functional mode and times at 40 ns in shift.

Port stages and buffer chains
-----------------------------

Flat timing of the first rebuilt layouts missed three of the partition's
port budgets at the slow corner: the result group used 1.981 ns of
1.1 ns, the status group 1.268 of 1.0 and the reset 4.412 of 4.3. The top's
registers at the partition ports sat halfway between the pins and the
band, and the reset tree ran through up to eight one-load buffers in a
row. Two changes followed:

- After global placement the top places each register that takes a
  partition output or drives a partition input beside its pin in the edge
  channel (322 registers), and the driver of the partitions' reset at the
  middle of their four reset pins.
- After the repairs of global routing, buffers that drive a single buffer
  within 20 um are removed and the repairs run again (273 at the top and
  25 in the partition on the final layouts).

The result and status budgets are then met at every corner. Two more
attempts were made on scratch copies of the top and were not taken:

- The reset synchronizer also moved to the middle of the partitions'
  reset pins. Its second stage drives the top's own reset tree as well,
  and the top's sign-off slack fell to -0.212 ns.
- The reset driver left where the placer puts it, the stage registers
  still beside their pins. Flat setup then passed (+0.193 ns), the reset
  used 4.163 ns of its 4.3 ns and skew was 0.476 ns, and the top's
  sign-off setup was +0.507 ns. But hold repair at the top put three
  buffers (1.2 ns) between ``u_antenna_1/res_data[9]`` and its stage
  register, and the result and status groups used 1.550 and 1.475 ns of
  their 1.1 and 1.0 ns. The stage register beside the pin sees the
  partition's output too early for its hold, so the top delays it.

Frozen outline
--------------

The first rebuilt partition came out 1763.04 um wide, one site more than
the frozen 1762.56 um, since the outline still followed the synthesized
area and synthesis gave one more cell. The top's die then measured
9,967,424 um2, over the locked goal of 9,965,000 um2. The floorplan now
prints the derived core beside the frozen one and uses the frozen
1742.40 x 918.54 um core.

Results on the final layouts
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (``b05``, ``t05``, ``f02``)
     - after
   * - partition setup, sign-off (ns)
     - +0.873
     - +0.547
   * - partition hold, sign-off (ns)
     - +0.088
     - +0.144
   * - top setup, sign-off (ns)
     - +0.574
     - +0.206
   * - top hold, sign-off (ns)
     - +0.073
     - +0.125
   * - flat setup, slow, functional (ns)
     - +0.500
     - -0.037
   * - flat hold, fast, functional (ns)
     - +0.063
     - +0.092
   * - flat skew over every sink, slow (ns)
     - 0.349
     - 0.639
   * - reset budget used, flat slow (ns, of 4.3)
     - 3.708 (``f01``)
     - 4.801
   * - result budget used, flat slow (ns, of 1.1)
     - 1.234
     - 1.075

The figures after come from ``--only`` runs of sign-off on the final
layouts and from ``make flat-timing`` on their parasitics (run ``f03``).

Open after closure
------------------

``make flat-timing`` fails at the slow corner in the functional mode on
two items, and passes in every other session:

.. code-block:: text

   FAIL setup: worst slack -0.037 ns, total negative slack -0.057 ns, from u_peak_detector.state[1]$_DFFE_PP0P_/Q to u_report_port.rpt_data[33]$_DFFE_PP0P_/D
   FAIL budget_setup_rst_: flat 4.801 ns at u_antenna_1/rst_core_n, budget -max 4.3 ns

- The setup miss lies inside the top. ``u_report_port.rpt_data[33]`` is
  clocked 0.43 ns before its source in the flat tree, and four hold delay
  cells (1.5 ns) sit on its input. The top alone, timed on the partitions'
  views, passes with +0.206 ns. Flat timing adds the partitions' real
  clock loads, which the views only estimate.
- The reset reaches ``u_antenna_1`` after 4.801 ns, against the 4.3 ns
  that the partition was closed with. Flat timing of the same path, into
  the partition's registers, still passes with +0.042 ns.
- The attempts above trade the reset budget against the result and
  status budgets through the top's hold repair. Not tried for lack of
  time: hold budgets at the partition's outputs that the top's repair
  reads, a hold repair that keeps the report registers' inputs free of
  delay cells, and a reset tree built apart from the top's own reset net.

Flat timing at the top (``x01``, ``x02``)
----------------------------------------

Both items that ``f03`` left open lay in the top's layout, so only the top
was laid out again; the partition's routed DEF stayed bit for bit the same.
Each trial was a clone with its own build folder, judged by
``--only slack,electrical,parasitics,clocks`` runs of sign-off and by
``make flat-timing`` on their parasitics and the partition's parasitics of
``c02``.

Causes, read from the paths of ``f03`` and from the top alone at the slow
and fast corners on the same parasitics:

- The partitions' reset pins hung at leaves of the top's own reset tree,
  which synthesis builds. ``u_antenna_1/rst_core_n`` waited behind 25
  buffers (4.4 ns) after the test-mode mux, since its leaf lay at the end
  of a chain that serves the top's registers, and the driver that the
  placement step moved to the middle of the pins drove only
  ``u_antenna_0``'s leaf.
- ``u_report_port.rpt_data[33]`` carried 1.2 ns of hold delay cells behind
  ``u_report_port._0594_``. At sign-off its worst hold path at the fast
  corner, from ``u_report_port.skid_data[33]``, had 0.724 ns of slack with
  those cells, so they were not needed there. The tree stage's hold repair
  had put 755 hold buffers into the top on placement estimates.
- The flow times the kit's own Liberty (revision 0.1.4), and flat timing
  does too; sign-off times the flow platform's copy (0.1.3). The same path
  read +0.287 ns in the top alone on sign-off's Liberty and -0.037 ns flat;
  its cells, clock buffers included, were 2 to 4% slower in the kit's
  Liberty.
- The flow's worst setup paths were ``scan_en`` into the partitions
  (-0.11 ns), which no sign-off mode times, and the closing repair worked
  on those.

Changes, all at the top:

- ``flow/global_place.tcl``: the partitions' four reset pins leave the
  synthesized tree for a new net driven by ``partition_reset_driver``
  (``sg13g2_buf_16``), fed from the tree's root and placed at the middle of
  the pins; buffers of the old tree left without a load are removed.
- ``flow/clock_tree.tcl``: no hold repair at the tree stage at the top;
  the routing stages repair hold on global-route parasitics.
- ``flow/top_constraints.tcl``: ``scan_en`` paths get a second cycle in the
  flow, as ``test_mode`` paths did (``doc/plan.rst``, "Flow-only multicycle
  paths").
- ``flow/settings.tcl``: the top's closing repair keeps 0.25 ns of setup
  margin in place of 0.05 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - ``f03`` (layout of ``c02``)
     - ``x01``: reset driver only
     - ``x02``: all four changes
   * - top sign-off setup / hold (ns)
     - +0.206 / +0.125
     - +0.444 / +0.114
     - +0.883 / +0.107
   * - flow's setup before / after the closing repair (ns)
     - -0.437 / -0.111
     - +0.031 / +0.052
     - +0.862 / +0.862
   * - flat setup, slow, functional (ns)
     - -0.037
     - +0.125
     - +0.562
   * - flat hold, fast, functional (ns)
     - +0.092
     - +0.086
     - +0.086
   * - reset budget used, slow (ns, of 4.3)
     - 4.801
     - 4.302
     - 2.919
   * - result / status budget used, slow (ns, of 1.1 / 1.0)
     - 1.075 / 0.749
     - 1.082 / 0.890
     - 0.898 / 0.666
   * - flat skew over every sink, slow (ns)
     - 0.639
     - 0.555
     - 0.400

``x01`` still failed the reset budget by 0.002 ns. ``x02`` passed every
flat-timing session (functional and shift mode at slow, typical and fast)
but the check that the partition's parasitics are newer than its routed
DEF, which fails in a clone only by file dates (the DEF's content was the
same). The changes of ``x02`` were taken together; their effects were not
measured one by one beyond ``x01``.

Clean run ``c02``
-----------------

A fresh clone at ``7ea832b`` with an empty ``build/`` ran ``make signoff``.
Synthesis and the partition's layout took about a minute, and its whole
sign-off run 38 minutes (4 jobs):

.. code-block:: text

   SIGNOFF PASS prach_antenna: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The top's layout took about five minutes. Its whole run failed one LVS
item, ``gds/macros: 1 macros differ from their own GDS files:
prach_antenna``, since the GDS merge had pointed the partition's renamed
SRAM copy at the kit's master (``top_backend.rst``). That run was stopped,
the merge was fixed at ``62d82bc``, the checkout was brought to that commit,
the top's GDS was merged again by the committed script from the same
routed DEF, and the top's whole run started again. It took 38 minutes:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1553 s
   PASS  drc          3 of 3 items passed, 2024 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bluetail_prach: 31 passed; not applicable: frozen, rebuilt, faults

The remaining steps of ``make signoff`` then ran in the same checkout: both
floorplan checks (48 and 71 items), the four-state checks (11 and 41), the
scan shift simulations (10 and 40) and ``make views`` (12 sessions of 10
items) passed, and ``make flat-timing`` failed on the two items above
(``f03``). So ``c02`` is not one ``make signoff`` of a single commit, and
the routed layouts of both levels are those of ``7ea832b``; the fix touched
only the top's GDS merge.

Clean run ``c03``
-----------------

A fresh clone at ``a4ebffa``, beside the lock folder, with ``build/``
linked to an empty folder, ran ``make signoff`` once, uninterrupted. It
took 68 minutes: synthesis, both layouts, both whole sign-off runs (four
jobs each), the floorplan checks, the project's own checks and the views.
The make exited 0.

.. code-block:: text

   SIGNOFF PASS prach_antenna: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS bluetail_prach: 31 passed; not applicable: frozen, rebuilt, faults
   floorplan check of prach_antenna: 48 passed, 0 failed
   floorplan check of bluetail_prach: 71 passed, 0 failed
   four-state checks: 11 passed, 0 failed (partition); 41 passed, 0 failed (top)
   scan shift: 10 passed, 0 failed (partition); 40 passed, 0 failed (top)
   flat timing (f04): 27, 27, 27, 19, 19 and 19 passed, 0 failed
   views: twelve sessions of 10 passed, 0 failed

The four-state and scan-shift lines are the closing counts of their
sessions, which the make prints without the session's name, in the order
that ``scripts/checks.mk`` runs them. The routed DEFs of both levels are
the same files as those of ``x02`` (equal MD5 sums), and the top's figures
match ``runs/signoff.csv`` (``record`` passed, 17 items). The summary
lines of both runs are in ``signoff/prach_antenna.txt`` and
``signoff/bluetail_prach.txt``.

Release runs ``r01``
--------------------

In the checkout of ``c03``, after its ``make signoff`` had passed, the
reports of ``c03`` were copied aside and each level was run again with the
release bars, the partition first:

.. code-block:: text

   signoff run signoff/prach_antenna.toml --release -j 4     (16.5 minutes)
   SIGNOFF PASS prach_antenna: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   signoff run signoff/bluetail_prach.toml --release -j 4    (30.2 minutes)
   SIGNOFF PASS bluetail_prach: 31 passed; not applicable: frozen, rebuilt, faults

Both reports carry ``"release": true`` and no check left out. Their figures
equal those of ``c03`` (top setup +0.883 ns, hold +0.107 ns, power
122.2 mW). The kit's extra DRC rules were not run at either level in
``r01``, since a release run leaves them out of a design of over 10,000
cells, and each run says so in a note. The partition's plain run in
``c03`` did run them (its DRC passed with no such note); the top's runs
leave them out by configuration (``decks.extra_rules = false``). The summary lines are in
``signoff/bluetail_prach_release.txt``, and the partition's were in
``signoff/prach_antenna_release.txt`` until run ``r02`` replaced them. This
is release 1.0 of commit ``a4ebffa``.

Release 1.1: clean run ``c04``
------------------------------

A fresh clone at ``496ec74``, with ``build/`` linked to an empty folder,
ran ``make signoff`` once, uninterrupted. It took 92 minutes and exited 0:
synthesis, both layouts, the partition's and the release top's whole
sign-off runs, the comparison of the flow's slack with sign-off's, the
release 1.1 change of the top by metal (``eco/``) and its whole sign-off
run, the scan shift of the changed netlist, the floorplan checks, the
project's own checks on the changed top and the views.

.. code-block:: text

   SIGNOFF PASS prach_antenna: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS bluetail_prach: 31 passed; not applicable: frozen, rebuilt, faults
   slack correlation: 5 passed, 0 failed in each of four sessions
   SIGNOFF PASS bluetail_prach_metal_eco: 32 passed; not applicable: rebuilt, faults
   scan shift of the changed netlist: 40 passed, 0 failed
   floorplan check of prach_antenna: 48 passed, 0 failed
   floorplan check of bluetail_prach: 71 passed, 0 failed
   four-state checks: 11 passed, 0 failed (partition); 41 passed, 0 failed (top)
   scan shift: 10 passed, 0 failed (partition); 40 passed, 0 failed (top)
   flat timing (f05): 27, 27, 27, 19, 19 and 19 passed, 0 failed
   views: twelve sessions of 11 passed, 0 failed

The partition's routed DEF is the same file as release 1.0's (MD5
``ffe53b94...``), and the top's is the one of the working build's run
``d01`` (MD5 ``c63be831...``). Every run's ``record`` passed against
``runs/signoff.csv``. Flat timing ran on the changed top. Its figures
moved from ``f04`` with the new top layout: setup +0.562 ns at the slow
corner and hold +0.081 ns at the fast one, insertion 2.568 to 3.131 ns and
skew 0.564 ns at the slow corner, and the reset group uses 4.162 of its
4.3 ns. The summaries are
in ``signoff/prach_antenna.txt``, ``signoff/bluetail_prach.txt`` and
``signoff/bluetail_prach_metal_eco.txt``. Since release 1.2 those files hold the
logs of run ``c05`` (``runs/grade.rst``), which gave the same layouts and
figures.

Release runs ``r02``
--------------------

In the checkout of ``c04``, after its ``make signoff`` had passed, the
partition and the changed top were run again with the release bars, each
into a folder of its own so that the whole runs of ``c04`` stayed in
place:

.. code-block:: text

   signoff run signoff/prach_antenna.toml --release -j 4 --out build/r02/prach_antenna     (19.5 minutes)
   SIGNOFF PASS prach_antenna: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   signoff run signoff/bluetail_prach_metal_eco.toml --release -j 4 --out build/r02/bluetail_prach_metal_eco     (39.1 minutes)
   SIGNOFF PASS bluetail_prach_metal_eco: 32 passed; not applicable: rebuilt, faults

Both reports carry ``"release": true`` and no check left out, and their
figures equal those of ``c04`` (changed top setup +0.726 ns, hold
+0.081 ns, power 123.8 mW). The changed top's run took longer than
``c04``'s because a CI run shared the machine. A release run leaves the kit's extra DRC
rules out of a design of over 10,000 cells, and says so in a note. The
partition's plain run in ``c04`` ran them (its DRC passed with no such
note); the top's runs leave them out by configuration. The summary lines
are in ``signoff/prach_antenna_release.txt`` and
``signoff/bluetail_prach_metal_eco_release.txt``. This is release 1.1 of
commit ``496ec74``: the partition of release 1.0 and the top as changed by
metal.

