Memmingen-ET interface
======================

This note specifies what is seen at the ports and registers of
``memmingen_et``, fully enough to verify the block from outside. The
arithmetic behind the data is in ``spec.rst``.

Ports
-----

Every data port is registered at the edge of the block. Inputs go straight
into a flop, and outputs come straight from one.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz (1.1 GHz in release 2.0)
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, active low
   * - ``iq_valid``
     - in
     - 1
     - clk
     - an I/Q sample is on ``iq_i`` and ``iq_q``
   * - ``iq_i``, ``iq_q``
     - in
     - 16
     - clk
     - I and Q, signed Q1.15
   * - ``cmd_valid``
     - out
     - 1
     - clk
     - a new supply command is on ``cmd_data`` (one cycle)
   * - ``cmd_data``
     - out
     - 16
     - clk
     - supply command, unsigned; holds its value between commands, 0 after
       the core reset
   * - ``sense_valid``
     - in
     - 1
     - clk
     - a supply-sense sample is on ``sense_data``
   * - ``sense_data``
     - in
     - 12
     - clk
     - supply sense, unsigned
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, 500 MHz (550 MHz in release 2.0), asynchronous to ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - axi_clk
     - AXI reset, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``, ``s_axi_awprot[2:0]``
     - in/out
     -
     - axi_clk
     - write address channel; ``awprot`` is not used
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in/out
     -
     - axi_clk
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out/in
     -
     - axi_clk
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``, ``s_axi_arprot[2:0]``
     - in/out
     -
     - axi_clk
     - read address channel; ``arprot`` is not used
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out/in
     -
     - axi_clk
     - read data channel
   * - ``irq``
     - out
     - 1
     - axi_clk
     - interrupt, level, high while any enabled status bit is set
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in/out
     - 16
     - clk, axi_clk
     - scan chains; chain 15 on ``axi_clk``, chains 0 to 14 on ``clk``

I/Q stream
----------

Within a burst the front end presents a sample every 2 or 3 cycles. A gap of
4 cycles or more ends the burst, and the next sample starts a new one. A
sample whose ``iq_valid`` comes in the cycle right after an accepted sample is
dropped, and ``IRQ_STATUS.SPACING_ERROR`` is set. Samples are not accepted
while ``CTRL.FWD_ENABLE`` is 0 or the core is in reset, and such a valid sets
no ``SPACING_ERROR``. Samples accepted before ``FWD_ENABLE`` is cleared still
give their commands.

Every accepted sample gives two commands in consecutive cycles. The first
(from the even interpolated sample) is on ``cmd_data`` 28 cycles after the
sample was on ``iq_i`` and ``iq_q`` with ``iq_valid`` high, that is 27 cycles
after it sat in the input register. The latency does not depend on the
spacing. At the end of a burst the last sample's commands still come out.

The shaping table has no reset value, so every ``TABLE`` word that the
envelope can address must be written before the forward path is enabled.

Sense stream
------------

``sense_valid`` and ``sense_data`` are registered at the port. A sample is
expected about every 4 cycles (245.76 MS/s). Its value is held in the sense
input register until the next one arrives. The sense stream only feeds the
capture. The sense input register has no reset value, so a capture must
start after the first sense sample. A sample presented under the core reset
is ignored, and the register keeps its value through the reset.

AXI4-Lite
---------

The bridge serves one access at a time. It raises ``awready`` and ``wready``
together, for one cycle, when both ``awvalid`` and ``wvalid`` are high, and
``arready`` when ``arvalid`` is high. The ready outputs come from flops, so
they rise in the ``axi_clk`` cycle after the valids are first seen, and the
valids must be held until then, as AXI requires. A register read takes
6 ``axi_clk`` cycles from the address handshake to ``rvalid`` in the
testbench, and a window access a few core cycles more. Latencies are counted
from the edge at which the address handshake completes to the first edge at
which the response valid is sampled high. A new access is
accepted only after the response of the previous one has been taken and the
handshake with the core has returned to idle (the acknowledge seen low).
A write waits until both ``awvalid`` and ``wvalid`` are high. When a read and
such a write are waiting in the same cycle, the write is served first, and a
read is served ahead of a write address whose data has not yet come.

Responses are OKAY (0) or SLVERR (2). SLVERR is given, and nothing is written,
for:

* an address outside the map below, or not a multiple of 4;
* a write with ``wstrb`` other than 4'b1111 (refused by the bridge without a
  request to the core);
* a write to a read-only register, or a read of ``COMMAND``;
* an access to a window while its resource is busy, as listed below;
* an access that arrives while the bridge sees the core in reset (through a
  synchronizer);
* every access after a watchdog expiry until the abandoned request has been
  acknowledged and released or the core has been reset.

Two more cases answer SLVERR although a write may still take effect:

* The watchdog ends an access whose request is still out 256 ``axi_clk``
  cycles after it was raised, so the response comes 257 cycles after the
  address handshake. The request stays up, and the core performs the write
  once it answers.
* A core reset ends an access in flight. A write that the core performed
  before the reset stays in a ``TABLE`` word, and every register goes back
  to its reset value.

