# Bluetail-PRACH

Bluetail-PRACH is the PRACH repetition combiner of a satellite base-station
baseband. Preambles from LTE-M and NR RedCap devices repeat under residual
Doppler, so each repetition is realigned in phase before it is summed. Four
hardened antenna partitions (`prach_antenna`) each take one lane of the
sample-link PHY, multiply 839 frequency-domain bins by the conjugate of
the Zadoff-Chu root's 839-point DFT, run a zero-padded 1,024-point inverse DFT in two SRAMs,
correlate the new delay profile with the coherent sum, rotate it and add
it. The top (`bluetail_prach`) drives the partitions in lockstep, estimates
the drift angle, closes a coherent group when the drift becomes unsteady,
accumulates power over antennas and groups, and reports the peak of each
cyclic-shift window. The design is built on IHP SG13G2 at 115.2 MHz, and
as a grade at 122.88 MHz, with 18 SRAMs and about 78,000 cells.

![Top level after routing](runs/bluetail_prach_routed.png)

The top after routing (run `c10`): the PHY in the north-west corner, the
power RAMs and the top's logic in the north band, and the four partitions
in a 2 x 2 array with the coefficient and result buses in the edge
channels.

## Status

**Release 1.6** mends two faults of the RTL and a gap in the checks, and
lays every configuration out again (`runs/release_1_6.rst`):

- The root coefficient is the 839-point DFT of the Zadoff-Chu root
  sequence (`doc/plan.rst`, "Coefficients"), so a preamble built as
  TS 36.211 and TS 38.211 define it peaks at delay bin
  `1024 * ((d - C_v) mod 839) / 839` for a cyclic shift `C_v` and a delay
  of `d` samples. The generator had sent the time-domain sequence, and the
  case generator had built its preambles the same way. The model, the case
  generator and every case follow the standards now.
- Stage arguments 10 to 15 do nothing, with `sts_busy` high in cycle 1
  only, where they used to run stage 9.
- The PHY's 25 um keep-out is checked on each routed top within
  `make signoff`, every instance counted, fill included. No instance is in
  the halo of any configuration.
- The release top is laid out from release 1.1's sources, like the other
  configurations, so the metal-only change of release 1.1 is no longer
  built. Its scripts and configurations (`eco/bluetail_prach.metal.tcl`,
  `flow/metal_eco.mk`, `flow/metal_eco.tcl`,
  `signoff/bluetail_prach_metal_eco.toml`,
  `signoff/prach_antenna_metal_eco.toml`) stay in the tree, outside the
  build and CI, and run at commit `6d55fbc`.
- The closing repair puts repeaters on a routed net that breaks the slew
  limit on sign-off's extraction, which one 3.6 mm net of the grade's top
  did, and the derivative's coefficient budget was derived again (2.0 ns).

Run `c10` is one uninterrupted `make signoff` in a clean clone of
`f9b6387` with an empty `build/` (83 minutes), the source copies made
first and four chains side by side. It gave `SIGNOFF PASS` for all eight
configurations: `prach_antenna` (28 checks passed), `bluetail_prach` (30),
`prach_antenna_122` (28), `bluetail_prach_122` (30),
`prach_antenna_low_power` (29), `bluetail_prach_low_power` (30),
`prach_antenna_compact` (29) and `bluetail_prach_compact` (30). The clone
stood where no copy of the specification's lock lies beside it, so the
lock item was not applicable there; `signoff lock` passes in the project's
checkout with the same locked files (run `y05`). Every routed DEF is the
same file as in the sign-off runs `y01`, `y02` and `y04`. The floorplan,
keep-out, scan shift, four-state, flat timing and view checks passed in
every chain, and so did the revision's and the derivative's proofs of
their netlists against their RTL and their power goals over every
window.
`make signoff` ended with exit 2 on one step: the slack correlation of the
release partition, whose flow slack at one recovery path is 23.6 ps below
sign-off's against the 5 ps bound (`signoff/pending`). **Release 1.6 is
commit `f9b6387`.** Commits after it change only records and notes.
In the same checkout `signoff run --release` gave `SIGNOFF PASS` for
`prach_antenna` (28 passed) and `bluetail_prach` (30 passed), run `r07`.
`make ci` passed 14 of 14 steps in 18 minutes in a clean clone of
`11ac069` with an empty `HOME` (run `i05`).

