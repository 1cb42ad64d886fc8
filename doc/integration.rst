Integration notes
=================

These notes are for the chip team that places ``madang_dfe``. The ports and the
register map are in :doc:`interface`, and the outline, pins and grid in
:doc:`floorplan`.

Views
-----

``make handoff`` builds the views from the routed database:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``build/madang_dfe/handoff/madang_dfe.gds``
   * - abstract
     - ``build/madang_dfe/handoff/madang_dfe.lef``
   * - timing, one file for each mode and corner
     - ``build/madang_dfe/handoff/madang_dfe_{func,shift}_{ss_100C_1v60,ff_n40C_1v95}.lib``
   * - netlist, parasitics, constraints
     - ``madang_dfe.v``, ``madang_dfe_{rcmax,rcmin}.spef``, the SDC of each mode
   * - pin order
     - ``flow/madang_dfe.pins``
   * - clock report
     - ``build/madang_dfe/handoff/clock_report.txt``

Each timing view is written in a session with one corner loaded, from an SDC
without the lines that name the slow library's driving cells, so the fast view
carries fast clock-to-output figures.

Placement at the top
--------------------

* The block's supply pins are its met4 straps and the SRAMs' met4 supply bars.
  The chip's met5 straps must cross them, 1.6 um wide every 100 um or denser,
  and the top's grid joins them with met4 to met5 vias only. No signal of the
  block uses met5, so the top may route over it on met5 alone.
* The static drop of 54 mV per rail (3% of 1.8 V) is this block's own, counted
  from the met5 crossings. The chip's drop down to met5 adds to it and must be
  budgeted at the top.
* The pins follow ``flow/madang_dfe.pins`` edge by edge. The converter inputs
  sit on the west edge, the output streams on the east edge, ``clk_core`` on
  the north edge over the central channel, and the ancillary bus enters in the
  north and leaves in the south, in the order of its bits.

Timing at the edges
-------------------

The block needs no timing exception at its edges. Port budgets count from the
mean clock arrival at the port registers, except the converter inputs, which
count from the forwarded clock at the pin. The Liberty views carry the block's
own clock insertion, so the top balances its clocks against the latency that the
views give.

* ``anc_out`` follows ``anc_in`` by exactly two ``clk_core`` cycles. With the
  ancillary block's launch and the formatter's capture the bus takes three
  cycles port to port.
* Scan shift runs every clock at 40 ns with ``scan_en`` and ``test_mode`` at 1.
  ``scan_in[8:0]`` and ``scan_out[8:0]`` form nine chains: six on ``clk_core``
  and one each on ``clk_adc0``, ``clk_adc1`` and ``clk_reg``.

Resets and clocks
-----------------

* Every reset pin may be asserted at any time, and is released through the
  block's own synchroniser.
* A converter's FIFO restarts after ``rst_core_n`` or ``rst_adcN_n``, and its
  write side needs a few ``clk_adcN`` edges to clear its pointer. Keep the
  forwarded clock running through and after a converter reset, or the channel
  admits nothing until it runs again.
* ``radar_rx_window`` and ``radar_cal_pulse`` are synchronous to ``clk_core``
  with 5.0 ns of input delay.
