Floorplan and budgets
=====================

The block is one flat level with seven SRAMs in two rows, the north and south
edges of the core, and the logic between them. Channel logic flows west to east,
from the converter pins on the west edge to the output streams on the east edge.
The clock trunk and the 129-bit ancillary bus run north to south down the central
channel between the rows' inner ends.

Outline
-------

The starting utilization is (standard cells after scan replacement + macros) /
core area, before taps, buffering and the clock tree. ``flow/outline.py`` sizes a
2:1 die from the synthesized netlist so that this figure is 45%, and
``scripts/check_utilization.py`` measures it again on the floorplan.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after scan replacement
     - 0.4376 mm2 (38,524 cells, 7,254 flops made scan flops)
   * - macros
     - 4 x 479.78 x 397.5 + 3 x 683.1 x 416.54 um = 1.6165 mm2
   * - core at 45%
     - 4.560 mm2, 3031.86 x 1504.16 um
   * - die (core plus 10 um each side, on the site grid)
     - 3052.00 x 1526.00 um
   * - starting utilization
     - 45.04%, and 46.11% with the taps that sign-off's ``utilisation_pct`` counts

The figures are those of the first placement at ``TAPS = 4`` (``runs/``). The
outline is fixed at RTL freeze.

Macros
------

.. list-table::
   :header-rows: 1

   * - macro
     - place
     - orientation
   * - ``u_ch0.u_equalizer.u_bank0``, ``u_bank1``
     - north row, east end
     - mirrored (FS), so port 1 faces south toward the channel logic
   * - ``u_ch1.u_equalizer.u_bank0``, ``u_bank1``
     - south row, east end
     - R0, port 1 faces north
   * - ``u_cal.u_capture0``
     - north row, west corner
     - mirrored (FS)
   * - ``u_cal.u_capture1``, ``u_cal.u_replica``
     - south row, west end
     - R0

Macros stand 60 um apart and 40 um from every core edge, so port 0's pins on the
west and south faces (R0) and the east-face ``addr1`` and ``csb1`` pins stay
reachable. The 40 um strips keep their rows, so taps stay legal and a buffer can
sit within 100 um of each ``dout0`` pin (27.56 fF limit), and a soft blockage
keeps general logic out of them. Each SRAM's top edge lies 0.8 um above a
multiple of the global router's 6.9 um cell, which routed where other offsets
overflowed. ``flow/macros.tcl`` finds every macro by instance path and master
name and computes its place from the core.

Pins
----

``flow/madang_dfe.pins`` gives the pin order edge by edge and is the hand-off
file for the top level. The converter groups sit on the west edge (channel 0 in
the upper half), the output streams on the east edge (channel 0 in the upper
half), ``clk_core`` and ``rst_core_n`` at the head of the trunk on the north edge
with the strobes and register port beside them, ``anc_in`` over the central
channel on the north edge and ``anc_out`` under it on the south edge with the
scan ports.

Power grid
----------

The grid is met1 followpins and met4 straps. The block's supply pins are its
met4 straps and the SRAMs' met4 supply bars, which sit inside a met3 and met4
obstruction ring and can only be reached by a via from met5. The chip's met5
straps, assumed 1.6 um wide every 100 um, join both. The IR analysis therefore
feeds each net only where those straps cross its met4 pins
(``signoff/madang_dfe.power.toml``, written by ``flow/power_sources.py``).

The limit is 3% of 1.8 V per rail (54 mV), with each SRAM counted at 12 mW. The
specification gives that limit to this block alone. Where the chip's own met5
drop is added at integration, the chip must budget it on top of what this block
uses (see :doc:`integration`).

Clock tree
----------

