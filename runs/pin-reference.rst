Pin reference: the floorplan check against release 1.1's pins
==============================================================

The floorplan check held every pin to its edge and its stretch of that edge,
but a command or sense pin could move by a few tracks along the notch without
a failure. The check now also compares the placed pins with
``flow/pin_reference.toml``, which ``make pin-reference`` writes from release
1.1's routed DEF (``build/eco1/flow/results/final.def``)::

    python3 flow/pin_reference.py build/eco1/flow/results/final.def flow/pin_reference.toml
    flow/pin_reference.toml: 32 pin offsets, 66 west and 125 north pins in order

The reference holds the centre of every ``cmd_*``, ``sense_*``, ``clk`` and
``rst_n`` pin from the inner corner of the L, and the order of the ports
along the west and north edges. The check fails when a pin lies 0.005 um or
more from its offset (one M4 or M5 track is 0.048 um) or when either order
differs. The same script, run on the placed DEFs of both outlines, wrote
files that equal the reference after the first line, so the full and the
compact L keep release 1.1's pins.

What was run
------------

We ran the check on the placed DEFs of the release flow and of the compact
derivative as they stand in the build folder, on the working tree over
commit ``b7d26cc``. Neither flow was rerun. Each fault was made on a copy of
a placed DEF in ``/tmp/pinfault/``, and the check was run on the copy with
``RESULTS`` set to its folder, for example::

    cp build/flow/results/placed.def /tmp/pinfault/cmd/placed.def
    perl -0pi -e 's/(- cmd_data\[0\] .*?\+ FIXED \( \d+ )(\d+)/$1.($2 + 48)/se' /tmp/pinfault/cmd/placed.def
    make check-floorplan-built RESULTS=/tmp/pinfault/cmd

.. list-table::
   :header-rows: 1

   * - placed DEF
     - change
     - command
     - result
   * - full L
     - none
     - ``make check-floorplan-built``
     - pass
   * - compact L
     - none
     - ``make compact-check-floorplan``
     - pass
   * - full L, copy
     - ``cmd_data[0]`` 48 DEF units north (y 5484 to 5532)
     - ``make check-floorplan-built RESULTS=/tmp/pinfault/cmd``
     - FAIL
   * - full L, copy
     - ``sense_data[0]`` 48 DEF units east (x 120588 to 120636)
     - ``make check-floorplan-built RESULTS=/tmp/pinfault/sense``
     - FAIL
   * - full L, copy
     - ``s_axi_araddr[0]`` and ``s_axi_araddr[1]`` swapped on the north edge
       (x 3180 and 3468)
     - ``make check-floorplan-built RESULTS=/tmp/pinfault/swap``
     - FAIL
   * - compact L, copy
     - the build command of the sign-off fault ``command_pin_one_track_off``
       (``cmd_data[0]`` y 5484 to 5532)
     - ``make compact-check-floorplan RESULTS=/tmp/pinfault/toml``
     - FAIL

Every other part of the check passed in all six runs. The lines of the
unchanged DEFs, the full L first::

    check pin reference: pass (32 offsets from the inner corner, order of 66 west and 125 north ports)
    check floorplan: pass
    check pin reference: pass (32 offsets from the inner corner, order of 66 west and 125 north ports)
    check floorplan: pass

The lines of the four copies, in the order of the table::

    check pin reference: FAIL (32 offsets from the inner corner, order of 66 west and 125 north ports)
        cmd_data[0] is at (-0.300, -49.278) um from the inner corner, the reference at (-0.300, -49.326)
    check floorplan: FAIL (pin reference)

    check pin reference: FAIL (32 offsets from the inner corner, order of 66 west and 125 north ports)
        sense_data[0] is at (11.016, 0.300) um from the inner corner, the reference at (10.968, 0.300)
    check floorplan: FAIL (pin reference)

    check pin reference: FAIL (32 offsets from the inner corner, order of 66 west and 125 north ports)
        the north edge has s_axi_araddr[1] at place 4, the reference s_axi_araddr[0]
    check floorplan: FAIL (pin reference)

    check pin reference: FAIL (32 offsets from the inner corner, order of 66 west and 125 north ports)
        cmd_data[0] is at (-0.300, -49.278) um from the inner corner, the reference at (-0.300, -49.326)
    check floorplan: FAIL (pin reference)

With ``flow/pin_reference.toml`` moved aside the check failed as well
(``the pin reference cannot be read``).

Not run
-------

The fault ``command_pin_one_track_off`` in
``signoff/memmingen_et_compact.toml`` was checked with
``signoff validate`` and by applying its build command to a copy as above.
No sign-off run was made, so the sign-off command has not yet run that
fault itself. ``make flow-ci`` and ``make compact-flow-ci`` were not run,
because they would rebuild the placement. They run the same check.
