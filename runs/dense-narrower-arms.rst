Dense runs: narrower west arms
==============================

The plan welcomes a west arm narrower than 78.948 um in the same 0.432 um steps if it signs off, with
the utilization target following the arm. After release 4.0 was signed off, two flow runs asked how far
the dense configuration goes. Both ran the whole flow to GDS at commit ``d724ae7`` in build folders of
their own (``build/dense/arm_74.628``, ``build/dense/arm_70.308``), with release 4.0's configuration and
the arm and utilization on make's command line (``OUTLINE_WEST_ARM``, ``OUTLINE_UTILIZATION``), 7 threads
each, side by side. The utilization is the target for which the outline script derives exactly that
arm, and its floorplan raised no outline warning.

.. list-table:: The flow's final report (``6_final.rpt``, the hand-off extraction), and the sign-off for the narrowest
   :header-rows: 1

   * - arm
     - box (um\ :sup:`2`)
     - utilization, floorplan / routed
     - west arm below the row / band, routed
     - setup SS (ps)
     - hold FF (ps)
     - cells
   * - 78.948 um, release 4.0
     - 20,670.8
     - 65.89% / 68.09%
     - 70.2% / 55.8%
     - +30.5 (sign-off +32.5)
     - +12.4
     - 26,587
   * - 74.628 um, 10 steps narrower
     - 20,197.3
     - 68.1% target / 70.44%
     - 74.1% / 59.5%
     - +17.7
     - +13.1
     - 26,805
   * - 70.308 um, 20 steps narrower
     - 19,723.7
     - 70.5% target / 73.28%
     - 79.5% / 63.2%
     - +16.9 (sign-off +17.3)
     - +11.0 (sign-off +11.0)
     - 27,175

The narrowest arm was also judged by the sign-off command, with a copy of the dense configuration that
points at its build folder and leaves out the faults (``signoff run ... --only`` every group but lock,
coverage, mutants, faults and record, ``--out build/signoff/arm70``). All 26 groups that ran passed
(``SIGNOFF PARTIAL memmingen_et_dense_arm70 (not signed off): 26 passed``): setup +17.3 ps at SS, hold
+11.0 ps at FF, 28.47 mW, a static drop of 8.38 mV (1.20%) on VDD at the shaping table, worst slew
293.6 ps against 320, and the die area under the locked 20,671.0 um\ :sup:`2`. Its global route left
11 gcell edges over by one track, against 6 in release 4.0.

In the flow, setup falls by about 13 ps from the first narrowing and by 0.8 ps more from the second, while the west arm
fills from 70.2% to 79.5%. Both runs are one draw each, so the step between the two narrower arms lies
within the 11 ps that two draws of the dense trial differed by.

What was not run
----------------

- Neither arm is a release. A release at 70.308 um would need its own outline target, the own checks
  with their faults, the hand-off views with their loading check, the chip trials, the record of its
  figures and a release run. Release 4.0 stays at 78.948 um, the arm that its plan and review sized.
- The 74.628 um arm was not signed off, and the sign-off of the 70.308 um arm left out the lock,
  coverage, mutants, faults and record checks. The floorplan and targets checks were not run on either,
  since their outline target is release 4.0's.
