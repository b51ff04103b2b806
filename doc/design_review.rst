Design review
=============

The plan was reviewed before design work against the requirements alone. Each
fault below was shown with a failing case. The plan was then fixed, and the
specification carries every fix. A second reading of the plan, made after the
RTL was written, gave findings 11 and 12, and each was then run against the
design as it stood. The last column names the test or run that
covers the finding. Bench runs are the ``+test=NAME`` runs of
``tb/tb_memmingen_et.sv``, model tests are in ``model/test_et_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - \#
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The half-band's look-ahead was missing from the latency budget. An odd
       output needs M later inputs spaced 2 or 3 cycles apart, so a 23-tap
       filter reached 36 cycles against the limit of 32, and the latency
       followed the valid pattern.
     - high
     - 7 taps (M = 2), waiting for the later inputs at the worst spacing of
       3 cycles, so the latency is constant. The CORDIC needs only 10
       micro-rotations. 27 cycles in total.
     - bench ``workload``: ``latency_cycles`` figure and a per-sample latency
       check over stretches of spacing 2 and 3
   * - 2
     - Pairing each sense sample with the slot it arrived in put 594 of 1,490
       samples one slot late (I/Q valids at floor(2.0345 i + 0.3), sense at
       floor(4.069 k + 0.7)), so the LMS fitted a mix of delays D and D + 1.
     - high
     - Pairing by count: sense sample k belongs to slot n0 + 4k.
     - model test ``test_pairing_by_count_gives_one_delay``; bench
       ``training`` with that pattern, bit-exact against the model
   * - 3
     - Updates rounded straight into 18-bit coefficients vanished. With a
       step near 2^-6 and a 1% cubic error, c(3,0) moved one LSB in about 3
       slots a pass against 655 needed.
     - medium
     - 32-bit shadow bank, rounded half up and saturated to 18 bits at the
       swap.
     - model tests ``test_shadow_keeps_small_updates`` and
       ``test_lms_converges_on_known_modulator``; bench ``training``: shadow
       and active banks bit-exact
   * - 4
     - Slots where the slew limiter clamped still trained the polynomial.
       The sense follows the limited command, so every coefficient grew and
       the loop settled overdriven.
     - medium
     - The clamp flag is stored in the sense lane, and the LMS skips slots
       whose n - D was clamped.
     - model test ``test_clamped_slots_do_not_train``; bench ``training``
       with a slew limit that clamps
   * - 5
     - I/Q valids in two consecutive cycles, legal for a plain valid stream,
       gave two interpolator outputs in one cycle. One command was lost
       without notice and the stream shifted by a slot.
     - medium
     - Port rule of 2 or 3 cycles within a burst. A sample that breaks it is
       dropped with a sticky error bit and an interrupt.
     - bench ``spacing``: drop, ``SPACING_ERROR`` and ``irq``
   * - 6
     - After a watchdog timeout the handshake stayed half-open. The abandoned
       request's late acknowledge completed the next access with OKAY, losing
       a write or returning old read data.
     - high
     - Request, address and data are held after a timeout. New accesses get
       SLVERR at once until the old acknowledge has been seen high and then
       low, or the core has been reset.
     - bench ``watchdog``: core clock stopped and restarted around a
       timeout, and a core reset instead of the restart
   * - 7
     - A reset of one domain alone was not seen by the other. A write taken
       while the core was in reset ran after it, and after an AXI reset
       alone a stale acknowledge completed the first new access.
     - high
     - Synchronized core-reset flag in the bridge (SLVERR, no request). The
       bridge waits for the acknowledge low after its reset, and the core
       waits for the request low after its own.
     - bench ``resets``: each reset alone mid-access at its minimum length,
       an access in the first cycle after each, and a reset in each cycle of
       a handshake
   * - 8
     - The LMS paired unrelated samples. Slots 0 to D + 1 took x[n - D]
       wrapped from the end of the capture, and a burst end inside a capture
       joined samples across the gap with no mark.
     - high
     - A capture stops at a burst end and reports its length. The LMS fills
       the tap line for D + TAPS - 1 slots before its first update and never
       wraps.
     - bench ``training_cut``: capture cut by a burst end; model test
       ``test_first_slots_fill_tap_line_without_wrap``
   * - 9
     - A synchronous reset never reached registers behind valid-driven clock
       gates, since no valid arrives in reset. ``command_q`` kept its value,
       or X from power-up fed back through its own loop.
     - medium
     - Every clock gate in front of a register with a reset value takes the
       reset into its enable.
     - four-state reset check ``tb/tb_four_state.sv`` (no control output
       unknown after reset); bench ``resets``: reset in mid-burst, then
       bit-exact output
   * - 10
     - The forward path (36,000 cells, about 5,600 um2) was packed into one
       quarter of 7,810 um2 at 72%, with the multiplier tree there and no
       room for repair or the clock tree.
     - high
     - SRAMs along the north edge. The forward path gets about 125 x 80 um
       at about 56%.
     - placement run ``runs/002-first-placement.rst``: forward-path density
       (``make region-density``, 46.8% after global placement) and
       congestion of the first placement
   * - 11
     - Pairing by count took n0 from the first sense sample of the capture.
       The arrival slot of sample k lies at n0 + 4k or one slot later, with
       the phase of the beat between the slot stream's skipped cycles and
       the sense interval's 5-cycle steps. A capture starting one sample
       later could pair every sample one slot off under the same D (model:
       delays 3 and 4 over 240 start points), and samples that arrived
       before the burst were flagged in slot 0, which put the training case
       two slots off.
     - high
     - n0 is the lowest (arrival slot - 4k) over the first 16 samples, which
       span more than one beat. A capture with fewer samples trains nothing.
       The LMS reads the sense words once to find n0 before its walk.
     - model tests ``test_pairing_does_not_depend_on_capture_start`` and
       ``test_short_capture_does_not_train``; bench ``training_phase`` (the
       sense stream met at the other phase, the same D as ``training``),
       bench ``axi``: captures with 15 and 16 samples and a late first sample
   * - 12
     - A core reset during an outstanding access: the plan only kept the
       bridge from raising new requests while the core is in reset, so a
       request already up would stay up after a short reset, and every later
       access would end in SLVERR.
     - high
     - Already in the specification before the RTL: the bridge drops the
       request and answers SLVERR as soon as it sees the core reset, in any
       state, and waits for the acknowledge low before its next request. The
       design passed the new tests unchanged.
     - bench ``watchdog``: request held by a stopped core clock, then a core
       reset of minimum length, SLVERR before the watchdog and OKAY from the
       third edge after release; bench ``resets``: an access in each of the
       13 cycles after ``rst_n`` falls

