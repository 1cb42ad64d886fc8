r07: capture-register chains and sized gate taps
================================================

r05 left the ``clk_core`` insertion at 3.757 ns at ss_100C_1v60 and the
clock-pin slew at 241 ps at tt_025C_1v80. Both had one cause. The SRAM dout0
capture registers hung off the end of each SRAM pin's clock chain, about 0.5 ns
after the pin, and reached 3.94 ns. The balancing step after routing then
delayed the other 3,939 clock pins to match, each leaf net of about 30
registers behind a ``clkbuf_8``, which gave the slow edges.

r05 blamed the split of instance and net names for the late tree. That was
wrong: while a chain net had the same name as its cell, the clock report's
extraction lost those wires, so the earlier 3.218 ns was a misreading and
3.757 ns was the real figure.

Fix (commit ``5aca6a3``):

* the capture registers of both capture buffers and the replica get a chain of
  their own, routed round the macros, where it is shorter than the pin's chain;
  the bank SRAMs keep the old layout, since extra chains there slowed the gate
  by about 0.1 ns;
* each gate is delayed to within one ``clkbuf_8`` of a 1.24 ns target and its tap
  buffer is then sized (``clkbuf_8``, ``_4``, ``_2``);
* where every pin of a net needs delay, the delay goes before the net's driver.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r07
     - limit
   * - insertion, skew at ss
     - 3.757, 0.498 ns
     - 3.420, 0.436 ns
     - 3.5, 0.6 ns
   * - gates at ss (ch0, ch1, cal)
     - 1.311, 1.435, 1.442 ns
     - 1.245, 1.441, 1.280 ns
     - 1.2 to 1.8 ns
   * - gates at ff
     - 0.486, 0.543, 0.539 ns
     - 0.455, 0.543, 0.478 ns
     - 1.2 to 1.8 ns (open)
   * - insertion, skew at ff
     - 1.394, 0.213 ns
     - 1.259, 0.170 ns
     - 3.5, 0.6 ns
   * - clock pins delayed after routing
     - 3,939
     - 0
     -
   * - clock-pin slew at tt
     - 241 ps, 1,552 pins over
     - 123.7 ps, none over
     - 150 ps
   * - sign-off setup, hold
     - +0.699, +0.036 ns
     - +0.684, +0.140 ns
     - 0

Runs on the rebuilt layout: ``signoff run --only
slack,electrical,clocks,placement,routing`` passed slack, electrical, placement
and routing (0 violations, 2.915 m of wire) and failed clocks only on the slew
row of ``signoff/pending``, which was then removed because nothing fails under
it. The scan flush, the unknown-output check and the equivalence proof passed
on the routed netlist.

The margins are thin. The calibration gate reads 1.245 ns against its 1.24 ns
target in the placer's estimate, and if a later change drops it below, a whole
``clkbuf_8`` (0.23 ns) comes back and insertion fails again (3.60 ns in one
trial). The ch0 gate is 0.045 ns above the window's floor. The target was found
over about six builds, not derived.

Not run on this layout: drc, lvs, antenna, ir and the other sign-off checks,
and no whole sign-off run.