Open items (`doc/integration.rst`, "Known limits and open items"):

- The flow's slack differs from sign-off's by more than the 5 ps bound at
  one endpoint of the release partition (23.6 ps, on the pessimistic
  side), because the mean-arrival helper of the constraints picks a
  different reference register in the layout tool than in sign-off's timer
  (`signoff/pending`, `make correlate`). The other seven levels correlate
  within 5 ps.
- The derivative departs from the requirements' 52% partition
  utilization by its own plan's 70%, and its result budget of 2.4 ns
  includes repeaters that the repair puts outside a partition stage box.
- Neither level of the revision as a whole is proved against release 1.1;
  every changed unit is (`tests/equivalence/README.rst`).
- The grade's skew over every sink is 0.794 ns at the slow corner, 6 ps
  inside its 0.8 ns limit.
- Rows are cut 10 um around the PHY, so only the placement blockage keeps
  cells out of the rest of its 25 um halo.
- The kit's extra DRC rules have not run on this release's tops (`make
  drc-extra`, over an hour each). They ran on release 1.1's changed top
  (`d02`) and the grade's top (`d03`) of earlier releases. Release runs
  (`signoff run --release`) ran on the release's two configurations only
  (`r07`, both `SIGNOFF PASS`), not on the grade, the revision or the
  derivative.

Earlier releases, each with its records in `runs/`: 1.5 (`6d55fbc`, the
compact derivative, run `c09`), 1.4 (`41376fb`, the low-power revision,
`c08`), 1.3 (`4377461`, tests only, `c06`), 1.2 (`2f8cc91`, the 122.88 MHz
grade, `c05`), 1.1 (`496ec74`, `STATUS.NO_OCCASION` by metal only on the
routed top, `c04`) and 1.0 (`a4ebffa`, `c03`).