ECO 1: capture SRAM clock gating
--------------------------------

The plan's section for ECO 1 (release 1.1) was reviewed in the same way
before the ECO was made, against the requirements, the plan and the released
design. No high-severity fault was shown. Ordinary operation, reset,
four-state power-up, shift mode, the gate's enable timing, SRAM hold,
equivalence and the power target were worked through and held. The two
findings below were fixed in the plan, and run 009
(``runs/009-eco1-release-1.1.rst``) is the ECO's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - \#
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - An ICG of similar drive is 21 sites wide against the BUFx4f's 8. Each
       SRAM clock buffer sits in the first row in front of the SRAM's pins,
       among drivers and hold buffers, so an ICG at the same spot can move a
       neighbour. A detailed placement of the whole design would move
       neighbours unseen.
     - medium
     - The ICG goes over the buffer if the row has room, otherwise into the
       nearest free gap of its width within a few microns of the clock pin,
       in place of fill or decap. No start cell moves.
     - run 009: [frozen] placement passes (0 cells moved, 24 excepted
       changes). The run record gives the free sites beside each buffer and
       each ICG's distance from its pin.
   * - E2
     - Freezing the power grid's layers would take in M5 and M6, and the M1
       and M2 rails. The rerouted clock, enable and ``scan_en`` nets use M2
       to M7, so the layers check would fail on legitimate wires.
     - low
     - Only M8, M9, V7 and V8 are frozen, which no signal uses.
     - run 009: [frozen] ``layer/M8``, ``M9``, ``V7`` and ``V8`` pass with
       0 changes

Release 2.0: the 1.1 GHz grade
------------------------------

