009: ECO 1, capture SRAM clock gating (release 1.1)
====================================================

The sign-off power run of release 1.0 gave 50.3 mW on the workload, 44.4 mW
of it in the nine SRAMs. The SRAM view charges 1.345 pJ on every clock edge
whatever ``ce_in`` does, so each capture SRAM took 2.69 mW while the workload
never enabled it. ECO 1 stops each capture SRAM's clock in every cycle in
which its enable is low. The limit for release 1.1 is 31.0 mW on the
workload, with every limit of release 1.0 kept.

The change is made as an ECO. Release 1.0's RTL, bench and scripts stay as
they are and ``make final`` rebuilds its database. The RTL and bench changes
are ``eco/eco1_rtl.patch`` and ``eco/eco1_tb.patch``, applied to a copy of
the project in ``build/eco1/project``. The layout change is
``flow/eco1.tcl``, run by ``make eco1-final`` on
``build/flow/results/6_final.odb``. The ECO is signed off on its own
configuration, ``signoff/memmingen_et_eco1.toml``, with the locked ECO
limits and a [frozen] table against the release's routed DEF.

What the edit does
------------------

For each ``fakeram_256x64`` the script finds the BUFx4f that drives its
clock pin, removes it and places an ICGx4 (21 sites against 8) with CLK on
the buffer's leaf net, GCLK on the SRAM's clock net, ENA on the net of the
SRAM's ``ce_in`` and SE on the nearest branch of the ``scan_en`` tree that
carries ``scan_en`` uninverted. The gate takes the buffer's sites and the
fill or decap beside them where the row has room, otherwise the nearest
21-site gap of fill, decap or empty sites within 8 um of the clock pin. No
other cell moves. The 16 tie cells whose outputs drive nothing are removed.
The wires of the 27 nets that the edit touches are destroyed and routed
again, the gaps are refilled and the stage fails on a router violation, a
moved start cell, negative setup or SRAM input hold under 10 ps.

.. list-table::
   :header-rows: 1

   * - SRAM
     - free or fill sites beside the buffer (left / right)
     - gate placed
     - GCLK to clock pin
     - ``scan_en`` branch (nearest pin)
   * - ``u_env_ram[0]``
     - 1 / 0
     - nearest gap, (9.126, 103.140)
     - 5.53 um
     - 0.56 um
   * - ``u_env_ram[1]``
     - 0 / 277
     - over the buffer, (48.060, 106.380)
     - 3.15 um
     - 40.95 um
   * - ``u_env_ram[2]``
     - 264 / 0
     - over the buffer, (62.748, 106.380)
     - 2.37 um
     - 44.52 um
   * - ``u_env_ram[3]``
     - 0 / 276
     - over the buffer, (101.682, 106.380)
     - 3.15 um
     - 43.50 um
   * - ``u_sense_ram[0]``
     - 263 / 0
     - over the buffer, (116.316, 106.380)
     - 2.37 um
     - 45.45 um
   * - ``u_sense_ram[1]``
     - 0 / 277
     - over the buffer, (155.250, 106.380)
     - 3.15 um
     - 43.50 um
   * - ``u_sense_ram[2]``
     - 264 / 0
     - over the buffer, (169.938, 106.380)
     - 2.37 um
     - 41.50 um
   * - ``u_sense_ram[3]``
     - 0 / 0
     - nearest gap, (210.438, 108.270), MX
     - 6.61 um
     - 0.89 um

Distances are Manhattan, pin centre to pin centre, from the stage's log
(``build/eco1/flow/logs/6_1_eco1.log``). The gates of ``u_env_ram[0]`` and
``u_sense_ram[3]`` had no 21-site gap within 5 um, which is why the search
radius is 8 um. The channels between the SRAM pairs hold no flops, so six
gates reach their ``scan_en`` branch over 41 to 45 um of wire. No slew, load
or fanout limit is missed on those nets, and ``scan_en`` is static in both
modes.

No hold buffer was needed. The stage removed 17 fill and decap cells and
inserted 47 fill cells in the gaps.

Sign-off
--------

