006: pairing from the lowest arrival, RTL freeze
================================================

A second reading of the plan found that pairing by count took n0 from the
first sense sample of a capture (design review finding 11). The arrival slot
of sample k lies at n0 + 4k or one slot later, depending on the phase of the
beat between the slot stream's skipped cycles and the sense interval's
5-cycle steps, so two captures of one stream could need two values of
``LMS_DELAY``. A model test over 240 start points of one capture showed it::

    AssertionError: {3: [0, 1, 2, 3], 4: [22, 23, 24, 25]}

The training vectors had a worse form of the fault. Sense samples that
arrived before the burst were flagged in slot 0, so n0 came two slots early
and the case trained with D = 20 where the modulator's delay gives 18.

n0 is now the lowest (arrival slot - 4k) over the first 16 samples, and a
capture with fewer samples trains nothing (``doc/spec.rst``, Pairing by
count). The model, the vectors and a new bench run, ``training_phase``,
which meets the sense stream at the other phase and must train with the same
D, came first. On the RTL of run 005 the three training runs failed::

    ERROR 18864.370 ns [training_phase] training_phase LMS_FIRST_SENSE: read 0x0034 returned 0x00001000, expected 0x0001fffc
    ERROR 18910.370 ns [training_phase] training_phase shadow c(1,0): read 0x0180 returned 0x404f10cd, expected 0x4006bf8f

The LMS engine now reads the sense words once to find n0 and then walks as
before. The new ``axi`` checks (15 and 16 samples, a late first sample)
failed with 21 errors on the old RTL and pass on the new one. The directed
tests of finding 12 (a core reset under a held access) passed on the old and
the new RTL, so the bridge stayed as it was.

The flow then ran from synthesis with every setting unchanged, and once more
with the outline fixed at the H that the new netlist gives. Both gave the
same final report. The whole sign-off ran once, with ``--record``:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 69 s
    PASS  clocks       16 of 16 items passed, 198 s
    PASS  bench        13 of 13 items passed, 250 s
    PASS  coverage     3 of 3 items passed, 296 s
    PASS  mutants      2 of 2 items passed, 507 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS memmingen_et: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 005
     - this run
   * - synthesized cells, sign-off's count
     - 22,602
     - 22,595
   * - cells after layout
     - 27,155
     - 26,642
   * - setup slack, sign-off, worst mode and corner (ps)
     - 34.3
     - 21.8
   * - hold slack, sign-off (ps)
     - 13.4
     - 12.8
   * - slew loop setup SS / hold FF, flow (ps)
     - 101.9 / 15.3
     - 141.8 / 29.6
   * - accumulator loop setup SS / hold FF, flow (ps)
     - 274.4 / 20.5
     - 201.9 / 17.7
   * - port registers from the mean arrival (ps)
     - 19.9
     - 9.9
   * - ``clk`` insertion delay at SS over all 3,823 sinks (ps)
     - 186.3 to 264.6
     - 208.2 to 254.9
   * - SLVT share of cells
     - 7.8%
     - 9.0%
   * - utilization over the L, floorplan / routed
     - 53.53% / 55.70%
     - 53.58% / 55.41%
   * - lines / branches covered
     - 99.6% / 99.5%
     - 99.8% / 99.7%
   * - power on the workload (mW)
     - 50.2
     - 50.3
   * - static IR drop
     - 1.07%
     - 1.07%

The worst setup path now runs inside the half-band interpolator
(``u_interp.operand_q[2]`` to ``out_envelope[11]``, +21.8 ps), the path that
synthesis also named as its latest. The 16 new flops of the LMS do not
appear among the 50 worst endpoints of synthesis. The own checks passed on
the same layout: four-state, scan shift (3,922 flops in 16 chains, 383
cycles) and targets (8 of 8).

The scan shift check was run once more on a broken copy of the routed
netlist, with the scan inputs of ``cmd_data[0]`` and ``cmd_data[10]``
swapped, which joins chains 4 and 5 at the wrong flops. It failed::

    chain 4: 261 flops in the netlist, 254 in the report
    chain 4: pattern arrives as nothing, expected after 261 cycles inverted
    scan shift: FAIL, 3922 flops in 16 chains, 383 cycles at scan_en = 1

The DRC check draws 49 of the die's 242 windows. Two more draws on the same
layout (``--only drc --seed 2`` and ``--seed 3``) passed as well::

    PASS  drc          3 of 3 items passed, 683 s
    PASS  drc          3 of 3 items passed, 667 s

The draws may overlap, so they cover at most 147 windows. Not judged, as
before: antennas (no rules in the kit), DRC outside the drawn windows, the SRAMs' insides, glitch power. The equivalence of the netlist
with the RTL rests on 20,000 random cycles for 124 of its 12,468 compare
points in the interpolator (``u_interp.operand_q``), so it is not a full
proof there.

``make signoff`` then ran in a fresh clone of commit ``5a91ac3`` with an
empty build folder. It rebuilt the layout and gave SIGNOFF PASS with every
recorded figure equal, and the own checks passed again::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS memmingen_et: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FOUR-STATE PASS
    scan shift: PASS, 3922 flops in 16 chains, 383 cycles at scan_en = 1
    targets: PASS, 8 of 8 met
    make signoff: the sign-off command and every own check passed

``lock`` was not applicable in that clone, which has no locked limits beside
it.

RTL freeze
----------

The RTL was frozen at commit ``384a0f0``, the pairing change. At freeze
synthesis reports 22,604 cells, 3,922 of them flops (the sign-off command
counts 22,595 in the same netlist), with 3,402.1 um2 of
standard cells, 285.9 um2 more once every flop is its scan twin, and
5,969.0 um2 of SRAM, 9,657.0 um2 in all (``build/flow/reports/outline.txt``).
At 54% that needs an L of 17,883 um2, and the smallest L on the 0.54 um grid
of H that holds it is

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - H
     - 109.62 um
   * - bounding box (2H by H)
     - 219.24 x 109.62 um, 24,033.1 um2
   * - notch (south-east quarter)
     - x 109.62 to 219.24 um, y 0 to 54.81 um
   * - area of the L (1.5 H^2)
     - 18,024.8 um2
   * - utilization over the L at the floorplan
     - 53.58%

``OUTLINE_HEIGHT`` in ``flow/config.mk`` holds that H from now on.
