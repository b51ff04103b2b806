Release 3.0
===========

Release 3.0 is the compact derivative of release 1.1 at 1.0 GHz, in a box of
197.208 x 109.62 um with the same notch, and is commit ``fcb0119``
(``runs/011-release-3.0.rst``). It has the same patched RTL, bench and
constraints at 1.0 GHz, synthesized (to the same netlist as
``make eco1-synth``) and laid out afresh in ``build/compact`` with
``flow/config_compact.mk``, in an L whose west arm is 87.588 um wide, 22.032 um
narrower than in the full L. The die is 21,617.9 um\ :sup:`2` against at most
21,618.0 um\ :sup:`2`, and the floorplan's cells and macros fill the L to
61.89%. No RTL change was needed. The capture SRAMs stand in facing pairs,
chosen at the trial placement (``runs/compact-trial.rst``), and the layout
carries 14 clusters of spare gates.

Layout
------

.. image:: memmingen_et_compact.png
   :alt: routed layout of the compact derivative, the SRAMs in facing pairs along the north edge, the notch in the south-east

The picture is drawn from the routed layout of release 3.0 (run 011) by
``make doc/memmingen_et_compact.png``. It shows the same notch and pins facing
the converter as release 1.0, a box of 197.208 x 109.62 um and the capture
SRAMs in facing pairs.

Sign-off
--------

Release 3.0 is signed off. ``make release`` in a fresh clone of ``5c08886``
gave SIGNOFF PASS for ``memmingen_et_compact``, including its [frozen] table
against release 1.1 (ports and pin order) and its eight faults, and every own
check passed. The targets check found every notch pin at 0.000 um from its
place in release 1.1. In the same run releases 1.0, 1.1 and 2.0 passed again,
their routed netlists byte for byte as in run 010. The figures below come
from that run. The commits after ``5c08886`` up to ``fcb0119`` change only
documents, run records and the picture.

Figures
-------

Loop slack and SRAM hold come from ``make paths`` and the Vt share from
``make targets``. Timing and power that pass through an SRAM rest on its
typical-only view with a 10% derate and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 3.0 (run 011)
   * - core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty
     - 1.0 GHz, slack >= 0
     - +42.4 ps (func), +5,579.0 ps (shift)
   * - hold at FF, 8 ps uncertainty
     - slack >= 0
     - +12.6 ps
   * - slew-limiter loop ``u_slew.command_q``, setup SS / hold FF
     - one cycle
     - +117.0 ps / +45.1 ps (allows 1.13 GHz)
   * - training accumulator ``u_lms.accumulator_q``, setup SS / hold FF
     - one cycle
     - +147.4 ps / +48.4 ps (allows 1.17 GHz)
   * - AXI4-Lite clock
     - 500 MHz, asynchronous
     - met, +479.0 ps at 2,000 ps
   * - forward latency, input register to command register
     - <= 32 cycles
     - 27 cycles
   * - sustained command rate
     - >= 983.0 MS/s
     - 983.04 MS/s
   * - port registers against the mean clock arrival
     - within 30 ps
     - within 9.3 ps
   * - SLVT share of cells
     - <= 35%
     - 9.0%
   * - static IR drop per rail (2 mW per capture SRAM, 3 mW for the table)
     - <= 3%
     - 1.58%
   * - utilization over the L at the floorplan
     - 61.9% of its own L
     - 61.89% of the compact L (64.13% after routing, 64.03% without the
       spare gates)
   * - signal layers
     - M1 to M7, power on M8 and M9
     - met, the same supply grid as release 1.1 cut to the compact L
   * - die area, the L's bounding box
     - at most 21,618.0 um\ :sup:`2`
     - 21,617.9 um\ :sup:`2` (197.208 x 109.62 um)
   * - cells (synthesis / after layout)
     - at most 46,000, twice the specified size of about 23,000
     - 22,672 / 26,876 (154 of them spare gates)
   * - DRC, LVS, routing, antennas
     - clean
     - no judged violation. The DRC deck ran on 44 of 220 windows, and its
       26,330 markers in the rules that stock blocks also break are not
       judged.
   * - power on the workload
     - at most 31.0 mW
     - 28.5 mW (estimate)

Closed
------

The derivative closed with its four design review findings, C1 to C4
(Design review, Release 3.0: the compact derivative).

Open
----

* Release 3.0's static drop on VDD is 11.1 mV (1.58%) at the shaping table,
  against 7.46 mV in release 1.1, with 9 M9 straps a rail in place of 10.
* The spare gates have not yet served a metal-only fix.
* A west arm ten steps narrower (83.268 um) also closed in the flow, but
  was not signed off (``runs/compact-density-and-width.rst``).
* The sign-off DRC deck runs on 44 of the die's 220 windows a run. The kit
  has no antenna rules.
* The chip-level trials of the compact L have the limits listed in
  Hand-off revision, Open.
