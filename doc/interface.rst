Bluetail-PRACH interface
========================

This is what is seen at the ports and registers of ``bluetail_prach`` and of
its partition ``prach_antenna``. The arithmetic behind the reports is in
``plan.rst``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 115.2 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB-Lite reset, active low, released synchronously
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``frm_slot``
     - in
     - 1
     - ``clk_core``
     - slot marker, one cycle
   * - ``frm_first``, ``frm_last``
     - in
     - 1 each
     - ``clk_core``
     - the slot opens or closes an occasion, valid with ``frm_slot``
   * - ``frm_root``
     - in
     - 10
     - ``clk_core``
     - Zadoff-Chu root, valid with ``frm_slot`` and ``frm_first``
   * - ``rpt_valid``, ``rpt_data[47:0]``
     - out
     -
     - ``clk_core``
     - peak reports
   * - ``rpt_ready``
     - in
     - 1
     - ``clk_core``
     - report sink ready
   * - ``lane_rxp[3:0]``, ``lane_rxn[3:0]``
     - in
     - 4 each
     - analog
     - serial lanes, straight to the PHY
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, changed only in a core reset
   * - ``scan_en``
     - in
     - 1
     - shift clock
     - scan enable
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - in, out
     - 21 each
     - shift clock
     - scan chains

Frame port
----------

``frm_slot`` is a one-cycle marker. ``frm_first``, ``frm_last`` and
``frm_root`` are sampled in the same cycle. A marker is accepted when
``CTRL.ENABLE`` is 1, no slot is in progress, and either an occasion is
open or ``frm_first`` is 1. A marker is ignored otherwise:

- while a slot is in progress, which also sets ``STATUS.OVERRUN``;
- without ``frm_first`` when no occasion is open, which includes every
  marker after a core reset up to the first one with ``frm_first``; from
  release 1.1 on, such a marker sets ``STATUS.NO_OCCASION``;
- while ``CTRL.ENABLE`` is 0, or while the core is in reset.

Only the second case sets ``STATUS.NO_OCCASION``: a marker that is ignored
because ``CTRL.ENABLE`` is 0, because a slot is in progress or because the
core is in reset leaves it as it is, whatever ``frm_first`` and the
occasion are. A marker ignored because ``CTRL.ENABLE`` is 0 or the core is
in reset sets no status bit, even during a slot. The bit lets software see
that an occasion lost its first repetition, which release 1.0 drops without
a trace.

``frm_first`` opens an occasion and latches ``frm_root``, ``WINDOW``,
``SCALE`` and ``DRIFT`` for it. If an occasion is already open, it is
abandoned: its group and its power are dropped, the power half it had taken
is free again, and it gives no reports. ``OCCASIONS`` counts every occasion
closed by ``frm_last``, discarded ones and ones without an accepted
repetition included, and not abandoned ones.
``frm_last`` closes the occasion after that slot's final dump. A slot with
both bits is an occasion of one repetition.

Lanes
-----

The PHY delivers each antenna's lane as one nibble a cycle. For a slot,
lane ``N`` must deliver the 6,712 nibbles of the repetition on consecutive
cycles, with its first nibble within 64 cycles after the slot marker. A bin
is sent as the eight nibbles of ``{I, Q}``, bits 31:28 first.

- A lane that has delivered nothing 64 cycles after the marker is silent.
  The repetition is dropped in every partition, ``STATUS.LANE_SILENT[N]`` is
  set for each silent lane, and the remaining lane data of the slot is
  discarded. The occasion goes on as ``plan.rst`` describes.
- Lanes may start up to 64 cycles apart. The aligner buffers the early ones.
- A lane that runs dry after its first nibble of the slot gives zero
  nibbles from then on and sets ``STATUS.UNDERRUN``. In a slot that drops
  its repetition only a lane that runs dry within 65 cycles after the
  marker sets it, because the rest of that slot's lane data is discarded.
- Nibbles outside an accepted slot, and beyond 6,712 in a slot, are
  discarded.

Reports
-------

``rpt_valid``, ``rpt_ready`` and ``rpt_data`` form a valid/ready port. A
report is transferred in a cycle in which both are high. Once
``rpt_valid`` is high it stays high, with ``rpt_data`` unchanged, until the
transfer.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:42
     - window index
   * - 41:32
     - delay bin of the peak
   * - 31:0
     - peak power

