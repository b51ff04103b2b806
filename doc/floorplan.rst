Memmingen-ET floorplan
======================

The block is L-shaped, a 2:1 box 2H wide and H tall whose south-east quarter
(x from H to 2H, y from 0 to H/2) is left to the envelope converter's hard
macro. The forward path runs west to east through the lower half of the west
square, from the I/Q pins on the west edge to the command pins on the notch's
east-facing edge. The nine SRAMs line the north edge, and the training logic
fills the band between them and the notch. Every size below is worked out by
the flow scripts from the synthesized netlist, so the outline follows the RTL
without hand edits.

.. code-block:: text

         x=0                         x=H                         x=2H
    y=H  +--AXI pins----------------clk-------------------------------+
         |reg | env SRAMs  |ch| env SRAMs |ch| sense SRAMs |ch| sense |
         |    | pair 0,1   |  | pair 2,3  |  | pair 0,1    |  | 2,3   |
         |-----------------------------------------------------------|
         |                             | LMS, capture, sense regs    |
    H/2  | I/Q    CORDIC  half-band    +---------sense pins----------+
         | pins   shaping  basis         |
         |        [table]  polynomial,   |  notch (converter)
         |                 tree, slew    cmd pins
    y=0  +-------------------------------+

Outline
-------

H is found from the netlist before the floorplan is made (``flow/outline.tcl``).
The L covers three quarters of its box, 1.5 H\ :sup:`2`, and the target
utilization of 54% counts standard cells and macros over that area. Every
flop is swapped for its scan twin after the floorplan, so the growth of that
swap is counted in advance:

    1.5 H\ :sup:`2` x 0.54 = A\ :sub:`cells` + A\ :sub:`scan` + A\ :sub:`SRAM`

H is then rounded up to a whole number of double rows (0.54 um), which puts H
and H/2 on both the row grid (0.270 um) and the site grid (0.054 um). The core
stands 1.08 um (four rows, twenty sites) inside every edge of the die.

.. list-table:: Outline of the first full placement (run 002)
   :header-rows: 1

   * - quantity
     - value
   * - standard cells of the netlist
     - 3,394.4 um\ :sup:`2` (22,537 cells)
   * - scan growth, 3,906 flops from DFFHQN to SDFH
     - 284.7 um\ :sup:`2`
   * - SRAMs, eight 256x64 and one 256x32
     - 5,969.0 um\ :sup:`2`
   * - H
     - 109.62 um (die 219.24 x 109.62 um)
   * - L area
     - 18,024.8 um\ :sup:`2`
   * - utilization at the floorplan
     - 53.53%

The plan's estimate of H (about 126 um) assumed 48,000 cells. The RTL
synthesizes to 22,537 cells at TAPS = 4, so the outline came out smaller, and
it will follow the netlist if that grows.

The place-and-route tool accepts a polygonal die, so the die is the L itself.
Rows, taps and the supply grid are made only inside it. A hard placement
blockage and a routing obstruction on every layer from M1 to M9 cover the
notch as well, so that no repair cell or wire can enter it. The router takes
the notch of a polygon die as an obstruction and marks any pin that touches
it, so the pins on the two notch edges stand 0.1 um back from the edge (more
than the M4 and M5 end-of-line keep-out). With the pins flush, a trial route
left 90 such markers (run 001).

Pins
----

Pins are placed by a script (``flow/pins.tcl``) after the supply grid, which
finds the ports by name, spreads each group evenly over its stretch of edge
and keeps every pin two tracks clear of a supply strap on its own layer. Pins
are 0.4 um deep, on M4 on vertical edges and M5 on horizontal ones.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - stretch
     - layer
   * - ``iq_*``
     - west
     - y from 0.05 H to 0.45 H
     - M4
   * - ``scan_*``
     - west
     - y from 0.55 H to 0.95 H
     - M4
   * - ``s_axi_*``, ``irq``, ``axi_clk``, ``axi_rst_n``
     - north
     - x from 0.02 H to 0.40 H
     - M5
   * - ``clk``, ``rst_n``
     - north
     - within 1 um of x = H
     - M5
   * - ``cmd_*``
     - notch, facing east (x = H)
     - y from 0.05 H to 0.45 H
     - M4
   * - ``sense_*``
     - notch, facing south (y = H/2)
     - x from 1.10 H to 1.90 H
     - M5

