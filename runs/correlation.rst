One library release and paired RC corners
==========================================

Run ``k01`` brought every timing step onto the kit's cell Liberty and onto
sign-off's RC corners, and compared the flow's slack with sign-off's at the
worst paths of both levels.

Cause
-----

The layout flow, flat timing and the delivered views read the kit's cell
Liberty (revision 0.1.4), while sign-off read the flow platform's copy
(0.1.3), whose delays on a failing path were 2 to 4% smaller. The flow also
extracted each level once with the platform's rules and the via values of
the platform's RC script, which are a tenth of the technology LEF's or
less, and read that one SPEF at every corner. The partition's Liberty views
were characterised on an extraction of their own. Sign-off extracts with
the kit's rules (the same file) and the LEF's cut resistances, and times
the slow corner on max RC (capacitance times 1.12) and the fast corner on
min RC (times 0.88). On the partition the flow's total net resistance was
22% of sign-off's.

Fix
---

- ``signoff/corners.toml`` gives sign-off the kit's cell Liberty for all
  three corners, with their roles and RC. All four sign-off configurations
  include it. The SRAMs were already one release: sign-off reads the
  dual-port views from the kit, and its corrected copy of the platform's
  single-port views is identical to the kit's files at every corner.
- ``flow/extraction.tcl`` sets the cut resistances from the technology
  LEF, extracts with the kit's rules, writes ``final.nom.spef`` and the
  scaled ``final.max.spef`` and ``final.min.spef``, and reads max RC at the
  slow corner and min RC at the fast one. The finish stage sources it.
- The partition's and the top's Liberty views, the delivered SDC and the
  view check read the SPEF of their corner's RC, and ``make views``
  delivers all three.
- In ``k01`` the final extraction ran the router's older extraction
  engine, whose total capacitance on the partition came within 1.4% of
  sign-off's, where the current engine gave 3.1% more and read the three
  worst setup paths 26 ps below sign-off. Run ``k02`` replaced it with
  sign-off's extractor (below).
- ``scripts/correlate_slack.tcl`` (``make correlate``) times the three
  worst setup endpoints of a sign-off run at the slow corner and the three
  worst hold endpoints at the fast one on the routed database with the
  flow's paired SPEF, one corner a session as in sign-off, and fails on a
  difference over 5 ps.

The partition's routed DEF stayed the same (md5 ``ffe53b94...``). Only
its extraction and views changed. The top was rebuilt from the floorplan
on the new partition views.

Commands
--------

::

    signoff run signoff/prach_antenna.toml --only timing --out build/k01/prach_antenna -j 4
    make -o build/prach_antenna/layout/eco.odb -W flow/extraction.tcl abstract
    make -o build/bluetail_prach/synth/bluetail_prach.v -o build/prach_antenna/layout/eco.odb \
        LAYOUT_THREADS=4 ROUTE_THREADS=4 gds-bluetail_prach
    make -o build/prach_antenna/layout/final.odb -o build/bluetail_prach/layout/final.odb views
    signoff run signoff/bluetail_prach.toml --only timing --out build/k01/bluetail_prach -j 4
    make correlate CORRELATE_SIGNOFF=build/k01 CORRELATE_OUT=build/k01/correlate

Correlation
-----------

Slack in ps, sign-off's from ``build/k01/LEVEL/timing/func/CORNER/``:

