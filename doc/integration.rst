Integration notes
=================

Memmingen-ET is delivered as a hard macro, placed four times on the chip, once
per transmit chain. Each copy holds the envelope converter's hard macro in the
notch of its L. Figures below come from the release run of release 1.0
(``runs/008-release-1.0.rst``), which rebuilt the layout of run 007, unless a
line names another run.

Release 1.1 (ECO 1) gates the clocks of the eight capture SRAMs by a scripted
edit of the routed database of release 1.0. Its figures come from the ECO's
sign-off, run 009 (``runs/009-eco1-release-1.1.rst``), and are given beside
those of release 1.0 where they differ.

Release 2.0 is the 1.1 GHz grade of release 1.1. The same RTL is built
afresh at 909 ps in the same L, pins, SRAM placement and supply grid, with the
same abstract. Its figures come from its sign-off, run 010
(``runs/010-release-2.0.rst``).

Release 3.0 is the compact derivative of release 1.1: the same RTL at
1.0 GHz, built afresh in an L whose west arm is 87.588 um wide in place of
109.62 um, with the same notch and the same pins facing the converter. Its
figures come from its sign-off, run 011 (``runs/011-release-3.0.rst``).

Release 4.0 is the dense derivative, release 3.0's design built afresh in an
L whose west arm is 78.948 um wide, with the same notch and the same pins
facing the converter. Its figures come from its sign-off, run 013
(``runs/013-release-4.0.rst``).

Choosing a grade
----------------

Both grades have the same function, ports, registers and latency in cycles,
and fit the same slot.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (1.0 GHz)
     - release 2.0 (1.1 GHz)
   * - ``clk`` / ``axi_clk`` period
     - 1,000 / 2,000 ps
     - 909 / 1,818 ps
   * - latency, I/Q input register to command output register
     - 27 cycles, 27.0 ns
     - 27 cycles, 24.5 ns
   * - abstract (``memmingen_et.lef``)
     - same file
     - same file
   * - power on the workload (estimate)
     - 28.7 mW
     - 29.6 mW
   * - current on each rail at 0.7 V
     - about 41 mA
     - about 42 mA
   * - static IR drop, VDD / VSS
     - 7.46 / 7.25 mV
     - 7.85 / 7.62 mV
   * - setup at SS / hold at FF, sign-off
     - +21.7 / +12.8 ps
     - +19.7 / +11.6 ps

A chip that runs the transmit chain's core clock at 1.0 GHz takes either
grade. One that runs it faster, up to 1.1 GHz, or wants headroom over the
983.04 MS/s command rate, takes release 2.0, and must then also run
``axi_clk`` no faster than 550 MHz. Release 2.0 was timed and simulated with
``axi_clk`` at 1,818 ps, because the testbench ties it to twice the core
period. At 500 MHz it has more margin still. The slew limiter's loop allows
about 1.25 GHz in the grade (run 010), and the rest of the block is set by
logic depth at +19.7 ps.

Both grades' SRAM views are typical only, and their power, drop and every
path through an SRAM are estimates.

Choosing a slot
---------------

The block comes in three slots: the full L (releases 1.0, 1.1 and 2.0), the
compact L (release 3.0) and the dense L (release 4.0). All three have
H = 109.62 um and the same notch, 109.62 x 54.81 um, and the same
converter-facing pins relative to it. They differ in the west arm and so in
the box.

