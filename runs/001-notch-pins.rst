001: pins on the notch edges
============================

The die is a polygon, the L itself. Before the outline was settled we took a
trial placement of the RTL of that time (about 3,600 flops) through the flow's
stock clock tree and routing stages, to see whether the router accepts pins
on the notch edges. The outline was opened to 28% utilization (H about
149 um) so that routing would be quick. The floorplan then had the command
and sense pins flush with their notch edges and the notch's obstructions one
track pitch off those edges.

Cause
-----

The router left 94 markers. 90 of them sat at the 30 command and sense pins,
three at each (spacing, end-of-line spacing and a short), all against an
obstruction without a name, for example from the router's report::

    violation type: Short
        srcs: net:sense_data[1] obstruction:
        bbox = (174.5360, 74.7900) - (174.6400, 74.7900) on Layer M5

The short has no height: the router takes the area outside a polygon die as
an obstruction, and a pin that touches the notch edge touches it. The other
two markers came from the 48 nm gap to our own obstruction, under the
end-of-line keep-out of M4 and M5.

The remaining 4 markers ran the full 42 um height of the capture SRAMs
between the two SRAMs of each pair, which stood one site apart rounded up
from their 16.72 um width. That left a 20 nm sliver between their M4
obstructions.

Fix
---

* The pins on the notch edges stand back 0.1 um from the edge, and the
  obstructions now lie flush with the notch edges.
* The SRAMs of a pair stand 311 sites apart, which leaves 74 nm.

.. list-table::
   :header-rows: 1

   * - trial route
     - markers at notch pins
     - markers between paired SRAMs
     - total
   * - before
     - 90
     - 4
     - 94
   * - after
     - 0
     - 0
     - 0

The second trial ran on a slightly newer RTL (H = 149.04 um against
149.58 um), which does not bear on either fault. The notch check of
``check_floorplan.py`` also passed on the routed result, so no wire entered
the notch. Timing, clock tree and antennas of these trials were not read.
