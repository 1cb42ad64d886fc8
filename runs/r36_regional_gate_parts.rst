r36: release 2.0, a second copy of each channel gate
=====================================================

Local gates as in c16 of r35 (copies of at most 16 registers on their
regional gate's output, no tree below them), and each channel gate's
registers and local gates split by place in two, the first half staying
with the gate and the second going to a copy of the gate at its centroid
with a tap of its own (``REGIONAL_GATE_SPLIT = ch0 ch1``,
``REGIONAL_GATE_PARTS = 2``), as the stream and SRAM copies already stand.
Each layout in a folder of its own; ``signoff run ... --only power`` with a
copy of ``signoff/madang_dfe_v2.toml`` that names its DEF and GDS, and the
own clock report.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - insertion, skew at ss (own report)
     - ``power_mw``
   * - p2a
     - the split, with the place-and-route tool's spend-slack setting
     - 3.493, 0.421 ns (plan 3.3 missed)
     - 141.82
   * - p2b
     - the split, without that setting
     - 3.482 ns routed (before the post-route pads)
     - 141.49
   * - r13b
     - p2b again from committed scripts and a new synthesis
     - 3.482, 0.416 ns; ff 1.277, 0.156 ns; gates 1.423 to 1.605 ns
     - 141.49
   * - p2w, p2wb
     - the split weighted by the registers behind each local gate
     - 4.150 and 4.214 ns routed: the channel gates moved over 1 mm from
       their banks, so SRAM copies came in, and ``u_gate_ch1_sram`` sat at
       1.992 ns (missed)
     - not run

The split took the channel branches from 3.5 to 3.7 ns to 3.1 to 3.4 ns;
the latest sinks are now the calibration registers (3.260 to 3.482 ns), which
have no local gates and were padded to the channels' latest mean. r13b
reproduced p2b to the picosecond, from a clean rebuild of the copy of the
sources.

By cell group, r13b against r34:

.. list-table::
   :header-rows: 1

   * - group
     - r34, mW
     - r13b, mW
   * - flip-flops with scan
     - 15.47
     - 15.50
   * - clock tree
     - 9.55 (741 cells)
     - 10.80 (880 cells; 224 local gate copies 1.55 mW)
   * - buffers and inverters outside the tree
     - 9.60
     - 9.61
   * - other logic
     - 9.60
     - 10.04
   * - all
     - 139.76
     - 141.49

The insertion now holds, at 1.7 mW more than r34: the copies of the local
gates see every edge that their regional gate passes.
