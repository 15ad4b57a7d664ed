Metal-only change on the partition's spares
===========================================

Run ``e01`` tried the metal-only change stage (``flow/metal_eco.tcl``) once
on a copy of the partition's routed database with spare cells, and judged
the result with ``signoff/prach_antenna_metal_eco.toml``. The patch was a
test case and leaves the design as it was.

The stage reads the routed ``final.odb`` of a level, lifts dont-touch from
the spares and their tie nets, and sources the patch inside an incremental
global route. It then compares every cell's master, place, orientation and
status with the start and stops if one differs. The nets whose pins
changed lose their wires, and the router takes them up again with its
antenna cure held to metal and timing off, so that it adds no diode or
repeater. After the route the cells are compared again and every net's
wire with its start, and the stage writes a database, DEF, netlist and
SPEF to ``build/LEVEL/metal_eco/``. ``make metal-eco-LEVEL`` runs it on
``eco/LEVEL.metal.tcl`` and merges the GDS there.

Patch
-----

``tests/cases/metal_eco_trial.tcl`` works on spare group 3:

- ``spare_3_nand_0/B`` leaves ``spare_3_tielo_net`` for ``spare_3_tiehi_net``
- ``spare_3_nand_0/Y`` drives a new net ``spare_3_nand_0_y``
- ``spare_3_inverter_0/A`` leaves ``spare_3_tielo_net`` for that net, and
  the inverter's output stays open

No live net changes, so the function is the same.

Commands
--------

The start was a copy of ``build/prach_antenna/layout/final.odb`` and its
DEF (sha256 of the database ``9ca75be8...``, from the finish stage after
the spares and the closing repair stage). It was an intermediate layout of
the partition, made before the last changes to the spare and port-stage
placement, so it is not the database of the release run::

    cp build/prach_antenna/layout/final.odb build/prach_antenna/layout/final.def \
        build/metal_eco_trial/start/
    make metal-eco-prach_antenna \
        prach_antenna_METAL_ECO_START=build/metal_eco_trial/start/final.odb \
        prach_antenna_METAL_ECO_DIR=build/metal_eco_trial/metal_eco \
        prach_antenna_METAL_ECO_PATCH=tests/cases/metal_eco_trial.tcl
    signoff run signoff/prach_antenna_metal_eco.toml --only frozen \
        -D start=build/metal_eco_trial/start/final.def \
        -D eco=build/metal_eco_trial/metal_eco --out build/metal_eco_trial/signoff
    signoff run signoff/prach_antenna_metal_eco.toml --only lvs,drc -j 4 \
        -D start=build/metal_eco_trial/start/final.def \
        -D eco=build/metal_eco_trial/metal_eco --out build/metal_eco_trial/signoff_decks
    signoff run signoff/prach_antenna_metal_eco.toml --only routing,antenna,slack -j 4 \
        -D start=build/metal_eco_trial/start/final.def \
        -D eco=build/metal_eco_trial/metal_eco --out build/metal_eco_trial/signoff_route

Results
-------

The stage took 13 s with 8 threads, GDS merge included, and the detailed
route 0.9 s. Its log::

    metal_eco: 3 nets touched: spare_3_nand_0_y, spare_3_tiehi_net, spare_3_tielo_net
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    metal_eco: 3 nets rerouted, 0 of them not touched by the patch
    metal_eco: setup 0.459 ns, hold 0.122 ns

The DEFs differ only in those three nets and the net count, and the
netlists only in the two spare cells' connections. The start's sign-off
slack was taken from its own DEF with ``-D eco=build/metal_eco_trial/start``
and ``--only slack``.

.. list-table::
   :header-rows: 1

   * - figure
     - start
     - after the change
   * - components in the DEF
     - 75,448
     - 75,448
   * - ``cells_added``, ``_removed``, ``_resized``, ``_moved``
     - n/a
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - n/a
     - 3
   * - nets in the DEF
     - 18,147
     - 18,148
   * - vias in the DEF
     - 127,654
     - 127,656
   * - extracted setup, hold in the stage (slow, fast)
     - +0.459, +0.122 ns
     - +0.459, +0.122 ns
   * - sign-off setup, hold (``--only slack``)
     - +0.497, +0.114 ns
     - +0.497, +0.114 ns
   * - router violations, antenna nets
     - 0, 0
     - 0, 0