.. list-table::
   :header-rows: 1

   * - level
     - check
     - endpoint
     - sign-off
     - flow
     - difference
   * - partition
     - setup, slow
     - ``u_shared_multiplier.c_real[9]$_DFF_PN0_/RESET_B``
     - 445.7
     - 448.4
     - +2.7
   * - partition
     - setup, slow
     - ``u_shared_multiplier.c_real[7]$_DFF_PN0_/RESET_B``
     - 445.9
     - 448.6
     - +2.7
   * - partition
     - setup, slow
     - ``u_shared_multiplier.real_imag[12]$_DFF_PN0_/RESET_B``
     - 454.3
     - 457.0
     - +2.8
   * - partition
     - hold, fast
     - ``u_coherent_accumulator.scaled_word[10]$_DFF_PN0_/SCD``
     - 116.4
     - 116.3
     - -0.0
   * - partition
     - hold, fast
     - ``u_correlator.sum_real[19]$_DFFE_PN0P_/SCD``
     - 121.5
     - 119.9
     - -1.6
   * - partition
     - hold, fast
     - ``u_idft_engine.lower_1[11]$_DFF_PN0_/SCD``
     - 122.1
     - 122.9
     - +0.9
   * - top
     - setup, slow
     - ``u_antenna_3/rst_core_n``
     - 248.8
     - 252.4
     - +3.5
   * - top
     - setup, slow
     - ``u_drift_estimator.y[32]$_DFFE_PP0P_/D``
     - 282.8
     - 240.4
     - -42.4 (fails)
   * - top
     - setup, slow
     - ``u_antenna_2/rst_core_n``
     - 341.5
     - 349.2
     - +7.7 (fails)
   * - top
     - hold, fast
     - ``u_slot_sequencer.frame_first$_DFF_PP0_/D``
     - 93.0
     - 93.4
     - +0.4
   * - top
     - hold, fast
     - ``u_slot_sequencer.frame_slot$_DFF_PP0_/D``
     - 95.7
     - 96.4
     - +0.7
   * - top
     - hold, fast
     - ``u_slot_sequencer.frame_root[2]$_DFF_PP0_/D``
     - 105.5
     - 106.5
     - +0.9

The partition agrees within 3 ps and the top's hold within 1 ps. Two setup
paths of the top are over the bound, so ``make correlate`` fails at the
top's slow corner. Read with sign-off's own SPEF in place of the flow's,
the same sessions agree within 3 ps on all twelve paths
(``build/k01/correlate_signoff_spef/``), so the timer, the libraries, the
constraints and the flow's database agree with sign-off, and what remains
is the extraction. The database is no cause of it either. The flow's
extractor gave the same capacitance, net for net, on the DEF read into the
kit's LEF as on the flow's own database, and both sides take their 5%
derates from the SDC. On the same DEF and rules the flow's extractor reads
about 10% more capacitance than sign-off's on nets under 2 fF, 4% on nets
of 2 to 5 fF and 2% or less on larger ones. That costs most on long paths
of small cells, such as the drift estimator's CORDIC. Over the 200 worst
setup endpoints the flow reads the partition 8 ps worse on average (at
most 69 ps) and the top 36 ps (at most 87 ps, two scan outputs aside).

Two other differences were seen and are not in the table:

- With both corners loaded, as in the finish stage, the SDC's mean-arrival
  helper picks each reference pin for both corners at once. On the rebuilt
  top it picked a register 70 ps earlier than sign-off did, and the frame
  inputs' hold read 63 ps worse. The correlation therefore runs one corner
  a session.
- Beyond the worst paths, ``scan_out[0]`` and ``scan_out[1]`` of the top
  read about 200 ps worse in the flow in the functional mode, also with
  sign-off's SPEF, at the reference pin of their output delay. This was
  not followed further.

The script was seen to fail on sign-off's reports of ``c03``, made with
the platform's library, where the partition's setup paths came out 98.5 ps
apart and its hold paths 10 to 32 ps, and on a missing sign-off folder,
which failed at its inputs.

Figures
-------

Sign-off's slack in the functional mode, in ns. Setup is at the slow
corner and hold at the fast one. ``k01`` ran ``--only timing``.

.. list-table::
   :header-rows: 1

   * - layout
     - library
     - setup
     - hold
     - run
   * - partition, release
     - platform 0.1.3
     - +0.547
     - +0.144
     - ``c03``
   * - partition, release
     - kit 0.1.4
     - +0.446
     - +0.116
     - ``k01``
   * - top, release
     - platform 0.1.3
     - +0.883
     - +0.107
     - ``c03``
   * - top, release, with the partition's new views
     - kit 0.1.4
     - +0.781
     - +0.086
     - ``k01``
   * - top, rebuilt on the partition's new views
     - kit 0.1.4
     - +0.249
     - +0.093
     - ``k01``

The flow's own figures at the end of the finish stage (``final.log``) went
from +0.59 and +0.13 ns to +0.48 and +0.12 ns for the partition, and from
+0.86 and +0.13 ns to +0.24 and +0.12 ns for the rebuilt top.

k02 and k03: sign-off's extractor in the flow, and the top closed again
------------------------------------------------------------------------

Run ``k01`` left three problems: the router's extractor, the top's clock
check and the top's shift hold. We fixed all three and timed the new
layouts with sign-off's timing group alone.

