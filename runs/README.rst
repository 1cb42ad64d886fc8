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
   * - r04
     - ``513753f`` plus the flow's clock and routing stages as they stood (stock tree)
     - GDS, whole sign-off
     - +0.648 (sign-off)
     - 0.000
     - +0.137 (sign-off)
     - none
     - 0
     - 48,217 placed cells, 0.511 mm2 of cells
     - ``r04_first_signoff.rst``
   * - r05
     - ``d16117e`` (planned trunk)
     - GDS, whole sign-off
     - +0.699 (sign-off); +0.536 (flow)
     - 0.000
     - +0.036 (sign-off); +0.031 (flow)
     - none
     - 0 markers on an older GDS (see record)
     - 38,524 cells from synthesis
     - ``r05_trunk_signoff.rst``
   * - r06
     - ``9c4329c`` (regions dropped before the final database)
     - GDS, ``--only placement,lvs``, then ``--only drc``
     - +0.536 (flow)
     - 0.000
     - +0.031 (flow)
     - none
     - 0
     - as r05
     - ``r05_trunk_signoff.rst``
   * - r07
     - ``5aca6a3`` (capture-register chains, sized gate taps)
     - GDS, ``--only slack,electrical,clocks,placement,routing``
     - +0.684 (sign-off); +0.524 (flow)
     - 0.000
     - +0.140 (sign-off); +0.144 (flow)
     - none
     - not run
     - as r05
     - ``r07_capture_chains.rst``
   * - r08
     - ``7550f12``, whole build from a clean clone (``make signoff``, 35 min
       32 s); views written again by the generator of ``b27bed0``
     - GDS, whole sign-off (OPEN), own checks, hand-off views, integration check
     - +0.684 (sign-off)
     - 0.000
     - +0.140 (sign-off)
     - as r07
     - 0 (sign-off drc)
     - as r05
     - ``r08_baseline_signoff.rst``, ``r08_handoff_views.rst``
   * - a1
     - ``c032cd5``, no layout
     - ff/ss delay ratio of cells and wire stages, from Liberty and extraction rules
     - not run
     -
     -
     -
     -
     - 63 single-input cells
     - ``gate_window_analysis.rst``
   * - r09
     - working state before ``08d4f18`` (gates at 1.35 ns, stream registers on a chain)
     - GDS, clock report at both corners
     - +0.601 (flow)
     - 0.000
     - +0.097 (flow)
     - none
     - not run
     - as r08
     - ``r09_stream_chain.rst``
   * - r10
     - ``08d4f18`` trial section on r09's scripts, ``GATE_WINDOW_TRIAL=cells``
     - detailed route, clock report at both corners
     - not judged
     -
     -
     - none
     - not run
     - as r08
     - ``r10_gate_window_cells.rst``
   * - r11
     - as r10, ``GATE_WINDOW_TRIAL=wire``
     - detailed route, clock report at both corners
     - not judged
     -
     -
     - none
     - not run
     - as r08
     - ``r11_gate_window_wire.rst``
   * - r12
     - ``f73beee`` (gate copies, gate-pin balance, fill to met4)
     - GDS, 16 sign-off checks (``--only``), clock report at both corners
     - +0.617 (sign-off); +0.454 (flow)
     - 0.000
     - +0.113 (sign-off)
     - none
     - not run
     - 513,910 um2 of cells
     - ``r12_gate_copies.rst``
   * - r13
     - ``68c73df``, whole build from a clean clone (``make signoff``, 39 min 9 s), then ``make handoff integration``
     - GDS, whole sign-off (OPEN on the four ``tool:`` rows), own checks, views, integration check
     - +0.617 (sign-off)
     - 0.000
     - +0.113 (sign-off)
     - none
     - 0 (sign-off drc)
     - 48,773 placed, 513,912 um2 of cells
     - ``r13_closure_signoff.rst``
   * - m1
     - ``7550f12``
     - sign-off ``--only design,bench,coverage,mutants`` (``mut-base``)
     - not judged
     -
     -
     -
     -
     - mutants 29/30, control 16/20
     - ``tb/README.rst``, Known survivors
   * - m2
     - ``88b6dc2`` (probe bench, proofs)
     - sign-off ``--only design,bench,coverage,mutants`` (``mut-head``)
     - not judged
     -
     -
     -
     -
     - mutants 30/30, control 18/20 with the probe bench
     - ``tb/README.rst``, ``tests/mutants/README.rst``
   * - r14
     - ``41877d9``, release 1.0: whole build from a clean clone (``make signoff SIGNOFF_FLAGS=--record``, 43 min 38 s), then ``make handoff integration``
     - GDS, whole sign-off (OPEN on the four ``tool:`` rows), own checks, views, integration check, record
     - +0.617 (sign-off)
     - 0.000
     - +0.113 (sign-off)
     - none
     - 0 (sign-off drc)
     - 48,773 placed, 513,912 um2 of cells
     - ``r14_release.rst``
   * - r15a
     - release 1.0 layout in ``build/``
     - sign-off ``--only slack`` (``reset_sdf``), SPEF for the SDF runs
     - +0.617 (sign-off)
     - 0.000
     - +0.113 (sign-off)
     -
     -
     - slack 48 of 48, 130 s
     - ``r15_reset_finding.rst``
   * - r15b
     - ``42d0c96`` RTL, bench as released and patched
     - RTL in the simulator and in Verilator, ``reset_core``
     - not judged
     -
     -
     -
     -
     - pass with both benches in both, all 11 runs pass patched
     - ``r15_reset_finding.rst``
   * - r15c
     - release 1.0 netlists in ``build/``, bench as released
     - synthesized netlist, unit delay, ``reset_core``
     - not judged
     -
     -
     -
     -
     - FAIL, anc_out_valid is 1 within two cycles of the core reset (41886.684 ns), 2.5 s
     - ``r15_reset_finding.rst``
   * - r15d
     - release 1.0 netlists in ``build/``, bench with ``8757a41``'s patch
     - synthesized netlist, unit delay, ``reset_core``, ``+reset_delay_ns=2``
     - not judged
     -
     -
     -
     -
     - pass, 2.5 s
     - ``r15_reset_finding.rst``
   * - r15e
     - release 1.0 netlists in ``build/``, bench as released
     - routed netlist (``6_final.v``), unit delay, ``reset_core``
     - not judged
     -
     -
     -
     -
     - FAIL, the same failure as r15c, 2.8 s
     - ``r15_reset_finding.rst``
   * - r15f
     - release 1.0 netlists in ``build/``, bench with ``8757a41``'s patch
     - routed netlist (``6_final.v``), unit delay, ``reset_core``, ``+reset_delay_ns=2``
     - not judged
     -
     -
     -
     -
     - pass, 2.4 s
     - ``r15_reset_finding.rst``
   * - r15g
     - release 1.0 netlists in ``build/``, bench as released
     - routed netlist (sign-off export), SDF at ss_100C_1v60, ``reset_core``
     - not judged
     -
     -
     -
     -
     - FAIL, 16,919 failures (core inputs taken a cycle early), 71 s
     - ``r15_reset_finding.rst``
   * - r15h
     - release 1.0 netlists in ``build/``, bench with ``8757a41``'s patch
     - as r15g, ``+reset_delay_ns`` left at 0
     - not judged
     -
     -
     -
     -
     - FAIL, 5 failures at 3 of 6 core resets (valid high at an edge 6.4 to 7.2 ns after the fall), 75 s
     - ``r15_reset_finding.rst``
   * - r15i
     - release 1.0 netlists in ``build/``, bench with ``8757a41``'s patch
     - as r15g
     - not judged
     -
     -
     -
     -
     - pass, 64 s
     - ``r15_reset_finding.rst``
   * - r15j
     - release 1.0 netlists in ``build/``, bench as released
     - routed netlist (sign-off export), SDF at ff_n40C_1v95, ``reset_core``
     - not judged
     -
     -
     -
     -
     - pass (no fall of seed 1 within 2.5 ns before an edge with the valid high), 59 s
     - ``r15_reset_finding.rst``
   * - r15k
     - release 1.0 netlists in ``build/``, bench with ``8757a41``'s patch
     - as r15j
     - not judged
     -
     -
     -
     -
     - pass, 64 s
     - ``r15_reset_finding.rst``
   * - r15l
     - release 1.0 netlists in ``build/``, bench as released
     - routed netlist (sign-off export), SDF at both corners, ``reset_adc0``, ``reset_adc1``, ``reset_reg``
     - not judged
     -
     -
     -
     -
     - FAIL at ss (7,418, 7,418 and 8,596 failures, inputs a cycle early), pass at ff, 16 to 23 s each
     - ``r15_reset_finding.rst``
   * - r15m
     - release 1.0 netlists in ``build/``, bench with ``8757a41``'s patch
     - as r15l
     - not judged
     -
     -
     -
     -
     - pass, 17 to 26 s each
     - ``r15_reset_finding.rst``
   * - r15n
     - release 1.0 netlists in ``build/``, bench with ``8757a41``'s patch
     - ``make sdf-sim``, both corners
     - not judged
     -
     -
     -
     -
     - pass, 95 s for ``reset_core``, 162 s with the three other reset runs
     - ``r15_reset_finding.rst``
   * - r15o
     - release 1.0 netlists in ``build/``, bench as released
     - ``make sdf-sim``, both corners
     - not judged
     -
     -
     -
     -
     - FAIL at ss, exit 2, 98 s
     - ``r15_reset_finding.rst``
   * - r15p
     - release 1.0 netlists in ``build/``, bench with ``8757a41``'s patch
     - ``make sdf-sim`` with no SPEF in ``SDF_SPEF_DIR``
     - not judged
     -
     -
     -
     -
     - FAIL, no SPEF at either corner, 0.4 s
     - ``r15_reset_finding.rst``
   * - r15q
     - release 1.0 netlists in ``build/``, bench with ``8757a41``'s patch
     - ``make sdf-sim`` with ``SDF_NETLIST`` set to ``6_final.v``
     - not judged
     -
     -
     -
     -
     - FAIL, 1,945 timer warnings on the 477 antenna diodes that ``6_final.v`` leaves out, 29 s
     - ``r15_reset_finding.rst``
   * - r15r
     - release 1.0 netlists in ``build/``, bench with ``8757a41``'s patch
     - ``make sdf-run`` with the export's SDF on ``6_final.v``
     - not judged
     -
     -
     -
     -
     - FAIL, annotation incomplete (477 wires unresolved) although the bench passed, 70 s
     - ``r15_reset_finding.rst``
   * - r15s
     - ``42d0c96`` RTL with ``reset_sync.sv`` lacking the reset of ``sync``
     - RTL in the simulator, ``reset_core``, both benches
     - not judged
     -
     -
     -
     -
     - FAIL with both, 5 failures each (the late reset is still caught)
     - ``r15_reset_finding.rst``
   * - r16a
     - ``fbe0e72``, copy of ``make eco-source``
     - sign-off ``--only lock,design,bench,coverage,mutants`` (``eco1-function``)
     - not judged
     -
     -
     -
     -
     - mutants 30/30, control 18/20 with the probe bench, 29/30 and 16/20 by the design's bench; 1 of 1 in the
       new logic; lines 99.6%, branches 98.0%; 2 min 44 s
     - ``r16_pattern_bench.rst``
   * - r16b
     - ``fbe0e72``'s patches on a scratch copy
     - sign-off ``--only mutants --seed 2`` and ``--seed 3``
     - not judged
     -
     -
     -
     -
     - no mutant in the new logic; all 86.7% and 83.3% (FAIL) by the design's bench, survivors in release 1.0's
       logic
     - ``r16_pattern_bench.rst``
   * - r16c
     - ``fbe0e72``'s patches, one fault each in the pattern logic, assertions out
     - whole bench in the simulator, 24 faults
     - not judged
     -
     -
     -
     -
     - 19 caught; 4 equivalent at the ports, bit 15 of the count not reached
     - ``r16_pattern_bench.rst``
   * - r16d
     - ``fbe0e72``'s patches with 7 broken copies of the RTL patch
     - each pattern test alone in the simulator
     - not judged
     -
     -
     -
     -
     - every pattern test fails on at least one copy
     - ``r16_pattern_bench.rst``
   * - r16e
     - ``5485484``'s patches
     - ``pattern_wrap`` added to the pattern run; sign-off ``--only design,bench``
     - not judged
     -
     -
     -
     -
     - pass (bench 18 of 18, 21 s); the run fails on a copy whose count keeps bit 15 at 0
     - ``r16_pattern_bench.rst``
   * - r17
     - ``8329ac3`` to ``0089635``, ECO on release 1.0's routed database
     - ECO stages to GDS; sign-off ``--only frozen,equiv,rtl``; clock report
     - +0.467 (global route, flow's estimate); -15.649 before repair
     -
     - +0.152 (global route)
     - none
     - router 0
     - 857 gates and 38 flops copied, 606 gates swept; 1,708 cells added
     - ``r17_eco_script.rst``
   * - r18
     - ``0089635``, ECO layout, bench without the pattern runs
     - whole sign-off of ``madang_dfe_eco1`` (29 min 35 s): FAIL on electrical, frozen, goals, record
     - +0.411 (sign-off)
     - 0.000
     - +0.143 (sign-off)
     - none
     - 0 (sign-off drc)
     - 1,708 added, 606 removed, 1 moved; 3,324 nets rerouted
     - ``r18_eco_first_signoff.rst``
   * - r18b
     - ``bfa4b7f``, ECO with start cells locked and scan enable copies
     - sign-off ``--only electrical,frozen,goals,slack,clocks,antenna,routing,equiv``; clock report
     - +0.582 (sign-off)
     - 0.000
     - +0.143 (sign-off)
     - none
     - router 0
     - 1,808 added, 606 removed, 0 moved; 3,328 nets rerouted; clock insertion 3.156 ns, skew 0.417 ns at ss
     - ``r18_eco_first_signoff.rst``
   * - r19
     - ``fbe0e72``, clean clone
     - whole build and ``make signoff`` (48 min 53 s): FAIL on ``record`` only; own checks, views and integration check pass
     - +0.582 (sign-off)
     - 0.000
     - +0.143 (sign-off)
     - none
     - 0 (sign-off drc)
     - 1,808 added, 606 removed; top ``out0_ready`` setup +0.523 against +2.331 in 1.0
     - ``r19_eco_clean_build.rst``
   * - r20
     - ``9a05e41``, clean clone, ready word kept
     - ``make signoff SIGNOFF_FLAGS=--record`` (49 min 59 s), SIGNOFF OPEN on the four rows; views, integration check
     - +0.616 (sign-off)
     - 0.000
     - +0.143 (sign-off)
     - none
     - 0 (sign-off drc)
     - 1,749 added, 606 removed; clock-pin slew 146.5 ps (limit 150)
     - ``r20_release_candidate.rst``
   * - r20b
     - ``9a05e41``, same clone
     - ``make signoff-1.0`` (45 min): release 1.0 SIGNOFF OPEN on the four rows, record within 2% of r14, own checks pass
     - +0.617 (sign-off)
     - 0.000
     - +0.113 (sign-off)
     - none
     - 0 (sign-off drc)
     - as r14
     - ``r20_release_candidate.rst``
   * - r21
     - ``31e5574``, release 1.1: whole build from a clean clone (``make signoff SIGNOFF_FLAGS=--record``, 46 min 17 s), then ``make handoff integration``
     - GDS, whole sign-off of ``madang_dfe_eco1`` (OPEN on the four ``tool:`` rows), own checks, views, integration check, record
     - +0.616 (sign-off)
     - 0.000
     - +0.143 (sign-off)
     - none
     - 0 (sign-off drc)
     - 49,917 placed; 1,748 added, 606 removed, 0 moved; 3,277 nets rerouted
     - ``r21_release.rst``
   * - r22
     - working tree at ``6d72921`` with ``eco/1.2`` (RTL patch as in ``72d7f12``)
     - bench of release 1.2 on its patched copy: simulator and sign-off's function checks, broken copies and injected faults
     -
     -
     -
     -
     -
     - bench 18 of 18, coverage 99.8% / 98.2%, mutants 96.7% / 80.0%; 21 of 21 faults caught
     - ``r22_revision_bench.rst``
   * - r23
     - working tree at ``72d7f12`` to ``e23e382``, release 1.1's patched copy
     - proofs that the four pattern faults of release 1.1 change no output
     -
     -
     -
     -
     -
     - 4 of 4 proved equivalent (7 proofs, both channels); 3 bad shadows give counterexamples
     - ``r23_pattern_fault_proofs.rst``
   * - r24
     - ``6d72921`` with the reset delay script, not committed; r21's sign-off run (release 1.1) and r15's extraction (release 1.0)
     - reset pins' fall to the outputs, by the timer on the sign-off extraction at both corners; SDF runs of ``reset_core`` and ``reset_reg``; integration check with the reset stage
     -
     -
     -
     -
     -
     - ``rst_core_n`` to ``out0_valid`` 11.381 ns at ss (1.0: 9.987), 3.464 to 3.834 ns at ff
     - ``r24_reset_to_output.rst``
   * - r25
     - working tree between ``72d7f12`` and ``83bea09``
     - release 1.2's metal-only ECO, six maps judged on the final report, the last by sign-off's timing, frozen, equiv, routing and antenna checks
     - +0.493 (sign-off, trial 6)
     - 0.000
     - +0.143 (sign-off)
     - none
     - 0 (router)
     - 0 added, removed, moved or resized; 31 spares used; 63 nets with changed pins, 76 rerouted (sign-off)
     - ``r25_metal_eco.rst``
   * - r26
     - ``d916729``, release 1.1 again: ``make signoff-1.1`` on a clean clone (59 min 0 s)
     - GDS of 1.0 and 1.1, whole sign-off of ``madang_dfe_eco1`` (OPEN on the four ``tool:`` rows), own checks
     - +0.616 (sign-off)
     - 0.000
     - +0.143 (sign-off)
     - none
     - 0 (sign-off drc)
     - as r21
     - ``r26_release_11_again.rst``
   * - r27
     - ``c2549cf``, release candidate 1.2: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone (62 min 16 s)
     - GDS of 1.0, 1.1 and 1.2, whole sign-off of ``madang_dfe_eco2`` (OPEN on the four ``tool:`` rows), own checks: scan shift and floorplan check failed on chain 0
     - +0.493 (sign-off)
     - 0.000
     - +0.143 (sign-off)
     - none
     - 0 (sign-off drc)
     - 49,917 placed; 0 added, removed, moved or resized; 76 nets rerouted
     - ``r27_release_candidate.rst``
   * - r28
     - ``c774bab``, release 1.2: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone (50 min 53 s), then ``make handoff integration``
     - GDS of 1.0, 1.1 and 1.2, whole sign-off of ``madang_dfe_eco2`` (OPEN on the four ``tool:`` rows), own checks, views, integration check, record
     - +0.493 (sign-off)
     - 0.000
     - +0.143 (sign-off)
     - none
     - 0 (sign-off drc)
     - 49,917 placed; 0 added, removed, moved or resized; 31 spares used; 76 nets rerouted
     - ``r28_release.rst``
   * - r29
     - ``c774bab``, release 1.0 again: ``make signoff-1.0`` in r28's clone (52 min 5 s)
     - whole sign-off of ``madang_dfe`` (OPEN on the four ``tool:`` rows), own checks
     - +0.617 (sign-off)
     - 0.000
     - +0.113 (sign-off)
     - none
     - 0 (sign-off drc)
     - as r14
     - ``r29_release_10_again.rst``
   * - r30
     - ``790e052`` scripts on r28's sign-off run and release 1.2's RTL
     - power by cell group and unit; load share of 114 register groups on the workload
     -
     -
     -
     -
     -
     - 151.8 mW (84.0 SRAM adder, 11.45 banks, 56.3 cells); 9.84 mW of local-gate saving, 5.39 in the half-bands
     - ``r30_power_record.rst``
   * - r31
     - between ``a5284c0`` and ``cbdecf4`` (44 local gates, 1.x layout settings), not committed as such
     - GDS; power and own clock report
     -
     -
     -
     -
     -
     - 139.56 mW; insertion 3.644 ns at ss (missed)
     - ``r31_v2_first_layout.rst``
   * - r32
     - ``9fc2cab``
     - GDS; its reports were lost with the machine
     -
     -
     -
     -
     -
     - not kept
     - ``r32_v2_split_local_gates.rst``
   * - r33
     - ``9e3667e``
     - global route, stopped by the stock power recovery (STA-0103)
     -
     -
     -
     - 579 tracks over the adjusted capacity, none short
     -
     - 3.568 m of global route
     - ``r33_v2_layout_recovery.rst``
   * - r34
     - ``9e3667e`` plus a recovery hook
     - GDS; power and own clock report
     - +0.51 (global route)
     -
     - +0.15 (global route)
     - none short
     -
     - 46,290 cells; 139.76 mW; insertion 4.282 ns at ss (missed)
     - ``r34_local_gate_depth.rst``
   * - r35
     - ``9e3667e`` with the working tree's clock scripts, nine layouts in folders of their own
     - clock tree, some to GDS
     -
     -
     -
     -
     -
     - latest sink 3.690 to 5.582 ns at ss
     - ``r35_local_gate_structures.rst``
   * - r36
     - working tree, then ``39d70f0``
     - GDS; power and own clock report
     -
     -
     -
     -
     -
     - 141.49 mW; insertion 3.482 ns at ss
     - ``r36_regional_gate_parts.rst``
   * - r37
     - ``39d70f0`` to ``4123ab6``
     - GDS; sign-off slack, electrical, clocks, power
     - +0.672 (sign-off, h16a)
     - 0.000
     - +0.109 (sign-off, h16a)
     - none short
     -
     - 141.58 mW; insertion 3.439 ns, skew 0.454 ns at ss
     - ``r37_release_candidate_layout.rst``
   * - r38
     - ``ed3e8fc``, release 2.0: ``make signoff`` on a clean clone, then ``make handoff integration``
     - whole sign-off of ``madang_dfe_v2`` (OPEN on the four ``tool:`` rows and the power goal), own checks
     - +0.802 (sign-off)
     - 0.000
     - +0.121 (sign-off)
     - none short
     - 0 (sign-off drc)
     - 37,869 synthesized, 47,113 placed without fill; 141.54 mW; insertion 3.483 ns, skew 0.477 ns at ss
     - ``r38_release.rst``
   * - r39
     - ``a0ca4d4``, release 1.2 again: ``make signoff-1.2`` on a clean clone (50 min 3 s)
     - whole sign-off of ``madang_dfe_eco2`` (OPEN on the four ``tool:`` rows), own checks
     - +0.493 (sign-off)
     - 0.000
     - +0.143 (sign-off)
     - none
     - 0 (sign-off drc)
     - as r28: the record check found all 17 figures equal
     - ``r39_release_12_again.rst``
   * - r40
     - ``3e6e501``'s routed layout of 2.0 (r38's), measured with the stage records of the clock report
     - clock tree taken apart stage by stage at ss and ff
     -
     -
     -
     -
     -
     - insertion 3.483 ns set by the calibration SRAM read registers; skew 0.477 ns
     - ``r40_v2_tree_stages.rst``
   * - r41
     - ``678f054`` with the settings of six trial layouts (t1 to t6)
     - GDS (t1, t2, t5); t3 and t4 stopped in routing, t6 after the tree
     -
     -
     -
     -
     -
     - insertion 3.544 (t1), 3.357 (t2), 3.325 ns (t5) at ss; t5 141.33 mW
     - ``r41_v21_first_layouts.rst``
   * - r42
     - ``23448fc`` (t9, whose settings it commits) and two trials before it (t7, t8)
     - GDS (t7, t9), t8 stopped in routing; sign-off slack, electrical, clocks, power on t9
     - +0.386 (sign-off, t9)
     - 0.000
     - +0.155 (sign-off, t9)
     - none short
     -
     - t9: 140.98 mW; insertion 3.034 ns, skew 0.393 ns at ss, gates 1.325 to 1.487 ns
     - ``r42_v21_tree_layouts.rst``
   * - r43
     - ``c658223``, release 2.1 candidate: ``make signoff`` on a clean clone
     - whole sign-off of ``madang_dfe_v2_1`` (OPEN on the four ``tool:`` rows and the power goal), own checks: reset delay failed
     - +0.386 (sign-off)
     - 0.000
     - +0.155 (sign-off)
     - none short
     - 0 (sign-off drc)
     - 140.98 mW; insertion 3.034 ns, skew 0.393 ns; ``rst_core_n`` to ``out1_valid`` 11.206 ns at ss, over the period
     - ``r43_v21_release_candidate.rst``
   * - r44
     - ``7523f99``, release 2.1: ``make signoff`` on a clean clone (37 min 51 s), then ``make handoff integration`` at ``9a4009f``
     - whole sign-off of ``madang_dfe_v2_1`` (OPEN on the four ``tool:`` rows and the power goal), own checks
     - +0.260 (sign-off)
     - 0.000
     - +0.149 (sign-off)
     - none short
     - 0 (sign-off drc)
     - 37,676 synthesized; 140.70 mW; insertion 3.055 ns, skew 0.386 ns at ss, gates 1.330 to 1.494 ns
     - ``r44_release.rst``
   * - r45
     - ``9a4009f``, release 2.0 again: ``make signoff-2.0`` on a clean clone (36 min 21 s)
     - whole sign-off of ``madang_dfe_v2`` (OPEN on the four ``tool:`` rows and the power goal), own checks
     - +0.802 (sign-off)
     - 0.000
     - +0.121 (sign-off)
     - none short
     - 0 (sign-off drc)
     - as r38: the record check found all 17 figures equal; routed DEFs of 2.0 and 1.0 equal to r38's
     - ``r45_release_20_again.rst``
   * - r46
     - work tree of ``f904d9d`` with the RTL repair of ``0fc397d``, release 2.2 trial: ``make gds``, then ``make signoff``
     - placement check failed once (converter pin register 50.8 um from its pins); then whole sign-off of ``madang_dfe_v2_2`` with 2.1's bench
     - +0.711 (sign-off)
     - 0.000
     - +0.128 (sign-off)
     - none short
     - 0 (sign-off drc)
     - 37,823 synthesized; 140.49 mW; insertion 3.006 ns, skew 0.375 ns at ss; FAIL on 2.1's ``revision`` check and the tool rows
     - ``r46_v22_trial.rst``
   * - r47
     - ``2538c79``, release 2.2: ``make signoff`` on a clean clone (81 min 56 s), then ``make handoff integration`` in r46's work tree at ``17a373c``
     - whole sign-off of ``madang_dfe_v2_2`` (OPEN on the four ``tool:`` rows and the power goal), own checks, integration
     - +0.711 (sign-off)
     - 0.000
     - +0.128 (sign-off)
     - none short
     - 0 (sign-off drc)
     - 37,823 synthesized; 140.49 mW; insertion 3.006 ns, skew 0.375 ns at ss, gates 1.345 to 1.498 ns; routed DEF equal to r46's
     - ``r47_release.rst``
