Compact derivative
==================

The derivative lays the low-power revision out again in a 3:2 die of at
most 8.1 mm2, with partitions at 70% utilization and at most 1.3 mm2
(``doc/plan.rst``, "Compact derivative"). Its runs are named ``a``. Each
run below decided one step of the floorplan, the tree or the budgets, in
the order they were made. Slack is the flow's own figure at the slow
corner with maximum RC, after the finishing stage.

Trial routes of the first floorplan (a01)
-----------------------------------------

The first floorplan was the plan's: transform RAMs along the north edge, the
coherent RAMs stacked against the south-west corner across a 60 um pin
channel, a core of 1,531.20 x 805.14 um, and a top with a 60 um south
channel. We laid the partition out, wrote its abstract and routed the top
on it globally.

- Top. The die came out at 3,376.32 x 2,252.88 um (7.61 mm2) with side
  channels of 117.12 and 116.64 um and a band of 497.24 um. The first pass
  of the global route overflowed 7 tracks on 7 edges and the repair passes
  left none. The congestion map's own route had no overflow. The outline
  passed.
- Partition. The global route ended with 630 tracks of overflow on 301
  edges (at most 6 horizontal and 8 vertical on an edge). The report put
  nearly all of it in the pin channel's east half (x 600 to 800 um,
  y 200 to 300 um, horizontal) and along the west end of the stack
  (x under 100 um, vertical). The detailed route still ended clean, but a
  global route with overflow does not go on to detailed routing here.
- Each RAM has 206 functional pins spread evenly along its 784 um pin
  edge, and the only ways out of the channel are its east end and Metal5
  over the RAMs, which the RAMs leave free.
- The partition's clock gates stood 200 to 980 um from the registers that
  they drive (``u_clock_gate`` 979 um, ``u_correlator.u_clock_gate``
  409 um), and the tree spread 0.49 ns from the transform RAM clocks
  (1.05 ns) to the coherent accumulator's read registers (1.54 ns).
- The finishing stage missed setup by 0.08 ns on the port paths to the
  far transform RAM and the scan enables, 0.18 ns worse than the closing
  repair's figure at nominal RC.

Pin channel (a02 to a04)
------------------------

=====  ============================================================  ====================  =========================
run    change                                                        partition overflow    result
=====  ============================================================  ====================  =========================
a01    first floorplan                                               630 tracks, 301       channel east end
a02    placement limit of 35% over the channel, gates at loads       15,608 tracks         given up
a03    gates at loads only                                           604 tracks, 299       channel east end
a04    channel 67.56 um, stack 10.08 um off the west edge            10 tracks, 9          all within free tracks
=====  ============================================================  ====================  =========================

- ``a02``. Rows are cut under a placement blockage, so the limit emptied
  the channel instead of thinning it. The read registers left for the
  datapath and every read word crossed the channel's east end twice. The
  idea was dropped.
- ``a03``. Moving each clock gate to the middle of its loads, as the
  revision's top does, shortened the gated branches (tree spread 0.40 ns
  at the tree stage) but left the channel as it was.
- ``a04``. The channel took two rows from the 123 um band above the stack,
  which keeps the outline and the utilization, and the stack moved one
  halo east to open a vertical path at its west end. The remaining edges
  exceed the adjusted capacity by 6 tracks after the repair passes, with
  free tracks on each.

Tree and budgets (a05 to a07)
-----------------------------

- ``a05``. The partition's tree was held to a 0.15 ns skew limit (it took
  0.264 ns of its 0.25 ns before). The tree came out at 0.121 ns, and the
  latest clock arrival inside the partition at the slow corner spread
  0.29 ns (0.34 ns in ``a04``). The closing repair kept 0.25 ns of setup
  margin for the partition, and it finished at +0.28 ns. Flat timing of
  this pair measured 0.573 ns of skew over every sink, and the reset used
  3.920 ns outside the partition. We took budgets from it, but a second
  top layout on the partition built to them used 5.019 ns for the reset
  and 0.778 ns of skew. The setup repair after the tree had removed the
  partitions' reset driver in both layouts and put a chain of about 30
  small buffers in its place, so ``a05`` was not a pair with the reset
  driver's placement in, and its budgets were withdrawn.
