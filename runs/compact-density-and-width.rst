Derivative runs: placement density and a narrower arm
=====================================================

After the first routed run of the compact derivative, with the facing SRAM row and the release's
settings, two flow runs asked whether a setting or a smaller box would serve better. Both ran the
whole flow to the final report in build folders of their own, on the netlist and commit of run 011's
first sign-off (``91adcde``), and were judged by the flow's final report (``6_final.rpt``, the
flow's extraction). Neither was signed off.

.. list-table::
   :header-rows: 1

   * - run
     - setting on the command line
     - setup SS (ps)
     - hold FF (ps)
     - utilization routed
   * - derivative as released
     - none (``PLACE_DENSITY`` 0.60, which the placer lifts to 0.68, GPL-0302)
     - +34.7
     - +13.6
     - 64.13%
   * - explicit density
     - ``PLACE_DENSITY=0.70``
     - +28.9
     - +12.4
     - not read
   * - arm ten steps narrower
     - ``OUTLINE_WEST_ARM=83.268`` (box 192.888 x 109.62 um, 21,144.4 um\ :sup:`2`)
     - +26.2
     - +13.5
     - 66.50%

- An explicit density of 0.70 cost 5.8 ps against the placer's own lift of the release's 0.60, so
  the derivative keeps the release's setting, and the warning GPL-0302 stands in its logs.
- The arm 4.32 um narrower also closed in the flow, with the outline step warning FLW-0967, since
  at 61.9% the netlist asks for 87.588 um. It would need the utilization target raised to about 64%,
  which the plan and review sized the logic room against, and it was not taken further: no sign-off,
  DRC or hand-off was run on it. The release keeps the planned box of 197.208 um.
