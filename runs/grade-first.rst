Grade run: first flow and sign-off at 909 ps
============================================

The first build of the 1.1 GHz grade (release 2.0) asked whether release 1.1's RTL closes at 909 ps
without an RTL change, and whether synthesis for 909 ps stays inside the area window of the frozen L.
It ran ``make grade-final`` with the grade's constraints and the release's flow, before spare gates
and before any change to the clock tree scripts other than lifting only the shaping table's clock
pin, and then one whole sign-off run of ``memmingen_et_1g1``.

Synthesis and floorplan
-----------------------

Synthesis of the patched RTL against ``constraints/func_1g1.sdc`` gave::

    Note: [FLOW-040] 23148 cells, 3922 of them registers, area 9290.5; the clock of 909 ps is met
    with 2 ps to spare, by an estimate of the layout

Release 1.1's RTL gave 22,681 cells and 9,253.6 against 1,000 ps, so the shorter period cost 0.4% of
area. At the floorplan the cells, their scan growth and the macros came to 3,442.8 + 285.9 + 5,969.0
= 9,697.7 um\ :sup:`2` (53.80% of the L), inside the window of 9,637.7 to 9,733.4 um\ :sup:`2`.
Release 1.0 had 9,657.0 um\ :sup:`2`.

Layout
------

.. list-table:: Flow reports (``flow/report_route.tcl``, flow's extraction)
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold FF (ps)
     - slew loop setup (ps)
     - SLVT
   * - detailed placement
     - +16.7
     - -9.6 (before the tree)
     - +62.6
     - not read
   * - final
     - +16.5
     - +11.1
     - +84.1
     - 11.8%

The whole sign-off run then failed only its record check, which had no row yet for the grade. Its
figures were setup +25.9 ps, hold +5.5 ps and 29.62 mW. So the grade closes from the release's RTL
and flow, and no RTL change was made.

What the run showed
-------------------

- The tree builder put one BUFx12f between each capture gate's output and its SRAM
  (``clkbuf_0_u_capture_u_env_ram_0__u_ram__001_`` and so on). The plan hangs the SRAM on the gate's
  output, as ECO 1 does. Run ``grade-gate-drive.rst`` takes the buffers out.
- The worst hold was an input port path, ``sense_data[4]`` to ``sense_data_q[4]`` at FF, at +5.5 ps.
  Its register is clocked 20 ps after the reference register of the port budget. The flow's final
  report had put it at +11.1 ps, so the flow reads port hold at FF about 5 ps too well. Internal hold
  was +13.9 ps or more, so the 10 ps margin for flat timing at the chip holds.
- Power was 29.62 mW against the limit of 31.0 mW, with 23.13 mW charged to the SRAMs.
