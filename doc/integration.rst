Integration notes
=================

Bluetail-PRACH is delivered as the top ``bluetail_prach`` with its four
``prach_antenna`` partitions inside and the sample-link PHY as a black box
(``u_phy``) on its west edge. The chip places the top as one hard block.
The partition's own views are delivered as well, since the top's timing
rests on them.

Figures below name the run that made them (``runs/README.rst``). Those
of the views, clocks, supplies and open items come from the closed
layouts of both levels, signed off and timed flat in the clean run
``c10``. Figures named after earlier runs describe how the budgets were
derived.

Hand-off views
--------------

``make views`` writes every view into ``build/views/`` from the routed
databases of both levels. ``flow/views.mk`` holds the rules. The top's
views come from ``build/bluetail_prach/layout``, laid out from release
1.1's copy of the sources (see "Release 1.1 sources" below), and the
partition's from ``build/prach_antenna/layout``, laid out from ``rtl/``.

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
     - ``final.v`` of the level's layout (``flow/finish.tcl``), without
       fill cells
   * - SPEF
     - ``LEVEL.max.spef``, ``LEVEL.nom.spef``, ``LEVEL.min.spef``
     - max, nominal and min RC (below)
     - none
     - ``final.RC.spef`` of the level's layout (``flow/extraction.tcl``,
       in the finish stage)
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
capacitance than sign-off's on nets under 2 fF, so the finish stage has
OpenROAD's extractor extract the written DEF instead
(``flow/extract_def.tcl``). The partition's nominal SPEF then equals
sign-off's typical SPEF line for line. ``make correlate`` compares the
flow's slack with sign-off's at the three worst setup endpoints of each
level at slow and the three worst hold endpoints at fast, with a 5 ps
bound. In run ``k03`` (``runs/correlation.rst``) they agreed within
1.4 ps. In run ``c10`` the levels of the grade, the revision and the
derivative agree within 1.4 ps, and so do the release partition's hold
endpoints and two of its setup endpoints. Its worst setup endpoint, the
recovery check from ``rst_core_n`` to
``u_coherent_accumulator.read_register_1[63]``, reads 23.6 ps less slack
in the flow than in sign-off (461.3 against 484.9 ps). The two timers
resolve the constraints' mean-arrival reference to different registers,
whose late arrivals differ by 22.5 ps, so the flow is the pessimistic
one. The miss stands in ``signoff/pending``, and the release top was not
compared in that run.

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
2.683, 1.729 and 1.183 ns for ``clk_core`` and at 0.394, 0.249 and
0.168 ns for ``hclk`` (``make views`` in run ``c10``).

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

``make views`` builds 36 files and a manifest, and each session checks
eleven items. In run ``c10`` it passed all twelve sessions. Liberty views
read with 94 pins (partition), 212 pins (top) and 34 pins (PHY) at every
corner.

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
     - 0.95 to 1.29
     -
     -
     - ``c10``
   * - partition view, clock-pin insertion over its slew table (ns)
     - 1.16 to 1.46
     - 0.75 to 0.98
     - 0.52 to 0.69
     - ``make views``, ``c10``
   * - top, ``clk_core`` pin to any sink, flat (ns)
     - 3.094
     - 1.962
     - 1.312
     - ``c10``
   * - skew over every sink, flat (ns)
     - 0.602
     - 0.364
     - 0.226
     - ``c10``
   * - mean ``clk_core`` arrival at the top's registers, flat (ns)
     - 2.534
     - 1.628
     - 1.112
     - ``c10``
   * - top, ``hclk`` pin to its 96 registers, flat (ns)
     - 0.389 to 0.400
     - 0.245 to 0.254
     - 0.164 to 0.172
     - ``c10``

The specification allows 5.1 ns of insertion and 0.8 ns of skew from the
``clk_core`` pin. Each partition builds its own tree from its pin, and
the top's tree builder reads the partitions' and the PHY's clock-pin
insertion from their Liberty views and balances the sinks behind them.

