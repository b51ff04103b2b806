Run 013: release 4.0, the dense derivative
==========================================

Release 4.0 is release 1.1 at 1.0 GHz in a box 20 steps of 0.432 um narrower than release 3.0's: the
same notch (109.62 x 54.81 um) and H, a west arm of 78.948 um, 188.568 x 109.62 = 20,670.8
um\ :sup:`2`, 4.4% under release 3.0 and 14.0% under release 1.0. The netlist is the one of
``make eco1-synth`` (SHA-256 ``91e570d379a5...``), synthesized again in ``build/dense/synth``, and no
RTL change was needed. The layout is built in ``build/dense`` with ``flow/config_dense.mk``, which
includes release 3.0's settings. This record covers the trial, the three layouts that decided the
configuration, the added cells and the wire estimates, and the release run.

Trial
-----

``make dense-trial`` (``runs/dense-trial.rst``) placed the netlist globally in the dense L with the
facing row and release 3.0's settings. The west arm below the SRAM row filled to 67.8% and the band
above the notch to 53.2%, the busiest channel mouth was used to 83.2% on average (79.2% in release
3.0's trial) and the band at the inner corner to 85.6% (84.6%), and placed setup at SS was +35.3 ps.
The outline and the facing row were kept.

Layouts
-------

The first layout ran release 3.0's flow in the dense outline, with the ECO stage timing and repairing
on OpenROAD's extraction of its own routed DEF (``ECO_EXTRACTION = openroad``, the hand-off
extraction). The sign-off, run with its timing, layout and electrical groups, failed one check::

    FAIL  electrical   11 of 13 items passed, 84 s
            fail slew/func/SS: 18 pins over; worst u_lms.g_tap_row[0].u_row_gate.u_icg/SE 0.339 ns (at most 0.32), ...

The 18 pins hang on one inverter of the scan enable's tree, ``rebuffer329``, whose net runs 97 um from
x = 29 um to an LMS clock gate at x = 126 um. The functional constraints hold ``scan_en`` at 0, and the
layout tool gives a net that case analysis holds constant no slew: in its session the pin read
76.7 ps, and 338.8 ps once the case analysis was lifted. So no repair of the flow ever saw the tree,
while the sign-off holds its slew to the limit in every mode. Release 3.0 passed by chance, its worst
slew being 267.5 ps elsewhere. ``ECO_CASE_LIFTED_PORTS = scan_en`` now frees the port while the ECO
stage counts and repairs slew, load and fanout; the next layout's ECO stage found 12 such misses and
left none.

The floorplan check of that layout also failed its pin reference: ``sense_data[2]`` to ``[10]`` stood
0.048 to 0.288 um from their offsets from the inner corner. The pin script kept two tracks clear of
every M5 supply strap, and the dense grid has a short M5 strap at x = 161.052 um, from y = 104.05 to
108.56 um beside an SRAM halo, 50 um above the notch edge where the sense pins stand. It took one track
in their stretch, and the pins spread over one track fewer. Straps that end more than 10 um inside an
edge now take no track (``flow/pins.tcl``). The floorplans of releases 1.0, 2.0 and 3.0 rebuilt with
all 221 pins where their routed DEFs have them, and the dense pins match the reference to 0.000 um.

The second layout, with both fixes, closed with +25.1 ps of setup at SS and +12.0 ps of hold at FF in
the sign-off, with 27,136 cells. The third differs only by the parasitics file of the next section. It
closed with +32.5 ps and +12.4 ps and 26,587 cells, and is the release.

