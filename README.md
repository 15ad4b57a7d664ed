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
cyclic-shift window. The design is built on IHP SG13G2 at 115.2 MHz with
18 SRAMs and about 75,000 cells.

![Top level after routing](runs/bluetail_prach_routed.png)

The top after routing (run `c03`): the PHY in the north-west corner, the
power RAMs and the top's logic in the north band, and the four partitions
in a 2 x 2 array with the coefficient and result buses in the edge
channels.

## Status

**Release 1.0 is commit `a4ebffa`.** It is signed off at both levels:
`make signoff` ran once, uninterrupted, in a clean checkout of that commit
(run `c03`), and in the same checkout `signoff run signoff/LEVEL.toml
--release` then gave `SIGNOFF PASS` for `prach_antenna` (29 passed,
16.5 minutes) and for `bluetail_prach` (31 passed, 30 minutes), run `r01`.
The results below match both runs. Commits after `a4ebffa` change only
records and notes.

Run `c03` is one uninterrupted `make signoff` in a clean checkout of commit
`a4ebffa` with an empty `build/`. It gave `SIGNOFF PASS` for the partition
`prach_antenna` (29 checks passed) and for the top `bluetail_prach`
(31 passed, DRC and LVS clean), and the project's own checks all passed:
both floorplan checks, the four-state reset checks, the scan shift
simulations of both levels, flat timing of both levels in the functional
and shift modes at three corners (`f04`), and the twelve check sessions of
the hand-off views. `signoff/pending` holds no row. The RTL is frozen at
commit `8492364`.

| target | specification | measured | run |
|---|---|---|---|
| `clk_core`, slow corner, setup | 8.680 ns | +0.547 ns (partition), +0.883 ns (top), +0.562 ns flat | `c03`, `f04` |
| hold, fast corner | 0.05 ns uncertainty | +0.144 ns (partition), +0.107 ns (top), +0.086 ns flat | `c03`, `f04` |
| `hclk` | 20 ns, 0.6 ns uncertainty | met in both modes | `c03` |
| shift mode, 40 ns | met at every corner | +16.634 ns setup (slow), +0.086 ns hold (fast), flat | `f04` |
| slot interval | 14,400 cycles | 14,145 cycles (`FIGURE repetition_cycles`) | `c03`, testbench `workload` |
| insertion to any sink | 5.1 ns | 3.204 ns (slow) | `f04` |
| skew over every sink | 0.8 ns | 0.400 ns (slow) | `f04` |
| partition port budgets | derived budgets (`doc/integration.rst`) | every group within its setup budget and hold window; reset 2.919 of 4.3 ns | `f04` |
| cells | about 78,000 | 76,680 after synthesis by sign-off's count (4 x 14,487 + 18,732), and 1,032 spare cells (4 x 192 + 264) | `c03` |
| partition utilization | 52% with macros | 52.6% after placement | floorplan check, `c03` |
| outline | 3:2, at most 9,965,000 um2 | 3865.44 x 2577.96 um, 9,964,950 um2 | `c03` |
| channels between partitions | 40 um max | 39.84 and 37.80 um | floorplan check, `c03` |
| PHY halo | 25 um, cell-free | empty | floorplan check, `c03` |
| power, workload | none | 122.2 mW, 16.7 mW a partition (estimate: the PHY's power is its Liberty's) | `c03` |
| static IR, partition share | 2.0% | 0.027% (VDD), 0.023% (VSS) | `c03` |
| static IR, top share and PHY supply | 1.0% | VDD 0.754%, VSS 0.885%, VDDPHY 0.014% | `c03` |
| DRC, LVS | no marker | 0 and 0 at both levels | `c03` |

Every figure comes from the clean run `c03` at commit `a4ebffa`, or from
its flat timing step (`f04`), as recorded in `runs/`. Power and drop are
estimates, since the PHY's power is only what its Liberty view states.
Known limits, each with its figure and run, are listed in
`doc/integration.rst`.

Since runs `k02` and `k03` every step, sign-off included, reads the kit's
own cell Liberty (revision 0.1.4), and each corner is timed on the RC that
sign-off pairs with it (`doc/plan.rst`, "Library and parasitics"). The
flow's slack and sign-off's then agree within 1.4 ps at the worst paths of
both levels (`runs/correlation.rst`). The top that `make` builds now is
rebuilt on the partition's new views, so the figures above are those of
release 1.0's layouts.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the
partition's flow through placement with its stage checks, the equivalence
proof of the placed partition netlist against the RTL, `signoff run --early`
on both levels, the floorplan check, the four-state reset check and the
partition's scan shift simulation, and ends with a line `N passed, N
failed`.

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
| `make signoff` | both levels to GDS, a whole sign-off run of each, the project's own checks and the views |
| `signoff run signoff/LEVEL.toml --release` | a release run of one level, after `make signoff` (run `r01`, `runs/closure.rst`) |

The build folder `build/` starts empty and every result is rebuilt from the
committed files. `make signoff` ran end to end from a clean checkout as
run `c03` (`runs/README.rst`).

## Required tools

- `signoff`, the installed sign-off command. Only `SIGNOFF PASS` is signed
  off. Its configuration is in `signoff/`, and the specification's limits
  are the locked `signoff/*.limits.toml`.
- The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, which also gives their versions and the tool that runs
  each step. Everything that names them is in `tools/`.
- OpenROAD (pictures), KLayout (GDS merge), Verilator, Python 3 and the IHP
  SG13G2 kit in `$PDK_ROOT`.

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
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run records and the table of runs |
| `tools/` | tool commands, the synthesis script and tool versions |
