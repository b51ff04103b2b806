Memmingen-ET specification
==========================

Memmingen-ET is the envelope-tracking path of one transmit chain. It takes the
I/Q stream from the digital front end, computes its envelope, shapes it through
a table, predistorts it with a memory polynomial that inverts the supply
modulator, limits its slew rate and sends a 16-bit supply command to the
envelope DAC. It also captures its own envelope together with the converter's
supply sense and trains the memory polynomial from that capture with an LMS
engine. The chip places four copies, one per transmit chain.

The block is one flat ASAP7 macro, ``memmingen_et``, with a 1.0 GHz core clock
(``clk``) and a 500 MHz AXI4-Lite clock (``axi_clk``), asynchronous to each
other. A second grade of the same function, release 2.0, runs ``clk`` at
1.1 GHz (909 ps) and ``axi_clk`` at 550 MHz (1,818 ps) in the same outline and
pins (see Grades below). A compact derivative, release 3.0, has release 1.1's
function at 1.0 GHz in a smaller L with the same notch, and a dense derivative,
release 4.0, has it in a smaller L still (see Outlines below). Ports and registers are specified in
``interface.rst``. This document gives the arithmetic, the pipeline, the training sequence, clocks and resets,
test and the floorplan. The reference model in ``model/`` implements every
equation below and is the bit-exact reference for the testbench.

Number formats
--------------

We write Qm.n for a fixed-point number with m integer bits (sign included for
signed formats) and n fractional bits.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - range
   * - I/Q input
     - signed Q1.15, 16 bits
     - -1 to 1 - 2^-15
   * - CORDIC magnitude ``m``
     - unsigned, 21 bits, scaled by 16 K (see below)
     - 0 to 1,220,996
   * - envelope ``e`` and shaped envelope ``x``
     - unsigned Q1.15, 16 bits
     - 0 to 2 - 2^-15
   * - basis terms ``p1``, ``p2``, ``p3``
     - unsigned Q1.15, 16 bits
     - 0 to 2 - 2^-15
   * - coefficient ``c(k,m)`` (active bank)
     - signed Q2.16, 18 bits
     - -2 to 2 - 2^-16
   * - shadow coefficient
     - signed Q2.30, 32 bits
     - -2 to 2 - 2^-30
   * - command ``cmd_data``
     - unsigned, 16 bits
     - 0 to 65535
   * - sense ``sense_data``
     - unsigned, 12 bits
     - 0 to 4095

Every requantization rounds half up and saturates. For a right shift by s
bits that is ``(v + 2^(s-1)) >> s`` with an arithmetic (floor) shift, followed
by a clamp to the destination range. We write ``sat_u16`` for a clamp to
[0, 65535], ``sat_s18`` for [-131072, 131071] and ``sat_s32`` for
[-2^31, 2^31 - 1].

Forward path
------------

Input port rule
~~~~~~~~~~~~~~~

The front end presents one sample every 2 or 3 cycles within a burst
(491.52 MS/s on the 1 GHz clock: 1,536 samples in 3,125 cycles). A sample is
*accepted* when ``iq_valid`` was high at the port, the forward path is enabled
(``CTRL.FWD_ENABLE``) and the previous cycle did not accept a sample. A valid
in the cycle right after an accepted sample breaks the port rule. That sample
is dropped and the sticky bit ``IRQ_STATUS.SPACING_ERROR`` is set. A valid two
cycles after an accepted sample is accepted even if a dropped one lies between.

Accepted samples are numbered in order. Sample j+1 belongs to the same burst
as sample j when it is accepted at most 3 cycles after it. A larger gap ends
the burst after sample j.

Magnitude (``et_cordic``)
~~~~~~~~~~~~~~~~~~~~~~~~~

The magnitude is computed by a vectoring CORDIC with 10 micro-rotations. Its
error after n rotations is below 2^(1-2n) of full scale, so 10 rotations are
enough for a 16-bit envelope.

1. ``x = |I| * 16``, ``y = |Q| * 16`` (``|-32768|`` is 32768).
2. If ``y > x``, swap x and y (octant swap).
3. For i = 0 to 9: if ``y >= 0`` then ``x, y = x + (y >> i), y - (x >> i)``,
   else ``x, y = x - (y >> i), y + (x >> i)``. Both updates use the old x and
   y, and ``>>`` is an arithmetic shift.
4. ``m = x``.

