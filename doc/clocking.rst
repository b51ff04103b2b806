Memmingen-ET clock trees
========================

The block has two clock trees, one for ``clk`` (1.0 ns) and one for
``axi_clk`` (2.0 ns), which are 0.909 ns and 1.818 ns in the 1.1 GHz grade.
Both are built after detailed placement from buffers alone, so every register sees the rising edge of its port. The ``clk`` pin
sits on the north edge at x = H, above the inner corner of the L. The
``axi_clk`` pin is with the AXI pins in the north-west corner, next to the
bridge that it clocks.

Tree
----

The tree builder takes these settings (``flow/config.mk``, ``CTS_ARGS``):

* LVT buffers only, BUFx12f at the root and BUFx12f, BUFx8 or BUFx4f below
  it, because the flops and clock buffers use LVT.
* A skew limit of 40 ps, which the builder splits between the tree itself
  and a reserve for legalization and routing.
* Wires are estimated with M5's resistance and capacitance, because the
  tree is routed on M4 and above. The platform's clock wire has 2.7 times
  M5's resistance. The tool prices the trunks by the layers that they will
  take anyway, so this setting reaches mainly the leaf nets.

The 80 clock gates of the RTL stay where synthesis put them. The builder
balances each gated branch against the free-running part of the tree, so a
gate's own input is clocked up to 130 ps ahead of the registers behind it.

.. list-table:: Trees of the routed design (run 003)
   :header-rows: 1

   * - clock
     - registers
     - buffers
     - levels
     - latency at SS (ps)
   * - ``clk``
     - 3,798
     - 251
     - 6 to 7
     - 217 mean
   * - ``axi_clk``
     - 108
     - 16
     - 4
     - 118 mean

``scan_en`` is no clock, but it reaches every flop's scan enable and every
clock gate's test enable, 3,986 pins. The repair after placement builds it
into a tree of 218 buffers and inverters in ten levels, and sign-off finds
no slew, load or fanout miss on it in either mode.

SRAM clocks
-----------

The tree builder would give the nine SRAMs a tree of their own and clock
them well ahead of the registers. Their clock pins are therefore taken off
the clock net before the tree is built (``flow/pre_cts.tcl``) and hung on
the register tree afterwards (``flow/post_cts.tcl``). Each SRAM gets a
BUFx4f of its own at its clock pin, fed from the leaf net of the nearest
register that no clock gate stops. If that leaf would clock the SRAM later
than the registers' mean arrival, less ``SRAM_CLOCK_LEAD``, the feed moves up
the tree one buffer at a time. The SRAMs must never hang behind a clock
gate, because a gate that closes would stop the memory. The one exception is
release 1.1, in which each capture SRAM hangs behind the gate of its own
enable, and that gate closes only in cycles in which the SRAM does nothing
(see Capture SRAM gates below).

``SRAM_CLOCK_LEAD`` is 0. Each SRAM then lands on a leaf net and is clocked
10 to 26 ps ahead of the mean register. A lead of 50 ps was tried first. It
moved the feeds up to the first level of the tree, loaded one net near the
root with eight long branches, and made every register 28 ps later while one
SRAM came 161 ps early. The smaller lead costs 93 more hold buffers at the tree
stage, which was the better price (run 003).

Tree report
-----------

The sign-off figures count one level of registers only. The flow's stage
report (``flow/report_route.tcl``) therefore gives, for each clock, the
insertion delay at SS over every sink, SRAM clock pins included, the spread
over the registers alone, each SRAM's lead on the mean register, and where
the tree first branches. The L's centroid lies at (5H/6, 7H/12), which is
(91.4, 63.9) um.

.. list-table:: Routed design of run 006, SS, flow's extraction
   :header-rows: 1

   * - clock
     - sinks
     - insertion delay (ps)
     - skew, all sinks / registers (ps)
     - first branch, distance from the centroid
   * - ``clk``
     - 3,823
     - 208.2 to 254.9
     - 46.6 / 32.1
     - (107.5, 42.4) um, 26.9 um
   * - ``axi_clk``
     - 108
     - 123.7 to 127.3
     - 3.7 / 3.7
     - (2.9, 93.4) um, beside the bridge