.. list-table::
   :header-rows: 1

   * - figure
     - full L (release 1.1)
     - compact L (release 3.0)
     - dense L (release 4.0)
   * - box (abstract SIZE)
     - 219.24 x 109.62 um, 24,033.1 um\ :sup:`2`
     - 197.208 x 109.62 um, 21,617.9 um\ :sup:`2`
     - 188.568 x 109.62 um, 20,670.8 um\ :sup:`2`
   * - L (OVERLAP area)
     - 18,024.8 um\ :sup:`2`
     - 15,609.7 um\ :sup:`2`
     - 14,662.5 um\ :sup:`2`
   * - inner corner of the L
     - x = 109.62 um
     - x = 87.588 um
     - x = 78.948 um
   * - ``clk`` / ``axi_clk`` period
     - 1,000 / 2,000 ps
     - 1,000 / 2,000 ps
     - 1,000 / 2,000 ps
   * - power on the workload (estimate)
     - 28.7 mW
     - 28.5 mW
     - 28.5 mW
   * - static IR drop, VDD / VSS
     - 7.46 / 7.25 mV
     - 11.06 / 7.06 mV
     - 8.15 / 7.29 mV
   * - setup at SS / hold at FF, sign-off
     - +21.7 / +12.8 ps
     - +42.4 / +12.6 ps
     - +32.5 / +12.4 ps
   * - M9 supply straps per rail
     - 10
     - 9
     - 8

What the slots keep in common is what the chip wires to the block. In every
slot the command pins stand at the same y on the notch's east-facing edge,
and the sense pins and ``clk`` and ``rst_n`` at the same distance from the
inner corner. The I/Q and scan pins keep their y on the west edge, and the
AXI4-Lite pins keep their order on the north edge, on a stretch scaled to
the box (0.9 times as long in the compact L, 0.86 times in the dense L). The
converter, its nets and the notch's pins are placed as for the full L
relative to the inner corner, so a chip floorplan moves the converter and the
block's east edge together to the west, by 22.032 um for release 3.0 and by
30.672 um for release 4.0. Each derivative has its own abstract, Liberty,
netlist, SPEF and constraints.

A chip chooses by slot width, frequency grade and timing margin.

- The width that the chip can give each copy comes first. Four copies take
  boxes of 96,132.4, 86,471.6 or 82,683.2 um\ :sup:`2` in all. A chip that
  can give each copy only the compact box takes release 3.0, and one that
  can give only the dense box takes release 4.0.
- Only the full L has the 1.1 GHz grade (release 2.0). Both derivatives run
  at 1.0 GHz.
- At 1.0 GHz release 3.0 closes with +42.4 ps of setup and release 4.0 with
  +32.5 ps, against release 1.1's +21.7 ps. Release 4.0's loops allow 1.175
  and 1.163 GHz (run 013).

The chip-level trials of the placement and power sections below were
repeated on release 3.0's abstract, and on release 1.1's beside it, with
``make chip-trial`` (``runs/compact-chip-trial.rst``). The compact L behaves
as the full L. With an N instance above an FS instance 1.08, 3.24 or
5.40 um apart, placement passed, the router connected all 60 command and
sense nets to stand-in converters with no violation, and the Pad straps fed
all 36 M9 straps (40 in the full L) with both rails connected. With either
origin one row (0.27 um) off the track grid the router found no access point
on the 17 M4 pins of that block. With no row cut-back the router's check
found 2,441 shorts in that trial chip, in both releases, and none with 0.5,
1 or 2 um.

``make chip-trial CHIP_TRIAL_VIEWS=dense`` runs the same eight trials on
release 4.0's abstract from ``build/dense/flow/handoff/``. All eight came
out as expected (``runs/dense-chip-trial.rst``).

Views
-----

``make handoff`` builds every view from a clean checkout into
``build/flow/handoff/``, and ``make handoff-check`` loads them as the chip
would. None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout, merged with the standard cells
     - ``memmingen_et.gds``
   * - abstract
     - ``memmingen_et.lef``
   * - technology addition for the abstract
     - ``overlap_layer.lef``
   * - timing of the functional mode, SS and FF
     - ``memmingen_et_slow.lib``, ``memmingen_et_fast.lib``
   * - netlist after the ECO stage
     - ``memmingen_et.v``
   * - parasitics, one per corner
     - ``memmingen_et_slow.spef``, ``memmingen_et_fast.spef``
   * - constraints, one per mode
     - ``memmingen_et_func.sdc``, ``memmingen_et_shift.sdc``