The CORDIC gain is K = 1.6467592 for 10 rotations, so ``m`` is about
16 K times the magnitude in input LSBs. x stays below 2^21 (its largest value
over every input is 1,220,996) and y within signed 21 bits. The gain is
removed in the interpolator.

Interpolation by two (``et_halfband``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The half-band filter has 7 taps, (-1, 0, 9, 16, 9, 0, -1) / 16 at the output
rate, with the CORDIC gain folded into one constant ``C = 9949``
(round(2^22 / (16 * 16 K))). For sample j with magnitude ``m1 = m[j]``, let
``m0 = m[j-1]``, ``m2 = m[j+1]`` and ``m3 = m[j+2]``, each taken as zero when
that sample does not belong to the burst of sample j. Sample j gives two
envelope samples, the even one first:

* even: ``e = sat_u16((16 * C * m1 + 2^21) >> 22)``
* odd: ``e = sat_u16((C * (9 * (m1 + m2) - (m0 + m3)) + 2^21) >> 22)``

The odd output needs the two later inputs (M = 2). They arrive at most 6
cycles later, so every sample waits for the worst spacing of 3 cycles and
leaves after the same number of cycles whatever the valid pattern. At a burst
end the missing later inputs are zero, so every accepted input gives two
commands. The next burst starts with ``m0 = 0``.

The interpolated stream carries two flags with each sample: ``first`` on the
even output of the first sample of a burst and ``last`` on the odd output of
the last sample of a burst.

Shaping table (``et_shaping``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table is one 256x32 SRAM. Word a holds the value ``v = word[15:0]``
(unsigned) and the slope ``d = word[31:16]`` (signed, per table step). The
envelope's top 8 bits address the table and its low 8 bits are the fraction:

* ``x = sat_u16(v + ((d * e[7:0] + 128) >> 8))`` with ``v, d`` from word
  ``e[15:8]``.

The SRAM read is registered before the multiplier, since the macro's
clock-to-output (218 ps, typical view only, plus the 10% derate) leaves too
little of the cycle for the 16x8 product.

Basis and tap line (``et_basis``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``p1 = x``
* ``p2 = sat_u16((x * x + 2^14) >> 15)``
* ``p3 = sat_u16((p2 * x + 2^14) >> 15)``

The tap line holds ``p_k[n-m]`` for m = 0 to TAPS-1 and shifts once per valid
sample. A sample flagged ``first`` clears the older entries, so
``p_k[n-m] = 0`` where n-m lies before the start of the burst.

Memory polynomial (``et_polynomial``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``y = sat_u16((sum over k = 1..3, m = 0..TAPS-1 of c(k,m) * p_k[n-m] + 2^15) >> 16)``

The 3 TAPS products (18-bit signed by 16-bit unsigned) are kept in carry-save
form and reduced in one compressor tree. After reset the active bank holds
the identity, ``c(1,0) = 65536`` (1.0) and every other coefficient 0, so
``y = x``.

Slew-rate limiter (``et_slew_limiter``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``q`` the previous command (``u_slew.command_q``, 0 after reset):

* if ``y > q + SLEW_UP``: command ``q + SLEW_UP``, clamp flag set;
* if ``y < q - SLEW_DOWN``: command ``q - SLEW_DOWN``, clamp flag set;
* otherwise command ``y``, clamp flag clear.

The comparisons are made without wrap-around, so no result leaves [0, 65535].
``command_q`` changes only on valid samples and keeps its value between
bursts. This is one of the two one-cycle loops.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Latency is counted from the cycle in which sample j sits in the I/Q input
register to the cycle in which the command for its even envelope sample sits
in the command output register. It is constant, 27 cycles, against the limit
of 32. That is 27.0 ns at 1.0 GHz and 24.5 ns in the 1.1 GHz grade. The odd
sample's command follows one cycle later.

.. list-table::
   :header-rows: 1

   * - stage
     - unit (instance)
     - cycles
   * - abs and octant swap, then 10 micro-rotations at two a cycle
     - ``et_cordic`` (``u_cordic``)
     - 6
   * - wait for the later inputs at the worst spacing (6), pre-add, constant
       sum, round and saturate (2)
     - ``et_halfband`` (``u_interp``)
     - 8
   * - table address, SRAM read, read register, slope times fraction, add,
       round, saturate
     - ``et_shaping`` (``u_shaping``)
     - 4
   * - x squared, x cubed, tap line
     - ``et_basis`` (``u_basis``)
     - 4
   * - products in carry-save form, compressor tree, final add, round,
       saturate
     - ``et_polynomial`` (``u_poly``)
     - 3
   * - slew limiter
     - ``et_slew_limiter`` (``u_slew``)
     - 1
   * - command output register
     - top
     - 1
   * - total
     -
     - 27

Four cycles are left for timing closure. The shaping output is the capture's
slot stream: the even sample of input j is there 18 cycles after sample j sat
in the input register, the odd one 19 cycles after.

Training
--------

Capture (``et_capture``)
~~~~~~~~~~~~~~~~~~~~~~~~

A capture is a time-aligned record at the interpolated rate. It is started by
``COMMAND.CAPTURE_START`` and takes each valid sample at the shaping output
as one slot, from the first valid sample after the start until 4,096 slots are
taken or the slot flagged ``last`` (which is taken) ends the burst. A slot in
the cycle of the start itself is not taken. ``CAPTURE_COUNT`` then gives the
number of slots N. A capture started while no burst comes stays busy until one
arrives or the core is reset.

Each slot n holds two 16-bit lanes:

.. list-table::
   :header-rows: 1

   * - lane
     - bits
     - content
   * - envelope
     - 15:0
     - shaped envelope x (the polynomial's input)
   * - sense
     - 11:0
     - the sense input register's value in the slot's cycle
   * -
     - 12
     - ``new``: the sense input register was loaded in this slot's cycle or
       since the previous slot of the stream
   * -
     - 13
     - ``clamp``: the slew limiter clamped this slot's command
   * -
     - 15:14
     - zero

The ``new`` flag follows every slot of the stream, captured or not, and is
cleared at each slot and when a capture starts, including a load in the
cycle of the start. The sense input register has no reset value, so a
capture must start after the first sense sample has arrived. The clamp flag is known 8
cycles after the slot, so the sense lane is written later than the envelope
lane at the same address.

Four slots share one 64-bit word, slot 4w + i in bits 16i+15:16i of word w.
Word w lies in SRAM w >> 8 at row w & 255. The envelope words fill
``u_capture.u_env_ram[0..3]`` and the sense words ``u_capture.u_sense_ram[0..3]``.
A capture that ends inside a word writes that word with the missing lanes zero.

Capture SRAM clocks
~~~~~~~~~~~~~~~~~~~

From release 1.1 (ECO 1) the wrapper ``et_sram_256x64`` clocks its macro
through an ``et_clock_gate``. The gate's enable is the wrapper's ``enable``,
the macro's ``ce_in``, which ``et_capture`` already drives from a register,
and its test enable is ``scan_en``. In functional mode the macro therefore
sees a clock edge in exactly the cycles in which ``ce_in`` is high. A gated
SRAM does what it did with a free-running clock and ``ce_in`` low: nothing,
and ``rd_out`` holds. The testbench checks every capture SRAM's clock pin
against ``ce_in`` in every core cycle after the first reset.

The shaping table stays ungated. It is read on 983 of every 1,000 cycles in
operation and its read lies on the forward path, so a gate would save little
there and would add clock latency on a timed path.

Release 1.0's RTL and testbench are kept as they are. The changes are the
patches ``eco/eco1_rtl.patch`` and, for the testbench's check,
``eco/eco1_tb.patch``, which make applies to a copy of the sources.

Pairing by count
~~~~~~~~~~~~~~~~

Sense samples arrive at 245.76 MS/s, a quarter of the slot rate, so each
sense sample belongs to every fourth slot. The cycle in which one arrives
still moves by a slot against the slot grid, because the slot stream skips a
cycle about every 59 cycles and the sense interval stretches from 4 to 5
cycles about as often, at another phase. The LMS therefore pairs by count.

Let a_k be the k-th slot whose ``new`` flag is set (k = 0, 1, ...) and s[k]
its sense value. Over a stretch of the stream, a_k - 4k takes two adjacent
values, and which of them the first sample shows depends on where the
capture started. We therefore take

   n0 = min(a_k - 4k) over k = 0 to 15

and pair sense sample k with slot n0 + 4k for every k. Sixteen samples span
more than one period of the drift, so n0 falls on the same grid wherever the
capture starts, and one ``LMS_DELAY`` serves every capture of a stream. A
sample that arrived before the capture's first slot is flagged in slot 0,
later than it arrived, which can only raise a_0 and leaves n0 alone. n0 can
be negative (down to -45, since a_k >= k), and a sample whose slot lies
before the capture trains nothing.
A capture with fewer than 16 sense samples has no n0, and an LMS pass over
it makes no update.

LMS engine (``et_lms``)
~~~~~~~~~~~~~~~~~~~~~~~

``COMMAND.LMS_START`` starts one pass over the N slots of the last capture.
The pass uses direct learning: the error between the delayed envelope and the
scaled sense updates the shadow bank. For j = 0 to N - 1 in order:

1. Slot j enters the tap line, which then holds ``p_k[j-m]`` of the basis
   above (the same rounding as the forward path). Entries before slot 0 are
   zero.
2. Let n = j + D. An update is made when all of these hold: n0 exists,
   n < N, n >= n0, (n - n0) is a multiple of 4, the sense sample
   k = (n - n0) / 4 exists, j >= TAPS - 1 and slot j's ``clamp`` flag is
   clear.
3. The error is ``err = sat_s18(x[j] - ((G * s[k] + 128) >> 8))``.
4. For every k' = 1..3 and m = 0..TAPS-1, the shadow coefficient becomes
   ``sat_s32(shadow + ((err * p_k'[j-m] + 2^(MU-1)) >> MU))``, with no rounding
   term when MU is 0.

D is ``LMS_DELAY`` (slots, 0 to 255), G is ``LMS_GAIN`` (unsigned Q8.8) and
MU is ``LMS_MU_SHIFT`` (0 to 31). They and N are taken when the pass starts,
so a register write during a pass acts on the next one. The first D + TAPS - 1 slots only fill the
tap line, so nothing wraps round the capture, and slots whose command was
clamped do not train the polynomial. ``LMS_UPDATES`` counts the updates made
in the pass.

The multiply-accumulate unit forms p2 and p3 of the slot that enters the tap
line and the error in ``u_lms.accumulator_q``, whose add and saturate close in
one cycle (the second one-cycle loop). The update multiplier issues one
coefficient update a cycle. The walk starts once n0 is known, which takes
the scanner one read of each sense word up to the sixteenth sample. A pass
then walks one slot per 12 cycles and takes at most 12 N + 64 cycles while
sense samples arrive about every 4 slots. A sense sample's index is known
only once every sense word before it has been read, one word a cycle, so a
sparser stream lengthens the pass by the time the scanner needs to read
across its gaps. Each of the two scans reads the N/4 sense words at most
once, so a pass takes at most 12 N + N/2 + 64 cycles with any sense stream
(``runs/lms-pass-time.rst``).

Coefficient swap
~~~~~~~~~~~~~~~~

A swap copies the shadow bank into the active bank:
``c(k,m) = sat_s18((shadow + 2^13) >> 14)``, all coefficients in one cycle. It
is requested by ``COMMAND.SWAP`` or, with ``CTRL.AUTO_SWAP`` set, by the end
of an LMS pass, and is carried out in the first cycle in which the LMS is
idle and the forward pipeline holds no valid sample (between bursts, or with
the forward path disabled). After reset the shadow bank holds the identity,
``2^30`` for c(1,0) and 0 elsewhere.

Register access
---------------

``et_axi_bridge`` (``u_axi_bridge``) runs on ``axi_clk`` and serves one
AXI4-Lite access at a time. It passes the access to the core domain with a
four-phase request and acknowledge, as the reference document's OPB to ISA
bridge does ("Interfacing an external Ethernet MAC/PHY to a MicroBlaze system
on a Virtex-II FPGA", sections 2.6 and 3.2). Address, write data and the
direction are held stable while the request is high, and read data and the
response while the acknowledge is high, so they cross as qualified data
behind the synchronized request and acknowledge.

A watchdog counts ``axi_clk`` cycles while a request is out. After 256 cycles
it ends the access with SLVERR. The request, address and data then stay as
they are, and every new access is answered at once with SLVERR, until the
abandoned request's acknowledge has been seen high and then low, or the core
domain has been reset. An abandoned write can therefore still take effect.

``et_regs`` (``u_regs``) holds the registers in the core domain and serves the
access windows of ``interface.rst``.

Size
----

Memory depth is the lever on size. The first full synthesis (run record
``runs/synth-first.rst``) gave 17,492 cells at TAPS = 2, 19,983 at 3 and
22,537 at 4, so a tap costs about 2,500 cells, not the 6,500 first planned.
TAPS = 4 comes nearest the planned 48,000, and the planned size is corrected
to about 23,000 cells, with the SRAMs 5,970 um2 of the 9,242 um2 of cell
area.

.. list-table::
   :header-rows: 1

   * - unit
     - first plan
     - synthesized, TAPS = 4
   * - CORDIC
     - 4,000
     - 2,398
   * - half-band interpolator
     - 2,500
     - 1,108
   * - shaping table path
     - 1,500
     - 490
   * - basis and tap line
     - 3,500
     - 1,606
   * - multipliers, tree, active bank
     - 21,000
     - 8,389
   * - slew limiter
     - 500
     - 182
   * - capture control and SRAM access
     - 2,500
     - 953
   * - LMS engine with shadow bank
     - 8,000
     - 5,382
   * - AXI bridge, registers, interrupt, reset synchronizers
     - 4,500
     - 1,028
   * - port registers and logic between units
     -
     - 1,001
   * - total
     - 48,000
     - 22,537

The netlist at RTL freeze has 22,604 cells, 3,922 of them flops, and the LMS
engine has 5,474 of them after the pairing change of design review finding
11.

All 3 TAPS products of the polynomial share one compressor tree in
carry-save form, and the active bank is held as radix-4 digits, so that unit
came out well under its first estimate.

Power
-----

From release 1.1 the block must draw at most 31.0 mW on the workload run of
the testbench. The sign-off of ECO 1 (run 009,
``runs/009-eco1-release-1.1.rst``) gives 28.7 mW at the typical corner,
against 50.3 mW for release 1.0. Both are estimates, since the SRAMs have
typical views only. The saving is in the eight capture SRAMs, which the
workload never enables and which no longer see a clock edge while idle.

The 1.1 GHz grade has the same limit. Its sign-off (run 010,
``runs/010-release-2.0.rst``) gives 29.6 mW, also an estimate. The bench's
frame of samples was drawn for 1.0 GHz, so at 909 ps the workload drives about
1,081 MS/s of commands, and the grade's power is taken at that activity.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - period, 1.1 GHz grade
     - domain
   * - ``clk``
     - 1.0 ns
     - 0.909 ns
     - forward path, capture, LMS, registers
   * - ``axi_clk``
     - 2.0 ns
     - 1.818 ns
     - AXI4-Lite bridge and ``irq``

The clocks are asynchronous. Every crossing goes through ``et_sync`` (two
flops) or is qualified by a synchronized handshake, and is bounded in the
constraints by a maximum delay of one destination period.

``axi_clk`` must be no faster than ``clk`` and no slower than a fifth of it.
With ``clk`` the slower, ``irq`` can stay high one ``axi_clk`` cycle longer
after a clearing write than the interface allows, because it passes a ``clk``
flop that ``bvalid`` does not wait for. Below 3/16 of ``clk``, the 16-cycle
core reset no longer spans the three ``axi_clk`` cycles in which the bridge
sees it.

``rst_n`` (core) and ``axi_rst_n`` (AXI) are active low. They are asserted
asynchronously at the port and used synchronously inside, through
``et_reset_sync`` (two flops), because ASAP7's scan flops have no
asynchronous reset. Both clocks must run while either reset is low. Outside
reset either clock may stop, and the watchdog then ends an access that the
core does not answer. Every clock gate in front of a register with a reset
value takes the domain's reset into its enable.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - The forward pipeline, capture, LMS and registers return to their reset
       values, the active and shadow banks to the identity. SRAM contents are
       kept. The bridge sees the core reset through a synchronizer, answers
       every access with SLVERR without raising a request, and ends an access
       in flight with SLVERR. The core side leaves reset waiting for the
       request to be low.
   * - ``axi_rst_n`` alone
     - 8 ``axi_clk`` cycles
     - The bridge drops its request, its ready and valid outputs and ``irq``.
       An access in flight is lost without a response; a write that the core
       had already taken stays written. Out of reset the bridge raises its
       first request only after it has seen the acknowledge low.
   * - both
     - both lengths
     - Both of the above.

16 ``clk`` cycles cover the two-flop reset synchronizer, the pipeline's
valid flags and the core reset flag's crossing to the bridge (two ``clk`` and
three ``axi_clk`` cycles). No port accepts a transfer while the logic behind
it is in reset: ``iq_valid`` and ``sense_valid`` are ignored under the core
reset and the AXI ready outputs are low under the AXI reset. The sense input
register has no reset, so it keeps the last sample taken before the core
reset.

Grades
------

The function has two speed grades, built from the same RTL and testbench
(release 1.1's, with ECO 1's patches) in the same L, pins and abstract.

.. list-table::
   :header-rows: 1

   * - grade
     - release
     - ``clk``
     - ``axi_clk``
     - latency
     - sign-off configuration
   * - 1.0 GHz
     - 1.1 (ECO 1 on release 1.0)
     - 1,000 ps
     - 2,000 ps
     - 27.0 ns
     - ``signoff/memmingen_et_eco1.toml``
   * - 1.1 GHz
     - 2.0
     - 909 ps
     - 1,818 ps
     - 24.5 ns
     - ``signoff/memmingen_et_1g1.toml``

The testbench runs ``axi_clk`` at twice the core period, so the 1.1 GHz grade
is timed and simulated with ``axi_clk`` at 1,818 ps. The AXI4-Lite interface is
then 10% faster than the 500 MHz of the requirements, with the same
handshake. The minimum reset lengths stay in cycles (16 ``clk``, 8
``axi_clk``), which is 14.5 ns for each reset in the faster grade. Only the
register-transfer behaviour is common to both grades. Their netlists and
layouts are separate builds.

Outlines
--------

The block comes in three outlines. Each is an L of height H = 109.62 um whose
notch, H wide and H/2 tall in the south-east, holds the converter's hard
macro. They differ only in the width W of the west arm, so the notch, the
pins that face the converter and the inner corner's place relative to them
are the same in all three.

.. list-table::
   :header-rows: 1

   * - outline
     - releases
     - west arm W
     - box
     - L area
     - utilization at the floorplan
   * - full L
     - 1.0, 1.1, 2.0
     - 109.62 um (H)
     - 219.24 x 109.62 um, 24,033.1 um\ :sup:`2`
     - 18,024.8 um\ :sup:`2`
     - 54%, the smallest H on a 0.54 um grid
   * - compact L
     - 3.0
     - 87.588 um
     - 197.208 x 109.62 um, 21,617.9 um\ :sup:`2`
     - 15,609.7 um\ :sup:`2`
     - 61.9%, the narrowest W on a 0.432 um grid counted from H
   * - dense L
     - 4.0
     - 78.948 um
     - 188.568 x 109.62 um, 20,670.8 um\ :sup:`2`
     - 14,662.5 um\ :sup:`2`
     - 65.9%, the narrowest W on a 0.432 um grid counted from H

Utilization counts standard cells, their scan growth and the SRAMs at the
floorplan over the L's area, W x H + H\ :sup:`2`/2. Each outline is held to
its own rule: the cells and macros fill its L to at most the utilization,
and the next smaller L on its grid would be filled beyond it. The compact
arm is 22.032 um narrower than H, which is 408 sites and 459 M4 and M5
tracks, so the notch's pins stand on the same tracks relative to the inner
corner. In the compact L the command pins keep their y on the notch's
east-facing edge, the sense pins and ``clk`` and ``rst_n`` keep their
distance from the inner corner, the I/Q and scan pins keep their y on the
west edge, and the AXI4-Lite pins keep their order on the north edge over a
stretch scaled to the box. The die area of the compact L is limited to
21,618.0 um\ :sup:`2`.

The dense arm is 8.64 um narrower than the compact one, which is 20 steps
of 0.432 um (160 sites, 180 M4 and M5 tracks), and 30.672 um narrower than H
(71 steps, 568 sites, 639 tracks), so the notch's pins again stand on the
same tracks relative to the inner corner. The box is 3,492 sites wide,
188.568 x 109.62 um = 20,670.8 um\ :sup:`2`, which is 4.4% under the compact
box and 14.0% under the full one. The L is 78.948 x 109.62 + 109.62\ :sup:`2`/2 =
14,662.5 um\ :sup:`2`. The cells, scan growth and SRAMs at the floorplan,
9,660.8 um\ :sup:`2` as in release 3.0, fill it to 65.89%, and the arm one step
narrower (78.516 um) to 66.10%, so the utilization target is 65.9%. The
pins keep their places in the dense L as they do in the compact L, and its
die area is limited to 20,671.0 um\ :sup:`2`.

Test
----

Every flop is a scan flop, and the chains never mix clocks. There are 16
chains (``scan_in[15:0]``, ``scan_out[15:0]``) stitched by location after
global placement. Chain 15 holds only the ``axi_clk`` flops (108), and chains
0 to 14 share the ``clk`` flops in equal parts (254 or 255 each). ``scan_en``
drives the clock gates' test enables. From release 1.1 that includes the
gates of the capture SRAMs, so every SRAM clock runs while the chains shift.
Shift runs at 100 MHz on both clocks. In the RTL the scan outputs are tied
low until the chains are stitched.

Floorplan
---------

See ``floorplan.rst``.