The ``clk_core`` port sits on the north edge over the central channel. A
trunk of ``clkbuf_16`` runs south from it down the channel, one every 400 um,
and each regional gate takes a tap at the trunk buffer nearest its height.
The tree builder builds only the trees below the gates, their copies and the
ungated tap, and the trunk, the taps and the chains are placed by
``flow/clock_trunk.tcl`` and ``flow/clock_sram.tcl``. The targets at
ss_100C_1v60 are these:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - plan
   * - port to each gate's clock pin
     - 1.2 to 1.8 ns
     - 1.3 to 1.7 ns, 0.1 ns inside the window
   * - port to every flop and SRAM clock pin
     - 3.5 ns
     - 3.3 ns
   * - skew over all of those
     - 0.6 ns
     - 0.5 ns
   * - clock-pin slew at tt_025C_1v80
     - 150 ps
     - 125 ps
   * - clk_core flops behind the three gates
     - 85%
     - 86.0% at ``TAPS = 4``

Derivation
~~~~~~~~~~

The stage delays below are the slow corner's, from routed and extracted
layouts (r08, r09) and the placement estimates of the tree step.

* Trunk: a ``clkbuf_16`` stage driving 400 um takes 0.25 to 0.33 ns, and a
  ``clkbuf_8`` tap 0.26 ns, so the clock reaches a gate near the trunk after
  three or four stages in 1.0 to 1.2 ns. Delay cells and the tap's size bring
  every gate to the 1.33 ns target of the tree step, which reads 0.02 to
  0.05 ns earlier than extraction.
* Gate: the ``sdlclkp_4`` drives the root of its tree and one ``clkbuf_16`` for
  its SRAM chains, 0.33 to 0.36 ns. Loaded with ten chains and the tree, it
  took 0.6 ns and passed on 0.4 ns of slew (r08).
* Leaf trees: the tree builder needs four levels for about 2,000 registers
  over 1.3 x 0.7 mm, 1.0 to 1.3 ns at a 0.2 ns slew aim, which keeps the
  clock pins near 125 ps at tt. One far group deepens a whole tree: with the
  298 output stream registers of a channel at the east edge, 1 mm from the
  rest, the channel trees took seven levels and 1.36 to 1.39 ns (r08).
* Gate copies: the stream registers get a copy of their channel's gate at
  their centroid, and the calibration SRAMs, 1.0 to 1.6 mm west of their
  gate, one at the centroid of their clock pins. A copy takes its own tap as
  a chain of clock inverters (0.4 ps/um against 0.6 for ``clkbuf_16``) from the
  trunk buffer that reaches it first, and stays inside the gate window like
  the gate. Chained from the gate itself, the stream registers came 0.7 ns
  after the rest of their channel and the capture pins 0.2 ns after every
  register (r09).
* SRAM chains: a ``clkbuf_16`` beside the gate, then pairs of ``clkinv_16`` every
  700 um, 0.17 to 0.24 ns a stage. The read registers of each SRAM hang on
  ``clkbuf_16`` leaves of at most 16, grouped by halving their box.
* Balance: after the trees, the gate of each shorter tree, and the buffer
  that stands for a gate on the ungated tap, is delayed at its clock pin to
  within 0.15 ns of the latest branch, never past 1.62 ns and never taking
  its SRAM chains past the latest branch; the rest goes ahead of the tree's
  top. SRAM pins and read leaves are padded to the registers' mean. After
  routing, the sign-off timer gives each pin more than 0.3 ns ahead of the
  latest a delay cell ahead of its leaf.

The sum is 1.33 to 1.45 ns to a gate, 0.35 ns through it and 1.0 to 1.3 ns
of tree, about 2.9 to 3.1 ns for the latest register. Built and extracted
(r12, commit ``f73beee``), the figures at ss_100C_1v60 are:

.. list-table::
   :header-rows: 1

   * - figure
     - built
   * - gates ch0, ch1, cal
     - 1.354, 1.412, 1.672 ns
   * - gate copies: ch0 stream, ch1 stream, cal SRAMs
     - 1.616, 1.481, 1.357 ns
   * - registers behind the gates, ungated registers, SRAM clock pins
     - 2.666 to 3.106, 3.071 to 3.136, 2.737 to 3.035 ns
   * - insertion, skew
     - 3.136, 0.470 ns
   * - clock-pin slew at tt_025C_1v80
     - 122.4 ps

The skew keeps only 0.03 ns against its aim: the ch0 stream registers came
out at least 0.07 ns earlier after the route-stage pads than in the measurement that
planned them.

Release 2.0: a second gate level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 keeps the outline, macros, pins and pin order of 1.x: the outline
script takes 1.x's die height for it (sized from 2.0's netlist it would have
been 3044.00 x 1522.00 um, which sign-off's frozen check refused). It puts 30
local gates below the regional gates (:doc:`specification`,
Local gates), over 3,514 of the 5,987 gated registers. Each register behind a
local gate passes two gates, and the plan is derived again for that, as the
design review's finding R2.0-1 asks. The layout (``flow/config_v2.mk``,
``flow/clock_trunk.tcl``) builds the tree so:

* Each channel gate keeps the registers and local gates of one half of its
  region, split by place, and a copy of it at the centroid of the other half
  takes the rest, with a tap of its own (``u_gate_ch0.u_cell_part1``,
  ``u_gate_ch1.u_cell_part1``), as the stream and SRAM copies already stand.
  The tree from one gate over the whole channel had taken the registers
  behind the local gates 0.4 to 0.7 ns after those behind the stream copy,
  whose registers stand close together (runs r35, r36).
* Each local gate is split by place into copies of at most 16 registers.
  A copy stands at its registers' centroid among the regional gate's other
  sinks, where a leaf buffer would, and drives its registers through one
  ``clkbuf_16`` at their centroid. The tree builder counts the time behind
  each copy as that sink's insertion delay. A copy that drove its 16
  registers itself reached 275 ps of clock-pin slew at tt; copies of up to
  160 registers with trees of their own, fed by a tree from a buffer beside
  the regional gate, put their registers 0.7 ns after the others (r34).
* The balance after the tree pads a branch only where it is more than
  0.3 ns ahead of the latest one, and takes no gate past 1.48 ns of
  estimate, which extracted wires read up to 0.21 ns later. A pad ahead of a
  regional tree's top stops short of the earliest local copy in that tree.

The sum at ss_100C_1v60 is 1.40 to 1.60 ns to a gate, 0.35 ns through it,
about 1.0 ns of regional tree to a copy, 0.3 ns through the copy and 0.3 ns
through its buffer: about 3.35 to 3.5 ns for the latest register. The second
gate level takes the 0.2 ns that the plan of release 1.x kept under the
limit, so release 2.0's plan for the insertion is the limit itself, 3.5 ns
(``scripts/clock_report.py --plan-insertion``). The other plan figures
stand. Built and extracted (run r38, the release run), the figures at
ss_100C_1v60 are:

.. list-table::
   :header-rows: 1

   * - figure
     - built
   * - gates ch0, ch1, cal
     - 1.410, 1.564, 1.531 ns
   * - gate copies: ch0 and ch1 second halves, ch0 and ch1 streams
     - 1.446, 1.624, 1.435, 1.553 ns
   * - registers behind the gates, ungated registers, SRAM clock pins
     - 3.007 to 3.483, 3.090 to 3.138, 3.103 to 3.336 ns
   * - insertion, skew
     - 3.483, 0.477 ns
   * - local gates and their copies
     - 30 gates in 224 copies, each with a ``clkbuf_16``

The insertion keeps 0.017 ns against the limit, where release 1.x kept
0.34 ns, and layouts of the same scripts with small changes came out
between 3.44 and 3.80 ns (r35 to r37): a change to the layout is to be
checked against this limit first.