The ``clk`` root buffer stands at the pin on the north edge and drives one
trunk down to the first branch near the inner corner of the L, so the
branches start close to the centroid. The ``axi_clk`` tree clocks only the
bridge in the north-west corner and starts there.

Port budgets
------------

Every port budget counts from the mean clock arrival at the registers.
After the tree is built, ``flow/post_cts.tcl`` marks the tree as built and
reads the constraints again, so each input and output delay takes as its
reference the register closest to the mean at every corner. Timing repair
runs only after that. The saved constraints of every later stage keep those
reference registers.

The registers at the data ports must lie within 30 ps of the mean arrival of
their clock at every corner. The routed design of run 006 keeps them within
9.9 ps.

Hold
----

Timing repair after the tree and after global routing keeps 10 ps of hold
slack in hand (``HOLD_SLACK_MARGIN``). The ECO stage then asks 10 ps of hold
on the extracted wires (``ECO_HOLD_MARGIN``), because flat timing at the chip
level reads hold inside a block 4 to 6 ps worse than the block alone. Every
SRAM input needs 50 ps of hold at every corner, since the SRAMs' views are
typical only. A margin of 15 ps in the repairs was tried and costs
400 buffers and 7 ps of setup for 1.4 ps of hold, so the ECO takes that
step instead (run 003).

Results
-------

Sign-off figures of the routed design, with extracted parasitics (run 006
for release 1.0). Paths through an SRAM rest on its typical view with a
derate and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 (run 009)
   * - mean latency of ``clk`` at the port registers, SS / FF
     - 216 ps / 128 ps
     - 216 ps / 128 ps
   * - skew of ``clk`` registers
     - 30.3 ps
     - 33.3 ps
   * - largest distance of a port register from the mean
     - 9.9 ps
     - 10.4 ps
   * - largest clock slew at a register (TT)
     - 32 ps
     - 32 ps
   * - setup slack, functional mode, SS
     - 21.8 ps
     - 21.7 ps
   * - hold slack, both modes, FF
     - 12.8 ps
     - 12.8 ps

Capture SRAM gates
------------------

Release 1.1 (ECO 1) edits the routed database of release 1.0
(``flow/eco1.tcl``). The BUFx4f at each capture SRAM's clock pin is replaced
by an ICGx4 of similar drive on the same nets: the leaf net of the register
tree feeds CLK, and GCLK drives the SRAM's clock pin. ENA takes the net that
drives the SRAM's ``ce_in``. SE taps the nearest branch of the ``scan_en``
tree that carries ``scan_en`` uninverted. Nothing in the tree above the leaf
nets changes, and only the nets that the edit touches are routed again.

The gate is 21 sites wide against the buffer's 8, and no start cell may
move. It is therefore placed over the buffer where the row has room,
and otherwise in the nearest gap of fill or decap within 8 um of the SRAM's
clock pin (``ECO1_GATE_RADIUS_UM``). Six of the eight went over their
buffers. The gates of ``u_env_ram[0]`` and ``u_sense_ram[3]`` went into gaps
5.53 um and 6.61 um from the clock pin. For those two the nearest
``scan_en`` pin lay within 1 um, and for the other six it lay 41 to 45 um
away. The ECO stage finds no slew, load or fanout miss.