.. list-table:: The three layouts (sign-off figures; the flow's final report in parentheses)
   :header-rows: 1

   * - layout
     - setup SS (ps)
     - hold FF (ps)
     - cells
     - cell area (um\ :sup:`2`)
     - routed utilization of the L
     - sign-off
   * - release 3.0's flow
     - +27.3 (+27.0)
     - +13.0
     - 26,912
     - 4,031.1
     - 68.20%
     - electrical failed, sense pins off their offsets
   * - scan enable freed, pins fixed
     - +25.1 (+24.6)
     - +12.0
     - 27,136
     - 4,078.8
     - 68.53%
     - passed but for the faults that need the dense row of the slack table
   * - the dense parasitics file (release)
     - +32.5 (+30.5)
     - +12.4
     - 26,587
     - 4,015.1
     - 68.09%
     - SIGNOFF PASS

Wire estimates against extraction
---------------------------------

``make wire-rc-compare`` (``flow/analysis.mk``, ``flow/wire_rc_compare.tcl`` and ``.py``) estimates the
routed nets of a final DEF from the placement and from a global route, in OpenROAD and in the layout
tool, and compares each net and the timing with OpenROAD's extraction of the same DEF. On release
3.0's routed nets (30,305 nets):

.. list-table:: Release 3.0, extraction over the placement estimate
   :header-rows: 1

   * - nets
     - capacitance, sum / median net
     - resistance, sum / median net
     - capacitance per micron, estimate / extraction
   * - data nets
     - 0.934 / 0.830
     - 1.077 / 1.307
     - 0.1733 / 0.1619 fF/um
   * - clock trunk nets
     - 0.804 / 0.771
     - 0.858 / 0.770
     - 0.1716 / 0.1379 fF/um
   * - data nets, the layout tool's global-route estimate
     - 0.875 / 0.830
     - 0.943 / 0.935
     - 0.1851 / 0.1619 fF/um

So the estimate reads data-net capacitance 7% high per micron (17% on nets under 5 um), the trunk's
20% and the global route's 12.5%. Resistance shows no bias of one sign: the extraction has more at the
vias of short nets and less per micron on long ones, and fits of 29.1 and 35.8 ohm/um moved median
setup by 0.3 ps at most. The dense configuration alone names ``flow/rc_dense.tcl``, which sets signal
wires to 0.162 fF/um, the clock trunk to 0.138 fF/um and the global route's layer capacitance to 0.875
times the platform's, and keeps every resistance. The layout tool prices clock trunks by their layers,
not by the clock wire setting, so a run that also left out ``flow/pre_cts.tcl``'s M5 line gave the
same cells and slack (``tools/README.rst``). On the dense release's own routed nets the estimate now
reads data-net capacitance 2.9% low in sum (0.1620 against 0.1667 fF/um) and the trunk's 7% high
(0.1501 against 0.1403 fF/um).

Added cells by stage
--------------------

``make added-cells`` (``flow/added_cells.tcl`` and ``.py``) lists every instance of each stage
database and counts the standard cells that layout added to the synthesized netlist by the stage
that added them. Taps, fill and decaps are left out, and spare gates are counted. Both tables balance
against the first and last stage.

.. list-table:: Cells added and kept to the final database, by stage (area in um\ :sup:`2`)
   :header-rows: 1

   * - stage and kind
     - release 3.0
     - release 4.0
   * - floorplan: tie cells
     - 28 (1.2)
     - 28 (1.2)
   * - global placement: repair buffers
     - 1,489 (96.5)
     - 1,183 (76.4)
   * - global placement: port buffers, in / out
     - 137 / 73 (18.2)
     - 137 / 73 (17.5)
   * - global placement: spare gates and ties
     - 154 (15.3)
     - 132 (13.1)
   * - clock tree: buffers, and the table's clock buffer
     - 326 (58.8)
     - 211 (45.2)
   * - post-tree repair: buffers / remapped logic
     - 159 / 0 (9.8)
     - 187 / 715 (83.5)
   * - post-tree hold buffers
     - 850 (66.2)
     - 997 (76.2)
   * - global route: repair buffers and remapped logic
     - 76 (7.8)
     - 0
   * - global route: hold buffers
     - 627 (48.1)
     - 703 (53.1)
   * - ECO: hold buffers
     - 489 (28.5)
     - 512 (29.9)
   * - added and kept
     - 4,408 (350.3)
     - 4,878 (396.2)
   * - synthesized cells removed
     - 204 (13.9)
     - 963 (84.6)
   * - net change, cells (area, resizing included)
     - +4,204 (+636.1)
     - +3,915 (+609.2)

The dense layout adds 289 cells and 26.9 um\ :sup:`2` fewer than release 3.0. Placement repair buffers
fall by 306 and the clock tree by 115 buffers, and post-tree repair remaps 715 cells in place of 857
synthesized ones. Hold buffers rise from 1,966 to 2,212, of which the ECO stage's 512 come from timing
on OpenROAD's extraction, which reads hold up to 1.8 ps worse than the layout tool's at the inputs.
Every ECO hold buffer is an HB1xp67, a master that ``DONT_USE_CELLS`` bars elsewhere, because the ECO
stage does not apply that list; the sign-off accepts the cell, and the stage was left as it is so that
the released databases rebuild.

Release figures
---------------

The figures come from the sign-off run of the release layout in ``build/dense`` (SIGNOFF PASS, 30
checks, ten faults), from ``make paths`` on its database, ``make targets`` and ``make region-density``.
``make release`` in a fresh clone of commit ``98485d7`` beside the locked limits, with no build
folder, gave SIGNOFF PASS for all five designs with every own check in 51 min 11 s:
``memmingen_et_dense`` with 31 checks passed, its ten faults and its record of 35 figures. The routed
netlists of releases 1.0 to 3.0 are run 012's byte for byte (``6dd21225...``, ``493f3613...``,
``1bd17d0b...``, ``94b8c572...``), and release 4.0's (``af0db50e50fd...``, final DEF
``2acafb446f0f...``) is the one of the runs above. The commits after ``98485d7`` change only
documents, run records and the pictures.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (run 011)
     - release 4.0
   * - die area, the L's box
     - 21,617.9 um\ :sup:`2` (197.208 x 109.62 um)
     - 20,670.8 um\ :sup:`2` (188.568 x 109.62 um), at most 20,671.0
   * - utilization of the L at the floorplan / routed
     - 61.89% / 64.13%
     - 65.89% / 68.09%
   * - west arm below the SRAM row, routed
     - 64.3%
     - 70.2%
   * - band above the notch, routed
     - 51.4%
     - 55.8%
   * - SRAM channels, routed
     - 0.9 to 3.1%
     - 2.0 to 3.3%
   * - setup at SS, func / shift
     - +42.4 / +5,579.0 ps
     - +32.5 / +5,577.9 ps
   * - hold at FF
     - +12.6 ps
     - +12.4 ps
   * - slew loop, setup SS / hold FF
     - +117.0 / +45.1 ps, allows 1.13 GHz
     - +149.2 / +43.6 ps, allows 1.175 GHz
   * - training accumulator, setup SS / hold FF
     - +147.4 / +48.4 ps, allows 1.17 GHz
     - +140.5 / +50.0 ps, allows 1.163 GHz
   * - worst ``clk`` path
     - a CORDIC stage's add and shift
     - ``u_shaping.word_fraction_q[5]`` to ``correction_q[14]``, the table's interpolation
   * - AXI setup at SS
     - +479.0 ps
     - +477.9 ps
   * - port registers against the mean arrival, ``clk``
     - within 9.3 ps
     - within 8.1 ps
   * - clock skew of ``clk``
     - 18.7 ps
     - 18.6 ps
   * - power on the workload (macro / clock / leakage)
     - 28.52 mW (22.86 / 1.18 / 1.21)
     - 28.47 mW (22.86 / 1.13 / 1.20)
   * - static IR drop, VDD / VSS
     - 1.58% (11.06 / 7.06 mV) at the shaping table
     - 1.16% (8.15 / 7.29 mV), worst at the shaping table, (31.828, 23.328) um
   * - SLVT share of cells
     - 9.0%
     - 6.9%
   * - cells after synthesis / layout
     - 22,672 / 26,876
     - 22,672 / 26,587 (132 of them spare gates in 12 clusters)
   * - wire length
     - 211,049 um
     - 199,811 um
   * - M9 straps a rail
     - 9
     - 8
   * - notch pins, ``clk`` and ``rst_n`` against the reference
     - 0.000 um
     - 0.000 um

