r24: reset assertion to the outputs
===================================

The core reset reaches the valid outputs some 10 ns after ``rst_core_n``
falls at ss (r15), and no document gave that delay for the chip. We timed the
fall of each reset pin to every output that it reaches without a clock, on
the sign-off extraction of release 1.1 (run r21,
``/var/cache/madang_r21/signoff/full``: ``layout/final.v`` and
``parasitics/{ss_100C_1v60,ff_n40C_1v95}.spef``, extracted by sign-off with the
maximum and minimum RC rules), and on release 1.0's extraction of r15
(``build/signoff/reset_sdf``) for comparison.

Method
------

``scripts/reset_delay.py`` runs ``flow/reset_delay.tcl`` once for each corner,
in a timer session of its own, with the committed functional constraints
(drivers, loads, ``test_mode`` and ``scan_en`` at 0, 5% derates). Two things
differ from sign-off's timing. The timer's preset and clear arcs are on, since
without them a flop's reset-to-output arc is 0. The reset pins'
``set_max_delay`` and ``set_false_path -hold`` are removed in the session by
``unset_path_exceptions -setup`` and ``-hold`` from the four pins, so that
``find_timing_paths -fall_from PIN -to [all_outputs] -unconstrained`` returns
the early and the late path to every output reached. The script groups the
outputs by bus and fails on a missing input, a failed session, an unread
line, a pin that reaches nothing, an output with only one side, a path that
is still constrained, or a driver without parasitics on a path.

The rule that ``make reset-delay`` is meant to run was run from a scratch
makefile that includes the project's Makefile and adds the rule, which is
not yet in the Makefile::

    make -f build/h_reset/make/trial.mk reset-delay RELEASE=1.1 \
        SIGNOFF_OUT=/var/cache/madang_r21/signoff/full \
        CHECK_REPORTS=build/h_reset/make CHECK_BUILD=build/h_reset/make

It took 28 s, both corners side by side on two threads each. From its
report::

    corner        reset       outputs                min  earliest             max  latest
    ss_100C_1v60  rst_core_n  out0_valid          10.287  out0_valid        11.381  out0_valid
    ss_100C_1v60  rst_core_n  anc_out_valid        7.177  anc_out_valid      7.945  anc_out_valid
    ss_100C_1v60  rst_reg_n   reg_ack              4.541  reg_ack            5.030  reg_ack
    ff_n40C_1v95  rst_core_n  out0_valid           3.464  out0_valid         3.834  out0_valid
    ff_n40C_1v95  rst_reg_n   reg_rdata[31:0]      1.408  reg_rdata[23]      1.890  reg_rdata[22]

Every output falls. ``rst_core_n`` reaches ``out0_valid``, ``out1_valid``,
``anc_out_valid`` and ``scan_out[5:0]``, the converter resets only their own
chain's ``scan_out``, and ``rst_reg_n`` reaches ``reg_ack``, ``reg_rdata`` and
``scan_out[8]``. No reset reaches a data output of the streams or the
ancillary bus, and ``rst_core_n`` does not reach ``reg_ack``.

Results
-------

Delays in ns from the fall of the pin. Release 1.0 is r15's extraction,
release 1.1 r21's, both timed by the same script in OpenROAD.

.. list-table::
   :header-rows: 1

   * - reset pin
     - outputs
     - max ss, 1.0
     - max ss, 1.1
     - min ff, 1.0
     - min ff, 1.1
     - max ff, 1.0
     - max ff, 1.1
   * - ``rst_core_n``
     - ``out0_valid``
     - 9.987
     - 11.381
     - 3.030
     - 3.464
     - 3.354
     - 3.834
   * - ``rst_core_n``
     - ``out1_valid``
     - 9.449
     - 9.960
     - 2.869
     - 3.032
     - 3.176
     - 3.354
   * - ``rst_core_n``
     - ``anc_out_valid``
     - 7.939
     - 7.945
     - 2.411
     - 2.413
     - 2.670
     - 2.671
   * - ``rst_core_n``
     - ``scan_out[5:0]``
     - 9.080
     - 9.119
     - 1.796
     - 1.797
     - 3.063
     - 3.069
   * - ``rst_adc0_n``
     - ``scan_out[6]``
     - 5.470
     - 5.462
     - 1.695
     - 1.692
     - 1.875
     - 1.872
   * - ``rst_adc1_n``
     - ``scan_out[7]``
     - 6.165
     - 6.178
     - 1.817
     - 1.821
     - 2.012
     - 2.017
   * - ``rst_reg_n``
     - ``reg_ack``
     - 4.998
     - 5.030
     - 1.481
     - 1.488
     - 1.640
     - 1.648
   * - ``rst_reg_n``
     - ``reg_rdata[31:0]``
     - 5.611
     - 5.629
     - 1.401
     - 1.408
     - 1.884
     - 1.890
   * - ``rst_reg_n``
     - ``scan_out[8]``
     - 6.634
     - 6.654
     - 1.977
     - 1.982
     - 2.189
     - 2.194

