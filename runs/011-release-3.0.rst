Run 011: release 3.0, the compact derivative
============================================

Release 3.0 is the compact derivative of release 1.1: the released RTL and bench with ECO 1's patches
and the released constraints at 1.0 GHz, built afresh in an L with the same notch and a west arm of
87.588 um in place of 109.62 um. ``make release`` ran in a fresh clone of commit ``5c08886``, with no
build folder. It rebuilt and signed off release 1.0, release 1.1, release 2.0 and the derivative in
turn, each with the sign-off command's release bars and every own check.

Release run
-----------

The sign-off command's verdicts, one whole run each::

    SIGNOFF PASS memmingen_et
    SIGNOFF PASS memmingen_et_eco1
    SIGNOFF PASS memmingen_et_1g1
    SIGNOFF PASS memmingen_et_compact

and the last line of ``make release``::

    make signoff: every released design passed the sign-off command and every own check

The derivative's run ended::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       8 of 8 items passed, 29 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS memmingen_et_compact: 31 passed; not applicable: antenna, rebuilt, levels

The release run took 37 min 56 s on 15 cores. The derivative's routed netlist
``build/compact/flow/results/6_final.v`` has SHA-256 ``94b8c572...c536``, the same file as the build
of its first sign-off. The routed netlists of the three earlier releases are the files of run 010: release 1.0's
``6dd21225...77690``, release 1.1's ``493f3613...8f68`` and release 2.0's ``1bd17d0b...a9d0``. The
flow scripts now take the inner corner from the die and place the SRAM row from the core's centre,
which for the full L is x = H, so the full L builds as before.

Before the release run, the derivative's first whole sign-off failed only two items of its own
configuration. The equivalence fault looked for a ``BUFx2_ASAP7_75t_R`` on ``cmd_data[0]``, where the
derivative's netlist has a ``BUFx3_ASAP7_75t_SL``, so it changed nothing and the job passed::

    fail final_command_bit_inverted: the command exited with 0 and did not print 'Verdict: NOT-EQUIVALENT'

It now inverts whatever buffer drives that port and stops if it finds none. The record had no rows
for the derivative, which the next run wrote with ``--record``.

CI
--

``.ci/run`` in a fresh clone of ``c58618b``, with an empty home folder, passed its 13 steps in
9 min 0 s. The three new steps are the derivative's flow through global placement with the flow and
floorplan checks (``check outline: pass (H = 109.620 um, west arm 87.588 um, compact target)``,
``check floorplan: pass``), the equivalence of its placed netlist (``Verdict: EQUIVALENT (exit 0)``)
and its early sign-off (5 checks passed, the rest not run by design of the early mode).

Figures
-------

Release 1.1's figures come from its sign-off run and own checks in the same session, on the same
routed database as run 009. Setup and hold are the sign-off's, the loops and SRAM hold from
``make paths``, the Vt share from ``make targets``, densities from ``make region-density`` on the
routed DEF, and the peak global-route usage from the flow's global route (``5_1_grt.log``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 3.0
   * - die area and box
     - 24,033.1 um\ :sup:`2`, 219.24 x 109.62 um
     - 21,617.9 um\ :sup:`2`, 197.208 x 109.62 um (limit 21,618.0)
   * - L area
     - 18,024.8 um\ :sup:`2`
     - 15,609.7 um\ :sup:`2`
   * - utilization over the L at the floorplan
     - 53.58%
     - 61.89% (target 61.9%)
   * - utilization placed / routed
     - 54.37% / 55.42%, no spare gates
     - 62.85% / 64.13% with 154 spare gates (64.03% without)
   * - logic density, west arm below the SRAM row / band above the notch, routed
     - 47.8% / 44.2%
     - 64.3% / 51.4%
   * - peak global-route usage, and where
     - 96% of what the detailed router can fill, at (109.4, 53.6) um, the inner corner; 14 gcell edges over
     - 103%, at (96.9, 58.1) um, in the band 9 um east of the inner corner; 6 gcell edges over
   * - setup at SS, func / shift
     - +21.7 / +5,599.9 ps
     - +42.4 / +5,579.0 ps
   * - hold at FF, func / shift
     - +12.8 / +12.8 ps
     - +12.6 / +12.6 ps
   * - AXI setup at SS
     - +499.9 ps
     - +479.0 ps
   * - slew loop, setup SS / hold FF
     - +147.5 / +46.4 ps, allows 1.17 GHz
     - +117.0 / +45.1 ps, allows 1.13 GHz
   * - training accumulator, setup SS / hold FF
     - +208.5 / +56.4 ps, allows 1.26 GHz
     - +147.4 / +48.4 ps, allows 1.17 GHz
   * - worst ``clk`` path and its cause
     - ``u_interp.operand_q`` to ``out_envelope``, a sum tree and carry chain
     - ``u_cordic.g_stage[3].g_y.y_q[20]`` to ``g_stage[4].x_q[15]``, one CORDIC stage's add and shift
   * - power on the workload (macro / clock / leakage)
     - 28.69 mW (22.86 / 1.24 / 1.21)
     - 28.52 mW (22.86 / 1.18 / 1.21)
   * - SLVT share of cells
     - 9.0%
     - 9.0%
   * - cells after synthesis / layout
     - 22,672 / 26,626
     - 22,672 / 26,876
   * - static IR drop, VDD / VSS
     - 1.07% (7.46 / 7.25 mV)
     - 1.58% (11.06 / 7.06 mV), worst at the shaping table
   * - clock skew of ``clk``, sign-off
     - 33.3 ps
     - 18.7 ps
   * - port registers against the mean arrival
     - within 10.4 ps
     - within 9.3 ps
   * - worst hold at an SRAM input, FF
     - +14.5 ps
     - +19.5 ps (``u_sense_ram[2]``)
   * - wire length
     - 228,947 um
     - 211,049 um
   * - notch pins' offsets from the inner corner
     - the reference
     - 0.000 um for every ``cmd_*`` and ``sense_*`` pin and for ``clk`` and ``rst_n``; ``iq_*`` and ``scan_*`` at the same y