An occasion gives one report for each window whose peak power is greater
than ``THRESHOLD``, in window order, and occasions report in the order they
closed. With ``rpt_ready`` high, the search of a half ends within 1,100
cycles after the end of the slot that closed the occasion. While
``rpt_ready`` is low the search stops once two reports wait. A half stays
busy until its search ends, and a later occasion that needs it is
discarded (``STATUS.DISCARD``).

A preamble of cyclic shift ``C_v`` received with a delay of ``d`` samples
peaks at delay bin ``1024 * ((d - C_v) mod 839) / 839``, rounded to a whole
bin, for every root. Software sets the windows of ``SHIFT_WINDOW`` from
this.

Registers
---------

The register file is at ``haddr[11:0]``. Every register is 32 bits and
lives in the ``clk_core`` domain. Fields not listed read 0 and ignore
writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4250_5201
     - constant
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0000
     - 0 ``ENABLE`` (accept slot markers), 1 ``PHY_ENABLE``,
       7:4 ``LANE_ENABLE``
   * - 0x008
     - ``STATUS``
     - W1C, RO
     - 0x0000_0000
     - 3:0 ``LANE_SILENT``, 4 ``OVERRUN``, 5 ``DISCARD``, 6 ``SATURATED``,
       7 ``UNDERRUN`` (sticky, write 1 to clear); 8 ``BUSY`` (slot in
       progress), 9 ``SEARCHING`` (live, read only); 10 ``NO_OCCASION``
       (sticky, write 1 to clear; present from release 1.1 on, reads 0 in
       release 1.0)
   * - 0x00C
     - ``WINDOW``
     - RW
     - 0x003F_0000
     - 9:0 ``W_START``, 22:16 ``W_LEN - 1``
   * - 0x010
     - ``SCALE``
     - RW
     - 0x0000_0000
     - 3:0 ``DUMP_SHIFT``
   * - 0x014
     - ``DRIFT``
     - RW
     - 0x0000_0800
     - 15:0 ``DRIFT_LIMIT``, binary angle (65,536 to a turn)
   * - 0x018
     - ``THRESHOLD``
     - RW
     - 0x0001_0000
     - 31:0 reporting threshold on peak power
   * - 0x01C
     - ``SHIFT_WINDOW``
     - RW
     - 0x000F_003F
     - 9:0 ``WIN_LEN - 1``, 21:16 ``WIN_COUNT - 1``
   * - 0x020
     - ``REP_CYCLES``
     - RO, any write clears
     - 0x0000_0000
     - 15:0 largest ``repetition_cycles`` since the last clear
   * - 0x024
     - ``OCCASIONS``
     - RO
     - 0x0000_0000
     - 15:0 occasions closed, wrapping
   * - 0x028
     - ``GROUPS``
     - RO
     - 0x0000_0000
     - 15:0 groups closed by unsteady drift, wrapping
   * - 0x02C
     - ``ANGLE``
     - RO
     - 0x0000_0000
     - 15:0 ``theta`` of the last correlation

Addresses 0x030 to 0xFFC read 0 and ignore writes. ``haddr[1:0]`` is
ignored.

- ``STATUS.SATURATED`` is set at the end of a slot in which any partition's
  saturation flag was set.
- The sticky ``STATUS`` bits, ``OCCASIONS`` and ``REP_CYCLES`` change at
  most 5 ``clk_core`` cycles after their event. The events are a marker at
  the pin (``OVERRUN``, ``NO_OCCASION``), the end of the 64-cycle lane
  window (``LANE_SILENT``), a lane's first missing nibble (``UNDERRUN``) and
  the end of a slot, when ``STATUS.BUSY`` falls (``SATURATED``,
  ``OCCASIONS``, ``REP_CYCLES``). ``DISCARD``, ``GROUPS`` and ``ANGLE``
  change during the slot that causes them, before ``BUSY`` falls.
- ``BUSY`` and ``SEARCHING`` are live. When a ``frm_last`` slot hands its
  half straight to the search, ``SEARCHING`` rises 2 cycles after ``BUSY``
  falls, so both read 0 in between.
- ``WINDOW``, ``SCALE`` and ``DRIFT`` are sampled when an occasion opens.
  ``THRESHOLD`` and ``SHIFT_WINDOW`` are sampled when a search starts.
  ``CTRL`` acts at once.
- A sticky bit that is set in the same cycle as a write of 1 clears it stays
  set.
- ``REP_CYCLES`` is updated at the end of each slot. A write in the cycle in
  which a slot ends leaves the new slot's figure.

AHB-Lite
--------

The slave takes a transfer when ``hsel``, ``hready`` and ``htrans[1]`` are
high. Only word transfers (``hsize`` = 2) are supported. ``hburst`` and
``hprot`` are ignored, so bursts run as single transfers.

