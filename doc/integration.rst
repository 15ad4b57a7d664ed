Integration notes
=================

Bluetail-PRACH is delivered as the top ``bluetail_prach`` with its four
``prach_antenna`` partitions inside and the sample-link PHY as a black box
(``u_phy``) on its west edge. The chip places the top as one hard block.
The partition's own views are delivered as well, since the top's timing
rests on them.

Figures below name the run that made them (``runs/README.rst``). Those
of the views, clocks, supplies and open items come from the closed
layouts, signed off by the clean run ``c04`` and timed flat by ``f05``
within it.
Figures named after earlier runs describe how the budgets were derived.

Hand-off views
--------------

``make views`` writes every view into ``build/views/`` from the routed
databases of both levels. ``flow/views.mk`` holds the rules. From release
1.1 on, the top's views come from the top as changed by metal after
release (``build/bluetail_prach/metal_eco``, see "Release 1.1 change"
below), and the partition's views are those of release 1.0's partition.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - corner
     - mode
     - source
   * - GDS
     - ``bluetail_prach.gds`` (top with the partitions merged in),
       ``prach_antenna.gds``
     - none
     - none
     - ``final.gds`` of the level's layout, written by ``flow/merge_gds.py``
   * - LEF abstract
     - ``bluetail_prach.lef``, ``prach_antenna.lef``
     - none
     - none
     - ``flow/abstract.tcl``, in the slow-corner session
   * - Liberty
     - ``bluetail_prach_CORNER.lib``, ``prach_antenna_CORNER.lib``
     - slow, typ, fast, one file each
     - every mode (test arcs kept)
     - ``flow/abstract.tcl``, one session a corner
   * - gate netlist
     - ``bluetail_prach.v``, ``prach_antenna.v``
     - none
     - with scan chains stitched
     - ``final.v`` of the level's layout (``flow/finish.tcl``,
       ``flow/metal_eco.tcl``), without fill cells
   * - SPEF
     - ``LEVEL.max.spef``, ``LEVEL.nom.spef``, ``LEVEL.min.spef``
     - max, nominal and min RC (below)
     - none
     - ``final.RC.spef`` of the level's layout (``flow/extraction.tcl``,
       in the finish and metal-only change stages)
   * - SDC
     - ``LEVEL.MODE.CORNER.sdc``, twelve files
     - slow, typ, fast
     - func, shift
     - ``flow/deliver_sdc.tcl`` from ``constraints/LEVEL.MODE.sdc``
   * - PHY
     - ``sample_link_phy.lef``, ``sample_link_phy_*.lib``,
       ``sample_link_phy_model.v``, ``sample_link_stimulus.sv``
     - slow, typ, fast
     - none
     - copies of ``views/`` and of the lane stimulus package in ``tb/``
   * - manifest
     - ``manifest.txt``
     -
     -
     - SHA-256 of every file above, written once the check below passes

The Liberty files of both levels are written in the same way. Each
session loads one corner's libraries, reads the routed database with the
SPEF that the corner pairs with (below) and reads the level's base SDC
(``constraints/LEVEL.sdc``, at the top with the flow's additions in
``flow/top_constraints.tcl``) without its ``set_driving_cell`` lines. The
clock-to-output and hold arcs are therefore neither mixed between corners
nor padded by the port driver. The test controls are not held, so the
views keep the arcs of the shift mode. The partition's files keep the
names ``build/prach_antenna/layout/prach_antenna_CORNER.lib`` and
``.lef``, which the top's layout and sign-off read.

The top's Liberty rests on the partition's views and on the PHY's, so its
arcs through them are estimates, and each file says so in its comment. Its
timing model leaves out the exceptions between ``clk_core`` and ``hclk``,
which only makes its arcs tighter.

The LEF abstracts give the outline, every signal pin with its layer, the
supply pins on their straps and obstructions on every routing layer over
the whole outline (Metal1 to TopMetal1 for the partition, Metal1 to
TopMetal2 for the top).

Parasitics
~~~~~~~~~~

The finish stage extracts each routed level once, as sign-off does, with
the kit's rules (``IHP_rcx_patterns.rules``) and the cut resistances of
the technology LEF. The rules hold one process corner, so max and min RC
are the nominal SPEF with every capacitance scaled through the file's
``C_UNIT``, and the resistance unchanged. Each corner is timed and
characterised on the RC that sign-off pairs with it:

