Chip-level trials of the dense abstract
=======================================

We repeated the chip-level trials of ``runs/compact-chip-trial.rst`` on the hand-off views of release
4.0 (``build/dense/flow/handoff/``), with ``make chip-trial CHIP_TRIAL_VIEWS=dense`` at the working tree
of the release commit's parent, the same eight trials and the same trial chip: an N instance above an
FS instance at x = 21.6 um, the FS origin at y = 23.22 um, converter stand-ins in the notches, and the
60 command and sense nets routed on M2 to M7. The die is the pair with a margin of 21.6 um, 231.768 x
267.3 um for the dense L. The eight trials took 19 s.

Results
-------

.. list-table:: ``make chip-trial CHIP_TRIAL_VIEWS=dense``
   :header-rows: 1

   * - trial
     - verdict
     - nets routed
     - pins without access
     - straps fed (V9 arrays)
     - violations (shorts)
     - nearest cell
   * - pair 3.24 um apart, cut-back 0.5 um
     - pass
     - 60 of 60
     - 0
     - 32 of 32 (110)
     - 0 (0)
     - 0.540 um
   * - pair 1.08 um apart
     - pass
     - 60 of 60
     - 0
     - 32 of 32 (110)
     - 0 (0)
     - 0.540 um
   * - pair 5.40 um apart
     - pass
     - 60 of 60
     - 0
     - 32 of 32 (110)
     - 0 (0)
     - 0.540 um
   * - N origin 0.27 um off the grid
     - fail, as predicted
     - 0 of 60, router stopped (DRT-0073)
     - 17
     - 32 of 32 (110)
     - not routed
     - 0.540 um
   * - FS origin 0.27 um off the grid
     - fail, as predicted
     - 0 of 60, router stopped (DRT-0073)
     - 17
     - 32 of 32 (110)
     - not routed
     - 0.540 um
   * - no row cut-back
     - fail, as predicted
     - 60 of 60
     - 0
     - 32 of 32 (110)
     - 2,441 (1,221 on M1, 1,220 on M2)
     - 0.000 um
   * - cut-back 1 um
     - pass
     - 60 of 60
     - 0
     - 32 of 32 (110)
     - 0 (0)
     - 1.026 um
   * - cut-back 2 um
     - pass
     - 60 of 60
     - 0
     - 32 of 32 (110)
     - 0 (0)
     - 2.052 um

Both rails were connected in every trial, and the closest V9 cut pitch was 0.090 um in every one. The
last line of the target was ``chip-trial: dense: 8 as expected, 0 not``.

.. image:: dense-chip-trial.png
   :alt: the pair trial of the dense L, with the converters in the shared opening and the Pad straps over both Ls

``dense-chip-trial.png`` shows the pair trial, drawn by OpenROAD from the trial's DEF on M4, M5, M9 and
Pad.

Findings
--------

The dense L behaves as the compact and the full L. The pair fits at 1.08, 3.24 and 5.40 um, the origins
must stay on the M4 track grid (the 17 pins without access are again ``cmd_data[15:0]`` and
``cmd_valid``), and the rows must stand back from the L. The shorts without a cut-back are the same
2,441, since they follow the height of the vertical edges, which the narrower arm does not change. Each
instance carries 16 M9 straps, 8 a rail, against 18 in release 3.0, so 32 straps are fed in place of 36.

What was not run
----------------

As for the compact L, the trials route only the converter nets of one pair at one x, and the grid
generator's V9 cut pitch of 0.090 um cannot show the 0.078 um spacing fault.
