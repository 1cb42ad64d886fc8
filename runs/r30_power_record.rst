r30: power record of release 1.2
================================

We need to know where release 1.2's power goes before release 2.0 changes
anything. This record reads r28's sign-off run (``make signoff`` on a clean
clone of ``c774bab``, whose design files equal today's) with two new scripts
and adds a simulation of the workload with a probe of our own. Nothing was
built or signed off again.

Sign-off's figures
------------------

Sign-off gives 151.8 mW at tt_025C_1v80 on the run ``test=workload``
(129.0 us, every pin annotated). Of that, 84.0 mW is the 12 mW that
``signoff/madang_dfe_eco2.limits.toml`` adds to each of the seven SRAMs, and
11.45 mW is the four coefficient banks' own Liberty power (2.83 to 2.86 mW
each). The cells take 56.3 mW.

.. list-table:: Sign-off power figures
   :header-rows: 1

   * - figure
     - value
   * - ``power_mw`` (mW)
     - 151.77
   * - ``internal_power_mw`` (mW)
     - 41.82
   * - ``switching_power_mw`` (mW)
     - 25.86
   * - ``leakage_power_mw`` (mW)
     - 0.09
   * - ``clock_power_mw`` (mW)
     - 12.42
   * - ``sequential_power_mw`` (mW)
     - 22.82
   * - ``combinational_power_mw`` (mW)
     - 21.07
   * - ``macro_power_mw`` (mW)
     - 95.45
   * - ``workload_ns`` (ns)
     - 129036.34


Cell groups
-----------

``scripts/power_record.py`` sums ``power/instances.tsv`` by cell group and
adds each macro's ``macro_mw``. The sum equals ``power_mw`` to 0.001 mW. The
clock tree is traced on ``layout/final.v`` from the four clock ports through
every cell up to the register and SRAM clock pins, the six regional gate cells
included, and cells that reach no clock pin are dropped. It holds 635 cells,
and their 12.42 mW equals sign-off's ``clock_power_mw``. Earlier notes counted
1,503 cells by cell name, which takes in clock buffers that sit on data nets.

.. list-table:: Power by cell group (mW)
   :header-rows: 1

   * -
     - cells
     - internal
     - switching
     - leakage
     - total
   * - flip-flops with scan
     - 7,292
     - 20.59
     - 2.13
     - 0.00
     - 22.72
   * - other flip-flops and latches
     - 87
     - 0.10
     - 0.00
     - 0.00
     - 0.10
   * - clock tree
     - 635
     - 3.16
     - 9.26
     - 0.00
     - 12.42
   * - buffers and inverters outside the tree
     - 12,409
     - 2.04
     - 9.55
     - 0.00
     - 11.59
   * - other logic
     - 29,015
     - 4.62
     - 4.86
     - 0.00
     - 9.48
   * - SRAM macros
     - 7
     - 95.30
     - 0.06
     - 0.09
     - 95.45
   * - taps, fill, decap and diodes
     - 350,588
     - -0.00
     - 0.00
     - 0.00
     - -0.00
   * - all
     - 400,033
     - 125.82
     - 25.86
     - 0.09
     - 151.77


Units
-----