.. list-table::
   :header-rows: 1

   * - corner
     - cell Liberty
     - RC
     - SPEF
     - ``C_UNIT``
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - max
     - ``LEVEL.max.spef``
     - 1.12 PF
   * - typical
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - nominal
     - ``LEVEL.nom.spef``
     - 1 PF
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - min
     - ``LEVEL.min.spef``
     - 0.88 PF

The top's SPEF files cover its own nets only. Each partition instance
takes the partition's file of the same RC (``read_spef -path
u_antenna_N``). The router's own extractor read about 10% more
capacitance than sign-off's on nets under 2 fF, so the finish and
metal-only change stages have OpenROAD's extractor extract the written
DEF instead (``flow/extract_def.tcl``). The partition's nominal SPEF then
equals sign-off's typical SPEF line for line, and at the three worst setup
and hold endpoints of each level the flow's slack and sign-off's agree
within 1.4 ps (``make correlate``, run ``k03`` in
``runs/correlation.rst``, and again in run ``c04``).

Stand-alone SDC
~~~~~~~~~~~~~~~

The committed constraints count every port delay from the mean clock
arrival at the registers, through a helper that they source from the
sign-off installation. The delivered SDC sources nothing. It is the
timer's own set of constraints, written back after the committed SDC of
the mode has been read on the routed database with its parasitics, so
every variable and helper call is resolved. Each port delay refers to a
register clock pin (``-reference_pin``) whose arrival stands for the mean.
That pin differs between corners, hence one file per corner. The header
of each file names its generator, source and reference pins, with their
arrival, and the slack that the source constraints gave. The rule fails
if a delivered file still sources a file or names the helper.

The top's reference pins at the slow, typical and fast corners arrive at
2.913, 1.874 and 1.284 ns for ``clk_core`` and at 0.388, 0.247 and
0.166 ns for ``hclk`` (``make views`` in run ``c04``).

Check of the views
~~~~~~~~~~~~~~~~~~

``make views`` ends with ``flow/check_views.tcl``, one session for each
level, mode and corner, twelve in all. A session reads every LEF and
Liberty view of its corner, links the delivered netlist, reads the
delivered SPEF of the corner's RC and the SDC, and compares the worst
setup and hold slack, and the sums of the worst slack at every port, with
the figures that the source constraints gave on the routed database (1 ps
and 10 ps allowed).
The check was seen to fail on a Liberty file cut short, which did not
read, on a delivered SDC with one frame input's setup budget moved
from 4.5 to 5.5 ns, whose port sum moved by 1.000 ns while the worst
slack did not, and on the partition's nominal SPEF read at the slow
corner, whose setup slack came out 0.530 ns against 0.448 ns.

In run ``c04`` ``make views`` built 36 files and a manifest and passed
all twelve sessions, eleven items each. Liberty views read with
94 pins (partition), 212 pins (top) and 34 pins (PHY) at every corner.

PHY views
---------

The PHY views are ours, written from the mixed-signal team's data sheet.
The data sheet gives figures at the slow corner only, and the other
corners are our estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - internal clock insertion (ns)
     - 0.9, data sheet
     - 0.585
     - 0.387
   * - clock to ``rx_data``, ``rx_valid`` (ns)
     - 2.0, data sheet
     - 1.3
     - 0.86
   * - setup on ``cfg_enable``, ``cfg_lane_enable`` (ns)
     - 0.5, data sheet
     - 0.325
     - 0.215
   * - hold on the configuration inputs (ns)
     - 0.1, our margin
     - 0.065
     - 0.043
   * - output transition (ns)
     - 0.15, ours
     - 0.10
     - 0.065
   * - ``VDD`` current
     - 4 mA, data sheet
     - 4 mA
     - 4 mA
   * - ``VDDPHY`` current
     - 18 mA, data sheet
     - 18 mA
     - 18 mA

The typical and fast times are the slow ones scaled by 0.65 and 0.43, the
ratios of the kit flip-flop's clock-to-output at those corners to its
slow one. The currents are the slow ones at every corner. Leakage power is
the current times the corner's supply, 25.9 mW at slow, 26.4 mW at
typical and 26.9 mW at fast. Pin capacitances and transition limits are
our own.

