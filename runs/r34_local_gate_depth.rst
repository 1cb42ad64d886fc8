r34: release 2.0, power 139.76 mW and the local gates' depth
============================================================

``make all`` on commit ``9e3667e`` with two changes in the working tree: the
power recovery called from a hook after global routing
(``repair_timing -recover_power 100 -setup_margin 0.3``), and
``GPL_ROUTABILITY_DRIVEN = 1``. Then ``signoff run
signoff/madang_dfe_v2.toml --only power`` and the own clock report.

- Placement came out the same as r33's (global routing 3,567,523 um of
  wire, the same 579 tracks over the adjusted capacity), so the
  routability setting was dropped again. The recovery changed no cell
  (worst setup slack 0.509 ns at global route), and was dropped too.
- Setup at global route +0.51 ns, hold +0.15 ns (the flow's estimates).
- 46,290 cells without taps, fill, decap and diodes; 3,106 ``rebuffer``
  cells, against about 7,200 in 1.2.

Power
-----

``power_mw`` 139.76 mW, 1.76 mW over the goal. By cell group
(``scripts/power_record.py``), against 1.2's record r30:

.. list-table::
   :header-rows: 1

   * - group
     - 1.2 (r30), mW
     - r34, mW
     - change
   * - flip-flops with scan
     - 22.72
     - 15.47
     - -7.25
   * - clock tree
     - 12.42
     - 9.55
     - -2.87
   * - buffers and inverters outside the tree
     - 11.59
     - 9.60
     - -1.99
   * - other logic
     - 9.48
     - 9.60
     - +0.12
   * - SRAM macros
     - 95.45
     - 95.44
     - 0

The flops that still see every edge are the equalizers' complex MACs (466
each, 2.3 mW each), the register port (596, 2.5 mW), the ancillary bus (258,
1.4 mW) and the receivers' read sides (169 each, 0.7 mW each). Of the
buffers outside the tree, 2.87 mW are ``rebuffer`` cells, 2.67 mW
``load_slew``, 1.80 mW the 375 cells that cut wires over 600 um, 1.23 mW
synthesis's own. In the tree, the post-route clock pads (``clock_eco_*``,
80 cells) take 0.63 mW and the balance cells 0.55 mW.

Clock
-----

.. list-table::
   :header-rows: 1

   * - figure (own report, extracted wires)
     - ss_100C_1v60
     - ff_n40C_1v95
   * - insertion, all ``clk_core`` sinks
     - 4.282 ns, **missed** (at most 3.5)
     - 1.575 ns
   * - skew
     - 0.469 ns
     - 0.201 ns
   * - regional gates' clock pins
     - 1.467 to 1.826 ns (``u_gate_cal`` **missed**, at most 1.8)
     - 0.537 to 0.655 ns (open, as in 1.x)
   * - local gates' clock pins; their registers
     - 2.943 to 3.521 ns; 3.880 to 4.128 ns
     - listed in the report

Every branch was balanced to the slowest local ones. In the layout's tree
before the balance, the registers behind the local gates came 3.5 to 4.0 ns
after the port, and those behind the regional gates alone 2.8 to 3.0 ns.
A timing session in OpenROAD on the routed DEF (extracted with the max
rules, early delays at ss) shows the capture clock of a register behind
``u_ch1.u_downconverter.u_hb2.u_load_gate_odd_line.u_cell_2``:

::

    0.431  13.042  u_clkctl.u_gate_ch1.u_cell/GCLK  (sdlclkp_4)
    0.303  13.345  clock_drive_ch1_local/X          (clkbuf_16, beside the gate)
    0.361  13.706  clkbuf_0_clock_local_ch1/Y       (clkinv_8)
    0.335  14.041  clkbuf_leaf_1_clock_local_ch1/Y  (inv_16)
    0.357  14.398  ...u_load_gate_odd_line.u_cell_2/GCLK (sdlclkp_4)
    0.115  14.514  clkbuf_0__00462__2/Y             (inv_4)
    0.172  14.686  clkbuf_1_0_0__00462__2/Y         (clkinv_16)
    0.124  14.810  clkbuf_2_0__f__00462__2/Y        (inv_16)
    0.112  14.922  clkbuf_leaf_0__00462__2/Y        (clkinv_16)

The feed from the regional gate's output to the local gate takes a buffer
and two levels (1.0 ns), and the tree of 144 registers behind the local
gate four inverter levels (0.52 ns). The next layout removes the buffer once
the feed tree is built and splits the local gates into copies of at most 48
registers, whose trees are one or two levels deep.
