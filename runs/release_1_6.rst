Release 1.6
===========

Release 1.6 mends two faults of the RTL and one gap of the flow's checks,
and lays every configuration out again. The runs of this release are named
``j`` (tests on the old RTL), ``o`` (the keep-out check), ``u03`` (unit
benches), ``n03`` (unit proof), ``y`` (sign-off runs that renewed
``signoff.csv``) and ``c10`` (the clean run).

Root coefficients
-----------------

The generator sent the time-domain root sequence,
``exp(-j*pi*u*k*(k+1)/839)``, as the coefficient of frequency bin ``k``. A
preamble as TS 36.211 5.7.3 and TS 38.211 5.3.2 build it carries the
839-point DFT of the cyclically shifted sequence on its subcarriers, so
with those coefficients a standard preamble did not peak at its delay
(the model of release 1.5 put root 619 with ``C_v`` 517 at bin 601 where
the preamble's delay gives bin 393). The case generator had built its
preambles with the same per-bin formula, which is why every case agreed
with the design.

The coefficient is now the DFT of the root sequence up to a constant
phase, ``exp(+j*2*pi*m(k)/839)`` with ``m(k) = (k*k/u + k)/2 mod 839``,
kept by the same two-step recurrence with ``1/u`` in place of ``u``
(``doc/plan.rst``, "Coefficients"). ``rtl/root_inverse.v`` builds the
table of ``1/u`` at elaboration. It adds about 1,400 cells to the top
(synthesis: coefficient generator 5,401 to 6,873 cells). The model and the
case generator follow, and every case was generated again.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - ``j01``
     - the locked testbench, top configuration, with the new cases on the
       RTL of release 1.5 (``signoff run ... --only bench``)
     - 0 of 12 runs pass, e.g. ``workload`` gave 0 reports where 10 are
       expected, and ``long`` reported bin 24 where the case plants bin 160
   * - ``u03``
     - ``make units`` and ``make units-eco``
     - 8 of 8 benches pass on ``rtl/`` and on release 1.1's copy; the new
       ``root_spectrum`` bench fails on the generator of release 1.5 (about
       32,709 binary-angle units off) and ``stage_arguments`` on its step
       decoder
   * - model tests
     - ``python3 -m unittest model/test_model.py``
     - 35 tests pass; on the model of release 1.5 five fail, among them the
       preamble of root 619 with ``C_v`` 517, which peaked at bin 601
       where bin 393 is expected

Stage arguments 10 to 15
------------------------

The step decoder started the transform engine for every stage argument,
and the engine's mask is all ones from stage 9 up, so arguments 10 to 15
ran stage 9 (on the old decoder, with the bench's busy check relaxed in a
copy, the first dump word after argument 10 was ``0x01a24b2a`` where the
arrival's words give ``0x0190d3ea``). ``start_stage`` is now gated with ``argument <= 9``
in ``rtl/`` and in the revision's unit. The partition bench's case
``stage_arguments`` fails on the old decoder (``sts_busy`` fell in cycle
520, limit 2) and passes on the new one. The revision's step decoder is
proved equal to release 1.1's again by k-induction in 1 s (``n03``).

PHY keep-out on the routed tops
-------------------------------

The keep-out check ran on ``detail_place.def`` and left fill out of its
count. ``flow/check_floorplan.tcl`` now counts every instance but the PHY,
fill, taps and diodes included, and ``make keep-out-bluetail_prach`` runs
it on the routed top of each configuration within ``make signoff``.

.. list-table::
   :header-rows: 1

   * - run
     - input
     - result
   * - ``o01``
     - the four routed tops of this release
     - 0 instances in the halo of each, of 180,531 (release), 179,609
       (grade), 180,983 (revision) and 125,326 (derivative), fill included
   * - ``o01``
     - a copy of the release top with one fill cell moved 21 sites west
       into the halo (``tests/cases/keep_out_fill_intruder.tcl``)
     - fails, naming ``FILLER_586_552`` (``sg13g2_fill_8``); the check of
       release 1.5 passes the same copy

The nearest instances stand 25.44 um from the PHY, one site past the
blockage, in every configuration. Rows are cut 10 um around macros, so
the sites between 10 and 25 um from the PHY exist and only the placement
blockage keeps cells out of them.

Release top without the metal-only change
-----------------------------------------

The new netlist of the top renamed the register-file and sequencer nets
that the metal-only change of release 1.1 names, and the change stopped on
its own check ("the response[10] AOI's A1 is not the bit's read value").
The release top is therefore laid out from release 1.1's copy of the
sources, like the other three configurations, and signed off with
``signoff/bluetail_prach.toml``. The metal-only change and its
configurations stay in the tree and run at ``6d55fbc``
(``runs/metal_eco.rst``).

Long net of the grade's top
---------------------------

The first sign-off of the grade's new top failed its slew check at one pin,
``rebuffer7150/A``, with 2.684 ns against 1.0 ns. The tree stage's repair
had left a two-pin net of 3,645 um from a ``sg13g2_buf_16`` west of the
partitions to a ``sg13g2_buf_2`` at the band stage, which the router's
extraction read at 0.88 ns. ``repair_design -max_wire_length 1500`` at the
global route found 21 long wires on a copy but did not cut this one. The
closing repair now reads the design rules on OpenROAD's extraction of the
written DEF, as the finish stage and sign-off do, and puts repeaters at
1,000 um steps on the path of any net that breaks the slew limit there.
On the grade's top it put three ``sg13g2_buf_8`` on the net and rerouted
four nets. The other seven levels had no such net, and their routed DEFs
stayed the same files.

Port budgets of the derivative
------------------------------

Flat timing of the derivative's new pair measured 1.480 ns outside the
partition at ``u_antenna_2/coef_data[5]``, over the 1.4 ns coefficient
budget: partition 2's stage registers take their clock 0.295 ns after
that partition's mean arrival. By the budgets' rule the coefficient budget
is now 2.0 ns. The other groups stay within theirs.

Sign-off
--------

The new layouts were signed off in the main build with ``--record``, which
renewed ``signoff.csv`` (``y01``, ``y02`` for the grade's top after the
long-net repair, ``y04`` for the derivative's pair with its new budget).
The clean run ``c10`` (``make signoff`` in a clean clone of ``f9b6387``,
83 minutes) built every level again from the committed files, and each
routed DEF came out the same file as in those runs.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``c10`` result
     - setup, slow (ns)
     - hold, fast (ns)
     - power (mW)
     - DEF
   * - ``prach_antenna``
     - PASS, 28 passed
     - +0.485
     - +0.117
     - 17.01
     - ``c1f9a8c4``
   * - ``bluetail_prach``
     - PASS, 30 passed
     - +0.628
     - +0.108
     - 123.77
     - ``e2a4f5e9``
   * - ``prach_antenna_122``
     - PASS, 28 passed
     - +0.604
     - +0.122
     - 18.09
     - ``50f40256``
   * - ``bluetail_prach_122``
     - PASS, 30 passed
     - +0.420
     - +0.095
     - 129.59
     - ``9ae302f4``
   * - ``prach_antenna_low_power``
     - PASS, 29 passed
     - +0.397
     - +0.121
     - 9.61
     - ``2dcb51e2``
   * - ``bluetail_prach_low_power``
     - PASS, 30 passed
     - +0.763
     - +0.130
     - 79.52
     - ``71df5fb8``
   * - ``prach_antenna_compact``
     - PASS, 29 passed
     - +0.453
     - +0.094
     - 10.00
     - ``246e9f54``
   * - ``bluetail_prach_compact``
     - PASS, 30 passed
     - +0.777
     - +0.112
     - 81.31
     - ``f286de23``

The DEF column gives the first eight hex digits of each routed DEF's MD5.
The clone stood where no copy of the specification's lock lies beside it,
so each run's lock item was not applicable; ``signoff lock`` passes in
the project's checkout, whose locked files are those of ``f9b6387``
(``y05``).

Every project check passed in every chain but one: ``make correlate`` on
the release partition, where the flow reads 23.6 ps less recovery slack
than sign-off at ``u_coherent_accumulator.read_register_1[63]`` from
``rst_core_n``. The constraints give each port's delay from the clock
arrival at a reference register, which the mean-arrival helper picks as
the register nearest the mean arrival. Its midway latencies in the layout
tool are 1.15810 ns for ``arrival_multiplier...x_real[15]`` and 1.15842 ns
for ``u_coherent_accumulator.enable_1``, against a mean of 1.15809 ns, and
sign-off's timer breaks that tie the other way. The two registers' late
arrivals differ by 22.5 ps, so every input delay differs by that much, on
the flow's pessimistic side. ``make correlate`` stops at the partition, so
the release top was compared afterwards in the same checkout: within
1.1 ps at all six endpoints (``k05``). In the main build the derivative's
partition of ``y01`` also missed the bound, by 14.1 ps at an SRAM output,
whose slew the two delay calculators read as 0.139 and 0.104 ns. Its
partition of ``y04`` correlates within 1.3 ps.

Flat timing of ``c10``:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup, slow (ns)
     - hold, fast (ns)
     - insertion, slow (ns)
     - skew, slow (ns)
     - reset used of its budget (ns)
   * - release
     - +0.573
     - +0.095
     - 3.094
     - 0.602
     - 4.235 of 4.3
   * - grade
     - +0.419
     - +0.092
     - 3.128
     - 0.794
     - 4.126 of 4.3
   * - revision
     - +0.529
     - +0.121
     - 3.334
     - 0.467
     - 4.089 of 4.3
   * - derivative
     - +0.452
     - +0.075
     - 3.341
     - 0.633
     - 4.859 of 5.1

In the checkout of ``c10``, ``signoff run --release`` gave SIGNOFF PASS
for ``prach_antenna`` (28 passed) and ``bluetail_prach`` (30 passed),
run ``r07``. ``make ci`` in a clean clone of ``11ac069`` passed 14 of 14
steps in 18 minutes (``i05``).

Not run in this release: the kit's extra DRC rules on the new tops, the
release runs of the grade, the revision and the derivative, and the
mutant draws at other seeds.
