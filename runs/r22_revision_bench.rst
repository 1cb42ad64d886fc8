r22: testbench for the revision code
====================================

Release 1.2 returns the release code 0x12 at ``REVISION`` (0x05). The code is
the constant ``REVISION_VALUE`` of ``register_port``, read through one new item
of the read multiplexer (``eco/1.2/10_rtl_revision.patch``). We added the test
``revision`` and a read of the code in ``memories`` as
``eco/1.2/20_tb_revision.patch``, which applies after release 1.1's patches and
the RTL patch. The model has no register map, so it needs no change and there
is no ``30_model_revision.patch``. No fault was found in the RTL patch.

All runs here are on copies made by ``scripts/eco_source.py`` from the working
tree at ``6d72921``, with ``eco/1.2`` not yet committed::

    python3 scripts/eco_source.py --out build/h_bench/source --design build/h_bench/design.json \
        eco/*.patch eco/1.2/*.patch

A copy made the same way at ``72d7f12``, which commits the RTL patch, has the
same RTL, bench and ``design.json``. Only the bench's README changed after the
runs below, and with it ``scripts/bench.py`` passed 12 of 12 again, and
``signoff run ... --only lock,design,bench --out build/h_bench/signoff_final``
passed bench 18 of 18.

The bench
---------

On the patched RTL the bench of release 1.1 failed one run (sign-off's bench,
17 of 18 items, ``build/h_bench/signoff_ref``), because ``memories`` read 0x05
among the unlisted addresses and expected 0::

    BENCH FAIL 11476339 unlisted address: register 05 reads 00000012, expected 00000000 under mask ffffffff

``memories`` now reads ``REVISION`` whole after the reset values, and 0x06
takes the place of 0x05 among the unlisted addresses. The new test joins the
pattern run of ``design.json`` at its end, so the bench stays at twelve runs and
the earlier tests of that run keep their random draws. The longer watchdog of
``pattern_wrap`` now applies to every run that lists it, not only to one that
ends with it. The pattern run, 3.6 ms of simulated time against a watchdog of
1.5 ms without it, passes.

.. list-table::
   :header-rows: 1

   * - part of ``revision``
     - accesses
     - expected
   * - idle, after the common prime
     - one read
     - 0x00000012
   * - window open, random ready at 35% low, pattern bits written
     - 18 reads between ``CONTROL`` writes, SRAM reads and reads of
       ``CYCLE`` and ``GAIN``
     - the code, and the data and pattern streams exact
   * - streams idle
     - writes of ``FFFFFFFF``, 0, ``FFFFFFED``, 0x12, 0x13 and a random word
     - write data 0, then 0x05 the code, ``STATUS`` 0, 0x06 and 0x07 0,
       ``CONTROL`` as written, and 25 registers unchanged over all six
   * - two register resets in traffic
     - a read raised during the reset, one in the first ``clk_reg`` cycle
       after it
     - the code
   * - reset of each converter in traffic
     - a read in the first ``clk_reg`` cycle after it
     - the code
   * - core reset in traffic
     - a read in the first ``clk_reg`` cycle after it
     - the code
   * - eight core resets that meet a read, streams idle
     - the read, then one more read
     - see below, then the code

What a core reset does to a read of 0x05 depends on where it falls. We swept
60 resets from 2 to 420 ns after ``reg_req`` in a first version of the test
(seed 1). The read returned the code up to 59 ns, 0 from 65 to 257 ns, and the
code again from 263 ns, where ``reg_ack`` had already risen. The front end
takes a request at the first rising ``clk_reg`` edge and sends it to the core
three edges later, unless by then its copy of the core reset, which takes two
edges, shows the reset. A reset before the second edge therefore holds the read
back until the reset ends, and the read is performed then. ``revision`` lets
two resets fall within 15 ns of ``reg_req`` and accepts 0 or the code, five from
the third rising edge on and before ``reg_ack`` and expects 0, and one while
``reg_ack`` is high and expects the code. The third edge leaves one cycle of
margin for a request that the front end takes a cycle late. A check fails the
run if one of the five resets comes after ``reg_ack``.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``scripts/bench.py`` in the copy, the simulator (``build/h_bench/logs/final``)
     - 12 passed, 0 failed; the pattern run 3.3 s
   * - ``+test=revision`` alone, ``+seed=1`` to ``16``
     - 16 passed; each ``core resets across a REVISION read: 5 returned 0, 3 the code``
   * - pattern run, seed 1
     - ``test revision at cycle 318159``, run ends at 327,318 cycles

``revision`` adds 9,159 ``clk_core`` cycles (102 us) to a run of 3.6 ms, about
1% of the bench's simulated time. Wall times did not compare on the shared
machine (load average about 10). Sign-off's bench alone (``--only bench``)
gave 8.7 s of simulation with the patch (``build/h_bench/signoff_bench``) and
7.1 s on the copy without it (``build/h_bench/signoff_ref``). The two are not
like for like, because there ``memories`` fails as above and stops at its
error. The pattern run took 3.6 s with the patch and 3.8 s without it.

Sign-off's function checks
--------------------------

``signoff run signoff/madang_dfe_eco2.toml -D eco=build/h_bench -j 4 --only
lock,design,bench,coverage,mutants --out build/signoff/h_bench``, 4 min 56 s.
The report's inputs name ``build/h_bench/design.json`` and the copy's files,
so the variable reaches ``design``. The lock check passed (0 of 27 locked files
missing or changed)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  coverage     3 of 3 items passed, 72 s
            note: lines: 99.8% by the design's own bench alone, which is what binds at a release
            note: branches: 98.2% by the design's own bench alone, which is what binds at a release
    PASS  bench        18 of 18 items passed, 93 s
    PASS  mutants      2 of 2 items passed, 295 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r21)
     - release 1.2 copy (``build/signoff/h_bench``)
   * - coverage, lines and branches
     - 99.6%, 98.0%
     - 99.8%, 98.2% (950 of 952, 446 of 454)
   * - mutants, all and control, with the probe bench
     - 30 of 30, 18 of 20 (r16)
     - 30 of 30, 18 of 20
   * - mutants, all and control (design's bench)
     - 96.7%, 80.0%
     - 96.7%, 80.0%
   * - mutants in the new logic
     -
     - none drawn

The survivors are 101 and 110, both proved equivalent for release 1.0. The draw
put no mutant on the three new lines (``register_port.sv`` lines 67, 75 and 244
of the copy). Sign-off shortens the pattern run's name in its items to
``...,pattern_wrap,r``, and its command line carries the whole list.

Faults in the new logic
-----------------------

We put 21 single faults of the kinds that the mutant check draws into the new
lines of the copy's RTL, with every ``assert property`` of the RTL taken out,
and ran the whole bench on each in the simulator with the copy's
``scripts/bench.py`` (``build/h_bench/faults``, made by the scratch script
``build/h_bench/tools/faults.py``, which is not committed). All 21 are caught
and none survive.

.. list-table::
   :header-rows: 1

   * - fault
     - runs that fail
     - first failure
   * - one bit of ``REVISION_VALUE`` inverted, each of the 8
     - ``memories``, pattern run
     - REVISION: register 05 reads 00000013, expected 00000012 under mask
       ffffffff (bit 0; the others read 10, 16, 1a, 02, 32, 52 and 92)
   * - bit 0 of ``ADDR_REVISION`` inverted (0x04)
     - ``calibration``, ``memories``, ``collisions``, ``writeback``,
       ``reset_core``, pattern run
     - STATUS reset value: register 04 reads 00000012, expected 00000000
       under mask 0000001f (``memories``), since the new item comes before
       ``ADDR_STATUS``
   * - bits 1 to 7 of ``ADDR_REVISION`` inverted (0x07, 0x01, 0x0D, 0x15,
       0x25, 0x45, 0x85), and 0x06
     - ``memories``, pattern run
     - REVISION: register 05 reads 00000000, expected 00000012 under mask
       ffffffff
   * - the item dropped, or its condition inverted (the code for every
       address that no other item takes, 0 at 0x05)
     - ``memories``, pattern run
     - the same
   * - bit 8 or bit 31 of the read value stuck at 1
     - ``memories``, pattern run
     - REVISION: register 05 reads 00000112 (80000012), expected 00000012
       under mask ffffffff

Broken copies
-------------

Each check was seen to fail on a deliberately broken copy of the RTL, with the
assertions taken out (``build/h_bench/broken``). The first failure is that of
``+test=revision`` alone. Where another check of the test fails first, the
check that the copy aims at fails later in the same run.

.. list-table::
   :header-rows: 1

   * - copy
     - runs of the bench that fail
     - first failure of ``revision`` alone
   * - code 0x13
     - ``memories``, pattern run
     - REVISION: register 05 reads 00000013, expected 00000012 under mask
       ffffffff. Every check against the code fails in the run, among them
       "REVISION read met early by core reset 0 returned 00000013" and
       "REVISION read acknowledged before core reset 7 returned 00000013".
   * - bit 8 of the code set
     - ``memories``, pattern run
     - REVISION: register 05 reads 00000112, expected 00000012 under mask
       ffffffff
   * - code also at 0x04
     - ``calibration``, ``memories``, ``collisions``, ``writeback``,
       ``reset_core``, pattern run
     - STATUS after clearing: register 04 reads 00000012, expected 00000000
       under mask 0000001e, then "STATUS after a write of ffffffff to
       REVISION"
   * - code also at 0x06
     - ``memories``, pattern run
     - address 06 after a write of ffffffff to REVISION: register 06 reads
       00000012, expected 00000000 under mask ffffffff (``memories``:
       unlisted address: register 06 reads 00000012)
   * - code also at 0x07
     - ``memories``, pattern run
     - address 07 after a write of ffffffff to REVISION: register 07 reads
       00000012, expected 00000000 under mask ffffffff
   * - a write to 0x05 lands in ``CONTROL``
     - pattern run
     - out0: CONTROL reads the pattern bit 1, the last write gave 0, then
       "CONTROL after a write of ffffffff to REVISION"
   * - a write to 0x05 lands in ``COMMAND``
     - pattern run
     - STATUS after a write of ffffffed to REVISION: register 04 reads
       00000001, expected 00000000 under mask ffffffff
   * - a write to 0x05 lands in ``MEM_ADDR``
     - pattern run
     - register after the writes to REVISION: register 30 reads 00000878,
       expected 00000cac under mask ffffffff
   * - ``REVISION`` a register, reset to 0x12 and written at 0x05
     - pattern run
     - REVISION after a write of ffffffff: register 05 reads 000000ff,
       expected 00000012 under mask ffffffff
   * - a write to 0x05 returns the code
     - pattern run
     - reg_rdata is 00000012 for a write of address 05
   * - code 0 until an access ends after a core reset
     - pattern run
     - REVISION in the first clk_reg cycle after the core reset: register 05
       reads 00000000, expected 00000012 under mask ffffffff
   * - code 0 until an access ends after a register reset
     - pattern run
     - REVISION read raised during the register reset ended with ack 1 and
       data 00000000
   * - code 0 from a converter reset until an access ends
     - pattern run
     - REVISION in the first clk_reg cycle after the reset of converter 0:
       register 05 reads 00000000, expected 00000012 under mask ffffffff
   * - code 0 while a channel runs
     - pattern run
     - REVISION in traffic: register 05 reads 00000000, expected 00000012
       under mask ffffffff
   * - the front end answers a read of 0x05 itself
     - pattern run
     - REVISION read cut by core reset 2 returned 00000012, expected 0
   * - the front end never acknowledges a cut request
     - ``reset_core``, pattern run
     - no reg_ack for the REVISION read met by core reset 2
   * - the front end settles for one cycle, not three
     - pattern run
     - core reset 5 fell after reg_ack of the REVISION read

Open
----

* The table of ``REVISION`` in ``doc/interface.rst`` says that a core reset
  while a read of 0x05 is outstanding gives ``reg_rdata`` 0. With the RTL this
  holds from the second rising ``clk_reg`` edge after ``reg_req``. A reset
  before that edge gives the code, because the front end performs the read
  after the reset, as the register port's table allows for a write that the
  core had not taken. The bench accepts either there. The document or the RTL
  should be made to agree.
* The test's window for a cut read rests on the front end's timing. A front
  end that acknowledges sooner fails the run at the check above, and one that
  takes the read two cycles late would hold back the reads that the five
  resets meet, which would then return the code and fail the run.
* Every fault of the new logic is caught by ``memories`` and the pattern run
  alone, the only runs that read 0x05. The address at 0x04 is also caught by
  the four runs that read ``STATUS``.
* Not run: ``gatesim`` and the bench on the synthesized netlist of release
  1.2, the probe bench on its own in the simulator (it ran inside sign-off's
  coverage and mutant checks, where every run must pass), the model's tests
  (no change), other mutant draws (``--seed``) and the bench at seeds other
  than 1 in sign-off. That releases 1.0 and 1.1 read 0 at 0x05 is not checked
  here.
