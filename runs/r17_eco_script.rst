r17: ECO script on release 1.0's routed database
================================================

The ECO stage (``make eco``, ``flow/eco_place.tcl``, ``flow/eco_route.tcl``)
was brought up on the routed database of release 1.0 (rebuilt by ``make`` from
``c536313``'s scripts) and the patched RTL of ``eco/10_rtl_pattern.patch``,
synthesized as 1.0 was. Each stage takes about a minute on 8 threads.

Patch
-----

A structural comparison of the old and new netlists, with buffers and inverter
pairs taken out, differed at 6,147 of 8,750 register inputs: synthesis
restructures the whole netlist, so no cone can be matched by shape. The changed
registers are therefore named in ``eco/pattern_cones.txt`` from the RTL patch
(the two output registers, ``core_rdata[13:12]`` and the two channel gates),
and the equivalence check then proves that nothing else changed.
``scripts/eco_patch.py`` copies their fan-in cones and the new registers' cones
from the patched netlist, stopping at registers, ports and macros, and sweeps
the gates that drive nothing afterwards:

::

    68 endpoints changed, 857 gates and 38 registers added, 606 gates swept

Timing
------

The first placement of the copied cones, without buffers, read -15.649 ns at
global route (``core_rdata[12]``, a read multiplexer spread over the die, and
-5.127 ns into the ``u_gate_ch1`` enable). A repair on placement parasitics
with every start cell dont_touch, then a second one on the global routes,
brought it to +0.467 ns. The placement estimate had read +0.447 ns before
routing and the global route -0.602 ns on the 16-bit pattern incrementer, a
ripple carry of 13 levels, so the second round is kept.

Clock
-----

The first version hung the new flops on their reference leaves and gave each
stream group a copy of its leaf driver placed among the new flops. The clock
report at ss_100C_1v60 failed:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r14)
     - first ECO
     - ECO now
   * - insertion, all ``clk_core`` sinks
     - 3.136 ns
     - 3.434 ns
     - 3.158 ns
   * - skew, all ``clk_core`` sinks
     - 0.470 ns
     - 0.698 ns
     - 0.421 ns
   * - stream registers behind ``u_gate_ch0`` (latest)
     - 3.106 ns
     - 3.200 ns
     - 3.109 ns

The four ``u_regs`` flops had been placed at the mean of their logic, up to
the streams at the east edge, and stretched two ungated leaves by 0.2 ns. The
``u_ch1`` leaf copy was a ``clkinv_16`` placed 100 um away, which loaded the
net above it and slowed every stream leaf of that channel by 0.15 ns. Now a
joining flop sits among its leaf's sinks, and a leaf copy is a ``clkinv_4``
beside the original driver (``clkinv_8`` since r20). At ff_n40C_1v95 insertion is 1.185 ns and skew
0.157 ns; the gates stay outside the window as in 1.0 (pending row
``clock_report_gate_window_ff``).

Logic
-----

``signoff run signoff/madang_dfe_eco1.toml --only frozen,equiv,rtl`` on the
first layout: equiv passed (6 of 6, 157 s), rtl passed (7 of 7, 449 s, 626 of
22,610 points on random runs as in 1.0). frozen failed only on the expected
changes (606 removed gates, 96 new clock sinks and leaf copies), which the
``[frozen]`` table now lists. Figures: cells added 1,708, removed 606, resized
0, moved 0, nets rerouted 3,186.

The scan shift check passed on the ECO's netlist with the chain report of
``scripts/eco_chains.py`` (chains 0, 2 and 5 longer by 4, 17 and 17 flops).