Synthesis keeps the unit prefix on registers and macros alone. Its gates
(``_NNNNN_``) and the gates of release 1.1's ECO are given the unit of the
nearest named cell that they feed, through any buffer of the layout flow, or
else of the cell that feeds them. Cells that the layout flow adds keep no
prefix and stand in rows of their own by name: ``clkbuf_*`` and ``clock_*``
(clock tree), ``rebuffer*``, ``load_slew*``, ``max_length*``, ``max_cap*`` and
``wire*`` (repair buffers), ``hold*``, ``input*`` and ``output*``, ``scan_*``,
``spare_*`` and the antenna cells. A unit row counts its own cells, so
``u_ch0.u_downconverter`` is the gain and mixer without the two half-bands,
and ``u_ch0`` is the channel's own logic.

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * -
     - cells
     - internal
     - switching
     - leakage
     - total
   * - u_ch0.u_receiver
     - 520
     - 0.78
     - 0.16
     - 0.00
     - 0.95
   * - u_ch0.u_downconverter
     - 563
     - 0.32
     - 0.38
     - 0.00
     - 0.71
   * - u_ch0.u_downconverter.u_hb1
     - 1,228
     - 1.01
     - 0.32
     - 0.00
     - 1.33
   * - u_ch0.u_downconverter.u_hb2
     - 4,694
     - 4.09
     - 1.07
     - 0.00
     - 5.15
   * - u_ch0.u_equalizer
     - 5,181
     - 33.27
     - 2.04
     - 0.02
     - 35.32
   * - u_ch0.u_stream
     - 944
     - 0.99
     - 0.08
     - 0.00
     - 1.07
   * - u_ch1.u_receiver
     - 513
     - 0.78
     - 0.14
     - 0.00
     - 0.93
   * - u_ch1.u_downconverter
     - 556
     - 0.26
     - 0.27
     - 0.00
     - 0.53
   * - u_ch1.u_downconverter.u_hb1
     - 1,243
     - 1.02
     - 0.31
     - 0.00
     - 1.32
   * - u_ch1.u_downconverter.u_hb2
     - 4,770
     - 4.08
     - 1.09
     - 0.00
     - 5.17
   * - u_ch1.u_equalizer
     - 5,136
     - 33.29
     - 2.05
     - 0.02
     - 35.36
   * - u_ch1.u_stream
     - 940
     - 0.99
     - 0.08
     - 0.00
     - 1.07
   * - u_cal
     - 8,362
     - 36.02
     - 0.06
     - 0.05
     - 36.13
   * - u_regs
     - 3,409
     - 2.61
     - 0.02
     - 0.00
     - 2.63
   * - u_anc
     - 258
     - 1.21
     - 0.18
     - 0.00
     - 1.40
   * - u_clkctl
     - 63
     - 0.07
     - 0.04
     - 0.00
     - 0.11
   * - top level, clock tree
     - 629
     - 3.13
     - 9.23
     - 0.00
     - 12.36
   * - top level, scan
     - 114
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - top level, hold buffers
     - 203
     - 0.05
     - 0.05
     - 0.00
     - 0.10
   * - top level, port buffers
     - 412
     - 0.26
     - 0.33
     - 0.00
     - 0.59
   * - top level, repair buffers
     - 9,235
     - 1.56
     - 7.97
     - 0.00
     - 9.53
   * - top level, antenna
     - 515
     - 0.00
     - 0.00
     - 0.00
     - 0.01
   * - top level, spare cells
     - 336
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - top level, taps and fill
     - 350,109
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - top level, unattributed logic
     - 100
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - all
     - 400,033
     - 125.82
     - 25.86
     - 0.09
     - 151.77


.. list-table:: Power by unit and cell group (mW)
   :header-rows: 1

   * -
     - scan flops
     - other flops
     - clock tree
     - buffers
     - logic
     - SRAMs
     - physical
   * - u_ch0.u_receiver
     - 0.76
     - 0.04
     - 0.00
     - 0.03
     - 0.11
     - 0.00
     - 0.00
   * - u_ch0.u_downconverter
     - 0.10
     - 0.00
     - 0.00
     - 0.08
     - 0.53
     - 0.00
     - 0.00
   * - u_ch0.u_downconverter.u_hb1
     - 0.95
     - 0.00
     - 0.00
     - 0.07
     - 0.31
     - 0.00
     - 0.00
   * - u_ch0.u_downconverter.u_hb2
     - 3.67
     - 0.00
     - 0.00
     - 0.14
     - 1.34
     - 0.00
     - 0.00
   * - u_ch0.u_equalizer
     - 2.89
     - 0.00
     - 0.00
     - 0.33
     - 2.41
     - 29.70
     - 0.00
   * - u_ch0.u_stream
     - 0.97
     - 0.00
     - 0.00
     - 0.03
     - 0.08
     - 0.00
     - 0.00
   * - u_ch1.u_receiver
     - 0.75
     - 0.04
     - 0.00
     - 0.03
     - 0.11
     - 0.00
     - 0.00
   * - u_ch1.u_downconverter
     - 0.10
     - 0.00
     - 0.00
     - 0.04
     - 0.39
     - 0.00
     - 0.00
   * - u_ch1.u_downconverter.u_hb1
     - 0.96
     - 0.00
     - 0.00
     - 0.06
     - 0.31
     - 0.00
     - 0.00
   * - u_ch1.u_downconverter.u_hb2
     - 3.67
     - 0.00
     - 0.00
     - 0.15
     - 1.35
     - 0.00
     - 0.00
   * - u_ch1.u_equalizer
     - 2.90
     - 0.00
     - 0.00
     - 0.33
     - 2.42
     - 29.70
     - 0.00
   * - u_ch1.u_stream
     - 0.97
     - 0.00
     - 0.00
     - 0.02
     - 0.08
     - 0.00
     - 0.00
   * - u_cal
     - 0.00
     - 0.00
     - 0.00
     - 0.04
     - 0.03
     - 36.05
     - 0.00
   * - u_regs
     - 2.61
     - 0.01
     - 0.00
     - 0.00
     - 0.01
     - 0.00
     - 0.00
   * - u_anc
     - 1.40
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - u_clkctl
     - 0.02
     - 0.01
     - 0.07
     - 0.01
     - 0.00
     - 0.00
     - 0.00
   * - top level, clock tree
     - 0.00
     - 0.00
     - 12.36
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - top level, scan
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - top level, hold buffers
     - 0.00
     - 0.00
     - 0.00
     - 0.10
     - 0.00
     - 0.00
     - 0.00
   * - top level, port buffers
     - 0.00
     - 0.00
     - 0.00
     - 0.59
     - 0.00
     - 0.00
     - 0.00
   * - top level, repair buffers
     - 0.00
     - 0.00
     - 0.00
     - 9.53
     - 0.00
     - 0.00
     - 0.00
   * - top level, antenna
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - -0.00
   * - top level, spare cells
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - top level, taps and fill
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - top level, unattributed logic
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00


