Integration notes
=================

Memmingen-ET is delivered as a hard macro, placed four times on the chip, once
per transmit chain. Each copy sits against the envelope converter's hard
macro, which fills the notch in the block's south-east corner.

Views
-----

``make handoff`` builds every view from the committed sources into
``build/flow/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``memmingen_et.gds``
   * - abstract
     - ``memmingen_et.lef``
   * - timing of the functional mode, SS and FF
     - ``memmingen_et_slow.lib``, ``memmingen_et_fast.lib``
   * - netlist
     - ``memmingen_et.v``
   * - parasitics, one per corner
     - ``memmingen_et_slow.spef``, ``memmingen_et_fast.spef``
   * - constraints, one per mode
     - ``memmingen_et_func.sdc``, ``memmingen_et_shift.sdc``

Each timing view is written in a session with only its own corner loaded,
from constraints without the driving-cell lines. With several corners loaded
the fast view would carry the slow clock-to-output and hide hold misses at
the chip level.

Placement
---------

* The macro is L-shaped. Its abstract has the size of the 2H by H bounding
  box, with obstructions over the L only, and leaves the notch free. The
  kit's technology LEF has no overlap layer, so the chip's floorplan must
  allow the converter macro to overlap the box in the notch. Nothing of the
  block is placed, routed or pinned there.
* The command pins (``cmd_*``) sit on the notch's east-facing edge and the
  sense pins (``sense_*``) on its south-facing edge, facing the converter.
  The I/Q pins are on the west edge, the AXI4-Lite pins and ``irq`` on the
  north edge, west part, ``clk`` and ``rst_n`` on the north edge at the
  inner corner of the L, and the scan ports on the west edge, upper part.
* Signals use M1 to M7. The block's supply pins are its M9 straps. The
  abstract obstructs every layer up to M9 and the pad layer over the whole
  L, so the chip routes nothing across the block and connects its supply to
  those straps.

Clocks and resets
-----------------

* ``clk`` (1.0 GHz) and ``axi_clk`` (500 MHz) are asynchronous. No timing
  relation between them is needed at the chip level.
* The block's port budgets count from the mean clock arrival at its port
  registers, which the chip's clock tree must balance against its own
  registers at the converter and the front end.
* ``rst_n`` and ``axi_rst_n`` may be asserted asynchronously. They must stay
  low for at least 16 ``clk`` and 8 ``axi_clk`` cycles with the clocks
  running, and are released synchronously inside the block.
* ``scan_en`` is held low in functional mode. In shift mode both clocks run at
  100 MHz, and the 16 chains run from ``scan_in[i]`` to ``scan_out[i]``.
  Chain 15 holds only ``axi_clk`` flops.

Power
-----

On the workload run the block draws 50.3 mW (run 006, an estimate, since the
SRAMs have typical views only and are counted at 2 mW for each capture SRAM
and 3 mW for the shaping table). At 0.7 V that is about 72 mA on each rail.

The supply pins are the M9 straps, ten for each rail at a pitch of 21.6 um,
running north and south over the whole height of the L where they lie. The
static drop of 1.07% (7.5 mV) holds when the chip feeds every strap along its
length, as the sign-off analysis assumes. The chip must therefore cross each
M9 strap with its own grid, and not feed the block from a few points. At the
chip level the drop of the chip's grid down to those straps adds to the
block's own, so the chip's share and the block's share must together stay
within the 3% budget of the transmit chain.

Vt mix and loop slack
---------------------

Figures from ``make targets`` on the routed layout of run 006. Cells are
counted by the threshold suffix of their names. Taps, fill and the SRAMs are
left out.

.. list-table::
   :header-rows: 1

   * - Vt
     - cells
     - share of cells
     - share of cell area
   * - LVT
     - 15,595
     - 58.5%
     - 76.6%
   * - RVT
     - 8,644
     - 32.4%
     - 17.2%
   * - SLVT
     - 2,403
     - 9.0%
     - 6.2%

SLVT stays far under its 35% budget. Synthesis maps to LVT and SLVT only, and
the RVT cells are buffers and small gates that timing and hold repair chose
where they had slack, which lowers leakage. Flops and clock buffers are LVT.

.. list-table::
   :header-rows: 1

   * - one-cycle loop
     - setup at SS
     - hold at FF
   * - slew limiter ``u_slew.command_q``
     - +141.8 ps
     - +29.6 ps
   * - training accumulator ``u_lms.accumulator_q``
     - +201.9 ps
     - +17.7 ps

Neither loop sets the clock. The worst setup path of the block (+21.8 ps at
sign-off) runs inside the half-band interpolator, and the slew limiter, the
nearer of the two loops, still has about 140 ps in hand at 1.0 GHz.
