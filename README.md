# Bluetail-PRACH

Bluetail-PRACH is the PRACH repetition combiner of a satellite base-station
baseband. Preambles from LTE-M and NR RedCap devices repeat under residual
Doppler, so each repetition is realigned in phase before it is summed. Four
hardened antenna partitions (`prach_antenna`) each take one lane of the
sample-link PHY, multiply 839 frequency-domain bins by the conjugate
Zadoff-Chu root, run a zero-padded 1,024-point inverse DFT in two SRAMs,
correlate the new delay profile with the coherent sum, rotate it and add
it. The top (`bluetail_prach`) drives the partitions in lockstep, estimates
the drift angle, closes a coherent group when the drift becomes unsteady,
accumulates power over antennas and groups, and reports the peak of each
cyclic-shift window. The design is built on IHP SG13G2 at 115.2 MHz, and
as a grade at 122.88 MHz, with 18 SRAMs and about 77,000 cells.

![Top level after routing](runs/bluetail_prach_routed.png)

The top after routing (run `c04`): the PHY in the north-west corner, the
power RAMs and the top's logic in the north band, and the four partitions
in a 2 x 2 array with the coefficient and result buses in the edge
channels.

## Status

**Release 1.5 adds the compact derivative** (`doc/plan.rst`, "Compact
derivative"): the low-power revision's RTL, function and targets laid out
again in a 3:2 die of 3376.32 x 2252.88 um (7.61 mm2, goal 8.1 mm2, 23.7%
under the release's 9.96 mm2), with 1551.36 x 827.82 um partitions
(1.28 mm2, goal 1.3 mm2) at 68.5% utilization with macros. The coherent
RAMs are stacked across a shared pin channel, which narrows the partition
by 211 um, and the side channels come to 117 um. The partition's port
budgets were derived again from flat timing of its first routed pair with
the stage and reset-driver placements in. The skew over every sink is
0.455 ns against 0.8 ns (the revision's 0.789 ns), after each clock gate
was moved to the middle of its loads and the partition's tree was held to
a tighter skew. Power is 9.65 mW a partition and 79.74 mW at the top
(run `p03`). Its floorplan, trial routes and sign-off are recorded in
`runs/compact.rst`. This release also makes every copy of the sources once
before `make signoff` starts its chains, so that no chain deletes a copy
that another reads, closes the proofs of every changed unit of the
revision against release 1.1 (run `n02`), and traces the lane aligner's
power (run `h01`, `runs/power.rst`).

Run `c09` is one uninterrupted `make signoff` in a clean clone of
`6d55fbc` with an empty `build/` (88 minutes, exit 0), four chains side
by side. It gave `SIGNOFF PASS` for all nine configurations:
`prach_antenna` (29 checks passed), `bluetail_prach` (31),
`bluetail_prach_metal_eco` (32), `prach_antenna_122` (29),
`bluetail_prach_122` (31), `prach_antenna_low_power` (30),
`bluetail_prach_low_power` (31), `prach_antenna_compact` (30) and
`bluetail_prach_compact` (31). Every project check passed in every chain,
and every routed DEF of releases 1.0 to 1.4 is the same file as in `c08`.
In the same checkout `signoff run --release` gave `SIGNOFF PASS` for
`prach_antenna_compact` (30 passed) and `bluetail_prach_compact` (31
passed), run `r06`. **Release 1.5 is commit `6d55fbc`.** Commits after it
change only records and notes. `make ci` passed 15 of 15 steps in 20 minutes in a clean clone of
`6a7494b`, the release's records (run `i04`). `signoff/pending` holds no row. Still open
(`doc/integration.rst`, "Known limits and open items"): the derivative's
result budget of 2.4 ns includes repeaters that the repair puts outside a
partition stage box; the derivative departs from the requirements' 52%
utilization rule by its own plan's 70%; and neither level of the revision
as a whole is proved against release 1.1.

**Release 1.4 adds the low-power revision** (`doc/plan.rst`, "Low-power
revision"): release 1.1's function at 115.2 MHz in the release's
footprint, built from a copy of release 1.1's sources with the changed
units of `low_power/`. The lane aligner's four shift lines became one
72-entry buffer with a gate an entry, register groups at both levels sit
behind clock gates on their enables, and the multipliers hold their
operands outside their steps. The result adder, the band stage and the
partition stages stay on the free clock, since gates on those
channel-wide groups spread the top's tree beyond its skew bound
(`runs/low_power.rst`). On the workload the partition draws 9.54 mW
against its 13.0 mW goal and the top 80.03 mW against 95.0 mW (run
`p02`), where release 1.3 drew 17.04 and 123.79 mW (`p01`). The locked
testbench passes on RTL and both netlists at both levels, nine changed
units are proved equal to release 1.1's units, and each netlist is proved
equal to its RTL.

Run `c08` is one uninterrupted `make signoff` in a clean clone of
`41376fb` with an empty `build/` (100 minutes, exit 0), the release, the
grade and the revision side by side. It gave `SIGNOFF PASS` for
`prach_antenna` (29 checks passed), `bluetail_prach` (31),
`bluetail_prach_metal_eco` (32), `prach_antenna_122` (29),
`bluetail_prach_122` (31), `prach_antenna_low_power` (30) and
`bluetail_prach_low_power` (31), every project check passed in all three
chains, and every routed DEF of releases 1.0 to 1.3 is the same file as in
`c06`. In the same checkout `signoff run --release` gave `SIGNOFF PASS` for
`prach_antenna_low_power` (30 passed) and `bluetail_prach_low_power` (31
passed), run `r05`, and `make ci` passed 14 of 14 steps in 17 minutes
(run `i02`). **Release 1.4 is commit `41376fb`.** Commits after it
change only records, notes and the unit proofs. `signoff/pending` holds no
row. Still open: the revision's skew over every sink leaves 11 ps to its
0.8 ns limit (`doc/integration.rst`, "Known limits and open items"). Every
changed unit of the revision is proved equal to release 1.1's unit (run
`n02`, `tests/equivalence/README.rst`), and either level as a whole has no
such proof. The earlier clean
run `c07` at `5e40032` failed only in its last step, the revision's power
over whole slots, through a fault of that make target.

**Release 1.3 changes only tests.** The RTL, the model's arithmetic, the
constraints and the layouts of releases 1.0 to 1.2 are unchanged, and every
routed DEF of `make signoff` is the same file as in run `c05`. Mutants drawn
at seeds 1 to 8 (`make mutant-draws`) had shown that sign-off's one draw
overstated the bench: eight of 16 draws caught fewer than 26 of 30 over all
modules (run `w01`). Six new tests (clamps in one direction and one
partition at a time, short core resets in every phase of an occasion, a
stalled search of power half 1, and occasion settings that no case used)
raise 14 of the 16 draws to both bars (run `w02`). The two below, the
partition's seed 4 (24 of 30) and the top's seed 5 (23 of 30), hold only
survivors that no port shows within a bench run, each listed with its
reason in `doc/verification.rst`.
The `NO_OCCASION` sweep now measures the phase of `hclk` against
`clk_core` at each trial, so the grade's benches run at the grade's own
8.138 ns (`make no-occasion-periods`, run `q01`). No new test failed on
the unmutated RTL. Runs `w01` and `w02` are recorded in
`runs/mutant_draws.rst`.

Run `c06` is one uninterrupted `make signoff` in a clean clone of
`4377461` with an empty `build/` (66 minutes, exit 0). It gave `SIGNOFF
PASS` for `prach_antenna` (29 checks passed), `bluetail_prach` (31),
`bluetail_prach_metal_eco` (32), `prach_antenna_122` (29) and
`bluetail_prach_122` (31), every project check passed, and every routed
DEF is the same file as in `c05`. In the same checkout `signoff run
--release` gave `SIGNOFF PASS` for `prach_antenna` (29 passed) and
`bluetail_prach_metal_eco` (32 passed), run `r04`. **Release 1.3 is commit
`4377461`.** Commits after it change only records and notes.
`signoff/pending` holds no row. Still open: the partition's seed 4 and the
top's seed 5 stay below 26 of 30 with survivors that no bench run can
show, such as the coherent sum's 32-bit clamp, which needs 46,341 add
passes in one occasion.

**Release 1.2 adds the 122.88 MHz grade** (`doc/plan.rst`, "122.88 MHz
grade"): release 1.1's function with `clk_core` at 8.138 ns, in the
release's footprint, built from a copy of release 1.1's sources
(`grade/`). It needed no RTL change. Its partition port budgets were
derived again once from flat timing of its first layouts, with the reset's
setup and hold budgets set together, so that the partition no longer puts
delay cells at its reset pin (`runs/grade.rst`). Up to release 1.2 the
grade's benches ran `clk_core` at 8.130 ns, since the testbench's
`NO_OCCASION` sweep then needed `clk_core` and `hclk` in phase within 20 us.
Release 1.2 also closes three findings on release 1.1: the unit benches
now run on release 1.1's copy in CI (the register file's bench needed the
new input tied, `eco/unit.patch`), flat timing prints the `hclk` insertion
and the mean `clk_core` arrival at the top's registers, and the kit's
extra DRC rules ran on both delivered tops (`make drc-extra`).

For release 1.2, run `c05` was one uninterrupted `make signoff` in a clean clone of
`2f8cc91` with an empty `build/` (57 minutes, exit 0), the release and the
grade side by side. It gave `SIGNOFF PASS` for `prach_antenna` (29 checks
passed), `bluetail_prach` (31), `bluetail_prach_metal_eco` (32, goals
met), `prach_antenna_122` (29) and `bluetail_prach_122` (31), and every
project check passed in both: slack correlation, floorplan, four-state and
scan shift checks, flat timing in both modes at three corners, and the
view checks. The release's layouts and figures are those of `c04`. In the
same checkout `signoff run --release` gave `SIGNOFF PASS` for
`prach_antenna_122` (29 passed) and `bluetail_prach_122` (31
passed), run `r03` (`runs/grade.rst`). **Release 1.2 is commit
`2f8cc91`.** Commits after it change only records and notes.
`signoff/pending` holds no row, and no check is open for any release.

**Release 1.1 is commit `496ec74`** (runs `c04` and `r02`). It adds
`STATUS.NO_OCCASION`, made on the routed release top by metal alone
(`eco/`, `runs/metal_eco.rst`), and closes four findings on release 1.0
(`doc/design_review.rst`, cases 16 to 19). Release 1.0 is commit `a4ebffa`
(runs `c03` and `r01`). The RTL of every release is frozen at commit
`8492364`; release 1.1's RTL change is `eco/rtl.patch`, applied by `make`
to a copy.

| target | specification | release 1.1 at 115.2 MHz, runs `c04` and `f05` (the same in `c05`) | 122.88 MHz grade, run `c05` and its flat timing | low-power revision, runs `c08` and `p02` |compact derivative, runs `a07`, `a08` and `p03` |
|---|---|---|---|---|---|
| `clk_core`, slow corner, setup | 8.680 ns; 8.138 ns for the grade | +0.446 ns (partition), +0.726 ns (top), +0.562 ns flat | +0.304 ns (partition), +0.391 ns (top), +0.303 ns flat | +0.195 ns (partition), +0.371 ns (top), +0.311 ns flat |+0.681 ns (partition), +0.327 ns (top), +0.328 ns flat |
| hold, fast corner | 0.05 ns uncertainty | +0.116 ns (partition), +0.081 ns (top), +0.081 ns flat | +0.118 ns (partition), +0.071 ns (top), +0.071 ns flat | +0.109 ns (partition), +0.123 ns (top), +0.113 ns flat |+0.114 ns (partition), +0.107 ns (top), +0.107 ns flat |
| partition reset, recovery (slow) and removal (fast) | met | +0.446 ns and met, two delay cells at the pin | +0.973 ns and +0.523 ns, no delay cell at the pin | met at both levels; reset 3.772 of 4.3 ns flat |met at both levels; reset 3.068 of 5.1 ns flat |
| `hclk` | 20 ns, 0.6 ns uncertainty | met in both modes | met in both modes | met in both modes |met in both modes |
| shift mode, 40 ns | met at every corner | +11.555 ns setup (slow), +0.116 ns hold (fast), flat | +12.513 ns setup (slow), +0.071 ns hold (fast), flat | +11.880 ns setup (slow), +0.123 ns hold (fast), flat |+10.731 ns setup (slow), +0.107 ns hold (fast), flat |
| slot interval | 14,400 cycles | 14,301 cycles in the `frm_last` slots of case `long` (`W_LEN` 128, an add pass, the final dump and a lane that starts 64 cycles after the marker); the workload's largest is 14,145 (`FIGURE repetition_cycles`) | 14,301 cycles in case `long`, 116.4 us of the 117.2 us slot | 14,301 cycles in case `long` |14,301 cycles in case `long` |
| insertion to any sink | 5.1 ns | 3.131 ns (slow) | 3.564 ns (slow) | 3.834 ns (slow) |3.059 ns (slow) |
| skew over every sink | 0.8 ns | 0.564 ns (slow) | 0.661 ns (slow) | 0.789 ns (slow) |0.455 ns (slow) |
| partition port budgets | derived budgets (`doc/integration.rst`) | every group within its setup budget and hold window; reset 4.162 of 4.3 ns | every group within the grade's budgets; reset 3.986 of 4.3 ns, hold 0.699 ns against +0.4 ns | release 1.1's budgets, every group within them |derived again from `a06`, every group within them |
| cells | about 78,000 | 76,731 after synthesis by sign-off's count (4 x 14,487 + 18,783), and 1,032 spare cells (4 x 192 + 264), of which the release 1.1 change uses 9 | 77,195 (4 x 14,659 + 18,559), and the same spare cells | 78,165 (4 x 14,711 + 19,321), and the release's spare cells |the revision's: 78,165 (4 x 14,711 + 19,321) |
| partition utilization | 52% with macros | 52.6% after placement | 52.7% after placement | the release's outline and macros |68.5% after placement (the derivative plans 70%) |
| outline | 3:2, at most 9,965,000 um2 | 3865.44 x 2577.96 um, 9,964,950 um2 | the same | the same |3376.32 x 2252.88 um, 7,606,444 um2 (goal 8,100,000); partition 1,284,247 um2 (goal 1,300,000) |
| channels between partitions, PHY halo | 40 um max, 25 um cell-free | 39.84 and 37.80 um, halo empty | the same | the same |39.84 and 37.80 um, halo empty |
| power, workload | none | 123.8 mW, 17.0 mW a partition (estimate: the PHY's power is its Liberty's) | 131.0 mW, 18.3 mW a partition (the same estimate, run `c06`) | 80.03 mW whole run, 80.44 mW over whole slots, 85.35 mW over slots 0 to 8; 9.54, 9.63 and 10.71 mW a partition (goals 95.0 and 13.0 mW, run `p02`) |79.74 mW, 9.65 mW a partition, whole run (goals 95.0 and 13.0 mW) |
| static IR, partition share | 2.0% | 0.027% (VDD), 0.023% (VSS) | 0.035% (VDD), 0.028% (VSS) | 0.031% (VDD), 0.016% (VSS) |0.03% (VDD), 0.02% (VSS) |
| static IR, top share and PHY supply | 1.0% | VDD 0.754%, VSS 0.885%, VDDPHY 0.014% | VDD 0.754%, VSS 0.885%, VDDPHY 0.014% | VDD 0.754%, VSS 0.885%, VDDPHY 0.014% |VDD 0.73%, VSS 0.69%, VDDPHY 0.01% |
| DRC, LVS | no marker | 0 and 0 at both levels; the kit's extra rules on the changed top, 0 (`d02`) | 0 and 0 at both levels; the kit's extra rules on the top, 0 (`d03`) | 0 and 0 at both levels; the top with the kit's main rules only, as sign-off checks a release of over 10,000 cells |0 and 0 at both levels; the top with the kit's main rules only |
| release 1.1 change, metal only (`STATUS.NO_OCCASION`) | spare cells and metal only; setup and hold at most 20 ps and power at most 1% worse than the release top | 9 spare cells, 21 nets rerouted, no cell added, removed, moved or resized; setup +0.7264 against +0.7277 ns, hold +0.0807 against +0.0807 ns, 123.790 against 123.789 mW | built into the grade's RTL and laid out afresh | in the revision's RTL, from release 1.1's sources |in the revision's RTL |

The release 1.1 figures come from the clean run `c04` at commit `496ec74`
and its flat timing (`f05`), and run `c05` gave the same layouts and
figures. The grade's figures come from `c05` and its flat timing. The
top's release figures are those of the top as changed by metal for release
1.1, which is the one delivered (`signoff/bluetail_prach_metal_eco.toml`).
Power and drop are estimates, since the PHY's power is only what its
Liberty view states. The grade's power comes from run `c06`, whose
workload runs at 8.138 ns (131.1 mW at 8.130 ns in `c05`). Known limits, each with its figure and run, are listed in
`doc/integration.rst`.

Since runs `k02` and `k03` every step, sign-off included, reads the kit's
own cell Liberty (revision 0.1.4), and each corner is timed on the RC that
sign-off pairs with it (`doc/plan.rst`, "Library and parasitics"). The
flow's slack and sign-off's then agree within 1.4 ps at the worst paths of
both levels (`runs/correlation.rst`, and again in run `c04`). The top that
`make` builds now is rebuilt on the partition's new views, and the figures
above are those of its layouts in run `c04`.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels and on the release 1.1 copy of the RTL and testbench, the unit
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
| `make metal-eco-LEVEL` | a metal-only change on the spare cells of a routed level, judged by `signoff/LEVEL_metal_eco.toml` (`runs/metal_eco.rst`) |
| `make eco-sources`, `make eco-synth` | the release 1.1 copy of the RTL, model, testbench and design description in `build/eco/source`, patched from `eco/`, and its synthesis |
| `make units`, `make units-eco` | the unit benches on the frozen sources and on the release 1.1 copy |
| `make TARGET GRADE=122` | the 122.88 MHz grade's levels, checks and views with the release's targets, in `build/LEVEL_122` and `build/views_122` (`grade/`, `doc/plan.rst`) |
| `make TARGET GRADE=low_power` | the low-power revision's levels, checks, views and power in `build/LEVEL_low_power`, `build/views_low_power` and `build/power_low_power` (`low_power/`, `doc/plan.rst`) |
| `make TARGET GRADE=compact` | the compact derivative's levels, checks, views and power in `build/LEVEL_compact`, `build/views_compact` and `build/power_compact` (`compact/`, `flow/compact.tcl`, `doc/plan.rst`) |
| `make sources` | every copy of the sources that the grade, the revision and the derivative build from, made once before `make signoff` starts its chains |
| `make low-power-equivalence` | the revision's changed units proved equal to release 1.1's units (`tests/equivalence/README.rst`), outside CI |
| `make power-units`, `make power-slots` | power by unit, class and register activity from a level's sign-off run, and sign-off's power check over whole slots and over the back-to-back slots (`runs/power.rst`); with `GRADE=low_power` for the revision and `GRADE=compact` for the derivative |
| `make mutant-draws` | sign-off's mutant check drawn at seeds 1 to 8 on the partition and on release 1.1's top, a line a draw (`runs/mutant_draws.rst`); about 25 minutes with `make -j4` |
| `make no-occasion-periods` | the test `no_occasion` in the simulator at four `clk_core` periods, seeds 1 to 3 |
| `make drc-extra`, `make drc-extra GRADE=122` | the kit's extra DRC rules on the delivered top's GDS, which the top's sign-off leaves out; over an hour |
| `make signoff` | both levels to GDS, a whole sign-off run of each, the release 1.1 change of the top by metal and its whole sign-off run, the project's own checks, the views and the release's power by unit; beside it the same for the grade, and for the low-power revision with its unit proofs against the netlists and its power |
| `signoff run signoff/CONFIG.toml --release` | a release run of one configuration, after `make signoff` (runs `r01` to `r05`, `runs/README.rst`) |

The build folder `build/` starts empty and every result is rebuilt from the
committed files. `make signoff` ran end to end from a clean checkout in 100
minutes as run `c08` (`runs/README.rst`), with the release, the grade and
the low-power revision side by side. Each chain writes its log to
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
| `scripts/` | the floorplan check, scan shift simulation and four-state check |
| `eco/` | the release 1.1 change: patches to a copy of the sources and the metal-only layout patch |
| `low_power/` | the low-power revision: its changed units, which replace release 1.1's in a copy of the sources |
| `grade/` | the 122.88 MHz grade's copy of the sources |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run records and the table of runs |
| `tools/` | tool commands, the synthesis script and tool versions |
