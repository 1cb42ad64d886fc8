Gate window at both corners: cells and wires
============================================

The three regional gates must see ``clk_core`` 1.2 to 1.8 ns after the port at
ss_100C_1v60 with rcmax and at ff_n40C_1v95 with rcmin. r07 reaches 1.245 to
1.441 ns at ss and 0.455 to 0.543 ns at ff, a ff/ss ratio of 0.37 to 0.38. A
path holds the window at both corners only if its ratio is at least
1.2 / 1.8 = 0.667, and 1.3 / 1.7 = 0.765 with 0.1 ns of margin at both edges.
We measured the ratio that the kit's cells and wires can give, from the Liberty
tables and the extraction rules alone. No layout was built for this note.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - where
   * - best cell, chain of equal stages
     - ``clkinv_16``, 0.421 (0.05 ns input slew at tt, no wire, 38.4 fF at ss)
     - ``gate_window/cell_ratio.txt``
   * - best clock buffer
     - ``clkbuf_16``, 0.385 (0.05 ns, 400 um of met3)
     - same
   * - best delay cell
     - ``clkdlybuf4s50_1``, 0.391
     - same
   * - ``clkinv_16`` trunk set to 1.7 ns at ss
     - 0.743 ns at ff (20 stages of 0.083 / 0.036 ns give 1.664 / 0.727 ns)
     - same
   * - bound with the ss input slew forced at ff too
     - 0.549 (``clkinv_16``)
     - same
   * - RC product, rcmin over rcmax
     - 0.458 to 0.517 on met1 to met4
     - ``gate_window/wire_rc.csv``
   * - best driver-and-wire stage within 150 ps at tt
     - 0.452 (model), 0.437 (STA): ``clkinv_16``, met2, default width, no
       neighbour, 1000 um
     - ``gate_window/wire_stage.txt``
   * - that stage in a 1.3 to 1.7 ns path
     - 4 stages, 1.364 ns at ss, 0.616 ns at ff, 4.0 mm of wire
     - same
   * - best ``clkbuf_16`` stage
     - 0.416 on met2, no neighbour, 1150 um
     - same
   * - half wire stages, half ``clkinv_16`` stages, 1.7 ns at ss
     - 0.756 ns at ff, ratio 0.444
     - same

No cell, wire or mix in the kit comes near 0.667. The best chain of cells gives
about 0.74 ns at ff for 1.7 ns at ss, against 1.2 ns needed. The wire itself is
no better than the cells: the rcmin rules give 0.55 to 0.56 times the rcmax
resistance and 0.82 to 0.92 times the capacitance, so the RC product of every layer and
rule sits between 0.46 and 0.52. A path made of wire delay alone would stop
there, and a driver is always in the stage. Adding wire moves a stage's ratio by
at most 0.04 over the driver's own.

A stage's ratio is highest where its input edge is sharp and its delay is
intrinsic. That is why the large inverters lead. Slower edges and heavier loads
lower the ratio, because the ff corner's faster input slew and smaller wire
capacitance both shorten the ff delay further.

Method
------

``scripts/clock_cell_ratio.py`` reads the ss, ff and tt Liberty files of
sky130_fd_sc_hd and keeps every cell with one input, one output and one unate
combinational arc (63 cells, the level shifters, probe cells and keep-alive
clock cells included but marked by use). Each cell drives met3 of 0, 50, 100,
200 or 400 um and the input of the same cell. The input slew is 0.05, 0.075,
0.10, 0.125 or 0.15 ns at tt. The same edge at ss and ff is what a
``clkbuf_16`` gives when its met3 wire makes that slew at tt, which is 0.080 /
0.036 ns at 0.05 ns and 0.234 / 0.101 ns at 0.15 ns. Delays are read by
bilinear interpolation, averaged over rise and fall, and ranked by the best
ratio in the grid. The trunk figure is a chain of equal stages whose input slews
are settled at each corner.

``scripts/clock_wire_ratio.py`` writes a probe layout of 1000 um straight wires
on met1 to met4, at the default width and at twice the width and spacing, alone
or between two neighbours, and extracts it with the max, min and nom rules in
OpenROAD, as the clock report does. A stage is a driver, the wire and the next
driver's input, in a chain of equal stages. The driver's delay and near-end
slew come from its tables at the whole wire and pin load. The wire is solved in
24 RC sections driven by a ramp of that slew, which gives the far-end 50% delay
and 20 to 80% slew (Elmore is listed beside it). The far-end slew is the next
driver's input slew, iterated until it settles. Lengths run from 0 to 3000 um in
50 um steps, for ``clkbuf_16``, ``clkbuf_8``, ``buf_16`` and ``clkinv_16``. The
slew limit is 150 ps at tt, the clock-pin limit of sign-off. The constraints'
own 0.75 ns limit on every net never binds here.

