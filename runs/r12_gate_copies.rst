r12: gate copies and gate-pin balance
=====================================

r09 showed that a far group of registers behind a gate sets the latency of
its whole branch. Two groups lie far from their gate: the 298 output stream
registers of each channel at the east edge, 1 mm from the rest, and the
calibration SRAMs with their read registers in the west third, 1.0 to 1.6 mm
from the calibration gate. Fed by chains from the gate, the stream registers
came 0.7 ns after the rest of their channel (r09 and two runs stopped at
global route, whose latest sinks were the stream registers at 3.56 and
3.76 ns).

Fix (commit ``f73beee``):

* a copy of the channel gate at the centroid of the stream registers, and a
  copy of the calibration gate at the centroid of its SRAM clock pins, each
  with the gate's enable and test enable, and a tap of its own: a chain of
  clock inverters from the trunk buffer that reaches it first;
* the tree builder's root straight off each gate, which saves the 0.30 ns of
  a buffer between them, and one ``clkbuf_16`` beside the gate for its SRAM
  chains;
* every gate starts at 1.33 ns (placement estimate), and after the trees the
  gates of the shorter trees are delayed at their clock pin, where a delay
  cell drives one pin and lands within a few tens of picoseconds; what a
  gate has no room for below 1.62 ns goes ahead of its tree;
* the tap is sized to the size that reaches the target first.

The flow ran from the tree step on the r08 placement (``make final gds``,
then ``make clock-report``); ``signoff run --only`` with 16 checks then passed
every one, among them ``rtl``, ``equiv``, ``gatesim``, ``structure`` and
``clocks`` with the gate copies (``build/signoff/p_r12``). The metal fill of
this run stops at met4 (``d2fdec5``).

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r12
     - plan
   * - gates at ss
     - 1.245, 1.441, 1.280 ns
     - ch0 1.354, ch1 1.412, cal 1.672; copies 1.616 (ch0 stream), 1.481
       (ch1 stream), 1.357 (cal SRAMs)
     - 1.3 to 1.7 ns
   * - insertion, skew at ss
     - 3.420, 0.436 ns
     - 3.136, 0.470 ns
     - 3.3, 0.5 ns
   * - gates at ff
     - 0.455 to 0.543 ns
     - 0.503 to 0.625 ns
     - 1.2 to 1.8 ns (open)
   * - insertion, skew at ff
     - 1.259, 0.170 ns
     - 1.175, 0.168 ns
     - 3.5, 0.6 ns
   * - clock-pin slew at tt
     - 123.7 ps
     - 122.4 ps
     - 150 ps
   * - port skew, clk_core at ss
     - 0.230 ns
     - 0.208 ns
     - 0.5 ns
   * - sign-off setup, hold
     - +0.684, +0.140 ns
     - +0.617, +0.113 ns
     - 0

Clock report lines at ss_100C_1v60::

    ok    insertion, all clk_core sinks (ns)                  3.136   at most 3.5
    ok    skew, all clk_core sinks (ns)                       0.470   at most 0.6
    ok      plan: insertion (ns)                              3.136   at most 3.3
    ok      plan: skew (ns)                                   0.470   at most 0.5

The skew keeps only 0.03 ns against the plan's 0.5 ns. The earliest pins are
ch0 stream registers at 2.666 ns, 0.47 ns ahead of the ungated registers at
3.136 ns. The route-stage pad plan did not list them, so they read at least
0.07 ns later in the measurement before the pads than in the final layout:
the likely cause, the rerouting after the pads, was not examined further. The
calibration gate sits 0.028 ns under the 1.7 ns edge of the plan, where the
balance put it to meet its short tree.