The PHY's capture flops lie 0.9 ns inside its ``clk`` pin at the slow
corner, and the tree builder balances them with the top's registers. The
top's tree reaches that pin at 1.680 ns. Flat timing counts every sink at
its late arrival, and the capture flops at the late arrival at the PHY's
pin plus the insertion of its view. That puts them at 2.580 ns at slow,
1.679 ns typical and 1.149 ns at fast (``c10``), the typical and fast
figures on the estimated internal insertion of the PHY's views. Only the
mean ``clk_core`` arrival in the table averages each register's early
and late arrival. The arrivals of the delivered SDC's reference pins
(above) are late arrivals with the 5% late derate, so they lie above
that mean.

For the chip-level tree:

- The port budgets count from the mean arrival at the block's port
  registers, so the chip must balance the ``clk_core`` pin as a sink with
  the mean ``clk_core`` arrival in the table above as its insertion,
  against the registers that the frame and report ports talk to. The
  Liberty view's clock-pin arcs give the same to a tree builder.
- The uplink demodulator and frame timer are built to the same 5.1 ns cap.
  Where the chip counts that cap from a common point, the chip tree must
  reach the block's ``clk_core`` pin within 5.1 - 3.094 = 2.006 ns of
  that point at slow.
- ``hclk`` has no insertion cap. The AHB-Lite budgets count from the mean
  arrival at the bus registers, so the fabric's tree must balance the
  ``hclk`` pin with the top's ``hclk`` insertion in the table above.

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
slow. Flat timing of the closed layouts (``c10``) measures each group
against its budgets, the scan ports in the shift mode:

.. list-table::
   :header-rows: 1

   * - group
     - setup used outside, slow (ns)
     - hold figure, fast (ns)
   * - lane
     - 0.875
     - -0.044
   * - coefficient
     - 0.971
     - -0.026
   * - command
     - 1.140
     - 0.019
   * - reset
     - 4.235
     - 1.088
   * - result
     - 0.774
     - 0.031
   * - status
     - 0.626
     - 0.053
   * - ``scan_in``
     - 20.988
     - -0.044
   * - ``scan_out``
     - 21.100
     - 0.131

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
     - 953, 952, 953 and 953
   * - top, 20
     - ``scan_in[20]``, ``scan_out[20]``
     - ``hclk``
     - 96

Chain lengths are those that the stitch stage reported on the layouts of
run ``c10``. Chain ``c`` of a partition has the same length in every copy.
``scan_en`` reaches every scan flop through its own buffer tree (559
buffers at the top, 210 in each partition).

Supplies
--------

.. list-table::
   :header-rows: 1

   * - supply
     - where the chip grid joins it
     - static drop, partition ``c10``
     - static drop, top ``c10``
   * - ``VDD`` (1.2 V core)
     - 51 horizontal TopMetal2 straps, 6 um wide at a 50.4 um pitch
     - 0.034%
     - 0.754%
   * - ``VSS``
     - 51 TopMetal2 straps as for ``VDD``, and one 2 um strap at
       y = 1116.8 um
     - 0.025%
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
adds to the figures above. Measured, the two levels together take 0.91%
of the 3% on ``VSS``, the worse net, and ``VDDPHY`` takes the top's 0.014%
of its 2%.

Power on the testbench's workload is 123.8 mW at the typical corner
(``c10``), with each partition counted at the 17.0 mW of its own run.
Of the remaining 55.7 mW at the top, 26.4 mW is the PHY's typical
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
     - y = 2221 to 2324 um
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
west edge. Its 25 um halo must hold no instance at all, fill, taps and
diodes included. ``flow/check_floorplan.tcl`` counts every instance in it
at detail placement (``make floorplan-check-bluetail_prach``) and again on
the routed top (``make keep-out-bluetail_prach``, with
``FLOW_CHECKS=keep_out``), both within ``make signoff``. On the routed top
of run ``c10`` it held none of the 180,531 instances, of which 150,944 are
fill. The block's LEF obstructs every routing layer over the whole
outline, so chip wires must not cross it.