Each timing view is written in a session with only its own corner loaded,
from constraints without the driving-cell lines. With several corners loaded
the fast view would carry the slow clock-to-output and hide hold misses at
the chip level. The SPEF is OpenROAD's extraction of the final DEF, the one
the sign-off times (below). The kit has one set of extraction rules, so both
SPEF files hold the same extraction and serve every corner. The constraints name only
ports, cells and pins of the netlist, and source no file.

The views of release 1.1 are written from the ECO database by
``make eco1-handoff`` into ``build/eco1/flow/handoff/``, and
``make eco1-handoff-check`` loads them. The netlist, GDS, SPEF and Liberty
views change with the clock gates. The LEF and ``overlap_layer.lef`` are
the same files as in release 1.0. The constraints set the same clocks,
delays and exceptions, and only the register that each port delay takes as
its reference is picked again as the one nearest the mean arrival
(``u_basis.x_square_q[7]`` for ``clk`` and ``u_axi_bridge.s_axi_rdata[9]``
for ``axi_clk``). The sign-off's [frozen] check finds the ports, pins,
outline and supply straps unchanged and no cell of the release moved, so a
chip floorplan built on release 1.0 takes release 1.1 as it is.

The views of release 2.0 come from ``make grade-handoff`` into
``build/grade/flow/handoff/``, and ``make signoff-2.0`` loads them. Its
abstract is the same file as release 1.1's, byte for byte, since the outline,
pins, SRAM placement and supply grid are the same. The sign-off's [frozen]
check finds the ports, pins, pin order and outline of release 1.1 unchanged.
The netlist, GDS, SPEF, Liberty and constraints are the grade's own, and the
functional constraints time ``clk`` at 909 ps and ``axi_clk`` at 1,818 ps.

The views of release 3.0 come from ``make compact-handoff`` into
``build/compact/flow/handoff/``, and ``make signoff-3.0`` loads them. Its
abstract is its own: SIZE 197.208 by 109.62, the L drawn on the OVERLAP layer
from x = 0 to 87.588 um and over the notch from y = 54.81 um, and the same
pin channels as release 1.1's. Its timing views were written one corner to a
session, as the others. The sign-off's [frozen] check finds release 1.1's
ports and their order along each edge unchanged.

The views of release 4.0 come from ``make dense-handoff`` into
``build/dense/flow/handoff/``, and ``make signoff-4.0`` loads them. Its
abstract is its own: SIZE 188.568 by 109.62, the L drawn on the OVERLAP layer
from x = 0 to 78.948 um and over the notch from y = 54.81 um, and the same
pin channels as release 1.1's. Its timing views are written one corner to a
session, and its SPEF is the hand-off extraction of its final DEF. The
sign-off's [frozen] check holds it to release 3.0's ports and their order
along each edge.

The SRAMs are the kit's abstracts: their LEF carries pins and obstructions on
M1 to M4, their Liberty is a typical view (0.7 V, 25 C) used at every corner,
and the GDS holds them as empty cells. Every figure that passes through an
SRAM is an estimate.

Placement
---------

The block is an L of H = 109.62 um: a bounding box of 219.24 x 109.62 um
without its south-east quarter (x 109.62 to 219.24 um, y 0 to 54.81 um),
where the converter sits. The abstract's SIZE is the box. Its obstructions
cover the L on every layer the block uses, and the L is drawn again on the
OVERLAP layer, so that the chip's placer takes the L, not the box, as the
block's footprint. The kit's technology LEF has no OVERLAP layer, so
``overlap_layer.lef`` must be read right after it, as technology (``read_lef
-tech`` where the tool takes a second technology file, or merged into a
copy of the technology LEF where it does not). Without it the OVERLAP
obstruction is dropped with a warning and the box counts as occupied.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
   * - ``iq_*``
     - west, lower half
     - M4
   * - ``scan_*``
     - west, upper half
     - M4
   * - ``s_axi_*``, ``irq``, ``axi_clk``, ``axi_rst_n``
     - north, west part
     - M5
   * - ``clk``, ``rst_n``
     - north, above the inner corner of the L
     - M5
   * - ``cmd_*``
     - notch edge at x = 109.62 um, facing east into the notch
     - M4
   * - ``sense_*``
     - notch edge at y = 54.81 um, facing south into the notch
     - M5

