Verification
============

The design is checked against a bit-exact reference model
(``model/bluetail_model.py``) that follows ``plan.rst`` and
``interface.rst``. The model's generator (``model/gen_cases.py``) plants
preambles as TS 36.211 5.7.3 and TS 38.211 5.3.2 build them, the 839-point
DFT of the cyclically shifted root sequence scaled by ``1/sqrt(839)``, at
chosen delays and cyclic shifts, with a complex gain per antenna, a
Doppler step per repetition and noise, and writes each case's stimulus and
expected reports to ``tests/cases/``. It places a planted peak at delay
bin ``1024 * ((d - C_v) mod 839) / 839`` and refuses a path that does not
land within 0.05 bin of a whole bin, a case whose reports do not fall on
the planted windows and bins, and a case meant to abandon an occasion
whose occasion never took a power half. The workload's third occasion
(root 713) carries the cyclic shift 322. The model's own tests are run
with ``python3 -m unittest model/test_model.py``. Among them, a preamble
built from the time-domain root sequence, shifted, transformed and delayed
must peak at that bin through the model's fixed-point arrival and inverse
transform, for roots 619 (``C_v`` 517), 16, 129, 838, 1 and 25 with whole
and fractional delays, and the model's root coefficients must have one
phase against the DFT of the root sequence computed in floating point.

Testbench
---------

The top-level testbench ``tb/bluetail_prach_tb.sv`` was written from the
specification, not from the RTL. It drives the frame, lane and AHB-Lite
ports, checks every report in order against the model, checks that
``rpt_valid`` and ``rpt_data`` hold until each transfer, and compares
``STATUS``, ``OCCASIONS``, ``GROUPS`` and ``ANGLE`` at the end of each
case. It changes ``test_mode`` only while ``rst_core_n`` is low, and fails
if a run asks for a change at any other time. The partition is tested where
it stands, inside the top.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``workload``
     - four occasions at the real slot rate, back to back and after a gap;
       ``FIGURE repetition_cycles`` and report latency from the closing slot
   * - ``core_reset``
     - ``rst_core_n`` alone mid-arrival with a write waiting in the
       crossing, in a final dump and while idle; ERROR writes not executed;
       markers without ``frm_first`` ignored; first access after the reset
   * - ``ahb_reset``
     - ``hresetn`` alone mid-traffic and mid-transfer; first transfer at the
       release; configuration kept
   * - ``lanes``
     - a late lane, a silent first and a silent last repetition
   * - ``backpressure``
     - ``rpt_ready`` held low, a discarded occasion, stability while waiting
   * - ``unsteady``
     - groups of 8 and 1 on one dump scale
   * - ``saturate``
     - a dump that clamps, ``STATUS.SATURATED``
   * - ``registers``
     - every register, W1C, unmapped addresses, sub-word ERROR, ENABLE,
       OVERRUN, an abandoned occasion, UNDERRUN
   * - ``long``
     - dump shift 6, a 128-bin peak window, lane skew over the whole
       window, a saturating butterfly, a core reset after a restart dump
   * - ``abandon``
     - an occasion whose third slot closes a group by unsteady drift, so
       that its restart dump takes power half 0, is abandoned by the next
       ``frm_first``; the next two occasions take halves 1 and 0 and report
       as the model has it, without ``DISCARD``
   * - ``clamps``
     - a dump that clamps only in Q and a butterfly that clamps only in I
   * - ``test_mode``
     - ``test_mode`` raised and lowered within one core reset, then a write
       in the first cycle after it; a slot in test mode, entered through a
       core reset, gives silent lanes, ``OCCASIONS`` 1 and no report;
       ``test_mode`` lowered in a core reset, a write in the first cycle
       after it, then a case as the model has it
   * - ``short_resets``
     - the case ``short`` with a core reset of 0 to 3 edges in each of seven
       phases (arrival, transform, first accumulation, correlation, final
       dump, search, a report waiting); ``rpt_valid`` low at the falling
       edge after ``rst_core_n`` falls, reset values, no report for 1,500
       cycles, an ``hresetn`` pulse that keeps a waiting report, then the
       case as the model has it
   * - ``stalled_search``
     - the search of power half 1 stopped by ``rpt_ready`` low with two
       reports waiting, at the first bin of a window, then every report in
       order
   * - ``steady``
     - 14 slots: an odd ``WIN_LEN`` with 22 windows, a group of ten
       repetitions (``cs`` = 4), powers above 2^27, ``rpt_ready`` high one
       cycle in 1,200 so that reports wait in the skid buffer, lane skews of
       26 to 29 cycles, a lane in each of four slots that runs dry after a
       gap (``UNDERRUN``), and ``WINDOW``, ``SCALE`` and ``DRIFT`` written
       while an occasion is open
   * - ``clamp_arrival``
     - bins one LSB short of an arrival clamp in every direction, then an
       arrival clamp in I in partition 2 alone and in Q in partition 1 alone
   * - ``clamp_butterfly``
     - butterfly clamps of sum Q, difference I and difference Q, each in one
       partition alone, and every remaining sign, with the path on a delay
       that the clamped word reaches
   * - ``clamp_dump_parts``
     - dump clamps in I upwards in partition 3 alone, and downwards in I and
       Q in partitions 1 and 2

