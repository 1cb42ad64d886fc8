r37: release 2.0, the layout that went to sign-off
===================================================

Trials on r36's structure, each in a folder of its own, then the candidate
``f1`` in ``build/madang_dfe_v2`` (commits ``39d70f0`` to ``f0f8de1``, whose
settings give the same layout). Insertion is the latest ``clk_core`` sink at
ss_100C_1v60 on the routed DEF before the post-route pads, or from the own
clock report where one ran.

.. list-table::
   :header-rows: 1

   * - layout
     - change against r13b (r36)
     - insertion at ss
     - ``power_mw``
   * - r13a
     - repair margins: slew 10% in place of 20%, wires cut at 1,000 um in
       place of 600 um
     - 3.942 ns, skew 0.508 ns
     - 143.33
   * - e1
     - local gate copies of at most 24 registers
     - 4.102 ns
     - not run
   * - e2
     - each channel gate in three parts
     - 3.542 ns
     - not run
   * - e4
     - placement density 0.75
     - 3.929 ns
     - not run
   * - e5
     - the balance pads only branches over 0.3 ns ahead
     - 3.456 ns, skew 0.394 ns
     - 141.38
   * - e6
     - e5, with the calibration gate in two parts as well
     - 3.747 ns
     - not run
   * - f1
     - e5, with a last routed repair of the scan_en and test_mode trees
     - 3.456 ns, skew 0.394 ns (own report); ff 1.271, 0.148 ns
     - 141.38

Smaller margins took out buffers but slowed edges, and the power rose. In e5
sign-off's electrical check found 33 pins over the slew limit at ss
(``u_regs.g_channel[1].marks[89]$_DFFE_PP0P_/SCE`` at 0.8724 ns against
0.75): a scan_en leaf, which case analysis hides from the routed repair,
drove 14 scan enable pins and an inverter. f1 frees both test ports for one
more routed round, which found 22 slew violations and mended them.

``signoff run signoff/madang_dfe_v2.toml --only slack,electrical,clocks`` on
f1: slack 48 of 48, electrical 19 of 19. ``--only power``: 141.38 mW. Own
clock report at ss: gates 1.411 to 1.603 ns, registers behind the gates
3.062 to 3.456 ns, ungated 3.249 to 3.361 ns, SRAM pins 3.073 to 3.351 ns,
skew 0.394 ns, 224 local gate copies; at ff the gates see the clock at
0.519 to 0.611 ns (the open gate window of 1.x).

By cell group against 1.2 (r30): flip-flops 15.50 mW (22.72), clock tree
10.80 (12.42), other buffers 9.61 (11.59), other logic 10.04 (9.48).