The notch pins stand 0.1 um back from the notch edges. Each signal pin has a
channel through the obstruction on its own layer out to the edge, so the
chip's router reaches it from outside. In a trial chip floorplan the router
reached the notch pins with no violation. OpenROAD's global router needed
congestion allowed under the command pins, after which its detailed router
left none.

Two orientations keep the I/Q pins on the west side and the command and sense
pins facing the converter: N as drawn, and FS (mirrored about the x axis,
``SYMMETRY X`` in the abstract), which moves the notch to the north-east and
turns the sense edge to face north. The M9 straps keep their x positions in
both. Orientations that mirror about the y axis or rotate put the I/Q pins
east, north or south and are not used. The block's M4 pins must stay on the
chip's M4 track grid: the origin's y is a multiple of 2.16 um for N, and
1.62 um plus a multiple of 2.16 um for FS (x was tried at 10.8 um only).
Placed off that grid, the router found no access point on any M4 pin.

The converter may sit anywhere inside the notch, and the command and sense
nets run straight from its pins to the notch edges. No standard cell of the
chip goes into the notch: the legalizer takes the notch as part of the block,
and the chip's rails do not reach it. The chip cuts its rows back at least
0.5 um from every edge of the L, outer and notch edges alike, and keeps its
grid's macro halo at 0 on the open sides of the notch. With no halo the first
row's M1 and M2 rails lie on or against the block's obstruction, and the
router's check found 1,328 shorts in a first trial floorplan, whose scripts
were not kept, and 2,441 in the trial chip of ``make chip-trial`` (run 012).
With 0.5, 1 and 2 um it found none in either, with cells legalized 0.54, 1.03
and 2.05 um from the edges.

The four instances stand in a column, each with its converter in its own
notch. An FS instance placed below an N one puts the two notches face to face
across a 109.62 x 109.62 um opening that holds both converters, and keeps the
AXI4-Lite pins and the clocks of both on the outer edges of the pair. The two
then stand 1.08 um plus a multiple of 2.16 um apart, for the track grid. In a
trial with them 3.24 um apart, placement passed, all 30 command and sense
nets of each block routed with no violation, every M9 strap of both received
V9 arrays from the chip's Pad straps, and both rails were fully connected.

Power
-----

The supply pins are the block's M9 straps, ten for each rail, 1.6 um wide at
a pitch of 21.6 um, running north and south over the whole height of the L
where they lie (the five straps of each rail over the east half stop at the
notch). Signals use M1 to M7, and M8 and M9 carry only the block's mesh.

The sign-off's power on the workload run, at the typical corner, is an
estimate, since the SRAMs have typical views only. To what their views give
it adds the specification's 2 mW for each capture SRAM and 3 mW for the
shaping table, in both releases.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 (run 009)
     - release 2.0 (run 010)
   * - power on the workload
     - 50.3 mW
     - 28.7 mW
     - 29.6 mW
   * - of which SRAMs
     - 44.4 mW
     - 22.9 mW
     - 23.1 mW
   * - of which clock network
     - 1.34 mW
     - 1.24 mW
     - 1.45 mW
   * - of which leakage
     - 1.21 mW
     - 1.21 mW
     - 1.21 mW
   * - current on each rail at 0.7 V
     - about 72 mA
     - about 41 mA
     - about 42 mA
   * - static IR drop, VDD / VSS
     - 7.48 / 7.28 mV
     - 7.46 / 7.25 mV
     - 7.85 / 7.62 mV

Release 2.0's power is taken at 909 ps on the same workload run, at about
1,081 MS/s of commands (``spec.rst``, Power).

