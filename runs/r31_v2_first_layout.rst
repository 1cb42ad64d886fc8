r31: release 2.0, first layout
==============================

The first layout of release 2.0 (``make all``, RELEASE=2.0) from the patched
copy with 44 local gates, each left whole beside its regional gate and fed
from the gate's output, on the settings of release 1.x (density 0.50). The
working tree lay between commits ``a5284c0`` and ``cbdecf4``; it was not
committed as such. Then ``signoff run signoff/madang_dfe_v2.toml --only
power`` and the own clock report (``make clock-report``) on its DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (r28, r30)
     - r31
   * - ``power_mw`` at tt_025C_1v80
     - 151.77
     - 139.56 (-12.20)
   * - flip-flops; clock tree; other buffers; other logic (mW)
     - 22.72; 12.42; 11.59; 9.48
     - -7.91; -2.69; -1.32; -0.26 against 1.2
   * - ``clk_core`` insertion at ss (own report)
     - 3.160 ns
     - 3.644 ns, **missed** (at most 3.5)
   * - skew at ss; regional gates' clock pins at ss
     - 0.425; 1.355 to 1.674 ns
     - about 0.40; 1.336 to 1.666 ns

What it decided
---------------

- A local gate beside its regional gate adds its own level ahead of a whole
  leaf tree that runs to registers up to a millimetre away: the insertion
  missed by 0.14 ns. The design review's findings R2.0-1 to R2.0-3 followed,
  and commit ``9fc2cab`` split each local gate by place into copies near
  their registers, fed by a tree of their own.
- The power target missed by 1.56 mW. A trial placement of the same copy at
  a density of 0.65 (its own folder, not kept) took 8% off the half-perimeter
  wire length and global routing's wire from 3.62 to 3.51 m, with setup
  +0.243 ns at global route. The record of r30 showed about 7,200
  ``rebuffer`` cells in 1.2, which timing-driven placement keeps from its
  trial repairs: both became the layout changes of r33.

Only the figures above were kept; the run's folders were on a machine that
has since been replaced.
