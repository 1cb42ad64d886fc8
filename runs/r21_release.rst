r21: release 1.1
================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``31e5574``, 46 min
17 s, exit 0. It built release 1.0 to its routed database, the ECO to GDS, ran
the sign-off command on ``madang_dfe_eco1`` and every own check::

    SIGNOFF OPEN madang_dfe_eco1 (not signed off): 26 passed; open: macros, grid, ir, lvs;
    not applicable: rebuilt, levels, faults, record

The four open checks are the rows that release 1.0 has, under the ECO's name,
failing with the same lines (grid ``connected/*``, macros ``supply/*``, ir
``drop/*``, lvs ``opens``). ``record`` wrote the ECO's 15 figures to
``runs/signoff.csv``. Own checks: gating, clock report (0 missed at both
corners, the fast corner's gate window open as listed), the checks' own cases,
scan shift (9 chains, 1,232 shift cycles), four-state on the RTL and the ECO's
netlist, supply, IR (7.905 mV VGND, 6.931 mV VPWR), the reset runs with delays
at both corners (8 runs, 162 s) and the floorplan check on the routed DEF, all
passing. Then ``make handoff integration`` in the same clone: 13 views read
back with 0 failed, integration check 0 failed (the IR part after the fix of
``tools/ir.mk``'s default, ``205851c``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r14)
     - release 1.1 (r21)
   * - setup, worst (func, ss_100C_1v60)
     - +0.617 ns
     - +0.616 ns
   * - setup in shift (ss_100C_1v60)
     - +8.232 ns
     - +8.232 ns
   * - hold, worst (func and shift, ff_n40C_1v95)
     - +0.113 ns
     - +0.143 ns
   * - clock insertion, skew at ss (own report)
     - 3.136, 0.470 ns
     - 3.157, 0.421 ns
   * - clock insertion, skew at ff (own report)
     - 1.175, 0.168 ns
     - 1.186, 0.158 ns
   * - gates' clock pins at ss, at ff
     - 1.354 to 1.672, 0.503 to 0.625 ns
     - 1.355 to 1.674, 0.504 to 0.627 ns
   * - clock-pin slew at tt
     - 122.4 ps
     - 122.4 ps
   * - cells added, removed, resized, moved
     -
     - 1,748, 606, 0, 0
   * - nets rerouted
     -
     - 3,277
   * - top setup, hold, func (ss, ff)
     - +1.464, +0.130 ns
     - +1.428, +0.129 ns
   * - ``out0_ready``, ``out1_ready`` top setup (func, ss)
     - +2.331, +1.679 ns
     - +2.164, +2.813 ns
   * - power at tt (estimate)
     - 151.2 mW
     - 151.8 mW
   * - coverage, lines and branches
     - 99.4%, 97.8%
     - 99.6%, 98.0%
   * - mutants, all and control (design's bench)
     - 96.7%, 80.0%
     - 96.7%, 80.0%

Not run here: ``make signoff-1.0`` (run in r20's clone, whose release 1.0
scripts are the same) and CI (18 min 13 s at ``31e5574``, green).
