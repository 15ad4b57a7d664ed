Bluetail-PRACH specification
============================

Bluetail-PRACH combines repeated PRACH preambles received on four antennas.
Each antenna has its own hardened partition (``prach_antenna``), which turns
one repetition of 839 frequency-domain bins into a 1,024-bin delay profile,
measures its phase against the coherent sum of the repetitions so far,
rotates it onto that sum and adds it in. The top (``bluetail_prach``) drives
the four partitions in lockstep from one sequencer and one coefficient
generator, estimates the drift angle from their partial correlations, closes
a coherent group when the drift becomes unsteady, accumulates power over
antennas and groups, and reports the strongest delay in each cyclic-shift
window.

The kit is IHP SG13G2. The core clock ``clk_core`` runs at 115.2 MHz
(8.680 ns, 30 times the 3.84 MHz sample rate). Configuration is AHB-Lite on
the fabric clock ``hclk`` (50 MHz), asynchronous to the core. Ports,
registers and what is seen at them are in ``interface.rst``. This document
gives the arithmetic, the schedule, the floorplan, clocking, power and the
budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
   * - top
     - ``bluetail_prach``
     - one
     - 14,000 own
   * - partition
     - ``prach_antenna``
     - ``u_antenna_0`` to ``u_antenna_3``, one per lane
     - 16,000 each
   * - PHY
     - ``sample_link_phy``
     - ``u_phy``, black box 240 x 360 um
     - none

Partition ``u_antenna_N`` takes lane ``N`` of the PHY. The sizing parameter
``MULTIPLIER_COUNT`` of ``prach_antenna`` sets the number of complex 16 x 16
multipliers (1 to 3). With 1, one multiplier serves every step. With 2, the
arrival step has its own. With 3, the accumulate and dump passes also have
their own. The arithmetic and the schedule are the same for every value. It
was set once, at the first synthesis, to the value whose partition comes
nearest 16,000 cells: 9,852 cells with 1, 14,490 with 2 and 19,467 with 3,
so the partition is built with 2 (``runs/synthesis.rst``).

Memories
--------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - macro
     - contents
   * - partition
     - ``u_idft_ram_0``, ``u_idft_ram_1``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 1,024 complex words of the transform, 16-bit I and Q
   * - partition
     - ``u_coherent_ram_0``, ``u_coherent_ram_1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - coherent sum, 1,024 bins of 32-bit I and Q
   * - top
     - ``u_power_ram_0``, ``u_power_ram_1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - power, one half each, two 32-bit bins per word

Every macro sits behind a wrapper (``sram_2p_512x32``, ``sram_1p_512x64``)
that ties the bit masks to ones and ``A_DLY`` and ``B_DLY`` to 1, holds the
BIST inputs off, and holds the enables idle while ``test_mode`` is high.

- IDFT banking. Word ``a`` (10 bits) of the transform lives in bank
  ``parity(a)`` (the XOR of its ten bits) at row ``a[9:1]``. The two operands
  of a radix-2 butterfly differ in exactly one bit, so they always sit in
  different banks. Each cycle can read one word from each bank on port A and
  write one word to each bank on port B.
- Coherent banking. Bin ``n`` lives in ``u_coherent_ram_(n mod 2)`` at row
  ``n >> 1``. A read-modify-write pass reads bin ``k`` and writes bin
  ``k - L`` in the same cycle. The pass latency ``L`` is odd, so the two
  accesses always fall in different single-port banks.
- Power banking. Bins ``2m`` and ``2m+1`` share word ``m``, the even bin in
  bits 31:0 and the odd bin in bits 63:32. One read and one write for every
  two bins keep up with one bin per cycle on a single-port macro.

Word formats
~~~~~~~~~~~~

A complex word of the transform holds I in bits 31:16 and Q in bits 15:0,
both two's complement. A coherent word holds I in bits 63:32 and Q in
bits 31:0. Coefficients are Q1.15 in the range -32767 to 32767, with the
real part in bits 31:16 and the imaginary part in bits 15:0.

Arithmetic
----------

This section is the bit-exact definition that the reference model and the
RTL share. ``>>>`` is an arithmetic shift right (rounding towards minus
infinity).

- ``rnd(v, s)`` is ``(v + 2^(s-1)) >>> s`` for ``s >= 1`` and ``v`` for
  ``s = 0``.
- ``satN(v)`` clamps ``v`` to ``-2^(N-1)`` .. ``2^(N-1) - 1``.
- ``clamp15(v)`` clamps ``v`` to ``-32767`` .. ``32767``.
- ``bitrev10(k)`` reverses the ten bits of ``k``.

Arrival
~~~~~~~

A repetition is 839 bins ``x[k]``, ``k = 0..838``, each 16-bit I and Q. The
partition multiplies each bin by the conjugate of the root coefficient
``c[k]``:

- ``yI = sat16(rnd(xI*cI + xQ*cQ, 15))``
- ``yQ = sat16(rnd(xQ*cI - xI*cQ, 15))``

and writes ``y`` to transform word ``bitrev10(k)``. The words
``bitrev10(k)`` for ``k = 839..1023`` are written with zero in the same step.

Inverse transform
~~~~~~~~~~~~~~~~~

The transform is a radix-2 decimation-in-time inverse DFT of 1,024 points,
in place, with bit-reversed input and natural-order output, scaled by one
half in every stage. Stage ``s`` (0 to 9) has 512 butterflies, taken in the
order ``i = 0..511``:

- ``h = 2^s``, ``j = i mod h``, ``a = ((i >> s) << (s+1)) + j``, ``b = a + h``
- ``W`` is the twiddle ``exp(+j*2*pi*j*2^(9-s)/1024)`` as produced by the
  coefficient generator (binary angle ``j << (15-s)``)
- ``tI = rnd(bI*WI - bQ*WQ, 15)``, ``tQ = rnd(bI*WQ + bQ*WI, 15)``
  (17 bits, not saturated)
- ``X[a] = sat16(rnd(aI + tI, 1))``, ``sat16(rnd(aQ + tQ, 1))``
- ``X[b] = sat16(rnd(aI - tI, 1))``, ``sat16(rnd(aQ - tQ, 1))``

After stage 9 the delay profile ``p[n]`` is word ``n`` of the transform.

Correlation
~~~~~~~~~~~

The correlation runs over the peak window, bins
``n = (W_START + i) mod 1024`` for ``i = 0 .. W_LEN - 1`` (``W_LEN`` is 1 to
128). With the correlation shift ``cs`` (below) the sum is first taken to
16 bits, ``S16 = sat16(rnd(S[n], cs))`` for each part, and then

- ``accI += S16I*pI + S16Q*pQ``
- ``accQ += S16Q*pI - S16I*pQ``

which is ``S * conj(p)``. The accumulators start at zero and need 40 bits.
The partition's partial correlation is ``accI >>> 8`` and ``accQ >>> 8``,
each exactly 32 bits.

The correlation shift follows the length ``G`` of the current group:
``cs = clog2(G)``, so 0 for one repetition, 1 for two, 2 for three or four,
up to 8 for 129 to 255. ``G`` saturates at 255.

Drift angle and rotation
~~~~~~~~~~~~~~~~~~~~~~~~