- ``a06``. The flow now keeps the driver (``keep_reset_driver``), and the
  chained-buffer removal leaves any buffer that drives a kept cell. This
  is the first routed pair with the stage placement and the reset
  driver's placement in, and the port budgets were derived from its flat
  timing (``doc/plan.rst``, "Port budgets"). The result group used
  1.841 ns, because the repair put repeaters on the nets between a
  partition pin and its stage register, and the placer keeps them outside
  the stage box.
- ``a07``. The partition laid out again with the new budgets, and the top
  on it. Flat timing at three corners in both modes met every budget, with
  0.455 ns of skew over every sink at the slow corner.

.. code-block:: text

   group    dir        setup    budget       new      hold    budget       new
   lane_    input      0.783       1.6       1.3     0.137      -0.3     -0.20
   coef_    input      0.867       1.4       1.4     0.149      -0.3     -0.20
   seq_     input      0.795       1.4       1.3     0.093      -0.3     -0.25
   rst_     input      3.068       5.1       3.6     2.152       0.7      1.85
   res_     output     1.287       2.4       1.8     0.148      -0.3     -0.20
   sts_     output     0.758       1.3       1.3     0.192      -0.3     -0.15
   clock sinks top_registers         3867 pins, insertion 2.604 to 3.059 ns
   clock sinks partition_registers   6024 pins, insertion 2.675 to 2.999 ns

The ``a`` runs' flat timing above read the flow's own parasitics.

Sign-off (a07, a08)
-------------------

The partition's whole sign-off on ``a07`` passed (29 checks, DRC and LVS
included) before the top's run on the same GDS. The top's first run failed
one check:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 383 s
           fail drop/VSS: 1.362 % (at most 1), 16.3 mV at u_phy (229.8, 2072.88)

The grid next to the end of the PHY's VSS leads was at 1.8 mV, so 14.5 mV
fell between the PHY and the grid, against 5.5 mV on its VDD leads. The
VSS leads had joined their strap through the first TopMetal1 to TopMetal2
via that the flow found on the net, which the grid had cut with two cuts
where a strap only grazes a crossing. The VDD leads had found a full via
of six cuts. In ``a08`` each lead takes its net's largest crossing via.
The releases keep the first via, since the largest one changed the
release top's DEF. The top was laid out again from its power grid on the
partition of ``a07``, with the same signal routing figures.

=====================  ==========  ==========
drop, top              ``a07``     ``a08``
=====================  ==========  ==========
VDD                    0.73%       0.73%
VSS                    1.362%      0.69%
``VDDPHY``             0.01%       0.01%
=====================  ==========  ==========

.. code-block:: text

   SIGNOFF PASS prach_antenna_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bluetail_prach_compact: 30 passed; not applicable: frozen, rebuilt, faults, record

The routed DEFs are ``22542ff0...`` (partition) and ``54ded956...`` (top),
and a fresh clone laid both out again to the same files at the thread
counts that ``make signoff`` uses. Flat timing on sign-off's
parasitics met every budget at three corners in both modes, with 0.455 ns
of skew and 3.059 ns of insertion at the slow corner.

Derivative against revision
---------------------------

Sign-off figures of ``a07`` and ``a08`` against the revision's in ``c08``.
Flat figures are at the slow corner, hold at the fast one.

==============================  ==========================  ==========================
figure                          revision (``c08``)          derivative (``a07``, ``a08``)
==============================  ==========================  ==========================
die                             9,964,950 um2               7,606,444 um2
partition                       1,658,957 um2               1,284,247 um2
partition utilization, placed   52.6%                       68.5%
side channels                   150 um                      117.12 and 116.64 um
south channel                   150 um                      60.48 um
wire length, partition          939,817 um                  908,685 um
wire length, top                2,331,680 um                2,199,350 um
insertion, flat                 3.834 ns                    3.059 ns
skew over every sink, flat      0.789 ns                    0.455 ns
setup, partition / top          +0.195 / +0.371 ns          +0.681 / +0.327 ns
hold, partition / top           +0.109 / +0.123 ns          +0.114 / +0.107 ns
setup, flat                     +0.311 ns                   +0.328 ns
hold, flat                      +0.113 ns                   +0.107 ns
power, partition / top          9.538 / 80.034 mW           9.655 / 79.740 mW
static IR, top VDD / VSS        0.754% / 0.885%             0.73% / 0.69%
==============================  ==========================  ==========================

