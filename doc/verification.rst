Verification
============

The design is checked against a bit-exact reference model
(``model/bluetail_model.py``) that follows ``plan.rst`` and
``interface.rst``. The model's generator (``model/gen_cases.py``) plants
Zadoff-Chu preambles at chosen delays, with a complex gain per antenna, a
Doppler step per repetition and noise, and writes each case's stimulus and
expected reports to ``tests/cases/``. It refuses to write a case whose
reports do not fall on the planted windows and bins, and a case meant to
abandon an occasion whose occasion never took a power half. Bit 2 of a
slot's flag word marks the slot in whose arrival the testbench raises
``test_mode``. For that slot the model works on the words each RAM last
read, as ``interface.rst`` specifies. The model's own tests are run with
``python3 -m unittest model/test_model.py``.

Testbench
---------

The top-level testbench ``tb/bluetail_prach_tb.sv`` was written from the
specification, not from the RTL. It drives the frame, lane and AHB-Lite
ports, checks every report in order against the model, checks that
``rpt_valid`` and ``rpt_data`` hold until each transfer, and compares
``STATUS``, ``OCCASIONS``, ``GROUPS`` and ``ANGLE`` at the end of each
case. The partition is tested where it stands, inside the top.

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
     - a slot with ``test_mode`` high gives silent lanes and no report;
       ``test_mode`` rising in the arrival of an occasion's second slot
       keeps the schedule, sets ``UNDERRUN`` and leaves the model's
       ``ANGLE`` from the held RAM words; after a core reset a case runs as
       the model has it

Two checks were seen to fail on a broken copy of the RTL made for the
purpose in a build folder. With the release of an abandoned occasion's
half removed from the power accumulator, ``abandon`` fails with 2 of its
5 reports. With ``test_mode`` taken out of the transform RAM wrapper's
read enable, ``test_mode`` fails on ``ANGLE`` (0xab72 or 0xadd2 against
the model's 0x1fa6, by seed).

All runs together take 9.4 s of simulation in Verilator at the partition
level and 8.3 s at the top. Line and branch coverage is 98.97% (1,345 of
1,359) and 98.12% (626 of 638) at the top, and 98.94% (374 of 378) and
98.75% (158 of 160) in the partition. These figures come from the bench
and coverage groups of sign-off run on 2026-12-21 into
``build/tbwork/so_bluetail_prach`` and ``build/tbwork/so_prach_antenna``,
where every run passed at both levels.

Mutants
-------

The sign-off mutant draws of 2026-12-21 (``build/tbwork/mut_prach_antenna``
and ``build/tbwork/mut_bluetail_prach``) catch 29 of 30 over all modules
and 18 of 20 in control logic at each level. The ``test_mode`` run
catches the two RAM mutants below, since ``interface.rst`` gives the words
that a RAM holds at its output in a slot in which ``test_mode`` rises:

- ``test_mode`` bypass of a transform RAM's read enable (partition draw,
  mutant 105)
- coherent RAM read enable stuck at 1 (top draw, mutant 103)

These survivors are known, and each was read and found to change nothing
that the ports show:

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
       replaces before any use; a slot in which ``test_mode`` rises after
       a final dump opens a new group and runs no correlation, so only a
       butterfly clamp on the held words could show them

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

- A sticky bit set in the same cycle as a clearing write, and a
  ``REP_CYCLES`` write in the cycle a slot ends, are checked only by the
  register file's unit bench (``tests/unit``), since the testbench has no
  cycle control over the crossing.
- After ``test_mode`` rises in a slot, the reports are undefined, so the
  testbench checks only their handshake. ``GROUPS`` and ``SATURATED`` are
  checked in that slot, but the case cannot close a group there, because
  the drift of a group's second repetition is always steady.
- The scan capture cycle (``test_mode`` high, ``scan_en`` low) is timed
  in no mode.
- A rise of ``test_mode`` within a slot is applied at one clock edge,
  while the layout flow lets its paths take two cycles (``plan.rst``,
  "Flow-only multicycle paths"), so a spread arrival is not simulated.
- Flat timing passes every session on the release layouts (``f04``), but
  it reads the kit's own cell Liberty where sign-off reads the flow
  platform's copy, so the two sets of figures differ by the libraries as
  well as by the partitions' views.