The top adds the four partials, ``CI = sum of accI >>> 8`` and
``CQ = sum of accQ >>> 8`` (34 bits each), and runs a vectoring CORDIC on
them that also builds the rotation coefficient ``R = exp(+j*theta)``. All
values are signed: ``x`` and ``y`` are 36 bits, ``u`` and ``v`` 18 bits,
``z`` is a 16-bit binary angle (65,536 to a turn, wrapping).

::

   x = CI; y = CQ; z = 0; u = 19898; v = 0
   if x < 0: x = -x; y = -y; z = 32768; u = -u
   for i in 0..15:
       if y >= 0: x, y = x + (y >>> i), y - (x >>> i); z += atan[i]; u, v = u - (v >>> i), v + (u >>> i)
       else:      x, y = x - (y >>> i), y + (x >>> i); z -= atan[i]; u, v = u + (v >>> i), v - (u >>> i)
   theta = z mod 65536
   R = clamp15(u), clamp15(v)

Every line updates its pair from the old values. ``atan[i]`` is
``round(atan(2^-i) * 65536 / (2*pi))``:
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.
The start value 19898 is 32767 times the inverse CORDIC gain of 16
iterations (0.6072529), rounded.

Group control
~~~~~~~~~~~~~

The top keeps, for the occasion in progress, the group length ``G``
(0 means no sum yet), the previous angle ``theta_prev``, the previous
increment ``delta_prev`` and whether it is valid. For every accepted
repetition, after its transform:

- If ``G = 0`` the accumulate pass takes the start form. Then ``G = 1``,
  ``theta_prev = 0`` and ``delta_prev`` is invalid.
- Otherwise the correlation runs with ``cs = clog2(G)`` and gives
  ``theta`` and ``R``. With ``delta = (theta - theta_prev) mod 65536`` and
  ``e = (delta - delta_prev) mod 65536``, both read as signed 16-bit values,
  the drift is unsteady when ``delta_prev`` is valid and ``|e| > DRIFT_LIMIT``.
- Unsteady drift closes the group: the pass takes the restart form, then
  ``G = 1``, ``theta_prev = 0``, ``delta_prev`` is invalid and the count of
  closed groups rises by one.
- Steady drift takes the add form with ``R``. Then ``G = min(G + 1, 255)``,
  ``theta_prev = theta`` and ``delta_prev = delta`` becomes valid.

Accumulate pass and dump
~~~~~~~~~~~~~~~~~~~~~~~~

The pass runs over ``n = 0..1023``:

- add: ``rI = rnd(pI*RI - pQ*RQ, 15)``, ``rQ = rnd(pI*RQ + pQ*RI, 15)``, and
  ``S[n] = sat32(S[n] + r)`` for each part
- restart: the dump of the old ``S[n]`` (below), then ``S[n] = p[n]``
  (sign-extended)
- start: ``S[n] = p[n]`` (sign-extended)

A dump reads ``S[n]`` for ``n = 0..1023`` and sends the power of each bin,
``D16 = sat16(rnd(S[n], ds))`` for each part and
``power = D16I^2 + D16Q^2`` (unsigned, at most 2^31), where ``ds`` is the
occasion's dump shift (``SCALE.DUMP_SHIFT``). Every group of an occasion is
dumped with the same shift, so that groups of different lengths add on one
scale. Software sizes it for the occasion's repetition count, leaving room
for four antennas in a 32-bit bin.

A partition's saturation flag is set when any ``sat16`` or ``sat32`` above
clamps during a slot, and is cleared by reset and by the configuration step
at the start of the next slot.

Power and peaks
~~~~~~~~~~~~~~~

For every dump the top adds the four partitions' powers of a bin,
``q[n]`` (34 bits). The first dump of an occasion writes
``P[n] = min(q[n], 2^32 - 1)`` into the occasion's half, and each later dump
writes ``P[n] = min(P[n] + q[n], 2^32 - 1)``.

The search of a half reads ``P[n]`` for ``n = 0..1023``. Window ``w``
(``0 .. WIN_COUNT - 1``) covers bins ``w*WIN_LEN`` up to
``min((w+1)*WIN_LEN, 1024) - 1``, and windows that start at 1,024 or above
are empty. For each window the peak is the largest power, the lowest bin
among equals. A window whose peak power is greater than ``THRESHOLD`` gives
one report, in window order.

Coefficients
~~~~~~~~~~~~

Root and twiddle coefficients come from one pipelined rotation CORDIC on a
16-bit binary angle ``A``. With ``q = A[15:14]`` and ``r = A[13:0]``:

::

   (x, y) = (19898, 0), (0, 19898), (-19898, 0), (0, -19898) for q = 0, 1, 2, 3
   z = r
   for i in 0..15:
       if z >= 0: x, y = x - (y >>> i), y + (x >>> i); z -= atan[i]
       else:      x, y = x + (y >>> i), y - (x >>> i); z += atan[i]
   coefficient = clamp15(x), clamp15(y)

``x`` and ``y`` are 18 bits and ``z`` 17 bits, signed.

The root coefficient for bin ``k`` of root ``u`` (``frm_root`` taken modulo
839) is the 839-point DFT of the root sequence
``x_u(n) = exp(-j*pi*u*n*(n+1)/839)`` of TS 36.211 5.7.2 and TS 38.211
6.3.3.1, up to one constant phase, which no report depends on. That DFT is
``X_u(k) = X_u(0) * conj(x_u(k/u mod 839))``, where ``1/u`` is the inverse of
``u`` modulo 839, so the coefficient is ``exp(+j*2*pi*m(k)/839)`` with
``m(k) = (k*k/u + k)/2 mod 839`` (``1/2`` is 420 modulo 839). The generator
reads ``1/u`` from a table that ``rtl/root_inverse.v`` builds at
elaboration as ``u^837 mod 839``. It gives 0 for root 0, the one value of
``u`` that no standard uses and that has no inverse. It keeps ``m`` by
steps, ``m(0) = 0``, ``d(0) = 420 * (1/u + 1) mod 839``,
``m(k+1) = (m(k) + d(k)) mod 839``, ``d(k+1) = (d(k) + 1/u) mod 839``, and
takes the angle ``A = (m * 5119151 + 32768) >> 16`` (5119151 is
``2^32 / 839`` rounded). A preamble of cyclic shift ``C_v`` received with a
delay of ``d`` samples then peaks at delay bin
``1024 * ((d - C_v) mod 839) / 839``, for every root. The twiddle of butterfly ``i`` of
stage ``s`` has ``A = (i mod 2^s) << (15 - s)``.

Schedule
--------

A slot is 14,400 cycles, eight to a 1 ms subframe. The sequencer at the top
starts a slot on an accepted ``frm_slot`` (see ``interface.rst`` for which
are accepted) and sends step commands and coefficients to all four
partitions through pipelines of equal depth, so that every partition runs
the same step in the same cycle.

