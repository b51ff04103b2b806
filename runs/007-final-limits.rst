007: closure against the final limits
=====================================

The locked limits now hold the outline fixed at RTL freeze as a goal (die
area at most 24,033.1 um2, the 219.24 x 109.62 um box of the L) and a cell
ceiling of 46,000, twice the specified size of about 23,000. Nothing in the
RTL, the constraints or the layout's settings changed, so the layout is the
one of run 006, rebuilt from the same sources. What changed is what
``make signoff`` runs and reports:

* the equivalence job on the synthesized netlist and on ``6_final.v``, the
  netlist after the ECO stage from which the GDS and the hand-off views are
  written (``make equiv-synth``, ``make equiv-final``);
* ``make paths``, which times the sign-off run's own layout database with its
  own parasitics, one mode and corner in a session, and gives the worst path
  of each clock and of both one-cycle loops;
* the loops' paths in every report now end at the D pins. The hold figures
  of run 006 (+29.6 and +17.7 ps) were the scan hops between bits of each
  loop register into SI, which are timed with the clock's other scan paths.

``make signoff`` ran on the sources of commit ``9464ae0`` and passed in 6
minutes:

.. code-block:: text

    PASS  size         2 of 2 items passed, 24 s
            note: the design has 22575 of the 46000 cells planned
    PASS  equiv        6 of 6 items passed, 61 s
    PASS  slack        36 of 36 items passed, 66 s
    PASS  rtl          7 of 7 items passed, 303 s
            note: not a full proof: 124 of 12468 compare points rest on 20000 random cycles (u_interp.operand_q[10], ...)
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS memmingen_et: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    sign-off paths: PASS, worst slack of every run equal to the sign-off run's
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate ...   (synthesized netlist)
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate ...   (6_final.v)
    FOUR-STATE PASS
    scan shift: PASS, 3922 flops in 16 chains, 383 cycles at scan_en = 1
    targets: PASS, 8 of 8 met
    make signoff: the sign-off command and every own check passed

The goal check reads a die area of 24,033.09 um2, the bounding box of the L.

Equivalence
-----------

Three checks compare netlists, and together they prove the final netlist
equal to the RTL in functional mode (``scan_en`` at 0, ``scan_out`` left
out):

.. list-table::
   :header-rows: 1

   * - check
     - compares
     - undecided points
     - result in this run
   * - equivalence job, ``make equiv-synth``
     - RTL with the synthesized netlist
     - fail (exit 2)
     - proved
   * - equivalence job, ``make equiv-final``
     - RTL with ``6_final.v``
     - fail (exit 2)
     - proved
   * - sign-off ``equiv``
     - synthesized netlist with the final netlist
     - fail
     - passed
   * - sign-off ``rtl``
     - RTL with the final netlist
     - rest on 64 random runs
     - passed, 124 of 12,468 points on random cycles

The sign-off's ``rtl`` check alone is not a full proof for the 124 points of
``u_interp.operand_q``. The equivalence job proves those points too, since it
proves every output and register of ``6_final.v``. Its proof leaves
registers free to pair, takes an x of the RTL as any value where the
reference writer found one, compares the SRAMs at their pins, and does not
look for glitches on clocks and resets. With the wall budget cut to one
second the job on ``6_final.v`` ended ``INCONCLUSIVE (exit 2)`` and the
target failed, so an undecided point fails ``make signoff``.

Paths from the sign-off's parasitics
------------------------------------

``make paths`` (``build/checks/paths.txt``) gave, in the functional mode:

.. list-table::
   :header-rows: 1

   * - path
     - setup at SS
     - hold at FF
   * - ``clk``, worst
     - +21.8 ps, ``u_interp.operand_q[2]`` to ``out_envelope[11]``
     - +12.8 ps, scan hop in ``u_lms.g_scan_queue[0].word_q``
   * - ``axi_clk``, worst
     - +499.9 ps, ``s_axi_wstrb[2]`` to ``u_axi_bridge.watchdog_q[6]``
     - +14.9 ps, scan hop into ``u_axi_bridge.watchdog_q[7]``
   * - slew limiter ``u_slew.command_q``
     - +147.5 ps
     - +46.4 ps
   * - training accumulator ``u_lms.accumulator_q``
     - +208.5 ps
     - +56.4 ps

In shift mode (10 ns) setup is +5,719.8 ps on ``clk`` and +5,599.9 ps on
``axi_clk``, and hold is as in the functional mode. The worst slack of each
of the four sessions equals the sign-off run's figure. The flow's own report
from its extraction gives the loops +141.8 / +44.5 ps and +201.9 / +56.2 ps.

Worst path
----------

The worst setup path (``build/checks/paths/func_SS.rpt``) is set by logic
depth. From ``u_interp.operand_q[2]`` to ``u_interp.out_envelope[11]`` the
data takes 906.9 ps: 83.6 ps of clock to output and 23 gates, six of them
full adders of the sum tree (33 to 96 ps each), then a carry chain of AO/OA
gates. The wires add about 2 ps in all, with no load above 4 fF.

The tree costs 16.9 ps. Both flops hang below ``clkbuf_leaf_10_clk`` and then
behind separate clock gates (``u_gate_operand``, 26 loads, and
``u_gate_envelope``, 16 loads): the launching branch takes 62.8 ps from the
common point at the late derate and the capturing one 45.9 ps at the early
derate, of which about 5 ps is the derate itself. The rest of the budget is
30 ps of uncertainty and 24.4 ps of setup. A faster interpolator adder would
buy margin here; wires and the tree would not.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 006
     - this run
   * - setup slack, sign-off (ps)
     - 21.8
     - 21.8
   * - hold slack, sign-off (ps)
     - 12.8
     - 12.8
   * - slew loop setup SS / hold FF (ps)
     - 141.8 / 29.6, flow, hold into SI
     - 147.5 / 46.4, sign-off parasitics, to D
   * - accumulator loop setup SS / hold FF (ps)
     - 201.9 / 17.7, flow, hold into SI
     - 208.5 / 56.4, sign-off parasitics, to D
   * - die area (um2), goal at most 24,033.1
     - 24,033.09, no goal
     - 24,033.09
   * - synthesized cells in the sign-off's count / ceiling
     - 22,595 / 96,000
     - 22,595 (22,575 without buffers and ties) / 46,000
   * - full proofs of the final netlist
     - sign-off ``equiv`` only
     - sign-off ``equiv`` and the equivalence job
   * - sign-off checks passed
     - 28
     - 29 (goals now has the die area)

The hold margin of the ECO stage (10 ps) and the port-register bound (30 ps
of the mean) are unchanged; port registers stay within 9.9 ps of the mean.

Not run or not judged
---------------------

The DRC deck ran on the default draw of 49 of 242 windows only; the two
other draws of run 006 were not repeated on this rebuild. Not judged, as
before: antennas (no rules in the kit), the SRAMs' insides, glitch power, and
clock or reset glitches in the equivalence proofs. The hand-off views were
not loaded or checked in this run.
