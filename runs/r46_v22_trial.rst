r46: release 2.2, trial layout and sign-off
===========================================

The first layout of release 2.2, on a work tree of ``f904d9d`` with the RTL
repair (``eco/2.2/10_rtl_repairs.patch``, committed as ``0fc397d``) but still
2.1's bench. ``make gds image RELEASE=2.2`` synthesized 37,830 cells (7,325
flops, two more than 2.1 for the front end's second hold pair) and stopped
at the placement check::

    FAIL  channel 1 converter pin registers: 13 registers, farthest 50.1 um, at most 50

The converter data pins leave a 30.6 um gap for ``clk_adc1`` and
``rst_adc1_n``, and three pin registers stood in that gap at the region's
far side, 30.4 um from the core edge (``pin_data[5]`` 50.8 um from the
nearest pin by the centres). A 30 um deep region lets a register's centre
reach 36 um into the die, and 15.3 um along the edge is left in the gap, so
the rule could fail by construction and 2.0 and 2.1 had passed by the place
the registers happened to take. 2.2 sets ``ADC_REGION_DEPTH`` to 25 um
(``flow/config_v2_2.mk``; worst case 46.6 um). The next placement gave 43.7
and 42.3 um, and the layout went through routing with no further change.

``make signoff RELEASE=2.2`` on that layout (88 min, beside other runs):

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 (r44)
     - 2.2 trial (r46)
   * - setup (sign-off), func ss
     - +0.260 ns
     - +0.711 ns (``u_ch1`` HB2 ``pair_sum[0][114]`` to ``out_data[8]``)
   * - hold (sign-off)
     - +0.149 ns
     - +0.128 ns
   * - ``clk_core`` insertion and skew at ss
     - 3.055, 0.386 ns
     - 3.006, 0.375 ns
   * - the same at ff
     - 1.159, 0.183 ns
     - 1.129, 0.170 ns
   * - gates and copies at ss
     - 1.330 to 1.494 ns
     - 1.345 to 1.498 ns
   * - ``power_mw``
     - 140.70 mW
     - 140.49 mW
   * - ``rst_core_n`` to ``reg_ack``, ``reg_rdata`` at ss
     - none (no such path)
     - 5.884, 6.063 ns

The sign-off command ended SIGNOFF FAIL: the four ``tool:`` rows on the SRAM
supply rings (grid, macros, ir, lvs) failed with the same lines as in 2.1,
the power goal as listed, ``record`` for want of a row, and bench, coverage,
mutants and gatesim on one check of 2.1's bench. Its ``revision`` run
expected a read whose ``reg_ack`` had risen 1 to 15 ns before a core reset
to return the code. The repaired front end clears that acknowledge before
the host's next edge, so the host takes the read as cut and receives 0, as
the interface now states. The bench of 2.2 lets the reset fall only after the
host has sampled ``reg_ack`` (``eco/2.2/40_tb_repairs.patch``). Every own
check passed, the bench's reset runs with delays included.

With 2.2's bench, the reset sweep ``reset_ack`` with delays failed at both
corners on one of 87 reads: ``reg_ack rose 1 times during the reset``. The
reset fell just before the ``clk_reg`` edge that acknowledged the read, so
the acknowledge rose and was cleared 5 to 6 ns later, before the host's next
edge. That pulse is the reset delay that the interface gives, so the test
now counts rises from ``reset_delay`` after the fall, as the always-on
check does; both corners then passed. The function checks of 2.2
(``make v22-function``) passed: bench 18 of 18, coverage, and mutants with
survivors 100 and 111, the two mutations that ``tests/mutants`` proves
equivalent (numbered 101 and 110 there, 101 and 112 in 2.1).