The LEF outline is 240 x 360 um. The lane inputs are on Metal3 on the
west edge, the clock, ``rx_*`` and ``cfg_*`` pins on Metal3 on the east
edge, and the supply pins on TopMetal2 (``VDDPHY`` at the west corners,
``VDD`` and ``VSS`` at the east ones). Metal1 to Metal5 are obstructed,
except for pin access on Metal3. The pin positions are ours, and the
mixed-signal team's layout must match them.

The simulation model registers ``rx_data`` and ``rx_valid`` on ``clk`` from
the lane stimulus package of the testbench (``sample_link_stimulus.sv``),
gated by the configuration inputs. The serial lanes are not modelled.

Clocks
------

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
     - run
   * - partition tree, ``clk_core`` pin to its sinks (ns)
     - 1.03 to 1.37
     -
     -
     - ``c04``
   * - partition view, clock-pin insertion over its slew table (ns)
     - 1.11 to 1.43
     - 0.72 to 0.96
     - 0.51 to 0.68
     - ``make views``, ``c04``
   * - top, ``clk_core`` pin to any sink, flat (ns)
     - 3.131
     - 2.017
     - 1.400
     - ``f05``
   * - skew over every sink, flat (ns)
     - 0.564
     - 0.398
     - 0.327
     - ``f05``
   * - mean ``clk_core`` arrival at the top's registers, flat (ns)
     - 2.751
     - 1.765
     - 1.207
     - ``make flat-timing``, ``c05``
   * - top, ``hclk`` pin to its 96 registers, flat (ns)
     - 0.384 to 0.391
     - 0.244 to 0.250
     - 0.164 to 0.169
     - ``make flat-timing``, ``c05``

The specification allows 5.1 ns of insertion and 0.8 ns of skew from the
``clk_core`` pin. Each partition builds its own tree from its pin, and
the top's tree builder reads the partitions' and the PHY's clock-pin
insertion from their Liberty views and balances the sinks behind them.

The PHY's capture flops lie 0.9 ns inside its ``clk`` pin at the slow
corner. The top's tree reaches that pin at 1.852 ns, 0.90 ns before the
mean arrival at the top's registers, 2.751 ns (``make flat-timing``, run
``c05``), so the capture flops sit at 2.75 ns, at the registers' mean.
Flat timing takes each register's arrival as the mean of its early and
late arrival. The 2.915 ns given here before release 1.2 was read by hand
after ``c04`` and lies near the late arrival of the delivered SDC's
reference pin (2.913 ns), which carries the 5% late derate. Flat timing put them at
2.752 ns at slow, 1.770 ns typical and 1.198 ns at fast (``f05``), the
typical and fast figures on the estimated internal insertion of the PHY's
views.

For the chip-level tree:

- The port budgets count from the mean arrival at the block's port
  registers, so the chip must balance the ``clk_core`` pin as a sink with
  2.75 ns of insertion at slow (1.77 ns typical, 1.21 ns fast) against the
  registers that the frame and report ports talk to. The Liberty view's
  clock-pin arcs give the same to a tree builder.
- The uplink demodulator and frame timer are built to the same 5.1 ns cap.
  Where the chip counts that cap from a common point, the chip tree must
  reach the block's ``clk_core`` pin within 5.1 - 3.131 = 1.969 ns of
  that point at slow.
- ``hclk`` has no insertion cap. The AHB-Lite budgets count from the mean
  arrival at the bus registers, so the fabric's tree must balance the
  ``hclk`` pin with 0.39 ns of insertion at slow (0.25 ns typical,
  0.17 ns fast).

Resets
------

- ``rst_core_n`` is asserted asynchronously and released through a
  two-stage synchronizer at the top, whose output reaches all four
  partitions through buffers in the same cycle. The partitions' reset
  pins have their own driver (``partition_reset_driver``) at the middle
  of the four pins, fed from the root of the top's reset tree. The core leaves reset on
  the second ``clk_core`` edge after the pin rises. The pin's path is
  bounded at one core period and has no hold check.
- ``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite
  requires. It is timed as an AHB-Lite input (10 ns).
- Either reset may be used alone. What each one does is given in
  ``interface.rst``.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
   * - ``frm_*``
     - ``clk_core``
     - 4.5 ns input delay
   * - ``rpt_valid``, ``rpt_data``
     - ``clk_core``
     - 3.5 ns output delay
   * - ``rpt_ready``
     - ``clk_core``
     - 3.5 ns input delay
   * - AHB-Lite inputs, ``hresetn``
     - ``hclk``
     - 10 ns input delay
   * - AHB-Lite outputs
     - ``hclk``
     - 9 ns output delay
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - shift clock of the chain
     - half of the period

