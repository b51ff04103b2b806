Run 012: hand-off views that time as the sign-off does
=====================================================

The hand-off views of releases 1.0 to 3.0 timed the block up to 7.7 ps worse in setup than its
sign-off, and some hold figures up to 1.5 ps better. This revision changes no design. It replaces
the views' parasitics, reads the flow's final report with them, lets the hand-off check compare its
figures with the sign-off's, holds the pins facing the converter in CI and repeats the chip-level
trials with the compact L.

Cause
-----

We timed each sign-off run's own database twice in OpenROAD, once with the sign-off's SPEF and once
with the flow's (``make parasitics-compare``, ``flow/parasitics_compare.tcl`` and ``.py``), in the
func and shift modes at SS and the func mode at FF. On release 3.0 the worst setup falls from +42.39
to +34.77 ps with the flow's file, and the worst hold at FF rises from +12.60 to +13.61 ps. The
constraints are not the cause. Timed with the sign-off's SPEF, the views' frozen func constraints give
+42.39 ps, the same as the released constraints sourced afresh.

The flow's extraction carries more capacitance on nearly every net. Summed over the 30,553 nets of
release 3.0, the flow's SPEF has 1.0906 times the sign-off's capacitance (the median net 1.157 times)
and 0.9823 times its resistance, so both count the vias. The flow's worst setup path, timed with each
file (sign-off / flow), shows the data side slowed where the clock side stays even::

    path setup_flow: slack +43.31 ps with the sign-off's parasitics, +34.77 ps with the flow's
      driver                         net               cell ps        net C fF     R ohm
      u_lms.mac_b_q[0]$_DFF_P_/QN    u_lms._00970_     123.94/126.77  2.75/3.39    1305.58/1276.64
      u_lms._08584_/Y                u_lms._04443_      67.81/68.93   0.18/0.22     154.94/151.50
      u_lms._08605_/CON              u_lms._04465_      70.77/72.01   0.53/0.64     313.30/304.84

The two files come from different engines. The sign-off extracts with OpenROAD from the kit's rules
and the platform's via resistances. The layout tool's own extraction reads the same rules file
differently, and none of its settings brings it to the sign-off's reading (``tools/README.rst``,
Hand-off extraction). Both corners use one extraction in both flows, because the kit has one set of
rules, so corner handling plays no part.

The hold difference at the input ports has the same cause. The worst input hold of release 3.0 runs
from ``s_axi_wdata[29]`` into the bridge, and the flow's file puts 19% more capacitance on the port's
net, which delays the data by 1.8 ps while the clock path barely moves::

    path input_hold_signoff: slack +12.60 ps with the sign-off's parasitics, +14.36 ps with the flow's
      s_axi_wdata[29]    s_axi_wdata[29]    8.73/9.77     4.72/5.60 fF
      input121/Y         net121            16.33/17.02    0.59/0.64 fF
      hold7532/Y         net4860           12.02/12.11    0.11/0.13 fF

So the flow reads setup pessimistically and hold on the inputs optimistically, both from the same
extra capacitance.

Hand-off extraction
-------------------

The views' SPEF is now OpenROAD's extraction of the final DEF with the kit's rules and the via
resistances that the platform's ``setRC.tcl`` sets on the cut layers (``flow/handoff_extract.tcl``).
It equals the sign-off's ``SS.spef`` line for line but for the date in all four releases. The Liberty
views are written with it, and so are the constraints, whose port budgets count from the register
nearest the mean clock arrival. The ECO stage keeps the flow's extraction, so the released databases
rebuild byte for byte. The routed design's final report (``6_final.rpt``) now reads the hand-off
extraction too.

Correlation
-----------

The hand-off check now prints the worst setup and hold of each mode and corner and compares them with
the sign-off's figures for the same final DEF, from that sign-off run's ``report.json`` where it judged
this DEF, else from ``flow/signoff_slack.csv`` (``make signoff-slack-table``). It fails where the views
time more than 1.0 ps better. Before is the check on the views as built in run 011, after is the check
on the views rebuilt in this run, both against the run 011 sign-off figures (ps):