Release 2.1: the tree with margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 keeps 2.0's netlist but for the revision code and builds the tree
again, with the plan of 1.x: 3.3 ns of insertion and 0.5 ns of skew at
ss_100C_1v60, the gates and their copies from 1.3 to 1.7 ns, and no more power
than 2.0. We first took 2.0's routed tree apart stage by stage (run r40). Its
latest sinks were the calibration SRAMs' read registers at 3.483 ns and, within
0.16 ns of them, the ch1 gate's registers, which paid 1.564 ns to their gate:

* ``u_gate_cal`` fed its six SRAM chains through its own output, loaded with
  its 1,229-register tree, so the read registers 0.7 to 1.4 mm west came
  1.47 ns after a gate that itself took 0.47 ns.
* The trunk had a fourth stage 117 um below the third only for the ch1 half
  gate, and it cost both ch1 gates 0.23 ns.
* The ``clkbuf_4`` taps of ``u_gate_cal`` and the ungated root read 0.17 to
  0.19 ns later extracted than the tree step's estimate, against 0.07 ns for
  strong taps.
* Each channel gate's halves were cut by sink count, a local gate counting
  as one, so one half took all 13 local gates and about 1,700 registers with
  a tree of six or seven levels, and the other 280 registers with three or
  four (runs r40, r41).

The budget below gives every stage to the latest sink of each kind its share
of 3.25 ns, 0.05 ns under the plan for what routing and the route-stage pads
move. ``scripts/clock_report.py`` prints each stage against it, at the fast
corner scaled by 0.42, the kit's largest fast-to-slow ratio of a clock cell.

.. list-table::
   :header-rows: 1

   * - stage (ns at ss_100C_1v60)
     - on a regional gate
     - behind a local copy
     - ungated
     - 2.0 (r38), latest
   * - trunk, tap and delay cells to the gate or root
     - 1.45
     - 1.45
     - 1.45
     - 1.564 (ch1), 1.597 (root)
   * - gate, or the ungated root's two buffers
     - 0.45
     - 0.45
     - 0.70
     - 0.474 (cal), 0.699
   * - regional tree, SRAM chain or ungated tree
     - 1.33
     - 0.68 to the copy
     - 1.08
     - 1.470 (cal chain), 0.766
   * - local copy, and its buffer
     -
     - 0.35 and 0.30
     -
     - 0.372 and 0.323
   * - wire to the pin
     - 0.02
     - 0.02
     - 0.02
     - 0.001 to 0.019

The skew budget is 0.30 ns for the route-stage pads' aim below the latest
sink, 0.10 ns for where extraction lands the pads and 0.10 ns of reserve. The
plan as built (``flow/config_v2_1.mk``, runs r41 and r42):

* Taps are ``clkbuf_8`` or ``clkbuf_16`` only, with delay cells beside the
  gate for the rest, and the tree step aims every gate at 1.28 ns of
  estimate. A gate with a chain tap aims 0.15 ns higher, since extraction
  read one such chain 0.11 ns under its estimate (1.198 ns, r42 t7). The
  trunk ends once its lowest tap lies within 300 um below the last buffer.
  Every gate and copy then starts at 1.31 to 1.45 ns, 0.1 to 0.25 ns under
  2.0, and the balance moves the early ones up.
* Each channel gate's two halves are cut by the registers behind each
  local gate, each at its own place, and every copy of a local gate hangs on
  the nearer half. Cut by sink count as in 2.0, one half held about 1,700
  registers in a tree of seven levels, and its registers set the insertion
  at 3.357 ns (r41 t2). Cut by place and weight, the halves' trees hold
  1,384 and 632 sinks, in six levels each.
* The calibration SRAM chains hang on a copy of ``u_gate_cal`` at the
  centroid of its SRAMs' clock pins, as in 1.x, with a chain tap ahead of the
  copy, so that the long way is run before the gate and the chains behind it
  are 0.7 mm. A copy beside the gate that drove the nine chains itself took
  0.54 ns and left the read registers at 3.370 ns (r42 t7).
