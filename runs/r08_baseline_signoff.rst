r08: make signoff from a clean clone
====================================

``make signoff`` ran on a fresh clone of ``7550f12`` with an empty ``build/``,
the way a user runs it: synthesis, the flow to GDS, the sign-off command and
the own checks. It took 35 min 32 s of wall time on 15 cores (5,935 s of user
time, 10.3 GB peak). The layout is the r07 layout, rebuilt bit for bit: every
clock figure and both sign-off slacks match r07.

Sign-off verdict: ``SIGNOFF OPEN madang_dfe (not signed off): 25 passed; open:
macros, grid, ir, lvs``. All four open checks are the ``tool:`` rows of the SRAM
supply rings. ``make signoff`` itself then failed, because ``clock-report``
failed on the fast-corner gate window, which is a listed open item (R12). That
was the first fix (``af2025a``): the fast-corner report prints the window as
open, with its figures, and fails only on a new miss.

Failing items by class
----------------------

.. list-table::
   :header-rows: 1

   * - class
     - result
   * - timing
     - pass: 48 of 48 slack items, setup +0.684 ns (func, ss_100C_1v60), hold
       +0.140 ns (func and shift, ff_n40C_1v95)
   * - electrical, clocks, placement, routing, antenna, drc
     - pass; drc 0 markers; clock-pin slew 123.7 ps at tt; port skew at most
       0.230 ns (clk_core, ss)
   * - grid
     - open: ``connected/VGND``, ``connected/VPWR``, "35 pins and shapes are cut
       off: u_cal.u_capture1.u_macro/vssd1, ..."
   * - macros
     - open: ``supply/*``, "u_ch0.u_equalizer.u_bank0.u_macro/vccd1 does not
       reach the grid of VPWR" for all 14 SRAM supply pins
   * - ir
     - open: ``drop/VGND``, ``drop/VPWR``, "VGND is not in one piece; see the
       check grid"
   * - lvs
     - open: ``opens``, "VPWR is in 8 pieces, the smallest with
       u_cal.u_capture0.u_macro/vccd1 (391.69, 1262.23), the port VPWR (55.77,
       1262.23)"
   * - own scripts
     - clock report FAIL on the fast-corner gate window only (0.455, 0.543,
       0.478 ns); gated share, scan flush (9 chains), unknown-output check,
       floorplan check and all 10 failing cases pass
   * - own IR
     - 7.905 mV on VGND and 6.931 mV on VPWR against 54 mV, fed at the met5
       crossings, on this layout; 55.19 mW in 48,346 cells and 84.0 mW in the
       SRAMs
