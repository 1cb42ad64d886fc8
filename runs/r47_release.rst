r47: release 2.2
================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``2538c79``,
81 min 56 s, with CI (``.ci/run``, empty HOME) on another clone of the same
commit beside it (green in 24 min 7 s). It built release 1.0 to its routed
database (the start of the frozen check), then release 2.2 from its patched
copy, whose synthesized netlist and routed DEF equal the trial r46's byte for
byte, ran the sign-off command on ``signoff/madang_dfe_v2_2.toml`` and then
the own checks on 2.2's layout::

    PASS  bench        18 of 18 items passed, 90 s
    PASS  crossings    12 of 12 items passed, 215 s
    PASS  slack        48 of 48 items passed, 267 s
    OPEN  grid         5 of 7 items passed, 269 s
    PASS  coverage     3 of 3 items passed, 342 s
    OPEN  macros       9 of 11 items passed, 366 s
    PASS  clocks       28 of 28 items passed, 494 s
    PASS  equiv        6 of 6 items passed, 534 s
    PASS  gatesim      24 of 24 items passed, 554 s
    PASS  mutants      2 of 2 items passed, 630 s
    PASS  power        6 of 6 items passed, 639 s
    OPEN  ir           0 of 2 items passed, 651 s
    PASS  frozen       4 of 4 items passed, 659 s
    PASS  routing      6 of 6 items passed, 918 s
    PASS  rtl          7 of 7 items passed, 1308 s
    OPEN  lvs          10 of 11 items passed, 1739 s
    PASS  drc          3 of 3 items passed, 2730 s
    OPEN  goals        4 of 5 items passed, 0 s
    N/A   lock         there is no ../shared/lock, so nothing was compared
    SIGNOFF OPEN madang_dfe_v2_2 (not signed off): 24 passed; open: macros, grid, ir, lvs, goals; not applicable: lock, rebuilt, levels, faults, record

The open checks are the four ``tool:`` rows on the SRAM supply rings, tried
again with sign-off 1.6d and failing with the same lines as in every
release, and the power goal, which ``signoff/pending`` lists as missed
again (140.49 mW). The clone stood outside the project's folder, where the
lock it compares is not found, so ``lock`` did not apply there;
``signoff run signoff/madang_dfe_v2_2.toml --only lock`` in the project's
own checkout, whose locked files are those of ``2538c79``, passed, 3 of 3, as
it did in ``make v22-function``. ``runs/signoff.csv`` holds the run's 15 figures.

Every own check passed: gating share 86.0% (3,514 flops behind 30 local
gates); the clock report at both corners with the plan's 3.3 ns and 0.5 ns
(0 missed at ss; at ff only the gate window, open as listed); the checks'
own cases; scan shift (9 chains, 1,222 shift cycles); four-state (13
control outputs known from reset on); supply; IR (7.905 mV VGND, 6.931 mV
VPWR); the bench's five reset runs with delays at both corners, ``reset_ack``
among them; the reset delays within a period; the floorplan check (converter
pin registers 43.7 and 42.3 um from their pins).

``make handoff integration`` ran in r46's work tree at ``17a373c``, whose
layout equals this run's byte for byte (its placement ran again because the
interface, an input of the placement check, had changed, and gave the same
DEF). 13 views were written and read back, and the top passes at both
corners of both modes: func setup +1.375 ns at ss (``scan_out`` at half its
period), hold +0.158 ns at ff, shift setup +7.460 ns (``scan_en``),
``out0_ready`` +2.632 ns and ``out1_ready`` +3.279 ns at ss. All 11 reset
delays are within 0.05 ns of the interface's table at both corners.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 (r44)
     - 2.2 (r47)
   * - setup (sign-off), func ss
     - +0.260 ns
     - +0.711 ns
   * - hold (sign-off)
     - +0.149 ns
     - +0.128 ns
   * - ``power_mw`` at tt_025C_1v80
     - 140.70 mW
     - 140.49 mW (goal 138.0, missed)
   * - ``clk_core`` insertion, skew at ss
     - 3.055, 0.386 ns
     - 3.006, 0.375 ns
   * - the same at ff
     - 1.159, 0.183 ns
     - 1.129, 0.170 ns
   * - gates and copies at ss, at ff
     - 1.330 to 1.494, 0.499 to 0.565 ns
     - 1.345 to 1.498, 0.502 to 0.581 ns
   * - ``rst_core_n`` to ``out0_valid``, ``out1_valid``, ``anc_out_valid`` at ss
     - 5.779, 5.905, 4.914 ns
     - 6.989, 6.904, 6.269 ns
   * - ``rst_core_n`` to ``reg_ack``, ``reg_rdata`` at ss
     - no path
     - 5.884, 6.063 ns
   * - synthesized cells (sign-off count)
     - 37,676
     - 37,823

The mutant check's survivors are 100 and 111, the mutations of
``sweep_feed`` in ``feeding`` and of the ``sign_re`` load condition that
``tests/mutants`` proves equivalent; 103 is set aside by sign-off's rule.
Not run for this release: ``make signoff`` of releases 1.0 to 2.1.
