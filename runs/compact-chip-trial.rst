Chip-level trials of the compact abstract
=========================================

The placement and power rules of ``doc/integration.rst`` (mirrored pairs, the
track grid, the row cut-back and the feed of the M9 straps from Pad) came from
trial chip floorplans on the full L whose scripts were not kept. We repeated
them on release 3.0's abstract, and on release 1.1's beside it, with scripts
that are now part of the flow:

* ``make chip-trial`` runs the trials on the views in
  ``build/compact/flow/handoff/``, and ``make chip-trial
  CHIP_TRIAL_VIEWS=full`` on those in ``build/eco1/flow/handoff/``
  (``flow/chip_trial.mk``, ``flow/chip_trial.tcl``);
* each trial is one run of the layout tool, with 4 threads, and writes its log
  and its stand-in LEF, netlist, DEF and check reports under
  ``build/chip_trial/compact/`` or ``build/chip_trial/full/``;
* the target fails when a trial's verdict differs from what the rules
  predict. It did so with the off-grid trial set to pass
  (``chip-trial: compact: 0 as expected, 1 not``).

Each set of eight trials took about 20 s.

The runs were made on the working tree of commit ``b7d26cc`` with these
scripts added.

Trial chip
----------

The chip holds an N instance above an FS instance, both at x = 21.6 um. The
FS origin is at y = 23.22 um (1.62 um plus ten steps of 2.16 um), and the N
origin stands the gap above the FS instance (y = 136.08 um for a gap of
3.24 um). The die is the pair with a margin of 21.6 um, 240.408 x 267.3 um
for the compact L and 262.44 x 267.3 um for the full L.

* Each notch holds a converter stand-in written by the script: a macro with
  pins only, 5 um clear of both notch edges, whose pins lie on the tracks of
  the block pins they face. Only the 30 command and sense nets of each block
  are connected, 60 nets in all.
* Rows cover the core and are cut back by the given distance from the west
  arm and from the arm beside the notch of each L, and at the notch itself
  with no halo. 38 buffers start on the sides of the arms and are legalized
  onto the rows.
* The chip's grid has M1 and M2 rails and M5, M6 and M7 straps as the block's
  grid, cut around the Ls, and Pad straps 1.6 um wide with one VDD and one
  VSS strap every 21.6 um, over everything. Each instance has a macro grid
  that joins its M9 straps to the Pad straps with a V9 cut pitch of 0.089 um,
  and whose halo is the cut-back on the closed sides of its box and 0 on the
  open sides of the notch.
* Global and detailed routing of the 60 nets on M2 to M7, then the router's
  check of the whole chip and ``check_power_grid`` on each rail.

Results
-------

.. list-table:: ``make chip-trial``, compact L (release 3.0); the full L (release 1.1) gave the same figures but for its 40 straps
   :header-rows: 1

   * - trial
     - verdict
     - nets routed
     - pins without access
     - straps fed (V9 arrays)
     - rails
     - violations (shorts)
     - nearest cell
   * - pair 3.24 um apart, cut-back 0.5 um
     - pass
     - 60 of 60
     - 0
     - 36 of 36 (130)
     - connected
     - 0 (0)
     - 0.540 um
   * - pair 1.08 um apart
     - pass
     - 60 of 60
     - 0
     - 36 of 36 (130)
     - connected
     - 0 (0)
     - 0.540 um
   * - pair 5.40 um apart
     - pass
     - 60 of 60
     - 0
     - 36 of 36 (130)
     - connected
     - 0 (0)
     - 0.540 um
   * - N origin 0.27 um off the grid (y = 136.35 um)
     - fail
     - 0 of 60, router stopped
     - 17, every M4 pin of ``u_north``
     - 36 of 36 (130)
     - connected
     - not routed
     - 0.540 um
   * - FS origin 0.27 um off the grid (y = 23.49 um)
     - fail
     - 0 of 60, router stopped
     - 17, every M4 pin of ``u_south``
     - 36 of 36 (130)
     - connected
     - not routed
     - 0.540 um
   * - no row cut-back
     - fail
     - 60 of 60
     - 0
     - 36 of 36 (130)
     - connected
     - 2,441 (2,441)
     - 0.000 um
   * - cut-back 1 um
     - pass
     - 60 of 60
     - 0
     - 36 of 36 (130)
     - connected
     - 0 (0)
     - 1.026 um
   * - cut-back 2 um
     - pass
     - 60 of 60
     - 0
     - 36 of 36 (130)
     - connected
     - 0 (0)
     - 2.052 um