A partition is 1762.56 x 941.22 um with all its signal pins on Metal3 on
its outer edge, between y = 621 and 919 um from its south edge. The west
copies (``u_antenna_0``, ``u_antenna_2``) are placed R0 and the east copies
(``u_antenna_1``, ``u_antenna_3``) MY.

Spare cells
-----------

Both levels carry spare cells for metal-only changes, about 1% of their
cells: 16 groups (192 cells) in each partition and 24 groups (288 cells)
at the top (``c10``). A group holds two scan flops (``sg13g2_sdfrbpq_1``),
two NAND2, two NOR2, two inverters, a buffer and a 2:1 mux, with a low and
a high tie cell (``spare_GROUP_tielo``, ``spare_GROUP_tiehi``) that hold
every input. The cells are named
``spare_GROUP_KIND_INDEX``. The flops' clock pins are on ``clk_core`` and
balanced in the tree, their resets are tied high, and they are on no scan
chain. No spare is in use. The groups stand among the logic: the core is
cut into an even grid of bins and each group is placed at the middle cell
of a bin that holds cells, so the top's groups lie in the band and the
edge channels.

The stage that reconnects spares on a routed database and reroutes only
the touched nets (``flow/metal_eco.tcl``, with its rules in
``flow/metal_eco.mk``) is not part of the build. It runs at commit
``6d55fbc`` (release 1.5) with ``make metal-eco-LEVEL``, and
``signoff/prach_antenna_metal_eco.toml`` and
``signoff/bluetail_prach_metal_eco.toml`` judge its result against the
frozen layout there (``runs/metal_eco.rst``).

Release 1.1 sources
-------------------

Release 1.1 adds ``STATUS.NO_OCCASION`` (``interface.rst``). Its changes
to the RTL, model, testbench, unit benches and design description are
patches in ``eco/``, which ``make eco-sources`` applies to a copy of the
sources in ``build/eco/source`` (``eco/eco.mk``). The release top is
synthesized and laid out from that copy, and
``signoff/bluetail_prach.toml`` signs it off against
``build/eco/source/design.json``. The copies of the grade, the revision
and the derivative are made from it as well. Release 1.1 does not change
the partition, which is built from ``rtl/``
(``designs/prach_antenna.json``).

The layout patch ``eco/bluetail_prach.metal.tcl`` makes the same change
on release 1.0's routed top by metal alone. It names nets of that
layout's netlist, so it runs only with the stage above at commit
``6d55fbc``.

122.88 MHz grade
----------------

The grade (``doc/plan.rst``, "122.88 MHz grade") is release 1.1 with
``clk_core`` at 8.138 ns. It drops into the same chip floorplan: the die,
the partition outline, pins, macros, the PHY with its halo and both grids
are the release's. Its views come from ``make views GRADE=122`` in
``build/views_122``, under the release's file names, with the same checks.
Every figure below is from run ``c10``.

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
     - 1.38 to 1.78
     - 0.87 to 1.17
     - 0.59 to 0.79
   * - top, ``clk_core`` pin to any sink, flat (ns)
     - 3.128
     - 2.027
     - 1.378
   * - skew over every sink, flat (ns)
     - 0.794
     - 0.516
     - 0.336
   * - mean ``clk_core`` arrival at the top's registers, flat (ns)
     - 2.676
     - 1.726
     - 1.177
   * - top, ``hclk`` pin to its 96 registers, flat (ns)
     - 0.380 to 0.386
     - 0.240 to 0.243
     - 0.158 to 0.162

The chip must balance the ``clk_core`` pin as a sink with the mean
arrival above, and reach it within 5.1 - 3.128 = 1.972 ns of a common
point at slow where the cap counts from there. The ``hclk`` pin is
balanced with about 0.38 ns of insertion at slow. The skew over every
sink leaves 6 ps to its limit at slow.

