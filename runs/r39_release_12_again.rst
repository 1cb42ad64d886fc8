r39: release 1.2 again
======================

``make signoff-1.2`` on a clean clone of ``a0ca4d4`` (the commit that
records r38), 50 min 3 s, exit 0, with CI running beside it for its first 17 minutes. It built
release 1.0 to its routed database, 1.1's functional ECO and 1.2's
metal-only ECO from the committed files, ran the sign-off command on
``signoff/madang_dfe_eco2.toml`` and then the own checks on 1.2's layout::

    PASS  equiv        6 of 6 items passed, 362 s
    PASS  frozen       9 of 9 items passed, 419 s
    PASS  routing      6 of 6 items passed, 601 s
    PASS  rtl          7 of 7 items passed, 920 s
    OPEN  lvs          10 of 11 items passed, 1191 s
    PASS  drc          3 of 3 items passed, 1814 s
    PASS  goals        8 of 8 items passed, 0 s
            note: nets_rerouted = 76, with no bound
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN madang_dfe_eco2 (not signed off): 27 passed; open: macros, grid, ir, lvs; not applicable: rebuilt, levels, faults

The open checks are r28's four ``tool:`` rows. The ``record`` check compared
the run's 17 figures with r28's rows of ``runs/signoff.csv`` and found them
equal (setup +0.493 ns, power 151.77 mW, 76 nets rerouted among them); r28
ran with ``--record`` and so had no row to compare with. Every own check on 1.2's layout passed, as in r28: gating share, clock
report at both corners, the checks' cases, scan shift, four-state, supply,
IR, the reset runs with delays and the floorplan check.

Before it, release 1.0's routed DEF was built twice in folders of their own
from the scripts of the session's last commits, and both equal the one that
the session's first commit built, byte for byte: the changes for release 2.0
act only where ``flow/config_v2.mk`` sets their variables.