``make release`` ran in a fresh clone of commit ``4d3a789`` beside the locked
limits, with an empty build folder. It built release 1.0 and the ECO from
synthesis, signed off both, and ran every own check of both in 18 minutes.
The ECO's lines:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       11 of 11 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 106 s
    PASS  routing      6 of 6 items passed, 145 s
    PASS  bench        13 of 13 items passed, 150 s
    PASS  clocks       16 of 16 items passed, 199 s
    PASS  power        4 of 4 items passed, 274 s
    PASS  rtl          7 of 7 items passed, 291 s
    PASS  gatesim      18 of 18 items passed, 320 s
    PASS  drc          3 of 3 items passed, 355 s
    PASS  mutants      2 of 2 items passed, 363 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS memmingen_et_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    sign-off paths: PASS, worst slack of every run equal to the sign-off run's
    Verdict: EQUIVALENT (exit 0): ...   (patched RTL against its synthesized netlist)
    Verdict: EQUIVALENT (exit 0): ...   (patched RTL against the ECO's 6_final.v)
    FOUR-STATE PASS
    scan shift: PASS, 3922 flops in 16 chains, 383 cycles at scan_en = 1
    targets: PASS, 8 of 8 met
    handoff-check: passed
    make signoff-eco1: the sign-off command and every own check passed
    make signoff: every released design passed the sign-off command and every own check

The same ``make release`` in a fresh clone of ``c74448a``, the README's
commit after release 1.1 (``85e1ac3``), passed again in 17 minutes with the
same verdicts, EQUIVALENT from all four equivalence jobs, and
byte-identical routed netlists and DEF for both releases. ``.ci/run`` in a
fresh clone of ``c74448a`` with an empty HOME ended with ``ci: 6 passed, 0
failed`` in 6 minutes.

Release 1.0 passed in the same run with 29 checks (``frozen`` is not
applicable there) and every own check. Its routed netlist
``6_final.v`` has SHA-256 ``6dd21225...77690``, the same file as the build
of run 008, and the ECO's ``6_final.v`` and ``final.def`` equal those of the
first ECO sign-off of this run byte for byte. A fresh clone of ``dcc58f7``
(before any ECO change) rebuilt the same release netlist in 73 s.

The [frozen] table keeps ports, pins, pin order, outline, placement and
clock tree against ``build/flow/results/final.def``, and the layers M8, M9,
V7 and V8:

.. list-table::
   :header-rows: 1

   * - [frozen] item or figure
     - result
   * - ports, pins, pin_order, outline
     - 0 changes
   * - placement
     - 0 changes, 24 excepted (8 buffers and 16 tie cells removed)
   * - clock_tree
     - 0 changes, 24 excepted (8 gates added, 8 buffers removed, 8 SRAMs
       moved from the buffers' outputs to the gates' outputs)
   * - layer/M8, layer/M9, layer/V7, layer/V8
     - 0 changes each
   * - cells added / removed / resized / moved
     - 8 / 24 / 0 / 0
   * - nets rerouted
     - 29

The clock_tree item takes the eight SRAMs under except as well as the gates
and buffers, because each SRAM's clock pin changes its driver. Fill is not
counted as a change by the check, and naming it under except fails the item
``listed``, so the 17 removed fill and decap cells are recorded here only.
The check counts 29 rerouted nets against the 27 that the script touched:
the router also rerouted two neighbours that the edit did not touch
(``_2223_`` and ``u_capture._0580_``). The 16 nets of the removed tie cells
are gone.

Before and after
----------------

Release 1.0 from run 008, release 1.1 from this run. Power is at the typical
corner on the workload, and everything through an SRAM is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - ``power_mw``
     - 50.31
     - 28.69
   * - ``macro_power_mw``
     - 44.38
     - 22.86
   * - ``clock_power_mw``
     - 1.340
     - 1.236
   * - ``leakage_power_mw``
     - 1.208
     - 1.209
   * - setup, func / shift, SS
     - +21.8 / +5,599.9 ps
     - +21.7 / +5,599.9 ps
   * - hold, func / shift, FF
     - +12.8 / +12.8 ps
     - +12.8 / +12.8 ps
   * - slew loop ``u_slew.command_q``, setup SS / hold FF
     - +147.5 / +46.4 ps
     - +147.5 / +46.4 ps
   * - accumulator loop ``u_lms.accumulator_q``, setup SS / hold FF
     - +208.5 / +56.4 ps
     - +208.5 / +56.4 ps
   * - worst hold into an SRAM input, FF / SS (``make paths``)
     - +17.4 / +80.3 ps
     - +14.5 / +76.3 ps
   * - static IR drop, VDD
     - 1.07% (7.49 mV)
     - 1.07% (7.46 mV)
   * - clock skew / port registers from the mean arrival
     - 30.3 / 9.9 ps
     - 33.3 / 10.4 ps
   * - placed cells / cell area
     - 26,642 / 4,018.8 um2
     - 26,626 / 4,019.6 um2
   * - wire length
     - 228,653 um
     - 228,947 um

The worst SRAM input hold at FF is ``u_capture.u_sense_ram[1]`` (``wd_in[28]``)
in both. The ECO stage's own extraction gives the gates' enable check +573.1
ps of setup at SS and +123.6 ps of hold at FF.

Each capture SRAM's clock lead on the mean register arrival, from the flow's
stage report at SS (``build/flow/reports/6_final.rpt`` and
``build/eco1/flow/reports/6_final.rpt``), and at FF from the ECO stage's log:

.. list-table::
   :header-rows: 1

   * - SRAM
     - SS, 1.0 / 1.1 (ps)
     - FF, 1.0 / 1.1 (ps)
   * - ``u_env_ram[0]``
     - 25.5 / 20.5
     - 10.2 / 7.3
   * - ``u_env_ram[1]``
     - 10.2 / 0.9
     - 1.6 / -4.4
   * - ``u_env_ram[2]``
     - 10.7 / 1.9
     - 2.0 / -3.7
   * - ``u_env_ram[3]``
     - 14.5 / 7.7
     - 4.7 / 0.9
   * - ``u_sense_ram[0]``
     - 14.9 / 8.5
     - 5.1 / 1.5
   * - ``u_sense_ram[1]``
     - 17.5 / 11.8
     - 7.1 / 3.9
   * - ``u_sense_ram[2]``
     - 22.4 / 16.8
     - 9.1 / 5.7
   * - ``u_sense_ram[3]``
     - 23.5 / 17.1
     - 10.2 / 6.3

The mean register arrival moved from 233.7 to 234.3 ps at SS, because the
four leaf nets that fed the buffers were routed again. The gates clock each
SRAM 5 to 9 ps later than the buffers did, which is the loss of SRAM input
hold in the table above.

The bench's check counts the cycles in which a capture SRAM is clocked. In
the workload run none is (0 of 21,490 core cycles). In the training run a
capture SRAM is clocked in 6.64% of the core cycles (4,436 of 66,760), each
one in 0.79% to 1.22%, so the clock energy of the eight capture SRAMs falls
by about 99% there too.

Views
-----

``make eco1-handoff`` wrote the views of release 1.1 from the ECO's
database, and ``make eco1-handoff-check`` loaded them:

.. code-block:: text

    handoff-check: func slow setup: clk +16.3 ps, axi_clk +495.3 ps; unmatched 0, unannotated 0, unconstrained beyond the block's own 0
    handoff-check: func fast hold: clk +13.0 ps, axi_clk +15.1 ps; unmatched 0, unannotated 0, unconstrained beyond the block's own 0
    handoff-check: shift slow setup: clk +5693.2 ps, axi_clk +5595.3 ps; unmatched 0, unannotated 0, unconstrained beyond the block's own 0
    handoff-check: shift fast hold: clk +13.0 ps, axi_clk +15.1 ps; unmatched 0, unannotated 0, unconstrained beyond the block's own 0
    handoff-check: passed

The LEF (49,685 bytes) and the overlap layer are the same as release 1.0's.
The netlist, GDS, SPEF and Liberty views are new.

Bench check
-----------

The patched SRAM model judges every core cycle once the functional bench has
armed it after the first reset. With the released, ungated wrapper under the
patched bench, all nine runs fail at the first cycle:

.. code-block:: text

    ERROR 45.500 ns [axi] tb_memmingen_et.dut.u_capture.u_env_ram[0].u_ram.u_macro: edge at clk with ce_in low, cycle from 44.500 ns

A gate enabled one cycle late, a plain AND gate in place of the latch and a
gate that swallows the edge of reads of one row each failed too. The check
assumes a simulation without delays, as the sign-off's gate simulation is,
and it is not armed in shift mode, which the scan shift check covers.

Not run or not judged
---------------------

* The DRC deck ran on its default draw of 49 of 242 windows. Whether a drawn
  window holds one of the eight gates was not looked up; the router's own
  check covers every rerouted wire.
* The power figure keeps the 2 mW per capture SRAM and 3 mW for the table
  that the limits set for the IR analysis, on top of the SRAM views' own
  energy, so 16 mW of the 28.69 mW is charged to capture SRAMs that the
  workload never clocks. IR drop is unchanged for the same reason.
* Glitches on the gated clocks are not in the equivalence proofs, and shift
  mode is covered by the scan shift simulation only.
* The SRAMs remain typical-only views, empty cells in the GDS and black
  boxes to the DRC deck and LVS.
