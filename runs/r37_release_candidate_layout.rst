r37: release 2.0, the layout that went to sign-off
===================================================

Trials on r36's structure, each in a folder of its own, then the
candidates ``f1`` and ``f2`` in ``build/madang_dfe_v2`` and the one that went
to the release run, ``h16a`` (commit ``4123ab6``). Insertion is the latest ``clk_core`` sink at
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

f1 failed sign-off's clocks check:

::

    FAIL  clocks       26 of 28 items passed, 246 s
            fail slew/func/tt_025C_1v80: 275.45 ps (at most 150), u_ch1.u_equalizer.history[0][20]$_DFF_P_/CLK; 1170 of 7323 pins over

A copy of a local gate that drives 16 registers itself reaches 136 to
148 ps at tt over boxes of 50 to 60 um, and up to 275 ps where its registers
spread over 100 to 360 um (OpenROAD's timer on f1's routed netlist with
sign-off's tt extraction, 224 copies: 33 under 130 ps, 117 from 130 to 150,
74 over). The trials that followed:

.. list-table::
   :header-rows: 1

   * - layout
     - local gate copies
     - insertion at ss
     - clock-pin slew, power
   * - n8
     - at most 8 registers, no buffer (444 copies)
     - 3.462 ns, skew 0.497 ns
     - 31 pins over 150 ps (182.8 ps); 143.31 mW
   * - n12
     - at most 12, no buffer
     - 3.520 ns
     - not run
   * - f2
     - at most 16, each with a ``clkbuf_16``
     - 3.629 ns
     - clocks 28 of 28; 141.76 mW
   * - b24, b32
     - at most 24 and 32, each with a ``clkbuf_16``
     - 3.668 and 3.593 ns
     - not run
   * - t400, t600
     - f2, with every tap over 400 or 600 um a chain of inverters
     - 3.800 and 3.740 ns
     - not run
   * - ta
     - f2, with each gate's tap chosen by estimated arrival
     - 3.804 ns: every tap went to the first trunk node as a chain
     - not run
   * - h8, h12
     - at most 8 and 12, a buffer only where pins and wire exceed 38 fF
     - 3.652 and 3.654 ns
     - not run
   * - h16a
     - at most 16, each with a ``clkbuf_16``, the buffers put in once
       every group has its copy
     - 3.439 ns, skew 0.454 ns; ff 1.268, 0.165 ns
     - clocks 28 of 28, slack 48 of 48, electrical 19 of 19; 141.58 mW

In f2 the buffer of each local gate's first copy went in while the gate's
other groups were still on its net, so it stood at the centroid of all of
the gate's registers, up to a few hundred microns from its own. h16a puts
the buffers in once every group has its copy. Sign-off on h16a (``--only
clocks,slack,electrical`` and ``--only power``): setup +0.672 ns, hold
+0.109 ns; the own clock report passes at both corners with the gates at
1.405 to 1.601 ns at ss. The chain, arrival and hybrid options were taken
out of the scripts again.
