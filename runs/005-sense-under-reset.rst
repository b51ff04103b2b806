005: sense register under the core reset, new layout
=====================================================

A reading of the documents against the RTL found that the sense input
register loaded a sample offered while the core was in reset. The register
has no reset, so a capture started after the reset and before the next sense
sample stored that sample in its sense lanes, against the rule that no port
accepts a transfer while the logic behind it is in reset. The LMS never paired
those slots, since their ``new`` flag was clear, so only the read-back was
wrong.

The register's clock gate and its valid flag now take the core reset
(``rtl/memmingen_et.sv``), and the ``resets`` bench run offers sense samples
through a core reset and requires the captured lanes to hold the value from
before it. On a copy of the old design that run fails::

    ERROR 62440.370 ns [resets] sense slot 0 holds 0xabc with new 0, expected 0x123 from before the core reset, so a sample under the reset was taken
    ERROR 63376.370 ns [resets] 80 of 80 sense slots wrong in all

The whole flow then ran again from synthesis with every setting unchanged
(``make final``, under two minutes on 8 threads), and the whole sign-off ran
twice on the new layout. The first run, below, held its figures to those of
run 004 and passed. The second, with ``--record``, renewed
``runs/signoff.csv``.

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed, 554 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS memmingen_et: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 003 layout
     - this layout
   * - synthesized cells
     - 22,528
     - 22,602
   * - cells after layout
     - 26,848
     - 27,155
   * - setup slack, sign-off, worst mode and corner (ps)
     - 24.9
     - 34.3
   * - hold slack, sign-off (ps)
     - 13.6
     - 13.4
   * - slew loop setup SS / hold FF, flow (ps)
     - 102.5 / 15.2
     - 101.9 / 15.3
   * - accumulator loop setup SS / hold FF, flow (ps)
     - 225.2 / 19.3
     - 274.4 / 20.5
   * - port registers from the mean arrival (ps)
     - 6.8
     - 19.9
   * - SLVT share of cells
     - 7.1%
     - 7.8%
   * - utilization over the L, routed
     - 55.56%
     - 55.70%
   * - power on the workload (mW)
     - 50.2
     - 50.2
   * - static IR drop
     - 1.07%
     - 1.07%

One gate more in the RTL moved synthesis by 74 cells, and the layout followed
it. The port registers now land up to 19.9 ps from the mean clock arrival,
inside the 30 ps limit but nearer to it than before, so this figure is the
one to watch when the tree changes. Not judged, as before: antennas (no rules
in the kit), DRC outside 49 of 242 windows, the SRAMs' insides, glitch power.

``make signoff`` then ran in a fresh clone of commit ``43200df`` with an
empty build folder. It rebuilt the layout and gave SIGNOFF PASS with
``record`` passing 17 of 17 figures, and the four-state, scan shift (3,906
flops in 16 chains) and targets checks passed (8 of 8).
