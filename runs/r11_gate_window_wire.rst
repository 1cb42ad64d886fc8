r11: gate-window trial, stages of mostly wire
=============================================

The third attempt at the gate window at ff_n40C_1v95 (R12). Wire delay scales
less between the corners than cell delay, so this trial built the path to the
ch0 gate from ``clkinv_16`` stages that each drive about 500 um of wire, placed
alternately 250 um above and below the gate, until the gate saw the clock at
1.55 ns or later at the slow corner (``GATE_WINDOW_TRIAL=wire`` in
``flow/clock_trunk.tcl``, committed in ``08d4f18``, on r09's placement and clock
scripts). The analysis a1 had put the best wire stage within the slew limit at
a ratio of 0.437 (met2, 700 um, clkinv_16), and found the RC product of every
layer only 0.46 to 0.52 times as large at rcmin as at rcmax, so wire alone
cannot reach the 0.667 that the window needs.

.. list-table::
   :header-rows: 1

   * - figure, ch0 gate
     - r07 (buffers)
     - r10 (cells)
     - r11 (wire)
     - window
   * - ss_100C_1v60
     - 1.245 ns
     - 1.656 ns
     - 1.667 ns
     - 1.2 to 1.8 ns
   * - ff_n40C_1v95
     - 0.455 ns
     - 0.662 ns
     - 0.645 ns
     - 1.2 to 1.8 ns
   * - ff/ss
     - 0.365
     - 0.400
     - 0.387
     - at least 0.667
   * - insertion at ss
     - 3.420 ns
     - 3.653 ns
     - 3.647 ns
     - 3.5 ns

Four stages over about 2 mm of wire reached the same ratio as the cells, since
the extracted wire's ratio (0.46 to 0.52) is barely better than a strong
inverter's and each stage still has its cell. The trial broke the insertion
limit at ss as r10 did and was not kept. With three attempts of different kind
missing, the fast-corner window stays open (``signoff/pending``): the kit
limits any clock path to a fast-to-slow ratio of about 0.45, so a gate at 1.7
ns at ss sees the clock at about 0.75 ns at ff.
