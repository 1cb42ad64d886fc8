Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported the
faults that they could show. A second reading of the plan later added the cases
S1 to S6. The table keeps each failing case, its severity (high: a requirement
fails or the design cannot be built as planned; medium: a likely miss or large
rework), the fix, and the test or run that covers it. Bench runs are named by
their ``+test`` argument (``tb/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The window strobe is registered on ``clk_core``, so the first admitted
       sample has a random converter phase. With phase 1 or 3 the conjugate
       taps act with the wrong sign and a trained image of -45.6 dBc rose to
       -39.6 dBc.
     - high
     - A free-running sample count on the read side, checked against the core
       bit; runs start at count 0, so the mixer and decimator phases are the
       same in every run.
     - bench ``strobe_phase``; model test ``test_strobe_phase``
   * - R2
     - A register read of a bank between windows gets no clock, because the
       channel's gate enable is low.
     - high
     - The access request of the register port and the LMS enters the gate
       enable one cycle before port 0 is driven and holds until the data is
       taken.
     - bench ``memories``
   * - R3
     - HB2 with 23 taps rejects aliases by only 45 dB.
     - medium
     - 35 taps; the quantized coefficients give 62.9 dB.
     - model test ``test_alias_rejection``
   * - R4
     - With ready low for 45 cycles about ten samples arrive against four
       places, and samples are lost without a trace.
     - medium
     - An 8-entry output FIFO, a stated ready limit, ``OVERFLOW`` and
       ``DROP_COUNT``.
     - bench ``backpressure``
   * - R5
     - Dividing the window time by the output count adds the fill time, and the
       equalizer's latency is not its rate.
     - medium
     - ``cycles_per_sample`` from the first to the last output,
       ``equalizer_cycles`` from back-to-back sample starts.
     - bench ``workload``; mutants
   * - R6
     - A reset of one FIFO side alone sends stale or repeated samples, and the
       converter port takes data while the core is in reset.
     - high
     - Both sides restart together by a handshake, and no pointer is cleared
       asynchronously (see S3).
     - bench ``reset_core``, ``reset_adc0``, ``reset_adc1``; RTL assertions on
       the synchronised pointers
   * - R7
     - A registered ready duplicates a sample at the output.
     - high
     - ``outN_ready`` drives the output register's load enable directly.
     - bench ``backpressure`` protocol checker; RTL assertions
   * - R8
     - Port-0 collisions: a register write to the word port 1 reads, a set
       switch during a write-back, three masters with no order.
     - medium
     - Fixed priority (capture, LMS, register port); writes to the active set
       are dropped and flagged; a switch needs a complete mark, which a write
       clears one cycle ahead.
     - bench ``collisions``; RTL assertion that port 0 never writes the word
       port 1 reads
   * - R9
     - A reset of one side of the register port performs a request the host
       never made, or one twice.
     - medium
     - Held fields without reset, ``reg_ack`` held low during core reset, the
       core acts only on a request edge after its own reset (see S1).
     - bench ``reset_reg``, ``reset_core``
   * - R10
     - The SRAM supply pins are met4 bars inside an obstruction ring and cannot
       be reached from a grid on met1 to met4.
     - high
     - The SRAM supply pins are also block supply pins, fed by the chip's met5.
     - ``scripts/check_supply.py`` and the own IR analysis on the routed
       layout; sign-off ``grid``, ``macros``, ``ir`` and ``lvs`` cannot judge
       rings joined only by the chip's met5, also with ``[power]`` sources on
       every ring bar, and stand pending (runs r04, r08, r13)
   * - R11
     - With the edge strips blocked, ``dout0`` could not meet its 27.56 fF limit.
     - high
     - The 40 um strips keep their rows under a soft blockage.
     - sign-off ``electrical`` on the routed layout, 19 of 19 items (run r04)
   * - R12
     - The 1.2 to 1.8 ns gate window cannot hold at the fast corner, since every
       buffer in the kit is at least twice as fast there.
     - high
     - None in the layout. The gates sit 0.1 ns or more inside the window at
       the slow corner, and the fast-corner miss stays open with its figure
       after three attempts of different kind.
     - ``scripts/clock_report.py`` at both corners; the attempts r07
       (buffers), r10 (``clkinv_16`` pairs) and r11 (mostly wire) reached 0.455,
       0.662 and 0.645 ns at ff; the miss stands pending
   * - R13
     - End macros touched the west and east core edges, blocking their pins.
     - medium
     - 40 um from every core edge.
     - ``scripts/check_floorplan.py`` on every placement; sign-off
       ``routing`` with no violation (run r04)
   * - R14
     - The outline figures did not match what is measured.
     - medium
     - A 2:1 die; starting utilization by the plan's definition, measured by
       our own script, with sign-off's figure beside it.
     - ``scripts/check_utilization.py`` (45.04%) beside sign-off's
       ``utilisation_pct`` (run r04)
   * - R15
     - FIFO words and the held register fields were timed as synchronous
       paths and failed by up to 19 ns.
     - high
     - Every crossing is bounded at 11.111 ns with a false hold path.
     - ``signoff run --early``; sign-off ``crossings``
   * - S1
     - A core reset while a request is high leaves ``reg_ack`` low for ever;
       a register reset while a write waits lets the next request run with the
       wrong fields.
     - high
     - The front end acknowledges a request cut by a core reset itself, and
       takes a new request only when the core is idle. Writes never wait for a
       window to end.
     - bench ``reset_core``, ``reset_reg``
   * - S2
     - Ready low for 32 cycles, high for one, low for 32 again drops samples
       although each stall keeps to the limit.
     - medium
     - The limit is 32 cycles of ready low in total from a rise of valid to its
       next fall, which nine places cover.
     - bench ``backpressure`` (repeated stalls)
   * - S3
     - ``rst_adcN_n`` cleared ``clk_core`` flops asynchronously while the
       channel ran.
     - high
     - The converter reset reaches the read side only through a synchroniser,
       and both pointers clear synchronously in the restart handshake.
     - bench ``reset_adc0``, ``reset_adc1``; crossing check
   * - S4
     - After a converter reset the count can restart two samples off the grid
       on which the taps were trained.
     - medium
     - The count restarts on a core-0 sample, and every mark of the channel is
       cleared with ``PHASE_LOST`` set, so firmware retrains.
     - bench ``reset_adc0``, ``reset_adc1``
   * - S5
     - A calibration pulse during training overwrites the capture that the LMS
       is using, and the two channels end up trained on different pulses.
     - medium
     - A pulse aborts training; both sets are marked only when both channels
       were written from the same capture; the pass budget per pulse interval
       is stated.
     - bench ``calibration``
   * - S6
     - A window starts with a half-rewritten set, by register writes or by the
       LMS.
     - medium
     - A write clears the set's mark one cycle ahead, a switch waits for the
       mark, and writes to the active set are dropped and flagged.
     - bench ``collisions``

Release 1.1: test pattern
-------------------------

The pattern mode of release 1.1 (:doc:`interface`, Test pattern) was reviewed
before its RTL patch by a reviewer who had only the requirements, the
specification and the change. The reviewer stepped the count and load rules
through a cycle model with random back-pressure and pattern writes. Cases that
worked are not listed.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1.1-1
     - The bit is set, a run sends 0 to 4, the run ends and the gate stops. A
       clear and a set while idle are never seen by the gated stream, and the
       next run continues at 5.
     - high
     - A write that changes a pattern bit raises ``pattern_write`` for one
       registered cycle, which joins ``ch_access`` in the channel's gate
       enable, so the stream takes every change. The idle exception was taken
       out of the interface.
     - bench ``pattern_idle``; gate enable timing in the ECO's sign-off
   * - R1.1-2
     - ``took`` was undefined. Read as the registered transfer, the second
       sample after a load into the empty register repeats 0.
     - medium
     - ``took`` is named as the existing flop that retires the FIFO's word.
       Assertions ``pattern_step`` and ``pattern_complement`` in
       ``stream_out``.
     - bench ``pattern_mode`` (back-to-back transfers after a long stall)
   * - R1.1-3
     - Copying the output register's whole fan-in cone also copies the load
       multiplexer that ``outN_ready`` drives, which can change its path.
     - medium
     - Seen in the first clean build: the copied cone put ``out0_ready`` ten
       levels deep, and the top's setup slack on it fell from +2.331 ns (1.0)
       to +0.523 ns. The RTL patch now keeps the next word as a net of its
       own, so synthesis leaves ``outN_ready`` on the last multiplexer (three
       levels). The ECO stage reports the ready ports' slack and endpoints.
     - integration check per port at both corners; sign-off port budgets;
       ``FLW-0815`` of the ECO stage
   * - R1.1-4
     - New sinks on the leaf that clocks the port registers move their clock
       away from the mean arrival that the budgets count from.
     - medium
     - The new stream flops take leaf nets of the same gate copy that clock no
       port register.
     - clock report before and after; sign-off port skew
   * - R1.1-5
     - A converter reset with the output FIFO nearly full: the queued samples
       are still sent, which the interface denied.
     - medium
     - The row now says that samples in the channel are sent with the count
       going on.
     - bench ``pattern_reset_adc``
   * - R1.1-6
     - A core reset that cuts a ``CONTROL`` write had no pattern outcome.
     - medium
     - A row: each bit ends at 0 or the written value, the stream follows the
       read-back value, the first pattern sample carries 0.
     - bench ``pattern_reset_core``
   * - R1.1-7
     - No outcome for ``rst_reg_n`` during a pattern write.
     - low
     - A row: performed once or not at all, at most one change.
     - bench ``pattern_reset_reg``
   * - R1.1-8
     - The reset row spoke of the first access, not the first cycle, after a
       reset.
     - low
     - Reworded to a request raised in the first ``clk_reg`` cycle.
     - bench ``pattern_reset_core``, ``pattern_reset_adc``
   * - R1.1-9
     - The chain of the two ``u_regs`` flops was not stated.
     - low
     - They join the chain through ``u_regs``; the stream flops the chain
       through the stream registers.
     - scan shift check on the ECO's netlist
   * - R1.1-10
     - Pattern samples come only during admitted runs, which the interface
       did not say.
     - low
     - One sentence added.
     - bench ``pattern_mode``
   * - R1.1-11
     - Firmware for 1.0 that wrote ones to ``CONTROL`` bits 13:12 turns the
       mode on.
     - low
     - The interface says that bits 31:14 read 0 and that 13:12 must be
       written 0 by firmware for 1.0. No revision field, since ``CONFIG`` is
       fixed.
     - bench ``pattern_mode`` (read-back of ``CONTROL``)
   * - R1.1-12
     - The plan did not list the patches or the ECO's sign-off configuration.
     - low
     - ``eco/`` holds the RTL, bench and model patches and
       ``signoff/madang_dfe_eco1.toml`` the ECO's configuration with its
       ``[frozen]`` table.
     - ``make signoff`` from a clean checkout

Release 1.2: revision code
--------------------------

The revision code of release 1.2 (:doc:`interface`, Revision code) was reviewed
by a reviewer who had only the requirements, the specification and the change:
the RTL patch, the spare-cell map, the metal-only script and the routed layout
that they first gave, with its sign-off timing. The reviewer stepped the map's
gates through the four core states for reads and writes of 0x05 and of 0x01,
0x04, 0x07, 0x0D, 0x15, 0x25, 0x45, 0x85 and 0x31, traced each reset through
the front end, and recomputed wire lengths, slews and slacks from the layout and
the timing reports. The gates give exactly the RTL's function in every case,
which the sign-off equivalence confirms, and the change adds no crossing. The
layout that replaced the first one, with bits 2 to 4 on their scan multiplexers,
was stepped through the same cases. Cases that worked are not listed.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1.2-1
     - In the first layout bits 2 to 4 take their old data from an
       ``o21ai_0`` that drove 4 to 9 um in 1.1 and then drives 67 to 133 um to
       the spares beside the registers. At ss_100C_1v60 the slew is 1.59 ns at
       ``_35123_/Y`` (bit 2), 1.17 ns (bit 4) and 0.98 ns (bit 3) against the
       limit of 0.75 ns, and ``_35123_`` drives 28.9 fF against its 26.6 fF.
       Bit 2 is still at 0.80 ns at tt_025C_1v80. Release 1.1 has no such
       violation outside the SRAM pins.
     - high
     - The three ``o21ai_0`` nets stay as in 1.1. Each of these bits takes the
       code through its register's scan multiplexer, with the enable at
       ``scan_en`` or the read of 0x05 and the scan data at the chain while
       ``scan_en`` is high and at the code otherwise.
     - sign-off electrical check at ss_100C_1v60 and tt_025C_1v80
   * - R1.2-2
     - In the first layout the match is split over spare groups 1 and 8 and
       joined in group 10, about 300 um from both the address and the state
       registers. A ``nor2_2`` then drives 590 um on ``eco2_step`` (1.64 ns
       and 95.5 fF against 86.1 fF at ss_100C_1v60), another 391 um on
       ``eco2_addr54`` (1.12 ns) and a third 225 um on ``eco2_read``
       (0.754 ns). The stage's own check estimates wires from placement and
       reports slack alone, so it passed.
     - high
     - The match stays in the two groups nearest the address and the state
       registers, and a ``buf_4`` drives each long run. The stage's final
       report now fails on a negative slew, capacitance or fanout slack on the
       extracted wires.
     - sign-off electrical check at ss_100C_1v60 and tt_025C_1v80; the final
       report's slacks (``make eco2``)
   * - R1.2-3
     - The change's count of rerouted nets differs by source: the map's stage
       lists 63 nets whose pins changed, and sign-off's frozen check counts 76,
       since it also counts the neighbours that the router moved. A reader of
       one figure cannot check the other.
     - low
     - The integration notes and the release record give both, each with what
       it counts. The goal on ``nets_rerouted`` records sign-off's figure
       without a bound.
     - ``make signoff`` (goals), ``reports/eco2_nets.txt``
   * - R1.2-4
     - A read of 0x05 is raised and ``rst_core_n`` falls 10 ns later. The front
       end sees the core reset while it settles, waits, and performs the read
       after the reset, so ``reg_ack`` rises with 0x12 where the interface
       first gave 0. This holds for every reset that falls before the second
       rising ``clk_reg`` edge after ``reg_req``. A read that the reset does
       cut returns 0, which the detection rule takes for release 1.0 or 1.1.
     - medium
     - The row gives both outcomes, and firmware takes a 0 at 0x05 for release
       1.0 or 1.1 only when a second read also returns 0.
     - bench ``revision`` (both resets within 15 ns of ``reg_req`` returned
       the code, the cut reads 0)
   * - R1.2-5
     - The specification says that each code bit is a spare multiplexer with
       its other input on the tie's high or low output. In the first layout
       bits 2 to 5 are NAND and NOR pairs, and a NOR pair holds its bit
       inverted, so a release of 0x20 that follows the specification leaves
       both NOR inputs where they are and reads 0x10. In the second layout
       bit 6 is the NOR pair and bits 2 to 4 use the scan multiplexers. The
       Revision code section of the integration notes, which the RTL comment
       and the interface cite, does not exist.
     - low
     - The integration notes list each bit's cell, pin and tie level for 0
       and 1, and the spares left (Revision code). The specification names
       the three forms and points there, and the RTL comment cites the notes by
       title and section.
     - release 1.2's ``reports/eco2_spares.rpt`` against the notes' table
   * - R1.2-6
     - The interface tells 1.0 from 1.1 by writing ``CONTROL`` bit 12. On 1.1
       that write turns channel 0's stream to pattern samples from
       ``reg_ack`` on, and a plain write also replaces ``LMS_AUTO``, the
       channels, the passes and ``MU_SHIFT``.
     - low
     - The interface gives that sequence: read ``CONTROL``, write it back with
       bit 12 set while the streams are idle, read it, and restore the first
       value.
     - bench ``pattern_mode`` (read-back of ``CONTROL``)

Release 2.0: local clock gates
------------------------------

The local clock gates of release 2.0 (:doc:`specification`, Local gates) were
reviewed by a reviewer who had only the requirements, the specification and the
interface as changed for 2.0, the RTL patches with the patched sources, the
layout scripts that place the local gates and build and balance their trees, and
the two constraint files. No layout of 2.0 was at hand, so the clock figures
below are estimates from the ss_100C_1v60 Liberty tables of ``sdlclkp_4`` and
``clkbuf_16`` with short wires.

The reviewer stepped each of the 22 gates of a channel against its group's load
condition in 1.2, cycle by cycle, through a first sample (the odd line's clear),
the first cycle after each of the four resets, a full FIFO with ready low, the
generate branches of both half-bands with ``TAPS`` at 4 and 8, and register and
LMS reads of the equalizer's ``read_data``. Every enable is exactly the old load
condition, with the stream's output register as the exception that the
specification gives. Every enable is formed from flops with a reset, or is
masked by one (``stage_pass`` by ``stage_valid``), so it is low in the first
cycle after a reset. Every enable also implies ``ch_busy``, so a channel gate
never reopens on a stale local enable. No register behind a local gate had a
reset, and the clears on a first sample come with ``in_valid``, which opens the
gate.

The enables come from ``clk_core`` flops below the same regional gate, from no
other domain, and the latch keeps glitches off the gated clock. At ss_100C_1v60
a local latch's clock rises at about 1.9 ns and its launching flops see the
clock at about 3.3 ns, which leaves about 9 ns for the path after the 0.42 ns
setup and the uncertainty. At ff_n40C_1v95 the early latch clock adds its lead
to the hold margin, and the cell's own hold requirement is negative. All 44
gates take ``scan_en`` as test enable, so shift opens each one, and capture uses
the functional enables. The regional gates that feed local gates are never
padded, so every regional clock pin stays in its window, and the strobe path
keeps the same two cycles with several nanoseconds of slack. The local gates sit
below the regional gates, so the gated share keeps its flops, and ``u_anc``
stays on the ungated tap. The revision code reads 0x20 with only
``u_revision_bit5`` on its high output, adds no flop or crossing, and the
testbench's values follow it. The faults are in the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2.0-1
     - A local branch passes the regional gate and then its own ``sdlclkp_4``
       before its tree. At ss the channel gate takes 0.39 ns into its tree's
       root alone and 0.59 ns once its 13 local gates join (R2.0-2), and a
       local gate takes 0.36 to 0.41 ns into its root, so a local branch
       carries about 1.0 ns of gate delay where 1.2 carried 0.39 ns. The gates
       start at 1.33 ns so that the longest tree of 1.2 ends under 3.3 ns
       (``gate_latency`` in ``clock_trunk.tcl``), which gave that tree about
       1.58 ns. A local branch ends under 3.5 ns only if its tree is 0.4 ns
       shorter, although it runs from the same point beside the regional gate
       to registers spread over the same channel, and the balance then delays
       every other branch to the latest one.
     - medium
     - Derive the insertion with two gate levels in the plan. Feed each local
       gate of the large groups (HB2's lines and pre-adders, the history) from
       a buffer of the regional tree near the centroid of its registers, so
       that the gate takes the place of a tree level, and keep only the small
       groups beside the regional gate.
     - own clock report at ss_100C_1v60 (the limit is not in sign-off's
       clocks check): 4.282 ns with r34's local trees, 3.483 ns in the
       release run r38 with the fix as built: each local gate in copies of at
       most 16 registers, each with one ``clkbuf_16``, standing in the
       regional tree's last level, and each channel gate in two parts
       (``doc/floorplan.rst``, Release 2.0; runs r34 to r37)
   * - R2.0-2
     - ``clock_local.tcl`` joins the local gates to the regional gate's output
       after the tree is built, so the tree builder never sees their load. The
       channel gate then drives its tree's root and 13 clock pins of 4.0 fF
       each, about 58 fF with the wire of their stack, and the stream copy
       drives 9. The channel gate's delay rises from 0.39 to 0.59 ns and its
       output slew from 0.13 to 0.37 ns, and the stream copy's from 0.36 to
       0.50 ns and 0.10 to 0.26 ns, against the tree's slew target of 0.2 ns.
       The trunk script records the same case at the calibration gate loaded
       with ten chains (0.6 ns and 0.4 ns of slew), which is why a gate drives
       only buffers elsewhere.
     - medium
     - Join the local gates through a ``clkbuf_16`` of their own beside the
       regional gate, as the chains are joined, before the balance measures the
       branches.
     - the buffer beside the regional gate went with the feed tree: the
       copies stand on the regional gate's output among its registers, so
       the tree builder builds that tree with their load (r35). Covered by
       sign-off's clocks check (clock-pin slew at tt, 28 of 28 items in
       r38) and the own clock report's gate figures
   * - R2.0-3
     - ``clock_balance.tcl`` gives a regional gate that feeds local gates no
       room at its clock pin, so the whole early of the channel and stream
       branches, which hold most flops and the stream's port registers, goes
       ahead of the tree's top. That pad is made in round 0 only, aimed 0.1 ns
       short, and the script's own note gives 0.25 ns of overshoot there.
       ``latest`` is fixed in round 0, so a branch that overshoots is not
       corrected. The branch means then span up to 0.35 ns, and with the tree
       builder's 0.15 ns inside a tree and 0.02 to 0.05 ns more on extracted
       wires the skew reaches 0.55 ns against the limit of 0.6 ns.
     - medium
     - Pad the regional gate at its clock pin by the smallest early of its own
       branch and of its local branches, within ``gate_ceiling``, so that they
       move together. The remainder goes ahead of the tree's top and to the
       local gates, and round 1 corrects the regional branches as well.
     - built as proposed, and a pad ahead of a regional tree's top now stops
       short of the earliest local copy in that tree and counts as applied
       to the copies (r35). Own clock report: skew 0.477 ns at ss, 0.171 ns
       at ff (r38)
   * - R2.0-4
     - The trunk hook moves the registers that an SRAM read port feeds onto
       that port's clock net only when they are on the regional net
       (``clock_trunk.tcl``, line 143). ``read_data`` is now behind its local
       gate, so it stays on a tree rooted beside the regional gate. The path
       from the banks' ``dout0``, valid only after the falling edge, has half a
       cycle, and it now sees the skew between the bank's ``clk0`` pin, padded
       to the mean of all registers, and that branch, up to about 0.3 ns the
       wrong way.
     - low
     - Pad the branch of ``u_load_gate_read_data`` to no earlier than its
       banks' ``clk0`` pins, since a local gate has no ceiling.
     - ``read_data``'s copies stand in their regional tree with the other
       sinks and the balance pads the bank pins to the registers' mean; the
       path is covered by sign-off's slack check (setup at ss_100C_1v60, 48
       of 48 items in r38)

After the review the output FIFO's eight gates, one for each entry, became a
single gate on push (commit ``cbdecf4``), so a channel has 15 local gates and
the block 30, over the same 3,514 registers. That gate's enable is the FIFO's
push, which the reviewer stepped as the entries' load condition; the change
itself was not reviewed again. The load gate check
(``tests/load_gates``) judges all 30 gates edge by edge against their groups'
load conditions on the bench's runs.

Release 2.1
-----------

Release 2.1's plan (:doc:`floorplan`, Release 2.1), its settings, its tree
script changes and its RTL patch were reviewed by one reviewer who had only
the requirements, the specification and the change, before the tree was
settled. The review also took the output FIFO's single gate on push, which
2.0's review had not seen.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2.1-1
     - The plan moves each local copy onto the nearer half of its channel
       gate, but the settings reviewed set neither that option nor the
       weighted cut, so the halves stay cut by sink count, one of them with
       all 13 local gates. With the gate at 1.35 ns and 2.0's ch0 tree
       (0.374 and 1.514 ns) a register ends at 3.24 ns, 0.06 ns from the plan.
     - medium
     - Set both options, say in the plan which cut is used, and check that
       the lowest gate stays within the trunk's reach.
     - both set in ``flow/config_v2_1.mk``. The cut moved the ch1 gates
       lower and brought back the fourth trunk stage (r41 t5), so the reach
       became 300 um. Own clock report, stage records: trees of 1.222 and
       1.258 ns on the two ch1 halves (release run r44)
   * - R2.1-2
     - A copy without its ``clkbuf_16`` drives up to 16 registers and about
       100 to 160 um of wire, about 55 to 65 fF, so its clock pins reach
       170 to 200 ps of slew at tt (estimate), and it saves only about
       0.1 ns at ss, not 0.3 ns.
     - high
     - Decide each copy's buffer by its load, or leave the option unset,
       and measure the unbuffered copies first.
     - the option was measured and dropped: every copy keeps its buffer,
       since unbuffered copies also deepened the tree above them (r41 t1,
       t6). Sign-off's clocks check (clock-pin slew at tt), 28 of 28 in the
       release run r44
   * - R2.1-3
     - The plan credits the calibration copy beside the gate with taking a
       drive buffer off the chains' path, but 2.0's drive buffer already
       drove only the chains, and the chains still run 0.7 to 1.4 mm, so
       only the gate stage gains.
     - low
     - Give the chain a budget of its own and correct the text.
     - borne out in r41 t5 (1.549 ns of chain) and r42 t7 (0.544 ns
       through the copy driving the chains). The copy now stands at the
       SRAMs' centroid with a chain tap, as in 1.x, and the read registers
       end at 3.033 ns (r44)
   * - R2.1-4
     - Gates aimed at 1.28 ns of estimate land at 1.30 ns if extraction
       reads only 0.02 ns later, with none of the plan's 0.1 ns margin.
     - low
     - Aim at 1.30 ns, or give the margin against the 1.2 ns limit.
     - a chain tap read 0.11 ns under its estimate (1.198 ns, r42 t7), so
       chain taps aim 0.15 ns higher. Own clock report: gates and copies
       1.330 to 1.494 ns at ss (r44), inside the plan's 1.3 to 1.7 ns
   * - R2.1-5
     - The plan asks for no more power than 2.0 but gives no estimate; the
       saving from dropping buffers would be 0.6 to 1.2 mW, far from the
       3.5 mW that the goal needs.
     - low
     - Estimate the power in the plan and say that the goal is not reached.
     - the plan says so (:doc:`floorplan`); sign-off's ``power_mw`` of
       140.70 mW in r44, 0.84 mW under 2.0 and a listed miss
   * - R2.1-6
     - The specification's revision code section lists 0x12 and 0x20 only.
     - low
     - Add 0x21 with bits 0 and 5 on ``high``.
     - :doc:`specification`, Revision code

The output FIFO's gate (``u_stream.u_load_gate_fifo``, enable ``push``) was
found sound. Only the 256 entry flops sit behind it, and none has a reset.
An entry loads only on an edge with ``push`` high, at the write address
``read_pointer + count[2:0]``. When the FIFO is full and ``took`` is high,
that is the entry retired on the edge before, and ``offer`` is low when
nothing waits, so a word is never read on the edge that writes it. The read
side is a multiplexer into ``out_data``, which has its own gate, so nothing
behind the FIFO gate needs an edge while ``push`` is low. Scan shift opens
the gate through its test enable. ``push`` comes from flops on the same
channel clock through a subtractor, a compare and an AND, and is timed as an
ordinary single-cycle path. The reviewer ran ``stream_out`` with its clock
gate and a latch model of ``sdlclkp_4`` in the simulator for 200,000 cycles
of random traffic with five core resets: 59,849 pushes and as many gated
edges, no entry changed without a push, and every word came out in order.
The load gate check (``tests/load_gates``) judges the same gate on the
bench's runs.

Release 2.2
-----------

Release 2.2 repairs two defects that RTL simulation of release 2.1 showed,
with ``TAPS`` 4 and 8. Both break a rule that the specification already
gave, so the fix is in the RTL and the bench gained a run for each that fails
on 2.1's RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D2.2-1
     - ``rst_core_n`` falls less than two ``clk_reg`` periods before the
       front end's synchronised done level reads high. The front end still
       sees the core as running, raises ``reg_ack`` during the reset and
       copies ``core_rdata`` while the reset clears it asynchronously (18 of
       68 cut reads in a sweep). In the acknowledge phase ``reg_ack`` also
       stayed high for two edges into the reset.
     - high
     - A second hold pair on ``clk_reg``, cleared by the core reset and
       released together with ``core_ready``, clears ``reg_ack`` and
       ``reg_rdata`` at once (``u_core_seen_hold`` in ``reg_frontend``).
       Test mode takes the reset pin instead, since the pair shifts scan
       data.
     - bench ``reset_ack`` (also with delays at both corners), the
       handshake check from the fall in every run, ``revision``; assertion
       ``ack_low_until_core_seen``
   * - D2.2-2
     - An abort in the cycle in which a bank returns done for an LMS load or
       write-back replaces the state machine's case, so the request stays
       raised and port 0 serves it twice, and a write-back word dropped in
       that cycle or in the drain leaves ``LMS_COLLISION`` clear while the
       active set's mark is cleared.
     - high
     - The done of a bank access lowers the request and flags a dropped
       write in every state, ahead of the abort and the case.
     - bench ``abort_access`` (with the probe bench's count of accesses per
       request, ``make v22-function``) and ``abort_collision``; assertions
       ``request_ends_at_done``, ``dropped_write_flagged``

The LMS's sample reads of the capture buffers and the replica are granted in
the cycle in which they are asked for, so an abort that drops an ungranted
read withdraws nothing that an owner holds. A granted one is still waited for
in the drain.
