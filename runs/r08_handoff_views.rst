r08: hand-off views read back, and the integration check
=========================================================

r08 is a whole build and sign-off of commit ``7550f12`` from a clean clone. The
sign-off command ended SIGNOFF OPEN, with 25 checks passed and macros, grid, ir
and lvs open on the rows of ``signoff/pending`` (setup +0.684 ns, hold
+0.140 ns). ``make signoff`` then failed on the clock report only, on the gate
window at ff_n40C_1v95, which stays open. The own IR analysis read 7.905 mV on
VGND and 6.931 mV on VPWR.

``make handoff`` on r08 wrote every view in 48 s and passed, but it checked
nothing. ``scripts/check_views.py`` read those views back and failed 11 items:

.. code-block:: text

   FAIL  215493 GDS shapes on met5, which the chip owns over the block
   FAIL  obstructions on li1, met1, met2, met3, met4, met5, nwell, pwell; met1, met2, met3, met4 wanted and met5 left open
   FAIL  every pin order line is an edge or a port with its layer, x and y; not 46 lines, such as 'west lower'
   FAIL  madang_dfe_func_ss_100C_1v60.lib: every port has its arcs against the right clock; rst_adc0_n lacks setup and hold against clk_adc0; ...
   FAIL  every port has arcs at ss_100C_1v60 in some mode; not scan_en, test_mode
   FAIL  arrival at the reference register of every clock at both corners; missing: clk_core at ss_100C_1v60, ...

The integration check on the same views stopped at the chip's grid, because
the abstract obstructs met5 over the whole block and the straps cannot reach
the supply pins. The cause is the flow's metal fill, which reaches met5. The
other faults were gaps in the generator: the reset pins kept their exceptions
in the views' SDC, so the views had their setup arcs only; shift held
``scan_en`` and ``test_mode`` by case analysis; the pin order was a copy of
the plan; and the clock report gave no arrival for the port budgets.

Fix (commits ``947ddff`` to ``b27bed0``): every view leaves out the shapes
above met4; ``flow/view_sdc.py`` writes the views' SDC without the drivers,
without the reset pins' exceptions, and in shift without the case analysis on
``scan_en`` and ``test_mode``; ``flow/handoff.tcl`` writes the pin order from
the final layout and the early and late arrival at each clock's reference
register. We ran the fixed ``make handoff`` and ``make integration`` on a copy
of r08's final database, in a build folder of their own, with the cell loads of
r08's sign-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - r08 views, ``7550f12``
     - r08 database, fixed generator
   * - read-back failures
     - 11
     - 0
   * - met5 in the abstract and GDS
     - obstructed; 215,493 fill shapes
     - open; none
   * - reset arcs
     - setup only
     - setup and hold against the own clock
   * - ``scan_en``, ``test_mode`` arcs
     - none
     - in shift, against every clock
   * - integration check
     - stops at the grid
     - passes: 1,129 VPWR and 1,152 VGND feed points, every piece fed
   * - worst setup, hold at the top (func, ss)
     - not timed
     - +1.605 ns (``out1_ready``), +0.370 ns (``rst_reg_n``)
   * - worst setup, hold at the top (func, ff)
     - not timed
     - +4.092 ns, +0.133 ns (``reg_wdata``)
   * - IR drop fed from the top's straps (estimate)
     - not run
     - 7.905 mV VGND, 6.931 mV VPWR

The feed points that the top's grid made equal those of
``signoff/madang_dfe.power.toml`` one for one, so the IR figures equal r08's
own.

In a flat timing session of the same database at ss_100C_1v60, eight ports
read between 0.008 and 0.102 ns less setup slack than at the top, and between
0.078 ns more and 0.259 ns less hold slack (the outputs). The timing views
leave out the constraints' derates (early and late arcs differ by under
5 ps), which we take to be most of the difference. The top check applies no
derate, so its setup figures are up to about 0.1 ns kind, and its hold
figures on outputs up to 0.26 ns.

.. list-table::
   :header-rows: 1

   * - port
     - setup, flat / top (ns)
     - hold, flat / top (ns)
   * - ``anc_in_valid``
     - +2.813 / +2.914
     - +0.726 / +0.648
   * - ``radar_rx_window``
     - +3.951 / +4.052
     - +0.697 / +0.619
   * - ``out0_ready``
     - +2.042 / +2.144
     - +0.780 / +0.705
   * - ``reg_req``
     - +14.975 / +15.047
     - +1.364 / +1.317
   * - ``adc0_core``
     - +5.484 / +5.492
     - +1.077 / +1.081
   * - ``anc_out_valid``
     - +3.284 / +3.326
     - +0.719 / +0.939
   * - ``out0_valid``
     - +4.684 / +4.769
     - +0.872 / +1.131
   * - ``reg_ack``
     - +17.815 / +17.825
     - +1.548 / +1.674

Not run: sign-off on the views' GDS without the met5 fill (r08's drc passed
with it), routing of the chip's signals to the pins, and the chip's own drop.
The met5 fill stays in ``final.gds`` until the flow's fill settings stop at
met4.
