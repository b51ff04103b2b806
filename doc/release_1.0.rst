Release 1.0
===========

Release 1.0 is Memmingen-ET at 1.0 GHz in the full L, the flat ASAP7 macro
with nine SRAMs along the north edge and the envelope converter in the notch.
It is commit ``af8055c`` (``runs/008-release-1.0.rst``). Its RTL, bench, cases
and constraints stay as they are, and ``make final`` rebuilds its routed
netlist byte for byte.

Layout
------

.. image:: memmingen_et.png
   :alt: routed layout with each unit's cells in its own colour, SRAMs along the north edge, the notch in the south-east

The picture is drawn from the routed layout of release 1.0 (run 007) by
``make doc/memmingen_et.png``. The cells of each unit are drawn in their own
colour, the SRAMs with their instance names, the pins by interface and the
notch. Routing is not drawn. The router's full view is
``build/flow/reports/final.png`` (``make final``).

RTL freeze
----------

The RTL was frozen at commit ``384a0f0``. Synthesis gives 22,604 cells (3,922
flops), 3,402.1 um\ :sup:`2` of standard cells, 3,688.0 um\ :sup:`2` with every
flop as its scan twin, and 9,657.0 um\ :sup:`2` with the nine SRAMs. At 54%
utilization the outline is the L with H = 109.62 um, a bounding box of
219.24 x 109.62 um without its south-east quarter (x 109.62 to 219.24 um, y 0
to 54.81 um). That is 18,024.8 um\ :sup:`2` of L at 53.58%
(``runs/006-pairing-and-freeze.rst``).

The plan's first estimate of 48,000 cells was corrected to about 23,000 in
the specification (Size), with the memory depth at its largest allowed value,
four taps.

Sign-off
--------

Release 1.0 is signed off with SIGNOFF PASS on 29 checks and every own
check. ``make release`` ran in a fresh clone of ``af8055c`` beside the locked
limits, with no build folder, and built everything from synthesis to the
hand-off views (run 008). The routed netlist of that run is byte for byte the
one of run 007. Release 1.0 passed again in each later release run (Release
1.1, Release 2.0, Release 3.0 and Hand-off revision, each under Sign-off).

The block is one flat level with no hardened partition inside, so there is
no hierarchy for flat timing to join, and the sign-off run's timing is the
block's whole timing.

The equivalence job in ``tools/`` proves the synthesized netlist and
``6_final.v`` (the netlist after the ECO stage, from which the GDS and the
hand-off views are written) equal to the RTL in full, in functional mode, and
fails on any undecided point. The sign-off's ``equiv`` check proves the final
netlist equal to the synthesized one. Its ``rtl`` check leaves 124 of 12,468
compare points of release 1.0 in ``u_interp.operand_q`` to random cycles,
which the job's proof of ``6_final.v`` covers.

Figures
-------

Loop slack and SRAM hold come from ``make paths``, which times the sign-off
run's own database with its own parasitics, and the Vt share from
``make targets``. Timing and power that pass through an SRAM rest on its
typical-only view with a 10% derate and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0 (run 008)
   * - core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty
     - 1.0 GHz, slack >= 0
     - +21.8 ps (func and shift)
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
     - met, crossings bounded by one destination period
   * - forward latency, input register to command register
     - <= 32 cycles
     - 27 cycles
   * - sustained command rate
     - >= 983.0 MS/s
     - 983.04 MS/s
   * - port registers against the mean clock arrival
     - within 30 ps
     - within 9.9 ps
   * - SLVT share of cells
     - <= 35%
     - 9.0%
   * - static IR drop per rail (2 mW per capture SRAM, 3 mW for the table)
     - <= 3%
     - 1.07%
   * - utilization over the L at the floorplan
     - 54%
     - 53.58% (55.41% after routing)
   * - signal layers
     - M1 to M7, power on M8 and M9
     - met
   * - die area, the L's bounding box
     - at most 24,033.1 um\ :sup:`2`
     - 24,033.1 um\ :sup:`2` (219.24 x 109.62 um)
   * - cells (synthesis / after layout)
     - at most 46,000, twice the specified size of about 23,000
     - 22,604 / 26,642
   * - DRC, LVS, routing, antennas
     - clean
     - no judged violation. The DRC deck ran on 49 of 242 windows, and its
       27,749 markers in the rules that stock blocks also break are not
       judged. The kit has no antenna rules.
   * - power on the workload
     - none in 1.0
     - 50.3 mW (estimate)

Closed
------

The following are closed, and every later release is built on them:

* the specification, the reference model and its tests
* the RTL and the testbench (9 runs, bit-exact against the model, 99.8% lines
  and 99.7% branches covered, every drawn mutant caught)
* constraints for both modes
* the flow from synthesis to GDS with its ECO stage
* the hand-off views with their loading check, and the integration notes
  (Integration notes)
* the twelve design review findings (Design review)

Open
----

* The hand-off LEF draws the L on an OVERLAP layer that the kit lacks, so
  the chip must read ``overlap_layer.lef`` after the technology LEF.
  OpenROAD's own placer takes the L but checks no overlap between macros,
  so a converter placed over the L is not flagged there.
* The SRAMs have typical views only, so every figure through them is an
  estimate. They are empty cells in the GDS, and the sign-off DRC deck treats
  them as black boxes.
* The power figure charges each capture SRAM the 2 mW and the table the 3 mW
  that the limits set for the IR analysis, on top of their views' own
  energy (Release 1.1, Open).
* The sign-off DRC deck runs on 49 of the die's 242 windows a run. The kit
  has no antenna rules.
* The equivalence proofs are in functional mode only. Shift mode is covered
  by the scan shift simulation, and glitches on clocks and resets are not
  looked for.
* The Dadda column blocks of ``et_basis`` and ``et_polynomial`` repeat each
  other, and the synthesizer leaves x defaults in case multiplexers, which
  the equivalence proofs treat as free. Both stay, since the RTL is frozen.
