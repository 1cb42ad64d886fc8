r13: make signoff from a clean clone, after the clock rebuild
=============================================================

``make signoff`` ran on a fresh clone of ``68c73df`` with an empty ``build/``:
synthesis, the flow from the floorplan to the GDS, the sign-off command and
the own checks. It took 39 min 9 s of wall time and exited 0. ``make handoff
integration`` then ran in the same clone on the same database.

Sign-off verdict: ``SIGNOFF OPEN madang_dfe (not signed off): 25 passed; open:
macros, grid, ir, lvs; not applicable: lock, frozen, rebuilt, levels, faults``.
The four open checks are the ``tool:`` rows of the SRAM supply rings, with the
lines that the command printed quoted in ``signoff/pending``. The layout is the
r12 layout, rebuilt from the floorplan on: every figure below equals r12's.

.. list-table::
   :header-rows: 1

   * - class
     - result
   * - timing
     - pass, 48 of 48 slack items: setup +0.617 ns (func, ss_100C_1v60), shift
       +8.232 ns; hold +0.113 ns (func and shift, ff_n40C_1v95)
   * - electrical, clocks, placement, routing, antenna, drc
     - pass; drc 0 markers; router 0; antenna 0 nets, now with the SRAM inputs
       checked (``68c73df``); clock-pin slew 122.4 ps at tt; port skew at most
       0.208 ns (clk_core, ss)
   * - grid, macros, ir, lvs
     - open, the ``tool:`` rows only
   * - own scripts
     - pass: clock report at both corners (0 missed; the fast-corner gate
       window printed open), gated share 86.0%, scan flush through 9 chains,
       unknown-output check on the RTL and the routed netlist, floorplan
       check, 13 failing cases
   * - own IR
     - 7.905 mV on VGND and 6.931 mV on VPWR against 54 mV, fed at the met5
       crossings; 55.74 mW in 48,332 cells and 84.0 mW in the SRAMs (the
       worst pins are SRAM supply pins, so the figures barely move with the
       cells)
   * - hand-off views
     - all 13 views written and read back without a fault
   * - integration check
     - pass; top worst setup +1.464 ns and hold +0.539 ns at ss, +3.981 ns and
       +0.130 ns at ff (func); shift +9.990 / +0.497 ns at ss, +16.281 /
       +0.130 ns at ff; IR fed from the chip's straps 7.905 / 6.931 mV

Clock report lines::

    ss  ok    insertion, all clk_core sinks (ns)                  3.136   at most 3.5
    ss  ok    skew, all clk_core sinks (ns)                       0.470   at most 0.6
    ss  ok      plan: insertion (ns)                              3.136   at most 3.3
    ss  ok      plan: skew (ns)                                   0.470   at most 0.5
    ff  open  u_gate_ch0 clock pin (ns)                           0.503   1.2 to 1.8 (clock_report_gate_window_ff)
    ff  ok    insertion, all clk_core sinks (ns)                  1.175   at most 3.5
    ff  ok    skew, all clk_core sinks (ns)                       0.168   at most 0.6

Not run here: ``--release`` (it admits nothing open) and the record's renewal
(``--record``), which waits for the release run.
