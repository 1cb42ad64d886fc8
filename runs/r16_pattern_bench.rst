r16: testbench and model for the pattern mode
=============================================

Release 1.1 adds a test pattern to each output stream (``PATTERN_CHN`` in
``CONTROL``). We taught the bench's reference the mode and added the five runs
that the design review names, as ``eco/20_tb_pattern.patch``, and gave the
model the same rule in ``eco/30_model_pattern.patch``. Both apply after
``05_tb_reset_sampling`` and ``10_rtl_pattern``. No fault was found in the RTL
patch.

The bench
---------

The checker reads each ``CONTROL`` write at the ports, with the time at which
``reg_req`` rose and the time at which ``reg_ack`` rose, and judges every sample
by the edge at which it was presented. A sample presented before ``reg_req``
keeps the old mode, one presented after ``reg_ack`` takes the new one, and the
stream may change once in between. A pattern sample must carry the count of
pattern samples sent since the mode was entered, and it stands for one output
of the run, so the data before and after it is still compared exactly. A write
cut by either reset stays open until ``CONTROL`` is read back.

The first trial of ``pattern_reset_core`` failed on the correct RTL with
"pattern sample 00000017, expected 0001fffe". The first output of a run after
a core reset was ``0000ffff`` as data, which the checker had taken for the
first pattern sample while a cut write was open. Such a sample now waits for
the next one, which is ``0001fffe`` only if it was the pattern.

Sign-off allows twelve runs of a bench ("bench/runs: 16 runs (at most 12)"
with the five as separate runs), and release 1.0 has eleven. ``+test`` now
takes names joined by commas, and the five tests share one run after one
bring-up. Each still runs alone.

.. list-table::
   :header-rows: 1

   * - test
     - clk_core cycles
     - samples checked (pattern)
   * - ``pattern_mode`` (with the common prime)
     - 4,647
     - both channels, set and clear mid-stream, three writes while a sample
       waits, stalls of 32, 31+1 and 48 cycles (3 dropped a channel)
   * - ``pattern_idle``
     - 2,502
     - seven pattern runs of 12 or 13 samples, one strobe tried
   * - ``pattern_reset_core``
     - 6,565
     - 2 of 8 cut writes performed after the reset
   * - ``pattern_reset_adc``
     - 2,175
     - both channels in turn
   * - ``pattern_reset_reg``
     - 1,813
     - 6 of 8 cut writes performed
   * - all five, one run
     - 17,799 (198 us)
     - 2,356 and 2,355 (1,042 and 957)

The run takes 0.33 s in sign-off's bench and 0.7 to 1.1 s in the simulator.
The whole bench went from 6.4 s to 6.0 s of simulation in sign-off, which is
within the spread between runs.

Sign-off's function checks
--------------------------

``signoff run signoff/madang_dfe_eco1.toml --only
lock,design,bench,coverage,mutants --out build/signoff/eco1-function`` on the
copy of ``make eco-source`` at ``fbe0e72``, 2 min 44 s::

    PASS  bench        18 of 18 items passed, 25 s
    PASS  coverage     3 of 3 items passed, 27 s
    PASS  mutants      2 of 2 items passed, 163 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r14)
     - release 1.1 (``eco1-function``)
   * - mutants, all, with the probe bench
     - 30 of 30
     - 30 of 30
   * - mutants, control, with the probe bench
     - 18 of 20
     - 18 of 20
   * - mutants by the design's bench alone
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - mutants in the new logic
     -
     - 1 of 1
   * - lines, branches
     - 99.4%, 97.8%
     - 99.6%, 98.0%

The draw put one mutant in the new logic, mutant 0 (``out_data[20]`` inverted
in the pattern multiplexer, data side), caught by ``backpressure``. The
survivors are 101 and 110, both proved equivalent for release 1.0, and 14, 96
and 100 are again caught by the probe bench alone. The probe bench builds and
passes on the patched copy. The new logic is about 50 lines in four files, so
two more draws (``--seed 2`` and ``--seed 3`` on a scratch copy) put no mutant
in it.

Faults in the new logic
-----------------------

We therefore put 24 single faults of the kinds that the mutant check draws into
the pattern logic of the patched RTL, with the RTL's assertions taken out, and
ran the whole bench on each in the simulator. 19 are caught, all by the pattern
run alone except three that send pattern samples where none were written
(caught by 4, 11 and 12 runs). The five that survive:

