Top to GDS
==========

Runs ``t01`` to ``t04`` took ``bluetail_prach`` from placement through the
clock tree, routing and the GDS merge, on the routed partition's abstract
and the PHY's views.

Clock tree
----------

The tree builder reads the ``max_clock_tree_path`` arcs of the partition's
and the PHY's Liberty views, so it balances the partitions' and the PHY's
internal insertion without any latency setting. 640 ``clk_core`` buffers
and 14 ``hclk`` buffers were added. Extracted arrivals at the slow corner,
late, from the ``clk_core`` pin (``flow/clock_sinks.tcl``, run ``t04``):

.. list-table::
   :header-rows: 1

   * - sinks
     - pin arrival (ns)
     - with the block's own insertion (ns)
   * - top registers (3,812)
     - 2.339 to 2.674
     - same
   * - power RAM clock pins (2)
     - 2.489 to 2.531
     - same
   * - partition ``clk_core`` pins (4)
     - 1.489 to 1.533
     - 2.56 to 2.60
   * - PHY ``clk`` pin
     - 1.653
     - 2.55
   * - ``hclk`` registers (96)
     - 0.379 to 0.385
     - same

Every ``clk_core`` sink lies within 0.34 ns and the longest insertion is
2.67 ns, against 5.1 ns and 0.8 ns. The PHY pin is reached about 0.85 ns
before the mean register arrival.

Routing
-------

The first global route (``t01``) overflowed on 4,345 edges at the crossing
of the two inner channels, where the placer had put the band stage and the
result adder. Placement blockages over the inner channels took it to 443
(``t02``), and more room on the vertical layers and diodes kept off the
lane nets to none (``t03``): one Metal2 edge over capacity at the east
stage box in the first route, and three edges one track over the adjusted
capacity, with raw tracks free, after repair. The congestion maps of both
north corners are ``congestion_northwest.png`` and
``congestion_northeast.png``.

.. list-table::
   :header-rows: 1

   * - stage (``t04``)
     - result
   * - placement, before repair
     - -2.92 ns, with the result adder now in the band, far from the
       partition stages
   * - clock tree
     - setup +0.03 ns, hold +0.10 ns
   * - global route, after repair
     - setup +0.61 ns, hold +0.10 ns
   * - antennas
     - 366 diodes beside the partitions' inputs and the gates they drive,
       107 router antenna faults repaired to 0
   * - detailed route, 8 threads
     - 0 violations
   * - finish, extracted
     - setup +0.52 ns, hold +0.09 ns, TNS 0, 76% of the core

Faults found on the way
-----------------------

- The router found ``VDD`` and ``VSS`` shorts on TopMetal2 beside the PHY.
  The core's TopMetal2 straps now keep out of corridors along the PHY's
  supply leads while the grid is built.
- With the PHY flush against the west edge, each lane pin overlapped the
  PHY's pin and had no wire, which sign-off's parasitics check failed. The
  PHY now stands 4.8 um off the edge.
- Hold repair turned long-wire buffers in the band into delay cells, which
  sign-off extracted at 1.12 ns of slew where the router estimated
  0.41 ns. A last design-rule repair against a 0.4 ns slew limit, then
  hold again, follows the routing repair.
- ``test_mode``'s half-period budget through the reset bypass showed
  -3.8 ns on every reset pin in the stages behind the tree, a path that no
  sign-off mode has. The flow gives it two cycles.

Sign-off on the final layout, ``--only slack,electrical,clocks,parasitics,
structure``: setup +0.574 ns, hold +0.073 ns (fast), latency 2.58 ns, skew
0.33 ns, clock slew 68 ps, port skew 0.057 ns, every item passed.

A first whole run on the layout before the last two fixes passed lock,
design, size, bench, coverage, equiv, crossings, placement, grid, routing,
antenna, corners, slack, clocks, electrical, sdc, constrained and
exceptions, and failed structure (the unread AHB-Lite inputs) and
parasitics (the lane wires), both fixed since. Its DRC was still in the
kit's main deck after 86 minutes when it was stopped, because the layout
had moved on.

Whole sign-off
--------------

