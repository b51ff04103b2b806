Derivative run: trial placement in the compact L
================================================

The first run of the compact derivative (release 3.0) placed the netlist in the new outline before the
rest of the flow was adapted. It asked whether the narrower west arm leaves the logic room to place and
route, and which arrangement of the capture SRAMs keeps the channel mouths open. It is
``make compact-trial`` at commit ``91adcde``: global placement of the derivative's netlist with each
SRAM row, a global route of each placement allowed to overflow, and the routing and density maps per
gcell (``flow/congestion_map.tcl``, ``flow/channel_usage.py``).

Netlist and outline
-------------------

Synthesis of the patched RTL at 1,000 ps gave a netlist byte-identical to ``make eco1-synth``. At the
floorplan its cells, their scan growth and the macros come to 3,405.9 + 285.9 + 5,969.0 =
9,660.8 um\ :sup:`2`. The L with a west arm of 87.588 um has 15,609.7 um\ :sup:`2`, so utilization is
61.89%. The arm one step (0.432 um) narrower would be filled to 62.08%, so 87.588 um is the narrowest arm on
the grid at 61.9%.

The back-to-back row used the released pairs centred on the core with 12.2 um channels, which leaves
two end gaps of about 12.1 um. The facing row backs the two outer SRAMs onto the core edges and leaves
four channels of 15.25 to 15.30 um. Both rows start from the core, not from x = H.

Results
-------

.. list-table:: Global placement (``3_3_place_gp.rpt``, flow's estimate, ideal clocks)
   :header-rows: 1

   * - SRAM row
     - setup SS (ps)
     - hold FF (ps)
     - cells
     - overflow edges / tracks
     - where
     - west arm below the row
     - band above the notch
   * - back-to-back pairs
     - +30.9
     - -7.7
     - 25,281
     - 126 / 144
     - beside the shaping table, x 30 to 40 um, y 0 to 40 um
     - 53.8%
     - 43.3%
   * - facing pairs
     - +33.6
     - -3.4
     - 24,690
     - 6 / 7
     - the band at the inner corner, x 90 to 110 um, y 50 to 60 um
     - 61.9%
     - 48.4%

The densities are logic cell area over the free area of each region (``flow/region_density.tcl``):
the west arm below the SRAM row is 87.6 x 64.8 um less the table, and the band is 109.6 x 10.0 um
between the notch and the row.

.. list-table:: Global-route usage at the channel mouths, 8 um deep below the row and 2 um to each side (``flow/channel_usage.py``)
   :header-rows: 1

   * - SRAM row
     - channel (um)
     - width (um)
     - mouth max / mean
     - inside max / mean
   * - back-to-back
     - 1.08 to 13.12
     - 12.04
     - 89.2% / 60.9%
     - 97.2% / 58.1%
   * - back-to-back
     - 46.64 to 58.91
     - 12.28
     - 97.1% / 79.5%
     - 97.2% / 46.1%
   * - back-to-back
     - 92.43 to 104.71
     - 12.28
     - 100.0% / 88.0%
     - 100.0% / 43.7%
   * - back-to-back
     - 138.22 to 150.50
     - 12.28
     - 97.1% / 76.4%
     - 91.7% / 41.4%
   * - back-to-back
     - 184.01 to 196.13
     - 12.12
     - 88.6% / 55.9%
     - 86.1% / 53.4%
   * - facing
     - 17.80 to 33.05
     - 15.25
     - 91.7% / 68.3%
     - 97.2% / 47.5%
   * - facing
     - 66.56 to 81.86
     - 15.30
     - 97.2% / 79.2%
     - 97.2% / 45.1%
   * - facing
     - 115.38 to 130.63
     - 15.25
     - 100.0% / 76.8%
     - 97.2% / 44.5%
   * - facing
     - 164.14 to 179.39
     - 15.25
     - 94.4% / 62.9%
     - 97.2% / 45.1%

.. image:: compact-trial-facing.png
   :alt: global-route usage of the facing row, hot along the band under the SRAMs and above the table

``compact-trial-facing.png`` and ``compact-trial-pairs.png`` are the routing maps. In both the band
between the SRAM row and the notch is the busiest place, since the channel nets run east and west
through it to the LMS and the capture logic.

Decision
--------

We chose the facing row. Its busiest mouth averages 79.2% against 88.0% for the middle mouth of the
back-to-back row, and its placement left 6 overflowing edges against 126. The comparison is not of
the row alone. Only channels between facing pin edges get soft blockages, so the back-to-back row left
its two end gaps open, and the placer put logic there (58.1% and 53.4% of their tracks inside). The
facing row blocks all four channels, and the placer raised its density target from 0.60 to 0.68
(GPL-0302) to fit the cells outside them. That is why the west arm fills to 61.9% there, close to the
61% that the plan expected for the forward path.

What was not read
-----------------

- Both placements are one draw each. The congestion maps come from the open router's global route on
  the placed DEF, with the flow's layer adjustments, and are an estimate of the flow's own.
- Timing here is before the clock tree. The routed run of the facing row is in run 011.
