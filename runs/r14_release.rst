r14: release 1.0
================

The release run: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
``41877d9`` with an empty ``build/``, then ``make handoff integration`` in the
same clone. ``make signoff`` took 43 min 38 s of wall time and exited 0; it
is 4.5 minutes longer than r13 because the failing case of the mutant proof
(``proof_sign_late_taps6``) now runs with the own checks. CI passed on the
same commit in 14 min 19 s on a clean clone with an empty HOME.

Sign-off verdict: ``SIGNOFF OPEN madang_dfe (not signed off): 24 passed; open:
macros, grid, ir, lvs; not applicable: lock, frozen, rebuilt, levels, faults,
record``. The four open checks are the ``tool:`` rows of ``signoff/pending``;
``record`` is not judged in a run that writes the record (``runs/signoff.csv``,
written by this run). The layout is r13's, rebuilt bit for bit: every layout
figure equals r13's (``r13_closure_signoff.rst``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - timing
     - setup +0.617 ns (func, ss_100C_1v60), shift +8.232 ns; hold +0.113 ns
       (func and shift, ff_n40C_1v95); 48 of 48 slack items
   * - clock report, ss
     - gates 1.354 to 1.672 ns with the copies; insertion 3.136 ns, skew
       0.470 ns; 0 missed
   * - clock report, ff
     - insertion 1.175 ns, skew 0.168 ns; gate window open at 0.503 to
       0.625 ns
   * - electrical, clocks, placement, routing, antenna, drc
     - pass; drc 0 markers; clock-pin slew 122.4 ps at tt
   * - function
     - bench, coverage (lines 99.4%, branches 97.8%), mutants 30/30 and 18/20
       with the probe bench (29/30 and 16/20 by the design's bench), gatesim
       22 of 22
   * - own checks
     - pass: gated share 86.0%, scan flush through 9 chains, unknown-output
       check, floorplan check, 18 failing cases, own IR 7.905 mV on VGND and
       6.931 mV on VPWR against 54 mV
   * - hand-off views
     - 13 views read back, 0 failed
   * - integration check
     - pass at both corners of both modes: func setup +1.464 / +3.981 ns and
       hold +0.539 / +0.130 ns (ss / ff); shift setup +9.990 / +16.281 ns,
       hold +0.497 / +0.130 ns

Not run: ``signoff run --release``, which admits nothing open; with the four
``tool:`` rows and the fast-corner gate window it cannot pass.