Sign-off on the result:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - frozen
     - pass, 9 of 9 items: placement, base_layers, clock_tree, ports, pins,
       pin_order, outline, layer/TopVia1 and layer/TopMetal1 with 0 changes
     - 42 s
   * - lvs
     - pass, 75,448 instances, 18,309 nets and 96 ports compared, 0 opens,
       0 shorts
     - 615 s
   * - drc
     - pass, 0 markers over 862 rules (density not checked)
     - 1,172 s
   * - routing
     - pass, 0 violations, 0 of 18,148 signal nets open, 0 shorts, nothing
       above Metal5
     - 123 s
   * - antenna
     - pass, 0 nets
     - 21 s
   * - slack
     - pass, 42 of 42 items, setup +0.497 ns (recovery, func, slow), hold
       +0.114 ns (func, fast)
     - 103 s

What failed
-----------

The first attempt read extracted parasitics before the patch, to report
the start's slack. The stage stopped at the patch's first new connection,
because the timer refuses a pin that the loaded parasitics lack
(STA-3192, which every stage stops at). The stage now extracts only after
the route. The start's extracted slack in the table comes from that
attempt's log.

The stage's own refusal was seen to fail once: the patch
``tests/cases/metal_eco_moved_cell.tcl`` moves ``spare_3_inverter_1`` one
site. Run with ``prach_antenna_METAL_ECO_DIR=build/metal_eco_trial/moved_cell``,
the stage stopped after 3 s with
``metal_eco: the patch changed 1 cells, first spare_3_inverter_1``.

Not checked
-----------

- equiv, rtl, gate simulation, electrical, clocks, power and IR were not
  run on the result. The patch is function-neutral by construction only.
- The router moved no neighbour's wire here. On a crowded patch it may, and
  the stage then lists those nets and the frozen figure counts them.
- At the top the GDS merge reads the partition's GDS from
  ``build/prach_antenna/layout/``, not from a changed partition.
- The spare flops stay on the clock tree, so a patch that uses one needs no
  clock wiring, but none was tried.

The same change at the top (``e02``)
------------------------------------

``signoff/bluetail_prach_metal_eco.toml`` holds the top's configuration for
a metal-only change: the top's locked limits, ``[frozen]`` with the same
kept items as the partition's, and the layers of the top's grid (TopVia1,
TopMetal1, TopVia2, TopMetal2). Run ``e02`` took the same patch
(``tests/cases/metal_eco_trial.tcl``) on spare group 3 of the top, on a
copy of the top's routed database of ``c02`` (an earlier layout than the
one of the flow changes of ``x02``)::

    cp build/bluetail_prach/layout/final.odb build/bluetail_prach/layout/final.def \
        build/metal_eco_trial_top/start/
    make metal-eco-bluetail_prach METAL_ECO_THREADS=4 \
        bluetail_prach_METAL_ECO_START=build/metal_eco_trial_top/start/final.odb \
        bluetail_prach_METAL_ECO_DIR=build/metal_eco_trial_top/metal_eco \
        bluetail_prach_METAL_ECO_PATCH=tests/cases/metal_eco_trial.tcl
    signoff run signoff/bluetail_prach_metal_eco.toml --only frozen \
        -D start=build/metal_eco_trial_top/start/final.def \
        -D eco=build/metal_eco_trial_top/metal_eco --out build/metal_eco_trial_top/signoff
    signoff run signoff/bluetail_prach_metal_eco.toml --only routing,antenna,slack -j 2 \
        -D start=build/metal_eco_trial_top/start/final.def \
        -D eco=build/metal_eco_trial_top/metal_eco --out build/metal_eco_trial_top/signoff_route

The stage's log::

    metal_eco: 3 nets touched: spare_3_nand_0_y, spare_3_tiehi_net, spare_3_tielo_net
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    metal_eco: 3 nets rerouted, 0 of them not touched by the patch
    metal_eco: setup -0.112 ns, hold 0.115 ns