Five stages were timed again by the STA engine in OpenROAD, as a chain of six
drivers with the same RC sections in a SPEF:

.. list-table::
   :header-rows: 1

   * - stage
     - model ss / ff (ns)
     - STA ss / ff (ns)
     - ratio, model / STA
     - tt slew, model / STA (ps)
   * - ``clkinv_16``, met2 alone, 1000 um
     - 0.341 / 0.154
     - 0.317 / 0.139
     - 0.452 / 0.437
     - 146 / 214
   * - ``clkinv_16``, met2 alone, 700 um
     - 0.245 / 0.110
     - 0.227 / 0.099
     - 0.449 / 0.437
     - 99 / 133
   * - ``clkinv_16``, met2 alone, 500 um
     - 0.190 / 0.085
     - 0.174 / 0.076
     - 0.449 / 0.438
     - 75 / 94
   * - ``clkbuf_16``, met3 with neighbours, 1000 um
     - 0.608 / 0.225
     - 0.594 / 0.219
     - 0.370 / 0.368
     - 260 / 261
   * - ``clkbuf_16``, met1 with neighbours, 500 um
     - 0.441 / 0.179
     - 0.425 / 0.169
     - 0.405 / 0.399
     - 143 / 154

The STA engine uses an effective capacitance for the driver, where the model
charges the whole wire to it, so its delays are 2 to 11% shorter and its
ratios up to 0.015 lower. On resistive wires it gives slower far-end edges,
which puts the 1000 um stage over the slew limit. The stage lengths of the
model's summary are therefore long by about a quarter on met1 and met2.

Stage for a layout trial
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cell
     - ``clkinv_16``, in pairs so the gate sees a rising edge
   * - layer
     - met2, which runs north to south with the trunk
   * - width and spacing
     - default width, 1.7 um clear of other wires (the rules see no neighbour
       past 1.68 um)
   * - length between stages
     - 700 um (STA: 0.227 / 0.099 ns, ratio 0.437, 133 ps at tt)
   * - path
     - 6 stages, about 1.36 ns at ss and 0.59 ns at ff, 4.2 mm of wire

The port lies on the north edge, and each gate sits at the centroid of its
sinks, so the straight run to a gate is well under the die's 1526 um height.
4.2 mm must be folded in the central channel, and the whole trunk to three gates
takes roughly three times that. It fits the die's area but not a straight
trunk. Such a trial would raise the ff figure from about 0.5 ns to about 0.6 to
0.75 ns and would still miss 1.2 ns by about half a nanosecond. It would not
close the window.

Commands
--------

The tables and summaries under ``runs/gate_window/`` are generated. Each file's
first line holds its command::

    python3 scripts/clock_cell_ratio.py --table runs/gate_window/cell_ratio.csv \
        --summary runs/gate_window/cell_ratio.txt
    python3 scripts/clock_wire_ratio.py --work build/ratio/wire \
        --rc-table runs/gate_window/wire_rc.csv --table runs/gate_window/wire_stage.csv \
        --summary runs/gate_window/wire_stage.txt

The first takes 5 s and the second about 90 s with one thread. The case
``tests/cases/cell_ratio_missing_table`` shows the cell script failing on a
Liberty arc without its fall table.

Limits
------

* Delays come from the NLDM tables, with no CCS or waveform effects. The wire
  model charges the whole wire to the driver, and the STA check above bounds
  that error.
* The probe wires lie over the substrate, with neighbours on their own layer
  only. Wires above and below, as in the routed block, add capacitance that is
  not counted.
* The extraction rules hold one width a layer. The extracted resistance of a
  double-width wire is that of a single one, and its capacitance changes only
  through the spacing. The rows ``2W2S width-scaled R`` halve the resistance by
  hand and are an estimate outside what sign-off would extract.
* The rules carry no temperature. Metal resistance at 100 C against -40 C is
  not modelled apart from what the max and min rule sets already hold.
* Vias, pin access, the gate's own clock pin and the branch from the trunk to
  each gate are left out, as are OCV derates and crosstalk.
* Nothing was placed, routed or checked by sign-off for this note.