.. list-table::
   :header-rows: 1

   * - release
     - mode
     - corner
     - setup, before
     - setup, after
     - setup, sign-off
     - hold, before
     - hold, after
     - hold, sign-off
   * - 1.0
     - func
     - SS
     - +16.27
     - +21.51
     - +21.75
     - +36.53
     - +36.89
     - +36.83
   * - 1.0
     - func
     - FF
     - +412.72
     - +412.23
     - +412.06
     - +12.95
     - +12.80
     - +12.80
   * - 1.0
     - shift
     - SS
     - +5,595.20
     - +5,599.32
     - +5,599.88
     - +36.53
     - +36.89
     - +36.83
   * - 1.0
     - shift
     - FF
     - +5,759.94
     - +5,761.69
     - +5,762.05
     - +12.95
     - +12.80
     - +12.80
   * - 1.1
     - func
     - SS
     - +16.26
     - +21.51
     - +21.75
     - +37.54
     - +37.66
     - +37.66
   * - 1.1
     - func
     - FF
     - +411.47
     - +411.83
     - +412.04
     - +12.95
     - +12.80
     - +12.80
   * - 1.1
     - shift
     - SS
     - +5,595.26
     - +5,599.39
     - +5,599.92
     - +37.54
     - +37.66
     - +37.66
   * - 1.1
     - shift
     - FF
     - +5,759.96
     - +5,761.72
     - +5,762.08
     - +12.95
     - +12.80
     - +12.80
   * - 2.0
     - func
     - SS
     - +13.82
     - +18.43
     - +19.71
     - +36.03
     - +36.47
     - +36.49
   * - 2.0
     - func
     - FF
     - +323.83
     - +325.76
     - +327.55
     - +13.10
     - +11.46
     - +11.58
   * - 2.0
     - shift
     - SS
     - +5,607.36
     - +5,611.55
     - +5,614.00
     - +36.03
     - +36.47
     - +36.49
   * - 2.0
     - shift
     - FF
     - +5,774.32
     - +5,776.33
     - +5,776.26
     - +13.10
     - +11.46
     - +11.58
   * - 3.0
     - func
     - SS
     - +34.71
     - +42.02
     - +42.39
     - +36.40
     - +35.35
     - +35.37
   * - 3.0
     - func
     - FF
     - +416.19
     - +417.17
     - +416.44
     - +13.62
     - +12.46
     - +12.60
   * - 3.0
     - shift
     - SS
     - +5,573.38
     - +5,578.27
     - +5,579.04
     - +36.40
     - +35.35
     - +35.37
   * - 3.0
     - shift
     - FF
     - +5,748.32
     - +5,750.38
     - +5,750.62
     - +13.62
     - +12.46
     - +12.60

Before, the check with its new comparison failed release 2.0 (hold at FF +1.52 ps better than the
sign-off in both modes) and release 3.0 (hold at SS and FF about +1.0 ps better), and setup read up to
7.68 ps worse. After, every figure lies within 1.0 ps of the sign-off or below it. Three differences
of more than 1 ps remain, all in release 2.0 and all pessimistic:

- func setup at SS (-1.28 ps) and FF (-1.79 ps). With the sign-off's SPEF the views' constraints
  give +19.71 ps at SS in OpenSTA, as the sign-off does, and +18.43 ps in the tool that runs the check.
  The difference lies in its delay calculation, which the views cannot carry.
- shift setup at SS (-2.45 ps), from ``s_axi_wstrb[3]`` to a clock gate's enable. The sign-off takes
  ``u_axi_bridge.watchdog_q[1]`` as the register that the port's budget counts from at SS and
  ``u_axi_bridge.s_axi_rdata[21]`` at FF, one corner to a session. The views have one set of
  constraints for both corners, which takes ``u_axi_bridge.s_axi_rdata[11]``. OpenSTA with the views'
  constraints gives +5,611.55 ps, with the released constraints sourced afresh +5,614.00 ps.

The failure of the comparison was seen on a damaged copy. With every capacitance of release 3.0's
views halved, the check reads::

    handoff-check: correlation func slow setup: views +55.05 ps, sign-off +42.39 ps, difference +12.66 ps: FAIL
    handoff-check: correlation: FAIL, 4 figures more than 1.0 ps better than sign-off or unread

