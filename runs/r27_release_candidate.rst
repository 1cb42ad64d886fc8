r27: release candidate 1.2
==========================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``c2549cf``,
62 min 16 s, with ``make signoff-1.1`` of r26 finishing beside it for the
first ten minutes. It built release 1.0, 1.1 and 1.2 from the committed files
and ran the sign-off command on ``signoff/madang_dfe_eco2.toml``::

    PASS  equiv        6 of 6 items passed, 419 s
    PASS  frozen       9 of 9 items passed, 492 s
    PASS  routing      6 of 6 items passed, 597 s
    PASS  rtl          7 of 7 items passed, 887 s
    PASS  drc          3 of 3 items passed, 2132 s
    PASS  goals        8 of 8 items passed, 0 s
            note: nets_rerouted = 76, with no bound
    SIGNOFF OPEN madang_dfe_eco2 (not signed off): 26 passed; open: macros, grid, ir, lvs; not applicable: rebuilt, levels, faults, record

The four open checks are the ``tool:`` rows that releases 1.0 and 1.1 have.
Setup +0.493 ns (func, ss_100C_1v60, at ``core_rdata[0]``), hold +0.143 ns
(ff_n40C_1v95), 0 cells added, removed, resized or moved, DRC 0.

What failed
-----------

Two own checks failed on chain 0, which the layout had not broken::

    FAIL chain 0: cut after u_regs.core_rdata[6]$_DFFE_PP0P_: no scan input or scan_out[0] follows
    FAIL  scan_en reaches 7289 of 7292 scan flops through buffers

The scan shift flush and the final floorplan check traced chains through
buffers and inverters only, and scan enables from ``scan_en`` through buffers
only. Release 1.2 puts a spare multiplexer between two registers of chain 0
for each of bits 2 to 4 (``A1`` the chain, ``S`` a scan enable net), and
drives those registers' scan enables with ``scan_en`` OR the read of 0x05.
The flush then shifted 1,108 of chain 0's 1,156 flops and read X at
``scan_out[0]``.

Both checks now follow a multiplexer whose select ``scan_en`` holds while it is
high, and take a scan enable as good where ``scan_en`` forces it high through
buffers, inverters and gates that one input forces. On this layout the flush
passes all nine chains (1,156 flops in chain 0, 0 wrong of 77 checked) and the
floorplan check finds 7,292 of 7,292 flops in chains and enabled. A chain
through a multiplexer on a free select fails (case ``scan_mux_select_free``),
and the floorplan check failed on copies of this DEF with the multiplexer's
select or the NOR's scan input moved to ``u_regs.bank_we``.

The other own checks passed: gating, clock report, the checks' own cases,
four-state, supply, IR (7.905 mV VGND, 6.931 mV VPWR), the four reset runs with
delays at both corners and the reset delays (``rst_core_n`` to ``out0_valid``
11.388 ns at ss, 3.466 to 3.835 ns at ff). The release run r28 repeats the
whole build with the fixed checks.
