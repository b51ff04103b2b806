Release 1.1
===========

Release 1.1 is ECO 1 on release 1.0. It gates the clocks of the eight capture
SRAMs on the routed database of release 1.0, and is commit ``85e1ac3``
(``runs/009-eco1-release-1.1.rst``). The ECO's RTL and bench changes are the
patches in ``eco/``, which make applies to a copy of the project, and its
layout change is ``flow/eco1.tcl`` on the release database. Workload power
fell from 50.3 to 28.7 mW.

The layout differs from the picture of release 1.0 (Release 1.0, Layout) by eight
clock gates in the row in front of the capture SRAMs' pins. The 16 tie cells
that held ``scan_out`` low before the chains were stitched, and drove nothing
since, are removed in release 1.1.

Sign-off
--------

Release 1.1 is signed off. ``make release`` in a fresh clone of ``4d3a789``
beside the locked limits, with an empty build folder, gave SIGNOFF PASS for
``memmingen_et_eco1`` with 30 checks, including the [frozen] table against
release 1.0 (no cell moved, M8, M9, V7 and V8 unchanged), and every own
check passed. In the same run release 1.0 passed again. The figures below
come from that run. The commits after ``4d3a789`` up to ``85e1ac3`` change
only documents and run records.

For release 1.1 the equivalence job in ``tools/`` compares the patched RTL
with its synthesized netlist and with the ECO's ``6_final.v``. The
sign-off's ``rtl`` check leaves 120 of 12,476 compare points in
``u_interp.operand_q`` to random cycles, which the job's proof of
``6_final.v`` covers.

Figures
-------

Loop slack and SRAM hold come from ``make paths`` and the Vt share from
``make targets``, as for release 1.0. Timing and power that pass through an
SRAM rest on its typical-only view with a 10% derate and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.1 (run 009)
   * - core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty
     - 1.0 GHz, slack >= 0
     - +21.7 ps (func and shift)
   * - hold at FF, 8 ps uncertainty
     - slack >= 0
     - +12.8 ps
   * - slew-limiter loop ``u_slew.command_q``, setup SS / hold FF
     - one cycle
     - +147.5 ps / +46.4 ps
   * - training accumulator ``u_lms.accumulator_q``, setup SS / hold FF
     - one cycle
     - +208.5 ps / +56.4 ps
   * - AXI4-Lite clock
     - 500 MHz, asynchronous
     - met, crossings bounded by one destination period, as in release 1.0
   * - forward latency, input register to command register
     - <= 32 cycles
     - 27 cycles
   * - sustained command rate
     - >= 983.0 MS/s
     - 983.04 MS/s
   * - port registers against the mean clock arrival
     - within 30 ps
     - within 10.4 ps
   * - SLVT share of cells
     - <= 35%
     - 9.0%
   * - static IR drop per rail (2 mW per capture SRAM, 3 mW for the table)
     - <= 3%
     - 1.07%
   * - utilization over the L at the floorplan
     - 54%
     - 53.58%, the same placement as release 1.0
   * - signal layers
     - M1 to M7, power on M8 and M9
     - met, M8, M9, V7 and V8 unchanged
   * - die area, the L's bounding box
     - at most 24,033.1 um\ :sup:`2`
     - 24,033.1 um\ :sup:`2`, the same outline
   * - cells (synthesis / after layout)
     - at most 46,000, twice the specified size of about 23,000
     - 22,681 / 26,626
   * - DRC, LVS, routing, antennas
     - clean
     - no judged violation, as in release 1.0, with 27,732 markers not judged
   * - power on the workload
     - at most 31.0 mW from 1.1
     - 28.7 mW (estimate)

Closed
------

ECO 1 closed with its two design review findings, E1 and E2 (Design review,
ECO 1: capture SRAM clock gating).

Open
----

* The power figure charges each capture SRAM the 2 mW and the table the 3 mW
  that the limits set for the IR analysis, on top of their views' own
  energy. In release 1.1, 16 mW of the 28.7 mW is thus charged to capture
  SRAMs that the workload never clocks.
* Six of the eight SRAM clock gates of release 1.1 reach their ``scan_en``
  branch over 41 to 45 um of wire, since no flop lies in the channels
  between the SRAM pairs.
* Glitches on the gated SRAM clocks are not looked for, as for every clock
  and reset (Release 1.0, Open). The bench's check of the gated SRAM clocks
  assumes a simulation without delays.