The sign-off's drop analysis puts the worst VDD cell at the shaping table, as in release 3.0, but at
8.15 mV against 11.06. In release 3.0 the nearest VDD strap on M9 ran along the table's east edge
(x = 38.448 um, the table from 30.672 to 39.032 um), 3.6 um from the worst cell. In release 4.0 one
crosses the table at x = 29.808 um (the table from 27.648 to 36.008 um), 2.0 um from the worst cell. The worst ``clk`` path moved from the CORDIC to the shaping
table's interpolation, and both are set by logic depth. The slew loop gained 32 ps and the training
accumulator lost 7 ps, and both are met with room at 1.0 GHz.

The hand-off views time as the sign-off does. In functional mode at SS they read setup 2.05 ps worse
than the sign-off, and in shift mode 1.15 ps worse, both from the checking timer's delay calculation
and pessimistic. Every other figure is within 0.4 ps. The chip-level trials with the dense abstract
gave 8 of 8 verdicts as predicted (``runs/dense-chip-trial.rst``).

Faults
------

The dense configuration carries release 3.0's ten faults on the dense build, and each failed its
check in the copy: ``slvt_everywhere`` and ``sense_pin_off_the_notch_offset`` (targets),
``cell_in_the_western_notch`` and ``command_pin_one_track_off`` (floorplan check),
``bvalid_without_reset`` (four-state), ``broken_scan_chain`` (scan shift),
``synthesized_irq_not_inverted`` and ``final_command_bit_inverted`` (equivalence),
``abstract_without_irq`` and ``views_with_half_the_capacitance`` (hand-off check). The last two failed
"without the fault" in the first whole run: the copy has no earlier sign-off report, and the slack
table, which took only a report whose verdict passed, had no dense row. The table now takes a report
whose slack check passed on the final DEF as it stands.

CI
--

``.ci/run`` in a fresh clone of ``b3d7df9`` (the code of the release, with the records before this
one) with an empty home folder passed all 16 steps (``ci: 16 passed, 0 failed``) in 12 min 2 s, the
dense flow to global placement, its placed equivalence and its early sign-off among them. The
floorplan check read ``check outline: pass (H = 109.620 um, west arm 78.948 um, dense target)``.

What was not run
----------------

- No arm narrower than 78.948 um was tried before the release. Two were tried after it
  (``runs/dense-narrower-arms.rst``) and are not releases.
- TT was not compared between the views and the sign-off.
- The parasitics file was fitted on release 3.0's nets; on the dense nets its estimate reads 2.9% low.
  The global route's layer split was not measured.
- Each layout is one draw of the placer. The dense trial's two draws differed by 11 ps of placed setup.
- The ECO stage's hold buffers are masters that the flow's dont-use list bars elsewhere.
- The open items of release 3.0 stand (typical-only SRAM views, DRC on a part of the windows, no
  antenna rules, equivalence in functional mode only, spare gates unused).