.. list-table::
   :header-rows: 1

   * - step
     - cycles (at most)
     - multiplier use
   * - configuration, inside the lane alignment
     - 0
     - none
   * - lane alignment, first nibble of every lane within 64 cycles of ``frm_slot``
     - 72
     - none
   * - arrival: 839 bins at 8 cycles each, root multiply, bit-reversed write, 185 zero words
     - 6,732
     - 1 in 8 cycles
   * - inverse transform: 10 stages of 512 butterflies, 12 idle cycles after each
     - 5,240
     - every cycle
   * - correlation over the peak window, at most 128 bins
     - 150
     - every cycle
   * - drift loop
     - 30
     - none
   * - accumulate pass (add, restart or start)
     - 1,044
     - every cycle
   * - final dump, in a ``frm_last`` slot only
     - 1,044
     - every cycle
   * - total
     - 14,312
     -

The arrival, correlation, accumulate and dump rows include the round trip
of the busy handshake (below). We keep 88 cycles, 0.6% of the slot, as
margin.

Steps and the partition port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A command is one cycle of ``seq_cmd`` with bit 7 set, the step in bits 6:4
and its argument in bits 3:0. Coefficient words travel on ``coef_data``
with ``coef_valid``, which is high with every word. Step codes 0 and 7 and
stage arguments 10 to 15 do nothing, and ``sts_busy`` is high for them in
cycle 1 only. Cycle numbers below count from the cycle in which the
command is in the partition's input register (cycle 0).

.. list-table::
   :header-rows: 1

   * - code
     - step
     - argument
     - coefficient words
     - the partition's duty
   * - 1
     - configuration
     - none
     - word 0 in cycle 0 and word 1 in cycle 1
     - latch ``W_START`` (word 0 bits 9:0), ``W_LEN - 1`` (word 0 bits 22:16),
       ``cs`` (word 1 bits 3:0) and ``ds`` (word 1 bits 11:8); clear the
       saturation flag
   * - 2
     - arrival
     - none
     - root coefficient ``k`` in the cycle of the 8th nibble of bin ``k``
     - deserialize the lane, multiply, write ``y`` and the 185 zero words;
       all writes done within 12 cycles of the last nibble
   * - 3
     - transform stage
     - stage ``s``
     - twiddle ``i`` in cycle ``1 + i``
     - butterfly ``i`` for each twiddle; the last write done within 12 cycles
       of the last twiddle
   * - 4
     - correlation
     - none
     - none
     - send ``accI >>> 8`` and then ``accQ >>> 8`` on the result bus
       (kind 0) in two consecutive cycles
   * - 5
     - accumulate
     - 0 add, 1 restart, 2 start
     - ``R`` in cycle 0, for add only
     - run the pass; for restart, send 1,024 powers in bin order on
       consecutive cycles (kind 1)
   * - 6
     - dump
     - none
     - none
     - send 1,024 powers in bin order on consecutive cycles (kind 1)

Lane nibbles come on ``lane_data`` with ``lane_valid``, one per cycle in
6,712 consecutive cycles from cycle 1 of the arrival step. A bin is the
32-bit word ``{I, Q}``, sent as eight nibbles from bits 31:28 down to
bits 3:0.

A partition holds ``sts_busy`` high from cycle 1 of a command until its
last write and its last result word of that step are done. It is low again
from cycle 3 of a configuration step, 6,718 of an arrival, 520 of a stage,
``W_LEN + 11`` of a correlation (139 for 128 bins) and 1,036 of an
accumulate pass or a dump. The sequencer
issues the next command only once it has seen all four ``sts_busy`` low,
and at least 8 cycles after the previous command, which covers the round
trip of three register stages each way. Transform stages are the exception:
stage ``s + 1`` is issued exactly 524 cycles after stage ``s``, since the
partition guarantees its writes within 12 cycles.

Slot sequence
~~~~~~~~~~~~~

1. Configuration, with the occasion's ``W_START``, ``W_LEN``, ``ds`` and
   ``cs = clog2(G)``.
2. Lane alignment. The lane aligner beside the PHY starts the arrival step
   once all four lanes have delivered their first nibble. A lane that is
   still silent 64 cycles after the slot marker drops the repetition: its
   sticky error bit is set, nothing of this slot is transformed or added,
   and the rest of the slot's lane data is discarded.
3. Arrival and the ten transform stages.
4. If ``G >= 1``: correlation, drift angle, and the add or restart pass.
   If ``G = 0``: the start pass.
5. In a ``frm_last`` slot, the final dump if ``G >= 1``. The occasion's half
   then goes to the peak search.

