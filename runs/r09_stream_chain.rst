r09: gates at 1.35 ns, stream registers on a chain
==================================================

The first rebuild of the clock plan of ``doc/floorplan.rst`` on the r08
placement. The gates were raised from 1.24 ns to a 1.35 ns target, so that
each sits at least 0.1 ns inside its window; the 298 output stream registers
of each channel, about 1 mm east of their gate, were taken off the gated net
onto a chain of their own; each gate drove one ``clkbuf_16`` for its tree; the
SRAM chains became clock inverters (0.4 ps/um against 0.6 for buffers).

At placement the leaf trees fell from 1.36 to 1.39 ns (7 levels) to 1.04 to
1.09 ns (4 levels) for the channels, because the far stream group no longer
set the depth of the tree. Routed and extracted, the run missed:

.. list-table::
   :header-rows: 1

   * - figure at ss_100C_1v60
     - r08
     - r09
     - plan
   * - gates ch0, ch1, cal
     - 1.245, 1.441, 1.280 ns
     - 1.407, 1.357, 1.434 ns
     - 1.3 to 1.7 ns
   * - insertion
     - 3.420 ns
     - 3.399 ns
     - 3.3 ns
   * - skew
     - 0.436 ns
     - 0.619 ns
     - 0.5 ns

Two causes, both in the stream chain and the route-stage pads. The chain's
leaves took 16 registers each in order of height, so a leaf spanned the whole
width of the stream group and drove 0.19 pF in 0.54 ns; the stream registers
came last, at 3.39 ns. The route-stage pads then brought the early registers
to 0.4 ns behind them with cells that add about 0.2 ns, and left a group of
``u_cal.mav_sum`` registers at 2.78 ns, which set the skew.

Not run: sign-off. The layout was only measured with the clock report at both
corners (commit ``08d4f18`` in its first form, uncommitted at the time; the
scripts that followed replaced it).
