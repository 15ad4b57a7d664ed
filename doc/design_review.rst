Design review
=============

The plan was reviewed before design work began, by reading it against the
requirements and working concrete cases through it by hand. A second
reading of the plan later added cases 11 to 15, and a reading of release
1.0 against its layout constraints and sign-off added cases 16 to 19. The
plan of the 122.88 MHz grade was worked against its budgets, with the
release's sign-off and flat timing reports, and added cases 20 to 22. The
plan of the low-power revision was worked against its power goals, with
release 1.3's per-instance power and the workload's activity, and added
cases 23 to 26. A second reading of that plan alone against the
requirements, looking for ways in which the changes could break the
function or the budgets, added cases 27 to 31. The compact derivative's
outline, channels, budgets and clock were worked against its area goals
with the release's floorplan scripts, run records and sign-off excerpts
and the kit's SRAM views, and added cases 32 to 35. A reading of the
derivative's floorplan alone against the requirements, trying to break it,
added cases 36 to 45. Each row gives the
concrete case, the fix that the specification now carries, and the test or
run that must show the fix holding. Case 14 did not hold against the
specification's timing rules and is kept with the reason. Test names are runs of
the top-level testbench (``+test=NAME``) unless a run record is named.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The last group of an occasion was dumped only in the next slot's
       arrival step, so an occasion followed by a gap, or by the end of
       traffic, reported late or never.
     - high
     - The final dump runs in the ``frm_last`` slot itself. With a peak
       window of at most 128 bins the worst slot stays under 14,400 cycles.
     - ``workload`` (occasion D follows a gap and ends the traffic; report
       latency from the end of the slot is checked)
   * - 2
     - The first repetition of an occasion had no pass of its own and was
       correlated with, then added into or dumped with, the previous
       occasion's group.
     - medium
     - A third accumulate form, start, writes the profile alone, with no
       correlation or drift step.
     - ``workload`` (back-to-back occasions A, B and C)
   * - 3
     - A shared multiplier fed with the 32-bit sum needed four 32 x 32
       multipliers, about 15,000 cells, nearly a whole partition.
     - medium
     - The multiplier is 16 x 16 for every step, and the sum is read through
       a shift.
     - first synthesis cell count by unit (``runs/``); ``saturate`` and
       ``unsteady`` (long groups near full scale)
   * - 4
     - Registering ``rst_core_n`` or ``scan_en`` at the partition boundary
       puts them on scan flops, so the partition's reset toggles with chain
       data in shift mode.
     - high
     - ``rst_core_n``, ``scan_en`` and ``test_mode`` cross the boundary
       buffered, never registered. Reset synchronizers stay out of the
       chains.
     - scan shift simulation through every chain of both levels (after
       scan stitching)
   * - 5
     - A synchronized ``hresetn`` release answered OKAY to the first two
       transfers while the slave was still in reset. A marker in the core's
       release window was undefined.
     - high
     - ``hresetn`` is used as it comes. The core leaves reset on the second
       edge, and the first transfer after either reset is taken.
     - ``core_reset``, ``ahb_reset`` (an access in the first cycle after
       each reset)
   * - 6
     - A reset of one domain alone could load a value nobody wrote, or leave
       the core on values that AHB-Lite reads do not show.
     - high
     - Configuration lives in core registers. A request crosses in
       registers that no reset clears, with a four-phase handshake, and gets
       ERROR while the core is in reset.
     - ``core_reset``, ``ahb_reset`` (each reset alone in mid-traffic and
       mid-crossing, then a read-back of every register)
   * - 7
     - A lane a few cycles late missed its root coefficient, and a silent
       lane let a partition transform stale data.
     - medium
     - The lane aligner starts the arrival when all four lanes have
       delivered. A lane silent for 64 cycles drops the repetition and sets
       a sticky error.
     - ``lanes`` (late lane with correct reports, silent lane dropped and
       flagged)
   * - 8
     - The west partitions' nets, 300 to 460 of them, had to pass a 70 um
       edge channel and turn under the PHY through 40 um of band, at 100 to
       150% of the tracks.
     - high
     - About 110 pins a partition (one shared result bus, configuration on
       the coefficient bus), 150 um edge channels, a 520 um band, and the PHY
       against the north edge with at least 110 um free below its halo.
     - top-level global route with no overflow and its congestion maps of
       both north corners (``runs/``); the floorplan check holds the channel
       widths
   * - 9
     - Partition ports had only a setup budget, so the partition padded no
       hold, and every registered boundary bit missed hold flat by about
       0.1 ns.
     - medium
     - Each partition port has a hold budget of its own, so the partition
       pads its own boundary.
     - flat timing across both levels at the fast corner
   * - 10
     - The SRAMs' ``VDD!`` pins are Metal4 stubs only 39 to 47 um long, which
       a regular strap pitch can miss, and ``VDDARRAY!`` had no supply.
     - medium
     - A macro grid for each SRAM with straps placed by query across each
       supply pin. ``VDD!`` and ``VDDARRAY!`` join ``VDD``.
     - the floorplan check's count of connected supply pins; sign-off grid
       and macros checks at both levels
   * - 11
     - A dropped first repetition left the previous occasion's sum in the
       coherent RAMs, so the occasion's second repetition was correlated
       with it and added, and its reports repeated the old occasion. A drop
       in a ``frm_last`` slot skipped the final dump.
     - high
     - A drop suppresses only the new profile. The next accepted repetition
       uses the start form while no group exists, and a ``frm_last`` slot
       still runs its final dump.
     - ``lanes`` (``silent_first`` and ``silent_last`` cases)
   * - 12
     - Groups of different lengths were dumped with shifts that followed
       their lengths, so a group of 8 and a stray group of 1 added on scales
       8 apart and the signal-to-noise ratio fell by about 6 dB.
     - medium
     - One dump shift (``SCALE.DUMP_SHIFT``) for the whole occasion. Only the
       correlation's shift follows the group length.
     - ``unsteady`` (groups of 8 and 1 against the model)
   * - 13
     - After a core reset in mid-occasion the next slot, without
       ``frm_first``, was correlated with a stale sum and reported at
       ``frm_last`` with no configuration.
     - high
     - After a core reset every marker is ignored until one comes with
       ``frm_first``. Configuration is sent at the start of every slot.
     - ``core_reset``
   * - 14
     - The case took the 3.5 ns report budget from the edge at the clock pin,
       which leaves 0.09 ns for clock-to-output after 4.6 ns of insertion and
       OCV. The specification's port budgets count from the mean clock
       arrival at the registers, so the insertion does not come off the
       budget, and clocking the report registers early would break the
       300 ps limit on port registers.
     - none
     - No change. The report registers stay balanced with the tree.
     - top-level sign-off timing of the ``rpt_*`` outputs and the port
       register spread after the clock tree
   * - 15
     - A write waiting in the crossing when the core reset began was
       answered ERROR but could still be executed once the core left reset
       with the request line still high.
     - high
     - The core's in-reset indication stays asserted until the AHB-Lite side
       has dropped its request, and the core takes no request until it has
       seen the request line low.
     - ``core_reset`` (a write waiting in the crossing, then a read-back)
   * - 16
     - The interface allowed ``test_mode`` to rise in the middle of a slot
       and gave the outcome at the ports, but the layout flow gives
       ``test_mode``'s paths two cycles and every sign-off mode holds it
       constant, so no check of the layout covered that outcome.
     - medium
     - ``test_mode`` is static and changes only while ``rst_core_n`` is
       low, when every core flop is held in reset whichever reset source
       it selects.
     - ``test_mode`` (raised and lowered in a core reset, a slot in test
       mode, an access in the first cycle after the reset that ends it);
       mutant runs ``build/v01/prach_antenna`` and ``build/v01/bluetail_prach``
   * - 17
     - The shift mode held ``scan_en`` at 1, yet ``scan_en`` falls before
       every capture cycle. Neither the capture cycle nor the ``scan_en``
       edges were timed in any mode, and the top's ``rst_core_n`` kept no
       removal check in scan test, where it resets every flop directly. On
       the release layout the new shift mode showed 79 ``hclk`` scan flops
       whose ``scan_en`` hold missed by up to 0.066 ns at the fast corner.
     - high
     - The shift mode holds only ``test_mode`` and times ``scan_en`` and, at
       the top, ``rst_core_n`` from their ports, ``scan_en`` on both clocks.
       The flow budgets ``scan_en`` on ``hclk`` too, so the layout repairs
       that branch's hold.
     - shift-mode sign-off timing (runs ``m01`` and ``m02`` in
       ``runs/scan_timing.rst``, and the whole sign-off runs after them)
   * - 18
     - The flow, flat timing and the delivered Liberty read the kit's cell
       Liberty (0.1.4) while sign-off read the flow platform's copy
       (0.1.3), whose delays on a failing path were 2 to 4% smaller, so the
       flow's figures and sign-off's passed separately and did not
       correlate.
     - medium
     - Every step reads the kit's release, sign-off through
       ``signoff/corners.toml``. The flow extracts with sign-off's
       extractor, rules and cut resistances.
     - ``make correlate`` (run ``k03``: the three worst setup and hold
       endpoints of each level within 1.4 ps)
   * - 19
     - The delivered SPEF was one nominal extraction for every corner and
       the Liberty views were characterised on it, so chip-level timing
       with the views was optimistic at the slow corner against sign-off's
       max RC.
     - medium
     - SPEF at max, nominal and min RC, and each Liberty corner
       characterised on the RC that sign-off pairs with it (slow with max,
       typical with nominal, fast with min).
     - ``make views`` and its check, one session a level, mode and corner
       on the paired SPEF
   * - 20
     - The grade's reset row assumed the partition's 4.3 ns reset budget.
       The budget rule turns the 4.162 ns that the release's flat timing
       measured outside the partition into 4.7 ns, so recovery at
       ``u_shared_multiplier.c_real[9]`` becomes
       8.758 - (1.353 + 4.7 + 3.201) = -0.496 ns, and seven recovery
       endpoints fail, not one. A smaller budget is not available, since
       the top's reset tree has used between 2.9 and 4.8 ns over earlier
       layouts.
     - high
     - The reset's setup and hold budgets are set together in the grade's
       one derivation: setup by the rule and the hold budget raised to
       +0.4 ns, below what flat timing measures at the fast corner, so that
       the partition's hold repair adds no delay cell at the reset pin.
     - grade partition sign-off (recovery at slow, removal at fast) and flat
       timing of the grade at three corners with the reset's budget check
       (runs ``g02`` and ``c05``, ``runs/grade.rst``)
   * - 21
     - The grade's top row named the drift estimator as the worst path.
       The worst is the synchronizer to ``u_antenna_1/rst_core_n`` at
       +0.726 ns, timed against the partition's setup arc that holds the
       delay cells, then the drift estimator at +0.728 ns. The reset row
       counted 12 buffers where there are 11.
     - medium
     - The table in the plan is corrected. Taking the delay cells out
       improves the reset at both levels.
     - grade top sign-off, worst paths recorded in ``runs/grade.rst``
       (``g02``, ``c05``)
   * - 22
     - The figures 1.811 ns and 0.781 ns were called hold slack. They are
       the ``-min`` that the flat design needs, and the text set the reset
       budget before the one derivation.
     - low
     - Reworded as hold figures, and the reset budget is set in the one
       derivation.
     - flat timing of the grade (``g01``, ``c05``)
   * - 23
     - The top's row of registers under 5% activity assumed that every one
       of them had an enable. 862 of the 1,535 (3.75 mW) are loaded every
       cycle, so gates on the existing enables save about 2.7 mW and leave
       the top near 96.9 mW, above its 95.0 mW goal.
     - high
     - The row is split into registers with an enable and registers loaded
       every cycle. The latter take the valid or RAM read enable that
       qualifies their data as a derived enable, then a gate. The expected
       top is about 89 mW.
     - power by unit before and after (``p01``, ``p02``); the locked
       testbench on RTL and both netlists; the unit proofs of
       ``tests/equivalence``
   * - 24
     - The partition's row counted its 32 spare flops and ten multiplier
       flops twice, and 241 of its low-activity flops have no enable. With
       the existing enables alone a partition comes to about 13.2 mW
       against its 13.0 mW goal.
     - medium
     - The double count is removed. The coherent RAM read registers, the
       addresses and the valid pipelines get derived enables. The expected
       partition is about 12 mW.
     - the partition's power check and power by unit (``p02``)
   * - 25
     - Synthesis infers no clock gate, and its one script builds every
       level, so a gate left to inference would either not appear or change
       the releases' netlists. A 72-entry aligner buffer written without
       gates still clocks 1,152 flops every cycle, about 6.5 mW.
     - high
     - Every gate is an instance of the ``clock_gate`` wrapper. The aligner
       writes one 16-bit word a cycle, a nibble of each lane, into 72
       entries with one write pointer and a gate an entry.
     - every release DEF the same file in the clean run (``c07``); the
       aligner's power in the top's power check (``p02``)
   * - 26
     - The workload run is 10.6% reset, configuration and drain, where
       gated logic is nearly free, so the whole-run figure flatters the
       revision. A partition at 14.0 mW in its slots and 5 mW idle
       measures 13.05 mW over the run.
     - medium
     - Sign-off keeps the whole-run figure, and the power over whole slots
       of the same run is reported for the release and the revision, which
       keeps its goals there too.
     - ``make power-slots`` on both levels (``p01``, ``p02``)
   * - 27
     - The window from the first slot marker to the end of the last slot
       holds the workload's 15,600-cycle pause between the ninth and tenth
       slots, so it is close to the whole run and does not show the power
       of slots that follow one another.
     - high
     - A second window covers the first series of back-to-back slots
       (slots 0 to 8), and the revision is measured in both.
     - ``make power-slots``, windows ``slots`` and ``back_to_back``
       (``p01``, ``p02``)
   * - 28
     - A derived enable must never hold a register that is read without a
       qualifier. A valid bit, a command, a busy or status flag, or a
       one-cycle pulse behind a closed gate would freeze at its last
       value. Cases that would show it: the partition's pass valid, the
       drift estimator's result valid, the sequencer's command stage, and
       the saturation status of a start-form slot that has no dump.
     - high
     - Valid bits, commands, busy and status flags and pulses stay on the
       free clock, or their gate's enable includes every condition that
       changes them. Only data that is read with a qualifier takes a
       derived enable.
     - the locked testbench on RTL and both netlists; the unit proofs,
       which compare every unqualified output in every cycle
   * - 29
     - Holding the shared multiplier's operands outside its steps was
       expected to save 0.5 mW, but most of its 2.33 mW is spent inside
       its steps, so the saving is at most about 0.36 mW.
     - medium
     - The expected saving is kept as a bound. The measured figure decides.
     - power by unit of the partition (``p02``)
   * - 30
     - A gate at the root of the top's inbound result and status stage
       delays the clock there by the gate's own delay, and its enable
       comes from the partition's pin, so the gate's setup eats into the
       1.1 ns that release 1.1's budget leaves for the partition's result
       outputs.
     - medium
     - The partition stages stay on the free clock. A gate on their result
       word, tried in run ``l01``, put the result group outside both its
       budgets at the slow corner (1.174 ns against 1.1 ns of setup,
       -0.324 ns against -0.3 ns of hold).
     - flat timing of the revision at three corners in both modes
       (``c07``), and sign-off's port budget check of the partition
   * - 31
     - A lane that leads by more than the buffer's 72 entries would read an
       entry written a lap earlier, where the shift lines gave zeros.
     - low
     - A tap beyond the 72 entries reads zero, and an assertion in the
       aligner fails if a lane's lead passes the buffer's depth.
     - the aligner's proof against release 1.1 (``tests/equivalence``)
   * - 32
     - With the coherent RAMs side by side (1,629 um partitions), 8.1 mm2
       leaves at most 93 um for each side channel. At 85 um a side channel
       has about 245 vertical tracks on Metal2 and Metal4 after the straps
       and the top's layer adjustments, against 146 to 188 nets a side,
       60 to 77%. The release's 150 um channels (about 412 tracks) still
       overflowed one Metal2 edge at the east stage box in their first
       global route.
     - high
     - The coherent RAMs are stacked in the south-west corner across a
       shared pin channel, which narrows the partition to about 1,551 um
       and leaves side channels of about 117 um. The outline is judged by
       a trial global route of the top on the partition's abstract before
       it is frozen, and the side-by-side partition is used only after
       its own trial route shows no overflow.
     - trial global route of the top (``a01``, ``runs/compact.rst``) and
       its congestion maps at the stage boxes and the north corners, the
       floorplan check's channel widths
   * - 33
     - A plan with 1,550 x 830 um partitions set the die from its width,
       but the die is bound by its height: 90 + 2 x 830 + 40 + 495 =
       2,285 um, so 3,427.5 um across and 7.84 mm2. A partition taller than
       849 um fails 8.1 mm2, and the partition's own 1.3 mm2 goal caps it
       at 838.7 um.
     - medium
     - The floorplan is height-bound, with the south channel as the free
       term, derived from what runs in it (60 um). The partition is
       827.82 um tall and the die 7.61 mm2.
     - the floorplan check's die area, aspect and channel widths, and
       sign-off's die-area goals at both levels
   * - 34
     - Port budgets taken once from the first routed pair can be taken
       from a top that is about to move. In the revision's work the reset
       used 4.801 ns of a 4.3 ns budget in one layout and the result
       1.981 ns of 1.1 ns, before the stage and reset-driver placements
       settled them.
     - medium
     - The budgets come from the first routed pair of the kept floorplan
       with the stage placement and the reset driver's placement in, and
       every later top layout is timed flat and held to them. The first
       pair of the derivative (``a05``) had lost its reset driver to the
       setup repair, so its budgets were withdrawn and the flow keeps the
       driver (``a06``).
     - flat timing of every routed top layout at three corners with the
       budget check (``a07`` and the clean run)
   * - 35
     - The release's top DRC once showed 8,192 ``metal1_pin_Offgrid``
       markers, when the GDS merge renamed the kit's 1P SRAM master that
       the coherent and power RAMs share, and again when the revision's top
       was built on a partition that had not passed its own sign-off. The
       new outline itself lies on the 5 nm grid in both orientations.
     - low
     - The partition's whole sign-off, DRC and LVS included, passes before
       the top's run on the same GDS, and the merge stops on any renamed
       kit master.
     - the partition's and the top's sign-off DRC and LVS in one clean
       ``make signoff``
   * - 36
     - The RAMs block Metal1 to Metal4 over their whole area and Metal5
       runs east and west, so a net leaves the stacked RAMs' pin channel
       only at its east end or up the gap at the stack's west end: about
       320 tracks at the east end on Metal3 and Metal5 and 84 in the west
       gap, against about 408 nets and two clock nets before derating.
     - high
     - The channel was widened to 67.56 um and the stack moved one halo
       off the west edge after the trial routes. Tying the byte masks
       would not help, since the wrappers already tie them and the test
       inputs to constants.
     - partition global routes ``a01`` to ``a04`` (630 to 10 tracks over,
       all within free tracks), detailed route of ``a07`` with no
       violation, sign-off's routing and DRC checks of the partition
   * - 37
     - The requirements set the outline from 52% partition utilization,
       and the derivative is placed at 68.5%.
     - high
     - The derivative's plan sets its outline from 70%. The release, the
       grade and the revision keep 52%, and CI's floorplan check of the
       release partition still holds 52%. The derivative's own check
       holds 70% within 2 points. The change of target is the plan's and
       is listed as a departure from the requirements' rule.
     - ``make floorplan-check-prach_antenna`` with and without
       ``GRADE=compact``
   * - 38
     - The reset now uses up to 4.557 ns outside the partition on a
       narrower die, more than the revision's 4.3 ns budget, and a single
       kept driver for all four partitions puts a long net behind it.
     - medium
     - The budget is 5.1 ns by the rule, which leaves the partition
       3.32 ns. The driver's output net is still buffered by the repairs.
     - partition sign-off (``a07``, recovery met), the top's sign-off
       electrical checks, flat timing of every top layout
   * - 39
     - The result budget went from 1.1 to 2.4 ns to absorb repeaters that
       the placer put outside the stage box, a fault that should be mended
       rather than budgeted.
     - medium
     - Kept, and listed as open: the budget follows the rule on the pair
       it was taken from, and ``a07`` uses 1.287 ns of it. Letting the
       repair place repeaters inside a stage box is a later change.
     - flat timing of every top layout
   * - 40
     - The hold column of the budget table reads like slacks, and negative
       figures for the lane, coefficient and command groups look like
       misses.
     - medium
     - The plan's table gives the earliest change outside the partition
       against the mean clock edge. The data groups keep the release's
       -0.3 ns window, and the reset's hold budget is the least figure at
       the fast corner less 0.3 ns, rounded down.
     - flat timing's hold budget check at three corners
   * - 41
     - Insertion against the 5.1 ns cap is not given, and the partition's
       0.29 ns spread is measured otherwise than the revision's 0.51 ns
       and misses the tree's own 0.15 ns target.
     - medium
     - Insertion is 3.059 ns at the slow corner in flat timing of
       ``a07``. Both spreads are the latest clock arrival at the slow
       corner over the partition's sinks. The tree's own figure is
       0.121 ns, and routing and repairs add the rest.
     - flat timing's insertion and skew checks at three corners
   * - 42
     - Moving a clock gate up to 980 um to the middle of its loads
       stretches its enable path and can drop the gate into a RAM halo or
       the pin channel.
     - medium
     - The gate is legalized with every cell, and its enable is timed
       against its own clock arrival.
     - sign-off slack and clock checks of both levels, the floorplan
       check's keep-outs
   * - 43
     - No static IR figure is given for either level, and the partition's
       current density rises by about 30%.
     - medium
     - The IR shares are sign-off's. The top's first run found the PHY's
       VSS lead joined through a grid via of two cuts where its VDD lead
       had six, 1.362% against 1.0%, so each lead now takes the net's
       largest crossing via.
     - sign-off's IR check of both levels
   * - 44
     - The die is 1.4987 to 1, not exactly 3:2, and a smaller south
       channel or an exact 2,298.24 x 3,447.36 um die would also fit.
     - low
     - The die is snapped to the site and row grids from the band's
       height. The floorplan check allows 0.01 from 3:2.
     - the floorplan check's aspect, sign-off's size check
   * - 45
     - Scan stitching, shift-mode hold and the PHY's supply, halo and
       interface timing are not shown in the section.
     - low
     - They are the revision's rules, held by the project's checks.
     - the floorplan check's scan items, ``make scan-shift``, flat timing
       in the shift mode, sign-off's IR, halo and slack checks at the top

The review also worked through, and found sound, the slot arithmetic, the
transform's parity banking and its two-port use with a drain between
stages, the odd-latency coherent banking, the power RAM rate, the macro fit
in a partition, the 3-cycle coefficient bus, the insertion budget with the
PHY pin reached 0.9 ns early, the SRAM read and hold figures, port budgets
counted from the mean clock arrival, and the IR split. At 8.138 ns it
found sound the frame inputs (+1.932 ns), the reports (+3.051 ns), the PHY
lane capture (+5.846 ns, hold 0.314 ns at fast) and configuration
(+4.960 ns), the ``hclk`` to ``clk_core`` bound (+3.145 ns), the
coefficient-bus hop (+1.717 ns), the SRAM reads (+0.516 ns in the
partition, +0.381 ns at the top), insertion of 2.568 to 3.131 ns with
0.564 ns of skew, a top ``VSS`` drop near 0.944%, and the released outline
at about 53% partition utilization.
