Scan timing in the shift mode
=============================

Release 1.0's shift mode held ``scan_en`` and ``test_mode`` at 1 by case
analysis, so the capture cycle and the ``scan_en`` edges were timed in no
mode, and the top's ``rst_core_n`` kept the functional mode's asynchronous
bound with no removal check, although in scan test it resets every flop
past the synchronizer. The shift mode now holds only ``test_mode``. Runs
``m01`` and ``m02`` timed the new constraints on the release layouts
(commit ``a4ebffa``) with sign-off's timing group alone.

m01: new shift mode on the release layouts
------------------------------------------

The partition passed. The top failed in two places:

.. code-block:: text

   fail removal/shift/fast_1p32V_m40C: -0.030149 ns (at least 0), rst_core_n to
        u_reset_synchronizer.first_stage$_DFF_PN0_/RESET_B; 1 of 3833 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.065653 ns (at least 0), scan_en to
        u_ahb_slave.settle_count[0]$_DFFE_PN0P_/SCE; 79 of 11920 endpoints miss, by 3.355 ns in all

- The reset synchronizer's two stages are cleared from the pin in every
  mode and released without regard to the clock, which is what they are
  for. In scan test their output is deselected and they are on no chain,
  so their removal check means nothing. The shift mode cuts only that hold
  check, and keeps recovery and removal on every other flop.
- The 79 hold misses are the ``hclk`` chain's select pins. ``scan_en``
  reaches them through 0.44 ns of buffers at the fast corner, against the
  0.6 ns hold uncertainty of ``hclk``. The flow timed ``scan_en`` on
  ``clk_core`` only, so it never repaired that branch. It now budgets
  ``scan_en`` on ``hclk`` as the shift mode does, and the top's layout is
  rebuilt with that branch's hold repaired.

m02: synchronizer exception added
---------------------------------

Only the 79 ``hclk`` hold misses remained, as expected on the unrepaired
layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``c03``)
     - ``m01`` / ``m02``
     - ``k02`` / ``k03``
   * - partition shift setup, slow (ns)
     - 15.738
     - 14.715
     - 14.602
   * - partition shift hold, fast (ns)
     - 0.148
     - 0.148
     - 0.116
   * - partition timed endpoints, all modes
     - 9,140
     - 10,607
     - 10,607
   * - top shift setup, slow (ns)
     - 16.738
     - 12.922
     - 11.618
   * - top shift hold, fast (ns)
     - 0.107
     - -0.066
     - 0.120
   * - top timed endpoints, all modes
     - 24,064
     - 27,969
     - 27,969

The 1,467 new endpoints of the partition and 3,905 of the top are the scan
flops' select pins and the reset pins that the shift mode now times.

Runs ``k02`` and ``k03`` (``runs/correlation.rst``) timed the partition's
release layout and the top rebuilt with the ``hclk`` budget of ``scan_en``
in the flow, both with the kit's cell Liberty and paired RC. Every shift
check passed. The partition's figures moved with the library, not with
the mode.

