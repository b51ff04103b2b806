002: first full placement at 1.0 GHz
====================================

``make place`` and ``make flow-ci`` on the full RTL, synthesized to 22,537
cells (3,906 flops, TAPS = 4), with the outline at 54% of the L. It is the
first run with every unit in place, and it sets the outline, the pin and
SRAM places and the chains that later stages start from. The fix below was
found on an earlier netlist of the same RTL (23,081 cells), whose outline
came out the same.

Outline
-------

The netlist's cells (3,394.4 um\ :sup:`2`), the scan growth of its flops
(284.7 um\ :sup:`2`) and the SRAMs (5,969.0 um\ :sup:`2`) give H = 109.62 um,
against about 126 um in the plan, which assumed 48,000 cells. The SRAM row
still fits: the register corner west of the first pair and the strip east of
the last pair are each about 11 um wide, and their short rows are tapped at
both ends.

Cells over the notch
--------------------

The first global placement left cells over the notch, although no row lies
there and a hard blockage covers it. ``check-floorplan`` failed on six of
them, which lay up to 11 um deep, for example::

    check keep-outs: FAIL
        rebuffer1105 lies in the notch
        u_capture._0912_ lies in the notch

Most were buffers that the placer's timing repair adds, one of them on the
sense SRAMs' write data. The router cannot use the notch, so the same
cells also inflated the overflow estimate. Detailed placement moves them onto
rows, but the placement that CI checks is the global one.

The fix is a step after global placement (``flow/clear_notch.tcl``) that
moves every cell reaching past the core edge of the L into the notch (30 on
the earlier netlist) onto that edge, from where detailed placement legalizes
it. Same netlist (23,081 cells) and settings, before and after:

.. list-table::
   :header-rows: 1

   * - global placement
     - before
     - after
   * - keep-out check
     - FAIL (6 cells)
     - pass
   * - overflow (gcell edges / tracks)
     - 139 / 218
     - 2 / 2
   * - setup WNS, slow (ps)
     - 5.9
     - 5.9

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - detailed placement
   * - setup WNS, slow (ps)
     - 24.3
     - 25.3
   * - setup TNS, slow (ps)
     - 0.0
     - 0.0
   * - hold WNS, fast (ps)
     - -5.5
     - -8.4
   * - ``u_slew.command_q`` loop setup, slow (ps)
     - 102.1
     - 107.9
   * - ``u_slew.command_q`` loop hold, fast (ps)
     - 15.5
     - 15.8
   * - ``u_lms.accumulator_q`` loop setup, slow (ps)
     - 210.1
     - 216.4
   * - ``u_lms.accumulator_q`` loop hold, fast (ps)
     - 15.5
     - 15.6
   * - cells, without taps
     - 24,530
     - 24,534
   * - cell area (um\ :sup:`2`)
     - 3,816.9
     - 3,817.2
   * - utilization over the L
     - 54.29%
     - 54.29%
   * - overflow (gcell edges / tracks)
     - 4 / 4
     - 2 / 2

Both loops close with room before the clock tree. The slew limiter's loop
has the smaller setup slack, 107.9 ps at the slow corner, so it sets the
clock between the two. The hold misses are all at SRAM inputs, whose 50 ps
hold requirement no buffer meets yet, for example
``u_capture.u_env_ram[0].u_ram.u_macro/wd_in[0]``. They are left to the hold
repair after the clock tree.

The chains came out as 15 ``clk`` chains of 253 or 254 flops and one
``axi_clk`` chain (15) of 108 flops. The picture is
``build/flow/reports/placed.png``.

Checks
------

* ``check-floorplan`` passed every check on both placements after the fix.
* ``check-flow`` first failed on two endpoints that OpenSTA's
  ``check_setup`` calls unconstrained, ``u_core_reset_sync.meta_q/D`` and
  ``u_axi_reset_sync.meta_q/D``. Their only paths come from ``rst_n`` and
  ``axi_rst_n``, which have no input delay, but the constraints bound them
  with ``set_max_delay`` and the path from ``rst_n`` is timed with 899.6 ps
  to spare. The sign-off's early run also counts them as constrained. The
  check now takes an endpoint as constrained when its slack is finite, and
  passes with 8,622 endpoints. SRAMs, supplies and object queries passed.
* The sign-off's early run on ``placed.def`` passed its lock, placement
  (taps, all 24,534 cells), exceptions and constrained items. Its sdc item
  failed because the limits give no budget for the scan ports and for the
  ports in the shift mode.

Both checks were seen to fail on broken input. ``check-floorplan`` on a copy
of ``placed.def`` with a command pin moved to the west edge, an envelope SRAM
mirrored, one inverter dropped into the notch and one scan input cut open
failed its keep-out, pin, SRAM and chain checks and passed the rest.
``check-flow`` on a copy of the placement with a sense SRAM moved into the
notch off the grid, the table's VDD pin cut off, the output delays of the
command port removed and a constraint file that names ``iq_valid_typo``
failed all four of its checks (17 endpoints without a constraint).

Not checked
-----------

Clock tree, routing, parasitics, the supply drop and power were not run on
this placement. SRAM timing rests on the typical view with its derate.

Forward-path density
--------------------

The design review found the forward path packed into one quarter at 72%. The
plan moved the SRAMs to the north edge and gave the forward path the west
square below them. ``make region-density`` (``flow/region_density.tcl``)
counts the logic cells whose centres lie in that region, without taps and
fill, over its area less the shaping table. It was run later on this run's
global placement and on the routed layout of run 003:

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - global placement
     - routed (run 003)
   * - forward path, west square below the SRAM row
     - 109.6 x 64.8
     - 46.8%
     - 49.1%
   * - band between the SRAM row and the notch
     - 109.6 x 10.0
     - 40.7%
     - 44.1%

The plan expected about 125 x 80 um at 56%. The netlist is half the planned
size, so the region and its density both came out lower, and the worst gcell
of the routed layout is at the inner corner of the L, not in the forward path
(run 003).