The core clock enters at the middle of the north edge, above the inner corner
of the L, so the I/Q registers on the west edge and the command and sense
registers on the notch edges are at similar reach from the root of the tree.

The command and sense pins, and ``clk`` and ``rst_n``, are held to the
places that release 1.1 was routed with, measured from the inner corner, so
that every outline presents them alike to the converter's macro and to the
clock root. ``make pin-reference`` runs ``flow/pin_reference.py`` on release
1.1's routed DEF and writes ``flow/pin_reference.toml``. It holds the centre
of each of these 32 pins as an offset from the inner corner of the L (x - w
and y - H/2, in um), and the order of the ports along the west edge from
south to north and along the north edge from west to east. The floorplan
check compares every placed layout with it, the compact L included, since
its pins keep the same offsets from its own inner corner. A pin that moves
by one M4 or M5 track (0.048 um) fails the check, which allows 0.005 um, and
so does any change in either order. The reference is regenerated only for an
intended change of pins.

SRAMs
-----

The SRAMs are found by their master name and placed by ``flow/macros.tcl``.
Their pins lie on one 42 um edge on M4. Each stands upright (R0, or MY when
mirrored), because its supply pins are horizontal M4 bars that the vertical M5
straps must cross.

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - place
     - pins face
   * - ``u_capture.u_env_ram[0..3]``
     - ``fakeram_256x64``
     - two back-to-back pairs along the north edge of the west square
     - the register corner, the channel between the pairs and the channel
       at x = H
   * - ``u_capture.u_sense_ram[0..3]``
     - ``fakeram_256x64``
     - two back-to-back pairs along the north edge of the north-east quarter
     - the channel at x = H, the channel between the pairs and the strip
       along the east edge
   * - ``u_shaping.u_table``
     - ``fakeram7_256x32``
     - on the south edge, 0.35 H from the west edge, in the forward path
     - east, towards the basis and polynomial that take its output

The numbers behind these places:

* A channel between two facing pin edges is 20 um wide. Each 256x64 SRAM has
  139 signal pins, so a channel takes 278 nets. M3, M5 and M7 give about 64
  vertical tracks per um, so at half use the nets need some 9 um. The rest
  keeps the channel's rows at least 14 um wide inside the 2 um row halo of
  each SRAM, so they get taps.
* One channel is centred on x = H under the clock pin. The pairs step away
  from it by the pair width plus a channel.
* The two SRAMs of a pair stand 311 sites (16.794 um) apart. Their M4
  obstructions would break the spacing rule if the 16.72 um width were only
  rounded up to the next site, which leaves a 20 nm sliver. 311 sites leave
  74 nm.
* An SRAM's pins lie on M4 tracks (0.048 um) only if its origin does, and the
  rows step by 0.270 um, so SRAM origins step by 2.16 um. The capture SRAMs
  sit on the highest such step under the north core edge, at most 2.16 um
  below it (1.74 um at H = 109.62 um), which leaves no row above them inside
  the 2 um row halo.
* The table sits on the lowest step above the south core edge, which also
  leaves no row under it.
* The first pair is followed on the west by the register corner, and the last
  pair on the east by a strip of free core. At H = 109.62 um each is about
  11 um wide, so their rows are 9.3 um long. Such a row takes a tap at each
  end, which keeps every cell within 5 um of a tap, and the early sign-off
  run judges the taps clean.

Soft placement blockages cover the three channels, so the first placement
keeps their mouths open for the SRAM nets. Repair and legalization may still
use them.

Supply grid
-----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps over cells and SRAMs, joined to the SRAMs' M4 bars
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps over cells and SRAMs
   * - M7
     - vertical
     - 0.544
     - 10.8
     - steps from M6 up to the mesh
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - mesh
   * - M9
     - vertical
     - 1.6
     - 21.6
     - mesh, and the block's supply pins

Vias from M6 to M7 are cut at a pitch of 0.078 um and from M8 to M9 at
0.114 um, because the default arrays break the via spacing rules there. The
platform gives M8 and M9 no resistance, so the flow sets 8.4e-3 and 8.9e-3
per um on them, in the platform's units, for the drop analysis. No strap
enters the notch.