With the gate's delay and the rerouted leaf nets, each capture SRAM is now
clocked 5 to 9 ps closer to the mean register. The flow's report
(``flow/report_route.tcl``, SS, flow's extraction) gives these leads, with
the mean register arrival at 233.7 ps in release 1.0 and 234.3 ps in
release 1.1:

.. list-table:: SRAM clock lead on the mean register, SS (ps)
   :header-rows: 1

   * - SRAM
     - release 1.0
     - release 1.1 (run 009)
   * - ``u_capture.u_env_ram[0]``
     - 25.5
     - 20.5
   * - ``u_capture.u_env_ram[1]``
     - 10.2
     - 0.9
   * - ``u_capture.u_env_ram[2]``
     - 10.7
     - 1.9
   * - ``u_capture.u_env_ram[3]``
     - 14.5
     - 7.7
   * - ``u_capture.u_sense_ram[0]``
     - 14.9
     - 8.5
   * - ``u_capture.u_sense_ram[1]``
     - 17.5
     - 11.8
   * - ``u_capture.u_sense_ram[2]``
     - 22.4
     - 16.8
   * - ``u_capture.u_sense_ram[3]``
     - 23.5
     - 17.1
   * - ``u_shaping.u_table`` (ungated, leaf net rerouted)
     - 14.2
     - 10.1

At FF the ECO stage's extraction gives ``u_env_ram[1]`` and ``u_env_ram[2]``
leads of -4.4 ps and -3.7 ps, so these two are clocked slightly after the
mean register. A later SRAM clock costs hold at the SRAM's inputs, so every
SRAM input was timed again on the sign-off's parasitics (``make paths``):

.. list-table:: Worst hold into an SRAM input (``u_capture.u_sense_ram[1]``, ``wd_in[28]``, in release 1.1)
   :header-rows: 1

   * - corner
     - release 1.0
     - release 1.1 (run 009)
   * - FF
     - 17.4 ps
     - 14.5 ps
   * - SS
     - 80.3 ps
     - 76.3 ps

The slack is counted beyond the 50 ps of hold that every SRAM input needs,
and stays above the 10 ps margin of the ECO stage, so no hold buffer was
added. The gates' enables come from registers in ``et_capture`` and have
nearly a whole cycle. The ECO stage finds 573.1 ps of setup at SS and
123.6 ps of hold at FF on them.

The 1.1 GHz grade
-----------------

Release 2.0 runs the same design at 909 ps. It is a new layout in the same
outline, so its tree is built afresh, and its functional constraints are
``constraints/func_1g1.sdc`` in place of ``constraints/func.sdc``. The two
files differ only where a bound follows a period:

.. list-table::
   :header-rows: 1

   * - constraint
     - release 1.1
     - 1.1 GHz grade
   * - ``clk`` period
     - 1,000 ps
     - 909 ps
   * - ``axi_clk`` period
     - 2,000 ps
     - 1,818 ps
   * - ``rst_n`` to its synchronizer, maximum delay
     - 1,000 ps
     - 909 ps
   * - ``axi_rst_n`` to its synchronizer, maximum delay
     - 2,000 ps
     - 1,818 ps
   * - crossings into ``axi_clk`` / into ``clk``, maximum delay
     - 2,000 / 1,000 ps
     - 1,818 / 909 ps

Each of these bounds is one period of the capturing clock, for the reasons
given in Port budgets and in the constraints themselves. Uncertainty, the
derates, the port budgets, which are absolute times, and the scan ports'
tester budgets (400 ps and 800 ps, 44% of the grade's cycles) are the
release's. The shift mode keeps ``constraints/shift.sdc``.

``axi_clk`` is tightened as well because the testbench runs it at twice the
core period, so the grade's simulations run it at 1,818 ps, and the power
analysis accepts no clock faster than its constraint. The AXI paths had
+499.9 ps at 2,000 ps in release 1.1. In the grade they have +332.0 ps at
1,818 ps (run 010).

Capture SRAM gates in the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the grade the capture SRAMs' clock gates come from synthesis, so only
the shaping table's clock pin is lifted off the tree
(``SRAM_CLOCK_LIFTED = fakeram7_256x32``) and hung on its own buffer as in
release 1.0. Placement puts each capture gate within 3.5 um of its SRAM's
clock pin, and the tree builder takes the gate's CLK as a sink of the
register tree. It gives the gates leaf nets of three to five pins, each
shared by two gates or with a few registers, whose buffers stand 5 to 44 um
away (``u_sense_ram[3]``'s is the farthest), as a query of the routed
database shows. The tree builder also adds one buffer between the gate and
the SRAM, which ``post_cts.tcl`` removes, and the gate becomes an ICGx4
(``SRAM_CLOCK_GATE``), the cell of ECO 1, so that it drives the SRAM's pin
itself. An ICGx1 from synthesis left there clocked the SRAMs 90 ps late
(``runs/grade-gate-drive.rst``).

The flow's report at SS gives these leads on the mean register arrival of
232.9 ps:

.. list-table:: SRAM clock lead on the mean register, SS (ps), 1.1 GHz grade
   :header-rows: 1

   * - SRAM
     - lead
   * - ``u_capture.u_env_ram[0]`` to ``[3]``
     - -3.8, -0.5, -0.3, +1.1
   * - ``u_capture.u_sense_ram[0]`` to ``[3]``
     - +1.1, +0.6, +4.1, +2.0
   * - ``u_shaping.u_table`` (ungated, own buffer)
     - -0.3

Every SRAM input keeps its 50 ps of hold with the release's margin of
10 ps. ``make paths`` on the grade's sign-off parasitics gives at least
+19.2 ps at FF (``u_capture.u_sense_ram[1]``, ``addr_in[4]``) and +82.8 ps
at SS.

The compact derivative
~~~~~~~~~~~~~~~~~~~~~~

The compact derivative (release 3.0) has release 1.1's clocks and
constraints, ``constraints/func.sdc`` and ``constraints/shift.sdc``, and
the grade's clock tree settings: only the shaping table's pin is lifted,
and each capture gate is an ICGx4 that drives its SRAM. The clock pin stands
above the inner corner at x = 87.588 um, over ``u_env_ram[3]``, and the
tree's root buffer sits at (76.9, 50.5) um, 15.6 um from the L's centroid.
The flow's report at SS gives SRAM leads of -5.5 to +6.5 ps on the mean
register arrival of 230.2 ps, and ``make paths`` gives every SRAM input at
least +19.5 ps of hold at FF (``u_capture.u_sense_ram[2]``, ``wd_in[32]``)
and +89.7 ps at SS. The sign-off's ``clk`` skew is 18.7 ps, against 33.3 ps
in release 1.1.

The dense derivative
~~~~~~~~~~~~~~~~~~~~

The dense derivative (release 4.0) has release 3.0's clocks, constraints
and clock tree settings. The clock pin stands above the inner corner at
x = 78.948 um. In run 013 (``runs/013-release-4.0.rst``) the tree's root
buffer sits at (71.7, 60.8) um, 8.3 um from the L's centroid, and the
flow's report at SS gives SRAM leads of -6.3 to +6.8 ps on the mean
register arrival. The worst hold at an SRAM input is +17.2 ps at FF
(``u_sense_ram[1]``, ``make paths``), and the sign-off reads 18.6 ps of
skew on ``clk``.

Its ECO stage times and repairs the routed design on OpenROAD's extraction
of its own routed DEF (``ECO_EXTRACTION = openroad``, ``flow/eco.tcl``),
which is how the hand-off views and the sign-off read it. The flow's own
extraction reads setup 4 to 8 ps worse than that and hold up to 1.8 ps
better. The default (``flow``) keeps the flow's extraction, so releases 1.0
to 3.0 rebuild as they were.

In functional mode the constraints hold ``scan_en`` at 0 by case analysis.
The timer gives a net held constant no slew, so repair never saw the scan
enable's tree, while the sign-off still holds its slew to 320 ps, and the
first full runs of the dense layout broke that limit. The dense settings
name ``scan_en`` in ``ECO_CASE_LIFTED_PORTS``, and the ECO stage frees it
while slew, load and fanout are counted and repaired, then holds it at 0
again for timing.
