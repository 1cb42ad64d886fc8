r26: release 1.1 rebuilt and signed off again
=============================================

``make signoff-1.1`` on a clean clone of ``d916729``, where ``make`` now goes
on to release 1.2 and the signoff target has the reset delay among its own
checks. It rebuilt release 1.0 and the 1.1 ECO from the committed files and
ran the sign-off command on ``signoff/madang_dfe_eco1.toml``, then the own
checks on 1.1's layout. 59 min 0 s, with CI running beside it for the first
20 minutes.

::

    PASS  frozen       7 of 7 items passed, 416 s
    PASS  drc          3 of 3 items passed, 2049 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF OPEN madang_dfe_eco1 (not signed off): 27 passed; open: macros, grid, ir, lvs; not applicable: rebuilt, levels, faults

The open checks are the four ``tool:`` rows on the SRAM supply rings, as in
r21. The own checks all passed: gating, clock report (0 missed at ss, the fast
corner's gate window open as listed), the checks' own cases, scan shift (7,292
of 7,292 flops in a chain), four-state, supply, IR, the four reset runs with
delays at both corners, the reset delays and the floorplan check.

.. list-table::
   :header-rows: 1

   * - figure
     - r21 (``31e5574``)
     - r26 (``d916729``)
   * - setup, hold (sign-off)
     - +0.616, +0.143 ns
     - +0.616, +0.143 ns
   * - cells added, removed, moved, resized
     - 1,748, 606, 0, 0
     - 1,748, 606, 0, 0
   * - nets rerouted
     - 3,277
     - 3,277
   * - clock-pin slew at tt, power at tt
     - 122.4 ps, 151.8 mW
     - 122.4 ps, 151.8 mW
   * - IR (own analysis) VGND, VPWR
     - 7.905, 6.931 mV
     - 7.905, 6.931 mV
   * - ``rst_core_n`` to ``out0_valid``, ss and ff
     - (not measured)
     - 11.381, 3.464 to 3.834 ns

Release 1.1 therefore still ends as in r21. Not run here: ``make handoff
integration`` for 1.1 and ``make signoff-1.0``.