| target | specification | release 1.6 at 115.2 MHz | 122.88 MHz grade | low-power revision | compact derivative |
|---|---|---|---|---|---|
| `clk_core`, slow corner, setup | 8.680 ns; 8.138 ns for the grade | +0.485 ns (partition), +0.628 ns (top), +0.573 ns flat | +0.604 ns (partition), +0.420 ns (top), +0.419 ns flat | +0.397 ns (partition), +0.763 ns (top), +0.529 ns flat | +0.453 ns (partition), +0.777 ns (top), +0.452 ns flat |
| hold, fast corner | 0.05 ns uncertainty | +0.117 ns (partition), +0.108 ns (top), +0.095 ns flat | +0.122 ns (partition), +0.095 ns (top), +0.092 ns flat | +0.121 ns (partition), +0.130 ns (top), +0.121 ns flat | +0.094 ns (partition), +0.112 ns (top), +0.075 ns flat |
| partition reset, recovery (slow) and removal (fast) | met | met at both levels; reset 4.235 of 4.3 ns flat | met at both levels; reset 4.126 of 4.3 ns flat | met at both levels; reset 4.089 of 4.3 ns flat | met at both levels; reset 4.859 of 5.1 ns flat |
| `hclk` | 20 ns, 0.6 ns uncertainty | met in both modes | met in both modes | met in both modes | met in both modes |
| shift mode, 40 ns | met at every corner | +10.815 ns setup (slow), +0.095 ns hold (fast), flat | +12.547 ns setup (slow), +0.092 ns hold (fast), flat | +11.634 ns setup (slow), +0.121 ns hold (fast), flat | +12.249 ns setup (slow), +0.075 ns hold (fast), flat |
| slot interval | 14,400 cycles | 14,301 cycles in the `frm_last` slots of case `long` (`W_LEN` 128, an add pass, the final dump and a lane that starts 64 cycles after the marker, run `j02`); the workload's largest is 14,145 | 14,301 cycles in case `long`, 116.4 us of the 117.2 us slot | 14,301 cycles in case `long` | 14,301 cycles in case `long` |
| insertion to any sink | 5.1 ns | 3.094 ns (slow) | 3.128 ns (slow) | 3.334 ns (slow) | 3.341 ns (slow) |
| skew over every sink | 0.8 ns | 0.602 ns (slow) | 0.794 ns (slow) | 0.467 ns (slow) | 0.633 ns (slow) |
| partition port budgets | derived budgets (`doc/integration.rst`) | every group within its budget | every group within the grade's budgets | release 1.1's budgets, every group within them | the derivative's, the coefficient budget derived again (2.0 ns); every group within them |
| cells | about 78,000 | 78,145 after synthesis (4 x 14,469 + 20,269), and 1,056 spare cells (4 x 192 + 288) | 78,371 (4 x 14,554 + 20,155) | 79,965 (4 x 14,774 + 20,869) | 79,965 (4 x 14,774 + 20,869) |
| partition utilization | 52% with macros | 52.6% after placement | 52.7% after placement | 52.7% after placement | 68.6% after placement (the derivative plans 70%) |
| outline | 3:2, at most 9,965,000 um2 | 3865.44 x 2577.96 um, 9,964,950 um2 | the same | the same | 3376.32 x 2252.88 um, 7,606,444 um2 (goal 8,100,000); partition 1,284,247 um2 (goal 1,300,000) |
| channels between partitions, PHY halo | 40 um max, 25 um cell-free | 39.84 and 37.80 um; no instance in the halo of the routed top, fill included | the same | the same | 39.84 and 37.80 um; no instance in the halo |
| power, workload | none | 123.77 mW, 17.01 mW a partition (estimate: the PHY's power is its Liberty's) | 129.59 mW, 18.09 mW a partition (the same estimate) | 79.52 mW whole run, 79.93 mW over whole slots, 84.85 mW over slots 0 to 8; 9.61, 9.71 and 10.79 mW a partition (goals 95.0 and 13.0 mW, met in each) | 81.31 mW whole run, 81.73 mW over whole slots, 86.78 mW over slots 0 to 8; 10.00, 10.09 and 11.21 mW a partition (goals 95.0 and 13.0 mW, met in each) |
| static IR, partition share | 2.0% | 0.03% (VDD), 0.02% (VSS) | 0.03% (VDD), 0.02% (VSS) | 0.03% (VDD), 0.02% (VSS) | 0.03% (VDD), 0.02% (VSS) |
| static IR, top share and PHY supply | 1.0% | VDD 0.75%, VSS 0.88%, VDDPHY 0.01% | VDD 0.75%, VSS 0.88%, VDDPHY 0.01% | VDD 0.75%, VSS 0.88%, VDDPHY 0.01% | VDD 0.73%, VSS 0.69%, VDDPHY 0.01% |
| DRC, LVS | no marker | 0 and 0 at both levels (the top with the kit's main rules, as sign-off checks a release of over 10,000 cells) | the same | the same | the same |
| release 1.1 change (`STATUS.NO_OCCASION`) | spare cells and metal only, on the release 1.0 top | in the RTL from which every configuration is built; the metal-only change ran on release 1.0's layout at `6d55fbc` (`runs/metal_eco.rst`) | the same | the same | the same |

Every figure in the table comes from run `c10`, the clean `make signoff` of
this release: each level's sign-off run, flat timing of both levels with
their extracted parasitics, the floorplan and keep-out checks and the power
runs, except the slot interval (`j02`). Power and drop are estimates, since
the PHY's power is only what its Liberty view states. Known limits, each
with its figure and run, are listed in `doc/integration.rst`.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels (the top on release 1.1's copy of the RTL and testbench), the unit
benches on that copy, the partition's flow through placement with its
stage checks, the equivalence proof of the placed partition netlist against
the RTL, `signoff run --early` on both levels, the 122.88 MHz grade's two
configurations through `lock` and `design` and `--early` on the grade's
placed partition and synthesized top, the same for the low-power revision
with its top's bench, and for the compact derivative, the floorplan check, the four-state
reset check and the partition's scan shift simulation, and ends with a line
`N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make synth LEVEL=...` | synthesis of one level, with a cell count by unit |
| `make place-LEVEL` | floorplan, scan swap, power grid, placement and scan stitching |
| `make equivalence LEVEL=...` | equivalence of the last netlist of the flow with the RTL |
| `make early` | `signoff run --early` on both levels |
| `make checks` | scan shift simulation, the four-state reset check and flat timing |
| `make gds-LEVEL` | the level through spares, clock tree, routing, the closing repair stage and the GDS merge |
| `make flat-timing` | both routed levels timed flat in the functional and shift modes at three corners, with insertion, skew and the partition's port budgets |
| `make views` | the hand-off views of both levels and the PHY in `build/views/` (`doc/integration.rst`) |
| `make correlate` | the flow's slack against sign-off's at the three worst setup and hold endpoints of each level, within 5 ps (`runs/correlation.rst`) |
| `make keep-out-bluetail_prach` | the PHY's 25 um keep-out and the macros' halos on the routed top, every instance counted, fill included |
| `make eco-sources` | the release 1.1 copy of the RTL, model, testbench and design description in `build/eco/source`, patched from `eco/`, from which the release top is built |
| `make units`, `make units-eco` | the unit benches on `rtl/` and on the release 1.1 copy |
| `make TARGET GRADE=122` | the 122.88 MHz grade's levels, checks and views with the release's targets, in `build/LEVEL_122` and `build/views_122` (`grade/`, `doc/plan.rst`) |
| `make TARGET GRADE=low_power` | the low-power revision's levels, checks, views and power in `build/LEVEL_low_power`, `build/views_low_power` and `build/power_low_power` (`low_power/`, `doc/plan.rst`) |
| `make TARGET GRADE=compact` | the compact derivative's levels, checks, views and power in `build/LEVEL_compact`, `build/views_compact` and `build/power_compact` (`compact/`, `flow/compact.tcl`, `doc/plan.rst`) |
| `make sources` | every copy of the sources that the grade, the revision and the derivative build from, made once before `make signoff` starts its chains |
| `make low-power-equivalence` | the revision's changed units proved equal to release 1.1's units (`tests/equivalence/README.rst`), outside CI |
| `make power-units`, `make power-slots` | power by unit, class and register activity from a level's sign-off run, and sign-off's power check over whole slots and over the back-to-back slots (`runs/power.rst`); with `GRADE=low_power` for the revision and `GRADE=compact` for the derivative |
| `make mutant-draws` | sign-off's mutant check drawn at seeds 1 to 8 on the partition and on release 1.1's top, a line a draw (`runs/mutant_draws.rst`); about 25 minutes with `make -j4` |
| `make no-occasion-periods` | the test `no_occasion` in the simulator at four `clk_core` periods, seeds 1 to 3 |
| `make drc-extra`, `make drc-extra GRADE=122` | the kit's extra DRC rules on the delivered top's GDS, which the top's sign-off leaves out; over an hour |
| `make signoff` | every copy of the sources, then four chains side by side: the release, the grade, the revision and the derivative, each with both levels to GDS, a whole sign-off run of each level, the slack correlation, the floorplan and keep-out checks, the project's own checks and the views; the release, the revision and the derivative also give their power by unit and over whole slots, and the revision and the derivative prove their netlists against their RTL |
| `signoff run signoff/CONFIG.toml --release` | a release run of one configuration, after `make signoff` (runs `r01` to `r06`, `runs/README.rst`) |

The metal-only change of release 1.1 (`make metal-eco-LEVEL`, `flow/metal_eco.mk`,
`eco/bluetail_prach.metal.tcl`, `signoff/*_metal_eco.toml`) is outside the
build and runs at commit `6d55fbc` (`runs/metal_eco.rst`).

The build folder `build/` starts empty and every result is rebuilt from the
committed files. `make signoff` ran end to end from a clean checkout in 83 minutes as run `c10` (`runs/README.rst`), the four chains side by side. Each chain writes its log to
`build/signoff_logs/`.

## Required tools

- `signoff`, the installed sign-off command. Only `SIGNOFF PASS` is signed
  off. Its configuration is in `signoff/`, and the specification's limits
  are the locked `signoff/*.limits.toml`.
- The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, which also gives their versions and the tool that runs
  each step. Everything that names them is in `tools/`.
- OpenROAD (pictures), KLayout (GDS merge), Verilator, Python 3 and the IHP
  SG13G2 kit in `$PDK_ROOT`.
- Yosys and SymbiYosys for the revision's unit proofs
  (`make low-power-equivalence`).

## Contents

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | unit benches and the generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing stages |
| `views/` | the PHY's LEF, Liberty and simulation model |
| `scripts/` | scan shift simulation, the four-state check, flat timing, slack correlation and power by unit |
| `eco/` | the release 1.1 change: patches to a copy of the sources, from which the release top is built, and the metal-only layout patch of release 1.1, which runs at `6d55fbc` |
| `low_power/` | the low-power revision: its changed units, which replace release 1.1's in a copy of the sources |
| `grade/` | the 122.88 MHz grade's copy of the sources |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run records and the table of runs |
| `tools/` | tool commands, the synthesis script and tool versions |
