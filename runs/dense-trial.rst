Dense run: trial placement in the dense L
=========================================

The first run of the dense derivative (release 4.0) placed the netlist in the new outline before the
rest of the flow was adapted. It asked whether a west arm of 78.948 um, 20 steps of 0.432 um under
release 3.0's, still leaves the forward path room to place, and how busy the four channel mouths
(now about 13.1 um wide) and the inner corner become. It is ``make dense-trial`` at commit
``589a833``: global placement with the facing SRAM row and release 3.0's settings in
``build/dense/trial``, the placement report of that stage, a global route of the placement allowed to
overflow, and the routing map per gcell (``flow/congestion_map.tcl``, ``flow/channel_usage.py``,
``flow/region_density.tcl``). Release 3.0's trial record and pictures (``runs/compact-trial.rst``) were
left as they were.

Netlist and outline
-------------------

Synthesis in ``build/dense/synth`` gave a netlist byte-identical to ``make eco1-synth`` and to release
3.0's (SHA-256 ``91e570d379a5...``). At the floorplan the cells, their scan growth and the macros come
to 9,660.8 um\ :sup:`2`, and the L with a west arm of 78.948 um has 14,662.5 um\ :sup:`2`, so
utilization is 65.89% against the target of 65.9%. The arm is the narrowest on the grid at that target
(71 steps under H), and the floorplan raised no outline warning. The facing row backs the two outer
SRAMs onto the core edges and leaves four channels of 13.09 to 13.14 um.

Results
-------

.. list-table:: Global placement (``3_3_place_gp.rpt``, the flow's estimate, ideal clocks, scan flops and clock gates in, 5% OCV and 30 ps uncertainty)
   :header-rows: 1

   * - figure
     - release 3.0's trial (facing row)
     - dense trial
   * - setup SS
     - +33.6 ps
     - +35.3 ps
   * - slew loop / training accumulator, setup SS
     - not read
     - +92.1 / +123.4 ps
   * - cells
     - 24,690
     - 24,460
   * - utilization of the L at this stage
     - not read
     - 66.81%
   * - gcell edges over / tracks short
     - 6 / 7, in the band at the inner corner
     - 9 / 9, along the north halo of the shaping table, x 26.8 to 35.9 um, y 34.8 um
   * - west arm below the SRAM row
     - 61.9%
     - 67.8% (78.9 x 64.8 um less the table, 3,228.5 um\ :sup:`2` of logic)
   * - band above the notch
     - 48.4%
     - 53.2% (109.6 x 10.0 um, 582.1 um\ :sup:`2`)
   * - each SRAM channel
     - not read
     - 0.0 to 0.4%, the soft blockages hold

.. list-table:: Global-route usage (``flow/channel_usage.py``): mouths 8 um deep below the row and 2 um to each side, and the band within 8 um of the inner corner
   :header-rows: 1

   * - place
     - width (um)
     - release 3.0's trial, max / mean
     - dense trial, max / mean
   * - first channel mouth
     - 15.25 / 13.09
     - 91.7% / 68.3%
     - 97.2% / 68.1%
   * - second channel mouth
     - 15.30 / 13.14
     - 97.2% / 79.2%
     - 100.0% / 83.2%
   * - third channel mouth
     - 15.25 / 13.09
     - 100.0% / 76.8%
     - 97.2% / 75.7%
   * - fourth channel mouth
     - 15.25 / 13.09
     - 94.4% / 62.9%
     - 91.9% / 62.3%
   * - band at the inner corner
     - 16.0
     - 100.0% / 84.6%
     - 100.0% / 85.6%

The inner-corner figure of release 3.0 was read afterwards from its trial's routing table in
``build/compact/trial_facing``, whose routing picture is byte-identical to the committed one.

.. image:: dense-trial-routing.png
   :alt: global-route usage of the dense trial, hot in the band above the notch, at the inner corner and east of the shaping table

.. image:: dense-trial-placed.png
   :alt: placed cells of the dense trial, the forward path filling the west arm around the shaping table

``dense-trial-routing.png`` is the routing map and ``dense-trial-placed.png`` the placement. As in
release 3.0, the band between the SRAM row and the notch is the busiest place. The narrower arm adds a
second warm column east of the shaping table, where the forward path's nets pass between the table and
the inner corner.

Decision
--------

The arm fills to 67.8% at global placement, under the 72% that the plan estimated for the routed
logic, the channel mouths are used about as in release 3.0 (the busiest mean up from 79.2% to 83.2%),
and placed setup is met with room in both draws (+35.3 and +24.2 ps, against +33.6 ps in release 3.0's
trial). We kept the outline and the facing row and adapted the rest of the flow.
The first full runs then showed two faults, neither of them the outline's (run 013): the scan enable's
tree broke the sign-off's slew limit, and a short M5 strap beside an SRAM halo moved nine sense pins off
their offsets from the inner corner. The trial was repeated after the pin fix, and the figures above are
from that repeat.

What was not read
-----------------

- The placement is one draw. The draw before the pin fix, with otherwise the same inputs, read setup
  +24.2 ps, no overflowing edge, 67.8% and 53.5% in the two regions and 100.0% / 82.6% at the busiest
  mouth, so the setup figure varies by about 11 ps between draws of the placer.
- The routing maps come from the open router's global route on the placed DEF with the flow's layer
  adjustments, an estimate of the flow's own.
- Timing here is before the clock tree. The routed runs are in run 013.