Load shares
-----------

``make power-loads`` runs the workload of release 1.2's bench on its RTL
(``build/madang_dfe_eco2/source``) with ``tests/power/load_probe.sv``. The
probe binds a counter into each module that counts, at every edge of the
group's own clock, the cycles in which the group's ``always_ff`` enable holds.
Counting on the gated clock leaves out the cycles in which the regional gate
is closed. Shares are of the 11,314 ``clk_core`` edges of the run (the
receiver FIFO's of its ``clk_adcN`` edges). The run takes under a second.

The channel gates are open in 84.0% of the cycles, the calibration gate in one
cycle (there is no calibration pulse in the workload), so every ``u_cal`` group
is already stopped. The half-band histories load at the input rate of their
stage (HB1 37.0%, HB2 18.5%), and so do the equalizer's delay line and the
stream FIFO (18.5%). The register port's marks, gains and cycle copies hold
their value in more than 99.6% of the cycles but are clocked in every one.

As a check, the highest Q toggle rate of a group's flops in sign-off's
activity file must not exceed the counted load share by more than one point.
Every group passed. With the odd-line enable of the half-band broken to
``in_valid && in_odd && in_first`` the run failed on all four odd lines
(19.1% toggles against 0.0% counted), so the check can fail.

The saving of a group is the power of its clock pins times the share of its
clock edges in which it does not load, which a local clock gate on the load
condition would stop. The clock-pin energy of each flop cell comes from a
least-squares fit of each scan flop's internal power in ``instances.tsv``
against the toggle rates of its clock pin and its Q in the activity file
(19.9 fJ a transition for ``sdfxtp_1`` over 4,379 flops, 23.6 fJ for
``sdfrtp_1``). The clock pins of the 6,704 flops in these groups thus take
16.95 mW, where all 7,292 scan flops have 20.59 mW of internal power. The
``sdfstp_2`` cell, with no flop to fit, takes the figure of ``sdfrtp_2``.

.. list-table:: Load share of register groups on the workload, by expected saving
   :header-rows: 1

   * - group
     - flops
     - clock
     - loads (%)
     - clock open (%)
     - Q toggles (%)
     - clock pins (mW)
     - saving (mW)
   * - ``u_ch1.u_downconverter.u_hb2.odd_line``
     - 576
     - ``clk_ch1``
     - 18.5
     - 84.0
     - 11.0
     - 1.687
     - 1.315
   * - ``u_ch0.u_downconverter.u_hb2.odd_line``
     - 576
     - ``clk_ch0``
     - 18.5
     - 84.0
     - 9.8
     - 1.687
     - 1.315
   * - ``u_regs.marks``
     - 256
     - ``clk_core``
     - 0.2
     - 100.0
     - 0.0
     - 1.088
     - 1.086
   * - ``u_ch1.u_downconverter.u_hb2.even_line``
     - 288
     - ``clk_ch1``
     - 18.5
     - 84.0
     - 11.7
     - 0.844
     - 0.658
   * - ``u_ch0.u_downconverter.u_hb2.even_line``
     - 288
     - ``clk_ch0``
     - 18.5
     - 84.0
     - 9.9
     - 0.843
     - 0.658
   * - ``u_ch1.u_stream.fifo``
     - 256
     - ``clk_ch1``
     - 18.5
     - 84.0
     - 2.2
     - 0.750
     - 0.585
   * - ``u_ch0.u_stream.fifo``
     - 256
     - ``clk_ch0``
     - 18.5
     - 84.0
     - 1.5
     - 0.750
     - 0.585
   * - ``u_regs.first_cycle``
     - 64
     - ``clk_core``
     - 0.0
     - 100.0
     - 0.0
     - 0.272
     - 0.272
   * - ``u_regs.gain``
     - 64
     - ``clk_core``
     - 0.0
     - 100.0
     - 0.0
     - 0.271
     - 0.271
   * - ``u_ch1.u_downconverter.u_hb2.pair_sum``
     - 153
     - ``clk_ch1``
     - 37.0
     - 84.0
     - 22.3
     - 0.446
     - 0.250
   * - ``u_ch0.u_downconverter.u_hb2.pair_sum``
     - 153
     - ``clk_ch0``
     - 37.0
     - 84.0
     - 23.5
     - 0.445
     - 0.249
   * - ``u_ch1.u_downconverter.u_hb1.odd_line``
     - 96
     - ``clk_ch1``
     - 37.0
     - 84.0
     - 21.2
     - 0.281
     - 0.157
   * - ``u_ch0.u_downconverter.u_hb1.odd_line``
     - 96
     - ``clk_ch0``
     - 37.0
     - 84.0
     - 19.1
     - 0.281
     - 0.157
   * - ``u_ch1.u_equalizer.history``
     - 64
     - ``clk_ch1``
     - 18.5
     - 84.0
     - 11.9
     - 0.187
     - 0.146
   * - ``u_ch0.u_equalizer.history``
     - 64
     - ``clk_ch0``
     - 18.5
     - 84.0
     - 10.0
     - 0.187
     - 0.146
   * - ``u_regs.drop_count``
     - 32
     - ``clk_core``
     - 0.0
     - 100.0
     - 0.0
     - 0.136
     - 0.136
   * - ``u_regs.core_rdata``
     - 32
     - ``clk_core``
     - 0.4
     - 100.0
     - 0.1
     - 0.136
     - 0.136
   * - ``u_regs.access_wdata``
     - 32
     - ``clk_core``
     - 0.4
     - 100.0
     - 0.2
     - 0.115
     - 0.114
   * - ``u_ch1.u_equalizer.read_data``
     - 32
     - ``clk_ch1``
     - 0.1
     - 84.0
     - 0.0
     - 0.094
     - 0.094
   * - ``u_ch0.u_equalizer.read_data``
     - 32
     - ``clk_ch0``
     - 0.1
     - 84.0
     - 0.0
     - 0.094
     - 0.094
   * - ``u_ch1.u_downconverter.u_hb1.pair_sum``
     - 51
     - ``clk_ch1``
     - 37.0
     - 84.0
     - 21.6
     - 0.149
     - 0.083
   * - ``u_ch0.u_downconverter.u_hb1.pair_sum``
     - 51
     - ``clk_ch0``
     - 37.0
     - 84.0
     - 20.6
     - 0.149
     - 0.083
   * - ``u_ch1.u_downconverter.u_hb1.even_line``
     - 48
     - ``clk_ch1``
     - 37.0
     - 84.0
     - 21.7
     - 0.141
     - 0.079
   * - ``u_ch0.u_downconverter.u_hb1.even_line``
     - 48
     - ``clk_ch0``
     - 37.0
     - 84.0
     - 20.5
     - 0.141
     - 0.079
   * - ``u_ch1.u_equalizer.y_data``
     - 32
     - ``clk_ch1``
     - 18.5
     - 84.0
     - 11.8
     - 0.094
     - 0.073
   * - ``u_ch0.u_equalizer.y_data``
     - 32
     - ``clk_ch0``
     - 18.5
     - 84.0
     - 10.6
     - 0.094
     - 0.073
   * - ``u_ch0.u_stream.out_data``
     - 32
     - ``clk_ch0``
     - 18.5
     - 84.0
     - 10.6
     - 0.094
     - 0.073
   * - ``u_ch1.u_stream.out_data``
     - 32
     - ``clk_ch1``
     - 18.5
     - 84.0
     - 11.8
     - 0.094
     - 0.073
   * - ``u_ch1.u_equalizer.in_data``
     - 32
     - ``clk_ch1``
     - 18.5
     - 84.0
     - 11.9
     - 0.094
     - 0.073
   * - ``u_ch0.u_equalizer.in_data``
     - 32
     - ``clk_ch0``
     - 18.5
     - 84.0
     - 10.0
     - 0.094
     - 0.073
   * - ``u_ch0.u_downconverter.u_hb2.out_data``
     - 32
     - ``clk_ch0``
     - 37.0
     - 84.0
     - 10.0
     - 0.094
     - 0.052
   * - ``u_ch1.u_downconverter.u_hb2.out_data``
     - 32
     - ``clk_ch1``
     - 37.0
     - 84.0
     - 11.9
     - 0.094
     - 0.052
   * - ``u_ch0.u_downconverter.u_hb1.out_data``
     - 32
     - ``clk_ch0``
     - 37.0
     - 84.0
     - 20.5
     - 0.094
     - 0.052
   * - ``u_ch1.u_downconverter.u_hb1.out_data``
     - 32
     - ``clk_ch1``
     - 37.0
     - 84.0
     - 21.7
     - 0.093
     - 0.052
   * - ``u_regs.u_frontend.held_wdata``
     - 32
     - ``clk_reg``
     - 0.4
     - 27.8
     - 0.2
     - 0.032
     - 0.031
   * - ``u_ch1.u_downconverter.u_hb1.centre_operand``
     - 16
     - ``clk_ch1``
     - 37.0
     - 84.0
     - 21.7
     - 0.047
     - 0.026
   * - ``u_ch1.u_downconverter.u_hb2.centre_operand``
     - 16
     - ``clk_ch1``
     - 37.0
     - 84.0
     - 20.2
     - 0.047
     - 0.026
   * - ``u_ch0.u_downconverter.u_hb1.centre_operand``
     - 16
     - ``clk_ch0``
     - 37.0
     - 84.0
     - 20.5
     - 0.047
     - 0.026
   * - ``u_ch0.u_downconverter.u_hb2.centre_operand``
     - 16
     - ``clk_ch0``
     - 37.0
     - 84.0
     - 20.2
     - 0.047
     - 0.026
   * - ``u_ch1.u_equalizer.u_cmac0.acc_im``
     - 36
     - ``clk_ch1``
     - 74.0
     - 84.0
     - 36.6
     - 0.105
     - 0.013
   * - ``u_ch1.u_equalizer.u_cmac0.acc_re``
     - 36
     - ``clk_ch1``
     - 74.0
     - 84.0
     - 37.9
     - 0.105
     - 0.013
   * - ``u_ch0.u_equalizer.u_cmac0.acc_re``
     - 36
     - ``clk_ch0``
     - 74.0
     - 84.0
     - 36.9
     - 0.105
     - 0.013
   * - ``u_ch0.u_equalizer.u_cmac0.acc_im``
     - 36
     - ``clk_ch0``
     - 74.0
     - 84.0
     - 36.5
     - 0.105
     - 0.013
   * - ``u_ch1.u_equalizer.u_cmac0.product_qq``
     - 32
     - ``clk_ch1``
     - 74.0
     - 84.0
     - 57.8
     - 0.094
     - 0.011
   * - ``u_ch1.u_equalizer.u_cmac0.product_iq``
     - 32
     - ``clk_ch1``
     - 74.0
     - 84.0
     - 57.8
     - 0.094
     - 0.011
   * - ``u_ch1.u_equalizer.u_cmac0.product_ii``
     - 32
     - ``clk_ch1``
     - 74.0
     - 84.0
     - 42.6
     - 0.094
     - 0.011
   * - ``u_ch1.u_equalizer.u_cmac0.product_qi``
     - 32
     - ``clk_ch1``
     - 74.0
     - 84.0
     - 38.4
     - 0.094
     - 0.011
   * - ``u_ch0.u_equalizer.u_cmac0.product_iq``
     - 32
     - ``clk_ch0``
     - 74.0
     - 84.0
     - 45.7
     - 0.094
     - 0.011
   * - ``u_ch0.u_equalizer.u_cmac0.product_qq``
     - 32
     - ``clk_ch0``
     - 74.0
     - 84.0
     - 42.9
     - 0.094
     - 0.011
   * - ``u_ch0.u_equalizer.u_cmac0.product_ii``
     - 32
     - ``clk_ch0``
     - 74.0
     - 84.0
     - 41.1
     - 0.094
     - 0.011
   * - ``u_ch0.u_equalizer.u_cmac0.product_qi``
     - 32
     - ``clk_ch0``
     - 74.0
     - 84.0
     - 41.1
     - 0.094
     - 0.011
   * - ``u_ch1.u_equalizer.u_cmac0.ii_low``
     - 24
     - ``clk_ch1``
     - 74.0
     - 84.0
     - 42.2
     - 0.070
     - 0.008
   * - ``u_ch1.u_equalizer.u_cmac0.iq_high``
     - 24
     - ``clk_ch1``
     - 74.0
     - 84.0
     - 57.5
     - 0.070
     - 0.008
   * - ``u_ch1.u_equalizer.u_cmac0.qq_high``
     - 24
     - ``clk_ch1``
     - 74.0
     - 84.0
     - 57.6
     - 0.070
     - 0.008
   * - ``u_ch1.u_equalizer.u_cmac0.ii_high``
     - 24
     - ``clk_ch1``
     - 74.0
     - 84.0
     - 42.2
     - 0.070
     - 0.008
   * - ``u_ch1.u_equalizer.u_cmac0.qi_high``
     - 24
     - ``clk_ch1``
     - 74.0
     - 84.0
     - 38.6
     - 0.070
     - 0.008
   * - ``u_ch1.u_equalizer.u_cmac0.qi_low``
     - 24
     - ``clk_ch1``
     - 74.0
     - 84.0
     - 37.0
     - 0.070
     - 0.008
   * - ``u_ch1.u_equalizer.u_cmac0.iq_low``
     - 24
     - ``clk_ch1``
     - 74.0
     - 84.0
     - 41.8
     - 0.070
     - 0.008
   * - ``u_ch1.u_equalizer.u_cmac0.qq_low``
     - 24
     - ``clk_ch1``
     - 74.0
     - 84.0
     - 37.6
     - 0.070
     - 0.008
   * - ``u_ch0.u_equalizer.u_cmac0.qi_low``
     - 24
     - ``clk_ch0``
     - 74.0
     - 84.0
     - 37.6
     - 0.070
     - 0.008
   * - ``u_ch0.u_equalizer.u_cmac0.iq_high``
     - 24
     - ``clk_ch0``
     - 74.0
     - 84.0
     - 45.6
     - 0.070
     - 0.008
   * - ``u_ch0.u_equalizer.u_cmac0.qq_high``
     - 24
     - ``clk_ch0``
     - 74.0
     - 84.0
     - 42.7
     - 0.070
     - 0.008
   * - ``u_ch0.u_equalizer.u_cmac0.ii_low``
     - 24
     - ``clk_ch0``
     - 74.0
     - 84.0
     - 42.0
     - 0.070
     - 0.008
   * - ``u_ch0.u_equalizer.u_cmac0.qi_high``
     - 24
     - ``clk_ch0``
     - 74.0
     - 84.0
     - 40.9
     - 0.070
     - 0.008
   * - ``u_ch0.u_equalizer.u_cmac0.qq_low``
     - 24
     - ``clk_ch0``
     - 74.0
     - 84.0
     - 37.4
     - 0.070
     - 0.008
   * - ``u_ch0.u_equalizer.u_cmac0.ii_high``
     - 24
     - ``clk_ch0``
     - 74.0
     - 84.0
     - 41.0
     - 0.070
     - 0.008
   * - ``u_ch0.u_equalizer.u_cmac0.iq_low``
     - 24
     - ``clk_ch0``
     - 74.0
     - 84.0
     - 42.1
     - 0.070
     - 0.008
   * - ``u_ch1.u_downconverter.gained``
     - 16
     - ``clk_ch1``
     - 74.0
     - 84.0
     - 39.9
     - 0.047
     - 0.006
   * - ``u_ch0.u_downconverter.gained``
     - 16
     - ``clk_ch0``
     - 74.0
     - 84.0
     - 40.8
     - 0.047
     - 0.006
   * - ``u_ch1.u_equalizer.u_cmac0.data_q``
     - 16
     - ``clk_ch1``
     - 74.0
     - 84.0
     - 38.4
     - 0.047
     - 0.006
   * - ``u_ch1.u_equalizer.u_cmac0.data_i``
     - 16
     - ``clk_ch1``
     - 74.0
     - 84.0
     - 44.9
     - 0.047
     - 0.006
   * - ``u_ch0.u_equalizer.u_cmac0.data_q``
     - 16
     - ``clk_ch0``
     - 74.0
     - 84.0
     - 38.3
     - 0.047
     - 0.006
   * - ``u_ch0.u_equalizer.u_cmac0.data_i``
     - 16
     - ``clk_ch0``
     - 74.0
     - 84.0
     - 38.5
     - 0.047
     - 0.006
   * - ``u_ch0.u_receiver.fifo_word``
     - 104
     - ``clk_adc0``
     - 99.8
     - 100.0
     - 8.3
     - 0.331
     - 0.001
   * - ``u_ch1.u_receiver.fifo_word``
     - 104
     - ``clk_adc1``
     - 99.8
     - 100.0
     - 8.0
     - 0.331
     - 0.001
   * - ``u_anc.out_data``
     - 128
     - ``clk_core``
     - 100.0
     - 100.0
     - 51.1
     - 0.458
     - 0.000
   * - ``u_anc.stage_data``
     - 128
     - ``clk_core``
     - 100.0
     - 100.0
     - 51.1
     - 0.458
     - 0.000
   * - ``u_cal.capture_count``
     - 20
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.mav_count``
     - 64
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.mav_magnitude``
     - 24
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.mav_sum``
     - 128
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.read_word``
     - 96
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.u_cmac.acc_im``
     - 36
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.u_cmac.acc_re``
     - 36
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.u_cmac.coef_i``
     - 16
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.u_cmac.coef_q``
     - 16
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.u_cmac.data_i``
     - 16
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.u_cmac.data_q``
     - 16
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.u_cmac.ii_high``
     - 24
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.u_cmac.ii_low``
     - 24
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.u_cmac.iq_high``
     - 24
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.u_cmac.iq_low``
     - 24
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.u_cmac.product_ii``
     - 32
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.u_cmac.product_iq``
     - 32
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.u_cmac.product_qi``
     - 32
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.u_cmac.product_qq``
     - 32
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.u_cmac.qi_high``
     - 24
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.u_cmac.qi_low``
     - 24
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.u_cmac.qq_high``
     - 24
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.u_cmac.qq_low``
     - 24
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.u_lms.coef``
     - 32
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.u_lms.d_word``
     - 32
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.u_lms.history``
     - 96
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.u_lms.ring``
     - 192
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.u_lms.step_im``
     - 18
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_cal.u_lms.step_re``
     - 18
     - ``clk_cal``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - ``u_ch0.u_equalizer.u_cmac0.coef_i``
     - 16
     - ``clk_ch0``
     - 84.0
     - 84.0
     - 72.1
     - 0.047
     - 0.000
   * - ``u_ch0.u_equalizer.u_cmac0.coef_q``
     - 16
     - ``clk_ch0``
     - 84.0
     - 84.0
     - 72.1
     - 0.047
     - 0.000
   * - ``u_ch0.u_stream.pattern_count``
     - 16
     - ``clk_ch0``
     - 84.0
     - 84.0
     - 0.0
     - 0.056
     - 0.000
   * - ``u_ch1.u_equalizer.u_cmac0.coef_i``
     - 16
     - ``clk_ch1``
     - 84.0
     - 84.0
     - 72.1
     - 0.047
     - 0.000
   * - ``u_ch1.u_equalizer.u_cmac0.coef_q``
     - 16
     - ``clk_ch1``
     - 84.0
     - 84.0
     - 72.1
     - 0.047
     - 0.000
   * - ``u_ch1.u_stream.pattern_count``
     - 16
     - ``clk_ch1``
     - 84.0
     - 84.0
     - 0.0
     - 0.056
     - 0.000
   * - ``u_regs.cycle``
     - 32
     - ``clk_core``
     - 100.0
     - 100.0
     - 99.9
     - 0.136
     - 0.000
   * - ``u_regs.u_frontend.reg_rdata``
     - 32
     - ``clk_reg``
     - not probed
     - 27.8
     - 0.1
     - 0.038
     -


Candidates
----------

.. list-table:: Candidates by expected saving
   :header-rows: 1

   * - candidate
     - flops
     - clock pins (mW)
     - expected saving (mW)
   * - local clock gates on the half-band histories and pre-adders (both
       channels, HB2 alone 4.60 mW)
     - 2,616
     - 7.66
     - 5.39
   * - gates on the register port's held registers (marks 1.09 mW,
       ``first_cycle``, ``gain``, ``drop_count``, ``core_rdata``,
       ``access_wdata``)
     - 576
     - 2.22
     - 2.05
   * - gates on the stream FIFOs and output registers
     - 608
     - 1.80
     - 1.32
   * - equalizer input, output and read registers
     - 192
     - 0.56
     - 0.48
   * - equalizer delay line (``history``)
     - 128
     - 0.37
     - 0.29
   * - equalizer multiply-accumulate stages (load 74.0% against 84.0% open)
     - 912
     - 2.67
     - 0.29
   * - buffers on long wires (9,235 repair buffers 9.53 mW, 12,409 buffers
       and inverters outside the tree 11.59 mW)
     -
     -
     - not estimated
   * - clock tree cells (635 cells, 12.42 mW, 9.26 mW of it switching)
     -
     -
     - not estimated