Delays count from the mean clock arrival at the port registers. Every
input is modelled with an ``sg13g2_buf_4`` driver and every output with a
20 fF load. Hold is checked against a ``-min`` of 0 ns. The lanes
(``lane_rxp``, ``lane_rxn``) run from their pads straight to the PHY's
receivers and have no timing.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The first budgets gave every port 55% of the period outside the
partition, 4.774 ns of setup, and a 0.3 ns hold window on each side of the
mean clock edge. They were derived again once, from flat timing of both
routed levels with their extracted parasitics (run ``f01``,
``runs/flat_timing.rst``). A setup budget is the time that the flat run
used outside the partition, plus 0.5 ns, rounded up to 0.1 ns. The hold
figure is the ``-min`` that the flat design needs at the fast corner.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - used outside, ``f01`` (ns)
     - setup budget (ns)
     - moved from 4.774 ns
     - hold figure, ``f01`` (ns)
     - hold budget (ns)
   * - lane
     - ``lane_data``, ``lane_valid``
     - 1.317
     - 1.9
     - -2.874
     - 0.008
     - -0.3
   * - coefficient
     - ``coef_data``, ``coef_valid``
     - 0.773
     - 1.3
     - -3.474
     - -0.006
     - -0.3
   * - command
     - ``seq_cmd``
     - 0.856
     - 1.4
     - -3.374
     - 0.013
     - -0.3
   * - reset
     - ``rst_core_n``
     - 3.708
     - 4.3
     - -0.474
     - 0.834
     - -0.3
   * - result
     - ``res_data``, ``res_valid``, ``res_kind``
     - 0.574
     - 1.1
     - -3.674
     - 0.045
     - -0.3
   * - status
     - ``sts_busy``, ``sts_saturated``
     - 0.493
     - 1.0
     - -3.774
     - 0.064
     - -0.3
   * - test and scan
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - not timed in ``f01``
     - 55% of the period (4.774 ns, 22 ns in shift)
     - none
     -
     - -0.3

The hold window did not move. The shift-mode flat run (``f02``) met the
scan budgets at every corner, using at most 21.333 ns of the 22 ns at
slow. On the closed layouts (``f05``, slow corner) the groups use 0.582 ns
(lane), 0.707 ns (coefficient), 0.635 ns (command), 4.162 ns (reset),
1.015 ns (result) and 0.694 ns (status) of their setup budgets, and every
hold figure lies inside the window.

Test
----

With ``test_mode`` high the resets bypass their synchronizers, the PHY's
configuration inputs and every SRAM's enables are held at their idle
values and every clock gate is enabled. ``test_mode`` changes only while
``rst_core_n`` is low. Functional mode holds both test controls low. Scan
test runs at 25 MHz (40 ns on both clocks) with ``test_mode`` high, and
``scan_en`` switches between shift and capture. The shift mode's
constraints time both, with ``scan_en`` and ``rst_core_n`` budgeted at half
the period from their ports. Scan replaces every flop but the reset
synchronizers.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flops
   * - partition ``N``, chain ``c`` (0 to 3)
     - ``scan_in[4N+c]``, ``scan_out[4N+c]``
     - ``clk_core``
     - 367, 367, 367 and 366
   * - top, 16 to 19
     - ``scan_in[19:16]``, ``scan_out[19:16]``
     - ``clk_core``
     - 952, 953, 952 and 953
   * - top, 20
     - ``scan_in[20]``, ``scan_out[20]``
     - ``hclk``
     - 96

Chain lengths are those that the stitch stage reported on the layouts of
run ``c04``. Chain ``c`` of a partition has the same length in every copy.
``scan_en`` reaches every scan flop through its own buffer tree (559
buffers at the top, 210 in each partition).

Supplies
--------

.. list-table::
   :header-rows: 1

   * - supply
     - where the chip grid joins it
     - static drop, partition ``c04``
     - static drop, top ``c04``
   * - ``VDD`` (1.2 V core)
     - 51 horizontal TopMetal2 straps, 6 um wide at a 50.4 um pitch
     - 0.027%
     - 0.754%
   * - ``VSS``
     - 51 TopMetal2 straps as for ``VDD``, and one 2 um strap at
       y = 1116.8 um
     - 0.023%
     - 0.885%
   * - ``VDDPHY`` (1.2 V, PHY only)
     - two 10 x 10 um TopMetal2 pins on the west edge, at y = 2238 and
       2548 um
     -
     - 0.014%

