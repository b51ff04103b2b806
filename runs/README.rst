Runs
====

One line for each layout run that decided something. Setup figures are at the
slow corner (SS, 0.63 V, 100 C), hold at the fast corner, both before the
clock tree (ideal clocks) unless the stage says otherwise. Overflow is the
number of gcell edges still short of tracks after a global route of the
placement. Area counts standard cells without taps. Figures that pass
through an SRAM rest on its typical view with a derate and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um\ :sup:`2`)
   * - `synth-first <synth-first.rst>`__
     - synthesis, TAPS = 4, ideal clocks and no wires
     - 130
     - 0.0
     - not read
     - not placed
     - not routed
     - 3,272 (9,242 with SRAMs)
   * - `001 <001-notch-pins.rst>`__ before
     - detailed route, trial outline at 28%
     - not read
     - not read
     - not read
     - not read
     - 94
     - not read
   * - `001 <001-notch-pins.rst>`__ after
     - detailed route, trial outline at 28%
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
   * - `002 <002-first-placement.rst>`__ before
     - global placement, cells over the notch, earlier netlist
     - 5.9
     - 0.0
     - -9.1
     - 139
     - not routed
     - 3,808.4
   * - `002 <002-first-placement.rst>`__
     - global placement
     - 24.3
     - 0.0
     - -5.5
     - 4
     - not routed
     - 3,816.9
   * - `002 <002-first-placement.rst>`__
     - detailed placement
     - 25.3
     - 0.0
     - -8.4
     - 2
     - not routed
     - 3,817.2
   * - `003 <003-clock-tree-and-route.rst>`__
     - clock tree, SRAMs on the register tree
     - 19.3
     - 0.0
     - 9.9
     - not routed
     - not routed
     - 3,983.3
   * - `003 <003-clock-tree-and-route.rst>`__
     - global route
     - 17.7
     - 0.0
     - 10.0
     - 0
     - not routed
     - 4,013.8
   * - `003 <003-clock-tree-and-route.rst>`__ before
     - detailed route, hold margin 10 ps, sign-off
     - 24.9
     - 0.0
     - 5.6
     - 0
     - 0
     - 4,013.8
   * - `003 <003-clock-tree-and-route.rst>`__
     - detailed route and ECO at 10 ps of hold, sign-off
     - 24.9
     - 0.0
     - 13.6
     - 0
     - 0
     - 4,045.3
   * - `004 <004-signoff.rst>`__
     - whole sign-off run, SIGNOFF PASS
     - 24.9
     - 0.0
     - 13.6
     - 0
     - 0
     - 4,045.3
   * - `005 <005-sense-under-reset.rst>`__
     - whole sign-off run after the sense-register fix, SIGNOFF PASS
     - 34.3
     - 0.0
     - 13.4
     - 0
     - 0
     - 4,071.4
   * - `006 <006-pairing-and-freeze.rst>`__
     - whole sign-off run after the pairing change, RTL freeze, SIGNOFF PASS
     - 21.8
     - 0.0
     - 12.8
     - 0
     - 0
     - 4,018.8
   * - `007 <007-final-limits.rst>`__
     - whole sign-off run against the final limits, with the equivalence jobs and the paths report, SIGNOFF PASS
     - 21.8
     - 0.0
     - 12.8
     - 0
     - 0
     - 4,018.8
   * - `008 <008-release-1.0.rst>`__
     - release 1.0: make release in a fresh clone of commit af8055c, SIGNOFF PASS
     - 21.8
     - 0.0
     - 12.8
     - 0
     - 0
     - 4,018.8
   * - `009 <009-eco1-release-1.1.rst>`__
     - ECO 1 on the routed database of release 1.0, whole sign-off of memmingen_et_eco1, SIGNOFF PASS
     - 21.7
     - 0.0
     - 12.8
     - 0
     - 0
     - 4,019.6
   * - `grade-first <grade-first.rst>`__
     - 1.1 GHz grade, first build at 909 ps, whole sign-off of memmingen_et_1g1, only the record check missing
     - 25.9
     - 0.0
     - 5.5
     - 0
     - 0
     - 4,150.4
   * - `grade-gate-drive <grade-gate-drive.rst>`__ before
     - 1.1 GHz grade with spares, tree builder's buffers under the capture gates, flow's final report
     - 21.6
     - 0.0
     - 10.7
     - not read
     - not read
     - 4,123.7
   * - `grade-gate-drive <grade-gate-drive.rst>`__ failed
     - buffers removed, ICGx1 left on each SRAM (SRAMs 90 ps late), flow's final report
     - 17.4
     - 0.0
     - 12.1
     - not read
     - not read
     - not read
   * - `grade-gate-drive <grade-gate-drive.rst>`__ after
     - buffers removed, each capture gate an ICGx4, flow's final report
     - 13.8
     - 0.0
     - 13.0
     - 0
     - not read
     - 4,123.6
   * - `010 <010-release-2.0.rst>`__ failed
     - release 2.0: make release in a fresh clone of commit 298d986, releases 1.0 and 1.1 pass, the grade fails two faults that run only at a release
     - 19.7
     - 0.0
     - 11.6
     - 0
     - 0
     - 4,123.6
   * - `010 <010-release-2.0.rst>`__
     - release 2.0, the 1.1 GHz grade at 909 ps: make release in a fresh clone of commit 46e4d1e, SIGNOFF PASS for all three designs
     - 19.7
     - 0.0
     - 11.6
     - 0
     - 0
     - 4,123.6
   * - `compact-trial <compact-trial.rst>`__ pairs
     - compact derivative, global placement, back-to-back SRAM pairs
     - 30.9
     - 0.0
     - -7.7
     - 126
     - not routed
     - 3,875.8
   * - `compact-trial <compact-trial.rst>`__ facing
     - compact derivative, global placement, facing SRAM pairs, chosen
     - 33.6
     - 0.0
     - -3.4
     - 6
     - not routed
     - 3,842.3
   * - `compact-density-and-width <compact-density-and-width.rst>`__
     - compact derivative with PLACE_DENSITY = 0.70, flow's final report
     - 28.9
     - 0.0
     - 12.4
     - not read
     - not read
     - not read
   * - `compact-density-and-width <compact-density-and-width.rst>`__
     - compact derivative with a west arm of 83.268 um, flow's final report, not signed off
     - 26.2
     - 0.0
     - 13.5
     - not read
     - not read
     - not read
   * - `011 <011-release-3.0.rst>`__ failed
     - compact derivative, first whole sign-off of memmingen_et_compact, one fault and the record missing
     - 42.4
     - 0.0
     - 12.6
     - 6
     - 0
     - 4,042.0
   * - `011 <011-release-3.0.rst>`__
     - release 3.0, the compact derivative: make release in a fresh clone of commit 5c08886, SIGNOFF PASS for all four designs
     - 42.4
     - 0.0
     - 12.6
     - 6
     - 0
     - 4,042.0
   * - `012 <012-handoff-revision.rst>`__
     - hand-off revision, no layout change: make release in a fresh clone of commit eb3cd09, SIGNOFF PASS for all four designs, release 3.0's figures shown
     - 42.4
     - 0.0
     - 12.6
     - 6
     - 0
     - 4,042.0
   * - `compact-chip-trial <compact-chip-trial.rst>`__
     - trial chip with an N and an FS instance of release 3.0's abstract, 60 converter nets routed
     - not timed
     - not timed
     - not timed
     - not read
     - 0 (2,441 shorts without row cut-back)
     - not read
   * - `dense-trial <dense-trial.rst>`__
     - dense derivative, global placement, facing SRAM pairs, release 3.0's settings
     - 35.3
     - 0.0
     - -4.9
     - 9
     - not routed
     - 3,826.9
   * - `013 <013-release-4.0.rst>`__ first
     - dense derivative with release 3.0's flow, sign-off with its timing, layout and electrical groups: 18 SE pins over the slew limit, sense pins off their offsets
     - 27.3
     - 0.0
     - 13.0
     - not read
     - 0
     - 4,031.1
   * - `013 <013-release-4.0.rst>`__ second
     - scan enable freed for slew repair, pins past short straps; whole sign-off passed but for two faults without the slack table's row
     - 25.1
     - 0.0
     - 12.0
     - not read
     - 0
     - 4,078.8
   * - `013 <013-release-4.0.rst>`__
     - release 4.0, the dense derivative with its own parasitics file: make release in a fresh clone of commit 98485d7, SIGNOFF PASS for all five designs
     - 32.5
     - 0.0
     - 12.4
     - 6
     - 0
     - 4,015.1
   * - `dense-chip-trial <dense-chip-trial.rst>`__
     - trial chip with an N and an FS instance of release 4.0's abstract, 60 converter nets routed
     - not timed
     - not timed
     - not timed
     - not read
     - 0 (2,441 shorts without row cut-back)
     - not read
   * - `dense-narrower-arms <dense-narrower-arms.rst>`__
     - dense configuration with a west arm of 74.628 um, flow's final report, not signed off
     - 17.7
     - 0.0
     - 13.1
     - not read
     - not read
     - 4,025.0
   * - `dense-narrower-arms <dense-narrower-arms.rst>`__
     - dense configuration with a west arm of 70.308 um, sign-off without lock, coverage, mutants, faults and record: 26 groups passed, not released
     - 17.3
     - 0.0
     - 11.0
     - 11
     - 0
     - 4,081.3

Simulation records
------------------

* `lms-pass-time <lms-pass-time.rst>`__: the LMS pass time over 720 sense
  streams from one sample a slot to none, against the bound of 12 N + N/2 +
  64 cycles (``make lms-pass-time``).