The DEF kept its 179,570 components and gained one net (28,403 to 28,404).
The stage's setup figure is the flow's own, on the kit's Liberty with
``scan_en`` timed in one cycle, as it was on the start.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - frozen
     - pass, 11 of 11 items: placement, base_layers, clock_tree, ports, pins,
       pin_order, outline, layer/TopVia1, layer/TopMetal1, layer/TopVia2 and
       layer/TopMetal2 with 0 changes; 0 cells added, removed, resized or
       moved, 3 nets rerouted
     - 93 s
   * - routing
     - pass, 6 of 6 items
     - 388 s
   * - antenna
     - pass, 1 of 1 items
     - 42 s
   * - slack
     - pass, 48 of 48 items, setup +0.206 ns, hold +0.125 ns, the start's
       figures of ``c02``
     - 465 s

Not run on ``e02``: lvs and drc (the top's decks take about an hour), and
every check that the partition's trial also left out.

On the release layout (``e03``)
-------------------------------

The same patch ran once more at the top on a copy of the top's routed
database of the release commit ``a4ebffa`` (the same DEF as ``c03``, equal
MD5 sums), with the commands of ``e02`` and the folder
``build/metal_eco_trial_top3``, and this time the decks ran too
(``--only frozen,routing,antenna,slack,lvs,drc -j 4``, 22 minutes):

.. code-block:: text

   metal_eco: 3 nets touched: spare_3_nand_0_y, spare_3_tiehi_net, spare_3_tielo_net
   metal_eco: 3 nets rerouted, 0 of them not touched by the patch
   metal_eco: setup 0.862 ns, hold 0.129 ns

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - frozen
     - pass, 11 of 11 items with 0 changes (placement, base_layers,
       clock_tree, ports, pins, pin_order, outline, TopVia1, TopMetal1,
       TopVia2, TopMetal2)
   * - lvs
     - pass, 178,182 instances, 27,031 nets and 215 ports compared, 0 opens,
       0 shorts; the partitions taken as passed black boxes from the
       partition's own run
   * - drc
     - pass, 590 rules, 0 markers (the kit's main rules; extra rules and
       density not run)
   * - routing
     - pass, 0 violations, 0 of 26,809 signal nets open, 0 shorts
   * - antenna
     - pass
   * - slack
     - pass, 48 of 48 items, setup +0.883 ns, hold +0.107 ns, as on the
       release layout

The DEF kept its 178,182 components and gained one net (26,808 to 26,809).
Not run on ``e03``: equiv, rtl, gate simulation, electrical, clocks, power
and IR.

Release 1.1: STATUS.NO_OCCASION on the release top
==================================================

Release 1.1 adds ``STATUS.NO_OCCASION`` (``doc/interface.rst``) to the
routed release top by metal alone. The RTL, model, testbench and design
description change by the patches in ``eco/``, which ``make`` applies to
a copy in ``build/eco/source``, and the layout by
``eco/bluetail_prach.metal.tcl``, which ``make metal-eco-bluetail_prach``
runs on ``build/bluetail_prach/layout/final.odb``.

Logic
-----

The bit is set by a marker that finds ``CTRL.ENABLE`` at 1, no slot in
progress, no occasion open and ``frm_first`` at 0. The patch takes each
input from the net that synthesis gave it, and checks those nets before it
uses them: the marker and enable term of ``u_slot_sequencer`` (``_0069_``),
the slot-in-progress term that also feeds ``set_overrun`` (``_1718_``),
the registers ``occasion_is_open`` and ``frame_first``, the
``STATUS`` write strobe (``u_register_file._0350_``), write data bit 10 and
the ``STATUS`` address decode (``u_register_file._0022_``). A new load goes
on the copy of the net, through the repair buffers, nearest to its spare
and with fewer than eight loads.

- set: ``NOR2(occasion_is_open, frame_first)``, an inverter, ``NOR2`` with
  the slot-in-progress term and ``NAND2`` with the marker term give the
  inverted set term.
- the register: a spare scan flop on the register file's core reset (a
  free branch of the same reset tree), with ``D`` from
  ``NAND2(set_n, NAND2(q, NAND2(wdata[10], write_status)))``.
- the read: bit 10 of every other register reads 0 at the ``STATUS``
  address, so a ``MUX2`` on the address decode between the old read value
  and the new register feeds the response register's AOI.