The SRAMs' views charge the energy of every clock edge whether the SRAM is
enabled or not, so the eight capture SRAMs took 21.5 mW in release 1.0 while
the workload left them idle. In release 1.1 a capture SRAM is clocked only
during a capture, an LMS pass or an AXI window read, and its view gives only
its leakage (0.13 mW) otherwise. The workload clocks none of them. In the
testbench's training run some capture SRAM is clocked in 6.6% of the core
cycles and each one in 0.8 to 1.2%, so most of the 21.5 mW is saved while
training too.

The drop is 1.07% of the supply in both releases, with every M9 strap fed
along its whole length. It hardly moves, because the analysis still charges
each capture SRAM its 2 mW whatever its clock does, and the worst drop lies
at the shaping table. The chip must feed every strap along its length, and
not from a few points at the block's edge.

The abstract leaves the Pad layer open over the L, since the block draws
nothing there, and obstructs M1 to M9. The chip feeds the straps from its own
Pad straps running east and west over the block, with a V9 array at every
crossing of a strap of its own rail. In a trial chip floorplan with two
instances, Pad straps 1.6 um wide with one VDD and one VSS strap every
21.6 um (and every 10.8 um) gave V9 arrays on all 40 straps, no unconnected
supply pin and no violation in the router's check. The V9 arrays must lie
wholly inside the strap, with a cut pitch of at least 0.089 um, since the
kit's default of 0.078 um leaves the cuts closer than the V9 spacing rule.
The chip draws no M9 of its own over the L.

The chip's grid adds its own drop to the block's, and the two together must
stay within the 3% budget of the transmit chain.

Clocks and resets
-----------------

``clk`` (1.0 GHz) and ``axi_clk`` (500 MHz) are asynchronous. No timing
relation between them is needed at the chip level. Each enters at one pin and
drives the block's own tree.

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival at the registers, SS / TT / FF
     - registers
   * - ``clk``
     - 215.7 / 159.3 / 127.8 ps
     - 3,814 flops and the 9 SRAMs
   * - ``axi_clk``
     - 115.3 / 83.8 / 65.9 ps
     - 108 flops

The sign-off run finds a clock skew of 30.3 ps and the port registers within
9.9 ps of their clock's mean arrival. In release 1.1 the skew is 33.3 ps,
the port registers lie within 10.4 ps, and the mean arrival of ``clk`` is
216.1 / 159.7 / 128.1 ps, while that of ``axi_clk`` stays within 0.1 ps.
Release 2.0 has its own tree: a skew of 15.5 ps, port registers within
7.1 ps, and mean arrivals of 214.4 / 158.7 / 127.5 ps for ``clk`` and
116.7 / 84.5 / 66.2 ps for ``axi_clk``. The port budgets count from that mean arrival, so the chip's tree must deliver
its own launching and capturing edges at the converter and the front end
balanced against it.

``rst_n`` and ``axi_rst_n`` are active low and may be asserted asynchronously.
They must stay low for at least 16 ``clk`` cycles and 8 ``axi_clk`` cycles
(16 ns each in release 1.1, 14.5 ns each in release 2.0), with both clocks running, and are released synchronously inside the block by
two-flop synchronizers. Either reset may be released first, and either may be
asserted alone. The bridge answers every access with SLVERR while the core is
in reset, and its first request out of reset waits for the core's
acknowledge to be low.

Scan
----

Every flop is a scan flop. With ``scan_en`` high each chain shifts from
``scan_in[i]`` to ``scan_out[i]`` on its own clock. The flops have an
inverting output only, so a chain of odd length delivers its pattern
inverted.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - pattern at ``scan_out``
   * - 0 to 2, 4 to 6, 8 to 10, 12, 13
     - ``clk``
     - 254
     - true
   * - 3, 7, 11, 14
     - ``clk``
     - 255
     - inverted
   * - 15
     - ``axi_clk``
     - 108
     - true

The shift mode (``memmingen_et_shift.sdc``) runs both clocks at 100 MHz with
``scan_en`` held at 1. The tester may drive inputs up to 4 ns after a shift
edge and must strobe outputs no later than 4 ns before the next one. The
functional ports stand still while shifting and are timed the same way, and
the resets stay asynchronous. In functional mode ``scan_en`` must be held at 0.