The straps run from 5.28 um inside the west edge (249.8 or 334.8 um
beside the PHY) to 5.28 um inside the east edge. Inside the top each
partition's supply pins are TopMetal1 straps, 4 um wide at a 50.4 um
pitch, which the top joins from TopMetal2. Below them each partition has
2 um Metal5 straps over every seventh Metal1 rail. ``VSS`` is shared by the core
and the PHY. ``VDDPHY`` runs on TopMetal2 from its pins to ``u_phy`` only,
and no core strap crosses the PHY.

The specification's 3% for the core is shared out as 2.0% in a partition
and 1.0% at the top, and ``VDDPHY`` is held to the top's 1.0% of its 2%.
Each drop was measured with every strap of the level as an ideal source,
so the chip grid must feed every strap, and its own drop to the straps
adds to the figures above. Measured, the two levels take 0.91% of the 3%
(``VSS``) and 0.014% of the 2% on ``VDDPHY``.

Power on the testbench's workload is 123.8 mW at the typical corner
(``c04``), with each partition counted at the 17.0 mW of its own run.
Of the remaining 55.6 mW at the top, 26.4 mW is the PHY's typical
Liberty figure (the data sheet's slow-corner currents at 1.2 V), so the
total and the drop at the PHY's pins are estimates.

Pins and placement
------------------

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - position
   * - north
     - Metal2
     - ``clk_core``, ``hclk``, resets, AHB-Lite, ``frm_*``,
       ``test_mode``, ``scan_en``
     - x = 443 to 2011 um
   * - north
     - Metal2
     - ``scan_in``, ``scan_out`` (42), at the north corner of each
       partition's chains
     - x = 280 to 3734 um
   * - east
     - Metal3
     - ``rpt_valid``, ``rpt_ready``, ``rpt_data``
     - y = 2223 to 2326 um
   * - west
     - Metal3
     - ``lane_rxp``, ``lane_rxn``
     - y = 2366 to 2410 um
   * - west
     - TopMetal2
     - ``VDDPHY``
     - y = 2238 and 2548 um

The block is 3865.44 x 2577.96 um. The PHY stands in the north-west
corner, 4.8 um off the west edge, so the lane pads must face the block's
west edge. Its 25 um halo holds no cells. The block's LEF obstructs every
routing layer over the whole outline, so chip wires must not cross it.

A partition is 1762.56 x 941.22 um with all its signal pins on Metal3 on
its outer edge, between y = 621 and 919 um from its south edge. The west
copies (``u_antenna_0``, ``u_antenna_2``) are placed R0 and the east copies
(``u_antenna_1``, ``u_antenna_3``) MY.

Spare cells
-----------

Both levels carry spare cells for metal-only changes, about 1% of their
cells: 16 groups (192 cells) in each partition and 22 groups (264 cells)
at the top. A group holds two scan flops (``sg13g2_sdfrbpq_1``), two NAND2,
two NOR2, two inverters, a buffer and a 2:1 mux, with a low and a high tie
cell (``spare_GROUP_tielo``, ``spare_GROUP_tiehi``) that hold every input.
The cells are named ``spare_GROUP_KIND_INDEX``. The flops' clock pins are
on ``clk_core`` and balanced in the tree, their resets are tied high, and
they are on no scan chain. From release 1.1 on, ``spare_19_flop_1`` holds
``STATUS.NO_OCCASION`` and is on the register file's core reset. The groups stand among the logic: the core is
cut into an even grid of bins and each group is placed at the middle cell
of a bin that holds cells, so the top's groups lie in the band and the
edge channels. ``flow/metal_eco.tcl`` (``make metal-eco-LEVEL``) applies a
patch that reconnects spares on a routed database and reroutes only the
touched nets, and ``signoff/prach_antenna_metal_eco.toml`` and
``signoff/bluetail_prach_metal_eco.toml`` judge the result against the
frozen layout (``runs/metal_eco.rst``). The release 1.1 change uses nine of
the top's spare cells, in groups 13 and 19 (``c04``).

Release 1.1 change
------------------

Release 1.1 adds ``STATUS.NO_OCCASION`` (``interface.rst``) to the routed
release top by metal alone. The frozen RTL, testbench, model and scripts
rebuild the release database unchanged. The change lives in ``eco/``: the
RTL, model, testbench and design description as patches that ``make``
applies to a copy in ``build/eco/source``, and the layout patch
``eco/bluetail_prach.metal.tcl``, which ``flow/metal_eco.tcl`` runs on
the routed release top. The patch wires spare cells of the top's own
spare groups (``flow/spares.tcl``), adds, moves and resizes no cell, and
routes only the nets that it touched. The new register is a spare scan
flop on the register file's core reset. It stays off the scan chains,
with its scan inputs tied as placed, so the chains are those of release
1.0. ``signoff/bluetail_prach_metal_eco.toml`` signs the changed top off
against the patched RTL, with the release limits, a ``[frozen]`` table
and goals that hold it to the release top's setup, hold and power.
``runs/metal_eco.rst`` records the change.

122.88 MHz grade
----------------

The grade (``doc/plan.rst``, "122.88 MHz grade") is release 1.1 with
``clk_core`` at 8.138 ns. It drops into the same chip floorplan: the die,
the partition outline, pins, macros, the PHY with its halo and both grids
are the release's. Its views come from ``make views GRADE=122`` in
``build/views_122``, under the release's file names, with the same checks.
Every figure below is from run ``c05``.

The grade assumes that the PHY runs its lanes at 122.88 MHz. The PHY's
views are still those of its data sheet at 115.2 MHz, and its timing
figures are taken unchanged, so that rate is for the PHY's owners to
confirm.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - partition view, clock-pin insertion over its slew table (ns)
     - 1.16 to 1.45
     - 0.77 to 0.98
     - 0.54 to 0.70
   * - top, ``clk_core`` pin to any sink, flat (ns)
     - 3.564
     - 2.280
     - 1.566
   * - skew over every sink, flat (ns)
     - 0.661
     - 0.400
     - 0.275
   * - mean ``clk_core`` arrival at the top's registers, flat (ns)
     - 3.108
     - 1.998
     - 1.368
   * - top, ``hclk`` pin to its 96 registers, flat (ns)
     - 0.366 to 0.375
     - 0.234 to 0.239
     - 0.158 to 0.162

The chip must balance the ``clk_core`` pin as a sink with the mean
arrival above, and reach it within 5.1 - 3.564 = 1.536 ns of a common
point at slow where the cap counts from there. The ``hclk`` pin is
balanced with about 0.37 ns of insertion at slow.

The port budgets at the block's pins are the release's in ns. The
partitions' budgets were derived again from flat timing of the grade's
layouts:

.. list-table::
   :header-rows: 1

   * - group
     - setup budget (ns)
     - hold budget (ns)
     - used outside at slow, flat (ns)
     - least hold figure, flat (ns)
   * - lane
     - 1.4
     - -0.3
     - 0.745
     - -0.044
   * - coefficient
     - 1.4
     - -0.3
     - 0.992
     - -0.081
   * - command
     - 1.2
     - -0.3
     - 1.021
     - -0.043
   * - reset
     - 4.3
     - +0.4
     - 3.986
     - 0.699
   * - result
     - 1.6
     - -0.3
     - 0.888
     - 0.041
   * - status
     - 1.4
     - -0.3
     - 0.762
     - 0.124
   * - test and scan
     - 55% of the period (4.476 ns, 22 ns in shift)
     - -0.3
     - 20.992 in shift
     - -0.051 in shift

A partition used on its own must see its reset pin change no earlier than
0.4 ns after its mean clock edge. The grade's top delivers 0.699 ns at the
fast corner.

Low-power revision
------------------

The low-power revision (``doc/plan.rst``, "Low-power revision") is
release 1.1's function at 115.2 MHz with clock gates on register groups,
the lane aligner rebuilt as a buffer, and the multipliers holding their
operands. It drops into the same chip floorplan as the release: the die,
the partition outline, pins and their order, macros, the PHY with its halo
and both grids are the release's, and so are the partition's port budgets.
Its views come from ``make views GRADE=low_power`` in
``build/views_low_power``, under the release's file names, with the same
checks. Every figure below is from run ``c07``, and ``c08`` gave the same
layouts and figures.

Every clock gate is the kit's latch-based gate behind the ``clock_gate``
wrapper, and ``test_mode`` drives each gate's test enable, so every flop
takes every clock edge in shift and capture. The scan chains keep their
count, ports and clocks. The partition has 17 gates besides the release's
datapath gate, and the top 91 besides the release's two, of which 72 gate
one entry each of the lane aligner's buffer. No synchronizer stage is
gated.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - top, ``clk_core`` pin to any sink, flat (ns)
     - 3.834
     - 2.475
     - 1.696
   * - skew over every sink, flat (ns)
     - 0.789
     - 0.500
     - 0.338
   * - mean ``clk_core`` arrival at the top's registers, flat (ns)
     - 3.404
     - 2.203
     - 1.519
   * - top, ``hclk`` pin to its 96 registers, flat (ns)
     - 0.665 to 0.674
     - 0.419 to 0.426
     - 0.277 to 0.288

The top's tree is about 0.7 ns longer than the release's, because the
tree is balanced across the gates. The chip must reach the ``clk_core``
pin within 5.1 - 3.834 = 1.266 ns of a common point at slow where the cap
counts from there, and balance it as a sink with the mean arrival above.
The skew over every sink leaves 11 ps to its limit.

.. list-table::
   :header-rows: 1

   * - power, typical corner, ``workload`` run
     - partition
     - top
   * - whole run (``p02``)
     - 9.538
     - 80.034
   * - whole slots, edges 321 to 159,921 (``p02``)
     - 9.629
     - 80.437
   * - slots 0 to 8, back to back, edges 321 to 129,921 (``p02``)
     - 10.706
     - 85.349

The top counts each partition at its own figure and the PHY at its
Liberty's 26.4 mW. Gated logic draws little outside slots, so a chip that
keeps the block idle between subframes gains more than these figures show,
and one that runs slots back to back should budget the last row.

Compact derivative
------------------

The compact derivative (``doc/plan.rst``, "Compact derivative") is the
low-power revision in a smaller die for an integration slot of the same
3:2 shape. Its function, ports, clocks, modes, supplies, scan chains and
power goals are the revision's. Its views come from ``make views
GRADE=compact`` in ``build/views_compact``, under the release's file
names, with the same checks. Figures below are from runs ``a07`` (the
partition) and ``a08`` (the top), timed flat on sign-off's parasitics, and
the clean run ``c09`` gave the same layouts and figures.

.. list-table::
   :header-rows: 1

   * - item
     - revision
     - derivative
   * - die
     - 3,865.44 x 2,577.96 um
     - 3,376.32 x 2,252.88 um (7,606,444 um2)
   * - partition
     - 1,762.56 x 941.22 um
     - 1,551.36 x 827.82 um (1,284,247 um2)
   * - partition places, lower left (R0 and MY)
     - west 150.24 um, south 151.20 um
     - west 117.12 um, east pair at 1,708.32 um, south 60.48 um, north
       pair at 926.10 um
   * - band above the partitions
     - 505.5 um
     - 498.96 um
   * - partition pins
     - west edge, within 300 um of the north end, Metal3
     - the same
   * - top pins
     - lanes west, reports east, the rest north
     - the same, in the same order

The partition keeps its pin order and pin layers, and its pins still face
the die's side edge. The north pair's north ends meet the band at
1,753.92 um, and the south pair's lie 865.62 um below it. The stacked coherent RAMs in its
south-west corner are ``u_coherent_ram_0`` (MX) and ``u_coherent_ram_1``
(R0), with a 67.56 um pin channel between them.

Port budgets, derived once from flat timing of run ``a06`` and met in
``a08`` at three corners in both modes:

.. list-table::
   :header-rows: 1

   * - group
     - setup (ns)
     - hold (ns)
     - used in ``a08``, slow (ns)
   * - lane
     - 1.6
     - -0.3
     - 0.783
   * - coefficient
     - 1.4
     - -0.3
     - 0.867
   * - command
     - 1.4
     - -0.3
     - 0.795
   * - reset
     - 5.1
     - +0.7
     - 3.068
   * - result
     - 2.4
     - -0.3
     - 1.287
   * - status
     - 1.3
     - -0.3
     - 0.758

``constraints/prach_antenna_compact.sdc`` sets them, and scan and test
ports keep 55% of the period (4.774 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - top, ``clk_core`` pin to any sink, flat (ns)
     - 3.059
     - 2.007
     - 1.396
   * - skew over every sink, flat (ns)
     - 0.455
     - 0.324
     - 0.262
   * - mean ``clk_core`` arrival at the top's registers, flat (ns)
     - 2.698
     - 1.730
     - 1.175

The chip must reach the ``clk_core`` pin within 5.1 - 3.059 = 2.041 ns of
a common point at slow and balance it as a sink with the mean arrival
above. Static IR drop is 0.03% (VDD) and 0.02% (VSS) in the partition and
0.73% (VDD), 0.69% (VSS) and 0.01% (``VDDPHY``) at the top. Each of the
PHY's VDD and VSS leads joins the grid through its net's largest crossing
via. The power goals and figures are in ``runs/compact.rst``.

Known limits and open items
---------------------------

- Power and the drop at the PHY's supply pins are estimates, since the
  PHY's power is only what its Liberty view states (``c04``).
- The PHY's typical and fast views are estimates scaled from its slow
  figures, and its hold, capacitances and transitions are our margins.
- The top's Liberty arcs through the partitions and the PHY are estimates.
- The flow's extraction and sign-off's are different programs on the same
  rules. The flow reads about 10% more capacitance on nets under 2 fF, and
  one setup path of the top's drift estimator 42 ps worse than sign-off
  does (``k01``, ``runs/correlation.rst``).
- Six partition outputs drive nothing at the top (``res_valid`` and
  ``res_kind`` of ``u_antenna_1`` to ``u_antenna_3``), since synthesis of
  the top merged them with those of ``u_antenna_0`` (``f01``).
- The metal-only change stage has run one functional change, release
  1.1's at the top (``c04``). At the partition it was tried once, with a
  function-neutral patch on an earlier layout (``e01``).
- The release 1.1 change uses nine spare cells of groups 13 and 19, so
  group 19 has a buffer and a flop left and group 13 no NAND2. A later
  change near the register file reaches further for its cells.
- The top's sign-off runs the kit's main DRC rules only, as a release run
  does over 10,000 cells. The kit's extra rules ran once with
  ``make drc-extra``, outside ``make signoff`` since each run took over
  100 minutes, on release 1.1's changed top (``d02``) and on the grade's
  top (``d03``), with no marker on either (``runs/grade.rst``). The
  low-power and compact tops were checked with the main rules only.
- Up to release 1.2 the grade's benches ran ``clk_core`` at 8.130 ns,
  and its power came from that workload. Since release 1.3 they run at
  8.138 ns (``doc/verification.rst``).
- The grade takes the PHY's views at 115.2 MHz unchanged. Its lane rate
  of 122.88 MHz is for the PHY's owners to confirm.
- The low-power revision's skew over every sink is 0.789 ns at the slow
  corner, 11 ps inside its limit (``c07``), and its top's insertion is
  0.7 ns longer than the release's.
- Every changed unit of the revision is proved equal to release 1.1's
  unit, but either level as a whole has no such proof
  (``tests/equivalence/README.rst``). The power accumulator's proof
  assumes that a dump starts only while the accumulator is idle, and the
  coherent accumulator's that commands and correlation reads come only
  while no pass runs. Dumps come a repetition apart, and the sequencer
  spaces its commands by the partitions' busy flags, so both hold in the
  design. The locked testbench passes on both levels' RTL and netlists.
- Two spoiled copies of the revision's units end undecided in their
  proofs rather than failing, since their faults show only at the end of
  a 512-butterfly stage or a 1,024-bin pass (``tests/equivalence``).
- The derivative's result budget of 2.4 ns includes repeaters that the
  repair put outside a stage box in ``a06``, where the placer keeps every
  cell but the stage's own. The cause stays in the flow. ``a08`` uses
  1.287 ns of the budget.
- The derivative's partition is placed at 68.5% with macros against its
  plan's 70%, within the floorplan check's 2 points. The requirements set
  the release's outline from 52%, and the derivative departs from that
  rule by its own plan.
- In the derivative's partition five gcell edges at the pin channel's
  east end exceed the global router's adjusted capacity by 6 tracks, each
  with free tracks, and the detailed route is clean (``a04``, ``a07``).
- As in every release, the top's TopMetal1 straps end inside the lower
  edge of the PHY's 25 um halo and one VSS strap runs 2 um into its east
  edge. No strap crosses the PHY itself.