Taps are laid out in a checkerboard at a distance of 25 um, and the rows
are cut 2 um clear of every SRAM. The early sign-off run finds every cell
within the kit's 30 um of a tap.

The static drop is judged by sign-off at the power of the testbench's
workload on the routed netlist, with 2 mW added for each capture SRAM and
3 mW for the shaping table, and the supply fed over the M9 straps. The
routed design draws 50.3 mW at the typical corner and drops 7.5 mV, 1.07% of
the supply, against the limit of 3% on each rail (run 007). That leaves room
for the chip's own grid, whose drop adds to the block's.

Scan
----

After the floorplan every DFFHQN flop is rebuilt as the SDFH flop of the same
size under its own name (``flow/scan_swap.tcl``). SDFH has only a QN output,
as DFFHQN does, so the chains invert between flops, which the shift test
allows for. SE goes to ``scan_en``, which also drives the clock gates' test
enables from the RTL.

The chains are stitched by location after a first global placement
(``flow/scan_stitch.tcl``). Chain 15 holds the ``axi_clk`` flops, and chains
0 to 14 share the ``clk`` flops, so that no chain mixes clocks. The flops of
one clock are sorted by height and cut into bands of equal count, two bands
a chain. A chain runs east along its lower band and back west along the
upper one, so both of its ends lie near the scan pins on the west edge. No
chain ends on a flop whose D comes, through buffers at most, from a port or
from a flop of the other clock, because ``scan_out`` would then follow an
asynchronous signal. Such a flop is moved ahead of the last one in its chain.

At the first full placement the 15 ``clk`` chains hold 253 or 254 flops and
the ``axi_clk`` chain holds 108.

Placement
---------

Global placement is timing driven at a target density of 0.60, with the slow
(SS, 0.63 V, 100 C) and fast (FF) corners loaded. It leaves a few cells over
the notch, mostly buffers of its own timing repair, so a step after it moves
every cell that reaches into the notch onto the core edge of the L, and
detailed placement legalizes them there (run 002). The SRAMs have a typical
view only, which both corners read with the derate that the constraints give
them. Every run reports the setup WNS and TNS at the slow corner, the hold
WNS at the fast corner, the setup slack of the two one-cycle loops
(``u_slew.command_q`` and ``u_lms.accumulator_q``) at the slow corner and
their hold at the fast corner, an overflow estimate from a global route,
the cell area and the utilization over the L. The results are kept in
``runs/``.

Spare gates
-----------

The 1.1 GHz grade (release 2.0) is a new base layout, so it carries spare
gates for later metal-only fixes (``flow/spares.tcl``, run after global
placement). A cluster is a TIELOx1 and ten LVT gates side by side in one
row:

.. list-table::
   :header-rows: 1

   * - gate
     - in each cluster
     - in the layout
   * - INVx2
     - 2
     - 42
   * - BUFx4f
     - 1
     - 21
   * - NAND2x1
     - 2
     - 42
   * - NOR2x1
     - 2
     - 42
   * - AOI22x1
     - 1
     - 21
   * - OAI22x1
     - 1
     - 21
   * - XOR2x1
     - 1
     - 21
   * - TIELOx1, holding every input of the cluster low
     - 1
     - 21

The clusters stand on a square grid of 20 um (``SPARE_PITCH_UM``), one at
each grid point that falls on a row with room for the cluster. In the west
square, away from the SRAMs, every grid point has one, so no cell there is
more than about 14 um from a cluster. In the northern strip most grid points fall
on SRAMs, and only the channels between SRAM pairs and the east end get
clusters. There are 21 clusters with 231 cells and 23.0 um\ :sup:`2`, which
is 0.6% of the standard-cell area. Outputs stay open. Each spare cell and
tie net is dont_touch, so repair neither sizes nor removes them. There are
no spare flops, because every flop is a scan flop on a chain, so a fix that
needs a new register is not metal-only.

The spares count in the placed and routed utilization. In the grade's
routed layout (run 010) the standard cells and macros cover 55.99% of the L
with the spares and 55.87% without them. The area window of the
floorplan (cells, scan growth and macros before placement) does not see
them, and the grade has 53.80% there.

