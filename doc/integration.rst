Integration notes
=================

``madang_dfe`` is one hard block of 3052.00 x 1526.00 um in sky130hd, routed on
met1 to met4, with seven SRAMs inside it and four clocks. These notes are for
the chip team that places it. The ports and the register map are in
:doc:`interface`, and the floorplan and its budgets in :doc:`floorplan`.

Unless a line says otherwise, the figures come from run r13: ``make signoff``,
then ``make handoff integration``, on a clean clone of commit ``68c73df``
(``runs/r13_closure_signoff.rst``). Figures that rest on the SRAMs' views are
marked as estimates, because those views are typical only (timing) or assumed
(12 mW each for the supply). The views of the earlier generator failed the
read-back (r08, ``runs/r08_handoff_views.rst``).

Views
-----

``make handoff`` writes the views from the final database into
``build/madang_dfe/handoff/``, and ``scripts/check_views.py`` then reads every
one back against the plan (``doc/interface.rst``, ``flow/madang_dfe.pins``,
``signoff/madang_dfe.limits.toml``). The target fails on a missing or
malformed view.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - read back
   * - layout, SRAMs merged
     - ``madang_dfe.gds``
     - top cell, outline, seven SRAM cells with content, a label for every
       port, no shape on met5
   * - abstract
     - ``madang_dfe.lef``
     - class, size, every port on its planned edge, half and layer and in the
       planned order, supply pins on met4 covering every SRAM supply bar,
       obstructions on met1 to met4 and none on met5
   * - timing, one file a mode and corner
     - ``madang_dfe_{func,shift}_{ss_100C_1v60,ff_n40C_1v95}.lib``
     - library and corner, every port with its direction, setup and hold arcs
       against the port's own clock, clock-to-output arcs, insertion on every
       clock pin
   * - netlist
     - ``madang_dfe.v``
     - the ports of the port table and the seven SRAMs
   * - parasitics
     - ``madang_dfe_rcmax.spef``, ``madang_dfe_rcmin.spef``
     - every port, more capacitance in the maximum extraction
   * - constraints
     - ``madang_dfe_func.sdc``, ``madang_dfe_shift.sdc``
     - the clock periods of each mode
   * - pin order
     - ``madang_dfe.pins``
     - every port once, in the planned order edge by edge, with the LEF's layer
       and position
   * - clock report
     - ``clock_report.txt``
     - insertion and skew at both corners, and the arrival that the port
       budgets count from

Each timing view is written in a session with one corner loaded, from a copy
of the mode's SDC without the drivers, which would otherwise be counted into
every arc (``flow/view_sdc.py``). The copy also leaves out the exceptions at
the reset pins, so that the views carry their recovery and removal arcs, and
the shift copy leaves ``scan_en`` and ``test_mode`` free, so that they get arcs
too. In the functional views those two are held at 0 and have no arcs.

The block draws nothing on met5, fill included: the flow's metal fill stops at
met4 (``d2fdec5``), and the views leave out any shape above met4 as a guard
(none in r13). Views written with met5 fill, as r08's were, obstruct met5 over
the whole block, and the chip's grid cannot then be built over it.

Outline and pins
----------------