Reads have no side effects. A read answered with SLVERR returns 0. A write
to ``COMMAND`` is answered OKAY even when a start in it is ignored.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D45_5401
     - block identity and version
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - [0] ``FWD_ENABLE``, [1] ``AUTO_SWAP``
   * - 0x0008
     - ``COMMAND``
     - WO
     -
     - write 1 to start: [0] ``CAPTURE_START``, [1] ``LMS_START``, [2] ``SWAP``
   * - 0x000C
     - ``STATUS``
     - RO
     - 0
     - [0] capture busy, [1] LMS busy, [2] swap pending, [3] forward pipeline
       holds a valid sample, from the cycle in which an accepted sample sits
       in the I/Q input register to the cycle in which its second command
       sits in the command output register
   * - 0x0010
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``CAPTURE_DONE``, [1] ``LMS_DONE``, [2] ``SWAP_DONE``,
       [3] ``SPACING_ERROR``
   * - 0x0014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x0018
     - ``SLEW_UP``
     - RW
     - 0xFFFF
     - [15:0] largest rise of the command per sample
   * - 0x001C
     - ``SLEW_DOWN``
     - RW
     - 0xFFFF
     - [15:0] largest fall of the command per sample
   * - 0x0020
     - ``LMS_DELAY``
     - RW
     - 0
     - [7:0] D, slots between the envelope and its sense
   * - 0x0024
     - ``LMS_GAIN``
     - RW
     - 0x0800
     - [15:0] G, sense gain, unsigned Q8.8
   * - 0x0028
     - ``LMS_MU_SHIFT``
     - RW
     - 12
     - [4:0] MU, the step size is 2^-MU
   * - 0x002C
     - ``CAPTURE_COUNT``
     - RO
     - 0
     - [12:0] slots taken by the last capture
   * - 0x0030
     - ``LMS_UPDATES``
     - RO
     - 0
     - [11:0] updates made by the last LMS pass
   * - 0x0034
     - ``LMS_FIRST_SENSE``
     - RO
     - 0
     - [16] n0 was found (16 or more sense samples), [15:0] n0 of the last
       pass, sign-extended, 0 while [16] is 0
   * - 0x0100 + 4 i
     - ``COEF_ACTIVE[i]``
     - RO
     - identity
     - active coefficient c(k,m), i = 4 (k-1) + m, sign-extended from 18 bits
   * - 0x0180 + 4 i
     - ``COEF_SHADOW[i]``
     - RW
     - identity
     - shadow coefficient c(k,m), i = 4 (k-1) + m, 32 bits
   * - 0x0400 to 0x07FC
     - ``TABLE[a]``
     - RW
     - not reset
     - shaping table word a = (address - 0x400) / 4: [15:0] value,
       [31:16] slope
   * - 0x8000 to 0x9FFC
     - ``CAPTURE_ENV``
     - RO
     - not reset
     - envelope lanes; address 0x8000 + 8 w holds slots 4w and 4w+1 (low
       half first), + 4 slots 4w+2 and 4w+3
   * - 0xA000 to 0xBFFC
     - ``CAPTURE_SENSE``
     - RO
     - not reset
     - sense lanes, laid out as the envelope lanes

Coefficient indices with m >= TAPS are not implemented and answer SLVERR, as
do indices 12 to 15 (0x0130 to 0x013C and 0x01B0 to 0x01BC). The identity
reads as 0x0001_0000 in ``COEF_ACTIVE[0]`` and 0x4000_0000 in
``COEF_SHADOW[0]``, with every other coefficient 0. Capture words beyond
``CAPTURE_COUNT`` keep earlier contents. ``CAPTURE_COUNT`` is cleared when a
capture starts and counts up while it runs. ``LMS_UPDATES`` and
``LMS_FIRST_SENSE`` are cleared when a pass starts, and ``LMS_FIRST_SENSE``
takes n0 once the pass has found it. Unused register bits read
as 0 and are ignored on writes.

The command bits act in the core cycle in which the write is performed. A
start is ignored while the capture or the LMS is busy, and when one write
sets both ``CAPTURE_START`` and ``LMS_START``, only the capture starts. A
second ``SWAP`` while one is pending changes nothing, and that includes a
``SWAP`` written in the cycle in which the pending swap is carried out. An
LMS pass started with ``CAPTURE_COUNT`` at 0 ends at once with no update.

``IRQ_STATUS`` bits are set by their events: the end of a capture, the end of
an LMS pass, a completed swap and a dropped I/Q sample. Writing 1 clears a
bit. An event in the same cycle as the clearing write leaves the bit set.
``IRQ_STATUS`` reads the bits whether they are enabled or not.

``irq`` follows (``IRQ_STATUS`` & ``IRQ_ENABLE``) through one ``clk`` flop and
three ``axi_clk`` flops, so it changes 2 to 3 ``axi_clk`` cycles after the
status, plus one ``clk`` cycle. After a write to ``IRQ_STATUS`` or
``IRQ_ENABLE`` that leaves no enabled bit set, ``irq`` is low at the latest
one ``axi_clk`` cycle after ``bvalid`` rises.

