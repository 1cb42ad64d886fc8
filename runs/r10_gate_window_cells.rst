r10: gate-window trial, clock inverters beside the gate
=======================================================

The second attempt at the 1.2 to 1.8 ns gate window at ff_n40C_1v95 (review
finding R12), differing in kind from r07's buffered trunk. The analysis a1
(``gate_window_analysis.rst``) found ``clkinv_16`` the cell of the kit with the
highest fast-to-slow delay ratio (0.421 at 0.05 ns input slew, no wire). This
trial built the path from the ch0 tap to the ch0 gate from pairs of
``clkinv_16`` beside the gate, until the gate saw the clock at 1.55 ns or later
at the slow corner, and measured it routed at both corners with the sign-off
extraction rules (rcmax at ss, rcmin at ff).

The trial is scripted: ``GATE_WINDOW_TRIAL=cells`` in ``flow/clock_trunk.tcl``
(section GATE WINDOW TRIALS, committed in ``08d4f18``), on r09's placement and
clock scripts, routed in a flow folder of its own with 4 threads.

.. list-table::
   :header-rows: 1

   * - figure, ch0 gate
     - r07 (buffers)
     - r10 (clkinv_16 pairs)
     - window
   * - ss_100C_1v60
     - 1.245 ns
     - 1.656 ns
     - 1.2 to 1.8 ns
   * - ff_n40C_1v95
     - 0.455 ns
     - 0.662 ns
     - 1.2 to 1.8 ns
   * - ff/ss
     - 0.365
     - 0.400
     - at least 0.667
   * - insertion at ss
     - 3.420 ns
     - 3.653 ns
     - 3.5 ns

Eight ``clkinv_16`` stages raised the fast-corner figure by 0.2 ns and cost
0.23 ns of insertion at the slow corner, which broke the 3.5 ns limit. The
ratio stays at 0.40, so 1.2 ns at ff would need 3.0 ns at ss. The attempt
misses, and the path was not kept.
