Floorplan and budgets
=====================

The block is one flat level with seven SRAMs in two rows, the north and south
edges of the core, and the logic between them. Channel logic flows west to east,
from the converter pins on the west edge to the output streams on the east edge.
The clock trunk and the 129-bit ancillary bus run north to south down the central
channel between the rows' inner ends.

Outline
-------

The starting utilization is (standard cells after scan replacement + macros) /
core area, before taps, buffering and the clock tree. ``flow/outline.py`` sizes a
2:1 die from the synthesized netlist so that this figure is 45%, and
``scripts/check_utilization.py`` measures it again on the floorplan.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after scan replacement
     - 0.4376 mm2 (38,524 cells, 7,254 flops made scan flops)
   * - macros
     - 4 x 479.78 x 397.5 + 3 x 683.1 x 416.54 um = 1.6165 mm2
   * - core at 45%
     - 4.560 mm2, 3031.86 x 1504.16 um
   * - die (core plus 10 um each side, on the site grid)
     - 3052.00 x 1526.00 um
   * - starting utilization
     - 45.04%, and 46.11% with the taps that sign-off's ``utilisation_pct`` counts

The figures are those of the first placement at ``TAPS = 4`` (``runs/``). The
outline is fixed at RTL freeze.

Macros
------

.. list-table::
   :header-rows: 1

   * - macro
     - place
     - orientation
   * - ``u_ch0.u_equalizer.u_bank0``, ``u_bank1``
     - north row, east end
     - mirrored (FS), so port 1 faces south toward the channel logic
   * - ``u_ch1.u_equalizer.u_bank0``, ``u_bank1``
     - south row, east end
     - R0, port 1 faces north
   * - ``u_cal.u_capture0``
     - north row, west corner
     - mirrored (FS)
   * - ``u_cal.u_capture1``, ``u_cal.u_replica``
     - south row, west end
     - R0

Macros stand 60 um apart and 40 um from every core edge, so port 0's pins on the
west and south faces (R0) and the east-face ``addr1`` and ``csb1`` pins stay
reachable. The 40 um strips keep their rows, so taps stay legal and a buffer can
sit within 100 um of each ``dout0`` pin (27.56 fF limit), and a soft blockage
keeps general logic out of them. Each SRAM's top edge lies 0.8 um above a
multiple of the global router's 6.9 um cell, which routed where other offsets
overflowed. ``flow/macros.tcl`` finds every macro by instance path and master
name and computes its place from the core.

Pins
----

``flow/madang_dfe.pins`` gives the pin order edge by edge and is the hand-off
file for the top level. The converter groups sit on the west edge (channel 0 in
the upper half), the output streams on the east edge (channel 0 in the upper
half), ``clk_core`` and ``rst_core_n`` at the head of the trunk on the north edge
with the strobes and register port beside them, ``anc_in`` over the central
channel on the north edge and ``anc_out`` under it on the south edge with the
scan ports.

Power grid
----------

The grid is met1 followpins and met4 straps. The block's supply pins are its
met4 straps and the SRAMs' met4 supply bars, which sit inside a met3 and met4
obstruction ring and can only be reached by a via from met5. The chip's met5
straps, assumed 1.6 um wide every 100 um, join both. The IR analysis therefore
feeds each net only where those straps cross its met4 pins
(``signoff/madang_dfe.power.toml``, written by ``flow/power_sources.py``).

The limit is 3% of 1.8 V per rail (54 mV), with each SRAM counted at 12 mW. The
specification gives that limit to this block alone. Where the chip's own met5
drop is added at integration, the chip must budget it on top of what this block
uses (see :doc:`integration`).

Clock latency budget
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - plan at ss_100C_1v60
   * - port to each gate's clock pin
     - 1.2 to 1.8 ns
     - 1.65 ns; built at 1.245 to 1.441 ns (r07)
   * - port to every flop and SRAM clock pin
     - 3.5 ns
     - 3.0 ns
   * - skew over all of those
     - 0.6 ns
     - 0.4 ns
   * - clk_core flops behind the three gates
     - 85%
     - 86.0% at ``TAPS = 4``

A gate at 1.65 ns leaves 1.35 ns for its leaf tree, so the leaves sit at about
3.0 ns. The built trunk places the gates earlier, at a 1.24 ns target with
sized tap buffers, because the SRAM capture registers need chains of their own
below the calibration gate and the whole tree must stay under 3.5 ns. The ungated tap is padded to the same latency. At the fast corner every
clock buffer and delay cell of the kit is at most 0.47 times as slow as at the
slow corner (``clkbuf_8`` at 0.1 ns input slew into 31 fF: 0.274 ns against
0.118 ns), and wire delay cannot make up the difference within the slew limits,
so 1.65 ns becomes about 0.75 ns. No clock network in this kit can hold the 1.2 to
1.8 ns window at both corners, and the fast-corner figure stays open with this
derivation.

Timing budgets
--------------

All at ss_100C_1v60 with 5% OCV (10% on the SRAMs, whose views are typical only)
and 0.33 ns setup uncertainty.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - plan
   * - ``adcN_*`` to pin register
     - 12.5 - 6.2 - 0.33 = 5.97 ns, and 1.0 ns of hold margin at the pin
     - registers within 50 um of the pins; ``clk_adcN`` insertion under 0.5 ns
       at ff keeps hold
   * - ``radar_*`` to strobe register
     - 11.111 - 5.0 - 0.33 = 5.78 ns
     - register within 100 um of the pins
   * - strobe register to gate enables
     - one cycle less the 1.35 ns by which the gate's clock leads the leaves
     - three logic levels at most
   * - ``anc_in_*`` to stage 1, stage 2 to ``anc_out_*``
     - 11.111 - 6.1 - 0.33 = 4.68 ns
     - stages at the pins
   * - ancillary stage 1 to stage 2
     - one cycle over about 1.5 mm
     - buffered route in the central channel
   * - ``dout1`` to coefficient register
     - 5.56 - 0.53 (read, with 10% derate) - 0.33 - 0.65 (scan flop setup), about 4.0 ns
     - no logic but the ``TAPS = 4`` bank mux
   * - ``outN_*``
     - 11.111 - 4.4 - 0.33 = 6.38 ns
     - registered at the pins; ``outN_ready`` to the output register's enable
   * - ``reg_*``
     - 40 - 20 - 0.33 = 19.67 ns
     - registered at the pins

The placed design at ss_100C_1v60, with scan flops, clock gates, OCV and
uncertainty in, must have a worst setup slack no worse than -0.56 ns (5% of the
period) before routing is judged.
