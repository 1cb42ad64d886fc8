r35: release 2.0, where the local gates stand in the clock tree
================================================================

After r34 (insertion 4.282 ns at ss), a series of layouts on commit
``9e3667e`` with the working tree's clock scripts, each in a build folder of
its own (``FLOW_WORK``), placement unchanged (density 0.65, no trial
repairs). Each changed only how the local gates hang below the regional
gates, through the variables of ``flow/clock_trunk.tcl``:
``LOCAL_GATE_FLOPS`` (largest copy), ``LOCAL_GATE_FEED`` (a tree of its own
from a buffer beside the regional gate, or the copies on the regional gate's
output among its registers) and ``LOCAL_GATE_TREES`` (a tree below each copy,
or none). The clock stage's balance log gives the registers' mean latency of
each branch before the balance (placement estimates, ss); the routed figure
is the latest clock sink that the clock report finds on the routed DEF before
the post-route pads, which raise earlier sinks only.

.. list-table::
   :header-rows: 1

   * - layout
     - local gates
     - before the balance (ns)
     - latest sink, routed (ns)
   * - r34
     - copies of at most 160, feed tree from a buffer, trees below
     - regional 2.8 to 3.0; local 3.5 to 4.0
     - 4.282 after pads (sign-off report)
   * - g48
     - at most 48, feed tree, its buffer removed after the tree, trees below
     - local 3.80 to 4.26
     - 4.541 after pads; ``u_gate_cal`` at 1.846 (missed)
   * - g24
     - as g48, at most 24
     - local 2.77 to 4.10
     - 5.582 (balance overshoot)
   * - nofeed
     - at most 48 on the regional gate's output, trees built in one call
     - regional 2.77 to 2.94; local 3.30 to 3.62
     - 4.551 (a pad ahead of a regional tree's top also delayed the copies
       in it; fixed in ``clock_balance.tcl``)
   * - nofeed, lifted
     - as nofeed, each copy moved up its regional tree by its lateness
     - local 3.73 to 3.89: the copies piled onto few upper nets; dropped
     - not routed
   * - nofeed, trees first
     - as nofeed, the copies' trees built ahead of the regional trees
     - the tree builder delayed the regional registers to the copies:
       ``ch0`` 3.875, ``ch1`` 3.99, local up to 4.07; dropped
     - not routed
   * - c12
     - at most 12, on the regional gate's output, no tree below
     - local 2.85 to 3.62
     - 4.060
   * - c16
     - at most 16, on the regional gate's output, no tree below
     - local 2.55 to 3.39
     - 3.690
   * - r10
     - c16, with a ``clkbuf_16`` tap allowed and the gate ceiling at 1.48 ns
     - ``ch0`` regional 3.51, local up to 3.66
     - 4.015

A local gate costs a gate delay and a second tree below the regional one,
and the regional tree of a channel spans about a millimetre: the registers
behind the stream copy of the gate, whose registers stand close together,
came 0.4 to 0.7 ns earlier than those behind the channel gate. The next step
(r36) gave each channel gate a copy of its own for half of its registers,
as the stream and SRAM copies already have.

What was fixed on the way: the balance's pad ahead of a regional tree's top
now stops short of the earliest local copy in that tree, and counts as
applied to the copies; the gate ceiling of the balance went from 1.62 to
1.48 ns of estimate, since extracted wires read the padded ``u_gate_cal`` at
1.826 ns for 1.62 (r34). The c16 layout was lost: a later ``make
clock-report`` in its folder rebuilt it from the clock stage with other
settings, so only its routed figure stands.