The runs group the tests so that each level keeps twelve runs at most:
``core_reset,short_resets``, ``lanes,clamps,clamp_arrival,clamp_butterfly,
clamp_dump_parts`` and ``backpressure,stalled_search,steady``; release 1.1
adds ``no_occasion`` as the twelfth.

Three checks were seen to fail on a broken input made for the purpose in a
build folder. With the release of an abandoned occasion's half removed
from the power accumulator, ``abandon`` fails with 2 of its 5 reports.
With ``test_mode`` taken out of the PHY's configuration gate
(``phy_control``), ``test_mode`` fails on ``STATUS`` in Verilator (0x0
against 0xf) and on an unknown ``hrdata`` in the simulator. A copy of the
testbench that raises ``test_mode`` after the core reset has ended fails
with "test_mode changed while rst_core_n was high". The last two are in
``build/v01/neg``.

In run ``c06`` the 11 runs of the release 1.0 top and the partition
simulate 1,775,024 ``clk_core`` cycles together, in 10.4 s and 8.8 s of
Verilator time, and release 1.1's 12 runs simulate 1,849,481 cycles in
9.8 s. Line and branch coverage is 99.12% (1,347 of 1,359) and 98.28% (627
of 638) at the release 1.0 top, 99.12% (1,352 of 1,364) and 98.28% (629 of
640) at release 1.1's top, and 98.94% (374 of 378) and 98.75% (158 of 160)
in the partition. Before release 1.3 the tops stood at 1,345 and 1,350
lines and 626 and 628 branches, and the partition at the same figures.
Sign-off's own mutant draw catches 29 of 30 over all modules and 17 of 20
in control logic at every level, as before. The ``test_mode`` run also
passes in the simulator, four-state, with seeds 1 to 3
(``build/v01/four_state``, release 1.0's bench).

Mutants
-------

The sign-off mutant draws of 2026-12-22 (``build/v01/prach_antenna`` and
``build/v01/bluetail_prach``) catch 29 of 30 over all modules and 17 of 20
in control logic at each level. These survivors are known, and each was
read and found to change nothing that the ports show. The last two rows
(partition mutant 105 and top mutant 103) are RAM mutants that the
``test_mode`` run caught while the interface let ``test_mode`` rise within
a slot, through the word that a RAM then held at its output. Since
``test_mode`` changes only in a core reset, no port can show them, and the
RTL is left as it is.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - arrival command's argument bit 3 stuck at 1
     - the partition ignores the argument of an arrival command
   * - ``occasion_has_half`` never reset
     - every use follows an occasion opening with ``frm_first``, which
       sets it
   * - correlator ``active`` stuck at 0 in its busy flag
     - the sequencer waits for all four busy flags, and the other three
       cover the one-cycle dip
   * - ``lead_index`` never reset
     - it is read only while ``lead_active``, which is reset
   * - ``start_accumulate`` inverted on the rotation register's load
     - the coefficient register holds ``R`` through the pass
   * - ``mode_start`` stuck at 1 in the profile request
     - extra transform reads during a final dump, which a later pass
       replaces before any use
   * - ``test_mode`` bypass of a transform RAM's read enable
     - in test mode every lane is silent and no transform, correlation or
       dump runs, so no read is asked for while ``test_mode`` is high
   * - coherent RAM read enable stuck at 1
     - the extra read comes with each write and passes the written word to
       the output, while the accumulator takes every word it uses from the
       output in the cycle after that word's read

Mutant draws at other seeds
---------------------------

Sign-off draws one set of mutants a level. ``make mutant-draws`` draws
seeds 1 to 8 of the same check on ``signoff/prach_antenna.toml`` and on
``signoff/bluetail_prach.toml`` (release 1.1's RTL), each into a folder of
its own, and prints one line a draw. Runs ``w01`` and ``w02`` below drew
the top on ``signoff/bluetail_prach_metal_eco.toml``, the configuration of
release 1.0's top as changed by metal, which read release 1.1's copy of
the RTL at their commits.

Before release 1.3 (run ``w01``) eight of the 16 draws caught fewer than
26 of 30 over all modules (21 to 25), although every draw caught at least
15 of 20 in control logic.
We read every survivor and grouped them by what no test reached:

- clamps in one direction, one part or one partition alone: every clamp
  case clamped at several places at once, so a mutant that removed one
  clamp, or inverted a saturation constant, was hidden by the others;
- a core reset that lasts only a few edges, in any phase of an occasion;
- a power half whose search stops for ``rpt_ready`` in mid-window, and the
  skid buffer holding reports whose data bits 7 and 39 are set;
- configuration fields that every case set alike: an odd ``WIN_LEN``, more
  than 16 windows, a group of more than eight repetitions, a lane that runs
  dry in mid-slot, lane skews near the window's end, powers above 2^27,
  and ``WINDOW``, ``SCALE`` and ``DRIFT`` written while an occasion is open.

Each group has its tests (``clamp_arrival``, ``clamp_butterfly``,
``clamp_dump_parts``, ``short_resets``, ``stalled_search``, ``steady``),
listed under "Testbench" with the rule that each checks. The new cases
come from the generator, which surveys every clamp of a case by step,
partition, part and direction and refuses a case whose clamps differ from
its plan. Each new test was run on its draw's bench with the mutant that
it was written for, and failed. For example, the top's seed 1 mutant 96
(the search read of half 1 left enabled) fails ``stalled_search`` with
"report 4 of case stalled_search is 0x0cc000189ef3 (window 3, bin 192,
power 1613555), expected 0x0cc1022fdcfa", and the partition's seed 6
mutant 14 (the arrival product's upper clamp) fails ``clamp_arrival`` on
the first report's power. The checks of ``short_resets`` and
``stalled_search`` that no mutant reached failed on copies of the bench
broken for the purpose.

After them (run ``w02``) 14 of the 16 draws reach both bars, and the
draws together catch 434 of 480 mutants over all modules, against 408
before. The two below the bar over all modules, the partition's seed 4
(24 of 30) and the top's seed 5 (23 of 30), hold only survivors listed
below. Every draw catches 16 or more of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - configuration
     - seed
     - run ``w01``, all modules
     - run ``w01``, control logic
     - run ``w02``, all modules
     - run ``w02``, control logic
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

The survivors of ``w02`` below change nothing that a port can show, or
show only after far longer than a bench run. Each reason comes from
reading the RTL around the mutant, and each of these mutants passes every
run of the release 1.3 bench in ``w02``. A mutant is named by level, seed
and number, as in ``build/draws_after/LEVEL/seedN/mutants/mutants.csv``.
The eight survivors of sign-off's own draw are listed under "Mutants"
above.

.. list-table::
   :header-rows: 1

   * - mutants (level, seed, number)
     - why no port shows it
   * - the 32-bit clamp of the coherent sum (its constants, its conditions, a sign bit, the saturation flag of an add): partition 1/18, partition 1/28, partition 4/2, partition 4/18, partition 4/21
     - A sum of 16-bit profiles reaches 2^31 only after 46,341 add passes in one occasion, about 667 million core cycles, far beyond a bench run. A sum that large also clamps at 16 bits at the dump, so the clamp value's low bits reach no port.
   * - bit 3 of the step decoder's correlation shift stuck at 0: partition 4/19
     - The shift reaches 8 only in a group of 129 or more repetitions, about 1.9 million cycles or 15 s of simulation, over the bench's time limit.
   * - the AHB slave's settle count, bit 1 of its decrement: top 2/13
     - The count runs 4, 1, 2, 3, 0 instead of 4, 3, 2, 1, 0, and reaches zero in the same four hclk cycles.
   * - power_busy, result_busy or the power accumulator's write_valid left out of the sequencer's busy: top 2/27, top 3/25, top 4/27, top 5/4
     - The slot ends at most three cycles early and every write still lands long before the search reads its address. Only REP_CYCLES is a few cycles shorter, and interface.rst bounds it from above only.
   * - launch stuck at 1 on the crossing's address register: top 3/98
     - The register changes only while no request is up, except in an hresetn, where a cut write may go unexecuted as interface.rst allows.
   * - word_with_command stuck at 1 in the coefficient generator: top 3/106
     - The rotation word also goes out with the other commands, but the partition reads its coefficient register only in arrival and stage steps, which carry their own words, and in the add pass's load of R, which is unchanged.
   * - test_mode's term stuck in phy_control's cfg_enable: top 5/25
     - cfg_lane_enable is still held low by test_mode, and a lane is delivered only when both are high.
   * - can_issue inverted on the sequencer's request step or argument: top 5/93, top 7/91
     - In arrival the sequencer waits at least eight cycles, and the mutant sets the stage step only during that wait; in configuration only the argument changes, which the partition ignores.
   * - bit 4 of lane 3's tap inverted in one compare of the aligner: top 6/8
     - It changes data only at tap 4, and every lane is read at tap 6 or more, since the arrival command reaches the aligner at least five cycles after the last lane's first nibble.
   * - lane_rxp at the PHY's pins: top 6/27, top 7/17
     - The PHY's simulation model takes its nibbles from the bench's stimulus and reads neither lane_rxp nor lane_rxn.
   * - lane_valid stuck at 1 in the deserializer's nibble select: partition 4/8
     - The aligner's output register drives lane_data to 0 whenever lane_valid is low.
   * - bit 7 of the deserializer's nibble count inverted: partition 7/5
     - The mutated count has the same low three bits and reaches 6,711 in the same cycle, as a check of all 6,712 cycles shows.
   * - bit 1 of the transform's zero index kept while held: partition 8/105
     - A held index steps back by two and is written again, so all 185 zero words are still written before the arrival ends.
   * - a register without reset whose next value comes from reset registers, or that is read only with a valid that the reset clears: result and command stages, the correlator's send flags, group_control's delta_valid, the partition's res_valid, res_kind, sts_busy and command, the rotator's first valid: partition 3/28, partition 4/93, partition 5/21, partition 5/30, partition 7/100, top 1/21, top 4/25, top 5/17, top 5/22, top 5/23, top 5/91, top 7/106
     - A core reset holds for at least two edges behind the synchronizer, so the register holds its reset value from the first edge inside the reset, while all that reads it is held in reset.
   * - a RAM enable without reset: the transform's write_enable_1 and read_enable_1, the coherent accumulator's enable_1 and write_enable_0: partition 1/106, partition 6/108, partition 8/92, top 2/30
     - At the first edge inside a reset a stale enable writes zero into a transform row that the next arrival rewrites before any read, or reads a word that no step uses; write_enable_0 writes nothing while enable_0 is reset.
   * - the transform's butterfly_valid or arrival_valid without reset: partition 1/24, partition 8/10
     - The few stale write strobes after the shortest reset write zero products into rows that the next arrival rewrites, and the short busy that they cause finds the sequencer idle.
   * - the coherent accumulator's scale_valid without reset: partition 5/27, top 5/7
     - A stale flag for one cycle marks a clamp of a word whose read registers are reset to zero, which never clamps.
   * - group_control's group_length without reset: top 5/15
     - Every use follows an occasion opening with frm_first, which clears it, as for occasion_has_half.
   * - the coefficient generator's root_phase without reset: top 4/111
     - It is read only while root_active, and the arrival request that sets root_active also clears it.
   * - the step decoder's window_start without reset: partition 7/6
     - Each slot's configuration step loads it before that slot's correlation.
   * - the reset synchronizer's first stage without reset: top 6/6
     - The core leaves reset one edge early with every register at its reset value, within the 150 ns in which interface.rst allows ERROR.
   * - test_mode's gates of the transform and coherent RAMs, and a coherent RAM's access stuck at 1: partition 2/7, partition 5/99, partition 7/9, partition 7/91, partition 8/94, top 1/7, top 7/107
     - While test_mode is high no step that enables a RAM runs: every lane is silent, and the core reset that enters test mode clears the group, so there is no dump. Nothing is written in test mode, and an access stuck at 1 adds only reads.
   * - extra reads of a coherent RAM: read enables, read_request, pass_read, lag_active, mode_dump and correlation_request stuck, a read through a write: partition 1/22, partition 2/107, partition 4/6, partition 4/99, partition 4/105, partition 5/97, partition 5/107, partition 7/98, partition 8/7, top 1/92, top 3/0, top 5/96
     - The reads fall in idle cycles, on the other bank, or under a write, which takes the port and the address first. Every word that a step uses is registered on the edge after its own read.
   * - extra reads of a transform RAM: partition 1/98, partition 6/99, partition 8/15, top 2/108
     - Butterfly reads keep priority on address and bank, and the extra data is never used.
   * - write_index or lead_index not cleared when a pass starts: partition 3/108, top 1/13
     - Each index counts exactly 1,024 a pass and wraps to 0, and a pass ends early only in a core reset, which clears it.
   * - one partition's sts_busy stuck at 0: top 1/16, top 3/18
     - Busy depends only on commands, so all four partitions raise the same flags, and STATUS.BUSY comes from the sequencer.
   * - the correlator's busy without its profile_request term: partition 6/91
     - The flag dips for one cycle only with a one-bin window, while the sequencer waits for the drift decision, and no word that a step uses is lost.
   * - mode_start stuck at 1 in the final dump's write-back: top 6/109
     - The words that the dump writes back are never read: the next occasion's first repetition rewrites every bin.
   * - mode_start decoded for any command with argument 2: partition 7/105
     - Apart from the start form, only transform stage 2 carries argument 2, and no pass runs then.
   * - the coefficient register loaded while coef_valid is low: top 6/106
     - The generator drives 0 when no word is valid, and every use reads the coefficient in a cycle whose word was valid.
   * - res_data updated in every cycle: partition 5/24
     - The top reads res_data only in cycles where res_valid is high, whose values are unchanged.
   * - the deserializer shifting while inactive: partition 5/102, top 4/19
     - The 28-bit register takes seven nibbles while active before the first bin is used.

Release 1.1: NO_OCCASION
------------------------

Release 1.1 adds the sticky bit ``STATUS.NO_OCCASION`` (``interface.rst``,
"Frame port"). The change is made by the patches in ``eco/``, and
``rtl/``, ``model/`` and ``tb/`` stay without it. ``make eco-sources``
applies the patches to a copy in ``build/eco/source``. The release top is
built from that copy and ``signoff/bluetail_prach.toml`` reads it, so the
top's bench, coverage, mutants and gate-level runs take release 1.1's
twelve runs. The partition's configuration reads ``rtl/`` and ``tb/`` and
takes their eleven runs. The patches are:

- ``rtl.patch`` changes the RTL.
- ``model.patch`` sets the bit in the model for a marker without
  ``frm_first`` that finds ``CTRL.ENABLE`` at 1 and no occasion open, and
  adds the case ``no_occasion`` to the generator.
- ``tb.patch`` adds the run ``no_occasion`` and makes ``core_reset`` expect
  the bit after its marker without ``frm_first``.
- ``design.patch`` adds ``+test=no_occasion`` to the runs. Sign-off takes
  twelve runs at most, so ``lanes`` and ``clamps`` now share one run
  (``+test=lanes,clamps``), and the testbench runs the tests of a
  comma-separated list in turn.

The case ``no_occasion`` in ``tests/cases/`` holds two occasions, with a
marker without ``frm_first`` before the first and another after the first
has closed. The patched generator writes it, and the patched model's tests
read the project's cases, when run from the project root:

::

    make eco-sources
    CASES_DIRECTORY=tests/cases python3 build/eco/source/model/gen_cases.py no_occasion
    CASES_DIRECTORY=tests/cases python3 -m unittest build/eco/source/model/test_model.py

The run ``no_occasion`` was written from ``interface.rst`` and uses the
ports only. It checks that:

- markers while ``CTRL.ENABLE`` is 0 leave the bit at 0, and that one with
  ``frm_first`` opens no occasion;
- a marker without ``frm_first`` sets the bit after a core reset, also when
  an occasion was open at the reset, and is accepted without setting it in
  an open occasion;
- a write of 0 keeps the bit and a write of 1 clears it;
- the first ``STATUS`` read that the core takes after a core reset reads 0,
  with the bit set before the reset and a marker during it (the read starts
  at the first ``hclk`` falling edge after the core leaves reset, and one
  cycle later after each ERROR);
- a marker without ``frm_first`` at each of the 17 core edges around the
  end of a closing slot sets ``OVERRUN`` while the slot is in progress and
  ``NO_OCCASION`` after it, never both;
- a set in the core cycle of a clearing write stays set;
- in the case, the bit is set before the first occasion and after the
  first one closes, while its search runs, and markers during both slots
  of the first occasion set ``OVERRUN`` alone. Reports, ``STATUS``,
  ``OCCASIONS``, ``GROUPS`` and ``ANGLE`` are as the model has them.

The crossing gives no control over the core cycle of a transfer, so the
marker is swept over 28 core edges around a transfer to ``STATUS``. A read
and a write cross as the same request (``plan.rst``), and the core takes a
transfer at a core edge that follows the ``hclk`` edge that launches it.
At each trial the bench measures the phase of ``hclk`` against
``clk_core``: for an address phase that starts at a given ``hclk`` falling
edge, it counts the core rising edges before each of the next four ``hclk``
rising edges. The first trial picks the falling edge, of the next 64, that
lies furthest from any core edge, and every later read and write starts at
the first falling edge with the same counts and at least 20 ps from any
core edge. So at the same offset a read and a write are taken in the same
core cycle, at any ratio of the two periods. The reads see the marker up
to some offset and miss it from the next one on, and that first missed
marker sets the bit in the write's own cycle. At every offset the write of
1 must clear the bit exactly when the read saw the marker. This covers the
first item of "Not covered" below for ``NO_OCCASION``, at the top.

Up to release 1.2 each trial started where the two clocks return to the
same phase (every 4,340 ns at 8.68 ns and 20 ns), which at the grade's
8.138 ns happens only every 81.38 us, past the bench's limit of 20 us.
``make no-occasion-periods`` runs ``no_occasion`` in the simulator at
8.680, 8.138, 8.000 and 8.900 ns with seeds 1 to 3 (run ``q01``): all 12
pass, with the first missed marker at offset 5 (8.680 ns), 6 (8.138 and
8.000 ns) and 5 or 6 by seed (8.900 ns). Two broken copies of the bench
ran in ``build/neg``. One that sends each write's marker one edge early
failed at 8.680 and 8.138 ns (seed 1) with "marker at offset 5: a read
misses it and a write of one clears the bit" (offset 6 at 8.138 ns). One
that takes any falling edge clear of the core edges, without matching the
counts, failed 5 of the 12 runs of the matrix.

Run ``v02`` gave the first results on the change:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - ``no_occasion`` on the release 1.0 RTL
     - fails with "marker without frm_first after a core reset: 0x008
       reads 0x00000000, expected 0x00000400"
     - ``build/v02/obj_release_1_0/runs``
   * - ``no_occasion`` on the release 1.1 RTL, seeds 1 to 9
     - passes, and the marker at offset 5 or 6 (by seed) sets the bit in
       the write's cycle
     - ``build/v02/obj_release_1_1/runs``
   * - a copy of the testbench that sends each write's marker one edge
       early, which is what a design in which the clear wins would show
     - fails with "marker at offset 5: a read misses it and a write of one
       clears the bit"
     - ``build/v02/neg``
   * - sign-off bench, release 1.1 copy
     - all 12 runs pass, in 9.0 s of simulation
     - ``build/v02/eco``
   * - sign-off coverage
     - lines 98.97% (1,350 of 1,364) and branches 98.13% (628 of 640),
       with the same 12 points unreached as in release 1.0
     - ``build/v02/eco``
   * - sign-off mutants
     - 29 of 30 over all modules and 17 of 20 in control logic
     - ``build/v02/eco``
   * - gate level, the synthesized release 1.1 netlist and the final
       netlist of the metal-only change
     - all 12 runs pass on both, from three random starts and from all
       ones
     - ``build/v02/gs/all``
   * - the patched model's tests
     - 33 pass
     - the command above

The sign-off draw holds no mutant in the new logic, and its four survivors
are the known ones listed under "Mutants": the arrival argument bit 3,
``occasion_has_half``, the correlator's ``active`` and the coherent RAM read
enable. Review draws with ``--seed`` 2 to 8 (``build/v02/mut2`` to
``build/v02/mut8``) drew two mutants in the new logic, ``no_occasion`` never
reset and stuck at 1, and both were caught. Three of those draws stay under
the bar over all modules (24, 25 and 21 of 30) through survivors in logic
that release 1.1 does not change, listed in their ``mutants.csv``.

In ``v02`` the gate-level runs used a copy of
``signoff/bluetail_prach_metal_eco.toml`` limited to that check
(``build/v02/gs/gatesim.toml``), on the layout of release 1.0's top as
changed by metal, written at 03:37 on 2026-12-22
(``build/bluetail_prach/metal_eco/final.def``).

The unit benches in ``tests/unit`` run with ``make units`` on the sources
in ``rtl/`` and ``model/`` and ``make units-eco`` on release 1.1's copy,
which CI runs beside the top's bench (``bench-bluetail_prach``). The first
run on the copy (``u01``) failed the register file's bench in 11 of its
313 checks: every read of ``STATUS`` returned bit 10 unknown, because the
unpatched bench leaves the new input
``set_no_occasion`` open and the four-state simulator carries the unknown
into the sticky bit. Release 1.1's patches now include ``eco/unit.patch``,
which ties that input in the copy of the bench and adds eight checks of
the new bit (set, kept over a write of 0, cleared by a write of 1). With
it, ``units-eco`` passed all seven benches of that release, 321 checks
in the register file's (``u02``). The benches that do not cover the
register file run files that release 1.1 does not change.

Two benches check the step decoder and the coefficient generator against
the plan directly. The partition bench's case ``stage_arguments`` sends
each stage argument from 10 to 15 after an arrival, with no twiddles, and
checks that ``sts_busy`` is high in cycle 1 only, that the transform
memory is unchanged and that the dump gives the arrival's powers. The
bench ``root_spectrum`` checks the generator's words for roots 1, 2, 129,
619 and 838 against the 839-point DFT of the root sequence, computed in
floating point by ``run_units.py``, to one constant phase within 4.5
binary-angle units (3.65 at worst). Both fail on the units of release 1.5
and pass on the current ones, in ``rtl/`` and in the low-power copy (run
``u03``): the old decoder kept ``sts_busy`` high until cycle 520, and the
old generator's words were about 32,709 units off. ``make units`` and
``make units-eco`` pass all eight benches (``u03``).

122.88 MHz grade
----------------

The grade's configurations run the same testbench, cases, mutants and
coverage on release 1.1's copy of the RTL (``build/grade/source``), with
``clk_core`` at the grade's 8.138 ns in every bench since release 1.3.
Release 1.2 ran the grade's benches at 8.130 ns, because the sweep of
``no_occasion`` then needed the two clocks in phase within 20 us
(partition sign-off run ``g02a`` failed at 8.138 ns).

In run ``c06`` the grade's sign-off gave line and branch coverage of
98.94% and 98.75% in the partition and 99.12% and 98.28% at the top, and
caught 29 of 30 mutants overall and 17 of 20 in control logic at each
level, the figures of release 1.1's configurations in the same run. The
gate-level runs passed on both grade netlists.

Low-power revision
------------------

The revision's configurations run the locked testbench, cases, mutants and
coverage on the revision's copy of the RTL (``build/low_power/source``),
with ``clk_core`` at 8.680 ns. In runs ``c07`` and ``c08`` every one of the twelve runs
passed on the RTL and on both netlists at both levels, with
``bench_cycles`` 161,021 and ``bench_repetition_cycles`` 14,145, the
figures of release 1.1.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - ``prach_antenna_low_power``
     - 98.99%
     - 98.81%
     - 29 of 30
     - 17 of 20
   * - ``bluetail_prach_low_power``
     - 99.16%
     - 98.41%
     - 27 of 30
     - 18 of 20

Both levels meet both bars, so no item is pending. No survivor lies in a
gate's enable. The survivors, each reasoned from the RTL and not proved:

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - why no port shows it
   * - partition, 0
     - ``read_bank`` in the coherent accumulator never reset
     - it shifts in the read bank every cycle, so it holds a read's bank
       three cycles after any read, before its data is used
   * - partition, 93
     - ``start_accumulate`` inverted as the load condition of ``rotation``
     - the coefficient bus holds the rotation word from its command to the
       next one, and the control gate opens in the cycle after the command,
       so the word is loaded before the first rotated bin
   * - partition, 107
     - ``test_mode`` stuck at 0 in the transform RAM wrapper's access
     - changes only the scan modes, which the bench does not run in a slot
   * - partition, 109
     - ``mode_start`` stuck at 1 in ``profile_request``
     - the lag pass runs only in the restart, start and dump forms, and a
       dump pass requests no profile reads that reach a port
   * - top, 9
     - bit 3 of the arrival command's argument stuck at 1
     - the partitions read the argument only for stage and accumulate
       steps
   * - top, 17
     - ``delta_previous_valid`` in the group control never reset
     - every occasion clears it before its first angle
   * - top, 21
     - ``profile_request`` in a partition's correlator never reset
     - it is loaded in every cycle from the first edge after reset
   * - top, 90
     - ``occasion_has_half`` in the power accumulator never reset
     - every occasion clears it at its start, before it is read
   * - top, 103
     - a coherent RAM's read access stuck at 1
     - the extra reads change only the macro's output register, which is
       read only in the cycle after a real read

Changed units are also compared with release 1.1's units by sequential
equivalence (``make low-power-equivalence``, ``tests/equivalence``). Every
changed unit of the revision is proved: the step decoder, correlator,
multipliers, lane aligner, group control, drift estimator, report port,
rotator, host interface, slot sequencer, register file, power
accumulator, transform engine and coherent accumulator. Each unit's
engine, depth, abstraction and assumptions are in its own file
(``tests/equivalence/units``). Some proofs replace unchanged arithmetic by
the same exclusive OR in both copies. The last five close by k-induction
over a correspondence between the copies' registers that the miter asserts
beside the outputs. The transform engine and the coherent accumulator are
compared over one memory model shared by both copies, with their memory
ports compared as outputs. Each new proof was seen to fail on a spoiled
copy. Either level as a whole has no RTL proof against release 1.1, and
each level's netlist is proved equal to its own RTL
(``make equivalence-LEVEL GRADE=low_power``).

Compact derivative
------------------

The derivative's RTL is the revision's (``build/compact/source`` holds the
same files), so its configurations run the same testbench, cases, mutants
and coverage on that copy. In its sign-off runs ``a07`` and ``a08`` the bench
passed on the RTL and on both netlists at both levels, with
``bench_repetition_cycles`` 14,145, and the mutant and coverage bars were
met. The draw left the revision's survivors (partition 0, 93, 107 and 109,
top 9, 17, 21, 90 and 103), whose reasons are listed above. Its own layouts are checked by the same project checks as the
revision's, with the floorplan check held to the derivative's settings
(``runs/compact.rst``), and each netlist is proved equal to its RTL
(``make equivalence-LEVEL GRADE=compact``). The unit proofs above cover it
through the revision's RTL.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - make target
   * - four-state reset check: no control output unknown after reset
     - ``xcheck``
   * - scan shift through every chain of both levels, spare flops on no
       chain
     - ``scan-shift``
   * - the flow's slack against sign-off's at the three worst setup and
       hold endpoints of each level
     - ``correlate``
   * - floorplan, halo, channels, pins, orientations, supply pins, grid
       layers, chains, spare flops, at detail placement
     - ``floorplan-check-LEVEL``
   * - the PHY's 25 um halo on the routed top, every instance counted, fill,
       taps and diodes included
     - ``keep-out-bluetail_prach``
   * - flat timing in the functional and shift modes at three corners,
       insertion and skew over every sink, the partition's port budgets
     - ``flat-timing``

Each prints a line per item and a closing count and fails on any miss, and
each was seen to fail on a broken input. The keep-out check failed on a
copy of the routed release top with one fill cell moved 21 sites into the
PHY's halo (``tests/cases/keep_out_fill_intruder.tcl``).

Not covered
-----------

- A sticky bit of release 1.0 set in the same cycle as a clearing write,
  and a ``REP_CYCLES`` write in the cycle a slot ends, are checked only by
  the register file's unit bench (``tests/unit``). The release 1.1 run
  ``no_occasion`` reaches the same cycle for ``NO_OCCASION`` at the top,
  at the phase of ``hclk`` that the bench measures at each trial.
- The partition port budgets are checked by flat timing (``f05``), which
  reads the same cell Liberty as sign-off but takes the partitions'
  netlists where the top's sign-off takes their views.