The half-band stages come first: HB2's odd and even lines alone are 1,728
flops that load in 18.5% of the cycles, 3.95 mW for both channels. The
register port is second and needs only enables that the RTL already has.
The streams and the equalizer's registers follow. The multiply-accumulate
stages load in nearly every open cycle and gain little. The receiver FIFO, the
ancillary pipeline and ``cycle`` load in every cycle, and ``u_cal`` is already
stopped. The stream's ``pattern_count`` loads 0 in every cycle outside the
pattern mode (0.11 mW of clock pins, both channels).

The layout candidates have no estimate here. The signal wire is 3.06 m at
48.0% utilisation, and the repair buffers that drive it take 9.53 mW, nearly
all of it switching. A placement that shortens the wires between the SRAM rows
and the channels would cut both, but only a layout run can tell by how much.
Of the clock tree's 12.42 mW, a local gate also stops the leaf wire behind
it, which the savings above leave out.

How it was made
---------------

::

    python3 scripts/power_record.py /var/cache/madang_r28/signoff/full     # 5 s
    python3 scripts/load_share.py --source /var/cache/madang_r28/madang_dfe_eco2/source \
        --run /var/cache/madang_r28/signoff/full \
        --registers /var/cache/madang_r28/madang_dfe_eco2/synth/registers.tsv    # 4 s

    workload with the probe: 0.6 s
    groups 114, probed 113, flops 6704, clock pins 16.95 mW, saving 9.84 mW

The power script failed as it should on a copy of the run: with
``instances.tsv`` cut in the middle of a line (``cannot read
'TAP_TAPCELL_ROW_53'``), cut at a line end (``49445 cells of layout/final.v
have no power``), and with one bank's internal power raised by 0.2 mW
(``instances and macro power sum to 151.967 mW, report.json has 151.767
mW``). Given the same run twice it prints the before and after columns with a
difference of 0.00.

What was not checked
--------------------

* ``u_regs.u_frontend.reg_rdata`` (32 flops on ``clk_reg``) has no counter.
  Its Q toggles in 0.1% of the ``clk_reg`` cycles.
* ``u_regs.core_rdata`` is counted on the two states that write it, which
  is a little more than its enable.
* The savings leave out the cost of the local gates themselves (one gating
  cell each, about 0.01 mW at the channel rate by the regional gates'
  figures), the enable multiplexers that a gate would replace, and the leaf
  wires behind each gate.
* The workload alone was probed. A calibration pulse or training would open
  ``u_cal``'s gate and change its shares.
* The SRAMs' 84 mW is a fixed figure of the limits file and was not examined.
