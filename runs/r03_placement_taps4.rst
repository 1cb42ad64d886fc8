r03: placement at TAPS = 4
==========================

The first placement of the whole design at ``TAPS = 4`` (``make synth place``
at ``a8ad24b``; 38,531 cells from synthesis, 7,254 of 7,285 flops made scan
flops, 47,020 cells placed with taps and repair buffers).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - target
   * - die
     - 3052.00 x 1526.00 um (2:1)
     - 2:1
   * - starting utilization
     - 45.04% (46.11% with taps)
     - 45%
   * - worst setup slack, func, ss_100C_1v60
     - -0.067 ns (TNS -0.106 ns)
     - -0.56 ns or better
   * - worst hold slack, func, ff_n40C_1v95
     - +0.095 ns
     - 0
   * - worst setup slack, shift, ss_100C_1v60
     - +8.280 ns
     - 0
   * - clk_core flops behind the gates
     - 86.0%
     - 85%

Before the shift fix the shift mode read -11.966 ns::

    Startpoint: rst_adc1_n (input port clocked by clk_adc1)
    Endpoint: u_ch1.u_receiver.u_adc_reset_sync.meta$_DFF_PP0_
                                       -11.966   slack (VIOLATED)

In shift ``test_mode`` passes each reset pin straight through its
synchroniser, so the crossing bound of 11.111 ns on the converter reset state
and on the register front end's core-reset pair also bounded a 20 ns input
delay. Those pins keep their port budget in shift, where the tester holds them
still, and the two bounds now stand in ``func`` only.

The worst functional path is a half-cycle SRAM read::

    u_cal.u_replica.u_macro/dout0[1] (falling edge) ... 3 buffers, 3 inverters
    u_cal.read_word[2][1]/D                    -0.067   slack (VIOLATED)

The read register sits in the logic cluster about 600 um from the replica, and
repair drove 0.18 pF through an ``inv_1`` (1.9 ns). The register belongs beside
the macro. That placement fix goes with the clock tree work.

``signoff run --early`` on the placed DEF passed lock, constrained (19 items),
exceptions, sdc (23 items) and the tap rule, with 28 exceptions covering 520
endpoints. The placed netlist proved equal to the RTL with ``scan_en`` at 0.
