Synthesis of the first complete RTL
===================================

The first synthesis of the whole block, with every unit written, gave 22,537 cells at TAPS = 4,
against the 48,000 that the plan expects. Timing closes at the slow corner with room to spare before
placement, and the netlist is proved equal to the RTL. This run settles the memory depth and the
synthesis settings.

Size by unit
------------

Cells are counted in the flat netlist by the unit each one is grouped under. The nine SRAMs count as
one cell each (one in the shaping table path, eight in the capture) and make up 5,970 um\ :sup:`2` of
the area. Logic that synthesis optimised across unit borders stays with the top, which also holds the
port registers and the clock gates of the port registers.

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
     - cells
     - flops
     - SLVT cells
     - area (um\ :sup:`2`)
   * - CORDIC (``u_cordic``)
     - 4,000
     - 2,398
     - 237
     - 704
     - 308.9
   * - half-band interpolator (``u_interp``)
     - 2,500
     - 1,108
     - 160
     - 246
     - 152.7
   * - shaping table path (``u_shaping``)
     - 1,500
     - 490
     - 110
     - 59
     - 420.3
   * - basis and tap line (``u_basis``)
     - 3,500
     - 1,606
     - 396
     - 68
     - 249.8
   * - multipliers, tree, active bank (``u_poly``)
     - 21,000
     - 8,389
     - 862
     - 123
     - 1,293.8
   * - slew limiter (``u_slew``)
     - 500
     - 182
     - 18
     - 7
     - 27.9
   * - capture control and SRAMs (``u_capture``)
     - 2,500
     - 953
     - 331
     - 8
     - 5,656.3
   * - LMS engine and shadow bank (``u_lms``)
     - 8,000
     - 5,382
     - 1,441
     - 380
     - 877.8
   * - bridge, registers, reset synchronizers
     - 4,500
     - 1,028
     - 287
     - 19
     - 164.2
   * - top (port registers, clock gates, logic between units)
     -
     - 1,001
     - 64
     - 71
     - 90.4
   * - total
     - 48,000
     - 22,537
     - 3,906
     - 1,685
     - 9,242.2

SLVT holds 7.5% of the cells, against the limit of 35%. Flops and clock gates are LVT only.

Memory depth
------------

The same RTL was synthesized at each depth that the architecture allows. One tap costs about 2,500
cells, not the 6,500 of the plan, so even four taps stay under half the planned size. We keep TAPS = 4,
which comes nearest, and the planned size should be corrected to about 23,000 cells.

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - area (um\ :sup:`2`)
     - SLVT share
     - worst setup slack (ps)
     - slew loop (ps)
     - accumulator loop (ps)
   * - 2
     - 17,492
     - 8,465
     - 8.8%
     - 119
     - 168
     - 163
   * - 3
     - 19,983
     - 8,851
     - 6.8%
     - 114
     - 205
     - 325
   * - 4
     - 22,537
     - 9,242
     - 7.5%
     - 130
     - 186
     - 345

Settings
--------

The default effort of synthesis met the clock by its own estimate with 4 ps to spare. We raised the
effort and let synthesis derate paths by 5% beyond the constraints, as room for what placement loses.
On the same RTL at TAPS = 4:

.. list-table::
   :header-rows: 1

   * - setting
     - cells
     - area (um\ :sup:`2`)
     - worst setup slack (ps)
     - slew loop (ps)
     - accumulator loop (ps)
   * - default effort
     - 23,160
     - 9,269
     - 84
     - 175
     - 293
   * - high effort, 5% more derate
     - 22,537
     - 9,242
     - 130
     - 186
     - 345

Slack at the slow corner
------------------------

Slacks were taken by OpenSTA on the netlist with ``constraints/func.sdc``, at SS with the derates, with
ideal clocks and no wire load, so they only rank the paths. The worst endpoint of each unit:

.. list-table::
   :header-rows: 1

   * - unit
     - worst endpoint
     - slack (ps)
   * - CORDIC
     - ``u_cordic.g_stage[1].x_q[20]``
     - 130.0
   * - LMS engine
     - ``u_lms.update_product_q[33]``
     - 131.6
   * - half-band interpolator
     - ``u_interp.out_envelope[15]``
     - 134.5
   * - basis and tap line
     - ``u_basis.out_terms[132]``
     - 154.4
   * - shaping table path
     - ``u_shaping.correction_q[14]``
     - 164.4
   * - slew limiter, one-cycle loop
     - ``u_slew.command_q[15]``
     - 186.0
   * - multipliers and tree
     - ``u_poly.out_target[11]``
     - 209.4
   * - training accumulator, one-cycle loop
     - ``u_lms.accumulator_q[3]``
     - 344.9
   * - registers (clk)
     - ``u_regs.core_read_data[12]``
     - 378.1
   * - capture
     - ``u_capture.sense_enable_q[0]``
     - 389.9
   * - bridge (axi_clk)
     - ``u_axi_bridge.watchdog_q[0]``
     - 565.2

Of the two one-cycle loops, the slew limiter's has the less slack::

    u_slew.command_q[15]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_L)  962.80  776.78  186.02 (MET)
    u_lms.accumulator_q[3]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  953.10  608.16  344.94 (MET)

Equivalence and constraints
---------------------------

The netlist was proved equal to the RTL in 12 s, in functional mode with ``scan_en`` held at 0 and
``scan_out`` left out. The same job gave no proof (and so failed) on a copy of the netlist with one AND
gate turned into an OR.

The early sign-off run on this netlist fails with the project's configuration as it stands, because
no port entry of the specification gives budgets for the shift mode or for the scan ports::

    fail input_delay/shift: iq_i[0], iq_i[10], iq_i[11] and 116 more: no [[timing.port]] gives input_ns
    fail output_delay/shift: cmd_data[0], cmd_data[10], cmd_data[11] and 54 more: no [[timing.port]] gives output_ns

With two entries added to a scratch copy of the configuration, 40% of the cycle for ``scan_*`` in both
modes and for every port in shift mode, the run ended SIGNOFF PARTIAL with lock, sdc, constrained and
exceptions passed.

Not checked
-----------

* No wires, clock tree or port buffers were in these figures; placement will take some of the slack.
* Paths through the SRAMs rest on their typical view with a 10% derate and are estimates.
* Hold was not looked at before placement.
