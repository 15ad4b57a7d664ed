Runs
====

One row per run that decided something. Slack is at the slow corner
(1.08 V, 125 C) against 8.680 ns (8.138 ns for the grade's runs ``g``), hold before repair unless the stage
follows the clock tree. Area is the die, or the cell area for synthesis.
The record of each run is in the file named. The power runs of the
low-power revision are named ``p01`` and ``p02`` as in its plan and are
listed as power runs, apart from the placement runs ``p01`` to ``p03``.
The power trace ``h01`` is listed with them.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - ``s01``
     - both
     - synthesis
     - -0.77 / -1.15 (fan-out wires)
     - -28.1 / -108.2
     - n/a
     - n/a
     - n/a
     - 14,046 / 18,321 cells
     - ``synthesis.rst``
   * - ``p01``
     - partition, one multiplier
     - detailed placement
     - +0.80
     - 0
     - -0.65
     - n/a
     - n/a
     - 1711.20 x 899.64 um
     - ``placement.rst``
   * - ``p02``
     - top
     - detailed placement
     - -0.88
     - -1.98
     - -0.63
     - n/a
     - n/a
     - 3762.72 x 2509.92 um
     - ``placement.rst``
   * - ``p03``
     - partition, then top
     - detailed placement
     - +0.50 / +0.34
     - 0 / 0
     - -0.63 / -0.53
     - n/a
     - n/a
     - 1762.56 x 941.22 / 3865.44 x 2577.96 um
     - ``placement.rst``

   * - ``b01`` to ``b04``
     - partition
     - GDS, whole sign-off
     - +0.399
     - 0
     - +0.088
     - none after repair
     - 0
     - 1762.56 x 941.22 um
     - ``partition_backend.rst``
   * - ``f01``
     - both, flat
     - flat timing
     - +0.521 / +2.730 (slow / fast)
     - 0
     - +0.207 / +0.067
     - n/a
     - n/a
     - n/a
     - ``flat_timing.rst``
   * - ``b05``
     - partition, derived budgets
     - whole sign-off, SIGNOFF PASS
     - +0.873
     - 0
     - +0.088
     - none
     - 0
     - 1762.56 x 941.22 um
     - ``signoff/prach_antenna.txt``
   * - ``t01`` to ``t04``
     - top
     - GDS
     - +0.52 (extracted), +0.574 (sign-off)
     - 0
     - +0.073
     - 4,345, then 443, then none
     - router 0
     - 3865.44 x 2577.96 um
     - ``top_backend.rst``

   * - ``t05`` to ``t08``
     - top
     - whole sign-off, DRC open
     - +0.574
     - 0
     - +0.073
     - none
     - 8,192 (``metal1_pin_Offgrid``)
     - 3865.44 x 2577.96 um
     - ``top_backend.rst``, ``signoff/bluetail_prach.txt``
   * - ``f02``
     - both, flat, func and shift
     - flat timing, three corners, one budget miss
     - +0.500 / +16.575 (func / shift)
     - 0
     - +0.063 / +0.063 (func / shift, fast)
     - n/a
     - n/a
     - n/a
     - ``flat_timing.rst``
   * - ``e01``
     - partition, metal-only change on a copy
     - frozen, LVS, DRC, routing, antenna and slack pass, 3 nets rerouted
     - +0.497 (sign-off, as before the change)
     - 0
     - +0.114
     - n/a
     - 0
     - 1763.04 x 941.22 um
     - ``metal_eco.rst``
   * - ``b06``
     - partition, closed layout
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +0.547
     - 0
     - +0.144
     - none
     - 0
     - 1762.56 x 941.22 um
     - ``closure.rst``
   * - ``c01``
     - both, clean ``make signoff`` at ``6c1ffd0``
     - stopped: the partition failed ``record`` only (figures moved), the
       partition outline was one site wide
     - +0.620 / +0.297
     - 0
     - +0.145 / +0.129
     - none
     - 0 (partition)
     - 1763.04 x 941.22 um
     - ``closure.rst``
   * - ``f03``
     - both, flat, func and shift, closed layouts
     - flat timing, three corners, two items open at slow
     - -0.037 / +16.313 (func / shift)
     - -0.057
     - +0.092 / +0.092 (func / shift, fast)
     - n/a
     - n/a
     - n/a
     - ``closure.rst``
   * - ``c02``
     - both, clean ``make signoff`` at ``7ea832b``
     - ``make signoff`` in a clean checkout: partition SIGNOFF PASS at
       ``7ea832b``; top LVS failed on the GDS merge, then SIGNOFF PASS at
       ``62d82bc`` on the same layout; own checks pass but flat timing
       (``f03``); views built
     - +0.547 / +0.206
     - 0
     - +0.144 / +0.125
     - none
     - 0 / 0
     - 1762.56 x 941.22 / 3865.44 x 2577.96 um
     - ``signoff/prach_antenna.txt``, ``signoff/bluetail_prach.txt``
   * - ``x01``
     - top, trial: partitions' reset driver only
     - sign-off ``--only`` slack, electrical, parasitics, clocks pass; flat
       timing fails the reset budget (4.302 of 4.3 ns)
     - +0.444 (top), +0.125 (flat)
     - 0
     - +0.114 (top), +0.086 (flat, fast)
     - none
     - 0 (router)
     - 3865.44 x 2577.96 um
     - ``closure.rst``
   * - ``x02``
     - top, trial: reset driver, no hold repair at the tree stage,
       ``scan_en`` multicycle in the flow, 0.25 ns closing margin
     - sign-off ``--only`` slack, electrical, parasitics, clocks pass; flat
       timing passes all six sessions (but a file-date check in the clone)
     - +0.883 (top), +0.562 (flat)
     - 0
     - +0.107 (top), +0.086 (flat, fast)
     - none
     - 0 (router)
     - 3865.44 x 2577.96 um
     - ``closure.rst``
   * - ``e02``
     - top, metal-only change on a copy of ``c02``
     - frozen, routing, antenna and slack pass, 3 nets rerouted; LVS and
       DRC not run
     - +0.206 (sign-off, as before the change)
     - 0
     - +0.125
     - n/a
     - 0 (router)
     - 3865.44 x 2577.96 um
     - ``metal_eco.rst``
   * - ``c03``
     - both, clean ``make signoff`` at ``a4ebffa``
     - one uninterrupted ``make signoff`` in a clean checkout: SIGNOFF PASS
       at both levels, floorplan, four-state and scan-shift checks, flat
       timing (``f04``) and views pass; 68 minutes
     - +0.547 / +0.883
     - 0
     - +0.144 / +0.107
     - none
     - 0 / 0
     - 1762.56 x 941.22 / 3865.44 x 2577.96 um
     - ``closure.rst``, ``signoff/prach_antenna.txt``, ``signoff/bluetail_prach.txt``
   * - ``f04``
     - both, flat, func and shift, layouts of ``c03``
     - flat timing, three corners, every session passes
     - +0.562 / +16.634 (func / shift)
     - 0
     - +0.086 / +0.086 (func / shift, fast)
     - n/a
     - n/a
     - n/a
     - ``flat_timing.rst``
   * - ``r01``
     - both, release runs at ``a4ebffa``
     - ``signoff run --release`` on each level in the checkout of ``c03``:
       SIGNOFF PASS at both levels (29 and 31 passed)
     - +0.547 / +0.883
     - 0
     - +0.144 / +0.107
     - none
     - 0 / 0
     - 1762.56 x 941.22 / 3865.44 x 2577.96 um
     - ``closure.rst``, ``signoff/prach_antenna_release.txt``, ``signoff/bluetail_prach_release.txt``
   * - ``e03``
     - top, metal-only change on a copy of the release layout
     - frozen, LVS, DRC, routing, antenna and slack pass, 3 nets rerouted
     - +0.883 (sign-off, as before the change)
     - 0
     - +0.107
     - n/a
     - 0
     - 3865.44 x 2577.96 um
     - ``metal_eco.rst``
   * - ``k01``
     - both, kit's cell Liberty at sign-off, paired RC in the flow
     - ``--only timing`` on the partition's release layout and the top
       rebuilt on the new partition views, the release top timed again
     - +0.446 / +0.249 (rebuilt), +0.781 (release top)
     - 0
     - +0.116 / +0.093 (rebuilt), +0.086 (release top)
     - n/a
     - n/a
     - 1762.56 x 941.22 / 3865.44 x 2577.96 um
     - ``correlation.rst``
   * - ``m01``, ``m02``
     - both, release layouts
     - ``--only timing`` with the new shift mode; the top failed on 79
       ``hclk`` scan-enable holds and, in ``m01``, the synchronizer's
       removal
     - +0.547 / +0.883
     - 0
     - +0.144 / -0.066 (shift, fast)
     - n/a
     - n/a
     - 1762.56 x 941.22 / 3865.44 x 2577.96 um
     - ``scan_timing.rst``
   * - ``k02``, ``k03``
     - partition (release layout) / top rebuilt
     - ``--only timing`` after sign-off's extractor in the flow, the top's
       0.45 ns margin, no ``buf_1`` in its tree and its ``hclk``
       ``scan_en`` budget; every timing check passed
     - +0.446 / +0.728
     - 0
     - +0.116 / +0.081
     - n/a
     - n/a
     - 1762.56 x 941.22 / 3865.44 x 2577.96 um
     - ``correlation.rst``
   * - ``v01``
     - both, RTL
     - bench, coverage and mutants after ``test_mode`` was made static:
       every run passes, 29 of 30 and 17 of 20 mutants at each level
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``doc/verification.rst``
   * - ``v02``
     - top, release 1.1 RTL copy
     - the patched bench with ``no_occasion``: fails on release 1.0's RTL,
       passes on the patched RTL, coverage 98.97% / 98.13%, 29 of 30 and
       17 of 20 mutants, gate level on both netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``doc/verification.rst``
   * - ``d01``
     - both, working build after ``k03``
     - whole sign-off runs with ``--record``: SIGNOFF PASS at both levels
       (28 and 30 passed), figures written to ``signoff.csv``
     - +0.446 / +0.728
     - 0
     - +0.116 / +0.081
     - none
     - 0 / 0
     - 1762.56 x 941.22 / 3865.44 x 2577.96 um
     - ``correlation.rst``
   * - ``e04``
     - top changed by metal for release 1.1, on the layout of ``d01``
     - ``--only`` the layout, equivalence, gate-level and timing groups of
       ``signoff/bluetail_prach_metal_eco.toml``, all passed; then the
       figures' groups with ``--record``
     - +0.726
     - 0
     - +0.081
     - none
     - 0 routing violations
     - 3865.44 x 2577.96 um
     - ``metal_eco.rst``
   * - ``c04``
     - both and the changed top, clean ``make signoff`` at ``496ec74``
     - one uninterrupted ``make signoff`` in a clean checkout: SIGNOFF PASS
       for the partition, the release top and the changed top, slack
       correlation, scan shift, floorplan and four-state checks, flat
       timing (``f05``) and views pass; 92 minutes
     - +0.446 / +0.728 / +0.726
     - 0
     - +0.116 / +0.081 / +0.081
     - none
     - 0 / 0 / 0
     - 1762.56 x 941.22 / 3865.44 x 2577.96 um
     - ``closure.rst``, ``metal_eco.rst``, ``signoff/*.txt``
   * - ``r02``
     - partition and changed top, release bars, checkout of ``c04``
     - ``signoff run --release``: SIGNOFF PASS, 29 and 32 passed, no check
       left out; 19.5 and 39.1 minutes
     - +0.446 / +0.726
     - 0
     - +0.116 / +0.081
     - none
     - 0 / 0
     - 1762.56 x 941.22 / 3865.44 x 2577.96 um
     - ``closure.rst``, ``signoff/*_release.txt``
   * - ``f05``
     - both, flat, func and shift, the partition and the changed top of
       ``c04``
     - flat timing, three corners, every session passes
     - +0.562
     - 0
     - +0.081
     - n/a
     - n/a
     - n/a
     - ``closure.rst``
   * - ``u01``
     - unit benches, release 1.1 copy
     - ``make units-eco``: six benches pass, the register file's fails 11 of
       313 checks (``STATUS`` bit 10 unknown, the new input left open)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``doc/verification.rst``
   * - ``u02``
     - unit benches, release 1.1 copy with ``eco/unit.patch``
     - seven benches pass, 321 checks in the register file's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``doc/verification.rst``
   * - ``g01``
     - grade, both, first layouts
     - routed at 8.138 ns with the release's data budgets and a 4.7 / +0.4 ns
       reset budget; flat timing on the layouts' own extraction, from which
       the grade's port budgets were derived
     - +0.109 flat
     - 0
     - +0.097 flat
     - none
     - n/a
     - 1762.56 x 941.22 / 3865.44 x 2577.96 um
     - ``grade.rst``
   * - ``g02a``
     - grade partition, layout of ``g02``
     - whole sign-off: ``no_occasion`` stops at 8.138 ns (clock phases
       repeat every 81.38 us), so bench, coverage, mutants and gatesim fail;
       timing and layout checks pass
     - +0.304
     - 0
     - +0.118
     - none
     - 0
     - 1762.56 x 941.22 um
     - ``grade.rst``
   * - ``g02``
     - grade, both, derived budgets, benches at 8.130 ns
     - whole sign-off runs with ``--record``: SIGNOFF PASS (28 and 30
       passed); flat timing, slack correlation and views pass
     - +0.304 / +0.391 / +0.303 flat
     - 0
     - +0.118 / +0.071 / +0.071 flat
     - none
     - 0 / 0
     - 1762.56 x 941.22 / 3865.44 x 2577.96 um
     - ``grade.rst``
   * - ``d02``
     - release 1.1's changed top, GDS of ``c05``
     - the kit's extra DRC rules (``make drc-extra``): 0 markers in 272
       rules, 106 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 3865.44 x 2577.96 um
     - ``grade.rst``
   * - ``d03``
     - the grade's top, GDS of ``c05``
     - the same: 0 markers in 272 rules, 110 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 3865.44 x 2577.96 um
     - ``grade.rst``
   * - ``c05``
     - release and grade, clean ``make signoff`` at ``2f8cc91``
     - one uninterrupted ``make signoff``, both chains side by side: SIGNOFF
       PASS for all five configurations (29, 31, 32, 29 and 31 passed),
       every project check and the views pass; 57 minutes
     - release as ``c04``; grade +0.304 / +0.391 / +0.303 flat
     - 0
     - release as ``c04``; grade +0.118 / +0.071 / +0.071 flat
     - none
     - 0 at every level
     - 1762.56 x 941.22 / 3865.44 x 2577.96 um
     - ``grade.rst``, ``signoff/*.txt``
   * - ``r03``
     - grade, release bars, checkout of ``c05``
     - ``signoff run --release`` on both grade configurations: SIGNOFF PASS, 29 and 31 passed, no check left out; 12.3 and 19.7 minutes
     - +0.304 / +0.391
     - 0
     - +0.118 / +0.071
     - none
     - 0 / 0
     - 1762.56 x 941.22 / 3865.44 x 2577.96 um
     - ``grade.rst``, ``signoff/*_122_release.txt``
   * - ``w01``
     - release 1.2's bench, mutant draws at seeds 1 to 8
     - ``make mutant-draws`` on the partition and release 1.1's top: 8 of 16
       draws under 26 of 30 over all modules (21 to 25), every draw at 15 or
       more of 20 in control logic; 408 of 480 caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutant_draws.rst``
   * - ``w02``
     - release 1.3's bench at ``4377461``, the same draws
     - 14 of 16 draws at both bars; 434 of 480 caught; the two below (24
       and 23 of 30) hold only survivors listed with their reason
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutant_draws.rst``
   * - ``q01``
     - ``no_occasion`` at four ``clk_core`` periods
     - ``make no-occasion-periods``: 8.680, 8.138, 8.000 and 8.900 ns, seeds
       1 to 3, all 12 pass in the simulator
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutant_draws.rst``
   * - ``c06``
     - release and grade, clean ``make signoff`` at ``4377461``
     - one uninterrupted ``make signoff``: SIGNOFF PASS for all five
       configurations (29, 31, 32, 29 and 31 passed), every project check
       and the views pass; every routed DEF the same file as in ``c05``;
       66 minutes
     - as ``c05``
     - 0
     - as ``c05``
     - none
     - 0 at every level
     - as ``c05``
     - ``signoff/*.txt``
   * - ``r04``
     - release 1.3, release bars, checkout of ``c06``
     - ``signoff run --release`` on ``prach_antenna`` and
       ``bluetail_prach_metal_eco``: SIGNOFF PASS, 29 and 32 passed; 6 and
       11 minutes
     - as ``c05``
     - 0
     - as ``c05``
     - none
     - 0 / 0
     - as ``c05``
     - ``signoff/*_release.txt``
   * - ``l01``
     - revision, both levels, every planned gate
     - whole sign-off: SIGNOFF PASS for ``prach_antenna_low_power``
       (29 passed, 9.54 mW) and ``bluetail_prach_low_power`` (30 passed,
       76.34 mW); flat timing failed: skew 1.191 ns, result group 1.174 ns
       of setup and -0.324 ns of hold, status hold -0.381 ns, coefficient
       setup 1.552 ns
     - +0.195 / +0.526 (sign-off)
     - 0
     - +0.109 / +0.114 (sign-off)
     - none
     - 0 / 0
     - 1762.56 x 941.22 / 3865.44 x 2577.96 um
     - ``low_power.rst``
   * - ``l02``
     - revision top, gates among their registers, the result adder, band
       and partition stages ungated
     - layout and flat timing: skew 0.854 ns after routing (0.225 ns at
       the tree); with the tree's skew bound at 0.30, 0.35 and 0.40 ns,
       1.214, 0.823 and 0.821 ns
     - +0.56 (flow)
     - 0
     - +0.12 (flow)
     - none
     - n/a
     - 3865.44 x 2577.96 um
     - ``low_power.rst``
   * - ``l03``
     - revision top, clock buffers kept through the buffer-chain removal
     - layout and flat timing at three corners: skew 0.789 ns (slow), every
       port budget met
     - +0.37 (flow)
     - 0
     - +0.12 (flow)
     - none
     - n/a
     - 3865.44 x 2577.96 um
     - ``low_power.rst``
   * - ``n01``
     - revision, changed units against release 1.1's
     - ``make low-power-equivalence``: nine unit proofs pass (step decoder,
       correlator, multiplier, lane aligner, group control, drift
       estimator, report port, rotator, host interface); slot sequencer,
       register file and power accumulator not finished in 1,200 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``tests/equivalence/README.rst``
   * - ``n02``
     - revision, changed units against release 1.1's, settings per unit
     - ``make low-power-equivalence``: fourteen unit proofs pass, the slot
       sequencer, register file, power accumulator, transform engine and
       coherent accumulator by k-induction over a register correspondence
       in 1 to 4 s each, all fourteen in 28 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``tests/equivalence/README.rst``
   * - ``p01`` (power)
     - release 1.3's partition and delivered top, runs of ``c06``
     - ``make power-units power-slots``: whole run 17.038 and 123.790 mW,
       whole slots 17.185 and 124.436 mW, slots 0 to 8 back to back
       18.887 and 131.982 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``power.rst``
   * - ``p02`` (power)
     - the revision's partition and top, runs of ``c07``
     - ``make power-units power-slots GRADE=low_power``: whole run 9.538
       and 80.034 mW, whole slots 9.629 and 80.437 mW, slots 0 to 8
       10.706 and 85.349 mW; goals of 13.0 and 95.0 mW met in each
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``power.rst``
   * - ``c07``
     - release, grade and revision, clean ``make signoff`` at ``5e40032``
     - stopped: the revision's chain failed at ``power-slots``, whose top
       window ran sign-off's goals check on a power-only run, which also
       asks for the slot and area figures (fixed at ``41376fb``); the
       release chain was stopped in the delivered top's sign-off to give
       the machine to ``c08``. By then SIGNOFF PASS for both levels of the
       release, the grade and the revision, every other step of the
       revision's chain passed, and every routed DEF was the same file as
       in ``c06``
     - as ``c06``; revision +0.195 / +0.371
     - 0
     - as ``c06``; revision +0.109 / +0.123
     - none
     - 0 at every level
     - as ``c05``
     - ``low_power.rst``, ``power.rst``
   * - ``c08``
     - release, grade and revision, clean ``make signoff`` at ``41376fb``
     - one uninterrupted ``make signoff``, three chains side by side:
       SIGNOFF PASS for all seven configurations (29, 31, 32, 29, 31, 30
       and 31 passed), every project check and the views pass in every
       chain, the revision's power goals met in both windows; every
       routed DEF of releases 1.0 to 1.3 the same file as in ``c06``, and
       the revision's DEFs those of ``c07``; 100 minutes
     - as ``c06``; revision +0.195 / +0.371, +0.311 flat
     - 0
     - as ``c06``; revision +0.109 / +0.123, +0.113 flat
     - none
     - 0 at every level
     - as ``c05``
     - ``signoff/*.txt``, ``power.rst``
   * - ``r05``
     - revision, release bars, checkout of ``c08``
     - ``signoff run --release`` on ``prach_antenna_low_power`` and
       ``bluetail_prach_low_power``: SIGNOFF PASS, 30 and 31 passed; 7 and
       13 minutes
     - as ``c08``
     - 0
     - as ``c08``
     - none
     - 0 / 0
     - as ``c05``
     - ``signoff/*_low_power_release.txt``
   * - ``i01``
     - ``.ci/run`` in a clean clone of ``ae22db6``, empty ``HOME``
     - ``make ci``: 14 passed, 0 failed, with the revision's early checks
       and its top's bench, coverage and mutants; 22 minutes beside a
       sign-off run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - none
   * - ``i02``
     - ``.ci/run`` in a clean clone of ``52bdac6``, after release 1.4,
       empty ``HOME``
     - ``make ci``: 14 passed, 0 failed; 17 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - none
   * - ``h01`` (power)
     - the revision's partition and top and release 1.3's partition and
       delivered top, rebuilt
     - ``--only power`` on each level (9.538, 80.034, 17.038 and 123.790
       mW, as in ``p02`` and ``p01``), split by instance: 1.093 of the lane
       aligner's 1.825 mW is on its entries' D pins, since the write word
       reaches all 72 entries. The top's glue rises 0.280 mW, 0.165 mW of
       it in repeaters on the lane aligner's nets
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``power.rst``
   * - ``a01``
     - compact partition, then top on its abstract
     - first floorplan (60 um pin channel), partition to detailed route,
       top to global route: top overflow 7 tracks in the first pass, none
       after; partition 630 tracks on 301 edges in the pin channel
     - -0.08 (partition, port paths)
     - n/a
     - n/a
     - 630 (partition), 0 (top)
     - 0 (router, partition)
     - 1551.36 x 827.82 um, 3376.32 x 2252.88 um
     - ``compact.rst``
   * - ``a02``
     - compact partition
     - global route with a 35% placement limit over the pin channel: the
       channel emptied, 15,608 tracks over; given up
     - n/a
     - n/a
     - n/a
     - 15,608
     - n/a
     - as ``a01``
     - ``compact.rst``
   * - ``a03``
     - compact partition
     - global route, clock gates at the middle of their loads: tree spread
       0.40 ns, 604 tracks over in the pin channel
     - n/a
     - n/a
     - n/a
     - 604
     - n/a
     - as ``a01``
     - ``compact.rst``
   * - ``a04``
     - compact partition
     - global route, 67.56 um pin channel and the stack one halo off the
       west edge: 10 tracks on 9 edges, all within free tracks
     - n/a
     - n/a
     - n/a
     - 10, within free tracks
     - n/a
     - as ``a01``
     - ``compact.rst``
   * - ``a05``
     - compact partition and top
     - routed, partition tree to a 0.15 ns limit; flat skew 0.573 ns; the
       reset driver lost to the repair, budgets withdrawn
     - +0.28 / +0.58
     - 0
     - +0.12 / +0.11
     - none
     - 0 (router)
     - as ``a01``
     - ``compact.rst``
   * - ``a06``
     - compact top
     - routed with the reset driver kept; port budgets derived from its
       flat timing (reset 4.557 ns, result 1.841 ns used outside)
     - +0.41
     - 0
     - +0.11
     - none
     - 0 (router)
     - as ``a01``
     - ``compact.rst``, ``doc/plan.rst``
   * - ``a07``
     - compact partition and top
     - routed with the derived budgets; partition SIGNOFF PASS (29); top
       sign-off failed only ``ir``, VSS 1.362% at the PHY
     - +0.681 / +0.327
     - 0
     - +0.114 / +0.107
     - none
     - 0 / 0
     - 1,284,247 and 7,606,444 um2
     - ``compact.rst``, ``signoff/prach_antenna_compact.txt``
   * - ``a08``
     - compact top
     - PHY leads through the largest crossing via; SIGNOFF PASS (30), VSS
       0.69%; flat timing met every budget, skew 0.455 ns, insertion
       3.059 ns
     - +0.327, +0.328 flat
     - 0
     - +0.107, +0.107 flat
     - none
     - 0 / 0
     - 7,606,444 um2
     - ``compact.rst``, ``signoff/bluetail_prach_compact.txt``
   * - ``a09``
     - releases 1.0 to 1.4, fresh clone of ``5a2c541``
     - every level laid out again with the derivative's flow changes:
       every routed DEF the file of ``c08``
     - as ``c08``
     - n/a
     - as ``c08``
     - none
     - n/a
     - as ``c08``
     - ``compact.rst``
   * - ``i03``
     - ``.ci/run`` in a clean clone of ``8d87210``, empty ``HOME``
     - ``make ci``: 15 passed, 0 failed, with the derivative's early
       checks; 19 minutes beside a sign-off run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - none
   * - ``p03`` (power)
     - the derivative's partition and top, sign-off runs of ``a07`` and
       ``a08``
     - ``make power-units power-slots GRADE=compact``: whole run 9.655 and
       79.740 mW, whole slots 9.746 and 80.148 mW, slots 0 to 8 10.838 and
       85.114 mW; goals of 13.0 and 95.0 mW met in each
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``power.rst``
   * - ``c09``
     - release, grade, revision and derivative, clean ``make signoff`` at
       ``6d55fbc``
     - one uninterrupted ``make signoff``, the source copies made first and
       four chains side by side: SIGNOFF PASS for all nine configurations
       (29, 31, 32, 29, 31, 30, 31, 30 and 31 passed), every project check
       and the views pass in every chain, both power goals met in every
       window of the revision and the derivative; every routed DEF of
       releases 1.0 to 1.4 the same file as in ``c08``, and the
       derivative's those of ``a07`` and ``a08``; 88 minutes. A first start
       at ``23e83ab`` was stopped after 17 minutes to take in the
       derivative's power goal over whole slots
     - as ``c08``; derivative +0.681 / +0.327, +0.328 flat
     - 0
     - as ``c08``; derivative +0.114 / +0.107, +0.107 flat
     - none
     - 0 at every level
     - as ``c08``; derivative 1,284,247 and 7,606,444 um2
     - ``signoff/*.txt``, ``compact.rst``
   * - ``r06``
     - derivative, release bars, checkout of ``c09``
     - ``signoff run --release`` on ``prach_antenna_compact`` and
       ``bluetail_prach_compact``: SIGNOFF PASS, 30 and 31 passed; 18
       minutes for both
     - as ``c09``
     - 0
     - as ``c09``
     - none
     - 0 / 0
     - as ``c09``
     - ``signoff/*_compact_release.txt``
   * - ``i04``
     - ``.ci/run`` in a clean clone of ``6a7494b``, after release 1.5,
       empty ``HOME``
     - ``make ci``: 15 passed, 0 failed; 20 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - none
   * - ``j01``
     - top, the locked testbench with this release's cases on the RTL of
       release 1.5
     - ``signoff run signoff/bluetail_prach.toml --only bench`` in a copy
       with release 1.5's generator and step decoder: 0 of 12 runs pass
       (``workload`` gave 0 of 10 reports), so the new cases fail on the old
       coefficients
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_6.rst``
   * - ``u03``
     - unit benches, ``rtl/`` and release 1.1's copy
     - ``make units`` and ``make units-eco``: 8 of 8 benches pass on each,
       among them ``root_spectrum`` (5 roots within 4.5 binary-angle units of
       one phase) and ``stage_arguments`` at 1, 2 and 3 multipliers; both
       fail on release 1.5's units
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_6.rst``
   * - ``n03``
     - revision, step decoder against release 1.1's
     - ``tests/equivalence/run.sh step_decoder``: k-induction, proof in 1 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``tests/equivalence/README.rst``
   * - ``j02``
     - top, longest slot
     - the locked testbench's test ``long`` on release 1.1's RTL, the
       revision's RTL and at 8.138 ns: ``REP_CYCLES`` reads 14,301 in both
       ``frm_last`` slots (``W_LEN`` 128, an add pass, the final dump and a
       lane that starts 64 cycles after the marker)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_6.rst``
   * - ``o01``
     - tops, PHY keep-out on the routed layouts
     - ``make keep-out-bluetail_prach`` for the four configurations: 0
       instances in the halo, fill included; a copy with one fill cell moved
       into the halo fails, and the check of release 1.5 passes it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_6.rst``
   * - ``y01``
     - all eight configurations, new layouts, main build
     - ``signoff run CONFIG -j 4 --record``: SIGNOFF PASS for seven; the
       grade's top failed electrical on one pin (``rebuffer7150/A``, slew
       2.684 ns against 1.0 ns) on a 3.6 mm two-pin net
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_6.rst``
   * - ``y02``
     - grade's top after the closing repair's repeaters
     - three repeaters on the net, four nets rerouted; SIGNOFF PASS, 30
       passed; the other seven routed DEFs unchanged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_6.rst``
   * - ``y03``
     - derivative, flat timing of the new pair
     - ``make checks GRADE=compact``: the coefficient group used 1.480 ns at
       ``u_antenna_2/coef_data[5]`` against its 1.4 ns budget; budget derived
       again, 2.0 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_6.rst``
   * - ``y04``
     - derivative's pair with the new coefficient budget
     - ``signoff run -j 8 --record``: SIGNOFF PASS, 29 (partition) and 30
       (top) passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_6.rst``
   * - ``k04``
     - release, grade, revision, derivative, slack correlation of the new
       layouts
     - ``make correlate``: the grade and the revision within 5 ps; the
       release partition 23.6 ps off at a recovery path from ``rst_core_n``
       (reference register of the mean-arrival helper) and the derivative's
       partition 14.1 ps off at an SRAM output path, both with the flow
       pessimistic (``signoff/pending``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_6.rst``
   * - ``y05``
     - the project's copies of the locked files
     - ``signoff lock`` in the project's checkout at ``11ac069``, whose
       locked files are those of ``f9b6387``: LOCK PASS, 0 of 14 locked files
       missing or changed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_6.rst``
   * - ``c10``
     - release, grade, revision and derivative, clean ``make signoff`` at
       ``f9b6387``
     - one uninterrupted ``make signoff``, the source copies made first and
       four chains side by side, 83 minutes: SIGNOFF PASS for all eight
       configurations (28, 30, 28, 30, 29, 30, 29 and 30 passed, the lock
       item not applicable in the clone); every routed DEF the same file as
       in ``y01``, ``y02`` and ``y04``; every project check passed but the
       release partition's slack correlation (23.6 ps against 5 ps), so make
       ended with exit 2
     - release +0.485 / +0.628, +0.573 flat; grade +0.604 / +0.420; revision
       +0.397 / +0.763; derivative +0.453 / +0.777
     - 0
     - release +0.117 / +0.108, +0.095 flat; derivative +0.094 / +0.112
     - none
     - 0 at every level
     - as ``c09``
     - ``signoff/*.txt``, ``release_1_6.rst``
   * - ``k05``
     - release top, slack correlation in the checkout of ``c10``
     - ``make correlate-bluetail_prach`` after ``c10``, since ``make
       correlate`` stopped at the partition: 10 passed, all six endpoints
       within 1.1 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_6.rst``
   * - ``i05``
     - ``.ci/run`` in a clean clone of ``11ac069``, after release 1.6, empty
       ``HOME``
     - ``make ci``: 14 passed, 0 failed; 18 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - none
   * - ``r07``
     - release pair, release bars, checkout of ``c10``
     - ``signoff run --release`` on ``prach_antenna`` and ``bluetail_prach``:
       SIGNOFF PASS, 28 and 30 passed (lock not applicable in the clone); 40
       minutes for both
     - as ``c10``
     - 0
     - as ``c10``
     - none
     - 0 / 0
     - as ``c10``
     - ``signoff/prach_antenna_release.txt``,
       ``signoff/bluetail_prach_release.txt``
   * - ``j03``
     - top, end of a dropped ``frm_last`` slot whose power is discarded
     - simulator runs of release 1.1's and the revision's RTL with a scratch
       testbench task: ``REP_CYCLES`` 1,116 and the first accepted marker
       1,117 cycles after the last, both when the final dump is discarded
       and after a discarded restart dump; 1,118 and 1,119 with the half
       free
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``slot_end.rst``

The pictures ``LEVEL_routed.png`` are made by
``make build/LEVEL/layout/routed.png`` (with ``GRADE`` for the grade, the
revision and the derivative), here from the layouts of ``c10``, and
reduced with ``convert FILE -resize 720x -colors 256``. The placement and
congestion pictures, ``LEVEL_placed.png`` and ``*congestion*.png``, are
made by ``make build/LEVEL/layout/placed.png`` and ``make congestion-LEVEL``
and show the layouts of the runs that their records name.
