004: first whole sign-off run
=============================

The whole sign-off command ran on the routed layout of run 003, with the
sources of commit 5a315ee, after the crossing entries were added. The run before
it, on the same layout without those entries, failed two checks:

.. code-block:: text

    FAIL  crossings    1 of 2 items passed, 243 s
            fail unlisted/func: 121 crossings with no [[crossing]] entry: axi_rst_n (asynchronous)
            to u_axi_reset_sync.meta_q (axi_clk), rst_n (asynchronous) to u_core_reset_sync.meta_q (clk),
            u_axi_bridge.bridge_address[9] (axi_clk) to u_regs.address_q[9] (clk) and 8 more.
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for memmingen_et: run once with --record, and commit it

Every crossing already had the structure the plan gives it, so the fix was
only to list each one with its scheme and reason in
``signoff/memmingen_et.toml``: the two port resets and the core-reset flag
(reset), the request, acknowledge and interrupt level (synchroniser), and the
handshake's held direction, address, write data, read data and status
(qualified). The second run was made with ``--record``, which wrote
``runs/signoff.csv``.

.. code-block:: text

    PASS  crossings    8 of 8 items passed, 193 s
    PASS  slack        36 of 36 items passed, 68 s
    PASS  clocks       16 of 16 items passed, 227 s
    PASS  ir           2 of 2 items passed, 353 s
    PASS  drc          3 of 3 items passed, 447 s
    PASS  mutants      2 of 2 items passed, 481 s
    SIGNOFF PASS memmingen_et: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run before
     - run after
   * - checks failed
     - 2 (crossings, record)
     - 0
   * - setup slack, worst mode and corner (ps)
     - 24.9
     - 24.9
   * - hold slack, worst mode and corner (ps)
     - 13.6
     - 13.6
   * - power on the workload (mW)
     - 50.2
     - 50.2
   * - static IR drop (%)
     - 1.07
     - 1.07

Not judged by this run, as the command itself notes: antennas (the kit has
no rules), DRC beyond 49 of the die's 242 windows, devices inside the SRAMs
(black boxes), and glitch power. SRAM timing and power rest on typical views
with a derate and are estimates.

Rebuild from a clean checkout
-----------------------------

``make signoff`` then ran in a fresh clone of commit b9614bf, with an empty
build folder: synthesis, every layout stage to GDS, the whole sign-off run and
the project's own checks. It gave SIGNOFF PASS with the ``record`` check
passing 17 of 17 figures against ``runs/signoff.csv``, so the flow repeats
its result exactly. ``lock`` was not applicable in that clone, which has
no locked limits beside it.

.. code-block:: text

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS memmingen_et: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FOUR-STATE PASS
    scan shift: PASS, 3906 flops in 16 chains, 382 cycles at scan_en = 1
    targets: PASS, 8 of 8 met
    make signoff: the sign-off command and every own check passed