The flop keeps its scan inputs tied as placed, so it is on no chain and
the chains are release 1.0's. ``make scan-shift-eco`` shifts every chain of
the changed netlist.

Layout
------

.. code-block:: text

   eco: spare cells used, sg13g2_nor2_1: 2
   eco: spare cells used, sg13g2_inv_1: 1
   eco: spare cells used, sg13g2_nand2_1: 4
   eco: spare cells used, sg13g2_sdfrbpq_1: 1
   eco: spare cells used, sg13g2_mux2_1: 1
   metal_eco: 21 nets touched
   metal_eco: 21 nets rerouted, 0 of them not touched by the patch
   metal_eco: longest touched net no_occasion_next, 465.8 um
   metal_eco: setup 0.726 ns, hold 0.081 ns

Nine spare cells of groups 19 and 13 are used. Group 19 lies beside the
register file and the slot sequencer. Its two NAND2 went to the set and
clear terms, so the last two NAND2 came from group 13, 320 um east, which
makes ``no_occasion_next`` and the flop's output the longest new wires
(466 and 441 um). The stage took about 20 s with 8 threads.

Sign-off
--------

``signoff/bluetail_prach_metal_eco.toml`` holds the locked limits, the
corners, ``design`` on the patched copy, ``files.synth`` on the patched
RTL synthesized afresh (``make eco-synth``), a ``[frozen]`` table over
placement, base layers, clock tree, ports, pins, pin order, outline and
the grid layers TopVia1 to TopMetal2, and goals that allow 20 ps less
setup or hold slack and 1% more power than the release top of run
``d01``.

Run ``e04`` took the layout groups, equivalence and gate simulation on
the layout of run ``d01`` (``--only``; the bench, power, decks, mutants
and coverage followed in the clean run):

.. list-table::
   :header-rows: 1

   * - figure
     - release top (``d01``)
     - changed top (``e04``)
   * - setup slack, slow, functional (ns)
     - +0.728
     - +0.726
   * - hold slack, fast, functional (ns)
     - +0.081
     - +0.081
   * - setup slack, slow, shift (ns)
     - +11.618
     - +11.618
   * - hold slack, fast, shift (ns)
     - +0.120
     - +0.120
   * - cells added, removed, resized, moved
     - n/a
     - 0, 0, 0, 0
   * - nets rerouted
     - n/a
     - 21

``frozen``, ``equiv`` (the changed netlist against the patched RTL
synthesized afresh), ``rtl``, ``gatesim`` (the patched testbench, its
``no_occasion`` run included, on both netlists from three random starts
and from all ones), ``routing``, ``antenna``, ``crossings``, ``slack``,
``clocks`` and ``electrical`` passed.

In the clean run ``c04`` (commit ``496ec74``) ``make signoff`` ran the
change after the release top's whole run and signed it off whole:

.. code-block:: text

   SIGNOFF PASS bluetail_prach: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS bluetail_prach_metal_eco: 32 passed; not applicable: rebuilt, faults
   scan shift of the changed netlist: 40 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - release top (``c04``)
     - changed top (``c04``)
   * - setup slack, slow (ns)
     - +0.7277
     - +0.7264
   * - hold slack, fast (ns)
     - +0.0807
     - +0.0807
   * - shift setup, slow / hold, fast (ns)
     - +11.618 / +0.120
     - +11.618 / +0.120
   * - power (mW)
     - 123.789
     - 123.790
   * - static drop, worst net
     - 0.885%
     - 0.885%
   * - wire length (um)
     - 2,154,461
     - 2,158,355
   * - cells added, removed, resized, moved
     - n/a
     - 0, 0, 0, 0
   * - nets rerouted
     - n/a
     - 21
   * - DRC, LVS
     - clean
     - clean

Every check of the changed top passed: ``frozen`` (11 items, no change),
``equiv`` against the patched RTL synthesized afresh, ``rtl``,
``gatesim`` (the patched testbench on both netlists), ``bench``,
``coverage`` and ``mutants`` on the patched RTL, the decks, both modes at
three corners, ``ir``, ``power``, ``goals`` (5 items) and ``record``. Its
summary is ``signoff/bluetail_prach_metal_eco.txt``. The kit's extra DRC
rules are left out at the top by configuration, as for the release top.
