Hand-off revision
=================

The hand-off revision is commit ``61ff0ed`` (``runs/012-handoff-revision.rst``).
It changes none of the four designs. It gives every release views whose
parasitics time as the sign-off does, holds the notch pins in CI and repeats
the chip-level trials with the compact L.

Sign-off
--------

``make release`` in a fresh clone of ``eb3cd09`` signed off all four designs
again, each routed netlist byte for byte as in run 011.

Closed
------

* The views' parasitics are OpenROAD's extraction, equal to the sign-off's
  SPEF, and the hand-off check fails where the views time more than 1 ps
  better than the sign-off.
* The flow's optimistic input hold at FF is closed, since the routed
  design's final report now reads the hand-off extraction.
* The pins facing the converter are held in CI.
* The chip-level trials are repeated with the compact L.

The views' slack before and after, beside the sign-off's, is tabled in the
integration notes (Integration notes, Timing as the chip sees it).

Open
----

* The hand-off views time within 1 ps of the sign-off but for three figures of
  release 2.0, all pessimistic. Func setup at SS and FF is worse by 1.3 and
  1.8 ps, from the delay calculation of the timer that runs the check. Shift
  setup at SS is worse by 2.5 ps, since one set of constraints serves both
  corners and takes another reference register for a port budget than the
  sign-off does at SS (Integration notes, Timing as the chip sees it).
* The ECO stage still repairs on the flow's own extraction, which reads
  about 9% more capacitance than the sign-off's. It stays so that the
  released databases rebuild as they were.
* The chip-level trials (``make chip-trial``) route only the 60 converter
  nets of a pair, at one x position, with no taps, fill, timing or drop at
  the chip. Their grid generator raises a V9 cut pitch of 0.078 um to
  0.090 um, so they cannot show the V9 spacing fault of the smaller pitch.
* A chip that times the shift mode's views with OpenSTA and the kit's
  unchanged flop Liberty leaves the registers behind clock gates untimed
  (41 ps better setup on release 2.0 in run 012).