In the full L every strap count is 40 of 40 with 150 V9 arrays. All other
figures, the 2,441 shorts included, are the same in both. "Straps fed" counts
the block's M9 straps with at least one V9 array wholly inside them, so an
unfed strap is an unconnected supply pin. The closest V9 cut pitch is 0.090
um in every trial. The pair trial of the compact L, from its log::

    chip-trial: pair: die 240.408 x 267.300 um, N at (21.600, 136.080), FS at (21.600, 23.220), 3.240 um apart
    chip-trial: pair: placement passed, 38 edge cells, nearest 0.540 um from an L, row cut-back 0.50 um
    chip-trial: pair: 36 of 36 block straps fed, 130 V9 arrays wholly inside a strap, closest V9 cut pitch 0.090 um
    chip-trial: pair: VDD grid connected
    chip-trial: pair: VSS grid connected
    chip-trial: pair: router finished, 60 of 60 nets routed, 0 pins without an access point
    chip-trial: pair: check: 0 violations, 0 shorts
    chip-trial: pair: PASS

and the two trials that break a rule::

    chip-trial: north-off-grid: router stopped: DRT-0073
    chip-trial: north-off-grid: router stopped, 0 of 60 nets routed, 17 pins without an access point
    chip-trial: cut-back-0: check: 2441 violations, 2441 shorts
    chip-trial: cut-back-0:   1221 Short on M1
    chip-trial: cut-back-0:   1220 Short on M2

.. image:: compact-chip-trial.png
   :alt: the pair trial of the compact L, with the converters in the shared opening and the Pad straps over both Ls

``compact-chip-trial.png`` shows the pair trial of the compact L, drawn by
OpenROAD from the trial's DEF on M4, M5, M9 and Pad.

Findings
--------

Every rule of the placement and power sections holds for the compact L as
it held for the full L. The pair fits at 1.08, 3.24 and 5.40 um, the origins
must stay on the M4 track grid, and the rows must stand back from the L.

* Off the grid the router stops on the first M4 pin it cannot enter and
  routes nothing. The 17 pins are ``cmd_data[15:0]`` and ``cmd_valid``. The
  M5 sense pins are not affected by a shift in y.
* The trials place the blocks exactly where they are put. In one run by hand
  without that option the macro placement command moved the N origin from
  y = 136.35 um to 136.368 um, onto the M4 tracks but off the 2.16 um step,
  and all 60 nets routed. A chip floorplan read from DEF, or placed exactly,
  gets no such help.
* The shorts without a cut-back are the ends of the M1 and M2 rails against
  the block's obstruction: 811 and 810 on the west edges of the two Ls, 406
  on each layer on the east edges of the arms beside the notches, and one
  along each of the four outer horizontal edges. The count follows the height
  of the vertical edges, which is the same in both releases, so the narrower
  west arm changes nothing. The 1,328 shorts of the earlier hand trial came
  from another floorplan, which was not kept, so the two counts are not
  comparable.
* The legalized buffers stand 0.540, 1.026 and 2.052 um from the Ls, as in
  the earlier trial (0.54, 1.03 and 2.05 um).
* The global router needed no congestion allowed under the command pins. In
  the earlier trial the open router did.
* With a macro halo of 2.16 um on all four sides the grid tool refused the
  grid, because the rows along the open sides of the notch run up to the
  box. It accepted the halo of the cut-back on the closed sides and 0 on the
  open ones, which the integration notes prescribe.
* A first version of the chip's grid carried its own M8 and M9 straps. The
  grid tool trimmed the M8 straps in the 3.24 um gap between the pair to
  0.2 um slivers, which broke the M8 spacing to the block's obstruction
  (2 violations), so the chip now steps from M7 to Pad. A chip must keep its
  wide straps out of that gap.
* The grid tool cuts the chip's straps by the L's obstruction, not by the box,
  so the chip's M5, M6 and M7 straps cross the opening over the stand-ins,
  which have no obstructions. A converter with its own obstructions would cut
  them.
* The macro placement command judges overlap by the box. A converter in the
  notch is placed only with overlap allowed.

What was not run
----------------

* Only the 60 converter nets were routed. The I/Q, scan, AXI4-Lite and clock
  pins stayed unconnected, so the access of the M4 pins on the west edge was
  not tried.
* The blocks stood at x = 21.6 um only, and the off-grid trials moved one
  origin by one row (0.27 um) in y. An origin off the grid in x was not
  tried.
* The trial chip had no taps, fill, timing or IR drop analysis, and no DRC
  deck ran on a merged GDS. The grid check took the grid's shapes alone,
  since the chip has no supply ports.
* The V9 cut pitch of 0.078 um that broke the spacing rule in the earlier
  trial was tried once by hand, with the pitch edited in a copy of the
  script: the grid tool raised it to 0.090 um and warned, so the violation
  could not be shown with it.
* No trial ran in OpenROAD. The layout tool did not fail at any step, and
  OpenROAD drew only the picture.
