r28: release 1.2
================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``c774bab``,
50 min 53 s, with CI running beside it for the first 20 minutes. It built release
1.0 to its routed database, 1.1's functional ECO and 1.2's metal-only ECO
from the committed files, ran the sign-off command on
``signoff/madang_dfe_eco2.toml`` and then the own checks on 1.2's layout. Its
DEF equals r27's byte for byte. Then ``make handoff integration`` in the same
clone.

::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       9 of 9 items passed, 466 s
    PASS  routing      6 of 6 items passed, 607 s
    PASS  rtl          7 of 7 items passed, 847 s
    OPEN  lvs          10 of 11 items passed, 1246 s
    PASS  drc          3 of 3 items passed, 1834 s
    PASS  goals        8 of 8 items passed, 0 s
            note: nets_rerouted = 76, with no bound
    SIGNOFF OPEN madang_dfe_eco2 (not signed off): 26 passed; open: macros, grid, ir, lvs; not applicable: rebuilt, levels, faults, record

The open checks are the four ``tool:`` rows on the SRAM supply rings that
releases 1.0 and 1.1 have. ``runs/signoff.csv`` holds the run's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (r21, r26)
     - 1.2 (r28)
   * - setup (sign-off), func ss; shift ss
     - +0.616; +8.232 ns
     - +0.493 ns at ``core_rdata[0]``; +8.232 ns
   * - hold (sign-off), func and shift at ff
     - +0.143 ns
     - +0.143 ns
   * - cells added, removed, resized, moved
     - 1,748, 606, 0, 0 (on 1.0)
     - 0, 0, 0, 0 (on 1.1)
   * - nets rerouted (sign-off); nets with changed pins (the stage)
     - 3,277
     - 76; 63
   * - spare cells used
     - (placed 336)
     - 31, in groups 0, 1, 2, 4, 5, 8 and 10
   * - ``clk_core`` insertion, skew at ss (own report)
     - 3.157, 0.421 ns
     - 3.160, 0.425 ns
   * - ``clk_core`` insertion, skew at ff (own report)
     - 1.186, 0.158 ns
     - 1.187, 0.159 ns
   * - gates' clock pins at ss, at ff
     - 1.355 to 1.674, 0.504 to 0.627 ns
     - 1.355 to 1.674, 0.504 to 0.627 ns
   * - clock-pin slew at tt, power at tt
     - 122.4 ps, 151.8 mW
     - 122.4 ps, 151.8 mW
   * - coverage, lines and branches
     - 99.6%, 98.0%
     - 99.8%, 98.2%
   * - DRC, router, antenna
     - 0, 0, 0
     - 0, 0, 0 (four metal jumpers on three nets)
   * - ``rst_core_n`` to ``out0_valid`` at ss, at ff
     - 11.381, 3.464 to 3.834 ns
     - 11.388, 3.466 to 3.835 ns

Layers: the rerouted nets and the neighbours that the router moved changed
li1 (the enclosures of the vias onto the cells' pins), mcon and met1 to met4.
via4 and met5 are held by the frozen check; the base layers, placement, pins,
pin order, outline and clock tree too. Of the 13 neighbours one is a clock
leaf net, ``clknet_leaf_12_clk_core_ungated``, with a jog of 3 um beside spare
group 2, which moved insertion and skew at ss by 3 and 4 ps.

The own checks all passed: gating (86.0% of 6,963 ``clk_core`` flops behind
the gates), clock report (0 missed at ss; at ff the gate window stays open as
listed), the checks' own cases (with ``scan_mux_select_free``), scan shift
(all nine chains, 7,292 flops, chain 0 through the three spare multiplexers),
four-state (13 control outputs known from reset, RTL and netlist), supply, IR
(7.905 mV VGND, 6.931 mV VPWR), the four reset runs with delays at both
corners (8 passed), the reset delays (both corners measured) and the final
floorplan check (0 failed, 7,292 of 7,292 scan enables held high by
``scan_en``).

``make handoff integration`` in the same clone (1 min 21 s): the 13 views of
``build/madang_dfe_eco2/handoff/`` read back with 0 failed, and the
integration check 0 failed. Top timing from the views: func setup +1.427 ns
(ss) and +3.972 ns (ff), hold +0.538 and +0.129 ns; shift setup +8.904 and
+15.894 ns; ``out0_ready`` +2.164 ns and ``out1_ready`` +2.813 ns at ss. The
reset delays of all nine pin and output pairs lie within 0.05 ns of the
interface's table at both corners. Supply check and IR from the chip's straps
pass (7.905 mV VGND, 6.931 mV VPWR).

Not run here: ``make signoff-1.0`` (run after it in the same clone, r29), and the probe bench on the
netlist.