Routing
-------

The clock trees are described in ``clocking.rst``. Signals route on M2 to
M7 and clocks on M4 to M7, so M8 and M9 carry the supply mesh alone. Global
routing keeps 25% of every layer's tracks back for the detailed router
(``flow/pre_global_route.tcl``). Three settings were compared at global
route (run 003). None left a gcell edge short of tracks, and the even 25%
gave the lowest peak, 98% of what the detailed router can fill, at the
inner corner of the L. Raising M2 to 50% pushed the peak to 104% next to the
shaping table. After global routing, timing is repaired once more on the
routes' parasitics, and the detailed router then finishes with no violation.

Fill and decap cells of all three thresholds close every row, because a
filler has to match the implant of the cells beside it. Signal routing
reaches no layer above M7, and the notch keeps its obstructions on every
layer to the end.

The ECO stage (``flow/eco.tcl``) extracts the routed design and repairs it
only while it misses 0 ps of setup at SS, 10 ps of hold at FF, or a slew,
load or fanout limit. A round repairs on the extracted wires, legalizes the
new and resized cells, removes the wiring of every net whose pins changed or
moved and routes those nets again, global and detailed, before the fill goes
back in. It stops on any router violation that a round leaves. It was tested
on a copy of the routed design with margins of 40 ps and 12 ps, which two
rounds met with a clean route (run 003).

The final database is written as DEF from a fresh read
(``build/flow/results/final.def``), so it keeps the obstructions over the
notch, and is streamed to ``final.gds`` by the flow's KLayout merge. The
SRAMs stay empty cells in the GDS, since the kit ships no layout for them.
Extraction writes one SPEF for each corner. The kit has one set of
extraction rules, so both files hold the same extraction, and each is read
for its own corner as sign-off reads them. The platform gives M8 and M9 no
resistance, and ``flow/rc.tcl`` supplies it at every stage, so the final
report's drop analysis runs.

Hand-off views
--------------

``make handoff`` writes the views for chip integration into
``build/flow/handoff``.

.. list-table::
   :header-rows: 1

   * - file
     - holds
   * - ``memmingen_et.gds``
     - the layout, with the SRAMs as empty cells
   * - ``memmingen_et.lef``
     - the abstract, with pins and the supply straps on M9
   * - ``overlap_layer.lef``
     - the OVERLAP layer that the abstract's outline needs, read after the
       kit's technology LEF
   * - ``memmingen_et_slow.lib``, ``memmingen_et_fast.lib``
     - timing views of the functional mode, SS and FF
   * - ``memmingen_et.v``
     - the routed netlist after the ECO stage, without fill and taps
   * - ``memmingen_et_slow.spef``, ``memmingen_et_fast.spef``
     - extracted parasitics
   * - ``memmingen_et_func.sdc``, ``memmingen_et_shift.sdc``
     - the constraints of each mode, with every port budget tied to its
       reference register, as the routed design reads them

The abstract blocks every layer that the block uses over the whole L and
leaves the notch free. Its SIZE is the 2H by H box, because LEF describes an
outline other than a rectangle only through an OVERLAP obstruction, so the L
is drawn again on an OVERLAP layer. The kit's technology LEF has none, and
``flow/overlap_layer.lef`` declares it. Each signal pin gets a channel through
the obstruction on its own layer out to its edge, one wide-metal spacing
wider than the pin on each side: without them the router of a trial chip
floorplan left shorts at every notch pin. ``make handoff-check`` reads the
views with the kit's and times each mode from the netlist, SPEF and
constraints, as ``doc/integration.rst`` describes.

Each Liberty view is written in a session that loads its own corner alone,
so that the fast view cannot take the slow corner's clock-to-output. The
constraints for the views leave out ``set_driving_cell``, because the design
above supplies the real drivers, and the timing model would count a driving
cell into its arcs.

Compact derivative
------------------