The plan's section for the 1.1 GHz grade was reviewed in the same way, against
the requirements, the plan, the locked limits of the grade and the released
design, before the grade was built. The four findings below were fixed in the
plan. Run 010 (``runs/010-release-2.0.rst``) is the grade's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - \#
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The testbench toggles ``axi_clk`` every ``period_ns``, so at
       ``+period_ns=0.909`` the AXI clock runs at 1.818 ns. The power check
       runs no clock faster than its constraint, so with ``axi_clk`` at
       2.0 ns in the constraints it fails. Stating 2.0 ns in the design
       description fails the bench check instead, since no run applies it.
     - high
     - The grade's constraints time ``axi_clk`` at 1,818 ps and bound the
       crossings and ``axi_rst_n`` at one destination period. Its design
       description states 0.909 and 1.818 ns.
     - Run 010: the bench, power and sdc checks pass, and AXI setup is
       +332.0 ps at 1,818 ps (``make paths``). CI runs the grade's bench
       (``ci-grade-function``).
   * - G2
     - The released clock tree scripts lift every SRAM clock pin and hang it
       on a buffer from a free-running leaf. On the grade's netlist, with
       gates from synthesis, the eight gates would drive nothing: about
       23.7 mW back, some 54 mW against 31.0 mW, and the patched bench's
       gated-clock check fails. With a capture SRAM first, the stage stops on
       a clock net with no registers.
     - high
     - Only the shaping table's pin is lifted (``SRAM_CLOCK_LIFTED``). Each
       capture gate is a sink of the register tree next to its SRAM and
       drives the SRAM itself as an ICGx4 (``SRAM_CLOCK_GATE``). SRAM input
       hold keeps the 10 ps margin.
     - Run 010: the gate simulation with the gated-clock check passes, the
       workload takes 29.6 mW, and SRAM input hold is at least +19.2 ps at
       FF (``make paths``). ``runs/grade-gate-drive.rst`` covers the gates'
       drive.
   * - G3
     - The targets check holds the L to the smallest outline that carries
       the floorplan's cells and macros at 54%. In the frozen L that allows
       9,637.7 to 9,733.4 um\ :sup:`2`, 76 um\ :sup:`2` above release 1.1's
       9,657.0 um\ :sup:`2`. Synthesis aimed at 909 ps that adds more than
       2.1% to the logic fails it.
     - medium
     - Synthesis keeps the release's script and settings. The speed comes
       from placement-stage repair, sizing and SLVT.
     - Run 010: the targets check passes at 9,697.7 um\ :sup:`2` (53.80%),
       as in ``runs/grade-first.rst``.
   * - G4
     - Spare flops kept out of scan fail the floorplan check (a flop that is
       not a scan flop, or one on no chain), the scan shift check and the
       unconstrained-endpoint check if the clock pin is tied.
     - medium
     - Spares are combinational gates only, inputs tied low and outputs
       open, and count in the placed and routed utilization.
     - CI runs the floorplan check on the grade (``ci-grade-flow``). In run
       010 the scan shift through all 16 chains passes, with 21 clusters of
       11 cells.

Release 3.0: the compact derivative
-----------------------------------

The plan's section for the compact derivative was reviewed in the same way,
against the requirements, the plan, the locked limits and the released
design, with the area, routing and pin budgets and the project's own checks
in view, before the derivative was built. The four findings below were fixed
in the plan. Run 011 (``runs/011-release-3.0.rst``) is the derivative's
sign-off, and ``runs/compact-trial.rst`` its trial placement.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - \#
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The first planned box, 186.36 x 109.62 um, is 20,428.78 um\ :sup:`2`,
       above the goal of 20,428.7 um\ :sup:`2` that was to lock it, so the
       goals check fails on the plan's own outline. Its west arm was also
       off the site grid.
     - high
     - The west arm narrows in whole steps of 0.432 um (sites and M4 and M5
       tracks) counted from H, and the goal is taken from a box on those
       grids.
     - Run 011: the goals check passes with ``die_area_um2`` 21,617.9
       against at most 21,618.0, on a box of 197.208 x 109.62 um.
   * - C2
     - In the 186.36 um box the rows outside the SRAM channels are about
       4,800 um\ :sup:`2`. Release 1.1's cells would fill them to 77% placed
       and 84% routed, and the forward path its arm to 71%.
     - high
     - The west arm is 87.588 um, the box 197.208 x 109.62 um, 90% of
       release 1.1's. A trial global placement of the netlist in the new
       outline comes first.
     - ``runs/compact-trial.rst``: the facing row's placement leaves 6
       overflowing gcell edges, and the west arm below the SRAM row is
       filled to 61.9%. Run 011: the flow's global route ends with 6
       edges over, the tightest area at 103% of what the detailed router
       can fill, no router violation, and the arm routed at 64.3%.
   * - C3
     - The floorplan and targets checks hold the notch at x = H to 2H and
       the L at 1.5 H\ :sup:`2` and 54%. On the derivative the targets check
       stops on the die, the command and clock pins fail their stretches,
       the utilization reads 54% against a real 62%, and the notch's western
       22 um gets no keep-out check. CI fails at once.
     - high
     - Both checks take the inner corner and the L's area from the die
       polygon, measure the notch's pins from the inner corner, cover the
       whole notch, and hold each outline to its own utilization rule. The
       targets check also compares the notch pins with release 1.1's DEF.
     - CI runs the floorplan check on the derivative
       (``ci-compact-flow``). Run 011: the targets check passes 10 of 10,
       with every notch pin at 0.000 um from its place in release 1.1, and
       the faults ``sense_pin_off_the_notch_offset`` (targets) and
       ``cell_in_the_western_notch`` (floorplan check) fail them.
   * - C4
     - Four back-to-back pairs in the first box left 50.1 um for five gaps,
       so the end gaps were under the 10 um of free core that a pin edge
       needs. The macro script centres a channel on x = H and ran the last
       SRAM past the core edge.
     - medium
     - At 197.208 um back-to-back pairs leave five gaps of about 12.2 um,
       and facing pairs four channels of about 15.3 um with the outer SRAMs
       backed onto the core edges. The choice follows the global route at
       the channel mouths, and the row is placed from the core edges.
     - ``runs/compact-trial.rst``: the busiest mouth is used to 79.2% on
       average in the facing row and 88.0% in the back-to-back row, so the
       facing row was chosen. The floorplan check accepts it in CI and in
       run 011.

