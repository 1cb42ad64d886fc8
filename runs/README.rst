Runs
====

One row for each run that decided something. Slack figures are at
ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) in mode ``func`` unless a row
says otherwise, from the flow's own timing with placement parasitics before
routing. Cells count every instance but fill, including the seven SRAMs. The
record beside each row gives the paths, the diagnosis and what followed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells / area
     - record
   * - r01
     - ``7465238`` plus the back half of the channel as it stood
     - synthesis, ``TAPS`` 8 and 4
     - estimate only
     -
     -
     -
     -
     - 49,824 / 38,704 cells
     - ``r01_taps_sizing.rst``
   * - r02
     - ``c1e987b`` (trial netlist of 49,901 cells)
     - placement, ``TAPS = 8``
     - 0.000 (worst +0.211)
     - 0.000
     - +0.081
     - not routed
     - not routed
     - 49,901 cells, die 3130 x 1565 um
     - ``r02_trial_placement.rst``
   * - r03
     - ``a8ad24b``
     - placement, ``TAPS = 4``
     - -0.067; shift +8.280
     - -0.106; shift 0.000
     - +0.095; shift +0.074
     - not routed
     - not routed
     - 38,531 cells (synthesis), 47,020 placed with taps and buffers, die 3052 x 1526 um
     - ``r03_placement_taps4.rst``