Shared resources
----------------

Where requests can meet on one address or resource, the outcome is fixed as
follows.

.. list-table::
   :header-rows: 1

   * - resource
     - requesters
     - outcome
   * - shaping SRAM
     - forward path, AXI ``TABLE``
     - AXI reads and writes are served only while ``CTRL.FWD_ENABLE`` is 0
       and the forward pipeline holds no valid sample (``STATUS[3]`` is 0).
       Otherwise SLVERR, and the table is unchanged.
   * - capture SRAMs
     - capture, LMS, AXI ``CAPTURE_*``
     - A capture and an LMS pass never run together (a start of either is
       ignored while the other is busy). AXI reads are served only while both
       are idle, otherwise SLVERR.
   * - shadow bank
     - LMS, AXI ``COEF_SHADOW``, swap
     - AXI reads and writes are served only while the LMS is idle, otherwise
       SLVERR. A swap in the same cycle as a shadow write copies the value
       from before the write.
   * - active bank
     - swap, forward path, AXI ``COEF_ACTIVE``
     - The swap waits until the forward pipeline holds no valid sample and
       the LMS is idle, so every command uses one set of coefficients. AXI
       reads are always served and return the bank as it is in that cycle.
   * - ``IRQ_STATUS``
     - events, AXI write
     - an event wins over a clearing write in the same cycle
   * - bridge
     - AXI read, AXI write
     - the write is served first
   * - handshake
     - bridge, watchdog, resets
     - see the table below

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - acknowledge arrives before the watchdog's 256th cycle
     - normal response with the core's data and status
   * - watchdog expires
     - SLVERR; request, address and data held; new accesses SLVERR at once
       until the acknowledge has been seen high and then low
   * - acknowledge stays high after the request has been dropped
     - the watchdog runs in that state too; after 256 cycles a waiting access
       gets SLVERR, and so does every new one until the acknowledge is low
   * - acknowledge arrives in the cycle the watchdog expires
     - the watchdog wins: SLVERR, and the late acknowledge then releases the
       held request
   * - core reset while a request is out
     - SLVERR once the bridge sees the core reset; the request is dropped;
       the timeout state is cleared
   * - core reset, new access
     - SLVERR at once, no request raised, until the bridge sees the core out
       of reset (up to 3 ``axi_clk`` cycles after the core's own reset
       synchronizer releases)
   * - AXI reset while a request is out
     - no response; the request drops; the core drops its acknowledge when
       it sees the request low; a write whose request the core had seen
       stays, even if the core performs it after the AXI reset began
   * - first access after the AXI reset
     - the request is raised once the acknowledge has been seen low

Resets
------

Each reset passes a two-flop synchronizer on its own clock. A domain enters
reset at the second rising edge of its clock at which the port is sampled
low and leaves it at the second edge at which the port is sampled high. The
minimum lengths, and what each reset clears inside, are in the
specification.

.. list-table::
   :header-rows: 1

   * - port
     - under the core reset (``rst_n``)
     - under the AXI reset (``axi_rst_n``)
   * - ``iq_valid``
     - ignored, no ``SPACING_ERROR``
     - not affected
   * - ``sense_valid``
     - ignored; the sense register keeps its value
     - not affected
   * - ``cmd_valid``, ``cmd_data``
     - 0 from the third ``clk`` edge after ``rst_n`` falls
     - not affected
   * - AXI ready outputs
     - accesses answered with SLVERR, as in the handshake table
     - low from the third ``axi_clk`` edge after ``axi_rst_n`` falls
   * - ``bvalid``, ``rvalid``
     - an access in flight ends with SLVERR
     - low from the same edge; an access in flight gets no response
   * - ``irq``
     - falls, because ``IRQ_STATUS`` is cleared
     - low from the same edge, then follows the status again

After the core reset, a ``sense_valid`` sampled at the third edge at which
``rst_n`` is high is the first that counts. I/Q samples are accepted again once
``CTRL.FWD_ENABLE`` has been written. After the AXI reset, an access whose
valids are up from the first cycle gets its ready at the fourth ``axi_clk``
edge after ``axi_rst_n`` rises, or at the third with SLVERR while the bridge
sees the core in reset.

Scan
----

With ``scan_en`` high every flop shifts from ``scan_in[i]`` to
``scan_out[i]`` on the clock of its chain, at up to 100 MHz. In the RTL the
chains are not yet stitched and ``scan_out`` is 0. In the routed layout of
run 006 chains 0 to 14 hold 254 or 255 ``clk`` flops and chain 15 the 108
``axi_clk`` flops. The flops have an inverting output only, so a chain passes
its pattern true or inverted, as the inverters of the stitched netlist
decide. The stitching step lists each chain's clock, length and end flops in
``build/flow/reports/scan_chains.txt``.

While ``scan_en`` is high the functional outputs are undefined, and the shift
may change the contents of the shaping table and of the capture SRAMs. After
a shift, both resets must be applied and every ``TABLE`` word written again,
and the capture words are undefined.