The port budgets at the block's pins are the release's in ns. The
partitions' budgets were derived again from flat timing of the grade's
layouts. The least hold figure is taken over the three corners.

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
     - 1.003
     - 0.030
   * - coefficient
     - 1.4
     - -0.3
     - 1.070
     - 0.028
   * - command
     - 1.2
     - -0.3
     - 0.876
     - 0.071
   * - reset
     - 4.3
     - +0.4
     - 4.126
     - 0.782
   * - result
     - 1.6
     - -0.3
     - 0.673
     - 0.034
   * - status
     - 1.4
     - -0.3
     - 0.533
     - 0.003
   * - test and scan
     - 55% of the period (4.476 ns, 22 ns in shift)
     - -0.3
     - 21.188 in shift
     - -0.038 in shift

A partition used on its own must see its reset pin change no earlier than
0.4 ns after its mean clock edge. The grade's top delivers 0.782 ns at the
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
checks. Every figure below is from run ``c10``.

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
     - 3.334
     - 2.178
     - 1.520
   * - skew over every sink, flat (ns)
     - 0.467
     - 0.325
     - 0.258
   * - mean ``clk_core`` arrival at the top's registers, flat (ns)
     - 3.071
     - 1.985
     - 1.365
   * - top, ``hclk`` pin to its 96 registers, flat (ns)
     - 0.660 to 0.670
     - 0.418 to 0.424
     - 0.281 to 0.287

The top's tree is 0.240 ns longer than the release's at slow, because
the tree is balanced across the gates. The chip must reach the
``clk_core`` pin within 5.1 - 3.334 = 1.766 ns of a common point at slow
where the cap counts from there, and balance it as a sink with the mean
arrival above.

.. list-table::
   :header-rows: 1

   * - power, typical corner, ``workload`` run
     - partition
     - top
   * - whole run (``c10``)
     - 9.615
     - 79.523
   * - whole slots, edges 321 to 159,921 (``c10``)
     - 9.705
     - 79.925
   * - slots 0 to 8, back to back, edges 321 to 129,921 (``c10``)
     - 10.787
     - 84.853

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
names, with the same checks. Figures below are from run ``c10``, timed
flat on sign-off's parasitics.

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
     - 506.52 um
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

Port budgets, derived from flat timing of run ``a06``, the coefficient
budget again from run ``y03``, and met in ``c10`` at three corners in
both modes:

.. list-table::
   :header-rows: 1

   * - group
     - setup (ns)
     - hold (ns)
     - used in ``c10``, slow (ns)
   * - lane
     - 1.6
     - -0.3
     - 1.023
   * - coefficient
     - 2.0
     - -0.3
     - 1.025
   * - command
     - 1.4
     - -0.3
     - 1.025
   * - reset
     - 5.1
     - +0.7
     - 4.859
   * - result
     - 2.4
     - -0.3
     - 0.819
   * - status
     - 1.3
     - -0.3
     - 0.486

