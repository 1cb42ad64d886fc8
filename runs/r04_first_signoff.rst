r04: first routed layout and whole sign-off, stock clock tree
=============================================================

The first routed layout used the stock tree builder, so that the whole sign-off
could run while the planned trunk was built. The flow repaired timing after the
tree with the constraints read again, routed on met1 to met4, repaired antennas
after global routing, filled and streamed the GDS. Sign-off ran on a copy of
that layout (``signoff run -j 6``, 25 min 47 s, ``build/signoff/full1``).

::

    PASS  slack        48 of 48 items passed
    PASS  clocks       28 of 28 items passed
    PASS  electrical   19 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    FAIL  grid         fail connected/VPWR: 35 pins and shapes are cut off:
                       u_cal.u_capture1.u_macro/vccd1, ...
    FAIL  macros       fail supply/sky130_sram_1kbyte_1rw1r_32x256_8: 8 faults:
                       u_ch0.u_equalizer.u_bank0.u_macro/vccd1 does not reach the grid of VPWR, ...
    ERROR ir           error drop/VPWR: VPWR is not in one piece; see the check grid
    FAIL  lvs          fail opens: 2 opens: VPWR is in 8 pieces, ...
    ERROR record       runs/signoff.csv has no row for madang_dfe
    SIGNOFF FAIL madang_dfe (not signed off): 25 passed; failed: macros, grid, ir, lvs, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss_100C_1v60
     - +0.648 ns
   * - hold slack, ff_n40C_1v95
     - +0.137 ns
   * - clk_core insertion and skew (sign-off's figures)
     - 3.014 ns, 0.240 ns
   * - router violations, DRC markers
     - 0, 0
   * - power at tt_025C_1v80
     - 149.8 mW (95.4 mW in the SRAMs)
   * - utilisation_pct (sign-off)
     - 47.72%

The four supply failures have one cause. Each SRAM's vccd1 and vssd1 are met3
and met4 rings inside an obstruction that only a via from met5 reaches, and the
block may not use met5. The plan makes the rings' met4 bars block pins, which
the chip's met5 straps join, so inside the block each rail is in eight pieces:
the grid and seven rings. The sign-off command checks the grid with
``check_power_grid`` and traces LVS in the layout alone, so it cannot see that
join. These items stand pending with a ``tool:`` reason, and
``scripts/check_supply.py`` and ``scripts/ir_drop.py`` stand in for them. On this
layout the supply check found all 28 SRAM bars to be block pins and every piece
fed, and the IR analysis, fed at the met5 crossings with 12 mW in each SRAM,
gave 7.9 mV on VGND (at ``u_cal.u_capture0``) and 6.9 mV on VPWR against 54 mV.

The record item needs a run with ``--record``, which r05 made.

Not checked here: the SRAM inputs' antenna ratios (their LEF has no gate area,
as sign-off notes).
