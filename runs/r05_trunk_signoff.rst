r05: planned clock trunk, routed, whole sign-off
================================================

The layout of commit ``d16117e`` carries the planned ``clk_core`` trunk: a
hand-placed chain of clock buffers from the north-edge port down the central
channel, one tap to each regional gate and one ungated tap whose delay cell
stands in for a gate. The tree builder built only the leaf trees below the
gates and the ungated tap, and the SRAM clock pins got chains and leaf groups
of their own. Sign-off ran on a copy of that layout (``signoff run -j 10
--record``, ``build/signoff/full4``).

The first build of this trunk could not be read by the netlist reader::

    ERROR rtl  yosys exited with 1: final.v:172557: ERROR: Cannot add cell
    `\clock_macro_cal_30795_clk0_chain_0' because a signal with the same name
    was already created

The SRAM chains, their leaf groups and the trunk taps gave a cell and its
output net the same name. The nets now take a ``_net`` suffix. The insertion
then read 3.757 ns at ss_100C_1v60 against 3.218 ns before; r07 shows that the
earlier figure was the misreading, since extraction lost the wires of the
clashing nets.

Clock report (``scripts/clock_report.py``, extracted wires, one corner a session):

.. list-table::
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - ff_n40C_1v95
     - limit
   * - ``u_gate_ch0``, ``ch1``, ``cal`` clock pin
     - 1.311, 1.435, 1.442 ns
     - 0.486, 0.543, 0.539 ns
     - 1.2 to 1.8 ns
   * - insertion, all ``clk_core`` sinks
     - 3.757 ns
     - 1.394 ns
     - 3.5 ns
   * - skew over gated flops, ungated flops and SRAM clock pins
     - 0.498 ns
     - 0.213 ns
     - 0.6 ns
   * - ``clk_core`` flops behind the gates
     - 86.0%
     - 86.0%
     - 85%
   * - strobe to gated clock
     - 2 cycles
     - 2 cycles
     - 3 cycles
   * - ``clk_adc0``, ``clk_adc1`` insertion
     -
     - 0.298, 0.353 ns
     - 0.5 ns

::

    PASS  slack        48 of 48 items passed
    PASS  electrical   19 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    FAIL  clocks       fail slew/func/tt_025C_1v80: 241.21 ps (at most 150),
                       u_cal.u_cmac.iq_low[21]$_DFFE_PP_/CLK; 1552 of 7285 pins over
    FAIL  placement    fail legal: check_placement: region placement (24): hold15636, ...
    FAIL  drc          gds/wires: 3774 shapes of the database are missing from the GDS
                       (deck: 236 KLayout rules, 0 markers)
    SIGNOFF FAIL madang_dfe (not signed off): 22 passed; failed: placement, drc, lvs,
                 clocks; open: macros, grid, ir

Sign-off's figures: setup slack +0.699 ns, hold slack +0.036 ns, power
152.0 mW, wire length 2.905 m. They are in ``runs/signoff.csv`` (``--record``).

Sign-off items that stand pending (``signoff/pending``):

* grid, macros supply, ir and lvs opens: the SRAM supply rings that only the
  chip's met5 joins (see r04); ``scripts/check_supply.py`` passes on this
  layout with every piece fed.
* clocks slew: 241 ps at tt_025C_1v80 against 150 ps on 1,552 of 7,285 clock
  pins, traced and fixed in r07.

Two faults of this run were ours and are fixed in ``9c4329c``:

* ``placement`` failed on region placement (24 cells such as ``hold15636``):
  hold buffers added after placement landed in the placer's target regions.
  The final stage now drops the regions, and ``signoff run --only placement``
  on the rebuilt layout passed (``build/signoff/r06_check``).
* ``lvs`` found the GDS older than the database: the snapshot took the GDS of an
  earlier build, so the drc and lvs checks compared against the wrong file
  (the deck itself found no marker on it). The rebuilt GDS was checked again with ``--only lvs``.

Own checks on the routed netlist: the scan flush passed on all nine chains
(1,151 to 1,152 flops on the six ``clk_core`` chains, 129, 129 and 85 on the
others), the unknown-output check passed with every control output and
``scan_out`` known from reset on, and the routed netlist proved equal to the RTL
with ``scan_en`` at 0.