Release 3.0 is release 1.1's function in a smaller slot. It keeps H and the
notch and narrows the west arm from 109.62 um to W = 87.588 um, a step of
22.032 um (408 sites, 459 M4 and M5 tracks). The box is 197.208 x 109.62 um
(21,617.9 um\ :sup:`2`, 90% of the full L) and the L is 15,609.7
um\ :sup:`2`. The settings are in ``flow/config_compact.mk``
(``OUTLINE_WEST_ARM``, ``OUTLINE_UTILIZATION`` and ``SRAM_ROW``), and every
script takes the inner corner from the die, so the full L builds exactly as
before.

.. code-block:: text

         x=0                  x=W=87.588                         x=W+H
    y=H  +--AXI pins-----------clk--------------------------------+
         |env0|ch|env1 env2|ch|env3 sns0|ch|sns1 sns2|ch|sns3|
         |-----------------------------------------------------|
         |                    | LMS, capture, sense regs        |
    H/2  | I/Q   CORDIC       +----------sense pins-------------+
         | pins  [table]      |
         |       basis, poly, |  notch (converter), H x H/2
         |       tree, slew   cmd pins
    y=0  +--------------------+

.. list-table::
   :header-rows: 1

   * - quantity
     - full L (release 1.1)
     - compact L (release 3.0)
   * - west arm
     - 109.62 um
     - 87.588 um
   * - cells, scan growth and SRAMs at the floorplan
     - 9,657.0 um\ :sup:`2`
     - 9,660.8 um\ :sup:`2`
   * - utilization at the floorplan
     - 53.58%
     - 61.89%
   * - SRAM row
     - four back-to-back pairs, 20 um channels
     - facing pairs, four channels of 15.25 to 15.30 um
   * - logic in the west arm below the SRAM row, routed
     - 47.8%
     - 64.3%
   * - logic in the band above the notch, routed
     - 44.2%
     - 51.4%

The densities are logic cell area over the free area of each region, read
by ``make region-density`` on the routed DEF of run 011.

The utilization target is 61.9%. It is held as the release's 54% is: the
floorplan's cells and macros fill the L to at most the target, and the arm
one step narrower would be filled beyond it (62.08%). The targets check
reads this on the die as its own outline target.

The eight capture SRAMs take 134.0 um of the 195.0 um core. Back-to-back
pairs would leave five gaps of about 12.2 um, and facing pairs leave four
channels of about 15.3 um, with the outer SRAMs backed onto the core edges.
We chose the facing row at the trial placement (``runs/compact-trial.rst``),
where its busiest channel mouth was used to 79.2% on average against 88.0%,
with 6 overflowing edges against 126. The row is placed from the core edges.
The clock pin then stands over ``env_ram[3]``, and the tree's root wire
crosses the SRAM on M5 and above. The table keeps its place at 0.35 W from
the west edge.

The pins keep their places relative to the notch. Every command and sense
pin and ``clk`` and ``rst_n`` stand at the same offset from the inner corner
as in release 1.1, and the I/Q and scan pins at the same y. The AXI4-Lite
group keeps its order over x from 0.01 to 0.20 of the box width. The M5, M7
and M9 straps are offset by the same 22.032 um, so the straps over the north
arm stand where they did relative to the notch and the pins find the same
free tracks.

Dense derivative
----------------

Release 4.0 is release 3.0 in a narrower slot. It keeps H, the notch and the
facing SRAM row, and narrows the west arm by a further 8.64 um to
W = 78.948 um, 20 steps of 0.432 um (160 sites, 180 M4 and M5 tracks). The
box is 188.568 x 109.62 um (20,670.8 um\ :sup:`2`, 4.4% under the compact
box) and the L is 14,662.5 um\ :sup:`2`. The netlist is synthesized from
ECO 1's patched sources, as release 3.0's, into ``build/dense/synth``. The settings are in
``flow/config_dense.mk``, which takes release 3.0's and sets
``OUTLINE_WEST_ARM`` and ``OUTLINE_UTILIZATION``, the outline target and the
ECO stage's extraction and freed ports (``clocking.rst``). Placement and
global routing estimate the wires from a parasitics file that only the dense
configuration names, fitted to release 3.0's routed nets, and run 013
compares the estimate with the extraction.