Release 4.0: the dense derivative
---------------------------------

The plan's section for the dense derivative was reviewed in the same way,
against the requirements, the plan, the locked limits and the released
design, with the area, routing, pin and supply budgets and the project's own
checks in view, before the derivative was built. The four findings below
were fixed in the plan. Run 013 (``runs/013-release-4.0.rst``) is the
derivative's sign-off, and ``runs/dense-trial.rst`` its trial placement.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - \#
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The floorplan check takes the compact outline whenever a west arm is
       set and knows only the full and compact outlines, and the targets
       check accepts only those two. On the dense flow CI prints
       "OUTLINE_WEST_ARM is 78.948, the compact target 87.588" and holds
       the utilization to 61.9% against the dense 65.9%, so it fails at the
       first landing. The chip trial has no dense views.
     - high
     - Each configuration names its own outline target (``CHECK_OUTLINE``
       with H, west arm, utilization, step and sized dimension), and both
       checks read it from there. The chip trial takes the dense views.
     - CI runs the floorplan check on the dense flow (``ci-dense-flow``).
       Run 013: the targets check on the dense sign-off, and its faults
       ``slvt_everywhere`` and ``sense_pin_off_the_notch_offset``, which
       must fail it. ``runs/dense-chip-trial.rst``: ``make chip-trial
       CHIP_TRIAL_VIEWS=dense`` gives 8 of 8 trials as expected.
   * - D2
     - Release 3.0's trial target run with the new arm writes into release
       3.0's trial folders and over its committed routing maps, and its
       back-to-back row leaves end gaps of 7.7 um on the 186.408 um core,
       under the 10 um that a pin edge needs.
     - low
     - The dense trial has its own make target (``dense-trial``), build
       folder and picture names, and places the facing row only.
     - ``runs/dense-trial.rst`` with its pictures
       ``runs/dense-trial-routing.png`` and ``runs/dense-trial-placed.png``.
       Release 3.0's trial pictures are unchanged.
   * - D3
     - Release 3.0's ECO stage repaired no setup, since its extraction read
       +34.7 ps, so moving it to OpenROAD's extraction saves no cells and
       can only add hold buffers. A change of the placement wire RC in the
       shared RC file changes every build's inputs and breaks the
       byte-for-byte rebuild of releases 1.0 to 3.0.
     - medium
     - The added cells are broken down by stage. Any RC change goes into a
       parasitics file that only the dense configuration names, fitted to
       release 3.0's routed nets. The ECO stage's extraction is a setting
       (``ECO_EXTRACTION``) whose default, ``flow``, keeps today's, and the
       dense derivative times hold and setup there on OpenROAD's
       extraction.
     - Run 013: the added cells by stage (``make added-cells``,
       ``flow/analysis.mk``) and the comparison of the estimated wire RC
       with OpenROAD's extraction (``make wire-rc-compare``).
       ``ECO_EXTRACTION`` is ``flow`` by default (``flow/config.mk``), and
       the release run holds the routed netlists of releases 1.0 to 3.0 to
       their released ones byte for byte.
   * - D4
     - Holding the drop at the shaping table by an own check would copy the
       sign-off's IR drop check, which already judges every rail against 3%
       with the table's load.
     - medium
     - The drop is left to the sign-off, and the run record gives its
       figure and place from the sign-off's report.
     - Run 013: the dense sign-off's IR drop, 8.15 mV (1.16%) on VDD at the
       shaping table, against 11.06 mV (1.58%) in release 3.0.

The plan also misquoted two figures, which caused no failure. Run 011's
64.3% is the logic density over the free rows of the west arm below the SRAM
row, so the dense arm comes to about 72%. The 79.2% at the channel mouths of
release 3.0's trial is the busiest mouth's mean, and its worst edges reached
92 to 100%. The plan now states both.