- **Extraction.** The router cannot run sign-off's extractor, so the
  finish and metal-only change stages now write the DEF and have
  OpenROAD's extractor extract it (``flow/extraction.tcl`` starts
  ``flow/extract_def.tcl``), with the kit's rules and the technology LEF's
  cut resistances, and then time its SPEF. On the partition the flow's
  nominal SPEF is byte for byte the body of sign-off's typical SPEF of
  ``c03``. The router's older extraction engine (commit e6c046fa) is no
  longer used.
- **Closing margin.** The closing repair still times the router's own
  extraction at nominal RC, and the rebuilt top lost 0.2 ns from there to
  max RC at the finish stage (+0.225 ns after the repair, +0.03 ns
  finished). The top's setup margin went from 0.25 to 0.45 ns. The top
  then finished at +0.34 ns.
- **Clock-pin slew.** With that margin the port registers passed, but 8
  clock pins failed the 150 ps slew limit at the typical corner, all on
  one leaf that a ``sg13g2_buf_1`` drove (172.6 ps). The top's tree now
  uses ``sg13g2_buf_2`` and larger (``clock_buffers`` in
  ``flow/settings.tcl``). The partition's tree is as it was.
- **Shift hold.** The flow now budgets ``scan_en`` on ``hclk`` as the
  shift mode does, so the ``hclk`` branch gets its hold repair
  (``runs/scan_timing.rst``). The clock-tree stage takes that delay off
  before it reads the SDC again, so the second reading no longer stops
  the stage.

The partition's DEF stayed the same (md5 ``ffe53b94...``) through all of
this. Run ``k02`` is sign-off's timing group on the partition, run
``k03`` on the top rebuilt with all four changes. Every timing check
passed at both levels, and ``make correlate`` passed on them:

.. list-table::
   :header-rows: 1

   * - level
     - check
     - endpoint
     - sign-off
     - flow
     - difference
   * - partition
     - setup, slow
     - ``u_shared_multiplier.c_real[9]$_DFF_PN0_/RESET_B``
     - 445.7
     - 444.2
     - -1.4
   * - partition
     - setup, slow
     - ``u_shared_multiplier.c_real[7]$_DFF_PN0_/RESET_B``
     - 445.9
     - 444.5
     - -1.4
   * - partition
     - setup, slow
     - ``u_shared_multiplier.real_imag[12]$_DFF_PN0_/RESET_B``
     - 454.3
     - 452.8
     - -1.4
   * - partition
     - hold, fast
     - ``u_coherent_accumulator.scaled_word[10]$_DFF_PN0_/SCD``
     - 116.4
     - 116.4
     - 0.0
   * - partition
     - hold, fast
     - ``u_correlator.sum_real[19]$_DFFE_PN0P_/SCD``
     - 121.5
     - 121.7
     - +0.2
   * - partition
     - hold, fast
     - ``u_idft_engine.lower_1[11]$_DFF_PN0_/SCD``
     - 122.1
     - 122.2
     - +0.1
   * - top
     - setup, slow
     - ``u_drift_estimator.v[17]$_DFFE_PP0P_/D``
     - 727.7
     - 727.0
     - -0.8
   * - top
     - setup, slow
     - ``u_antenna_1/rst_core_n``
     - 729.7
     - 729.5
     - -0.1
   * - top
     - setup, slow
     - ``u_drift_estimator.y[32]$_DFFE_PP0P_/D``
     - 759.8
     - 759.0
     - -0.8
   * - top
     - hold, fast
     - ``u_power_ram_0.u_macro/A_DIN[19]``
     - 80.7
     - 80.8
     - +0.1
   * - top
     - hold, fast
     - ``u_power_ram_0.u_macro/A_DIN[4]``
     - 112.3
     - 112.5
     - +0.1
   * - top
     - hold, fast
     - ``u_power_ram_0.u_macro/A_ADDR[0]``
     - 115.4
     - 115.6
     - +0.2

.. list-table::
   :header-rows: 1

   * - layout
     - setup (ns)
     - hold (ns)
     - run
   * - partition, release layout, new extraction and views
     - +0.446
     - +0.116
     - ``k02``
   * - top, rebuilt with the four changes
     - +0.728
     - +0.081
     - ``k03``

Not run in ``k02`` and ``k03``: every sign-off group but timing, flat
timing and the floorplan checks. The whole runs follow in the clean run
of release 1.1. The ``scan_out`` difference noted above was not followed
further.
