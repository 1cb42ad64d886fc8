r18: first whole sign-off of the ECO
====================================

``signoff run signoff/madang_dfe_eco1.toml --out build/signoff/eco1-full1`` on
the ECO's layout of commit ``0089635`` (sources as in ``0089635``, so the
pattern mode's bench had not landed), 29 min 35 s. The verdict was SIGNOFF
FAIL, on four checks:

::

    FAIL  electrical   slew/func/ss_100C_1v60: 44 pins over; worst
                       u_ch1.u_stream.pattern_count[10]$_DFF_PP0_/SCE 1.08 ns (at most 0.75)
    FAIL  frozen       placement: 1 changes: _55934_ (was 2915.94 690.88 MY, is 2915.48 690.88 MY)
    FAIL  goals        cells_moved: 1 (at most 0)
    ERROR record       runs/signoff.csv has no row for madang_dfe_eco1

and OPEN on the four rows that release 1.0 has, under the ECO's name (grid,
macros, ir, lvs), each failing with the same lines as in 1.0. Everything else
passed: equiv and rtl, crossings, slack (setup +0.411 ns, hold +0.143 ns),
clocks, antenna, routing, drc (0 markers, 1,668 s) and the function checks.

Causes and fixes
----------------

* Slew. The new flops took the scan enable net of their reference flop. Those
  nets are held (dont_touch) from the scan stitching, so the ECO's repair
  could not buffer them, and 17 more sinks on one ``inv_6`` gave 1.08 ns. A
  group of eight flops or more now takes a copy of its reference flop's scan
  enable driver, fed from the same net (``221a59a`` and the commit after it).
* Moved cell. The second timing repair, on the global routes, ran with the
  start cells PLACED, and the place-and-route tool legalizes the buffers that
  it inserts at once: in a trial it moved 51 start cells, taps among them. The
  start cells are now LOCKED through every repair, and every placement step
  fails the stage if a start cell moved (``check_start_places``).
* Record. The ECO's figures enter ``runs/signoff.csv`` with the release run's
  ``--record``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r14)
     - this run
   * - setup, worst (func, ss_100C_1v60)
     - +0.617 ns
     - +0.411 ns
   * - hold, worst (ff_n40C_1v95)
     - +0.113 ns
     - +0.143 ns
   * - cells added, removed, resized, moved
     -
     - 1,708, 606, 0, 1
   * - nets rerouted
     -
     - 3,324
   * - power at tt_025C_1v80 (estimate)
     - 151.2 mW
     - 151.7 mW
   * - mutants, all and control, design's bench alone
     - 96.7%, 80.0%
     - 96.7%, 80.0% (the pattern logic had no bench yet)

After the fixes (r18b)
----------------------

``make eco`` at ``bfa4b7f`` and ``signoff run signoff/madang_dfe_eco1.toml
--only electrical,frozen,goals,slack,clocks,antenna,routing,equiv --out
build/signoff/eco1-fix``: electrical 19 of 19, frozen 7 of 7, slack 48 of 48
(setup +0.582 ns, hold +0.143 ns), clocks 28 of 28, antenna, routing and equiv
pass. Goals on the ECO's figures pass (cells added 1,808, removed 606, moved
0, nets rerouted 3,328); the goals on the bench and area figures report no
figure in a partial run, as expected. Our clock report at ss_100C_1v60:
insertion 3.156 ns, skew 0.417 ns, gates 1.355 to 1.672 ns, all inside the
plan.