.. code-block:: text

         x=0                x=W=78.948                   x=W+H
    y=H  +--AXI pins--------clk------------------------------+
         |env0|ch|env1 env2|ch|env3 sns0|ch|sns1 sns2|ch|sns3|
         |---------------------------------------------------|
         |                  | LMS, capture, sense regs       |
    H/2  | I/Q  CORDIC      +----------sense pins------------+
         | pins [table]     |
         |      basis, poly,|  notch (converter), H x H/2
         |      tree, slew  cmd pins
    y=0  +------------------+

.. list-table::
   :header-rows: 1

   * - quantity
     - compact L (release 3.0)
     - dense L (release 4.0)
   * - west arm
     - 87.588 um
     - 78.948 um
   * - cells, scan growth and SRAMs at the floorplan
     - 9,660.8 um\ :sup:`2`
     - 9,660.8 um\ :sup:`2`
   * - utilization at the floorplan
     - 61.89%
     - 65.89%
   * - SRAM row
     - facing pairs, four channels of 15.25 to 15.30 um
     - facing pairs, four channels of 13.09 to 13.14 um
   * - free rows of the west arm below the SRAM row
     - 87.6 x 64.8 um less the table
     - 78.9 x 64.8 um less the table
   * - band above the notch
     - 109.6 x 10 um
     - 109.6 x 10 um

The utilization target is 65.9%. The floorplan's cells and macros fill the L
to 65.89%, and the arm one step narrower would be filled to 66.10%, so the
target is held as release 3.0's is. Both checks read it from the
configuration's outline target (``CHECK_OUTLINE = dense``).

The eight capture SRAMs take 134.0 um of the 186.408 um core. The row is
placed from the core edges as in release 3.0, with the outer SRAMs backed
onto them, and its four channels are about 13.1 um wide. That is still more
than the 10 um of free core that a pin edge needs, and more than the roughly
9 um of tracks that a channel's 278 nets take at half use. The dense flow
places the facing row only. The table keeps its place at 0.35 W from the
west edge, and ``clk`` and ``rst_n`` stand above the inner corner at
x = 78.948 um.

The logic outside the SRAM row has the free rows of the west arm below it
and the band above the notch. The arm loses 8.64 x 64.8 = 560 um\ :sup:`2`
of rows against release 3.0, and the band keeps its size. Release 3.0's
routed logic filled the arm to 64.3% and the band to 51.4% (run 011), so we
expect about 72% in the narrower arm, and logic that the placer puts near the
inner corner can move into the band. The forward path stays in the arm
around the table. ``runs/dense-trial.rst`` gives the densities after global
placement, and run 013 (``runs/013-release-4.0.rst``) the routed ones, both
from ``make region-density``. Routed, the arm is filled to 70.2% and the band
to 55.8%.

The pins keep their places relative to the notch, as in release 3.0. Every
command and sense pin and ``clk`` and ``rst_n`` stand at the same offset from
the inner corner as in release 1.1, which the floorplan check holds against
the pin reference, and the I/Q and scan pins stand at the same y. The
AXI4-Lite group keeps its order over x from 0.01 to 0.20 of the box width.
In the dense arm the supply grid leaves a short M5 strap beside an SRAM's
halo, 50 um above the notch. The pin placer kept two tracks clear of every
strap on a pin's layer, wherever it lay, so this strap moved nine sense pins
off their offsets. A strap now takes tracks only if it comes within 10 um of
the edge. The core's straps end 1.08 um inside it and those over the SRAM
row up to 5.3 um, and the floorplans of releases 1.0, 2.0 and 3.0 rebuilt
with all 221 of their pins in place.

The supply grid keeps release 3.0's layers, widths, pitches and M9 feed, cut
to the new L. The M5, M7 and M9 straps are offset with the arm, 30.672 um
from the full L's, so the straps over the north arm stand where they did
relative to the notch. The sign-off judges the static drop at the same
analysis charges. Its worst VDD drop is 8.15 mV (1.16%), at the shaping
table, where one M9 VDD strap crosses the table (run 013). The dense L carries
8 M9 straps a rail.

Spare gates are placed as in release 3.0, the same cluster on the same
20 um grid over the rows, and count in the placed and routed utilization.