``constraints/prach_antenna_compact.sdc`` sets them, and scan and test
ports keep 55% of the period (4.774 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - top, ``clk_core`` pin to any sink, flat (ns)
     - 3.341
     - 2.134
     - 1.462
   * - skew over every sink, flat (ns)
     - 0.633
     - 0.397
     - 0.275
   * - mean ``clk_core`` arrival at the top's registers, flat (ns)
     - 3.022
     - 1.932
     - 1.318

The chip must reach the ``clk_core`` pin within 5.1 - 3.341 = 1.759 ns of
a common point at slow and balance it as a sink with the mean arrival
above. Static IR drop is 0.03% (VDD) and 0.02% (VSS) in the partition and
0.73% (VDD), 0.69% (VSS) and 0.01% (``VDDPHY``) at the top. Each of the
PHY's VDD and VSS leads joins the grid through its net's largest crossing
via. The power goals and figures are in ``runs/compact.rst``.

Known limits and open items
---------------------------

- Power and the drop at the PHY's supply pins are estimates, since the
  PHY's power is only what its Liberty view states.
- The PHY's typical and fast views are estimates scaled from its slow
  figures, and its hold, capacitances and transitions are our margins.
- The top's Liberty arcs through the partitions and the PHY are estimates.
- The flow's extraction and sign-off's are different programs on the same
  rules. The flow reads about 10% more capacitance on nets under 2 fF, and
  one setup path of the top's drift estimator 42 ps worse than sign-off
  does (``k01``, ``runs/correlation.rst``).
- ``make correlate`` fails on the release partition, whose worst recovery
  check reads 23.6 ps less slack in the flow than in sign-off
  ("Parasitics" above).
- Six partition outputs drive nothing at the top (``res_valid`` and
  ``res_kind`` of ``u_antenna_1`` to ``u_antenna_3``), since synthesis of
  the top merged them with those of ``u_antenna_0`` (``f01``).
- The metal-only change stage has not run on the current layouts. It runs
  at commit ``6d55fbc`` only, on release 1.0's layouts
  (``runs/metal_eco.rst``).
- The top's sign-off runs the kit's main DRC rules only, as a release run
  does over 10,000 cells. ``make drc-extra`` runs the kit's extra rules on
  the release top's GDS (another top's with ``GRADE`` set), outside
  ``make signoff`` since each run takes over 100 minutes. They have not
  run on the current layouts. Runs ``d02`` and ``d03`` found no marker
  on two tops of run ``c05``, the release top as changed by metal for
  release 1.1 and the grade's top (``runs/grade.rst``). The low-power and compact tops were
  checked with the main rules only.
- Up to release 1.2 the grade's benches ran ``clk_core`` at 8.130 ns,
  and its power came from that workload. Since release 1.3 they run at
  8.138 ns (``doc/verification.rst``).
- The grade takes the PHY's views at 115.2 MHz unchanged. Its lane rate
  of 122.88 MHz is for the PHY's owners to confirm.
- The grade's skew over every sink at the slow corner comes within 6 ps
  of its 0.8 ns limit ("122.88 MHz grade" above).
- The low-power revision's top has a longer tree than the release's, so
  the chip tree has less of the 5.1 ns cap left ("Low-power revision"
  above).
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
  cell but the stage's own. The cause stays in the flow. ``c10`` uses
  0.819 ns of the budget.
- The derivative's partition is placed at 68.6% with macros against its
  plan's 70%, within the floorplan check's 2 points. The requirements set
  the release's outline from 52%, and the derivative departs from that
  rule by its own plan.
- In the derivative's partition the global route leaves 106 gcell edges
  over the router's adjusted capacity, by 119 tracks in all, each with
  free tracks. They lie mostly at the east end of the coherent RAM stack
  and its pin channel. The detailed route is clean (``c10``).
- As in every release, the top's TopMetal1 straps end inside the lower
  edge of the PHY's 25 um halo and one VSS strap runs 2 um into its east
  edge. No strap crosses the PHY itself.
- Rows are cut 10 um around every macro, the PHY included, so sites
  between 10 and 25 um from the PHY exist and only the placement blockage
  keeps cells out of them. The keep-out check counts every instance on the
  routed tops, and the nearest stand 25.44 um from the PHY.
- The plan gives the accumulate step the arguments 0 to 2. Arguments 3 to
  15 hold ``sts_busy`` for a pass of 1,035 cycles and write nothing; no
  test sends them, since the sequencer never does.
- The case generator places a planted path only where
  ``1024 * C_v / 839`` lands within 0.05 bin of a whole bin, so a shifted
  preamble's cyclic shift is chosen to suit. One occasion of one
  repetition (the workload's third, ``C_v`` 322) carries a shift. The
  partition's unit bench builds its bins from the model's coefficients,
  which is consistent but not the standards' construction, and the
  ``root_spectrum`` bench checks the phase of each word, leaving its cycle
  to the generator's own bench.