.. list-table::
   :header-rows: 1

   * - fault
     - why it survives
   * - ``pattern_seen`` without reset
     - equivalent: it is used only with ``took``, which the reset clears
   * - ``pattern_write`` on every ``CONTROL`` write, or on the OR of the
       written and the held bit
     - equivalent at the ports: an extra gate edge with the bit unchanged
       moves nothing, since ``took`` is low while idle
   * - ``pattern_write`` without reset
     - equivalent from a start of zeros; it is set at the first edge
   * - bit 15 of ``pattern_count`` stuck at 0
     - needs 32,768 pattern samples of one stretch (1.6 ms of traffic)

The wake with its two bits swapped survived until ``pattern_idle`` cleared and
set each channel alone while idle, with the other channel's count going on.
It now fails with "out0: pattern sample 000cfff3, expected 0000ffff".

Broken copies
-------------

Each run was seen to fail on a deliberately broken copy of the RTL patch,
without assertions, with each test run alone in the simulator. The first
failure of each:

.. list-table::
   :header-rows: 1

   * - copy
     - fails
     - first failure
   * - count held when the bit clears
     - ``pattern_mode``, ``pattern_idle``, ``pattern_reset_reg``
     - out1: pattern sample 0018ffe7, expected 0000ffff (``pattern_idle``)
   * - multiplexer selects ``pattern_seen``
     - ``pattern_mode``, ``pattern_reset_reg``
     - out1: output 404 of the run from sample 1539 is 0001fffe, expected
       dec51122 (``pattern_mode``)
   * - ``pattern_write[0]`` left out of ``ch_access``
     - ``pattern_idle``
     - out0: pattern sample 0018ffe7, expected 0000ffff
   * - a write toggles the bits
     - all five
     - out0: pattern sample 1453c638, expected 0015ffea (``pattern_mode``)
   * - the converter reset clears the count (``pattern & ~phase_lost``)
     - ``pattern_reset_adc``
     - out0: pattern sample 0000ffff, expected 0039ffc6
   * - count without the core reset
     - ``pattern_reset_core``
     - out0: pattern sample 0017ffe8, expected 0000ffff
   * - ``CONTROL`` reads 13:12 as 0
     - all but ``pattern_idle``
     - out0: the stream changed to the pattern, but CONTROL reads the
       pattern bit 0 (``pattern_reset_core``)

The count without its core reset is caught only because the channels stay idle
after the reset in ``pattern_reset_core``. With the window open the count is
cleared at the first gated edge anyway, since the bit is then 0.

The model
---------

``stream_out`` takes the pattern bit at each edge and loads ``{P, ~P}`` in
place of the sample. Five new tests cover the words, set and clear under
stalls, no gap at a drop, the restart after a clear while idle and the wrap
at 65535. ``python3 model/test_model.py`` in the copy: 30 passed, 0 failed.

Open
----

* The wrap from 65535 to 0 was not reached at the ports, and neither was bit
  15 of the count, whose stuck-at-0 fault survived. This is answered below.
* ``gatesim`` (the bench on the ECO's netlists) was not run here.
* The draws of ``--seed 2`` and ``--seed 3`` leave survivors in release 1.0's
  logic (86.7% and 83.3% of all by the design's bench, the second below the
  bar), for example the mark clear of ``register_port.sv:451`` and the
  ``DROP_COUNT`` clear of line 416. They are not answered here.
* With the pattern mode on in every sample (the inverted select), ``writeback``
  loops in zero time in its search for a step size that changes the set, since
  the capture it trains on is empty. Sign-off counts a hang as caught, but a
  run in the simulator needs an outer time limit.
* One branch of ``reg_frontend.sv`` (``reg_rdata`` cleared while a core reset
  cuts an acknowledged request) was reached in a trial run and is not reached
  now. The runs' random draws moved with the added writes.

The wrap run
------------

``pattern_wrap`` joined the pattern run of ``design.json`` afterwards: both
bits set and a window of 300,000 cycles, 67,592 and 67,603 pattern samples on
the two channels. In the simulator the whole pattern run took 2.1 s and
passed. On a copy whose count keeps bit 15 at 0 it failed at once::

    BENCH FAIL 1837485876 out0: pattern sample 0000ffff, expected 80007fff

``signoff run signoff/madang_dfe_eco1.toml --only design,bench`` with it:
design 14 of 14, bench 18 of 18, 21 s.
