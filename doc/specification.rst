Madang-DFE specification
========================

Madang-DFE is the receive digital front end of an L-band SAR instrument. It
takes two channels of 12-bit samples from two-core interleaved converters at
80 MS/s, turns each channel into 20 MS/s complex baseband, removes the
interleaving image and the mismatch between the channels with a widely linear
equalizer, and streams the result to the block-adaptive quantizer. A
calibration estimator measures the converter cores' gain and trains the
equalizer taps on the instrument's calibration pulses. The block is one flat
level, ``madang_dfe``, in sky130hd at 90 MHz with seven SRAM macros.

The ports and registers are given in full in :doc:`interface`. This document
gives the function, the arithmetic, the clocks and resets, the units and the
physical plan. The Python model in ``model/`` is bit-exact to the arithmetic
below and is the reference for the testbench.

Data path
---------

Each channel (``u_ch0``, ``u_ch1``) runs the same RTL. Rates are per channel.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - rate and clock
     - function
   * - capture
     - ``adc_receiver``
     - 80 MS/s, ``clk_adcN``
     - pin registers, 8-entry asynchronous FIFO with Gray pointers
   * - FIFO read
     - ``adc_receiver``
     - up to one a cycle, ``clk_core`` ungated
     - drains always, sample count, admission
   * - gain and mixer
     - ``downconverter``
     - 80 MS/s real, gated ``clk_core``
     - per-core gain, fs/4 rotation
   * - HB1, HB2
     - ``halfband_decimator``
     - 80 to 40 to 20 MS/s complex
     - fixed half-band filters, decimation by two each
   * - equalizer
     - ``wl_equalizer``
     - 20 MS/s, four cycles a sample
     - ``TAPS`` complex taps, ``TAPS - 2`` direct and 2 conjugate
   * - output
     - ``stream_out``
     - 20 MS/s
     - 8-entry FIFO, output register, valid/ready

Notation
~~~~~~~~

All values are two's complement integers. ``rnd(v, s)`` is ``(v + 2**(s-1)) >> s``
with an arithmetic (floor) shift, so halves round up. ``sat16(v)`` limits ``v``
to -32768..32767 and ``sat24(v)`` to -2**23..2**23-1. A complex word is 32 bits
with the real part (I) in bits 31:16 and the imaginary part (Q) in bits 15:0.
Complex products are exact: ``(a + jb)(x + jy) = (ax - by) + j(ay + bx)``.

Sample count and admission
~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO read side reads every sample as soon as it is available and keeps a
2-bit sample count. After every FIFO restart (see Resets) the count is invalid
until the first sample whose core bit is 0 arrives. That sample gets count 0,
and earlier samples are discarded. The count then advances by one for every
sample read, admitted or not. A sample whose core bit differs from bit 0 of its
count sets the sticky ``CORE_MISMATCH`` status bit and is otherwise processed
normally.

Admission is decided only at samples of count 0. At such a sample the window
flag takes the value of the registered ``radar_rx_window`` and the pulse flag
the value of the registered ``radar_cal_pulse``, and both hold for the group of
four samples that it starts. A sample is admitted when either flag is set, so
every admitted run is a whole number of groups of four, starting at count 0. The
first admitted sample after a non-admitted one starts a run. A FIFO restart ends
a run, so the first admitted sample after it starts a new one. The core cycle
counter (``CYCLE``) is copied into ``FIRST_CYCLE`` when a run starts.

Every filter history in the channel is zero at the start of a run, so the
output of a run depends only on its own samples, and a run of ``4M`` samples
gives exactly ``M`` outputs.

Gain and mixer
~~~~~~~~~~~~~~

Sample ``m`` of a run (``m = 0, 1, ...``, count ``m mod 4``) with raw value
``r`` (signed 12 bits) and core bit ``k`` is scaled by the unsigned 16-bit gain
``G`` of that channel and core, whose value is ``G / 2**15`` (``0x8000`` is
unity)::

    g[m] = sat16(rnd(r * G, 11))

