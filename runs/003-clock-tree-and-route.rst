003: clock trees, routing and the first routed layout
=====================================================

``make final handoff`` from the placement of run 002, unchanged (same
netlist, outline, chains and keys). It is the first run through the clock
trees, global and detailed routing, the ECO stage, the final report and the
GDS, and it decided the SRAM clocks, the global route's layer adjustments and
the hold margins. Every stage of this flow takes seconds on 8 threads, so
each choice below was settled by running the stages again.

SRAM clocks
-----------

The SRAM clock pins leave the clock net before the tree is built, and each
SRAM then gets a buffer of its own, fed from the tree near it. The first try
asked every SRAM to be clocked 50 ps ahead of the mean register
(``SRAM_CLOCK_LEAD = 50``), to cover the SRAMs' 50 ps hold from the tree. The
feeds climbed to the first level of the tree::

    SRAM clocks: u_capture.u_env_ram\[0\].u_ram.u_macro fed from clknet_1_0__f_clk, 175.9 ps against a target of 195.1 ps
    SRAM clocks: u_capture.u_sense_ram\[3\].u_ram.u_macro fed from clknet_0_clk, 113.8 ps against a target of 195.1 ps

Eight SRAM branches on one net near the root slowed the whole tree. The
leads came out at 74 to 161 ps instead of 50. With a lead of 0 every SRAM
hangs on the leaf net of its nearest free-running register.

.. list-table:: After the tree and its repair, slow corner, placement estimates
   :header-rows: 1

   * - figure
     - lead 50 ps
     - lead 0
   * - register latency, min / mean / max (ps)
     - 270 / 277 / 290
     - 239 / 249 / 265
   * - SRAM lead over the mean register (ps)
     - 74 to 161
     - 10 to 26
   * - hold buffers of the tree stage
     - 608
     - 701
   * - setup WNS (ps)
     - 18.6
     - 19.3

The lead of 0 keeps the tree as the builder made it, for 93 more hold
buffers, and was kept. An earlier version of the script could feed an SRAM
from behind a clock gate, because the register nearest to it was gated. It
now searches only the part of the tree that no gate stops.

Global route
------------

Three layer adjustments were compared on the same tree. None left a gcell
edge short of real tracks. The overflow columns count edges over the
adjusted capacity, after the extra iterations and after the repairs.

.. list-table::
   :header-rows: 1

   * - adjustment
     - overflow edges
     - tightest gcells (share of what detailed routing can fill)
     - setup WNS (ps)
   * - 0.25 on M2 to M7
     - 8, then 3
     - 98% at (110.6, 53.6), the inner corner
     - 17.7
   * - 0.5 on M2, 0.3 on M3, 0.2 above
     - 15, then 7
     - 104% at (38.8, 8.0), beside the shaping table
     - 16.5
   * - 0.3 on M2, 0.15 above
     - 3, then 2
     - 106% at (39.9, 6.8), beside the shaping table
     - 11.5

The even 0.25 has the lowest peak and was kept. Tracks are used at 20%
overall, so the peaks are local, at the inner corner of the L and at the
table's pin edge. The detailed router then ended with no violation after its
sixth iteration (2,279 markers after the first).

Hold margin
-----------

With 10 ps of hold margin in the repairs (``HOLD_SLACK_MARGIN``) the routed
design passed sign-off with 5.6 ps of hold at FF. The worst paths were the
sense inputs, for example ``sense_data[0]`` to ``sense_data_q[0]``. Flat
timing at the chip level reads hold inside a block 4 to 6 ps worse than the
block alone, so that left too little.

.. list-table:: Routed design, flow's extraction
   :header-rows: 1

   * - figure
     - margin 10 ps
     - margin 15 ps
     - margin 10 ps, ECO at 10 ps
   * - hold buffers, tree / global route / ECO
     - 701 / 381 / 0
     - 1,187 / 291 / 0
     - 701 / 381 / 587
   * - setup WNS, SS (ps)
     - 20.9
     - 13.6
     - 20.9
   * - hold WNS, FF (ps)
     - 7.1
     - 8.5
     - 13.9
   * - cell area (um\ :sup:`2`)
     - 4,013.8
     - 4,045.8
     - 4,045.3