The worst ``clk`` path moved from the interpolator to a CORDIC stage, and both are set by logic depth.
The loops have less slack than in release 1.1 (the slew loop 30.5 ps less). They are short paths
that repair had no cause to speed up, and they are met with room at 1.0 GHz. The drop on VDD is higher
because the narrower box carries 9 M9 straps a rail in place of 10, and the worst cell sits at the
table, between two of them.

The sense and command pins stand exactly where they stood relative to the notch (the targets check's
``--pins-like`` against release 1.1's DEF). The AXI4-Lite pins keep their order over x from 2.0 to
39.4 um, and the largest move of one of them is 21.6 um.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - paths (``make compact-paths``)
     - PASS, the worst slack of every run equal to the sign-off run's
   * - equivalence, synthesized and final netlists against the patched RTL
     - EQUIVALENT (exit 0) for both
   * - four-state (patched RTL)
     - FOUR-STATE PASS
   * - scan shift through all 16 chains of ``6_final.v``
     - PASS, 3,922 flops, 383 cycles
   * - targets, compact outline, notch pins against release 1.1
     - PASS, 10 of 10
   * - hand-off views and their loading check
     - passed: func setup ``clk`` +34.7 ps, ``axi_clk`` +473.4 ps, hold +13.7 / +13.6 ps; shift setup
       +5,702.9 ps, hold +13.7 ps; abstract 197.208 by 109.62 um with an overlap area of
       15,609.7 um\ :sup:`2`

Faults
------

Each fault passes clean and fails damaged in the sign-off run's copy:

.. list-table::
   :header-rows: 1

   * - fault
     - damage
     - check that fails
   * - ``slvt_everywhere``
     - every cell SLVT in the routed DEF
     - targets
   * - ``sense_pin_off_the_notch_offset``
     - ``sense_data[0]`` moved 0.432 um along its edge
     - targets (pins against release 1.1)
   * - ``cell_in_the_western_notch``
     - a cell placed at (95.04, 20.25) um, between x = W and x = H
     - floorplan check (keep-outs)
   * - ``bvalid_without_reset``
     - ``s_axi_bvalid`` without its reset in the patched RTL
     - four-state
   * - ``broken_scan_chain``
     - one SI tied low in ``6_final.v``
     - scan shift
   * - ``synthesized_irq_not_inverted``
     - the ``irq`` inverter of the synthesized netlist made a buffer
     - equivalence of the synthesized netlist
   * - ``final_command_bit_inverted``
     - the buffer on ``cmd_data[0]`` in ``6_final.v`` made an inverter
     - equivalence of the final netlist
   * - ``abstract_without_irq``
     - the abstract without its ``irq`` pin
     - hand-off check

Outside the sign-off command, on copies, the floorplan and targets checks also failed on an arm one
step wider or narrower than the target, on the derivative's DEF judged against the full L's target, on
two north pins swapped and on an outer SRAM moved 1 um off the core edge. The hand-off check failed on
the release's SIZE over the derivative's L, on an obstruction moved into the notch's western part and
on a sense pin moved into the notch.

Frozen
------

Against release 1.1's routed DEF the [frozen] table keeps ports and pin order, 2 of 2 items with 0
changes, with the reason that the chip's buses keep their order. The comparison counts 1,390 cells
added, 1,140 removed, 16,628 resized, 25,494 moved and 31,540 nets rerouted, none of them held, since
the outline and pin places change by design.

What was not run
----------------

- The SRAM views are typical only, so power, drop and every SRAM path are estimates.
- The DRC deck ran on 44 of the die's 220 windows, and the kit has no antenna rules.
- Equivalence is in functional mode only. The paths report has no fault, as in run 010.
- The chip-level placement trials of ``doc/integration.rst`` were not repeated on the compact L.
- The floorplan check has no pin reference, so a notch pin moved along its stretch passes it and fails
  only the targets check at sign-off.
- A smaller box closed in the flow but was not signed off (``runs/compact-density-and-width.rst``).
