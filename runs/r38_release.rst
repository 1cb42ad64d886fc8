r38: release 2.0
================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``ed3e8fc``,
56 min 50 s, with nothing else running but its own steps. It built release 1.0
to its routed database (the start of the frozen check), then release 2.0
from its patched copy, ran the sign-off command on
``signoff/madang_dfe_v2.toml`` and then the own checks on 2.0's layout::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 178 s
    OPEN  grid         5 of 7 items passed, 188 s
    PASS  electrical   19 of 19 items passed, 226 s
    PASS  slack        48 of 48 items passed, 234 s
    OPEN  macros       9 of 11 items passed, 256 s
    PASS  clocks       28 of 28 items passed, 347 s
    PASS  power        6 of 6 items passed, 386 s
    OPEN  ir           0 of 2 items passed, 392 s
    PASS  frozen       4 of 4 items passed, 404 s
    PASS  mutants      2 of 2 items passed, 404 s
    PASS  routing      6 of 6 items passed, 693 s
    PASS  rtl          7 of 7 items passed, 834 s
    OPEN  lvs          10 of 11 items passed, 1237 s
    PASS  drc          3 of 3 items passed, 1944 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail power_mw: 141.54 (at most 138) [open: target missed after three attempts ...]
    SIGNOFF OPEN madang_dfe_v2 (not signed off): 25 passed; open: macros, grid, ir, lvs, goals; not applicable: rebuilt, levels, faults, record

The open checks are the four ``tool:`` rows that releases 1.x have, on the
SRAM supply rings, and the power goal, which ``signoff/pending`` lists as
missed after three attempts. ``frozen`` holds the ports, pins, pin order and
outline of 1.0's routed DEF; ``equiv`` proves the routed netlist equal to the
patched RTL; ``lock`` finds the locked files unchanged. ``runs/signoff.csv``
holds the run's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (r28)
     - 2.0 (r38)
   * - setup (sign-off), func ss; shift ss
     - +0.493; +8.232 ns
     - +0.802 ns, ``u_ch0.u_receiver.sample_data[1]`` to
       ``u_ch0.u_downconverter.gained[11]``; +8.422 ns
   * - hold (sign-off), func and shift at ff
     - +0.143 ns
     - +0.121 ns, ``u_ch1.u_stream.pattern_count[9]`` to
       ``u_ch1.u_stream.fifo[7][27]`` (SCD)
   * - ``power_mw`` at tt_025C_1v80
     - 151.77 mW
     - 141.54 mW (goal 138.0, missed)
   * - flip-flops; clock tree; other buffers; other logic (mW)
     - 22.72; 12.42; 11.59; 9.48
     - 15.45; 11.11; 9.75; 9.69
   * - ``clk_core`` insertion, skew at ss (own report)
     - 3.160, 0.425 ns
     - 3.483, 0.477 ns
   * - ``clk_core`` insertion, skew at ff (own report)
     - 1.187, 0.159 ns
     - 1.278, 0.171 ns
   * - regional gates and their copies at ss; at ff
     - 1.355 to 1.674; 0.504 to 0.627 ns
     - 1.410 to 1.624; 0.517 to 0.617 ns (open at ff)
   * - local gates' copies (224) at ss: clock pins; their registers
     - none
     - 2.211 to 2.690 ns; 3.069 to 3.315 ns (at ff 0.822 to 0.998 ns;
       1.107 to 1.209 ns); each copy's figure in the clock report
   * - ``rst_core_n`` to ``out0_valid``, ``out1_valid``, ``anc_out_valid``
       at ss
     - 11.388 ns to ``out0_valid``
     - 6.267, 6.547, 5.914 ns (period 11.111)
   * - synthesized cells; instances without fill, decap and taps
     - 39,268; 49,917 placed
     - 37,869; 47,113
   * - wire length (sign-off)
     - 3.061 m
     - 2.696 m
   * - DRC, router, antenna
     - 0, 0, 0
     - ``drc`` 3 of 3, ``routing`` 6 of 6, ``antenna`` 1 of 1
   * - coverage, lines and branches; mutants, control
     - 99.8%, 98.2%; 29/30, 16/20
     - 99.8%, 98.2%; 30/30, 16/20 (101 and 112 survive, proved
       equivalent; 104 set aside and caught by the load gate check)

Own checks and hand-off
-----------------------

The own checks of ``make signoff`` all passed: gating share (86.0% of 6,963
``clk_core`` flops behind the gates, 3,514 behind the 30 local gates), the
clock report at both corners (0 missed; the gate window at ff open as
listed), the checks' own cases, scan shift (9 chains, 7,292 flops, 1,222
shift cycles), four-state on RTL and on the routed netlist, supply, IR drop
(7.905 mV VGND, 6.931 mV VPWR against 54 mV), the bench's reset runs with
the extraction's delays at ss and ff, the reset delays (``rst_core_n`` to
``out0_valid`` 6.267 ns at ss, each output within a period of its clock) and
the floorplan check.

Then ``make handoff integration`` in the same clone, brought forward to
``142ee94`` (documents only since ``ed3e8fc``; the layout was not built
again): 13 views read back, and the integration check passed at both corners
of both modes: func setup +1.642 ns (ss), hold +0.133 ns (ff), shift setup
+8.800 ns (ss), ``out0_ready`` +3.082 ns and ``out1_ready`` +3.042 ns at ss,
every reset-to-output delay within 0.05 ns of the interface's table, and the
chip's straps feed both rails with 7.905 and 6.931 mV of drop.

What failed on the way
----------------------

Two earlier clean-clone runs of ``make signoff`` were stopped:

* at ``972965e``, the own checks run beside it on the candidate h16a (r37)
  failed the reset delay (``rst_core_n`` to ``out0_valid`` 12.596 ns at ss
  against 11.111) and sign-off's frozen check failed the outline and 434 pins
  (3044.00 x 1522.00 um, the outline script's own size for 2.0's netlist).
  The outline now stands at 1.x's (``ac94ba8``), and the output flops that
  clear at reset take their reset from a branch of their own
  (``885ece7``). On the new outline one converter pin register stood 50.1
  um from its pins against 50 (``ede8d5a``), and sign-off's electrical check
  found a scan_en leaf at 0.771 ns against 0.75, which the router's repair
  read under its aim (``ad56267``);
* at ``886acd5`` sign-off ended OPEN on the expected rows, but the own
  supply and IR checks failed: 2.0's own file of feed points had been written
  from the smaller outline (``ed3e8fc`` reads 1.x's again, which 2.0's
  floorplan now writes byte for byte).

CI (``.ci/run`` with an empty HOME) passed on ``886acd5`` in 18 min 46 s,
beside that run, and on ``a0ca4d4``, the commit that records this run, in
17 min 0 s.
