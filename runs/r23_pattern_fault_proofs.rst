r23: proofs of the pattern faults
=================================

Run r16 left four faults in release 1.1's pattern logic that the testbench
does not catch and that it judged equivalent at the ports by argument alone:
``pattern_seen`` without reset, ``pattern_write`` raised on every ``CONTROL``
write, ``pattern_write`` raised on the OR of the written and the held bit, and
``pattern_write`` without reset ("equivalent from a start of zeros"). We
proved all four with SymbiYosys, as mutants 101 and 110 of release 1.0 were
proved. None needs a bench test. The method is in ``tests/mutants/README.rst``
and the runner is ``scripts/prove_pattern_fault.py``.

All runs are on the working tree at ``c2549cf`` with the new files not yet
committed. ``eco/*.patch``, ``rtl`` and the macro and gate models are as at
``6d72921``. Each run makes its own copy of the sources with
``scripts/eco_source.py`` and ``eco/*.patch``, as the first copy was made::

    python3 scripts/eco_source.py --out build/h_proofs/source --design build/h_proofs/design.json eco/*.patch

Proofs
------

The seven proofs were run one after another, as ``make mutant-proofs`` would
run them, each with::

    python3 scripts/prove_pattern_fault.py --fault FAULT --channel N

The seen proof is on ``stream_out`` alone and runs once. A wake proof first
proves the receiver lemma (under 1 s), then checks that every register of the
channel is compared, then runs the two copies of the channel on z3 at depth 3.
From the log of one::

    2329 register bits of the channel checked, each compared at every edge or where it is read
    SBY  4:01:46 [proof] summary: engine_0 (smtbmc z3) returned pass for induction
    SBY  4:01:46 [proof] summary: successful proof by k-induction.
    fault wake_no_reset on channel 0: EQUIVALENT, proved by 3-induction from reset (.../pattern_wake_no_reset_ch0)

.. list-table::
   :header-rows: 1

   * - fault
     - channel
     - result
     - time
   * - ``seen_no_reset``
     - \-
     - equivalent
     - 1.0 s
   * - ``wake_every_write``
     - 0
     - equivalent
     - 63.7 s
   * - ``wake_every_write``
     - 1
     - equivalent
     - 60.7 s
   * - ``wake_or``
     - 0
     - equivalent
     - 53.0 s
   * - ``wake_or``
     - 1
     - equivalent
     - 33.8 s
   * - ``wake_no_reset``
     - 0
     - equivalent
     - 40.6 s
   * - ``wake_no_reset``
     - 1
     - equivalent
     - 40.2 s

The seven took 4 min 53 s in all. Earlier runs of the same proofs, four side by
side, took 60 to 67 s each. The loop meant for ``make mutant-proofs`` also ran
from a scratch makefile that includes the project's Makefile
(``build/h_proofs/make/trial.mk``, target ``pattern-proofs``). It printed the
seven verdicts and exited 0 after 5 min 23 s, with another proof running on a
second thread.

``wake_no_reset`` holds for any start state shared by the two designs, the
mutant's register included, with ``rst_core_n`` low in the first cycle. The
bench drives ``rst_core_n`` low from time 0, so no random start of sign-off's
gate simulation can show this fault at the outputs. With ``--unmasked`` (below)
the same proof shows that such a start does add edges in reset: the mutant's
register starts at 1 and the gate of channel 0 opens while the core reset is
low. Those edges only load the coefficient register, which is not read until a
slot has loaded it again.

Bad inputs
----------

Each proof was seen to fail. ``seen_stuck`` and ``wake_missing`` are faults
that do change the outputs, and ``--unmasked`` compares the five ``cmac``
registers that the wake proof otherwise compares only where they are read.

.. list-table::
   :header-rows: 1

   * - command (``scripts/prove_pattern_fault.py`` and)
     - result
     - time
   * - ``--fault seen_stuck``
     - the induction step fails at ``pattern_seen_proof.sv:29``
     - 1.6 s
   * - ``--fault seen_stuck --bmc 12``
     - counterexample from reset in step 3, a sample taken with the bit clear
     - 1.4 s
   * - ``--fault wake_missing``
     - the induction step fails at ``wake_proof.sv:109``
     - 33.7 s
   * - ``--fault wake_missing --bmc 16``
     - counterexample in step 6, at ``wake_proof.sv:109``: a write sets both
       bits while the channel is idle and only the design wakes it
     - 10.5 s
   * - ``--fault wake_every_write --unmasked``
     - the induction step fails at ``wake_proof.sv:105``
     - 37.2 s
   * - ``--fault wake_every_write --unmasked --bmc 16``
     - counterexample in step 7: a write leaves both bits clear, the mutant
       opens the idle channel's gate and ``coef_i`` and ``coef_q`` differ
     - 12.9 s
   * - ``--fault wake_or --unmasked --bmc 16``
     - counterexample in step 10: a write keeps bit 0 set and sets bit 1, the
       design wakes channel 1 and the mutant both
     - 43.3 s
   * - ``--fault wake_no_reset --unmasked --bmc 8``
     - counterexample in step 1: in reset, the mutant's register starts at
       ``01``, and ``coef_q`` differs after the added edge
     - 10.8 s

The script's own checks were seen to fail on broken copies, each ending
without an answer (exit 2):

* ``cmac_views.svh`` without the two operand views. The free products then
  leave ``data_i`` and ``data_q`` without a reader, and Yosys removed them
  with the equalizer's delay line: "registers of the channel that the
  proof does not compare: u_channel.u_equalizer.history,
  u_channel.u_equalizer.in_data, u_channel.u_equalizer.u_cmac0.data_i,
  u_channel.u_equalizer.u_cmac0.data_q".
* A copy whose ``busy`` in ``stream_out`` also reads ``pattern_seen``:
  "stream_out.sv reads pattern_seen where the proof does not look".
* A copy that drives ``scan_out[0]`` from ``pattern_write[0]``: "madang_dfe.sv
  reads pattern_write where the proof does not look".

What failed on the way
----------------------

The first wake proof compared the full multipliers of both copies, and yices
spent 93 s on one induction step, which then failed on a helper that was too
weak. With free products and the helpers in place, yices had not finished the
induction after 15 minutes and the run was stopped. ABC's ``pdr`` gave no
answer in 5 minutes, with the cuts below and without them. Cutting the
half-band trees and the equalizer's sums into shared inputs brought yices to
about 2 minutes, and z3 to about 1. Without the cuts (the script's
``SHARED_NETS`` set to no net for one run, with ``--timeout 800``) z3 gave no
answer, and the script ended the run as undecided (exit 2)::

    fault wake_every_write on channel 0: UNDECIDED, no answer within 800 s (.../proof_wake)

The first cut passed in 6 s, but it was not sound. Yosys's ``opt_clean`` had
removed every register that fed only the cut logic, so the delay lines, the
pair sums and the operands of ``cmac`` were no longer compared (519 of 2,329
register bits were left). The registers are now exposed before the cut, and
the script compares the registers of the proof against those of the unchanged
channel before each run.

A model of the banks in which read data is good only after an edge that reads
failed its induction: the read flags of the two copies differed in a state that
the design does not reach, and ``read_data`` then differed. A helper would need
the bank of the access, and the free address inputs of the proof need not hold
it from the access to the wait, as the masters do. We kept read data shared at
every edge, with the argument under "Limits" in the README.

The unknown-output check
------------------------

Both forms of ``wake_no_reset``, a register that holds through the reset and
one without any reset, were also run through the unknown-output check on the
patched copy, with the changed ``register_port.sv`` standing in for the
copy's, for example::

    cd build/h_proofs/source && python3 scripts/xcheck.py \
        --swap ../../mutants/pattern_xcheck/hold/register_port.sv --work ../../mutants/pattern_xcheck/hold/run

Both pass, as the unchanged copy does::

    XCHECK PASS: 13 control outputs known from reset on
    simulation: exit 0, 0.3 s, log .../pattern_xcheck/hold/run/simulation.log

Not run
-------

* The bench and sign-off's gate simulation on the four mutants. r16 ran the
  bench on them in the simulator.
* The equivalence checker of the flow. It gave no answer on 101 and 110.
* ``TAPS`` other than 4, and the bad inputs on channel 1.

``make mutant-proofs`` now runs the seven proofs side by side after the three
of release 1.0: all ten passed in 1 min 47 s of wall time, with a whole
sign-off running beside them.
