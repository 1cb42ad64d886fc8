r19: the ECO from a clean clone, and the ready path
===================================================

``make signoff`` on a clean clone of ``fbe0e72`` (48 min 53 s) built release
1.0 to its routed database, the ECO to GDS, and ran the sign-off command on
``madang_dfe_eco1`` and every own check. The command failed only on
``record`` (no row for ``madang_dfe_eco1`` in ``runs/signoff.csv`` yet), with
the four ``tool:`` rows open and everything else passing, ``frozen``,
``equiv``, ``rtl`` and ``goals`` included. The own checks all passed: gating,
clock report (ss: insertion 3.156 ns, skew 0.417 ns), scan shift, four-state
on the RTL and the ECO's netlist, supply, IR (7.905 and 6.931 mV), the reset
runs with delays at both corners (159 s) and the floorplan check on the routed
DEF. ``make handoff integration`` then passed as well.

The integration check's table per port showed what review finding R1.1-3 had
warned of:

.. list-table::
   :header-rows: 1

   * - port, func ss_100C_1v60 setup at the top
     - release 1.0
     - ECO of ``fbe0e72``
     - ECO with the kept word
   * - ``out0_ready``
     - +2.331 ns
     - +0.523 ns
     - see r20
   * - ``out1_ready``
     - +1.679 ns
     - +0.745 ns
     - see r20

The sign-off timing report showed ``out0_ready`` reaching ``out_data[8]``
through ten levels, among them an ``or4_4`` of 1.08 ns: synthesis of the
patched RTL had folded the load enable into the read multiplexer's terms, and
the ECO copies whole cones. The longest chain from ``out0_ready`` to an
``out_data`` input counted 6 levels in release 1.0's netlist and 10 in the
patched one. A ``keep`` on the next word in ``stream_out`` (the RTL patch)
ends the multiplexer there, and the same count gives 3 levels. The ECO
stage's own estimate of the ready ports' slack rose from +0.566 and +0.883 ns
to +2.001 and +3.118 ns, with 813 gates copied instead of 857.

A repair with a setup margin of 1.0 ns, tried first on the same cones,
reached +0.692 ns overall but inserted 2,266 buffers, so it was dropped.
