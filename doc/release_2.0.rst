Release 2.0
===========

Release 2.0 is the 1.1 GHz grade of release 1.1, and is commit ``6a381e0``
(``runs/010-release-2.0.rst``). It has the same patched RTL and bench,
synthesized and laid out afresh at 909 ps (``axi_clk`` at 1,818 ps) in
``build/grade`` with ``constraints/func_1g1.sdc`` and ``flow/config_1g1.mk``,
in the same L, pins, SRAM placement, supply grid and abstract. No RTL change
was needed. The layout carries 21 clusters of spare gates for metal-only
fixes.

Layout
------

.. image:: memmingen_et_1g1.png
   :alt: routed layout of the 1.1 GHz grade with each unit's cells in its own colour, SRAMs along the north edge, the notch in the south-east

The grade is a new layout in the same outline, drawn as the picture of
release 1.0 is (Release 1.0, Layout) by ``make doc/memmingen_et_1g1.png``.

Sign-off
--------

Release 2.0 is signed off. ``make release`` in a fresh clone of ``46e4d1e``
gave SIGNOFF PASS for ``memmingen_et_1g1``, including its [frozen] table
against release 1.1 (ports, pins, pin order and outline) and its six faults,
and every own check passed. In the same run releases 1.0 and 1.1 passed
again, their routed netlists byte for byte as in run 009. The figures below
come from that run. The commits after ``46e4d1e`` up to ``6a381e0`` change
only documents, run records and two comments, after which the grade rebuilt
to the same routed netlist.

Figures
-------

Loop slack and SRAM hold come from ``make paths`` and the Vt share from
``make targets``. Timing and power that pass through an SRAM rest on its
typical-only view with a 10% derate and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 2.0 (run 010)
   * - core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty
     - 1.1 GHz, slack >= 0
     - +19.7 ps at 909 ps (func), +5,614.0 ps (shift)
   * - hold at FF, 8 ps uncertainty
     - slack >= 0
     - +11.6 ps
   * - slew-limiter loop ``u_slew.command_q``, setup SS / hold FF
     - one cycle
     - +107.8 ps / +50.0 ps (allows 1.25 GHz)
   * - training accumulator ``u_lms.accumulator_q``, setup SS / hold FF
     - one cycle
     - +153.9 ps / +65.9 ps (allows 1.32 GHz)
   * - AXI4-Lite clock
     - 500 MHz, asynchronous
     - 550 MHz (1,818 ps), +332.0 ps
   * - forward latency, input register to command register
     - <= 32 cycles
     - 27 cycles (24.5 ns)
   * - sustained command rate
     - >= 983.0 MS/s
     - 1,081.45 MS/s, the bench's frame at 909 ps
   * - port registers against the mean clock arrival
     - within 30 ps
     - within 7.1 ps
   * - SLVT share of cells
     - <= 35%
     - 11.9%
   * - static IR drop per rail (2 mW per capture SRAM, 3 mW for the table)
     - <= 3%
     - 1.12%
   * - utilization over the L at the floorplan
     - 54%
     - 53.80% (55.99% after routing, 55.87% without the spare gates)
   * - signal layers
     - M1 to M7, power on M8 and M9
     - met, the same supply grid
   * - die area, the L's bounding box
     - at most 24,033.1 um\ :sup:`2`
     - 24,033.1 um\ :sup:`2`, the same outline, pins and abstract
   * - cells (synthesis / after layout)
     - at most 46,000, twice the specified size of about 23,000
     - 23,148 / 27,747 (231 of them spare gates)
   * - DRC, LVS, routing, antennas
     - clean
     - no judged violation, as in release 1.0, with 27,789 markers not judged
   * - power on the workload
     - at most 31.0 mW
     - 29.6 mW (estimate, at 909 ps)

Closed
------

The grade closed with its four design review findings, G1 to G4 (Design
review, Release 2.0: the 1.1 GHz grade).

Open
----

* Release 2.0 is timed and simulated with ``axi_clk`` at 550 MHz, and its
  power is taken at 1,081 MS/s of commands (the specification, Grades and
  Power).
* The spare gates have not yet served a metal-only fix.
* The hand-off views time three figures of release 2.0 more than 1 ps off
  the sign-off, all pessimistic (Hand-off revision, Open).
* The paths report (``make paths``) has no fault in the sign-off
  configuration, since a fault's copy keeps only ``report.json`` of a
  sign-off run's folder and the report times that run's own database. A run
  outside the sign-off command, on constraints with ``clk`` at 1,000 ps,
  failed it (run 010).