The partition's setup slack is larger because its port budgets now leave
it more of the period. The partition draws 0.12 mW more and the top 0.29 mW
less than the revision.

Release DEFs (a09)
------------------

In a fresh clone at ``5a2c541``, with the derivative's flow changes, every
level of releases 1.0 to 1.4 was laid out again at the thread counts that
``make signoff`` uses. Every routed DEF is the file of ``c08``:
``ffe53b94`` (partition), ``c63be831`` (top), ``9323cad4`` (top changed by
metal), ``d2497a58`` and ``84422dff`` (grade), ``961eaed1`` and
``0f67307c`` (revision). The first version of the PHY lead change, taking
the largest via at every level, changed the release top's DEF
(``d7204dda``), so the releases keep the first via, and the three tops were
laid out again with that setting (``c63be831``, ``84422dff``,
``0f67307c``).

Floorplan check
---------------

``make floorplan-check-LEVEL GRADE=compact`` holds the derivative to its own
settings (``flow/compact.tcl``): 70% utilization within 2 points, the
stacked coherent RAMs and their pin channel, each macro's orientation,
the die area, the 3:2 shape, the channels between partitions, the side and
south channels, the band below the PHY, no cell in a macro's or the PHY's
halo, no core strap over the PHY beyond its own supply leads, pin sides,
signal and supply layers, the grid layers, the SRAM supply pins, the scan
chains and the scan enable tree. On ``a07`` the partition passed 50 items
and the top 74.

To see it fail, we ran it with the derivative's settings on the release's
placed partition and top, and on the derivative's top with one TopMetal1
strap added over the PHY:

.. code-block:: text

   FAIL utilization: 52.6% of the core with macros (cells 240762 um2, macros 601505 um2), target 70.0% within 2.0
   FAIL orientation: u_coherent_ram_1.u_macro (RM_IHPSG13_1P_512x64_c2_bm_bist) is MX, planned R0
   FAIL coherent_stack: coherent RAMs at x 10.08 and 968.00 um, -191.34 um pin channel, planned 67.56, 10.08 um off the core's west edge
   FAIL die_area: 1658957 um2 (1762.56 x 941.22 um), at most 1300000
   floorplan check of prach_antenna: 46 passed, 4 failed
   FAIL die_area: 9964950 um2 (3865.44 x 2577.96 um), at most 8100000
   FAIL south_channel: south 151.20 um, planned 60.0
   floorplan check of bluetail_prach: 72 passed, 2 failed
   FAIL phy_straps: 1 core straps over the PHY beyond its own leads {VDD TopMetal1}
   floorplan check of bluetail_prach: 73 passed, 1 failed

The side channels are held to at least the planned width and equal on
both sides, not to one width, because the derivative's come from the 3:2
shape. The check reads "no core strap over the PHY" as over the PHY's body.
The core grid's TopMetal1 straps end inside the halo's lower edge and the
TopMetal2 straps start 5 um east of the PHY, as in every release, and the
check does not fail on them.

Clean run (c09) and release runs (r06)
--------------------------------------

``make signoff`` in a clean clone of ``6d55fbc`` with an empty ``build/``
made the source copies first and ran the release, grade, revision and
derivative chains side by side (88 minutes, exit 0). Every one of the nine
configurations gave SIGNOFF PASS, every project check passed in every
chain, and every routed DEF of releases 1.0 to 1.4 is the file of ``c08``.
The derivative's DEFs are those of ``a07`` and ``a08``, and its figures
are the same.

.. code-block:: text

   SIGNOFF PASS prach_antenna_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bluetail_prach_compact: 31 passed; not applicable: frozen, rebuilt, faults
   floorplan check of prach_antenna: 50 passed, 0 failed
   floorplan check of bluetail_prach: 74 passed, 0 failed
   PASS skew: 0.455 ns, limit 0.8 ns
   goal: power_mw 9.746, at most 13.0
   goal: power_mw 80.148, at most 95.0

Excerpts of the nine runs are in ``runs/signoff/``. In the same checkout
``signoff run --release`` gave SIGNOFF PASS for ``prach_antenna_compact`` (30 passed) and ``bluetail_prach_compact`` (31 passed) (run ``r06``,
``runs/signoff/*_compact_release.txt``).
