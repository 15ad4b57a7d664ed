Verification
============

The design is checked against a bit-exact reference model
(``model/bluetail_model.py``) that follows ``plan.rst`` and
``interface.rst``. The model's generator (``model/gen_cases.py``) plants
Zadoff-Chu preambles at chosen delays, with a complex gain per antenna, a
Doppler step per repetition and noise, and writes each case's stimulus and
expected reports to ``tests/cases/``. It refuses to write a case whose
reports do not fall on the planted windows and bins, and a case meant to
abandon an occasion whose occasion never took a power half. The model's
own tests are run with ``python3 -m unittest model/test_model.py``.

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

Three checks were seen to fail on a broken input made for the purpose in a
build folder. With the release of an abandoned occasion's half removed
from the power accumulator, ``abandon`` fails with 2 of its 5 reports.
With ``test_mode`` taken out of the PHY's configuration gate
(``phy_control``), ``test_mode`` fails on ``STATUS`` in Verilator (0x0
against 0xf) and on an unknown ``hrdata`` in the simulator. A copy of the
testbench that raises ``test_mode`` after the core reset has ended fails
with "test_mode changed while rst_core_n was high". The last two are in
``build/v01/neg``.

All runs together simulate 1,185,015 ``clk_core`` cycles. They took 8.8 s
in Verilator at the partition level and 11.4 s at the top, with other jobs
on the machine. Line and branch coverage is 98.97% (1,345 of 1,359) and
98.12% (626 of 638) at the top, and 98.94% (374 of 378) and 98.75% (158 of
160) in the partition. These figures come from the bench and coverage
groups of sign-off run on 2026-12-22 into ``build/v01/bluetail_prach`` and
``build/v01/prach_antenna``, where every run passed at both levels. The
``test_mode`` run also passes in the simulator, four-state, with seeds 1
to 3 (``build/v01/four_state``).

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

Release 1.1: NO_OCCASION
------------------------

Release 1.1 adds the sticky bit ``STATUS.NO_OCCASION`` (``interface.rst``,
"Frame port"). The release 1.0 sources stay as they are, and the change is
made by the patches in ``eco/``. ``make eco-sources`` applies them to a copy
in ``build/eco/source``, which the ECO sign-off configuration reads:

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
marker is swept over 28 core edges around a transfer to ``STATUS``. Each
trial starts where ``clk_core`` and ``hclk`` return to the same phase,
every 4,340 ns. A read and a write cross as the same request
(``plan.rst``), so at the same offset both are taken in the same core
cycle. The reads see the marker up to some offset and miss it
from the next one on, and that first missed marker sets the bit in the
write's own cycle. At every offset the write of 1 must clear the bit
exactly when the read saw the marker. This covers the first item of "Not
covered" below for ``NO_OCCASION``, at the top.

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

The gate-level runs used a copy of the ECO configuration limited to that
check (``build/v02/gs/gatesim.toml``), on the metal-only layout written at
03:37 on 2026-12-22 (``build/bluetail_prach/metal_eco/final.def``).

The unit benches in ``tests/unit`` run with ``make units`` on the frozen
sources and ``make units-eco`` on release 1.1's copy, which CI runs beside
the patched bench. The first run on the copy (``u01``) failed the register
file's bench in 11 of its 313 checks: every read of ``STATUS`` returned bit
10 unknown, because the frozen bench leaves the new input
``set_no_occasion`` open and the four-state simulator carries the unknown
into the sticky bit. Release 1.1's patches now include ``eco/unit.patch``,
which ties that input in the copy of the bench and adds eight checks of
the new bit (set, kept over a write of 0, cleared by a write of 1). With
it, ``units-eco`` passes all seven benches, 321 checks in the register
file's (``u02``). The other six benches run files that release 1.1 does
not change.

122.88 MHz grade
----------------

The grade's configurations run the same testbench, cases, mutants and
coverage on release 1.1's copy of the RTL (``build/grade/source``). The
benches run ``clk_core`` at 8.130 ns, 8 ps faster than the grade's
8.138 ns. At 8.138 ns the test ``no_occasion`` stopped at its sweep
(partition sign-off run ``g02a``): each trial of the sweep starts where
``clk_core`` and ``hclk`` are in phase again, which at 8.138 ns and 20 ns
happens only every 81.38 us, and the bench refuses more than 20 us. At
8.130 ns the clocks line up every 16.26 us and the test passes. The
benches count cycles, so every other result is the same, and the
workload's activity, from which sign-off computes power, is 0.1% higher
than at the grade's period. The grade's timing is signed off at 8.138 ns.

In run ``c05`` the grade's sign-off gave line and branch coverage of
98.94% and 98.75% in the partition and 98.97% and 98.13% at the top, and
caught 29 of 30 mutants overall and 17 of 20 in control logic at each
level, the figures of release 1.1. The gate-level runs passed on both
grade netlists.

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
   * - the same on the top as changed by metal after release
     - ``scan-shift-eco``
   * - the flow's slack against sign-off's at the three worst setup and
       hold endpoints of each level
     - ``correlate``
   * - floorplan, halo, channels, pins, orientations, supply pins, grid
       layers, chains, spare flops
     - ``floorplan-check-LEVEL``
   * - flat timing in the functional and shift modes at three corners,
       insertion and skew over every sink, the partition's port budgets
     - ``flat-timing``

Each prints a line per item and a closing count and fails on any miss, and
each was seen to fail on a broken input.

Not covered
-----------

- A sticky bit of release 1.0 set in the same cycle as a clearing write,
  and a ``REP_CYCLES`` write in the cycle a slot ends, are checked only by
  the register file's unit bench (``tests/unit``). The release 1.1 run
  ``no_occasion`` reaches the same cycle for ``NO_OCCASION`` at the top,
  through clock phases that repeat every 4,340 ns (16,260 ns in the
  grade's benches).
- The grade's benches run ``clk_core`` at 8.130 ns, not at the grade's
  8.138 ns, for the reason above. No bench runs at exactly 8.138 ns.
- The partition port budgets are checked by flat timing (``f05``), which
  reads the same cell Liberty as sign-off but takes the partitions'
  netlists where the top's sign-off takes their views.
