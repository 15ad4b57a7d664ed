Mutant draws at other seeds
===========================

Sign-off draws 30 mutants over all modules and 20 in control logic at each
level, and its own draw caught 29 and 17 on release 1.2. To see whether
that figure holds for other draws of the same bench, ``make mutant-draws``
draws seeds 1 to 8 on ``signoff/prach_antenna.toml`` and on
``signoff/bluetail_prach_metal_eco.toml``, each draw with ``--only
mutants`` into its own folder, and lists them. Run ``w01`` took the
release 1.2 bench (commit ``8e3e735``), run ``w02`` the release 1.3 bench
(commit ``4377461``). Both ran with ``DRAW_JOBS=3``, four draws side by
side in ``w01`` (about 25 minutes) and two beside the clean run ``c06`` in
``w02`` (about 60 minutes). The draws do not depend on the bench, so each
seed drew the same mutants in both runs.

::

    make -j4 mutant-draws DRAW_DIR=build/draws_before DRAW_JOBS=3    # w01
    make -j2 mutant-draws DRAW_DIR=build/draws_after DRAW_JOBS=3     # w02

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - ``w01``, all modules (of 30)
     - ``w01``, control logic (of 20)
     - ``w02``, all modules (of 30)
     - ``w02``, control logic (of 20)
   * - ``prach_antenna``
     - 1
     - 25
     - 18
     - 26
     - 18
   * - ``prach_antenna``
     - 2
     - 26
     - 19
     - 29
     - 19
   * - ``prach_antenna``
     - 3
     - 27
     - 19
     - 29
     - 19
   * - ``prach_antenna``
     - 4
     - 23
     - 16
     - 24
     - 17
   * - ``prach_antenna``
     - 5
     - 26
     - 15
     - 26
     - 16
   * - ``prach_antenna``
     - 6
     - 28
     - 17
     - 30
     - 17
   * - ``prach_antenna``
     - 7
     - 25
     - 15
     - 27
     - 16
   * - ``prach_antenna``
     - 8
     - 25
     - 16
     - 27
     - 17
   * - ``bluetail_prach_metal_eco``
     - 1
     - 25
     - 18
     - 26
     - 19
   * - ``bluetail_prach_metal_eco``
     - 2
     - 24
     - 18
     - 27
     - 19
   * - ``bluetail_prach_metal_eco``
     - 3
     - 25
     - 18
     - 27
     - 18
   * - ``bluetail_prach_metal_eco``
     - 4
     - 26
     - 19
     - 27
     - 19
   * - ``bluetail_prach_metal_eco``
     - 5
     - 21
     - 17
     - 23
     - 17
   * - ``bluetail_prach_metal_eco``
     - 6
     - 27
     - 18
     - 27
     - 18
   * - ``bluetail_prach_metal_eco``
     - 7
     - 27
     - 17
     - 29
     - 17
   * - ``bluetail_prach_metal_eco``
     - 8
     - 28
     - 18
     - 30
     - 20

In ``w01`` eight draws missed the bar of 26 over all modules, the worst at
21; none missed the bar of 14 in control logic. The 107 different
survivors fell into four groups: clamps that no case made alone (a case
that clamps at several places hides a mutant that removes one), core
resets of only a few edges, a search of power half 1 stopped in
mid-window, and settings that every case used alike. The tests written for
them are listed in ``doc/verification.rst``, "Testbench". Each was run
against the mutants that it was written for on a bench built from its
draw, and failed, for example ``stalled_search`` on the top's seed 1
mutant 96:

::

    BENCH FAIL stalled_search: report 4 of case stalled_search is 0x0cc000189ef3
    (window 3, bin 192, power 1613555), expected 0x0cc1022fdcfa (window 3, bin 193,
    power 36691194)

In ``w02`` 14 draws reach both bars. Over all 16 draws 434 of 480 mutants
are caught over all modules, against 408 in ``w01``. The partition's seed 4
(24) and the top's seed 5 (23) stay below 26, with survivors that no port
shows within a bench run: the 32-bit clamp of the coherent sum, which needs
46,341 add passes in one occasion, a correlation shift of 8, which needs a
group of 129 repetitions, and extra RAM reads, reset-free registers and
busy terms that change nothing at the ports. Each is listed with its
reason in ``doc/verification.rst``, "Mutant draws at other seeds". No new
test failed on the unmutated RTL, so no RTL fault was found.

``NO_OCCASION`` at other clock periods (``q01``)
------------------------------------------------

``make no-occasion-periods`` runs ``no_occasion`` of release 1.1's bench in
the simulator at four ``clk_core`` periods with seeds 1 to 3:

::

    PASS no_occasion period 8.680 ns seed 1: marker at offset 5 sets the bit in the write's cycle, transfers 5180 ps before a core edge
    PASS no_occasion period 8.680 ns seed 2: marker at offset 5 sets the bit in the write's cycle, transfers 5240 ps before a core edge
    PASS no_occasion period 8.680 ns seed 3: marker at offset 5 sets the bit in the write's cycle, transfers 5220 ps before a core edge
    PASS no_occasion period 8.138 ns seed 1: marker at offset 6 sets the bit in the write's cycle, transfers 3391 ps before a core edge
    PASS no_occasion period 8.138 ns seed 2: marker at offset 6 sets the bit in the write's cycle, transfers 3415 ps before a core edge
    PASS no_occasion period 8.138 ns seed 3: marker at offset 6 sets the bit in the write's cycle, transfers 3449 ps before a core edge
    PASS no_occasion period 8.000 ns seed 1: marker at offset 6 sets the bit in the write's cycle, transfers 3800 ps before a core edge
    PASS no_occasion period 8.000 ns seed 2: marker at offset 6 sets the bit in the write's cycle, transfers 4100 ps before a core edge
    PASS no_occasion period 8.000 ns seed 3: marker at offset 6 sets the bit in the write's cycle, transfers 4400 ps before a core edge
    PASS no_occasion period 8.900 ns seed 1: marker at offset 5 sets the bit in the write's cycle, transfers 6550 ps before a core edge
    PASS no_occasion period 8.900 ns seed 2: marker at offset 5 sets the bit in the write's cycle, transfers 6950 ps before a core edge
    PASS no_occasion period 8.900 ns seed 3: marker at offset 6 sets the bit in the write's cycle, transfers 2350 ps before a core edge
    12 passed, 0 failed

Two copies of the bench, broken for the purpose, ran in ``build/neg``. One sends each write's marker one core edge early. It ran at
8.680 and 8.138 ns with seed 1 and failed both ("marker at offset 5: a
read misses it and a write of one clears the bit", offset 6 at 8.138 ns). The other starts each transfer at any ``hclk`` falling edge
clear of the core edges, without matching the measured phase, and fails 5
of the 12 runs; only the runs at 8.000 ns, where ``hclk`` takes two phases
against ``clk_core``, pass every seed.

The listing fails on a draw that it can't read in full: on a seed that was
not drawn ("no mutants/mutants.csv") and on a ``mutants.csv`` cut to four
rows ("4 counted mutants in draw all, expected 30").