The block's origin is its lower left corner. Signal pins sit on the die edge,
on met3 on the west and east edges and on met2 on the north and south edges.
``madang_dfe.pins`` lists each edge west to east (north, south) or south to
north (west, east) with the layer and the pin centre in um.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - from south or west
   * - west, met3
     - 30
     - channel 1 converter (``adc1_*``, ``clk_adc1``, ``rst_adc1_n``) in the
       lower half, channel 0 converter in the upper half
   * - north, met2
     - 210
     - register port, strobes, ``clk_reg``, then ``anc_in`` with ``clk_core``
       and ``rst_core_n`` over the central channel
   * - south, met2
     - 149
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` under the west
       SRAMs, then ``anc_out`` under the central channel
   * - east, met3
     - 68
     - channel 1 output stream in the lower half, channel 0 in the upper half

Supply and the chip's straps
----------------------------

The block's supply pins are VPWR and VGND on met4, 273 shapes each: the grid's
met4 straps and the SRAMs' met4 supply bars (28 bars, two a rail on each
SRAM). Inside the block each rail is in eight pieces, the grid and the seven
SRAM rings, which only the chip's met5 joins. The chip must place met5 straps
1.6 um wide every 100 um across the whole block, VPWR centred 25 um and VGND
75 um above the block's base, and join them to the block's pins by via4 alone.
The block must therefore sit on a multiple of 100 um from the strap pattern's
origin. Other patterns are possible, but every SRAM bar must be crossed by a
strap of its rail, and the drop below was computed for this one.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - feed points (via4 at full crossings)
     - 1,129 on VPWR and 1,152 on VGND, equal to ``signoff/madang_dfe.power.toml``
   * - feed points on each SRAM ring
     - 8 a rail, but 6 on VGND of ``u_ch0.u_equalizer.u_bank0`` and ``u_bank1``
   * - pieces fed
     - all eight on each rail
   * - static drop inside the block, fed at those points (estimate)
     - 7.905 mV on VGND and 6.931 mV on VPWR, both at an SRAM supply pin; 0.437
       and 0.508 mV at the worst standard cell
   * - limit for the block's own drop
     - 54 mV a rail (3% of 1.80 V)

The drop is the block's own, from the met5 crossings down, at tt_025C_1v80
with the cell power of r13's sign-off run (55.7 mW) and the assumed 12 mW in
each SRAM. The chip's drop to its met5 straps adds to it and must be budgeted
at the chip.

Clocks
------

Every clock pin drives the block's own tree directly, with no divider or mux
in the block. The latency is the block's insertion from the pin, rising edge
at zero input slew, from the timing views. Port budgets count from the arrival
at one register near the mean of each clock (the reference), which the clock
report gives early and late. In shift every clock pin takes the one test clock
at 40 ns.

.. list-table::
   :header-rows: 1

   * - pin
     - source, functional period
     - insertion at ss_100C_1v60 (ns)
     - insertion at ff_n40C_1v95 (ns)
     - reference, ss early / late (ns)
     - reference, ff early / late (ns)
   * - ``clk_core``
     - chip, 11.111 ns
     - 2.52 to 3.00
     - 0.94 to 1.12
     - 2.669 / 2.950
     - 0.994 / 1.099
   * - ``clk_adc0``
     - forwarded by converter 0, 12.5 ns
     - 0.71 to 0.75
     - 0.27 to 0.30
     - 0.701 / 0.775
     - 0.279 / 0.309
   * - ``clk_adc1``
     - forwarded by converter 1, 12.5 ns
     - 0.78 to 0.88
     - 0.30 to 0.34
     - 0.812 / 0.898
     - 0.310 / 0.343
   * - ``clk_reg``
     - host, 40 ns
     - 0.56 to 0.57
     - 0.22 to 0.22
     - 0.538 / 0.595
     - 0.210 / 0.232

The block's clock report, on the routed database with a ``clkbuf_8`` at each
clock pin, gives ``clk_core`` an insertion of 3.136 ns and a skew of 0.470 ns
over every register and SRAM clock pin at ss_100C_1v60, and 1.175 ns and
0.168 ns at ff_n40C_1v95. Six clock gates take ``clk_core``: the three regional
gates, a copy of each channel gate at its output stream registers and a copy
of the calibration gate at its SRAMs (:doc:`floorplan`). The chip's registers that talk to the block through
budgeted ports should be clocked at the reference arrival.

Resets
------

Each reset pin asserts its domain at once and is released through a two-flop
synchroniser on its own clock, so the domain leaves reset at the second rising
edge of that clock after the pin rises. Each clock must run for the release to
take effect. Any reset may be asserted at any time, in any order.

.. list-table::
   :header-rows: 1

   * - pin
     - domain
     - what it clears, and what it needs
   * - ``rst_core_n``
     - ``clk_core``
     - all ``clk_core`` logic. Both converter FIFOs stop and restart, the
       register port holds ``reg_ack`` low, and ``anc_out_valid`` is low for
       two cycles after the release.
   * - ``rst_adc0_n``, ``rst_adc1_n``
     - ``clk_adc0``, ``clk_adc1``
     - the channel's pin registers and FIFO write side, and the channel's set
       marks (``PHASE_LOST`` is set). A reset that comes before the converter's
       clock has taken its domain out of the previous reset changes nothing.
       The write side needs a few edges of its converter clock to clear its
       pointer, so that clock must keep running through and after the reset,
       or the channel admits nothing. A converter clock may stop only while
       its ``rst_adcN_n`` is asserted.
   * - ``rst_reg_n``
     - ``clk_reg``
     - the register front end, with ``reg_ack`` low. An access that the core
       had started completes once.

The timing views carry recovery and removal arcs from each reset pin against
its own clock, so the chip can time the release without an exception. The
integration check releases each reset within half its clock's period after the
reference arrival (a budget that the limits do not give and that we take from
the scan ports' functional budget). A chip that releases a reset
asynchronously relies on the synchroniser and must declare that path itself.
In shift, ``test_mode`` takes each reset straight from its pin to the
registers, with the 20 ns budget of every shift port.

Reset to outputs
----------------

A reset pin's fall reaches some outputs without a clock edge. The pin clears
its synchroniser at once, and the synchroniser clears the registers that drive
``out0_valid``, ``out1_valid``, ``anc_out_valid``, ``reg_ack``, ``reg_rdata``
and ``scan_out``. :doc:`interface` (Resets) gives the delay for each reset pin
and output group at both corners. Each output falls within one period of its
clock at ss_100C_1v60, so a chip register can take an output's value from
before the fall at the first edge of its clock after the fall and never at a
later one. Logic that samples these outputs during a reset must ignore that
edge.

In release 1.0 the same path took 9.987 ns (r15). The ECO's pattern count
registers of channel 0 share the reset branch of ``u_ch0.u_stream.out_valid``,
and the ECO's repair put two buffers on that branch and one between the
register and the port, which adds 1.394 ns in release 1.1 (r24).

We measure the delays with ``scripts/reset_delay.py`` on the release's own
sign-off run: its netlist (``layout/final.v``) and its SPEF at each corner, one
corner a timer session, with the committed functional constraints. Two things
differ from sign-off's timing:

* the timer's preset and clear arcs are on, since it leaves a flop's arc from
  reset to output out by default;
* the reset pins' ``set_max_delay`` and ``set_false_path -hold`` are removed in
  the session (``unset_path_exceptions``), so that every path from a pin's fall
  to an output is reported, early and late.

The figures keep the constraints' 5% derates. A simulation with the timer's SDF
therefore sees the outputs fall about 5% sooner than the maximum (10.843 ns for
``out0_valid`` at ss_100C_1v60, r24). The script fails when a SPEF or Liberty
file is missing, when the session fails or prints no figures, when a reset pin
reaches no output, when an output lacks its early or its late path, and when a
path runs through a driver without parasitics.

The timing views carry no arc from a reset pin to an output. With the clear
arcs on, the timer writes such an arc as a combinational one, and the chip's
timer would then time it between the reset's input budget and the output's
budget on ``clk_core`` as if it were synchronous. We leave the views as they
are and give the figures in the interface. ``make integration`` reads the
script's report and compares it, corner by corner, with the interface's table.
It prints every figure and fails when one differs from the table by more than
0.05 ns, when a reset reaches an output that the table does not list, or when a
listed one is not reached, so a change to a reset tree shows until the table
is updated.

Scan
----

Shift holds ``scan_en`` and ``test_mode`` at 1 and runs every clock at 40 ns
(25 MHz). There are nine chains, each on one clock. A chain shifts in on
``scan_in[N]`` and out on ``scan_out[N]``. In functional use ``scan_in`` is
ignored and ``scan_out`` follows the last register of its chain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops (r13)
   * - 0 to 5
     - ``clk_core``
     - 1,152 each, 1,151 on chain 5
   * - 6
     - ``clk_adc0``
     - 129
   * - 7
     - ``clk_adc1``
     - 129
   * - 8
     - ``clk_reg``
     - 85

A full load takes 1,152 shifts, 46.1 us at 25 MHz. In shift all four clock
pins must take one test clock. ``scan_en`` and ``test_mode`` must be held
stable and are timed against ``clk_core``, whose registers see the clock last.
In functional use they must be tied to 0.

Port budgets
------------

The integration check times a top that holds only the block, each port
brought to a top port, from the block's Liberty, with one corner a session.
Its SDC has clocks, the port delays of ``signoff/madang_dfe.limits.toml``
(``[[timing.port]]``) and ``constraints/madang_dfe.sdc``, drivers and loads,
and nothing else: no exception, case analysis or derate. Inputs are driven by
``sky130_fd_sc_hd__buf_4``, clocks by ``sky130_fd_sc_hd__clkbuf_8``, and
outputs drive 20 fF. Every port with arcs is constrained (in functional use
``scan_en`` and ``test_mode`` have none), and no check fails at either corner
of either mode. The table gives the worst slack at the top in functional use.

.. list-table::
   :header-rows: 1

   * - ports
     - budget (ns)
     - setup, ss
     - hold, ss
     - setup, ff
     - hold, ff
   * - ``adc0_*``, ``adc1_*`` in
     - input 6.2 max, 1.0 min, at the pin
     - +5.530
     - +0.591
     - +5.855
     - +0.792
   * - ``radar_*`` in
     - input 5.0
     - +3.592
     - +0.765
     - +5.107
     - +0.234
   * - ``anc_in_*`` in
     - input 6.1
     - +2.602
     - +0.539
     - +4.035
     - +0.179
   * - ``anc_out_*`` out
     - output 6.1
     - +3.094
     - +0.936
     - +4.147
     - +0.269
   * - ``outN_ready`` in
     - input 4.4
     - +1.679
     - +0.660
     - +5.003
     - +0.149
   * - ``outN_data``, ``outN_valid`` out
     - output 4.4
     - +4.626
     - +0.835
     - +5.786
     - +0.223
   * - ``reg_*`` in
     - input 20
     - +15.218
     - +0.568
     - +18.348
     - +0.130
   * - ``reg_ack``, ``reg_rdata`` out
     - output 20
     - +17.723
     - +1.232
     - +19.017
     - +0.374
   * - ``scan_in`` in
     - half the chain's period
     - +1.915
     - +0.596
     - +4.140
     - +0.166
   * - ``scan_out`` out
     - half the chain's period
     - +1.464
     - +1.609
     - +3.981
     - +0.488
   * - ``rst_*_n`` in
     - half the clock's period (ours)
     - +2.514
     - +0.771
     - +4.403
     - +0.287

In shift, with 20 ns each way, the worst setup slack is +9.990 ns
(``test_mode`` at ss_100C_1v60) and the worst hold slack +0.130 ns (``reg_wdata``
at ff_n40C_1v95).

No timed path runs from a port to an SRAM pin or from an SRAM pin to a port
(a flat timing session of r08's database, outside the checks), so the port
figures rest on the cells' views, not on the SRAMs'.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional ECO, the test pattern on each
output stream, made on 1.0's routed database by ``make eco``. The outline,
ports, pins and pin order, the cells of 1.0 and their places, and the clock
tree are unchanged but for the cells listed in ``signoff/madang_dfe_eco1.frozen.toml``,
which the sign-off command's frozen check holds against 1.0's DEF.

Register change
~~~~~~~~~~~~~~~

``CONTROL`` (0x02) gains ``PATTERN_CH0`` (bit 12) and ``PATTERN_CH1`` (bit
13), both 0 after the core reset. Firmware written for 1.0 must write these
bits 0; the rest of the register map is unchanged.

Bringing up the link
~~~~~~~~~~~~~~~~~~~~

With ``PATTERN_CHN`` set, every sample of stream ``N`` carries ``I = P`` and
``Q = ~P``, where ``P`` counts the samples sent from 0, wrapping at 65535. The
quantizer's side can therefore check each sample on its own (``Q`` is the
complement of ``I``) and the sequence (``I`` advances by one per transfer), so
a bit error, a slipped or repeated transfer and a lane swap all show. The
samples come at the equalizer's rate, which needs admitted runs, so the
converters and the strobes must be running. The exact switching rules, across
back-pressure and resets, are in :doc:`interface` (Test pattern).

Changed figures
~~~~~~~~~~~~~~~

The figures of release 1.1 come from run r21 (``runs/r21_release.rst``), on a
clean clone of commit ``31e5574``. Those that changed from release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - top setup and hold, func (ss, ff)
     - +1.464, +0.130 ns
     - +1.428, +0.129 ns
   * - ``out0_ready``, ``out1_ready`` setup at the top (func, ss)
     - +2.331, +1.679 ns
     - +2.164, +2.813 ns
   * - ``clk_core`` insertion and skew at ss
     - 3.136, 0.470 ns
     - 3.157, 0.421 ns
   * - ``clk_core`` insertion and skew at ff
     - 1.175, 0.168 ns
     - 1.186, 0.158 ns
   * - power at tt_025C_1v80 (estimate)
     - 151.2 mW
     - 151.8 mW

The pins, the abstract's outline and obstructions, the supply pins and the IR
figures (7.905 mV VGND, 6.931 mV VPWR) are unchanged. The views of 1.1 are in
``build/madang_dfe_eco1/handoff/``.

Spare cells
~~~~~~~~~~~

28 groups of spare cells wait for metal-only fixes, each a ``conb_1`` tie and
two ``nand2_2``, two ``nor2_2``, two ``inv_2``, a ``mux2_2``, two ``buf_4``, a
``dfrtp_1`` and a ``dlclkp_1``, with inputs tied low and outputs open
(:doc:`floorplan`, Spare cells). Their cells are named ``spare_G_KIND_M`` and
lie within about 15 um of the group's centre:

.. list-table::
   :header-rows: 1

   * - group
     - x (um)
     - y (um)
   * - ``spare_0``
     - 1301.4
     - 910.1
   * - ``spare_1``
     - 1304.9
     - 1102.9
   * - ``spare_2``
     - 1501.8
     - 905.9
   * - ``spare_3``
     - 1310.1
     - 717.2
   * - ``spare_4``
     - 1486.8
     - 704.8
   * - ``spare_5``
     - 1687.6
     - 897.6
   * - ``spare_6``
     - 1701.9
     - 500.4
   * - ``spare_7``
     - 1711.9
     - 700.8
   * - ``spare_8``
     - 1500.9
     - 1097.7
   * - ``spare_9``
     - 1662.8
     - 1101.1
   * - ``spare_10``
     - 1137.5
     - 907.4
   * - ``spare_11``
     - 1901.3
     - 880.6
   * - ``spare_12``
     - 1893.9
     - 695.2
   * - ``spare_13``
     - 2141.8
     - 908.2
   * - ``spare_14``
     - 2302.6
     - 530.4
   * - ``spare_15``
     - 1879.8
     - 542.7
   * - ``spare_16``
     - 1503.8
     - 1295.1
   * - ``spare_17``
     - 1655.5
     - 1295.5
   * - ``spare_18``
     - 1679.4
     - 305.3
   * - ``spare_19``
     - 1670.9
     - 116.8
   * - ``spare_20``
     - 1545.2
     - 302.2
   * - ``spare_21``
     - 1507.7
     - 513.0
   * - ``spare_22``
     - 2926.4
     - 900.4
   * - ``spare_23``
     - 2928.5
     - 692.6
   * - ``spare_24``
     - 2451.4
     - 676.5
   * - ``spare_25``
     - 2299.2
     - 691.7
   * - ``spare_26``
     - 2277.6
     - 900.5
   * - ``spare_27``
     - 2317.6
     - 900.5

Release 1.2
-----------

Release 1.2 is release 1.1 changed in metal and via layers alone, by
``make eco2`` on 1.1's finished database: it adds the read-only ``REVISION``
register at 0x05 (:doc:`interface`, Revision code). No cell is added, removed,
moved or resized, and the filler cells and the metal fill stay. Spare cells of
1.1 carry the new logic, and only the nets whose pins change are routed again.
The sign-off command's frozen check holds 1.1's cells and places, fill cells
included, the ports, pins and pin order, the outline, the clock tree, and the
via4 and met5 layers against 1.1's DEF.

Figures that moved
~~~~~~~~~~~~~~~~~~

The figures of release 1.2 come from the release run r28
(``runs/r28_release.rst``). Those that moved from release 1.1 (r21):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - block setup at ss (sign-off, func)
     - +0.616 ns
     - +0.493 ns, at ``core_rdata[0]``
   * - top setup and hold, func (ss, ff)
     - +1.428, +0.129 ns
     - +1.427, +0.129 ns
   * - ``clk_core`` insertion and skew at ss
     - 3.157, 0.421 ns
     - 3.160, 0.425 ns
   * - ``clk_core`` insertion and skew at ff
     - 1.186, 0.158 ns
     - 1.187, 0.159 ns
   * - ``rst_core_n`` to ``out0_valid`` at ss, at ff
     - 11.381, 3.464 to 3.834 ns
     - 11.388, 3.466 to 3.835 ns

The clock tree's cells, places and sinks are those of 1.1. The router moved a
jog of 3 um of one leaf net beside spare group 2, which the extraction sees.
The pins, the abstract, the port budgets and the IR figures are unchanged. The
views of 1.2 are in ``build/madang_dfe_eco2/handoff/``.

Revision code
~~~~~~~~~~~~~

Every bit of the code enters the read path through one input of a spare gate,
wired to the low (``LO``) or high (``HI``) output of the ``conb_1`` tie of the
gate's own group. A later metal-only release sets a bit by moving that input
to the other output of the same tie. A NOR pair holds its bit inverted. The
table is release 1.2's, from ``reports/eco2_spares.rpt`` of ``make eco2``.

.. list-table::
   :header-rows: 1

   * - bit
     - cell and pin
     - form
     - tie for 0
     - tie for 1
     - 0x12
   * - 0
     - ``spare_2_mux2_6/A0``
     - multiplexer on the data pin
     - ``LO``
     - ``HI``
     - 0
   * - 1
     - ``spare_0_mux2_6/A0``
     - multiplexer on the data pin
     - ``LO``
     - ``HI``
     - 1
   * - 2
     - ``spare_10_mux2_6/A0``
     - multiplexer on the scan data pin
     - ``LO``
     - ``HI``
     - 0
   * - 3
     - ``spare_5_mux2_6/A0``
     - multiplexer on the scan data pin
     - ``LO``
     - ``HI``
     - 0
   * - 4
     - ``spare_4_mux2_6/A0``
     - multiplexer on the scan data pin
     - ``LO``
     - ``HI``
     - 1
   * - 5
     - ``spare_2_nand2_0/B``
     - NAND pair on the data pin
     - ``LO``
     - ``HI``
     - 0
   * - 6
     - ``spare_2_nor2_2/B``
     - NOR pair on the data pin
     - ``HI``
     - ``LO``
     - 0
   * - 7
     - ``spare_0_nand2_0/B``
     - NAND pair on the data pin
     - ``LO``
     - ``HI``
     - 0

Bits 2 to 4 use their register's scan multiplexer, whose enable is now
``scan_en`` or the read of 0x05 (gates ``spare_4_nor2_2`` and
``spare_4_inv_4``), because an ``o21ai_0`` drives each of their data pins and
cannot drive a wire to the nearest spare. The match of the read itself takes
groups 1 and 8. The map of gates to spares is ``eco/1.2/revision.map``.

Later metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~~

A later release of this kind starts from 1.2's finished database. It may take
spare cells off their tie, wire their outputs and reroute the nets whose pins
change, on li1 (vias onto pins), mcon and met1 to met4. It adds, removes,
moves and resizes no cell, keeps the filler cells and the fill, and mends an
antenna fault by a jump to another layer, never by a diode. A path that the
change slows is mended by the choice of spare, or by a spare buffer already
placed. Release 1.2 used 31 spare cells in seven groups. The spares left:

.. list-table::
   :header-rows: 1

   * - group
     - logic spares left
   * - ``spare_0``
     - two ``nor2_2``, one ``inv_2``, two ``buf_4``
   * - ``spare_1``, ``spare_2``
     - two ``buf_4``
   * - ``spare_4``
     - two ``nand2_2``, one ``nor2_2``, one ``inv_2``, two ``buf_4``
   * - ``spare_5``, ``spare_10``
     - all but the ``mux2_2``
   * - ``spare_8``
     - one ``inv_2``
   * - the other 21 groups
     - all eleven

Every group keeps its ``dfrtp_1`` and ``dlclkp_1``. The places of the groups
are in the table of release 1.1 above.

Release 2.0
-----------

Release 2.0 is a new layout of the same function, built from a copy of the
sources with the patches of 1.1, 1.2 and ``eco/2.0/``: 30 local clock gates
below the regional gates (:doc:`specification`, Local gates), and
``REVISION`` at 0x20 (:doc:`interface`, Revision code). It drops into the
chip's top in place of 1.2.

What changed for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing at the pins. The outline (3052.00 x 1526.00 um), the macros' places,
the ports, the pins and the pin order are those of 1.x: sign-off's frozen
check holds ``ports``, ``pins``, ``pin_order`` and ``outline`` against
release 1.0's routed DEF (``signoff/madang_dfe_v2.toml``). The port budgets,
the supply pins and the met5 crossings at which the chip feeds the grid are
as before (``signoff/madang_dfe.power.toml``, which 2.0's floorplan writes
again byte for byte). The register map changes only in the
code that ``REVISION`` reads. The views of 2.0 are in
``build/madang_dfe_v2/handoff/`` after ``make handoff``.

Figures that moved
~~~~~~~~~~~~~~~~~~

The figures of release 2.0 come from the release run r38
(``runs/r38_release.rst``) and ``make handoff integration`` on its layout.
Those that moved from release 1.2 (r28):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 2.0
   * - block setup at ss, hold at ff (sign-off)
     - +0.493, +0.143 ns
     - +0.802, +0.121 ns
   * - top setup and hold, func (ss, ff)
     - +1.427, +0.129 ns
     - +1.642, +0.133 ns
   * - top setup, shift (ss)
     - +8.904 ns
     - +8.800 ns
   * - ``out0_ready`` and ``out1_ready`` setup at ss
     - +2.164, +2.813 ns
     - +3.082, +3.042 ns
   * - ``clk_core`` insertion and skew at ss
     - 3.160, 0.425 ns
     - 3.483, 0.477 ns
   * - ``clk_core`` insertion and skew at ff
     - 1.187, 0.159 ns
     - 1.278, 0.171 ns
   * - ``rst_core_n`` to ``out0_valid``, ``out1_valid``, ``anc_out_valid``
       at ss
     - 11.388, 9.960 (1.1), 7.945 (1.1) ns
     - 6.267, 6.547, 5.914 ns
   * - power at tt_025C_1v80 on the workload
     - 151.77 mW
     - 141.54 mW

The clock at the block's registers comes 0.3 ns later at ss than in 1.2, and
the port budgets follow the tree, so the top's timing at the pins moved by
the amounts above; every path passes at both corners of both modes. The
output flops that a reset clears now take their reset from a branch of their
own (``flow/reset_branch.tcl``), so each output falls within a period of its
clock at ss (:doc:`interface`, Resets, now gives 2.0's delays).

Power
~~~~~

Sign-off's ``power_mw`` at tt_025C_1v80 on the workload (the bench's
``test=workload``, 129.0 us), by cell group, summed from sign-off's
``power/instances.tsv`` by ``scripts/power_record.py``: release 1.2 from r28
(record r30), release 2.0 from the release run r38.

.. list-table::
   :header-rows: 1

   * - group
     - 1.2, mW
     - 2.0, mW
     - change
   * - flip-flops with scan
     - 22.72
     - 15.49
     - -7.23
   * - other flip-flops and latches
     - 0.10
     - 0.10
     - 0
   * - clock tree
     - 12.42
     - 10.94
     - -1.48
   * - buffers and inverters outside the tree
     - 11.59
     - 9.77
     - -1.82
   * - other logic
     - 9.48
     - 9.84
     - +0.36
   * - SRAM macros (12 mW each assumed, and the banks' Liberty power)
     - 95.45
     - 95.44
     - 0
   * - all
     - 151.77
     - 141.58
     - -10.19

The goal of 138.0 mW is missed (``signoff/pending``). The flops that still
see every edge are the equalizers' multiply-accumulate units, which load every
cycle, and the register port, the ancillary bus and the receivers' read sides
on the ungated trunk. For the chip's supply plan the block draws 10.2 mW less
than 1.2.

Revision code
~~~~~~~~~~~~~

Each bit of the code is a ``conb_1`` tie cell of its own inside a wrapper
that synthesis and repair keep (``u_regs.u_revision_bitN.u_cell``), with one
of its two outputs wired to the read path and the other left on a net of its
own. A later metal-only release sets a bit by moving that input to the
tie's other output. From the release layout (r38):

.. list-table::
   :header-rows: 1

   * - bit
     - tie cell
     - place (um)
     - output used
     - gate input it drives
     - 0x20
   * - 0
     - ``u_regs.u_revision_bit0.u_cell``
     - 1462.80, 971.04
     - ``LO``
     - ``_34150_/A2``
     - 0
   * - 1
     - ``u_regs.u_revision_bit1.u_cell``
     - 1467.86, 976.48
     - ``LO``
     - ``_34206_/A2``
     - 0
   * - 2
     - ``u_regs.u_revision_bit2.u_cell``
     - 1416.34, 957.44
     - ``LO``
     - ``_34293_/B2``
     - 0
   * - 3
     - ``u_regs.u_revision_bit3.u_cell``
     - 1466.48, 960.16
     - ``LO``
     - ``_34330_/B1``
     - 0
   * - 4
     - ``u_regs.u_revision_bit4.u_cell``
     - 1460.50, 960.16
     - ``LO``
     - ``_34367_/A2``
     - 0
   * - 5
     - ``u_regs.u_revision_bit5.u_cell``
     - 1442.56, 976.48
     - ``HI``
     - ``_34422_/A2``
     - 1
   * - 6
     - ``u_regs.u_revision_bit6.u_cell``
     - 1424.16, 960.16
     - ``LO``
     - ``_34478_/B2``
     - 0
   * - 7
     - ``u_regs.u_revision_bit7.u_cell``
     - 1470.16, 965.60
     - ``LO``
     - ``_34514_/A2``
     - 0

Spare cells
~~~~~~~~~~~

25 groups of spare cells wait for metal-only fixes, each as in 1.1: a
``conb_1`` tie, two ``nand2_2``, two ``nor2_2``, two ``inv_2``, a
``mux2_2``, two ``buf_4``, a ``dfrtp_1`` and a ``dlclkp_1``, with inputs tied
low and outputs open, named ``spare_G_KIND_M``. The flow places one group for
each 1,500 logic cells of a 200 um bin and one more for each 300 cells of the
register port there (``flow/spares.tcl``), so five groups stand within 200 um
of the register port's centroid and seven within 300 um, where 1.1 had two and
four. From ``reports/3_spares.rpt`` of the release run:

.. list-table::
   :header-rows: 1

   * - group
     - x (um)
     - y (um)
   * - ``spare_0``
     - 1462.4
     - 902.0
   * - ``spare_1``
     - 1502.4
     - 902.0
   * - ``spare_2``
     - 1542.4
     - 902.0
   * - ``spare_3``
     - 1647.0
     - 889.9
   * - ``spare_4``
     - 1319.7
     - 907.5
   * - ``spare_5``
     - 1335.0
     - 1052.8
   * - ``spare_6``
     - 1494.9
     - 1096.9
   * - ``spare_7``
     - 1701.6
     - 1130.8
   * - ``spare_8``
     - 1740.0
     - 498.2
   * - ``spare_9``
     - 1479.3
     - 692.9
   * - ``spare_10``
     - 1519.3
     - 692.9
   * - ``spare_11``
     - 1713.7
     - 1272.2
   * - ``spare_12``
     - 1689.7
     - 705.6
   * - ``spare_13``
     - 1338.0
     - 718.1
   * - ``spare_14``
     - 1496.2
     - 540.7
   * - ``spare_15``
     - 2916.1
     - 911.8
   * - ``spare_16``
     - 1869.5
     - 490.9
   * - ``spare_17``
     - 1871.5
     - 343.4
   * - ``spare_18``
     - 2444.8
     - 920.4
   * - ``spare_19``
     - 2284.9
     - 914.1
   * - ``spare_20``
     - 2324.9
     - 914.1
   * - ``spare_21``
     - 2309.8
     - 1024.5
   * - ``spare_22``
     - 2446.7
     - 537.9
   * - ``spare_23``
     - 2311.2
     - 652.8
   * - ``spare_24``
     - 2311.1
     - 530.4

Open items
----------

* The timing views carry no on-chip variation: a port's early and late arcs
  differ by under 5 ps. On eight ports of r08 the top read up to 0.10 ns more
  setup slack than the block's own flat timing at ss_100C_1v60, and between
  0.08 ns less and 0.26 ns more hold slack (``runs/r08_handoff_views.rst``).
  The chip should derate the block's arcs as it derates its own cells.
* The SRAMs have a typical timing view only, and their supply load is the
  assumed 12 mW each, so the IR figures are estimates. No port arc runs
  through an SRAM, but the block's internal timing does, and it was signed off
  on the typical view with a 10% derate.
* The gate window at ff_n40C_1v95 stays open (0.517 to 0.617 ns in 2.0,
  0.503 to 0.625 ns in 1.x, against 1.2 to 1.8 ns, :doc:`floorplan`). It is
  the block's own and changes nothing at the pins.
* Release 2.0 misses its power goal: 141.54 mW against 138.0 mW at
  tt_025C_1v80 on the workload. For the chip's supply plan it draws 10.2 mW
  less than 1.2.
* Release 2.0's ``clk_core`` insertion keeps 17 ps against its 3.5 ns limit at
  ss (3.483 ns); the port budgets follow the tree, and the top's timing above
  is taken with it.
* The SDC views source the sign-off helper for their port budgets
  (``/opt/signoff/sdc.tcl``), which the chip must have or replace.
* The reset budget is ours, not the specification's (see Resets).
* The check joins the chip's straps to the block and times the block's edges.
  It does not route the chip's signals to the pins, and it does not check the
  chip's own drop.

Release 2.1
-----------

Release 2.1 is a new layout of release 2.0's netlist with its clock tree
rebuilt for margin (:doc:`floorplan`, Release 2.1) and ``REVISION`` at 0x21,
built from a copy of the sources with the patches of 1.1, 1.2, 2.0 and
``eco/2.1/``. It drops into the chip's top in place of 2.0.

What changed for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing at the pins. The outline, the macros' places, the ports, the pins and
the pin order are those of 1.x, which sign-off's frozen check holds against
release 1.0's routed DEF (``signoff/madang_dfe_v2_1.toml``), and the supply
pins and the met5 crossings that feed the grid are as before. The register
map changes only in the code that ``REVISION`` reads. The views of 2.1 are in
``build/madang_dfe_v2_1/handoff/`` after ``make handoff``.

Clock latency
~~~~~~~~~~~~~

The top balances its own ``clk_core`` registers against the block's. The
block's clock pins see ``clk_core`` this long after its port (own clock
report on the sign-off extraction, release run r44):

.. list-table::
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - ff_n40C_1v95
   * - every flop and SRAM clock pin, 2.1
     - 2.669 to 3.055 ns
     - 0.976 to 1.159 ns
   * - the same, 2.0
     - 3.007 to 3.483 ns
     - 1.107 to 1.278 ns
   * - mean of the registers, which the port budgets count from, 2.1
     - 2.943 ns
     - 1.084 ns
   * - the same, 2.0
     - 3.190 ns
     - 1.164 ns

The clock therefore reaches the block's registers 0.25 ns earlier on
average than in 2.0 at ss, and 0.08 ns earlier at ff. The port budgets follow
the tree (:doc:`interface`), so a top that balanced its registers to 2.0's
latency sees the block's input and output paths shift by that much; the
integration check below times 2.1's views at the top.

Figures that moved
~~~~~~~~~~~~~~~~~~

From the release run r44 (``runs/r44_release.rst``) and ``make handoff
integration`` on its layout:

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - block setup at ss, hold at ff (sign-off)
     - +0.802, +0.121 ns
     - +0.260, +0.149 ns
   * - top setup and hold, func (ss, ff)
     - +1.642, +0.133 ns
     - +1.564, +0.152 ns
   * - top setup, shift (ss)
     - +8.800 ns
     - +4.571 ns (``scan_en``)
   * - ``out0_ready`` and ``out1_ready`` setup at ss
     - +3.082, +3.042 ns
     - +2.977, +3.125 ns
   * - ``clk_core`` insertion and skew at ss
     - 3.483, 0.477 ns
     - 3.055, 0.386 ns
   * - ``clk_core`` insertion and skew at ff
     - 1.278, 0.171 ns
     - 1.159, 0.183 ns
   * - ``rst_core_n`` to ``out0_valid``, ``out1_valid``, ``anc_out_valid``
       at ss
     - 6.267, 6.547, 5.914 ns
     - 5.779, 5.905, 4.914 ns
   * - power at tt_025C_1v80 on the workload
     - 141.54 mW
     - 140.70 mW

Every path passes at both corners of both modes, and 13 views were written
and read back. The worst shift path at the top is now ``scan_en`` into the
block's ``clk_core`` flops: the view's setup from ``scan_en`` grew from 7.48
to 11.83 ns, so its slack fell from +8.800 to +4.571 ns of the 40 ns shift
period. :doc:`interface` (Resets) now gives 2.1's reset delays.

Revision code
~~~~~~~~~~~~~

The eight tie cells are those of 2.0, placed again by the new layout, and
bit 0 now takes its cell's ``HI`` output. From the release layout (r44):

.. list-table::
   :header-rows: 1

   * - bit
     - tie cell
     - place (um)
     - output used
     - gate input it drives
     - 0x21
   * - 0
     - ``u_regs.u_revision_bit0.u_cell``
     - 1454.06, 818.72
     - ``HI``
     - ``_34036_/A1_N``
     - 1
   * - 1
     - ``u_regs.u_revision_bit1.u_cell``
     - 1457.28, 821.44
     - ``LO``
     - ``_34097_/B2``
     - 0
   * - 2
     - ``u_regs.u_revision_bit2.u_cell``
     - 1405.76, 856.80
     - ``LO``
     - ``_34165_/B2``
     - 0
   * - 3
     - ``u_regs.u_revision_bit3.u_cell``
     - 1439.34, 824.16
     - ``LO``
     - ``_34238_/A2``
     - 0
   * - 4
     - ``u_regs.u_revision_bit4.u_cell``
     - 1454.98, 824.16
     - ``LO``
     - ``_34266_/A2``
     - 0
   * - 5
     - ``u_regs.u_revision_bit5.u_cell``
     - 1455.90, 810.56
     - ``HI``
     - ``_34323_/A2``
     - 1
   * - 6
     - ``u_regs.u_revision_bit6.u_cell``
     - 1409.44, 856.80
     - ``LO``
     - ``_34371_/B2``
     - 0
   * - 7
     - ``u_regs.u_revision_bit7.u_cell``
     - 1455.90, 813.28
     - ``LO``
     - ``_34417_/B2``
     - 0

The gate names are synthesis's and change with each new layout, so a later
metal-only release must take them from its base layout's netlist.

Release 2.2
-----------

Release 2.2 is a new layout of release 2.1's sources with two RTL repairs and
``REVISION`` at 0x22, built from a copy of the sources with the patches of
1.1, 1.2, 2.0, 2.1 and ``eco/2.2/``, with 2.1's tree settings
(:doc:`floorplan`, Release 2.2). It drops into the chip's top in place of
2.1.

What changed for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline, the macros' places, the ports, the pins and the pin order are
those of 1.x (sign-off's frozen check against release 1.0's routed DEF), and
so are the supply pins and the met5 crossings. The register map changes only
in the code that ``REVISION`` reads. Two behaviours change at the pins:

* ``rst_core_n`` now clears ``reg_ack`` and ``reg_rdata`` at once, so both
  have an asynchronous path from that pin (:doc:`interface`, Resets), and the
  end of chain 8 (``scan_out[8]``) with them. They stay low until the front
  end has seen the reset end. Logic that samples them on ``clk_reg`` during a
  core reset must ignore the first edge after the fall, as for the other
  outputs.
* A read whose ``reg_ack`` the block raised less than one ``clk_reg`` period
  before a core reset, before the host's edge took it, is now cut: the
  acknowledge falls at the reset and rises again after it with 0. In 2.1 the
  host could take an acknowledge that rose during the reset.
* An abort of the LMS in the done cycle of a bank access no longer repeats the
  access, and a write-back word that the abort lets through into the active
  set sets ``LMS_COLLISION``.

``test_mode`` now also reaches the register front end, where it takes the
core reset pin in place of the front end's copy of it.

Clock latency
~~~~~~~~~~~~~

From the own clock report and the bench's timing facts on the sign-off
extraction of the release run r47:

.. list-table::
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - ff_n40C_1v95
   * - every flop and SRAM clock pin, 2.2
     - 2.632 to 3.006 ns
     - 0.959 to 1.129 ns
   * - the same, 2.1
     - 2.669 to 3.055 ns
     - 0.976 to 1.159 ns
   * - mean clock arrival at the registers, 2.2
     - 2.862 ns
     - 1.061 ns

Figures that moved
~~~~~~~~~~~~~~~~~~

From the release run r47 (``runs/r47_release.rst``) and ``make handoff
integration`` on its layout:

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1
     - 2.2
   * - block setup at ss, hold at ff (sign-off)
     - +0.260, +0.149 ns
     - +0.711, +0.128 ns
   * - top setup and hold, func (ss, ff)
     - +1.564, +0.152 ns
     - +1.375, +0.158 ns
   * - top setup, shift (ss)
     - +4.571 ns (``scan_en``)
     - +7.460 ns (``scan_en``)
   * - ``out0_ready`` and ``out1_ready`` setup at ss
     - +2.977, +3.125 ns
     - +2.632, +3.279 ns
   * - ``clk_core`` insertion and skew at ss
     - 3.055, 0.386 ns
     - 3.006, 0.375 ns
   * - ``rst_core_n`` to ``out0_valid``, ``out1_valid``, ``anc_out_valid``
       at ss
     - 5.779, 5.905, 4.914 ns
     - 6.989, 6.904, 6.269 ns
   * - ``rst_core_n`` to ``reg_ack``, ``reg_rdata`` at ss
     - no path
     - 5.884, 6.063 ns
   * - power at tt_025C_1v80 on the workload
     - 140.70 mW
     - 140.49 mW

Every path passes at both corners of both modes, and 13 views were written
and read back. The worst functional path at the top is ``scan_out`` at half
its period, and the worst shift path ``scan_en`` into the block's
``clk_core`` flops, 2.9 ns better than in 2.1.

Revision code
~~~~~~~~~~~~~

The eight tie cells are those of 2.1, placed again by the new layout, and
bit 0 has moved back to its cell's ``LO`` output and bit 1 to ``HI``. From
the release layout (r47):

.. list-table::
   :header-rows: 1

   * - bit
     - tie cell
     - place (um)
     - output used
     - gate input it drives
     - 0x22
   * - 0
     - ``u_regs.u_revision_bit0.u_cell``
     - 1475.22, 930.24
     - ``LO``
     - ``_34232_/A2``
     - 0
   * - 1
     - ``u_regs.u_revision_bit1.u_cell``
     - 1459.58, 916.64
     - ``HI``
     - ``_34409_/A1``
     - 1
   * - 2
     - ``u_regs.u_revision_bit2.u_cell``
     - 1483.04, 924.80
     - ``LO``
     - ``_34273_/A2``
     - 0
   * - 3
     - ``u_regs.u_revision_bit3.u_cell``
     - 1464.64, 913.92
     - ``LO``
     - ``_34623_/A1``
     - 0
   * - 4
     - ``u_regs.u_revision_bit4.u_cell``
     - 1463.72, 916.64
     - ``LO``
     - ``_34653_/A1``
     - 0
   * - 5
     - ``u_regs.u_revision_bit5.u_cell``
     - 1463.26, 924.80
     - ``HI``
     - ``_34694_/A2``
     - 1
   * - 6
     - ``u_regs.u_revision_bit6.u_cell``
     - 1469.70, 927.52
     - ``LO``
     - ``_34773_/A2``
     - 0
   * - 7
     - ``u_regs.u_revision_bit7.u_cell``
     - 1483.50, 927.52
     - ``LO``
     - ``_34813_/A2``
     - 0

The gate names are synthesis's and change with each new layout, so a later
metal-only release must take them from its base layout's netlist.
