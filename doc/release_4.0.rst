Release 4.0
===========

Release 4.0 is the dense derivative of release 1.1 at 1.0 GHz, in a box of 188.568 x 109.62 um with
the same notch, and is commit ``bd7a0e2`` (``runs/013-release-4.0.rst``). It has the same patched
RTL, bench and constraints at 1.0 GHz, synthesized to the same netlist as ``make eco1-synth`` and
laid out afresh in ``build/dense`` with ``flow/config_dense.mk``, which takes release 3.0's settings.
Its west arm is 78.948 um wide, 20 steps of 0.432 um under release 3.0's. The die is 20,670.8
um\ :sup:`2` against at most 20,671.0 um\ :sup:`2`, 4.4% under release 3.0 and 14.0% under release
1.0, and the floorplan's cells and macros fill the L to 65.89%. No RTL change was needed. The capture
SRAMs stand in facing pairs as in release 3.0, checked first at a trial placement
(``runs/dense-trial.rst``), and the layout carries 12 clusters of spare gates.

Three settings differ from release 3.0. Placement and global routing estimate wires with
``flow/rc_dense.tcl``, fitted to release 3.0's routed nets, where the estimate read wire capacitance
7% high. The ECO stage times and repairs on OpenROAD's extraction of its own routed DEF, which is the
sign-off's reading (``ECO_EXTRACTION = openroad``). It also frees ``scan_en`` from its case analysis
while it counts and repairs slew, since the timer gives the scan enable's tree no slew while the
port is held constant (``ECO_CASE_LIFTED_PORTS``).

Layout
------

.. image:: memmingen_et_dense.png
   :alt: routed layout of the dense derivative, the SRAMs in facing pairs along the north edge, the notch in the south-east

The picture is drawn from the routed layout of release 4.0 (run 013) by
``make doc/memmingen_et_dense.png``, each unit's cells in its own colour.

Sign-off
--------

Release 4.0 is signed off. ``make release`` in a fresh clone of ``98485d7`` gave SIGNOFF PASS
for ``memmingen_et_dense``, including its [frozen] table against release 3.0 (ports and pin order)
and its ten faults, and every own check passed. The targets check found every notch pin, ``clk`` and
``rst_n`` at 0.000 um from its place in release 1.1. In the same run releases 1.0, 1.1, 2.0 and 3.0
passed again, their routed netlists byte for byte as in run 012. The figures below come from that
run's layout, which is the one signed off in ``build/dense`` before it.

Figures
-------

Loop slack and SRAM hold come from ``make paths`` and the Vt share from ``make targets``. Timing and
power that pass through an SRAM rest on its typical-only view with a 10% derate and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 4.0 (run 013)
   * - core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty
     - 1.0 GHz, slack >= 0
     - +32.5 ps (func), +5,577.9 ps (shift)
   * - hold at FF, 8 ps uncertainty
     - slack >= 0
     - +12.4 ps
   * - slew-limiter loop ``u_slew.command_q``, setup SS / hold FF
     - one cycle
     - +149.2 ps / +43.6 ps (allows 1.175 GHz)
   * - training accumulator ``u_lms.accumulator_q``, setup SS / hold FF
     - one cycle
     - +140.5 ps / +50.0 ps (allows 1.163 GHz)
   * - AXI4-Lite clock
     - 500 MHz, asynchronous
     - met, +477.9 ps at 2,000 ps
   * - forward latency, input register to command register
     - <= 32 cycles
     - 27 cycles
   * - sustained command rate
     - >= 983.0 MS/s
     - 983.04 MS/s
   * - port registers against the mean clock arrival
     - within 30 ps
     - within 8.1 ps
   * - SLVT share of cells
     - <= 35%
     - 6.9%
   * - static IR drop per rail (2 mW per capture SRAM, 3 mW for the table)
     - <= 3%
     - 1.16% (8.15 mV on VDD at the shaping table)
   * - utilization over the L at the floorplan
     - 65.9% of its own L
     - 65.89% of the dense L (68.09% after routing)
   * - signal layers
     - M1 to M7, power on M8 and M9
     - met, the same supply grid cut to the dense L, 8 M9 straps a rail
   * - die area, the L's bounding box
     - at most 20,671.0 um\ :sup:`2`
     - 20,670.8 um\ :sup:`2` (188.568 x 109.62 um)
   * - cells (synthesis / after layout)
     - at most 46,000, twice the specified size of about 23,000
     - 22,672 / 26,587 (132 of them spare gates)
   * - DRC, LVS, routing, antennas
     - clean
     - no judged violation. The DRC deck ran on 42 of 209 windows, and its 25,042 markers in the
       14 rules that stock blocks also break are not judged.
   * - power on the workload
     - at most 31.0 mW
     - 28.5 mW (estimate)

Closed
------

The derivative closed with its four design review findings, D1 to D4 (Design review, Release 4.0:
the dense derivative). The routed logic fills the free rows of the west arm below the SRAM row to
70.2% and the band above the notch to 55.8% (``make region-density``), against 64.3% and 51.4% in
release 3.0.

Open
----

* The ECO stage's hold buffers are HB1xp67, which the flow's dont-use list bars elsewhere, because
  that stage does not apply the list. The sign-off accepts the cell.
* ``flow/rc_dense.tcl`` was fitted on release 3.0's nets, and on the dense nets its estimate reads
  wire capacitance 2.9% low. The global route's split between layers was not measured.
* Arms of 74.628 and 70.308 um closed in the dense flow after the release, and the sign-off passed
  every group it ran on the second, but neither is a release (``runs/dense-narrower-arms.rst``).
* The open items of release 3.0 stand for this release too: typical-only SRAM views, the DRC deck on
  a part of the windows and no antenna rules, equivalence in functional mode only, spare gates that
  have not yet served a fix, and the limits of the chip-level trials (``runs/dense-chip-trial.rst``).