Timing as the chip sees it
--------------------------

``make handoff-check`` loads the netlist, the hand-off SPEF and each mode's
constraints in fresh sessions, one corner at a time, as a chip's timing run
of the block alone would. It finds no unmatched object, no unannotated net
and no endpoint left unconstrained beyond the block's own constraints. It
then compares the worst setup and hold of each mode and corner with the
sign-off's figures for the same final DEF, and fails where the views time
more than 1 ps better.

The views' SPEF is OpenROAD's extraction of the final DEF from the kit's
rules, with the platform's via resistances, and equals the sign-off's SPEF
in every release. Until run 012 the views carried the flow's own extraction,
which reads about 9% more capacitance, so they timed setup up to 7.7 ps
worse than the sign-off and some hold figures up to 1.5 ps better. The table
gives the views' worst slack with the flow's extraction (before) and with
the hand-off extraction (after), beside the sign-off's, in ps (run 012).

.. list-table::
   :header-rows: 1

   * - release
     - mode
     - corner
     - setup, before
     - setup, after
     - setup, sign-off
     - hold, before
     - hold, after
     - hold, sign-off
   * - 1.0
     - func
     - SS
     - +16.27
     - +21.51
     - +21.75
     - +36.53
     - +36.89
     - +36.83
   * - 1.0
     - func
     - FF
     - +412.72
     - +412.23
     - +412.06
     - +12.95
     - +12.80
     - +12.80
   * - 1.0
     - shift
     - SS
     - +5,595.20
     - +5,599.32
     - +5,599.88
     - +36.53
     - +36.89
     - +36.83
   * - 1.0
     - shift
     - FF
     - +5,759.94
     - +5,761.69
     - +5,762.05
     - +12.95
     - +12.80
     - +12.80
   * - 1.1
     - func
     - SS
     - +16.26
     - +21.51
     - +21.75
     - +37.54
     - +37.66
     - +37.66
   * - 1.1
     - func
     - FF
     - +411.47
     - +411.83
     - +412.04
     - +12.95
     - +12.80
     - +12.80
   * - 1.1
     - shift
     - SS
     - +5,595.26
     - +5,599.39
     - +5,599.92
     - +37.54
     - +37.66
     - +37.66
   * - 1.1
     - shift
     - FF
     - +5,759.96
     - +5,761.72
     - +5,762.08
     - +12.95
     - +12.80
     - +12.80
   * - 2.0
     - func
     - SS
     - +13.82
     - +18.43
     - +19.71
     - +36.03
     - +36.47
     - +36.49
   * - 2.0
     - func
     - FF
     - +323.83
     - +325.76
     - +327.55
     - +13.10
     - +11.46
     - +11.58
   * - 2.0
     - shift
     - SS
     - +5,607.36
     - +5,611.55
     - +5,614.00
     - +36.03
     - +36.47
     - +36.49
   * - 2.0
     - shift
     - FF
     - +5,774.32
     - +5,776.33
     - +5,776.26
     - +13.10
     - +11.46
     - +11.58
   * - 3.0
     - func
     - SS
     - +34.71
     - +42.02
     - +42.39
     - +36.40
     - +35.35
     - +35.37
   * - 3.0
     - func
     - FF
     - +416.19
     - +417.17
     - +416.44
     - +13.62
     - +12.46
     - +12.60
   * - 3.0
     - shift
     - SS
     - +5,573.38
     - +5,578.27
     - +5,579.04
     - +36.40
     - +35.35
     - +35.37
   * - 3.0
     - shift
     - FF
     - +5,748.32
     - +5,750.38
     - +5,750.62
     - +13.62
     - +12.46
     - +12.60

Every figure now lies within 1 ps of the sign-off's or below it. Three
differences of more than 1 ps remain, all in release 2.0 and all
pessimistic:

- func setup at SS (-1.3 ps) and at FF (-1.8 ps). Timed with OpenSTA, the
  same views give the sign-off's setup at SS exactly, so the difference lies
  in the delay calculation of the timer that runs the check. A chip's own
  timer may read the views either way by about that much.
- shift setup at SS (-2.5 ps), on the input ``s_axi_wstrb[3]``. The
  sign-off picks the register that a port budget counts from in each
  corner's session (``u_axi_bridge.watchdog_q[1]`` at SS), while one set of
  hand-off constraints serves both corners and takes the register nearest
  the mean arrival over both (``u_axi_bridge.s_axi_rdata[11]``). One
  constraints file for each corner would remove this, and was not made.

The flow's own extraction also read hold on input ports 1.5 to 5.6 ps better
than the sign-off in release 2.0. The input port nets carry about 19% more
capacitance in it, which delays the data while the capture clock barely
moves (``s_axi_wdata[29]`` of release 3.0: +14.36 ps against +12.60 ps).
The routed design's final report (``6_final.rpt``) now reads the hand-off
extraction and gives the sign-off's hold. The ECO stage still repairs on
the flow's extraction, which is the more pessimistic reading for setup. It
stays, so that the released databases rebuild as they were, and its 10 ps
hold margin covers what it reads too well at the inputs. Release 4.0's ECO
stage repairs on the hand-off extraction of its routed DEF instead
(``ECO_EXTRACTION = openroad``, ``clocking.rst``).

Hold inside a block can read a few picoseconds worse in flat timing at the
chip level than alone, which the hold margin of the ECO stage (10 ps) leaves
room for.

A chip that times the views of the shift mode with OpenSTA and the kit's
unchanged flop Liberty should note that OpenSTA passes no clock edge through
a clock gate whose enable or test input is held at 1, which leaves the
registers behind the gates untimed there. In run 012 OpenSTA read the shift
setup of release 2.0's views 41 ps better that way. The sign-off and the
check time those registers.

Vt mix and loop slack
---------------------

Cells are counted by the threshold suffix of their names (``make targets``).
Taps, fill and the SRAMs are left out.

.. list-table::
   :header-rows: 1

   * - Vt
     - cells
     - share of cells
     - share of cell area
   * - LVT
     - 15,595
     - 58.5%
     - 76.6%
   * - RVT
     - 8,644
     - 32.4%
     - 17.2%
   * - SLVT
     - 2,403
     - 9.0%
     - 6.2%

In release 2.0 the cells are 30.9% LVT, 57.2% RVT and 11.9% SLVT (8.4% of
the cell area), over 27,747 cells with the 231 spare cells (``make
targets``, run 010). SLVT stays far under its 35% budget in both. Synthesis maps to LVT and SLVT only, and
the RVT cells are buffers and small gates that timing and hold repair chose
where they had slack, which lowers leakage. Flops and clock buffers are LVT.

Both one-cycle loops are timed from the sign-off's own parasitics
(``make paths``), on their paths to D:

.. list-table::
   :header-rows: 1

   * - one-cycle loop
     - setup at SS
     - hold at FF
   * - slew limiter ``u_slew.command_q``
     - +147.5 ps
     - +46.4 ps
   * - training accumulator ``u_lms.accumulator_q``
     - +208.5 ps
     - +56.4 ps

Release 1.1 gives the same four figures. Neither loop sets the clock. In
release 2.0, at 909 ps, the slew limiter has +107.8 ps of setup and +50.0 ps
of hold, so it allows 801.2 ps (1.25 GHz), and the accumulator +153.9 ps and
+65.9 ps, so it allows 755.1 ps (1.32 GHz). The grade's worst path (+19.7 ps)
runs from ``u_cordic.g_stage[0].x_q[11]`` to
``u_cordic.g_stage[1].g_y.y_q[20]``, through the two micro-rotations of one
CORDIC stage, and is again set by logic depth. The
worst setup path of the block (+21.8 ps, +21.7 ps in release 1.1) runs
inside the half-band interpolator's output adder and is set by its logic
depth.
