Run 010: release 2.0, the 1.1 GHz grade
========================================

Release 2.0 is the 1.1 GHz grade of release 1.1: the released RTL and bench with ECO 1's patches,
built afresh at 909 ps in the same L, pins, SRAM placement and supply grid. ``make release`` ran in a
fresh clone of commit ``46e4d1e``, with no build folder. It rebuilt and signed
off release 1.0, release 1.1 and the grade in turn, each with the sign-off command's release bars and
every own check.

Release run
-----------

The sign-off command's verdicts, one whole run each::

    SIGNOFF PASS memmingen_et
    SIGNOFF PASS memmingen_et_eco1
    SIGNOFF PASS memmingen_et_1g1

and the last line of ``make release``::

    make signoff: every released design passed the sign-off command and every own check

A first release run, of commit ``298d986``, passed releases 1.0 and 1.1 and every own check of the
grade, and failed the grade's sign-off on two faults that run only at a release::

    ERROR faults       5 of 7 items passed, 30 s
        error paths_at_another_period: the command fails without the fault: ...
        error abstract_without_irq: the command fails without the fault: [ERROR ORD-0007]
              .../build/grade/flow/results/6_final.odb does not exist.

A fault's copy of the build leaves out files over 1 MB that the fault does not list, and keeps only
``report.json`` of each sign-off run's folder, which a small probe fault confirmed. The hand-off check's
reference step reads the routed database, which its fault now lists, and the fault then took 30 s, so
it runs in every sign-off run. The paths report times the sign-off run's own database with its
parasitics and Liberty copies, which no fault's copy holds, so it has no fault. Run outside the
sign-off command on the grade's constraints with ``clk`` at 1,000 ps, it ended::

    func SS: worst setup slack 110.71 ps, the sign-off run has 19.71 ps
    sign-off paths: FAIL

The release run of ``46e4d1e`` then passed in 29 min 31 s on 15 cores. The grade's run ended::

    PASS  faults       6 of 6 items passed, 35 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS memmingen_et_1g1: 31 passed; not applicable: antenna, rebuilt, levels

The grade's routed netlist has SHA-256 ``1bd17d0b...a9d0``. Commit ``c6e1483`` changes only two comments
in ``flow/spares.tcl`` and ``flow/grade.mk``, and the grade rebuilt from global placement to the same
file.

Release 1.0's routed netlist ``build/flow/results/6_final.v`` has SHA-256 ``6dd21225...77690`` and
release 1.1's ``build/eco1/flow/results/6_final.v`` has ``493f3613...8f68``, the same files as the
build of run 009. The clock tree scripts changed for the grade (``SRAM_CLOCK_LIFTED``,
``SRAM_CLOCK_GATE``), and with neither set they do what they did.