The dense derivative runs the flow's targets in ``build/dense``
(``flow/dense.mk``): ``make dense-synth``, ``dense-place``, ``dense-cts``,
``dense-route``, ``dense-final``, ``dense-handoff`` and ``dense-flow-ci``.
``make dense-trial`` repeats its trial placement in ``build/dense/trial``
with the facing row, and writes ``runs/dense-trial-routing.png`` and
``runs/dense-trial-placed.png``, so that release 3.0's trial folders and
pictures stay as they are.

Flow and checks
---------------

The layout runs as OpenROAD-flow-scripts stages, with the project's scripts
as its hooks and settings in ``flow/config.mk``. Each stage saves its
database in ``build/flow/results``. A stage runs again only when the content
of what it reads changes (its scripts, its settings and the stage before it),
which ``flow/stamp.py`` tracks by hash. After global and detailed placement
the placement is also written as ``build/flow/results/placed.def`` and the
netlist with its chains as ``placed.v``.

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make synth``
     - synthesis (see ``tools/``)
   * - ``make floorplan``
     - outline, scan swap, SRAMs, keep-outs, taps, supply grid and pins
   * - ``make place``
     - first placement and chains, timing-driven global placement, repair,
       detailed placement, the report and ``build/flow/reports/placed.png``
   * - ``make cts``
     - clock trees, SRAM clocks, port budgets and timing repair, and the
       report
   * - ``make route``
     - global route with repair, detailed route and fill
   * - ``make final``
     - ECO stage, final report and SPEF, ``final.def``, ``final.gds``, the
       report and ``build/flow/reports/final.png``
   * - ``make handoff``
     - the hand-off views
   * - ``make flow-ci``
     - through global placement, then the report and both checks below
   * - ``make check-floorplan``
     - holds ``placed.def`` and the settings to the targets of this note
   * - ``make check-flow``
     - holds the global placement to its constraints, SRAMs and supplies

The 1.1 GHz grade runs the same targets in ``build/grade`` with the grade's
settings (``flow/grade.mk``, ``flow/config_1g1.mk``): ``make grade-synth``,
``grade-place``, ``grade-cts``, ``grade-route``, ``grade-final``,
``grade-handoff`` and ``grade-flow-ci``. Its floorplan, pins, macro
placement and supply grid come from the same scripts and settings as
release 1.0's, and its outline from the same fixed H.

The compact derivative runs the same targets in ``build/compact``
(``flow/compact.mk``): ``make compact-synth``, ``compact-place``,
``compact-cts``, ``compact-route``, ``compact-final``, ``compact-handoff``
and ``compact-flow-ci``, and ``make compact-trial`` repeats its trial
placement. The dense derivative's targets are listed in its own section
above. ``make congestion-map`` writes the global-route usage and
placement density of a placed DEF per gcell, as tables and pictures.

``check-flow`` fails on an endpoint without a constraint, on a constraint
whose object query finds nothing, on an SRAM that is not fixed, lies off the
placement grid, outside the core or in the notch, or overlaps another, and on
a supply pin off its net or a supply grid that is not connected.

Each configuration names its outline target (``CHECK_OUTLINE`` and the
``CHECK_OUTLINE_*`` settings in ``flow/config.mk``, ``flow/config_compact.mk``
and ``flow/config_dense.mk``), which gives H, the west arm, the utilization,
the grid step and the dimension that is sized. ``check-floorplan`` fails when
the target is incomplete, when the die, its H or its west arm, or the outline
settings differ from the target, when the
utilization over the L lies more than 2 points under or 8 points over its
target (room for port buffers and repair), when a row, cell, pin or wire lies in the notch or the notch
lacks its blockage and obstructions, when a port is off its stretch of edge
or off M4 to M7, when an SRAM is turned, faces the die edge or another SRAM,
or stands apart from its pair (or, at the end of a facing row, from the
core edge) or from the north edge, when a chain is
missing, forks, holds flops of the wrong clock, ends on a flop fed from a
port or the other clock, or the chains are out of balance, and when a
signal is routed above M7 or the settings allow it. It was seen to fail on a
placement edited to break each kind of rule (run 002), and on the compact L
with a cell in the notch's western part, an arm one step off and the compact
placement checked against the full L's settings (run 011). The dense
sign-off's faults ``cell_in_the_western_notch`` and
``command_pin_one_track_off`` run it on the dense L.
