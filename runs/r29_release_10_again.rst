r29: release 1.0 rebuilt and signed off again
=============================================

``make signoff-1.0`` in the clone of r28 (``c774bab``), whose release 1.0
scripts equal those of the release commit, 52 min 5 s. It reused the clone's
1.0 database, ran the sign-off command on ``signoff/madang_dfe.toml`` and
then the own checks on 1.0's layout, the reset delays and the new scan tracing
among them::

    SIGNOFF OPEN madang_dfe (not signed off): 26 passed; open: macros, grid, ir, lvs; not applicable: frozen, rebuilt, levels, faults

The open checks are the four ``tool:`` rows, as in r14. Setup +0.617 ns
(func, ss_100C_1v60), hold +0.113 ns (ff_n40C_1v95), power 151.2 mW,
clock-pin slew 122.4 ps, 48,773 cells placed: r14's figures. The own checks
ended with 0 failed. Release 1.0 therefore still ends as in r14.