The release 1.1 figures are now in ``doc/interface.rst`` (Resets).

Against r15
-----------

On release 1.0's extraction the script gives r15's figures exactly: 9.987 and
7.939 ns to ``out0_valid`` and ``anc_out_valid`` at ss, 3.354 and 2.670 ns at
ff. Those were the timer's, with the late derate, and set the bench's reset
allowance. The SDF run of r15 saw ``anc_out_valid`` fall 7.560 ns after the
pin, which is 7.939 ns without the 5% derate.

In release 1.1 ``out0_valid`` comes 1.394 ns later. Channel 0's pattern count
registers, which the ECO added, share the reset branch of
``u_ch0.u_stream.out_valid`` (``rebuffer7658`` now drives 15 pins, against 5),
and the ECO's repair put two buffers on that branch and one behind the
register. Release 1.1's path at ss, from the sign-off extraction::

     1    0.043    0.078    0.257    7.988 v load_slew15464/X (sky130_fd_sc_hd__buf_8)
     4    0.064    0.098    0.286    8.274 v load_slew18716/X (sky130_fd_sc_hd__buf_8)
    11    0.082    0.145    0.314    8.588 v rebuffer7747/X (sky130_fd_sc_hd__buf_6)
    15    0.084    0.207    0.463    9.051 v rebuffer7658/X (sky130_fd_sc_hd__buf_4)
     8    0.057    0.257    0.524    9.575 v load_slew18685/X (sky130_fd_sc_hd__buf_2)
     1    0.004    0.096    0.544   10.120 v u_ch0.u_stream.out_valid$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
     2    0.119    0.233    0.405   10.525 v load_slew18497/X (sky130_fd_sc_hd__clkbuf_8)
     3    0.034    0.166    0.449   10.974 v max_length11864/X (sky130_fd_sc_hd__buf_2)
     1    0.032    0.158    0.404   11.377 v output684/X (sky130_fd_sc_hd__buf_2)
                   0.158    0.004   11.381 v out0_valid (out)

Release 1.0 reached the same register's ``Q`` at 9.207 ns and the port at
9.987 ns. The three ``load_slew18*`` buffers are not in release 1.0's netlist.
The bench's reset allowance of r21 is this 11.381 ns, longer than the period,
so at ss the first ``clk_core`` edge after a core reset is never judged in
release 1.1.

SDF runs
--------

To check the timer against the simulator we ran ``reset_core`` and
``reset_reg`` on release 1.1's sign-off netlist with the SDF that r21's
``make sdf-sim`` wrote at each corner, seed 1, the bench of r21's patched
copy, and a trace module (``build/h_reset/sim/reset_out_trace.sv``, not
committed) that prints each fall of the valid outputs, ``reg_ack`` and the
valid flops' ``RESET_B`` within 30 ns of a reset pin's fall. Each bench
passed (55, 47, 24 and 20 s). The simulated falls match the timer's figures
without the derates to within 6 ps:

.. list-table::
   :header-rows: 1

   * - output
     - corner
     - timer (ns)
     - timer without derate (ns)
     - SDF run (ns)
   * - ``out0_valid``
     - ss_100C_1v60
     - 11.381
     - 10.839
     - 10.843
   * - ``out1_valid``
     - ss_100C_1v60
     - 9.960
     - 9.486
     - 9.489
   * - ``anc_out_valid``
     - ss_100C_1v60
     - 7.945
     - 7.567
     - 7.568
   * - ``reg_ack``
     - ss_100C_1v60
     - 5.030
     - 4.790
     - 4.791
   * - ``out1_valid``
     - ff_n40C_1v95
     - 3.032 to 3.354
     - 3.192 to 3.194
     - 3.200
   * - ``anc_out_valid``
     - ff_n40C_1v95
     - 2.413 to 2.671
     - 2.540 to 2.544
     - 2.546
   * - ``reg_ack``
     - ff_n40C_1v95
     - 1.488 to 1.648
     - 1.566 to 1.570
     - 1.571

At ff ``out0_valid`` was never high when the reset arrived (at one reset it
fell by a transfer 2.050 ns after the pin), so the reset's fall of it was not
seen, but ``u_ch0.u_stream.out_valid``'s ``RESET_B`` fell 3.103 ns after the
pin at each of the six resets.

Timers and views
----------------

