r20: release candidate 9a05e41
==============================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``9a05e41`` (the
ECO with the kept next word), 49 min 59 s, exit 0::

    SIGNOFF OPEN madang_dfe_eco1 (not signed off): 26 passed; open: macros, grid, ir, lvs;
    not applicable: rebuilt, levels, faults, record

Every own check passed: gating, the clock report at both corners, the checks'
own cases, scan shift, four-state, supply, IR, the reset runs with delays at
both corners and the floorplan check. ``make handoff integration`` then passed
(13 views read back, integration check 0 failed), once the IR part was given
the sign-off run's folder, which its default did not name then (``tools/ir.mk``
now does).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r14)
     - r19 (``fbe0e72``)
     - r20 (``9a05e41``)
   * - setup, worst (sign-off)
     - +0.617 ns
     - +0.582 ns
     - +0.616 ns
   * - hold, worst (sign-off)
     - +0.113 ns
     - +0.143 ns
     - +0.143 ns
   * - ``out0_ready``, ``out1_ready`` setup at the top (func, ss)
     - +2.331, +1.679 ns
     - +0.523, +0.745 ns
     - +1.996, +2.887 ns
   * - cells added, removed, moved; nets rerouted
     -
     - 1,808, 606, 0; 3,328
     - 1,749, 606, 0; 3,279
   * - clock insertion, skew at ss (own report)
     - 3.136, 0.470 ns
     - 3.156, 0.417 ns
     - 3.157, 0.434 ns
   * - clock-pin slew at tt (sign-off)
     - 122.4 ps
     - 127.3 ps
     - 146.5 ps

The clock-pin slew passed but with 3.5 ps to spare, at
``u_ch0.u_stream.pattern_count[8]$_DFF_PP0_/CLK``: the ``clkinv_4`` copy of
the ch0 stream leaf drives the 17 new flops, which the legalizer spread
further from the leaf's centre once the copied cones changed. The copy is now
a ``clkinv_8`` (or ``clkbuf_8``), whose input adds 4 fF to the net above.

With the ``clkinv_8`` copies, ``signoff run signoff/madang_dfe_eco1.toml
--only clocks,frozen,electrical,slack --out build/signoff/eco1-leaf8`` in the
working build: clocks 28 of 28 with the worst clock-pin slew 122.4 ps (at
``u_ch0.u_downconverter.u_hb2.even_line[0][264]``, as in release 1.0), frozen,
electrical and slack passing (setup +0.616 ns, hold +0.143 ns), 1,748 cells
added. r21 is the release run with it.

Release 1.0 in the same clone
-----------------------------

``make signoff-1.0`` in the same clone, on release 1.0's routed database that
the run above had built, 45 min::

    SIGNOFF OPEN madang_dfe (not signed off): 26 passed; open: macros, grid, ir, lvs;
    not applicable: frozen, rebuilt, levels, faults

``record`` passed (17 of 17 figures within 2% of r14's in ``runs/signoff.csv``),
and every own check passed, the reset runs with delays included (release
1.0's bench with ``eco/05_tb_reset_sampling.patch``, 8 runs, 180 s). Release
1.0 therefore still builds and passes its own configuration as in r14.