The mixer multiplies by ``(-j)**m``, which is a selection of sign and part, with
a negated -32768 saturating to 32767::

    count 0: z = ( g,  0)    count 1: z = ( 0, -g)
    count 2: z = (-g,  0)    count 3: z = ( 0,  g)

Half-band decimators
~~~~~~~~~~~~~~~~~~~~

Both filters are half-bands with coefficients scaled by 2**15, so the centre tap
0.5 is 16384. I and Q are filtered alike, and a sample index below zero reads
zero::

    u[k] = sat16(rnd(sum(h1[i] * z[2k+1-i], i = 0..10), 15))
    v[n] = sat16(rnd(sum(h2[i] * u[2n+1-i], i = 0..34), 15))

``u[k]`` is formed when ``z[2k+1]`` (count 1 or 3) arrives, and ``v[n]`` when
``u[2n+1]``, which is when the sample of count 3 arrives. The odd-offset taps are
zero, and the others are symmetric about the centre:

.. list-table::
   :header-rows: 1

   * - filter
     - taps
     - non-zero coefficients from the end to the centre
   * - HB1
     - 11
     - 318, -1905, 9784, 16384 (at 0, 2, 4 and 5)
   * - HB2
     - 35
     - 38, -90, 189, -352, 609, -1019, 1724, -3248, 10352, 16384 (at 0, 2, ..., 16 and 17)

The pass band is 80% of the output band, 0 to 8 MHz each side. The quantized
coefficients reject everything that folds into it by 67.8 dB (HB1, stop band 32
to 40 MHz at 80 MS/s) and 62.9 dB (HB2, stop band 12 to 20 MHz at 40 MS/s),
against the 60 dB that we need. They are the least-squares minimax designs of
``model/halfband_design.py``, whose test checks these figures. Because
``z`` alternates real and imaginary samples and each HB1 output falls on an odd
sample, HB1's Q path needs only its even taps and its I path only the centre tap, and HB2 splits into an 18-tap
symmetric branch and a delayed centre tap. The RTL may use either form, since
the result is the exact sum.

Widely linear equalizer
~~~~~~~~~~~~~~~~~~~~~~~

With ``D = TAPS - 2`` direct taps and two conjugate taps, word ``t`` of a
coefficient set is applied to the delayed sample ``v[n - d(t)]``:

.. list-table::
   :header-rows: 1

   * - word ``t``
     - delay ``d(t)``
     - operand
   * - ``0 .. D-1``
     - ``t``
     - ``v`` (direct tap ``a``)
   * - ``D``
     - ``c``
     - ``conj(v)`` (conjugate tap ``b0``)
   * - ``D+1``
     - ``c + 1``
     - ``conj(v)`` (conjugate tap ``b1``)

