008: release 1.0
================

Release 1.0 is commit ``af8055c``. It was cloned
beside the locked limits into a fresh folder with no build folder, and
``make release`` (``make signoff`` with the sign-off command's release bars)
built everything from synthesis to the hand-off views and ran every check
in 8 minutes:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 72 s
    PASS  clocks       16 of 16 items passed, 190 s
    PASS  rtl          7 of 7 items passed, 259 s
    PASS  drc          3 of 3 items passed, 313 s
    PASS  mutants      2 of 2 items passed, 330 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS memmingen_et: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    sign-off paths: PASS, worst slack of every run equal to the sign-off run's
    Verdict: EQUIVALENT (exit 0): ...   (synthesized netlist)
    Verdict: EQUIVALENT (exit 0): ...   (6_final.v)
    FOUR-STATE PASS
    scan shift: PASS, 3922 flops in 16 chains, 383 cycles at scan_en = 1
    targets: PASS, 8 of 8 met
    handoff-check: passed
    make signoff: the sign-off command and every own check passed

The routed netlist of the release run is byte for byte the one of run 007,
and the record check found all 17 recorded figures within 2% of run 006's.

Figures
-------

The README's table, from this run:

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - setup at SS, 1.0 GHz
     - +21.8 ps
   * - hold at FF
     - +12.8 ps
   * - slew loop ``u_slew.command_q``, setup SS / hold FF (``make paths``)
     - +147.5 / +46.4 ps
   * - accumulator loop ``u_lms.accumulator_q``, setup SS / hold FF
     - +208.5 / +56.4 ps
   * - forward latency / command rate
     - 27 cycles / 983.04 MS/s
   * - port registers from the mean clock arrival
     - 9.9 ps
   * - clock skew
     - 30.3 ps
   * - SLVT share of cells
     - 9.0% (2,403 of 26,642)
   * - static IR drop
     - 1.07% (7.5 mV)
   * - utilization over the L, floorplan / routed
     - 53.58% / 55.41%
   * - die area (bounding box of the L)
     - 24,033.09 um2
   * - cells, synthesis (sign-off's count) / after layout
     - 22,595 / 26,642
   * - DRC and router violations
     - 0 and 0, on 49 of 242 windows
   * - power on the workload, TT (estimate)
     - 50.3 mW
   * - lines / branches covered, mutants caught
     - 99.8% / 99.7%, 100% and 100%

Views
-----

``make handoff-check`` loaded the views of the release run in fresh
sessions and printed:

.. code-block:: text

    handoff-check: abstract: 20 supply straps, M9 under Pad, 0 covered from above
    handoff-check: abstract: 221 signal pins
    handoff-check: slow timing view: 221 pins, 426 arc sets, constant outputs s_axi_bresp[0], s_axi_rresp[0]
    handoff-check: fast timing view: 221 pins, 426 arc sets, constant outputs s_axi_bresp[0], s_axi_rresp[0]
    handoff-check: func constraints: 706 lines, 0 naming this machine
    handoff-check: shift constraints: 705 lines, 0 naming this machine
    handoff-check: func slow setup: clk +16.3 ps, axi_clk +495.2 ps; unmatched 0, unannotated 0, unconstrained beyond the block's own 0
    handoff-check: func fast hold: clk +13.0 ps, axi_clk +15.1 ps; unmatched 0, unannotated 0, unconstrained beyond the block's own 0
    handoff-check: shift slow setup: clk +5688.0 ps, axi_clk +5595.2 ps; unmatched 0, unannotated 0, unconstrained beyond the block's own 0
    handoff-check: shift fast hold: clk +13.0 ps, axi_clk +15.1 ps; unmatched 0, unannotated 0, unconstrained beyond the block's own 0
    handoff-check: passed

.. list-table::
   :header-rows: 1

   * - view
     - size (bytes)
   * - ``memmingen_et.gds``
     - 39,645,300
   * - ``memmingen_et.lef``
     - 49,685
   * - ``overlap_layer.lef``
     - 71
   * - ``memmingen_et.v``
     - 4,261,921
   * - ``memmingen_et_slow.lib``, ``memmingen_et_fast.lib``
     - 569,818 and 568,810
   * - ``memmingen_et_slow.spef``, ``memmingen_et_fast.spef``
     - 35,453,209 each, the same extraction
   * - ``memmingen_et_func.sdc``, ``memmingen_et_shift.sdc``
     - 100,508 and 100,570

The setup the chip sees from the views (+16.3 ps) rests on the flow's
extraction, which the views ship; the sign-off's own extraction gives +21.8
ps on the same layout.

The placement and power rules of ``doc/integration.rst`` come from trial
chip floorplans (two instances with stand-in converters, a Pad grid, 46
standard cells), not from this run: the overlap layer, the pin channels, the
Pad feed onto all 40 straps, the 0.5 um row cut-back and the FS orientation
on the track grid.

Not run or not judged
---------------------

* The DRC deck ran on the default draw of 49 of 242 windows; the draws of
  other seeds were not repeated.
* Antennas (the kit has no rules), the SRAMs' insides (typical views, empty
  cells in the GDS, black boxes to DRC and LVS), glitch power, and glitches
  on clocks and resets in the equivalence proofs were not judged.
* Shift mode is not in the equivalence proofs; the scan shift simulation
  covers it.
* The trial chip floorplans had no taps, fill or timing, and tried x = 10.8
  um only for the track grid. The chip's IR drop with its own grid was not
  analysed, and no KLayout DRC ran on a merged chip GDS.