* Each channel's SRAM chains hang on a copy of its gate beside the nearer
  half. At their centroid, more than 1 mm off, the copy's tap brought the
  trunk's fourth stage back and put the ch1 gates at 1.66 to 1.80 ns (r41 t5).
* Every copy of a local gate keeps its ``clkbuf_16``. Copies that drove
  registers within 50 um themselves made the tree builder add a level above
  them (r41, t1 and t6), which cost more than the 0.1 to 0.15 ns saved, as
  the design review found (R2.1-2).

We did not take the other structures on offer. The local gates stay at the
level of 2.0, since their registers are already compact (median 35 um to the
farthest), and the tree builder is not run below them, since that added four
levels in r34. Channel gates in three parts gave no better tree estimates
than two (r42 t8).

Power was expected to stay near 2.0's. The tree loses a trunk stage for the
lower gates and gains three SRAM copies with their taps, and the route-stage
pads, which padded 2,478 clock pins in r38, padded one in t9. None of this
reaches the 138.0 mW goal, which needs 3.5 mW less than 2.0. The release
run drew 140.70 mW, 0.84 mW under 2.0 (r44).

Built and extracted in the release run (r44; layout t9 of r42 gave 3.034
and 0.393 ns before the reset branch fix of r43 moved the repairs), the
figures at ss_100C_1v60 are:

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (r38)
     - 2.1 (r44)
   * - gates and copies
     - 1.410 to 1.624 ns
     - 1.330 to 1.494 ns
   * - insertion, skew
     - 3.483, 0.477 ns
     - 3.055, 0.386 ns
   * - latest sink
     - calibration read registers
     - ``u_gate_cal``'s own registers, then ch1 behind a local copy (3.039 ns)