where ``c = max(0, D // 2 - 1)``, so the conjugate pair sits at the middle of the
direct taps (delays 2 and 3 with ``TAPS = 8``). The conjugate taps cancel the image that the
cores' remaining gain and timing mismatch leaves mirrored about band centre, and
the direct taps align gain, phase and fractional delay between the channels.
The mismatch varies with frequency, which is why a filter rather than a single
gain is trained (*Wideband error correction elevates time-interleaved ADCs*,
section "Frequency-Dependent Mismatch Errors and Compensation"). Coefficients are complex words
whose parts have the value ``C / 2**14``. With ``A[n]`` the exact sum of the
``TAPS`` complex products::

    y[n] = sat16(rnd(A[n], 14))     (I and Q alike)

``conj`` negates Q, and a negated -32768 saturates to 32767.

Each complex multiply-accumulate unit (``cmac``) serves four words and owns one
coefficient bank (``u_bank0`` serves words 0 to 3, ``u_bank1`` words 4 to 7).
In cycle ``j`` of a sample's four-cycle slot, unit ``u`` reads word ``4u + j``
from port 1 of its bank at address ``{set[5:0], j[1:0]}``. Words at and above
``TAPS`` are treated as zero. With ``TAPS = 4`` the single unit reads bank 0
for sets 0 to 63 and bank 1 for sets 64 to 127.

The equalizer starts a sample every four cycles while its one-sample input
register is full. The read data of a bank is valid after the falling edge, so the
coefficient register that takes it sits at the bank's ``dout1`` pins with half a
cycle to reach it.

Coefficient sets
~~~~~~~~~~~~~~~~

A channel has 64 sets (128 with ``TAPS = 4``). ``SET_ACTIVE`` names the set in
use, and firmware asks for another by writing ``SET_REQUEST``. Each set has a
complete mark. The switch is made at the slot of the first sample of a run, and
only if the requested set is marked complete. Otherwise the active set stays
and the request waits for a later run.

* Any write to a set, by the register port or by the LMS, clears its mark one
  cycle before the write reaches the bank, so a switch can never pick up a set
  that is being written.
* A write to the active set is dropped, and sets the sticky ``WRITE_DROPPED``
  (register port) or ``LMS_COLLISION`` (LMS) bit. The word that port 1 reads is
  therefore never written in the same cycle.
* Firmware marks a set complete through ``MARK_SET`` after loading it. The LMS
  marks its target sets when training ends.
* A reset of a channel's converter clears all of that channel's marks and sets
  ``PHASE_LOST``, since the restarted sample count may stand two samples away
  from the grid on which the sets were trained. Firmware retrains or reloads.
  A reset that comes before the converter's clock has taken its domain out of
  the previous reset changes nothing, because no sample grid exists yet. A
  training that is running at the reset still marks its targets when it ends.

Output
~~~~~~

``stream_out`` holds eight samples in a FIFO ahead of the output register. The
output register loads when ``outN_ready`` is high or it is empty, and
``outN_ready`` reaches nothing else at the pin but one register on the FIFO's
side. The quantizer may hold ready low for at most 32 cycles in total from a rise
of ``outN_valid`` to its next fall. At a 4.5-cycle mean arrival this needs at
most nine places, which the FIFO and the output register give. A sample that
finds no place is dropped (the newest), ``OVERFLOW`` is set and ``DROP_COUNT``
counts it. A sample that arrives while all nine places are held is dropped,
also at the edge at which a transfer frees one.

Test pattern
~~~~~~~~~~~~

From release 1.1 each output stream has a pattern mode (``PATTERN_CHN`` in
``CONTROL``, outcomes in :doc:`interface`). ``stream_out`` takes the bit as
``pattern`` and adds three things on the channel's gated clock, all cleared by
the core reset:

* ``pattern_seen``, the bit registered at every edge;
* ``pattern_count``, 16 bits, the number of pattern samples loaded into the
  output register since the mode was entered, less the one loaded at the last
  edge. ``took``, the existing flop that retires the FIFO's word, is high when
  the output register loaded a word at the last edge;
* a 2:1 multiplexer ahead of the output register, which loads
  ``{P, ~P}`` with ``P = pattern_count + (took & pattern_seen)`` when
  ``pattern`` is set and the FIFO's word otherwise.

``pattern_count`` takes ``P`` while ``pattern`` is set and 0 while it is clear.
The output register loads on the same enable as before, so ``outN_ready`` still
reaches only the output register and ``took``, and the 4.4 ns input and output
budgets are unchanged. The increment lies between flops of the stream, within
one cycle. The bit comes from a ``u_regs`` flop on ungated ``clk_core`` into the
gated clock of the same source, so no crossing is added beyond the register
port's own. The two bits stay with the other ``CONTROL`` fields in ``u_regs``.

A write that changes bit ``N`` raises ``pattern_write[N]`` in ``u_regs`` for one
cycle, registered, and that term joins ``ch_access`` in channel ``N``'s gate
enable. The gate then passes the next edge, at which the stream takes the new
bit, so a clear and a set while the channel is idle still restart the count.

The new stream flops sit with the stream registers on the gate copy that
clocks them, on leaf nets that do not clock the port registers, and are scan
flops on the chain through the stream registers. The ``u_regs`` flops join the
chain through ``u_regs``.

Calibration estimator
---------------------

Capture and mean absolute value
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At each rise of the registered ``radar_cal_pulse`` the estimator clears the
capture counts and the MAV sums. Admitted samples that belong to a pulse group
then feed the MAV: for channel ``N`` and core ``k``, ``SUM`` adds ``|r|`` of the
raw 12-bit sample (``|-2048| = 2048``) and ``COUNT`` adds one. Sums are 32 bits
and counts 16 bits, and both stop at their maximum. Each HB2 output of a pulse
group is written to that channel's capture buffer at the next address, up to 512
words. ``CAPTURE_COUNT`` gives the number written.

Firmware computes the gain correction from the sums as in *Correction of Gain
Mismatch for Time Interleaved Analog to Digital Converter System*, section II.
The mean absolute value of each core's samples estimates that core's gain, and
the ratio to core 0 sets the core's ``GAIN`` register.

Sign-error LMS
~~~~~~~~~~~~~~

Training runs between pulses on the captured samples ``x`` of one channel
against the replica ``d`` (512 words written by firmware). It uses its own
``cmac`` and keeps a working set ``W`` of ``TAPS`` complex words in flops, each
part 24 bits with the value ``W / 2**22``.

1. Load ``W[t] = C[t] * 2**8`` from the channel's active set, read through port
   0 of its banks.
2. For each pass, and for ``n = 0 .. CAPTURE_COUNT - 1`` in order, with a zero
   history at the start of each pass:

   * the coefficient used is ``cw[t] = sat16(rnd(W[t], 8))``, and ``y[n]`` is
     formed as in the equalizer;
   * ``e = d[n] - y[n]`` exactly, and ``sr``, ``si`` are +1 where the part of
     ``e`` is zero or more, else -1;
   * a direct word adds ``(sr*xr + si*xi) + j(si*xr - sr*xi)`` and a conjugate word
     ``(sr*xr - si*xi) + j(si*xr + sr*xi)``, with ``x = v[n - d(t)]``;
   * each part of that increment ``q`` updates ``W[t] = sat24(W[t] + ((q * 2**7) >> MU_SHIFT))``.

3. After the last pass, write ``{sat16(rnd(W_I, 8)), sat16(rnd(W_Q, 8))}`` into
   the channel's ``LMS_SET`` through port 0.

With both channels enabled, channel 0 trains and is written back, then channel
1. Both target sets are marked complete only when both have been written from
the same capture. Firmware must not write the set named by an enabled
channel's ``LMS_SET`` while ``LMS_BUSY`` is set. A rise of ``radar_cal_pulse``
aborts training at once, sets ``LMS_ABORTED``, and marks nothing. An abort, by the pulse or by ``LMS_ABORT``,
does not withdraw a bank request that the LMS has already raised. The LMS holds
it until done, so the word is read or written (a written word clears its set's
mark like any write), and ``LMS_BUSY`` falls only after that. With ``LMS_AUTO``
set, training starts when a capture ends. One pass of 512 samples takes about 16
cycles a sample, 8,200 cycles or 91 us, so ``PASSES`` passes for two channels
need ``PASSES * 182 us`` between pulses.

Each capture starts at its channel's first pulse group, and the two channels'
groups can lie one output sample apart (:doc:`interface`, Radar strobes), while
both channels train against the one replica. Firmware finds each capture's
offset against the replica and, where the two differ, trains the channels one
at a time, each against the replica shifted to match its capture. Otherwise
the taps of one channel learn a one-sample delay.

Register port
-------------

The port is a four-phase request/acknowledge handshake on ``clk_reg``.
``reg_req`` rises with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
``reg_ack`` rises with ``reg_rdata`` valid, ``reg_req`` falls, then ``reg_ack``
falls. The front end holds the address, data and write flag in flops without
reset and sends the request to ``clk_core`` as a synchronised level. The core
acts only on a rising edge of that level seen after its own reset ends. It
performs the access, holds the read data, and returns a done level that the
front end synchronises before it raises ``reg_ack``.

* Register accesses finish in a few cycles. SRAM accesses wait for port 0,
  which serves capture first, then the LMS, then the register port.
* The front end takes a new request only when the core is idle, so the held
  fields never change under a running access.
* A core reset clears ``reg_ack`` and ``reg_rdata`` at once and holds them low
  until the front end's synchronised copy of ``rst_core_n`` is released, so no
  acknowledge and no word of the core leave during a core reset. A request
  that the reset cuts, or whose acknowledge it clears, is acknowledged by the
  front end itself after the reset ends, with read data 0. It was performed once
  or not at all.
* ``rst_reg_n`` clears the front end. The core completes an access it has
  started, then sees the request level low and goes idle. A new request is taken
  only after that, with its own fields.

Revision code
~~~~~~~~~~~~~

From release 1.2 the core's read multiplexer returns an 8-bit release code at
``REVISION`` (0x05), 0x12 in release 1.2, 0x20 in release 2.0, 0x21 in release
2.1 and 0x22 in release 2.2, where 1.0 and 1.1 return 0 as for any unlisted
address. The code is a constant, not a
register: it adds no flop and no reset, and writes to 0x05 decode to nothing.
In the RTL of release 1.2 it is the parameter ``REVISION_VALUE`` of
``register_port``.

Release 1.2 changes the layout by metal alone, with spare cells of 1.1. A read
of 0x05 in the core's execute cycle selects the code for ``core_rdata[7:0]``
and leaves every other cycle as it was. Each code bit enters through one input
of a spare gate that sits on the high or the low output of its group's tie
cell: a 2:1 multiplexer or a NAND pair on the register's data pin, a NOR pair
(which holds its bit inverted), or, for the three bits whose data pins are
driven by the smallest cells, the scan multiplexer of the register, whose
enable is then ``scan_en`` or the read of 0x05. A later metal-only release
moves those inputs between the tie's two outputs, as the integration notes give
bit by bit (Revision code). The held read data crosses to ``clk_reg`` as every
read does (the ``core_rdata`` crossing, qualified by the synchronised done
level), so the change adds no crossing.

Release 2.0 is a new layout, and its RTL makes every code bit programmable in
metal by construction. ``tie_cell`` wraps one ``sky130_fd_sc_hd__conb_1`` with
the outputs ``high`` and ``low``, and ``register_port`` holds eight of them,
``u_revision_bit0`` to ``u_revision_bit7``. Bit ``k`` of the code is the
``high`` output of its cell where the code has a 1 and the ``low`` output where
it has a 0, so for 0x20 only ``u_revision_bit5`` gives ``high``, for 0x21
(release 2.1, a new layout of the same netlist) ``u_revision_bit0`` and
``u_revision_bit5``, and for 0x22 (release 2.2) ``u_revision_bit1`` and
``u_revision_bit5``. A later metal-only release moves a bit's net from one
output of its cell to the other.
Synthesis and the layout must keep the cells ``u_regs.u_revision_bit*.u_cell``
as they are (dont_touch).

Clocks and gating
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - contents
   * - ``clk_core``
     - 11.111 ns
     - all but the rows below
   * - ``clk_adc0``, ``clk_adc1``
     - 12.5 ns
     - that channel's pin registers and FIFO write side
   * - ``clk_reg``
     - 40 ns
     - register port front end

All four are asynchronous to each other. Mode ``shift`` runs every clock port at
40 ns with ``scan_en`` and ``test_mode`` at 1.

Three regional gates (``sky130_fd_sc_hd__sdlclkp_4`` in ``clock_gate``) carry
most of ``clk_core``. Their test enable is ``scan_en``.

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - carries
   * - ``u_gate_ch0``, ``u_gate_ch1``
     - ``rx_window | cal_pulse | ch_busy | ch_access`` (``ch_access`` includes
       ``pattern_write`` from release 1.1)
     - the channel from the FIFO output onward and both clocks of its banks
   * - ``u_gate_cal``
     - ``cal_pulse | cal_busy | cal_access``
     - ``u_cal``, both capture buffers and the replica

``rx_window`` and ``cal_pulse`` are the input registers of the strobes.
``ch_busy`` is high while samples are admitted or any stage, the output FIFO or
a bank access of the channel holds data. ``cal_busy`` is high while the capture
is open (the pulse, then every sample of a pulse group up to its HB2 output, and
63 cycles after the last of them), while ``LMS_BUSY`` is set, and while an
access of the estimator's memories or one of its status pulses is in flight.
``ch_access`` is high while the register port or the LMS has a request for one
of the channel's banks, and ``cal_access`` while the register port has one for a
capture buffer or the replica or holds an LMS command. A gate passes no edge
while all the terms of its enable are low. A master raises its request one cycle
before it needs the clock and holds it until it has taken its read data, because
a gate passes its first edge one cycle after the enable rises. The strobes are
registered at edge 1 and the gates latch the enable before edge 2, so a
channel's gated clock runs two cycles after the strobe, within the three-cycle
limit.

Ungated ``clk_core`` carries ``u_anc``, ``u_regs``, the FIFO read sides, the strobe
registers, the enable logic and the reset synchronisers.

Local gates
~~~~~~~~~~~

From release 2.0 the channel's wide registers that load on an enable sit
behind local gates. Each is a ``clock_gate`` whose clock is its channel's
regional gated clock, so it sits below the regional gate and passes an edge
only when both gates are open. Its enable is the group's load condition, formed
from flops through a few gates, and the registers behind it take their data at
every edge they see. Their names and widths are those of the earlier releases.
A group of fewer than about 16 flops keeps its enable on the regional clock,
and so do the registers that load in most cycles (the gain stage and the
``cmac`` pipeline, at 8 of 9 cycles in the workload).

The test enable of every local gate is ``scan_en``, as for the regional gates,
so scan shift opens every gate of the block. Local gate instances are named
``u_load_gate_`` and the group, and no other instance has that prefix.

The gates of one channel, under ``u_chN`` with ``TAPS = 4``:

.. list-table::
   :header-rows: 1

   * - gate
     - group
     - flops
     - enable
     - open (workload)
   * - ``u_downconverter.u_hb1.u_load_gate_even_line``
     - ``even_line``
     - 48
     - ``in_valid & ~in_odd``
     - 37.0%
   * - ``u_downconverter.u_hb1.u_load_gate_odd_line``
     - ``odd_line``
     - 96
     - ``in_valid & (in_odd | in_first)``
     - 37.0%
   * - ``u_downconverter.u_hb1.u_load_gate_pre_adders``
     - ``pair_sum``, ``centre_operand``
     - 67
     - ``compute_valid``
     - 37.0%
   * - ``u_downconverter.u_hb1.g_centre_only.u_load_gate_out_data``
     - ``out_data``
     - 32
     - ``stage_valid``
     - 37.0%
   * - ``u_downconverter.u_hb2.u_load_gate_even_line``
     - ``even_line``
     - 288
     - ``in_valid & ~in_odd``
     - 18.5%
   * - ``u_downconverter.u_hb2.u_load_gate_odd_line``
     - ``odd_line``
     - 576
     - ``in_valid & (in_odd | in_first)``
     - 18.5%
   * - ``u_downconverter.u_hb2.u_load_gate_pre_adders``
     - ``pair_sum``, ``centre_operand``
     - 169
     - ``compute_valid``
     - 37.0%
   * - ``u_downconverter.u_hb2.g_by_part.u_load_gate_out_real``
     - ``out_data[31:16]``
     - 16
     - ``stage_valid & ~stage_pass``
     - 18.5%
   * - ``u_downconverter.u_hb2.g_by_part.u_load_gate_out_imaginary``
     - ``out_data[15:0]``
     - 16
     - ``stage_valid & stage_pass``
     - 18.5%
   * - ``u_equalizer.u_load_gate_in_data``
     - ``in_data``, ``in_first``
     - 33
     - ``v_valid``
     - 18.5%
   * - ``u_equalizer.u_load_gate_history``
     - ``history``
     - 64
     - ``shift`` (``slot_run`` and slot phase 0)
     - 18.5%
   * - ``u_equalizer.u_load_gate_y_data``
     - ``y_data``
     - 32
     - ``acc_valid[0]``
     - 18.5%
   * - ``u_equalizer.u_load_gate_read_data``
     - ``read_data``
     - 32
     - ``port_wait``
     - 0.08%
   * - ``u_stream.u_load_gate_fifo``
     - ``fifo``
     - 256
     - ``push``
     - 18.5%
   * - ``u_stream.u_load_gate_out_data``
     - ``out_data``
     - 32
     - ``offer`` (a word is waiting)
     - 18.5%

The half-band gates are those of ``halfband_decimator``, whose ports
``in_valid``, ``in_odd`` and ``in_first`` come from flops of the stage before.
A channel has 15 local gates over 1,757 flops, and the block 30 over 3,514.
The history has ``32 * HISTORY`` flops, 192 with ``TAPS = 8``. The open share
is the part of all ``clk_core`` cycles of the testbench's workload run, in
which the channel gates are open for 84%. In steady traffic it is 4 of 9 cycles
for HB1 and HB2's two passes, and 2 of 9 for HB2's lines and output, the
equalizer and the stream.

The output FIFO has one gate, opened by ``push``, and the write address still
selects the entry that loads. A gate for each entry would give the array eight
write clocks, which sign-off's proofs of equivalent mutants cannot map.

The stream's output register keeps part of its load term too. Its gate opens
on ``offer`` alone and the register keeps ``outN_ready`` in its load term,
because ``outN_ready`` must reach nothing but that register and ``took``
within its input budget. A gate opened and not used while ready is low costs
one edge.

Resets
------

Each reset pin asserts asynchronously and is released through a synchroniser on
its own clock (``reset_sync``). ``test_mode`` takes each raw pin past its
synchroniser.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rst_core_n``
     - All ``clk_core`` logic returns to its reset state: registers, set marks,
       LMS, output streams (``outN_valid`` low, pattern mode off, count 0),
       ancillary valid. Both FIFOs
       stop and restart as below, so the converter ports take no samples
       while the core is in reset. The register front end clears ``reg_ack``
       and ``reg_rdata`` at once, holds them low through the reset and
       acknowledges a cut request afterwards.
   * - ``rst_adcN_n``
     - Channel ``N``'s pin registers and write side stop. The read side sees the
       reset through a ``clk_core`` synchroniser, stops reading, and restarts
       the FIFO as below. The core logic is never cleared asynchronously by it.
       Channel ``N``'s set marks are cleared and ``PHASE_LOST`` is set. A reset
       that comes before the converter's clock has taken its domain out of the
       previous reset changes nothing.
   * - ``rst_reg_n``
     - The front end returns to idle with ``reg_ack`` low. An access that the
       core had started completes once.

**FIFO restart.** The read side raises a stop request and stops reading. The
write side sees it through a synchroniser, stops writing, clears its pointer and
answers with an acknowledge level. The read side, once its converter reset has
ended and the acknowledge is seen, clears its own pointer and drops the stop
request. The write side then drops the acknowledge and writes from address 0,
and the read side starts reading when it sees the acknowledge fall. Neither
pointer is ever cleared asynchronously. Outside a restart the write pointer's copy
on ``clk_core`` therefore moves by at most one bit a cycle, the read pointer's copy
on ``clk_adcN`` moves forward by at most two places a cycle (the read clock is the
faster), and the fill seen on either side never exceeds eight. The
write side needs ``clk_adcN`` running to clear its pointer, and waits otherwise.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - scheme
   * - FIFO write and read pointers (Gray)
     - ``clk_adcN``, ``clk_core`` and back
     - two-flop synchroniser
   * - FIFO words through the read mux
     - ``clk_adcN`` to ``clk_core``
     - qualified by the synchronised write pointer
   * - FIFO stop request and acknowledge, converter reset state
     - both ways
     - two-flop synchroniser
   * - register request level, done level, core busy, core reset
     - ``clk_reg``, ``clk_core`` both ways
     - two-flop synchroniser
   * - held address, write data, write flag, held read data
     - both ways
     - qualified by the request or done level
   * - reset pins
     - outside
     - ``reset_sync``

Each is bounded in the constraints by ``set_max_delay -ignore_clock_latency`` of
11.111 ns, the shortest period, with the hold check false.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
   * - ``u_clkctl``
     - ``clock_reset_control`` with ``clock_gate``, ``reset_sync``
     - ``clk_core`` ungated, each reset's own clock
   * - ``u_chN``
     - ``dfe_channel``
     - ``clk_adcN``, ``clk_core`` and gated ``clk_core``
   * - ``u_chN.u_receiver``
     - ``adc_receiver``
     - ``clk_adcN``, ``clk_core`` ungated
   * - ``u_chN.u_downconverter``
     - ``downconverter`` with ``u_hb1``, ``u_hb2`` (``halfband_decimator``)
     - gated
   * - ``u_chN.u_equalizer``
     - ``wl_equalizer`` with ``u_cmac0``, ``u_cmac1`` (``cmac``), ``u_bank0``, ``u_bank1`` (``sram_256x32``)
     - gated
   * - ``u_chN.u_stream``
     - ``stream_out``
     - gated
   * - ``u_cal``
     - ``cal_estimator`` with ``u_cmac``, ``u_capture0``, ``u_capture1``, ``u_replica`` (``sram_512x32``)
     - gated calibration clock
   * - ``u_regs``
     - ``register_port`` with ``u_frontend`` (``reg_frontend``)
     - ``clk_reg``, ``clk_core`` ungated
   * - ``u_anc``
     - ``anc_pipeline``
     - ``clk_core`` ungated

Memory access between units
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A master (register port, LMS, capture) asks for port 0 of an SRAM with a level
``req`` and stable ``we``, ``addr`` and ``wdata``, and holds them until the owner
returns ``done`` for one cycle. For a read, ``rdata`` is valid in the ``done``
cycle. The owner of a bank is its equalizer, and the owner of the capture buffers
and the replica is ``u_cal``. Each owner drives port 0 from one master at a
time by the fixed priority above, and keeps its gate enabled through
``ch_busy`` or ``cal_busy`` while an access is in flight. Each request gets
exactly one access of port 0, so a register access reaches its SRAM once, or
not at all when it is a write to the active set, which is dropped.

Ancillary bus
-------------

``u_anc`` holds two stages of 129 flops on ungated ``clk_core``:
``anc_out_data`` and ``anc_out_valid`` equal ``anc_in_data`` and
``anc_in_valid`` two cycles earlier. With the outside launch and capture the bus
takes three cycles port to port. Only the valid flops have a reset, so
``anc_out_valid`` is low for two cycles after ``rst_core_n`` is released.

Physical plan
-------------

The outline and its margins are derived in :doc:`floorplan`.
