Grade run: capture SRAMs on their gates' outputs
================================================

The grade's first build (``grade-first.rst``) left a buffer from the tree builder between each capture
gate and its SRAM. The plan puts each SRAM on its gate's output, as ECO 1 does, so that the SRAM is
clocked close to the registers that drive its inputs. Three builds of the clock tree stage settled how.
All three started from the same placement with the spare gates in. Figures are from the flow's final
report at SS (``flow/report_route.tcl``). A lead is how far the SRAM's clock pin comes ahead of the mean
register arrival, so a negative lead is a late SRAM.

.. list-table::
   :header-rows: 1

   * - build
     - capture SRAM leads (ps)
     - clock skew (ps)
     - setup SS (ps)
     - hold FF (ps)
   * - buffers from the tree builder kept
     - not read (-13.9 to +11.1 in the first build, without spares)
     - 19.3
     - +21.6
     - +10.7
   * - buffers removed, synthesis's ICGx1 kept
     - -96.5 to -89.9
     - 105.6
     - +17.4
     - +12.1
   * - buffers removed, gates swapped to ICGx4
     - -3.8 to +4.1
     - 16.1
     - +13.8
     - +13.0

Diagnosis
---------

The gates come from synthesis as ICGx1, and the flow may not resize a clock gate (``ICG*`` is in
``DONT_USE_CELLS``, because only RTL and scan put them in). An ICGx1 alone on an SRAM clock pin made
the SRAM 90 ps late, and the tree's insertion delay rose to 329 ps. That is why the tree builder had
buffered the gated net.

Fix
---

``flow/post_cts.tcl`` now removes the buffer under a clock gate that clocks one SRAM, connects the SRAM
to the gate's output, and swaps the gate to ``SRAM_CLOCK_GATE`` (ICGx4_ASAP7_75t_L, the gate cell of
ECO 1), all before timing repair. It runs only where ``SRAM_CLOCK_GATE`` is set, which is the grade's
setting. Release 1.0's flow finds no such gate and builds the same routed netlist as before. The
grade's sign-off (run 010) shows the result at every corner with its parasitics.

The last build's lower setup slack at the flow's report (+13.8 ps) is within the spread from one
repair to the next. The sign-off run gave +19.7 ps.