A dropped repetition skips steps 3 and 4 only. The next accepted repetition
of the occasion then uses the start form if no group exists, and a
``frm_last`` slot still runs its final dump. A slot that drops its
repetition ends 71 cycles after its marker, or 1,119 cycles after it when it
runs the final dump (1,117 when the occasion's power is discarded), so the
next marker may come that many cycles after it (``REP_CYCLES`` reads 70,
1,118 and 1,116 in run ``j03``). An occasion in which no repetition was
accepted writes no power and gives no reports.

The slot ends when all four partitions are idle after the last step and
the power accumulator has written its last word. ``repetition_cycles`` is
the number of cycles from the cycle in which ``frm_slot`` is registered at
the pin to the end of the slot. Hardware keeps its maximum in
``REP_CYCLES``.

Coefficient bus and drift loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coefficient and command bus runs through the generator register, a
band stage, a register beside each partition's pins and the partition's
input register, so every partition has a coefficient in cycle 3 after the
generator. The band stage is placed where it balances its two hops,
between the band and the partitions, and the stage of each partition lies
in the edge channel beside that partition's ports. The result bus comes back through the same three
stages. The drift loop, from a partition's last partial to the rotation
coefficient at all four partitions, takes at most 30 cycles:

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - both halves of each partial into the band (two words, three stages)
     - 4
   * - sum of the four partials
     - 2
   * - vectoring CORDIC, two iterations a cycle, with ``R``
     - 9
   * - steadiness and choice of add or restart
     - 2
   * - into the generator register
     - 1
   * - broadcast to the partitions
     - 3
   * - spare
     - 9

Power ping-pong
~~~~~~~~~~~~~~~

Occasions use the two power halves alternately, half 0 first after reset.
An occasion's half is taken at its first dump. If that half is still
waiting for or under search, because ``rpt_ready`` was held low, the
occasion's power is discarded, the sticky ``DISCARD`` bit is set and the
next occasion tries the same half again. An abandoned occasion that had
taken a half keeps its turn in the alternation, so the next occasion takes
the other half and is discarded if that half is still busy. An occasion
abandoned before its first dump takes no turn. After its final dump a half
waits for the search, and the search takes halves in the order they were
finished.

Floorplan
---------

The die is 3:2. The four partitions form a 2 x 2 array in its south part,
with 40 um channels between them. A band along the north edge holds the
top. The outline is set at RTL freeze from 52% partition utilization,
counting macros. The first estimate follows.

- Partition. Macros 2 x 685.49 x 219.77 um plus 2 x 784.48 x 191.34 um,
  0.601 mm2. Standard cells about 0.37 mm2 with scan and clock tree. At
  52% that is 1.87 mm2, about 1.9 x 1.0 mm.
- Array. Two partitions across with a 40 um channel, 3.84 mm. West and east
  edge channels of 150 um carry the nets of the two partitions of that side
  to the band and hold the top's stages beside each partition's pins.
- Band. About 520 um high, for the PHY (360 um) with its 25 um halo and at
  least 110 um free below the halo for the west partitions' nets.

The floorplan scripts derive the sizes in one place from the synthesized
cell area. With two multipliers (run ``p03``, ``runs/placement.rst``) they
give:

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - partition
     - 1762.56 x 941.22 um, 52% with macros after scan
   * - array
     - 2 x 1762.56 + 40 um channel, plus two 150 um edge channels
   * - band
     - 505.5 um, 136.6 um free below the PHY halo
   * - die
     - 3865.44 x 2577.96 um (3:2), 9.97 mm2

These figures are frozen with the RTL, below.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ``8492364``, once both levels had been routed
and the partition had passed every sign-off check. From then on an RTL change needs a reason
from a report, a review or a failing test. The outline frozen with it is
the one above: each partition 1762.56 x 941.22 um at 52% utilization with
its macros, 40 um channels between the partitions, 150 um edge channels,
a 505.5 um band, and a 3:2 die of 3865.44 x 2577.96 um (9.97 mm2).
From the freeze on, the floorplan takes the partition's core from the
frozen figures (1742.40 x 918.54 um) and prints the size derived from the
cells beside it, so that a change of a few cells cannot move the outline.

Band, from west to east: ``u_phy`` in the north-west corner against the
north edge with its 25 um cell-free halo, the lane aligner and PHY control
beside it, the AHB-Lite block under its north pins, the sequencer,
coefficient generator and drift estimator above the vertical channel, then
the power RAMs, the peak search and the report port next to the east pins.

The top's registers at the partition ports stand in the edge channel
beside their pins, placed there after global placement, and the driver of
the partitions' reset stands at the middle of their four reset pins. Left
to the placer, they sat halfway to the band, and the wires used up to
1.98 ns of a 1.1 ns port budget.

Partitions ``u_antenna_0`` (north-west) and ``u_antenna_2`` (south-west) are
R0, ``u_antenna_1`` and ``u_antenna_3`` are MY. A partition's ports lie on
its outer edge near its north end. Inside a partition the two transform RAMs
lie along the north edge with their pins facing south, the two coherent
RAMs along the south edge flipped to face north, and the datapath between
them. The port logic sits beside the transform RAMs at the port corner.
SRAM and PHY orientations are R0, MX, MY or R180 only.

The PHY stands against the north edge and 4.8 um from the west edge, so
that each lane pin has a wire to the PHY's own pin. Pins: the PHY on the
west edge facing its lane pads; clocks, resets,
AHB-Lite, frame, test and scan inputs on the north edge; reports on the
east edge.

Clocking and reset
------------------

One tree serves every sink. Each partition builds its own tree from its
``clk_core`` pin. Insertion budget at the slow corner: 2.2 ns inside a
partition and 2.4 ns from the top's clock pin to the partition pins, 4.6 ns
in all against the 5.1 ns cap. The routed trees came out well inside it:
about 1.1 ns inside a partition, 1.5 ns from the top's pin to the
partition pins, and 2.8 ns at most to any sink (``runs/flat_timing.rst``).
The top's tree builder reads the partitions' and the PHY's internal
insertion from their Liberty views and balances the sinks behind them. The top's registers and power RAMs are
balanced to the partitions' sinks. The PHY's clock pin is reached 0.9 ns
earlier than the other sinks, because its capture flops lie 0.9 ns inside
it. Skew over every sink, the PHY's capture flops included, stays within
0.8 ns.

Port budgets count from the mean clock arrival at the registers, so the
outside clock is taken as aligned with the clock that the registers see.
The 4.6 ns of insertion therefore does not come off the 3.5 ns report
budget, and the report registers stay balanced with the rest of the tree,
within the 300 ps of the mean that sign-off allows registers on port paths.

``rst_core_n`` is asserted asynchronously and released through one reset
synchronizer at the top, two stages, whose output reaches all four
partitions through buffers in the same cycle. The partitions' reset pins
have a driver of their own (``partition_reset_driver``), fed from the root
of the top's reset tree and placed at the middle of the four pins, so that
they do not wait behind the buffers that serve the top's registers. The core is out of reset from
the second ``clk_core`` edge after the pin rises. ``hresetn`` is used as it
comes, since AHB-Lite releases it synchronously to ``hclk``.

Configuration and status live in ``clk_core`` registers. An AHB-Lite access
crosses as one request (address, write data, direction) held in registers
that no reset clears, with a four-phase handshake. The core's ``in reset``
indication stays asserted until the AHB-Lite side has dropped any request
that was pending, and after a reset the core takes no request until it has
seen the request line low. A write answered with ERROR is therefore never
executed.

Clock gates (``clock_gate`` on ``sg13g2_slgcp_1``) stop the partition
datapath between steps and the top's coefficient generator and peak search
while they are idle. ``test_mode`` enables every gate's test input.

Power
-----

The supplies are ``VDD`` and ``VSS`` for the core and ``VDDPHY``, the PHY's
own 1.2 V supply. ``VSS`` is shared. The SRAMs' ``VDD!`` and ``VDDARRAY!``
join ``VDD``. The top's grid is TopMetal1 and TopMetal2 over Metal1 rails. A
partition's grid is Metal5 and TopMetal1 straps over Metal1 rails, and its
supply pins are TopMetal1 straps that the top joins from TopMetal2.

Metal5 runs parallel to the Metal1 rails, so a partition's Metal5 straps
lie over rails. Each 2.0 um strap covers a rail of its own net, on every
seventh rail, so that ``VDD`` and ``VSS`` alternate 26.46 um apart. It
takes in the via stacks from that rail to the TopMetal1 straps of its net,
which join it to both, and it clears the other net's stacks one row away.
Straps placed between rails by the grid generator cut those stacks, and
the generator stops (PDN-0179), so the straps are drawn by query after it.
They stop at each SRAM's halo.

Each SRAM has its own macro grid, with Metal5 straps placed by
query across each Metal4 supply pin and joined to the TopMetal1 straps
that pass over, because ``VDD!`` is only 39 to 47 um long and a regular
pitch can miss it. At the top the same Metal5 straps are used: TopMetal2
straps with via stacks made the grid generator clear the TopMetal1 straps
over each SRAM and cut the SRAM grids off.
``VDDPHY`` runs on TopMetal2 from its pin on the west edge to ``u_phy``, and
no core strap crosses the PHY.

Static drop is shared out as 2.0% in a partition and 1.0% at the top, 3.0%
in all for the core. ``VDDPHY`` is held to the top's 1.0%, inside its 2%
limit.

Spare cells
-----------

Each level carries spare cells for metal-only changes, about 1% of its
cells. A group holds two scan flops (``sg13g2_sdfrbpq_1``), two NAND2, two
NOR2, two inverters, a buffer and a 2:1 mux, with a low and a high tie cell
for their inputs. The flops' clock pins join ``clk_core``, so the tree is
balanced to them, and their reset pins are tied high. The groups are named
``spare_GROUP_KIND_INDEX`` and are placed after scan stitching, so they
are on no chain. The core is cut into an even grid of bins and each group
stands at the middle cell of a bin that holds logic. That puts the
partition's 16 groups (192 cells) in its datapath and the top's 24 groups
(288 cells) in its band and channels. All but the flops are marked
dont-touch, which the tree builder refuses on a register. The equivalence
proof passes with them in place, since they drive nothing.

Timing budgets
--------------

- At the slow corner a 512-word read takes 6.4 to 6.6 ns. Read data goes
  straight into a register beside the macro, which leaves about 1.2 ns for
  the wire.
- Every SRAM input needs about 1.0 ns of hold at the slow corner and 0.4 ns
  at the fast one.
- A partition's data ports are registered on both sides of the boundary,
  and their budgets count from the mean clock arrival at the partition's
  registers (below).
- Scan ports have half the shift period outside. Every sign-off mode holds
  ``test_mode`` by case analysis, and the functional mode also holds
  ``scan_en`` (below).
- ``rst_core_n``, ``scan_en`` and ``test_mode`` cross the partition boundary
  buffered, never registered, so no scan flop drives them.
- PHY outputs (2.0 ns clock-to-output) are captured beside the PHY and piped
  to the partitions at equal depth. PHY configuration inputs (0.5 ns setup)
  come from registers beside it.
- Frame inputs land in registers at the north pins. Reports leave from
  registers at the east pins, and ``rpt_ready`` feeds only a register.
- ``hresetn`` is timed as an AHB-Lite input.
- Paths between ``hclk`` and ``clk_core`` are bounded by ``set_max_delay``
  at one period of the destination clock.

Flow-only multicycle paths
~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout flow, not sign-off, gives paths from ``test_mode`` and
``scan_en`` at the top two ``clk_core`` cycles (``flow/top_constraints.tcl``).
It times both ports as switching inputs so that their nets get buffers,
slew repair and the shift paths' hold repair, which a case analysis would
keep off them. The second cycle must not relax any path that sign-off
needs to settle sooner.

``test_mode`` is static and changes only while the core is in reset
(``interface.rst``). Every sign-off mode holds it by case analysis, at 0 in
the functional mode and at 1 in the shift mode, so no sign-off mode times a
path from it. The flow's second cycle on these paths relaxes nothing that
sign-off judges.

``scan_en`` is not static within a scan test. It falls before every capture
cycle and rises after it. The functional mode holds it at 0. The shift mode
holds only ``test_mode`` by case analysis and times ``scan_en`` from its
port with the top's scan budget of half the 40 ns shift period (20 ns) on
``clk_core``, the same on ``hclk`` for the ``hclk`` chain, and the same hold
window as the other ports. The one sign-off mode ``shift`` therefore times
shift, capture and the ``scan_en`` edges at 25 MHz, setup at the slow
corner and hold at the fast one. In that mode the pin's reset reaches every
flop past the synchronizer, so ``rst_core_n`` is timed there as a
``clk_core`` input with recovery and removal, but for the synchronizer's
own two stages, whose output is deselected in scan test.

The flow times ``scan_en`` at the functional periods with the same half-
period budgets and a second cycle. On ``clk_core`` that leaves
17.36 - 4.34 = 13.0 ns inside the design, less than the 40 - 20 = 20 ns of
the shift mode, so there the flow's bound is the tighter one. On the
``hclk`` chain it leaves 40 - 10 = 30 ns, more than the shift mode's 20 ns,
so there only sign-off bounds the path. That branch takes about 0.6 ns.
The launch on ``hclk`` into ``clk_core`` flops is cut in the flow, where it
would be a crossing bounded at 8.68 ns behind a 10 ns budget. The
``clk_core`` launch times those flops, and the shift mode, with both clocks
at 40 ns, times both launches.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The first budgets gave every port 55% of the period outside the partition,
4.774 ns of setup for inputs and outputs alike, and a hold window of
0.3 ns: an input may change 0.3 ns before the mean clock edge and an output
must hold 0.3 ns after it. 0.3 ns is the spread of port registers about
the mean that sign-off allows at each level, so the partition pads its own
boundary and the top pads none of it.

We derived the budgets again once, from flat timing of the first routed
layouts of both levels with their sign-off parasitics (``make flat-timing``,
the partition's netlist in all four places). Setup is taken at the slow
corner and hold at the fast one, over every port of a group in all four
partitions. A new setup budget is the time used outside plus 0.5 ns,
rounded up to 0.1 ns. The margin covers the 0.3 ns that the top's port
registers may move about the mean and the top's wires when it is routed
again. Hold figures are given as the SDC's ``-min`` that the flat design
needs, so a budget below the figure covers it.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - setup used outside (ns)
     - setup budget (ns)
     - hold figure (ns)
     - hold budget (ns)
   * - lane
     - ``lane_data``, ``lane_valid``
     - 1.317
     - 1.9
     - 0.008
     - -0.3
   * - coefficient
     - ``coef_data``, ``coef_valid``
     - 0.773
     - 1.3
     - -0.006
     - -0.3
   * - command
     - ``seq_cmd``
     - 0.856
     - 1.4
     - 0.013
     - -0.3
   * - reset
     - ``rst_core_n``
     - 3.708
     - 4.3
     - 0.834
     - -0.3
   * - result
     - ``res_data``, ``res_valid``, ``res_kind``
     - 0.574
     - 1.1
     - 0.045
     - -0.3
   * - status
     - ``sts_busy``, ``sts_saturated``
     - 0.493
     - 1.0
     - 0.064
     - -0.3

The setup budgets fall from 4.774 ns to between 1.0 and 1.9 ns. The top's
stage register lies in the edge channel beside each partition's pins, so
the outside path is a clock-to-output and a short wire, and most of the
first budget was never used. The lane group is the largest data figure
because the lane stage of ``u_antenna_1`` is the latest sink of the top's
tree (2.80 ns against that partition's mean of 2.48 ns) and drives its pin
through a slew buffer. ``rst_core_n`` keeps more, because its buffer tree
runs from the synchronizer in the band to all four partitions.

The hold window stays at 0.3 ns. The closest port (``coef_data`` of
``u_antenna_1`` at the fast corner) leaves 0.294 ns of it unused, 6 ps
short of the margin, which we do not count as a move. The partition's
hold padding is therefore unchanged. The scan ports keep their first
budgets, since the functional run does not time them.

Library and parasitics
~~~~~~~~~~~~~~~~~~~~~~

Every step times the cells with the kit's own Liberty, revision 0.1.4 in
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``. Synthesis, the layout
flow, the hand-off views and flat timing read it directly, and sign-off
takes it through the ``[[corner]]`` entries of ``signoff/corners.toml``.
The flow platform carries an older copy (0.1.3) whose delays on a failing
path were 2 to 4% smaller, so figures from the two did not agree. We keep
the kit's release because the layout is built on the kit's views and it is
the newer one. The SRAMs' views are the kit's too. Sign-off reads the
single-port SRAM from its own corrected copy of the platform's file, which
is identical to the kit's file at all three corners.

Parasitics follow sign-off's definition. One extraction with the kit's
rules (``IHP_rcx_patterns.rules``) and the cut resistances of the
technology LEF gives nominal RC, and max and min RC scale every
capacitance by 1.12 and 0.88. Setup is judged at the slow corner on max RC
and hold at the fast corner on min RC. The typical corner takes nominal RC.

Test
----

Scan replaces every flop after the floorplan, except the reset
synchronizers. Chains are stitched by location after a first global
placement, each on one clock, at most about 1,200 flops long, and none ends
on a synchronizer's first stage. A partition has four chains on
``scan_in[3:0]`` and ``scan_out[3:0]``. The top brings partition ``N``'s
chain ``c`` to ``scan_in[4N+c]`` and ``scan_out[4N+c]`` and its own five
chains to bits 16 to 20, four on ``clk_core`` and one on ``hclk``, since
the top holds about 3,800 ``clk_core`` flops. ``test_mode`` takes the resets out of the
synchronizers, holds the PHY's configuration inputs and every SRAM's
enables at their idle values, and enables every clock gate's test input.
``scan_en`` reaches every scan flop through its own buffer tree.

Verification
------------

The bit-exact reference model (``model/``) follows this document and writes
the test cases in ``tests/cases/``. The self-checking testbench drives the
frame, lane and AHB-Lite ports and checks every report against the model.
One run is a sustained workload at the real slot rate, which reads
``REP_CYCLES`` and prints ``FIGURE repetition_cycles N``. Its activity is
used for power.

122.88 MHz grade
----------------

The grade runs ``clk_core`` at 122.88 MHz (32 x 3.84 MHz, 8.138 ns) and is
otherwise release 1.1: the same function with ``STATUS.NO_OCCASION``, the
same testbench and cases, ``hclk`` at 50 MHz, the shift mode at 25 MHz,
the uncertainties, 5% OCV, the I/O delays in ns, the 5.1 ns insertion cap
and 0.8 ns skew, and the IR shares. The 14,400-cycle slot takes 117.2 us,
so eight slots fill 0.9375 ms of a subframe, and the schedule's cycle
counts stay as they are.

.. list-table::
   :header-rows: 1

   * - level
     - configuration
     - constraints
     - build folder
   * - partition
     - ``signoff/prach_antenna_122.toml``
     - ``constraints/prach_antenna_122.*.sdc``
     - ``build/prach_antenna_122``
   * - top
     - ``signoff/bluetail_prach_122.toml``
     - ``constraints/bluetail_prach_122.*.sdc``
     - ``build/bluetail_prach_122``

Modules, instances, clocks, modes, supplies and ports are the release's.
``make GRADE=122`` builds the grade with the release's targets, from a copy
of release 1.1's sources in ``build/grade/source`` (``grade/grade.mk``). A
change that only the grade needs would be an RTL patch in ``grade/``,
applied to that copy. None has been needed.

The footprint is the release's: the die, the partition outline, pin sides
and order, macro places and orientations, the PHY and its halo, and both
grids, so the grade drops into the same chip floorplan. Synthesis reads the
grade's period, and the netlist it gives for the partition has 1% more
logic cells than the release's. The routed partition fills 53% of its core.

Paths at the grade's period
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the release's sign-off at 8.680 ns, less 0.542 ns:

.. list-table::
   :header-rows: 1

   * - path
     - at 8.680 ns
     - at 8.138 ns
   * - partition, ``rst_core_n`` recovery at ``u_shared_multiplier.c_real[9]``
       (4.3 ns budget, two delay cells of 0.904 ns at the pin, then 11
       buffers)
     - +0.446
     - -0.096, or -0.496 with a 4.7 ns budget
   * - top, ``u_reset_synchronizer.second_stage`` to
       ``u_antenna_1/rst_core_n``
     - +0.726
     - +0.184
   * - top, ``u_drift_estimator.count[1]`` to ``v[17]``
     - +0.728
     - +0.186
   * - partition, ``u_shared_multiplier.x_real[6]`` to ``real_imag[31]``
     - +0.563
     - +0.021
   * - flat, worst setup
     - +0.562
     - +0.020

Seven recovery endpoints of the partition lie within 0.542 ns, and the
delay cells at the reset pin are there only for the release's reset hold
budget of -0.3 ns. Flat timing of release 1.1 showed that the partitions'
reset pins change no earlier than 0.781 ns after the mean clock edge at the
fast corner. The grade therefore sets the reset's setup and hold budgets
together in its one derivation of the port budgets (below), and the
partition's hold repair then adds no delay at the reset pin. Removal rests
on the top's reset tree, which flat timing checks at every corner.

Port budgets
~~~~~~~~~~~~

We derived the grade's budgets once, from flat timing of the grade's first
layouts with their own extracted parasitics at every corner (run ``g01``),
by the release's rule: the setup time used outside the partition plus
0.5 ns, rounded up to 0.1 ns. The first layouts had the release's data
budgets, a 4.7 ns reset setup budget and a +0.4 ns reset hold budget.
The data ports keep the 0.3 ns hold window. The reset's hold budget is
+0.4 ns, below the least figure of 0.851 ns by more than the 0.3 ns margin,
since the top's reset tree moves when the top is routed again.

.. list-table::
   :header-rows: 1

   * - group
     - setup used outside (ns)
     - release budget (ns)
     - grade budget (ns)
     - least hold figure (ns)
     - release hold budget (ns)
     - grade hold budget (ns)
   * - lane
     - 0.868
     - 1.9
     - 1.4
     - -0.016
     - -0.3
     - -0.3
   * - coefficient
     - 0.895
     - 1.3
     - 1.4
     - -0.028
     - -0.3
     - -0.3
   * - command
     - 0.670
     - 1.4
     - 1.2
     - -0.205
     - -0.3
     - -0.3
   * - reset
     - 3.777
     - 4.3
     - 4.3
     - 0.851
     - -0.3
     - +0.4
   * - result
     - 1.037
     - 1.1
     - 1.6
     - 0.062
     - -0.3
     - -0.3
   * - status
     - 0.813
     - 1.0
     - 1.4
     - 0.093
     - -0.3
     - -0.3

Setup is taken at the slow corner and hold over all three. The reset's
setup budget comes out at 4.3 ns, not the 4.7 ns that the release's flat
timing (4.162 ns outside) would have given, because the grade's top reaches
the partitions' reset pins 0.385 ns sooner. The scan ports keep 55% of the
period (4.476 ns), which the functional run does not time, and half the
shift period at the top. ``constraints/prach_antenna_122.sdc`` sets the
budgets, and ``constraints/prach_antenna.sdc`` keeps the release's as its
default.

Low-power revision
------------------

The revision recovers power at 115.2 MHz with release 1.1's function
(``STATUS.NO_OCCASION`` included), its testbench and cases, and the
release's clocks, modes, uncertainties, OCV, I/O delays, insertion cap,
skew, IR shares, slot and footprint. Only logic, clock gating and their
placement change. The goals are at most 13.0 mW a partition and 95.0 mW at
the top, where each partition counts at its own run's figure and the PHY at
its Liberty's 26.4 mW, on the ``workload`` run at the typical corner in the
``func`` mode.

.. list-table::
   :header-rows: 1

   * - level
     - configuration
     - constraints
     - build folder
   * - partition
     - ``signoff/prach_antenna_low_power.toml``
     - ``constraints/prach_antenna_low_power.*.sdc``
     - ``build/prach_antenna_low_power``
   * - top
     - ``signoff/bluetail_prach_low_power.toml``
     - ``constraints/bluetail_prach_low_power.*.sdc``
     - ``build/bluetail_prach_low_power``

``make GRADE=low_power`` builds the revision from a copy of release 1.1's
sources in ``build/low_power/source``, in which each file of
``low_power/rtl/`` replaces the unit of the same name
(``low_power/low_power.mk``). A reviewer compares each of those files with
the release's unit. The constraints are the release's, and the partition
keeps release 1.1's port budgets.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Run ``p01`` totals sign-off's per-instance power of release 1.3
(``make power-units``, typical corner, ``workload`` run) by unit and class,
and sorts the registers by the share of cycles in which their output
changes (``runs/power.rst``):

.. list-table::
   :header-rows: 1

   * - level
     - total
     - registers
     - clock tree
     - SRAMs
     - other logic
   * - partition
     - 17.04 mW
     - 7.36 mW, 1,499 flops
     - 2.88 mW
     - 2.96 mW
     - 3.84 mW
   * - top, without partitions and PHY
     - 29.2 mW
     - 19.07 mW, 3,952 flops
     - 7.82 mW
     - 0.02 mW
     - 2.32 mW

A scan flop takes about 4.4 uW on its clock pin at 115.2 MHz whatever its
data does, so the registers that seldom change cost almost as much as busy
ones. 541 of the partition's flops (2.25 mW) and 2,017 of the top's
(8.05 mW) change in fewer than 5% of cycles. Release 1.3 has three clock
gates: the partition's datapath, the coefficient generator's engine and
the peak detector.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - rule that keeps the function
     - p01 power
     - expected after
   * - top, ``u_lane_aligner``
     - four 72-nibble shift lines replaced by one 72-entry buffer of 16-bit
       words with one write pointer, one gate an entry and a read tap a lane
     - each lane's tap reads the entry written its lead ago, and a lane
       that has not started or has run dry writes zeros, as the line
       shifted them in
     - 7.68 mW, 1,308 flops
     - about 1.1 mW
   * - top, register groups with an enable (register file, sequencer,
       drift estimator, report port, group control and others)
     - one gate a register group, on the group's own enable
     - a gated group loads exactly when its enable is high, as before
     - 3.04 mW, 673 flops
     - about 0.3 mW
   * - top, registers loaded every cycle (power accumulator)
     - enable derived from the valid or RAM enable that qualifies the
       data, then a gate
     - the register is read only with that qualifier, so only unread
       values differ from release 1.1
     - 3.75 mW, 862 flops
     - about 1 mW
   * - partition, arrival multiplier
     - operands held and registers gated outside its cycles
     - the product is taken only in the cycle that the arrival step
       consumes it
     - 2.71 mW, 232 flops
     - about 0.3 mW
   * - partition, shared multiplier
     - operands held outside its steps
     - no step reads the product outside its own cycles
     - 2.33 mW
     - at most about 0.36 mW less, since most of it is spent in steps
   * - partition, step decoder, correlator, coherent accumulator
     - one gate a register group, on the group's own enable
     - as for the top's groups
     - 1.13 mW, 268 flops
     - about 0.2 mW
   * - partition, coherent RAM read registers, addresses and valid
       pipelines
     - enable derived from the RAM read enable or valid, then a gate
     - as for the top's derived enables
     - 0.96 mW, 241 flops
     - about 0.3 mW
   * - clock trees
     - gates near the root of their groups, so that the leaf buffers
       below a closed gate stop too
     - the tree keeps the insertion cap and the skew bound
     - 7.8 mW top, 2.9 mW partition
     - about 2 mW and 0.5 mW less

The result adder, the band stage and the four partition stages stay on
the free clock, although their data registers are read only with a valid.
Their registers lie along the edge channels, over up to 2 mm, so a gate at
the root of any of them adds a long gated branch that the whole tree must
then be balanced against. In run ``l01`` such gates left the top's
registers 1.0 ns apart, and the gate on the partition stages' result word
put the result group outside its budgets (``runs/low_power.rst``). They
took 3.5 mW together in ``p01``, most of which gates would have saved.

The spare flops (32 a partition, 44 at the top) stay as they are. We
expect about 12 mW a partition and about 15 mW of the top's own logic, so
about 89 mW at the top. The partition's margin is about 1 mW and the top
counts it four times, so the derived enables and the tree are part of the
plan.

Rules
~~~~~

- Every gate is an instance of the ``clock_gate`` wrapper. Synthesis
  infers none, and the one synthesis script that builds every level is
  unchanged, so the releases' netlists stay the same.
- ``test_mode`` drives every gate's test enable, so shift and capture
  clock every flop as before.
- A gate's enable comes from registers or shallow logic. The gate sits
  near the root of its group and sees the clock early, and its enable is
  timed against the gate's own clock arrival. At the top the placer leaves
  clock nets out, so the detailed placement stage moves each gate to the
  middle of the cells that it drives before legalization, and the buffer
  chains that the global route stage removes never include the top's
  clock buffers.
- The partition's port registers (``coef_``, ``seq_``, ``lane_``, ``res_``
  and ``sts_``) and the top's stages beside the partition pins stay on the
  ungated tree or behind one gate at the root of their group, so their
  clock arrival stays near the mean and release 1.1's budgets stand.
- No synchronizer stage is gated, and the crossing registers keep their
  names.
- New flops are scan flops on the chains, which keep their count and
  ports.
- A register with a derived enable differs from release 1.1 only in
  cycles where nothing reads it. The locked testbench shows the ports
  unchanged, and a unit that a sequential equivalence run can compare with
  release 1.1's unit is compared.

Measuring power
~~~~~~~~~~~~~~~

Sign-off's figure is the whole ``workload`` run: 161,020 cycles, of which
the ten slots take 144,000 and the rest is reset, configuration and
drain, where gated logic is nearly free. We also measure each level over
whole slots with sign-off's own power check in a window, from the first
slot marker (edge 321) to the end of the last slot (edge 159,921, 14,400
cycles after the tenth marker), with each partition counted at its own
windowed figure (``make power-slots``). That window holds the bench's
15,600-cycle pause between the ninth and tenth slots, so a second window
covers the first nine slots, which follow one another at 14,400 cycles
(edges 321 to 129,921). The revision keeps its goals in all three
measurements.

Compact derivative
------------------

The derivative is the low-power revision laid out again in a smaller die,
for an integration slot of the same 3:2 shape. Its RTL, function,
testbench, cases, clocks, modes, uncertainties, OCV, I/O delays, insertion
cap and skew, IR shares, layers, pin edges, PHY with its halo, 18 SRAMs,
scan chains and power goals are the revision's. The outline, the macro
places, the pins, the grids, the tree and the partition's port budgets
follow from the new floorplan. Two goals are added on the die area: at
most 1,300,000 um2 for the partition and 8,100,000 um2 for the top, 18.7%
under the release's 9,964,950 um2.

.. list-table::
   :header-rows: 1

   * - level
     - configuration
     - constraints
     - build folder
   * - partition
     - ``signoff/prach_antenna_compact.toml``
     - ``constraints/prach_antenna_compact.*.sdc``
     - ``build/prach_antenna_compact``
   * - top
     - ``signoff/bluetail_prach_compact.toml``
     - ``constraints/bluetail_prach_compact.*.sdc``
     - ``build/bluetail_prach_compact``

``make GRADE=compact`` builds it from ``build/compact/source``, made as the
revision's copy is, from release 1.1's sources with ``low_power/rtl/``
over them (``compact/compact.mk``). Every setting in which the derivative
differs stands in ``flow/compact.tcl``, by stage. The stages read those
settings and hold no condition on the derivative's name.

Where the area goes
~~~~~~~~~~~~~~~~~~~

The release's die width is two partitions, the 40 um channel and two
150 um edge channels, and 3:2 then sets the height, so the band takes what
is left. The die area therefore follows the partitions' width. A release
partition is 1,762.56 um wide because the two coherent RAMs lie side by
side along its south edge. Its outline was set from 52% utilization with
macros after placement. Routed, its cells and macros fill 0.86 mm2 of its
1.60 mm2 core (54%), and 0.60 mm2 of that is the four RAMs. The
requirements set the release's outline from 52%, and the derivative's plan
sets its own from 70%. The release, the grade and the revision keep 52%.

Partition
~~~~~~~~~

At 70% with macros the core is about 1.23 mm2. We keep the transform RAMs
along the north edge and stack the coherent RAMs in the south-west corner.

- Transform RAMs, R0, pins facing south, side by side with a 20 um gap
  (1,391 um), pushed against the north-east corner of the core. That
  leaves a port column of 140 um at the north-west corner, beside the 94
  signal pins on the west edge within 300 um of the north end.
- Coherent RAMs, stacked 10.08 um (one halo) off the core's west edge.
  The lower one (``u_coherent_ram_0``) is MX and the upper one
  (``u_coherent_ram_1``) R0, so their pins face each other across a shared
  pin channel of 67.56 um that holds their read registers.
- Datapath, the 737 um east of the stack at full height below the
  transform RAMs, and the band of 115 um between the stack and the
  transform RAMs (halos taken off).

The core is 1,531.20 x 805.14 um, 1,551.36 x 827.82 um with the 10 um
margins (1,284,247 um2). After placement, cells of 0.243 mm2 and macros of
0.602 mm2 fill 68.5% of the core.

Each RAM has 206 functional pins along its 784 um pin edge, besides 142
test inputs that are tied. The RAMs block Metal1 to Metal4 over their
whole area, and Metal5 runs east and west, so a net leaves the channel
only at its east end or, on Metal2 and Metal4, up the gap at the stack's
west end. The plan's first
channel of 60 um with the stack against the west edge overflowed by about
two tracks an edge at the channel's east end and along the stack's west
end in the trial route (run ``a01``, 630 tracks on 301 edges). The
channel gained two rows from the band above the stack and the stack moved
one halo east, which left 10 tracks on 9 edges, all within free tracks
(``a04``). A placement limit over the channel instead emptied it of its
read registers and overflowed 15,608 tracks (``a02``), so we gave it up.

Top
~~~

The die's height is now bound by the band: the south channel, two
partitions, the 40 um channel and a band of at least 495 um for the PHY
(360 um), its 25 um halo and the 110 um below it. 3:2 then sets the width,
and the side channels take what is left.

.. list-table::
   :header-rows: 1

   * - item
     - release
     - derivative
   * - partition
     - 1,762.56 x 941.22 um
     - 1,551.36 x 827.82 um
   * - side channels (west, east)
     - 150 um
     - 117.12, 116.64 um
   * - south channel
     - 150 um
     - 60.48 um
   * - channels between partitions
     - 40 um
     - 39.84 um across, 37.80 um up
   * - band
     - 505.5 um
     - 498.96 um, 113.96 um free below the PHY halo
   * - die
     - 3,865.44 x 2,577.96 um (9.96 mm2)
     - 3,376.32 x 2,252.88 um (7.61 mm2)

The partitions keep their orientations (``u_antenna_0`` and ``u_antenna_2``
R0, ``u_antenna_1`` and ``u_antenna_3`` MY), the PHY its place in the
north-west corner, and the power RAMs theirs along the north edge west of
the 250 um report column.

- Side channels. Each carries both partitions' 94 signal pins, their scan
  pins, the coefficient bus branch and the clock branches, and holds the
  partition stages. At 117 um a side channel has 244 vertical tracks on
  Metal2 and 244 on Metal4, about 400 after the top's layer adjustments,
  against at most 188 port nets.
- South channel. No partition port lies on it. The trial route ran the
  result adder's and band stage's registers and nets there (730 nets
  reach below 60.48 um in ``a07``), with no overflow, so it keeps the
  first floorplan's 60 um.
- The trial global route of the top on the partition's abstract had no
  overflow (``a01``, 7 tracks on 7 edges in its first pass, none in the
  congestion map's route). Its congestion maps at the band's north
  corners and the four stage boxes are in ``runs/``.

Clock tree
~~~~~~~~~~

The revision's skew over every sink was 0.789 ns against the 0.8 ns limit,
0.51 ns of it inside a partition, from its earliest RAM clock to its
latest gated register. In the derivative's first layout the partition's
clock gates stood 200 to 980 um from the registers that they drive,
because the placer leaves clock nets out and puts each gate beside its
enable logic. Each gate is now moved to the middle of its loads before
legalization at both levels, as the revision's top already did, and the
partition's tree is built to a 0.15 ns skew limit. The latest clock
arrival at the slow corner then spans 0.29 ns inside the partition
(0.34 ns before the tighter limit), and the skew over every sink is
0.455 ns in flat timing of ``a07``.

Port budgets
~~~~~~~~~~~~

The budgets were derived by the release's rule from flat timing of the
first routed pair with the stage placement and the reset driver's
placement in (``a06``). In the pair before it (``a05``) the setup repair
after the tree had replaced the partitions' reset driver with a chain of
about 30 small buffers, so the flow now keeps that driver, and the budgets
first taken from ``a05`` were withdrawn. With the larger coefficient
generator of release 1.6 the coefficient paths used 1.480 ns (``y03``),
since partition 2's stage registers take their clock 0.295 ns after that
partition's mean, and the coefficient budget was derived again by the
same rule.

.. list-table::
   :header-rows: 1

   * - group
     - setup used outside (ns)
     - revision budget (ns)
     - derivative budget (ns)
     - least hold figure (ns)
     - derivative hold budget (ns)
   * - lane
     - 1.003
     - 1.9
     - 1.6
     - -0.007
     - -0.3
   * - coefficient
     - 0.884 (1.480 in ``y03``)
     - 1.3
     - 2.0
     - -0.005
     - -0.3
   * - command
     - 0.881
     - 1.4
     - 1.4
     - -0.001
     - -0.3
   * - reset
     - 4.557
     - 4.3
     - 5.1
     - 1.038
     - +0.7
   * - result
     - 1.841
     - 1.1
     - 2.4
     - 0.013
     - -0.3
   * - status
     - 0.775
     - 1.0
     - 1.3
     - 0.161
     - -0.3

The result's 1.841 ns comes from repeaters that the repair put on the
nets between a partition pin and its stage register. The placer keeps
every cell but the stage's own out of a stage box, so those repeaters
landed above and below it. Every later top layout is timed flat at three
corners and held to these budgets.