A margin of 15 ps in the repairs gained only 1.4 ps of hold, because the
routed wires move the worst ends. The ECO stage repairs on the extracted
wires instead, and one round at 10 ps (``ECO_HOLD_MARGIN``) gave 13.9 ps
without touching setup. It was kept.

The ECO stage was also run once on a copy of the routed design with margins
of 40 ps for setup and 12 ps for hold, which the design missed. Two rounds
rerouted 2,214 and then 174 nets, the router ended clean each time, and
setup rose from 20.9 to 40.8 ps and hold from 7.1 to 14.4 ps. That database
was not used.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tree
     - global route
     - routed, after the ECO
   * - setup WNS, SS (ps)
     - 19.3
     - 17.7
     - 20.9
   * - setup TNS, SS (ps)
     - 0.0
     - 0.0
     - 0.0
   * - hold WNS, FF (ps)
     - 9.9
     - 10.0
     - 13.9
   * - ``u_slew.command_q`` loop setup, SS (ps)
     - 115.3
     - 94.8
     - 102.5
   * - ``u_slew.command_q`` loop hold, FF (ps)
     - 15.4
     - 15.0
     - 15.2
   * - ``u_lms.accumulator_q`` loop setup, SS (ps)
     - 243.1
     - 217.0
     - 225.2
   * - ``u_lms.accumulator_q`` loop hold, FF (ps)
     - 19.9
     - 19.9
     - 19.3
   * - cells, without taps and fill
     - 25,880
     - 26,261
     - 26,848
   * - SLVT share of cells
     - 7.0%
     - 7.3%
     - 7.1%
   * - cell area (um\ :sup:`2`)
     - 3,983.3
     - 4,013.8
     - 4,045.3
   * - utilization over the L
     - 55.21%
     - 55.38%
     - 55.56%

The tree and global route columns rest on estimated wires, the last on the
flow's extraction. The slew limiter's loop sets the clock between the two
loops, with 102.5 ps of setup slack.

Sign-off, with its own extraction, on ``final.def`` and ``final.gds``
(``--only slack,electrical,clocks`` and ``--only
placement,macros,grid,routing,antenna,drc,lvs``):

* slack, electrical, clocks, placement, macros, grid, routing, drc and lvs
  passed; antenna is not applicable, the kit has no antenna rules;
* setup slack 24.9 ps at SS in the functional mode (``u_cordic`` stage 3 to
  stage 4), hold slack 13.6 ps at FF in both modes (scan paths);
* mean ``clk`` arrival 217 ps at SS and 128 ps at FF, skew 21 ps, port
  registers within 7 ps of the mean, clock slew 27 ps;
* no router violation, and no DRC marker outside the 14 rules that stock
  blocks break (27,842 markers there, on 49 of 242 windows).

The routed netlist (``6_final.v``) was proved equal to the RTL by the
equivalence job of ``tools/`` in a folder of its own, although timing repair
rebuilt 2,278 cones of logic after the tree.

Power and static drop
---------------------

Sign-off's power and drop checks (``--only power,ir``) ran the testbench's
workload on the routed netlist, 21.5 us at the signed-off period, with 2 mW
added for each capture SRAM and 3 mW for the table. They passed:

* power 50.2 mW at the typical corner, 44.4 mW of it in the SRAMs (their
  Liberty power and the added figures), 1.2 mW leakage;
* static drop 7.5 mV, 1.07% of the supply, against the limit of 3%, fed over
  the ten M9 straps of each rail.

The stock final report's own analysis reads 8.6% on VDD and 7.8% on VSS,
worst at (9.9, 54.3) on the west edge. It rests on a default activity at the
slow corner (82.5 mW), not on the workload, and is not the judged figure.
Both power figures are estimates, because the SRAMs have no power model of
their own.

Not checked
-----------

The function, logic and the other timing and project checks of sign-off
were not run here, nor a whole sign-off run. SRAM timing rests on typical
views with a derate.