The grade's own checks, from the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make grade-paths``
     - PASS, worst slack of every mode and corner equal to the sign-off run's
   * - ``make grade-equiv-synth``, ``make grade-equiv-final``
     - EQUIVALENT, synthesized netlist and ``6_final.v`` against the patched RTL, functional mode
   * - ``make grade-four-state``
     - FOUR-STATE PASS (the patched RTL, the same as release 1.1's)
   * - ``make grade-scan-shift``
     - PASS, 3,922 flops in 16 chains, on the grade's ``6_final.v``
   * - ``make grade-targets``
     - PASS, 8 of 8
   * - ``make grade-handoff-check``
     - passed, both modes at slow and fast from the views

Figures
-------

Release 1.1 from run 009, the grade from this run. Power is at the typical corner on the workload run,
and every figure through an SRAM is an estimate. Loop slack, SRAM hold, the worst paths and AXI slack
are from ``make paths`` on each sign-off run's own parasitics, the Vt share and utilization from
``make targets``, the SRAM leads from the flow's final report.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - ``clk`` / ``axi_clk`` period
     - 1,000 / 2,000 ps
     - 909 / 1,818 ps
   * - setup, func / shift, SS
     - +21.7 / +5,599.9 ps
     - +19.7 / +5,614.0 ps
   * - hold, func / shift, FF
     - +12.8 / +12.8 ps
     - +11.6 / +11.6 ps
   * - slew loop ``u_slew.command_q``, setup SS / hold FF
     - +147.5 / +46.4 ps
     - +107.8 / +50.0 ps
   * - period the slew loop allows
     - 852.5 ps, 1.17 GHz
     - 801.2 ps, 1.25 GHz
   * - accumulator ``u_lms.accumulator_q``, setup SS / hold FF
     - +208.5 / +56.4 ps
     - +153.9 / +65.9 ps
   * - period the accumulator allows
     - 791.5 ps, 1.26 GHz
     - 755.1 ps, 1.32 GHz
   * - worst ``clk`` path
     - ``u_interp.operand_q[2]`` to ``u_interp.out_envelope[11]``
     - ``u_cordic.g_stage[0].x_q[11]`` to ``u_cordic.g_stage[1].g_y.y_q[20]``
   * - its cause
     - logic depth of the half-band's output adder
     - logic depth of one CORDIC stage's two micro-rotations
   * - worst AXI setup (``s_axi_wstrb`` into the bridge)
     - +499.9 ps at 2,000 ps
     - +332.0 ps at 1,818 ps
   * - ``power_mw``
     - 28.69
     - 29.59
   * - ``macro_power_mw`` / ``clock_power_mw`` / ``leakage_power_mw``
     - 22.86 / 1.236 / 1.209
     - 23.13 / 1.454 / 1.210
   * - command rate of the workload run
     - 983.04 MS/s
     - 1,081.45 MS/s
   * - SLVT share of cells
     - 9.0%
     - 11.9% (3,302 of 27,747)
   * - synthesis: cells / area (synthesis's report)
     - 22,681 / 9,253.6
     - 23,148 / 9,290.5
   * - cells and macros at the floorplan
     - 9,657.0 um2 (53.58%)
     - 9,697.7 um2 (53.80%)
   * - cells after layout, without / with the spares
     - 26,626
     - 27,516 / 27,747
   * - utilization over the L after routing, without / with the spares
     - 55.42%
     - 55.87% / 55.99%
   * - static IR drop, VDD / VSS
     - 1.07% (7.46 mV) / 7.25 mV
     - 1.12% (7.85 mV) / 7.62 mV
   * - clock skew / port registers from the mean arrival
     - 33.3 / 10.4 ps
     - 15.5 / 7.1 ps
   * - capture SRAM clock leads on the mean register, SS
     - 0.9 to 20.5 ps
     - -3.8 to +4.1 ps
   * - worst hold into an SRAM input, FF / SS
     - +14.5 / +76.3 ps
     - +19.2 / +82.8 ps
   * - wire length
     - 228,947 um
     - 237,509 um

The bench's frame of samples was drawn for 1.0 GHz, so at 909 ps the workload drives 1,081 MS/s of
commands instead of 983.04, and the grade's power is taken at that activity. Against release 1.1 the
power rises by 0.9 mW, of which 0.27 mW is in the SRAMs' views and 0.22 mW in the clock network. The
analysis charges of the limits (2 mW per capture SRAM, 3 mW for the table) are the same in both.

The worst hold of the grade is on the input ``s_axi_wdata[18]`` into the bridge at FF. Inside the
block hold is at least +13.5 ps, above the 10 ps margin that the ECO stage keeps for flat timing at
the chip. The hand-off views ship the flow's extraction, which reads +13.8 ps of setup against the
sign-off's +19.7 ps, so the grade was closed with room for that gap rather than with parasitics that
agree with sign-off.

Spare gates and [frozen]
------------------------

``flow/spares.tcl`` placed 21 clusters of a TIELOx1 and ten gates (two INVx2, a BUFx4f, two NAND2x1,
two NOR2x1, an AOI22x1, an OAI22x1 and an XOR2x1), 231 cells and 23.0 um2, on a 20 um grid over the
rows (``doc/floorplan.rst``). All stay dont_touch through repair and routing. The picture of the grade's
routed layout is ``doc/memmingen_et_1g1.png``.

The [frozen] table starts from release 1.1's routed DEF and keeps ports, pins, pin order and outline:
4 of 4 items pass. Since the grade is a new implementation, the comparison also counts 4,312 cells
added, 3,191 removed, 17,518 resized, 23,423 moved and 32,363 nets rerouted against release 1.1, none
of which is held. The hand-off LEF is the same file as release 1.1's.

Faults
------

Each own check of the grade's sign-off but the paths report has a ``[[fault]]`` in
``signoff/memmingen_et_1g1.toml``, planted in a copy of the project and its build. Each passes on the
clean copy and fails on the damaged one, in every sign-off run:

.. list-table::
   :header-rows: 1

   * - fault
     - damage
     - check and what it prints
   * - ``slvt_everywhere``
     - every LVT cell of ``final.def`` renamed to its SLVT twin
     - ``make grade-targets``: ``targets: FAIL``
   * - ``bvalid_without_reset``
     - ``s_axi_bvalid``'s reset removed from the patched RTL
     - ``make grade-four-state``: ``FOUR-STATE FAIL``
   * - ``broken_scan_chain``
     - the first scan input of ``6_final.v`` tied low
     - ``make grade-scan-shift``: ``scan shift: FAIL``
   * - ``synthesized_irq_not_inverted``
     - the inverter that drives ``irq`` in the synthesized netlist made a buffer
     - ``make grade-equiv-synth``: ``Verdict: NOT-EQUIVALENT``
   * - ``final_command_bit_inverted``
     - the buffer that drives ``cmd_data[0]`` in ``6_final.v`` made an inverter
     - ``make grade-equiv-final``: ``Verdict: NOT-EQUIVALENT``
   * - ``abstract_without_irq``
     - pin ``irq`` removed from the hand-off LEF
     - ``make grade-handoff-check``: ``handoff-check: failed``

A first form of the two equivalence faults swapped the first NAND2x1 of each netlist for a NOR2x1. On the
synthesized netlist it failed the check in one run of the faults and not in the next, where make
synthesized the damaged netlist again in the copy before checking it. On the final netlist the checker
ended undecided (INCONCLUSIVE), which fails the check but not with the fault's text. Both were replaced
before this run, and ``grade-equiv-synth`` no longer remakes its netlist.
The scan shift check (run 006) and the equivalence job (run 007) of release 1.0 had recorded failing
runs already. The faults of this table, with the paths report's failing run above, are the first failing runs
of the targets, four-state, paths and hand-off checks.

CI
--

``.ci/run`` in a fresh clone of ``e403cc7`` with an empty HOME ended with ``ci: 10 passed, 0 failed``
in 9 min 55 s, and in a fresh clone of ``49284e6``, the README's commit for release 2.0, in
8 min 39 s. It adds the grade's bench at its own periods, its synthesis and flow through global
placement with the floorplan and flow checks (utilization 54.76% of the L after global placement), the
equivalence of its placed netlist and its early sign-off.

Not run, or estimated
---------------------

- The SRAMs have typical views only, so power, IR drop and every path through an SRAM are estimates.
- The sign-off DRC deck ran on part of the die's windows, as in earlier runs, and the kit has no
  antenna rules.
- The equivalence proofs are in functional mode only, and glitches on clocks and resets are not looked
  for. The four-state check runs on the RTL, which is release 1.1's.
- The loops' allowed periods assume that their paths do not change with the period, which holds for a
  layout timed at one period only. No layout was built at those periods.
- The paths report has no ``[[fault]]``, for the reason above.
- The spare gates have not yet served a metal-only fix. No chip-level flat timing with the grade was run.
- The flow's reports read hold on input ports at FF 1.5 to 5.6 ps better than sign-off does
  (``runs/grade-first.rst``). The cause was not traced. Sign-off's figure is the one given.