Five stages of the latest sinks run over their budgets by 0.006 to 0.044 ns
(the calibration and ch1 stream gates' clock pins, two local copies and one
copy's buffer), and the ungated root, which the balance delays by 0.286 ns,
by 0.209 ns; every sum stays under 3.055 ns.

Release 2.2: the same tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 changes the RTL in two places (two flops more in the register
front end) and keeps 2.1's outline, macros, pins, grid and tree settings
(``flow/config_v2_2.mk`` takes ``config_v2_1.mk``). One setting is new. The
converter data pins leave a 30.6 um gap for each channel's clock and reset
pins, so a pin register in that gap stands up to 15.3 um along the edge from
the nearest data pin, and a 30 um deep region lets its centre reach 36 um
into the die, past the 50 um rule. The regions are 25 um deep in 2.2
(``ADC_REGION_DEPTH``), for a worst case of 46.6 um. The tree meets the plan
as in 2.1 (run r47):

.. list-table::
   :header-rows: 1

   * - figure at ss_100C_1v60
     - 2.1 (r44)
     - 2.2 (r47)
   * - gates and copies
     - 1.330 to 1.494 ns
     - 1.345 to 1.498 ns
   * - insertion, skew
     - 3.055, 0.386 ns
     - 3.006, 0.375 ns

Five stages run over their budgets, each by less than 0.05 ns: the two
stream gates' clock pins (1.498 and 1.472 ns against 1.45), the buffer of a
local copy in each channel (0.345 and 0.329 ns against 0.30) and one local
copy of ch0's second half (0.371 ns against 0.35). No branch ends past
3.006 ns.

Fast corner
~~~~~~~~~~~

Every limit in the table is also judged at ff_n40C_1v95, and there the gate
window cannot hold. The fast-to-slow delay ratio of every cell of the kit
that can drive a clock is at most 0.42 (``clkinv_16``), and of extracted
wire at most 0.52 (runs a1, ``runs/gate_window_analysis.rst``), so a gate at
1.7 ns at the slow corner sees the clock at about 0.75 ns at the fast one,
and 1.2 ns at the fast corner would need about 3 ns at the slow one, past
the insertion limit. Three attempts of different kind were built and
measured: the buffered trunk (r07, 0.455 ns at ff), a path of ``clkinv_16``
pairs (r10, 0.662 ns) and stages of mostly wire (r11, 0.645 ns); the last two
also broke the 3.5 ns insertion limit at the slow corner. The fast-corner
window stays open (``signoff/pending``) with these figures.

Timing budgets
--------------

All at ss_100C_1v60 with 5% OCV (10% on the SRAMs, whose views are typical only)
and 0.33 ns setup uncertainty.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - plan
   * - ``adcN_*`` to pin register
     - 12.5 - 6.2 - 0.33 = 5.97 ns, and 1.0 ns of hold margin at the pin
     - registers within 50 um of the pins; ``clk_adcN`` insertion under 0.5 ns
       at ff keeps hold
   * - ``radar_*`` to strobe register
     - 11.111 - 5.0 - 0.33 = 5.78 ns
     - register within 100 um of the pins
   * - strobe register to gate enables
     - one cycle less the 1.4 to 1.8 ns by which the gate's clock leads the leaves (r12)
     - three logic levels at most
   * - ``anc_in_*`` to stage 1, stage 2 to ``anc_out_*``
     - 11.111 - 6.1 - 0.33 = 4.68 ns
     - stages at the pins
   * - ancillary stage 1 to stage 2
     - one cycle over about 1.5 mm
     - buffered route in the central channel
   * - ``dout1`` to coefficient register
     - 5.56 - 0.53 (read, with 10% derate) - 0.33 - 0.65 (scan flop setup), about 4.0 ns
     - no logic but the ``TAPS = 4`` bank mux
   * - ``outN_*``
     - 11.111 - 4.4 - 0.33 = 6.38 ns
     - registered at the pins; ``outN_ready`` to the output register's enable
   * - ``reg_*``
     - 40 - 20 - 0.33 = 19.67 ns
     - registered at the pins

The placed design at ss_100C_1v60, with scan flops, clock gates, OCV and
uncertainty in, must have a worst setup slack no worse than -0.56 ns (5% of the
period) before routing is judged.

Spare cells
-----------

Release 1.1 places spare cells for later metal-only fixes. Since the ECO of 1.1
changes the base layers anyway, they cost no extra mask. A group holds the
cells that a fix of a few gates usually needs, with its inputs tied low to the
group's own ``conb_1`` and its outputs open:

.. list-table::
   :header-rows: 1

   * - cells
     - area (um2)
   * - 2 ``nand2_2``, 2 ``nor2_2``, 2 ``inv_2``
     - 32.5
   * - 1 ``mux2_2``, 2 ``buf_4``
     - 26.3
   * - 1 ``dfrtp_1``, 1 ``dlclkp_1``
     - 42.5
   * - 1 ``conb_1`` (tie)
     - 3.8
   * - group
     - 105.1

The gates and the tie cell are dont_touch, so that repair never takes or
removes them. The flop and the clock gate stay free, because a dont_touch flop
stops a later clock tree build.

We place one group for every 1,500 logic cells (``ECO_SPARE_CELLS``). The
logic is counted in bins of 200 um, and each bin gets its rounded share at the
mean place of its cells, so the groups follow the cells, not the area. With the
49,500 logic cells of 1.1 this gives 28 groups, 336 cells and 2,943 um2, 0.7%
of the cells and 0.6% of the logic area. The densest bins hold 2,000 to 2,300
cells, and those of 2,250 or more get two groups, 40 um apart. A fix in the logic core then finds a
group within about 150 um, a route of well under 0.1 ns at the slow corner
from a ``buf_4``. Bins under 750 cells (the converter receivers at the west
edge, the ancillary stages, 82 of the 109 bins) get none, and a fix there uses
the nearest group of the core. The places are listed in :doc:`integration`.