and the fault ``views_with_half_the_capacitance`` of ``signoff/memmingen_et_compact.toml`` does the
same inside the sign-off run. With no sign-off report and the committed table the check passes on
the same figures, and with a final DEF that neither names it fails: ``no sign-off figures for
memmingen_et_compact with this final.def``.

Input hold at FF
----------------

The flow's reports read hold on the input ports better than the sign-off because of the same
extraction: 19% more capacitance on ``s_axi_wdata[29]``'s port net delays the data by 1.8 ps. The final
reports now read the hand-off extraction and give hold at FF of +12.8, +12.8, +11.3 and +12.5 ps for
releases 1.0 to 3.0, against the sign-off's +12.8, +12.8, +11.6 and +12.6 ps (before: 13.0 and 13.6
ps for releases 2.0 and 3.0). Hold inside the block and at the ports keeps its released margins, since
no layout changed.

Notch pins in CI
----------------

The floorplan check now compares the placed pins with ``flow/pin_reference.toml``, which
``make pin-reference`` writes from release 1.1's routed DEF: the offset of every ``cmd_*``,
``sense_*``, ``clk`` and ``rst_n`` pin from the inner corner, and the order of the ports along the west
and north edges. CI runs it on both outlines at global placement. ``runs/pin-reference.rst`` shows it
failing on copies with ``cmd_data[0]`` or ``sense_data[0]`` one track (0.048 um) off and with two north
pins swapped, and the fault ``command_pin_one_track_off`` of release 3.0's configuration moves
``cmd_data[0]`` by one track.

Chip-level trials of the compact L
----------------------------------

``make chip-trial`` repeats the trials of ``doc/integration.rst`` with release 3.0's abstract and, with
``CHIP_TRIAL_VIEWS=full``, with release 1.1's (``runs/compact-chip-trial.rst``). The compact L behaves
as the full L: pairs 1.08, 3.24 and 5.40 um apart route all 60 converter nets with no violation and
feed all 36 M9 straps from Pad, an origin 0.27 um off the track grid leaves the 17 M4 pins of that block
without access, and with no row cut-back the router's check finds 2,441 shorts, with 0.5, 1 and 2 um
none.

Release run
-----------

``make release`` ran in a fresh clone of commit ``eb3cd09``, beside the locked limits and with no
build folder, in 34 min 36 s on 15 cores. Its last lines::

    SIGNOFF PASS memmingen_et: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS memmingen_et_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS memmingen_et_1g1: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  faults       10 of 10 items passed, 40 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS memmingen_et_compact: 31 passed; not applicable: antenna, rebuilt, levels
    make signoff: every released design passed the sign-off command and every own check

The routed netlists are the files of run 011: ``6dd21225...77690``, ``493f3613...8f68``,
``1bd17d0b...a9d0`` and ``94b8c572...c536``. Each hand-off check passed with the figures of the table
above, read against that run's own reports, and each release's SPEF equals the one built in this
session. ``make signoff-slack-table`` on the run's reports wrote ``flow/signoff_slack.csv`` byte for
byte as committed. The sign-off figures are those of run 011, so ``runs/signoff.csv`` is unchanged.

CI passes in a fresh clone of commit ``c8061c7`` with an empty home folder: ``ci: 13 passed, 0
failed`` in 10 min 3 s. The floorplan check printed ``check pin reference: pass (32 offsets from the
inner corner, order of 66 west and 125 north ports)`` for the full L, the grade and the compact L.

Not run
-------

- The hand-off check's timing in OpenSTA was run for release 2.0's functional mode only. Its shift
  mode stops there, since OpenSTA's check_setup finds 6,403 endpoints unconstrained beyond the list
  that the flow's tool wrote, and with the kit's unchanged flop Liberty OpenSTA leaves the registers
  behind clock gates untimed in shift mode (setup 41 ps better than the sign-off).
- No constraints file for each corner was written, which would remove the 2.45 ps of release 2.0.
- The views' TT corner has no Liberty or check. The sign-off's TT figures were not compared.
- The ECO stage was not moved to the hand-off extraction, which would change the released databases.
- The chip-level trials route only the converter nets, at one x position, with no timing, drop or
  fill at the chip (``runs/compact-chip-trial.rst``).