Run ``t05`` is the top's whole sign-off run on the final layout
(``signoff run signoff/bluetail_prach.toml --record -j 4``), started once
the partition's own run ``b04`` had finished. The partition's run ``b05``
then emptied and rewrote ``build/signoff/prach_antenna`` while ``t05`` was
in its decks, so ``t05`` found no partition report for its LVS and levels
checks. Both were run again on the same layout as ``t06``
(``--only lvs,levels``), and gate simulation, power and drop as ``t07``
(``--only power,ir,gatesim``), to have them before the decks ended.
Checks that fail only on a pending row written before the run, whose
check has since passed, are counted as passed below, and those rows were
removed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - slack
     - 48 of 48 items, setup +0.574 ns, hold +0.073 ns
     - ``t05``
   * - clocks, electrical, parasitics, corners
     - pass
     - ``t05``
   * - sdc, constrained, exceptions
     - pass
     - ``t05``
   * - lock, design, size, structure, bench, coverage
     - pass
     - ``t05``
   * - equiv, rtl, crossings
     - pass
     - ``t05``
   * - placement, grid, routing, antenna, macros
     - pass
     - ``t05``
   * - lvs
     - pass, with the partition taken as clean from ``b05``
     - ``t06``
   * - levels
     - pass, the partition's ``b05`` is ``SIGNOFF PASS`` on this GDS and RTL
     - ``t06``
   * - power
     - 120.8 mW on the workload, of which 92.0 mW in macros (each partition
       counts with the 16.4 mW of its own run); the PHY's power is only
       what its Liberty states, so power and drop are estimates
     - ``t07``
   * - ir
     - VDD 0.755%, VSS 0.885%, ``VDDPHY`` 0.014%, against 1.0%; the worst
       drop is at the PHY's core supply pins
     - ``t07``
   * - gatesim
     - 22 of 22 items, every run from three random starts and from all
       ones, on the synthesized and the routed netlists
     - ``t07``
   * - drc
     - open: 8,192 markers reported, all of ``metal1_pin_Offgrid``
     - ``t05``

The decks took 98 minutes, the front-end and well rules with no marker.
The first reading of the markers, as a mirror axis 4 nm off in the two
mirrored partitions, was wrong. It rested on the first few markers only.

Off-grid markers: cause and fix
-------------------------------

We traced the markers in the GDS that the decks read:

- The merge places both partition orientations correctly. The mirrored
  copies stand at ``m90`` about x = 3715.20 um, which is the outline's
  edge on the 5 nm grid, and the partition's GDS bounding box equals its
  LEF ``SIZE`` and DEF ``DIEAREA`` (1762.56 x 941.22 um from the origin).
- The markers are spread over all four partitions. By x they run from
  100 to 3,700 um, and by y they sit in two bands, at 300 um and 1,200 um,
  4,096 in each. Those are the rows of 1P SRAMs in the partitions.
- The shapes are the kit's own. One example is the ``VDD!`` pin box of
  ``RM_IHPSG13_1P_BLDRV`` at (1, 3900; 601, 4500) nm, 1 nm off the grid,
  inside the 1P SRAM.
- The top places 1P SRAMs of its own, so the GDS reader loaded that master
  from the kit first. It then renamed the partition's copy, with every
  cell inside it, with a suffix (``RM_IHPSG13_1P_512x64_c2_bm_bist$1``).
  The decks take the kit's macros as black boxes by their names. The
  renamed copy was checked as ordinary layout, and its 1 nm offsets
  became markers. The 2P master exists only in the partitions, so it kept
  its name and gave no marker.
- A probe on the merged GDS counted 6,360 Metal1 pin boxes off the 5 nm
  grid outside the exactly named kit SRAMs. The report held 8,192 markers,
  one at each off-grid corner, so it did not list all of them.

The first fix pointed every renamed copy of a kit master at the master,
once both held the same number of shapes on every layer. The top's LVS
then failed one item, ``gds/macros: 1 macros differ from their own GDS
files: prach_antenna``, because the partition's cell in the top GDS no
longer matched the partition's own GDS (run ``c02``, first top run). The
merge (``flow/merge_gds.py``) now reads the partition's GDS before the
kit's files. Its kit masters keep their names, the top's own SRAMs and
cells use the same cells, and the partition's cell is taken exactly as it
is. The merge stops if any kit master is renamed, and did so on the old
reading order (``kit masters renamed: RM_IHPSG13_1P_512x64_c2_bm_bist$1,
sg13g2_a21o_1$1, ...``). Nothing is waived.

.. list-table::
   :header-rows: 1

   * - top GDS
     - renamed kit masters
     - Metal1 pin boxes off the grid outside kit SRAMs (probe)
     - drc markers
   * - before, ``t05``
     - 58, among them ``RM_IHPSG13_1P_512x64_c2_bm_bist$1``
     - 6,360
     - 8,192 (``metal1_pin_Offgrid``)
   * - after, partition read first
     - 0
     - 0
     - see run ``c02`` in ``README.rst``

``t05`` wrote the top's figures to ``runs/signoff.csv``. It counted each
partition's power as zero, since the partition's report was being
rewritten, so ``t08`` (``--only power --record``) renewed the power figure
to 120.8 mW.