- Every transfer crosses to the core and back, so ``hreadyout`` is low for
  a number of ``hclk`` cycles that depends on the clock ratio (about 8 at
  50 and 115.2 MHz). Software must not count on it.
- A transfer with ``hsize`` other than 2 gets a two-cycle ERROR response and
  has no effect.
- While the core is in reset every transfer gets ERROR and has no effect.
  A transfer that was waiting when the core reset began gets ERROR, and a
  write answered so is never executed. A transfer that had already been
  answered by the core keeps its OKAY; the reset then returns the registers
  to their reset values.
- ``hresetn`` resets only the AHB-Lite side. The core keeps its
  configuration and goes on. ``hreadyout`` is high during ``hresetn`` and the
  first transfer after its release is taken. A write that was waiting when
  ``hresetn`` fell is executed if its request had already reached the core,
  and not otherwise: the order is free, and software reads the register to
  know.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n`` alone
     - Every register returns to its reset value, sticky bits and counters
       clear, the slot and the occasion in progress are abandoned, both
       power halves become free and any report not yet transferred is lost.
       ``rpt_valid`` is low from the reset until a new report. Slot markers
       are ignored until one with ``frm_first``. The SRAM contents are kept
       but never read before they are written again.
   * - ``hresetn`` alone
     - As above under AHB-Lite. Slots, reports and registers go on.
   * - both
     - Both of the above.

The core leaves reset on the second ``clk_core`` edge after ``rst_core_n``
rises. The AHB-Lite side learns this through its synchronizer, about three
``clk_core`` and three ``hclk`` cycles later, so a transfer that starts
within 150 ns of the rise can still get ERROR and have no effect. Every
transfer after that is executed. Slot
markers are accepted again once ``CTRL.ENABLE`` is set and a marker comes
with ``frm_first``.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - reset, already synchronized at the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - test controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 4 each
     - scan chains
   * - ``lane_data[3:0]``, ``lane_valid``
     - in
     - 5
     - aligned lane nibbles
   * - ``coef_data[31:0]``, ``coef_valid``
     - in
     - 33
     - coefficients and configuration words
   * - ``seq_cmd[7:0]``
     - in
     - 8
     - step commands: 7 valid, 6:4 step, 3:0 argument
   * - ``res_data[31:0]``, ``res_valid``, ``res_kind``
     - out
     - 34
     - partial correlation (kind 0) or bin power (kind 1)
   * - ``sts_busy``
     - out
     - 1
     - a step is in progress
   * - ``sts_saturated``
     - out
     - 1
     - a value was clamped since the last reset or configuration step,
       both of which clear it

Every data port is registered inside the partition. The steps, and the
cycles in which each word is sent or expected, are in ``plan.rst``.

Sample-link PHY
---------------

``u_phy`` is a black box. Its views (LEF, Liberty at three corners, and a
simulation model) are written for this project from the PHY data sheet.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - use
   * - ``clk``
     - in
     - ``clk_core``; 0.9 ns of internal insertion to its capture flops
   * - ``lane_rxp[3:0]``, ``lane_rxn[3:0]``
     - in
     - serial lanes from the pads
   * - ``rx_data[15:0]``, ``rx_valid[3:0]``
     - out
     - lane ``N`` in bits ``4N+3:4N``; 2.0 ns clock to output
   * - ``cfg_enable``, ``cfg_lane_enable[3:0]``
     - in
     - configuration, 0.5 ns setup
   * - ``VDD``, ``VSS``, ``VDDPHY``
     - supply
     - core supply (4 mA), ground, PHY supply (18 mA), slow corner

Lane ``N`` is delivered only while ``cfg_enable`` and
``cfg_lane_enable[N]`` are high. ``CTRL.PHY_ENABLE`` and
``CTRL.LANE_ENABLE`` drive them through registers beside the PHY, and
``test_mode`` holds them low.

``test_mode`` is static. It may change only while ``rst_core_n`` is low,
when every core flop is held in reset whichever reset source ``test_mode``
selects, so no register sees the change in a different cycle from the
others. ``scan_en`` is the scan enable. It is held low in functional
operation and switches only in test mode, where it falls before each
capture cycle and rises after it.

With ``test_mode`` high in functional operation every lane is silent, so a
slot drops its repetition and no transform runs. The core must be reset
after ``test_mode`` falls, which the rule above already gives, because
``test_mode`` falls only while ``rst_core_n`` is low. Occasions that open
after that reset run as in functional operation.
