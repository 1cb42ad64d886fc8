r02: trial placement on the planned floorplan
=============================================

The flow ran through global and detailed placement on a snapshot of the netlist
at ``TAPS = 8`` (49,901 cells, 8,651 flops), to try the floorplan, the grid, scan
replacement and stitching before the RTL was complete.

* Die 3130.00 x 1565.00 um, core 3109.60 x 1542.24 um, starting utilization
  45.07% (46.17% with taps).
* Macros at least 40.02 um from every core edge and 60.26 um apart; the central
  channel 583 um wide.
* Scan: 8,620 flops replaced, 31 synchroniser first stages left plain; six
  ``clk_core`` chains of 1,432 flops and one each on the other clocks.
* Worst setup slack +0.211 ns in ``func``; hold +0.081 ns at ff.

Shift read -11.88 ns: the shift constraints bounded the pin-driven reset paths
at 11.111 ns on top of their 20 ns input delay (see r03). The functional
constraints left the scan ports without delays once the chains were stitched,
and the flow stopped on the 18 unconstrained endpoints, as it is meant to. The
constraints then gave the scan ports a budget in ``func`` too.

The picture showed the logic gathered around the central channel, with the
west part of the middle band, planned for the converter receivers and
half-bands, nearly empty.