The same script in ``sta`` (OpenSTA 3.1.0, as ``make sdf-sim`` uses) gives
the same figures to 1 ps. The router's timer gives 1 to 2 ps more (11.383 ns
to ``out0_valid`` at ss) and warns ``[WARNING STA-9702] Nothing drives 1
net(s) that are read, first net10882``: in release 1.1 that net has only the
antenna diodes ``ANTENNA_60`` and ``ANTENNA_61`` left on it, its driver and
reader having been swept by the ECO. The script fails on that warning, so the
rule uses OpenROAD, sign-off's timer.

The hand-off Liberty of r21 has no arc from a reset pin to an output: every
arc at ``rst_*_n`` is a setup or hold check against a clock, in both modes. An
OpenROAD session on the sign-off export with the clear arcs on and the view's
SDC from ``flow/view_sdc.py`` wrote a trial Liberty with 45 combinational arcs
from the reset pins. We did not take that into the views: a chip timer would
time each such arc between the reset's input budget and the output's budget
on ``clk_core``. The integration check compares the report with the
interface's table instead, at a tolerance of 0.05 ns.

With the constraints' own exceptions kept and the clear arcs on, the
``set_max_delay 11.111`` from the reset pins applies to these paths less the
output budget, and ``out0_valid`` reads -4.670 ns at ss. Sign-off does not see
it, because its timer leaves the clear arcs off.

Integration check
-----------------

``scripts/integration.py`` on r21's hand-off views, with the report and
``doc/interface.rst``, all three stages: 0 failed, top setup +1.428 ns and
hold +0.129 ns as in r21, and at each corner::

    ok    reset to outputs at ss_100C_1v60: 9 measured on the sign-off extraction, each within 0.05 ns of the interface's table
          rst_core_n  out0_valid        min  10.287  max  11.381 ns   (table: max 11.381)
    ok    reset to outputs at ff_n40C_1v95: 9 measured on the sign-off extraction, each within 0.05 ns of the interface's table
          rst_core_n  out0_valid        min   3.464  max   3.834 ns   (table: min 3.464, max 3.834)

Failing inputs
--------------

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``--spef-dir`` without SPEF
     - ``FAIL  ss_100C_1v60: no SPEF .../ss_100C_1v60.spef``, both corners,
       exit 1, 0 s
   * - ``--tool /bin/true``
     - ``the session gave no parasitic annotation count``, exit 1
   * - constraints that hold ``rst_core_n`` at 1
     - ``no path from the fall of rst_core_n to an output``, exit 1, 31 s
   * - constraints with ``set_false_path -hold`` through the core
       synchroniser's ``Q``, ff only
     - 9 faults, ``rst_core_n to out0_valid has no min path`` and so on,
       exit 1
   * - a SPEF with the name map and one net, ss only
     - 90 faults, ``rst_core_n to out0_valid (max) runs through 32 drivers
       without parasitics``, exit 1
   * - empty SPEF files, through the trial rule
     - ``[ERROR STA-1670] ... syntax error`` at both corners, make exits 2
   * - ``SIGNOFF_OUT`` without a sign-off run, through the trial rule
     - ``No rule to make target .../layout/final.v``, make exits 2
   * - integration stage with release 1.0's report
     - ``FAIL`` at both corners, such as ``rst_core_n to out0_valid max 9.987
       ns, table 11.381``, 2 failed, exit 1
   * - integration stage without ``--reset-delay``
     - ``FAIL  reset to outputs: no measured report (--reset-delay) or
       interface (--interface) given``, exit 1
   * - integration stage with the interface of ``6d72921``
     - ``FAIL  reset to outputs: interface_head.rst has no table of reset
       delays under Resets``, exit 1
   * - cases ``reset_delay_without_spef`` and
       ``integration_reset_delay_moved`` (``tests/cases``)
     - fail as expected

Constraints with the reset exceptions written once for each pin were measured
normally: ``unset_path_exceptions -from`` the four pins removes those too.

Not covered
-----------

* ``make reset-delay`` and ``make integration`` did not run through the
  project's Makefile, which this change leaves alone. The rule ran from the
  scratch makefile above, and the integration check by hand with the same
  arguments that its rule would add.
* Release 1.2 was not measured: no sign-off run of it exists yet. Its figures
  are checked against the table once its sign-off and integration run.
* Shift was not timed. There ``test_mode`` takes each pin straight to the
  registers.
* The SDF runs covered ``reset_core`` and ``reset_reg`` with seed 1 only, and
  the converter resets were not simulated.
* The checks' own cases ran outside make, where ``IR_EXE`` is not set, so the
  two IR cases could not start. The other 22, the two new ones among them,
  fail as expected (8 min 22 s).
