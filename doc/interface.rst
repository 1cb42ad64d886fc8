Madang-DFE interface
====================

This document gives what is seen at the ports and registers of ``madang_dfe``,
with the outcome wherever two requests can meet on one address or resource.
The arithmetic of the samples is in :doc:`specification`.

Ports
-----

Budgets count from the mean clock arrival at the registers, except the converter
inputs, which count from the forwarded clock at the pin. Minimum delays are 0
where none is given. Inputs are driven by ``sky130_fd_sc_hd__buf_4``, clocks by
``sky130_fd_sc_hd__clkbuf_8``, and outputs drive 20 fF.

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - clock
     - budget (ns)
   * - west, upper half
     - ``clk_adc0``, ``rst_adc0_n``, ``adc0_data[11:0]``, ``adc0_core``
     - in
     - ``clk_adc0``
     - input 6.2 max, 1.0 min, at the pin
   * - west, lower half
     - ``clk_adc1``, ``rst_adc1_n``, ``adc1_data[11:0]``, ``adc1_core``
     - in
     - ``clk_adc1``
     - input 6.2 max, 1.0 min, at the pin
   * - north, at the trunk
     - ``clk_core``, ``rst_core_n``
     - in
     -
     -
   * - north
     - ``radar_rx_window``, ``radar_cal_pulse``
     - in
     - ``clk_core``
     - input 5.0
   * - north
     - ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``
     - in
     - ``clk_reg``
     - input 20
   * - north
     - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - ``clk_reg``
     - output 20
   * - north, over the central channel
     - ``anc_in_data[127:0]``, ``anc_in_valid``
     - in
     - ``clk_core``
     - input 6.1
   * - south, under the central channel
     - ``anc_out_data[127:0]``, ``anc_out_valid``
     - out
     - ``clk_core``
     - output 6.1
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[8:0]``
     - in
     - shift
     - input 20 at 40 ns
   * - south
     - ``scan_out[8:0]``
     - out
     - shift
     - output 20 at 40 ns
   * - east, upper half
     - ``out0_data[31:0]``, ``out0_valid``
     - out
     - ``clk_core``
     - output 4.4
   * - east, upper half
     - ``out0_ready``
     - in
     - ``clk_core``
     - input 4.4
   * - east, lower half
     - ``out1_data[31:0]``, ``out1_valid``, ``out1_ready``
     - as channel 0
     - ``clk_core``
     - 4.4 each way

In functional use ``scan_en`` and ``test_mode`` are held at 0 and ``scan_in``
is ignored. ``scan_en`` at 1 opens every clock gate of the block, the regional
gates and, from release 2.0, the local ones. ``scan_out`` is 0 until the chains
are stitched in the layout.

Resets
~~~~~~

Each reset pin clears its domain as soon as it falls and is released on its
own clock (:doc:`specification`, Resets). The fall reaches the outputs below
without a clock edge, through the synchroniser's asynchronous clear, the
reset's buffer tree and the clear of the register that drives the output, and
each of them falls. ``scan_out`` follows the last register of its chain, which
the reset clears too. The table gives the delay from the fall of the pin in
functional use, timed on the sign-off extraction of release 2.2 with the
constraints' 5% derates, input driver and output load (run r47); release
1.1's, 1.2's, 2.0's and 2.1's figures are in runs r24, r28, r38 and r44. From
release 2.2 ``rst_core_n`` also clears ``reg_ack`` and ``reg_rdata``, and with
them the end of chain 8 (``scan_out[8]``). From release 2.0 each output
that a reset clears falls within a period of its clock at ss_100C_1v60, where
``rst_core_n`` had reached ``out0_valid`` after 11.388 ns in 1.2. An output
keeps its value from before the reset at least until the minimum at
ff_n40C_1v95, and it is low by the maximum at ss_100C_1v60. No other output has
an asynchronous path from a reset pin.

.. list-table::
   :header-rows: 1

   * - reset pin
     - outputs
     - max at ss_100C_1v60 (ns)
     - min at ff_n40C_1v95 (ns)
     - max at ff_n40C_1v95 (ns)
   * - ``rst_core_n``
     - ``out0_valid``
     - 6.989
     - 2.157
     - 2.389
   * - ``rst_core_n``
     - ``out1_valid``
     - 6.904
     - 2.142
     - 2.371
   * - ``rst_core_n``
     - ``anc_out_valid``
     - 6.269
     - 1.930
     - 2.137
   * - ``rst_core_n``
     - ``reg_ack``
     - 5.884
     - 1.743
     - 1.939
   * - ``rst_core_n``
     - ``reg_rdata[31:0]``
     - 6.063
     - 1.624
     - 2.008
   * - ``rst_core_n``
     - ``scan_out[8,5,4,3,2,1,0]``
     - 12.754
     - 2.310
     - 4.391
   * - ``rst_adc0_n``
     - ``scan_out[6]``
     - 6.570
     - 1.980
     - 2.192
   * - ``rst_adc1_n``
     - ``scan_out[7]``
     - 6.844
     - 2.061
     - 2.281
   * - ``rst_reg_n``
     - ``reg_ack``
     - 4.622
     - 1.375
     - 1.530
   * - ``rst_reg_n``
     - ``reg_rdata[31:0]``
     - 4.801
     - 1.256
     - 1.599
   * - ``rst_reg_n``
     - ``scan_out[8]``
     - 6.433
     - 1.943
     - 2.157

Converter input
~~~~~~~~~~~~~~~

``adcN_data`` and ``adcN_core`` are taken at every rising edge of ``clk_adcN``.
The converter alternates its cores, core bit 0 then 1. The sample count of the
read side starts at a sample of core 0 after each FIFO restart (see the
specification). Samples are lost, not stored, while the FIFO restarts after
either reset.

Radar strobes
~~~~~~~~~~~~~

``radar_rx_window`` and ``radar_cal_pulse`` are registered on ``clk_core``. A
group of four samples is admitted when either strobe was high at the group's
first sample, so each run starts and ends on a group. Each group's HB2 output is
one output sample. Both channels use the same strobes, but their converters are
asynchronous to the core, so their first admitted samples can lie one output
sample apart from run to run. ``FIRST_CYCLE`` gives each channel's start.

Output streams
~~~~~~~~~~~~~~

``outN_data`` is ``{I[15:0], Q[15:0]}``. A sample is taken at a rising edge of
``clk_core`` with ``outN_valid`` and ``outN_ready`` high. ``outN_valid`` never
falls without a transfer, and ``outN_data`` is stable while ``outN_valid`` is
high and ``outN_ready`` low. Samples come in order, each once. From a rise of
``outN_valid`` to its next fall, ready may be low for 32 cycles in total. Beyond
that the newest sample is dropped, ``OVERFLOW`` is set and ``DROP_COUNT``
advances, and the samples that are sent stay in order.

Test pattern
~~~~~~~~~~~~

From release 1.1, ``CONTROL`` bit ``12 + N`` (``PATTERN_CHN``) puts output
stream ``N`` in pattern mode, so that the quantizer's link can be brought up and
checked before the receive chain's samples mean anything. In pattern mode every
sample that the channel emits carries ``I = P`` and ``Q = ~P`` in place of the
equalizer's result, where ``P`` is a 16-bit count. The samples still come at the
equalizer's rate and obey every rule of the output stream above, including the
drop rule, and ``outN_data`` is still driven straight from its register.

The count is 0 in the first pattern sample after the mode is entered and
advances by one with each sample transferred, wrapping from 65535 to 0. It counts
samples sent, so a sample dropped at the FIFO leaves no gap. Whether a sample
carries data or the pattern is decided when it enters the output register, so a
sample that waits with ``outN_valid`` high and ``outN_ready`` low never changes.

Pattern samples come only where data samples would, so the channel must be
running admitted runs (converter clock, ``radar_rx_window`` or
``radar_cal_pulse``) for the link to see any. The stream takes the bit on the
channel's gated clock. A write that changes the bit opens that clock for one
edge, so every change is seen even while the channel is idle, and the count
returns to 0 at every change from pattern to data.

``CONTROL`` also holds the training fields, so firmware changes a pattern bit by
read-modify-write. Its bits 31:14 read 0 and must be written 0. Release 1.0
ignored bits 13:12, so firmware written for it must write them 0 as well. A sample is *presented* at the first rising edge of
``clk_core`` at which it stands on ``outN_data`` with ``outN_valid`` high.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - write that sets ``PATTERN_CHN``
     - Samples presented before ``reg_req`` rises carry data. Samples presented
       after ``reg_ack`` rises carry the pattern. In between the stream changes
       once, from data to pattern, and the first pattern sample carries 0.
   * - write that clears ``PATTERN_CHN``
     - Samples presented before ``reg_req`` rises carry the pattern, those
       presented after ``reg_ack`` rises carry data, and the stream changes once.
   * - either write while a sample waits against ``outN_ready`` low
     - The waiting sample keeps its value and is sent once. The change applies
       from a later sample.
   * - ``rst_core_n``
     - Both pattern bits return to 0, the stream empties and the count returns
       to 0. A request raised in the first ``clk_reg`` cycle after the reset
       ends waits, is performed once and follows the rows above.
   * - ``rst_core_n`` while a write to ``CONTROL`` is outstanding
     - As in the register port's table, the write is performed once after the
       reset or not at all. Each pattern bit ends at 0 or at the written value,
       the stream follows the value that ``CONTROL`` reads back, and the first
       pattern sample after the reset carries 0.
   * - ``rst_adcN_n``
     - The mode and the count stay. Samples already in channel ``N`` are still
       sent, with the count going on. No new sample comes until the FIFO has
       restarted and a run is admitted. A request raised in the first cycle
       after the reset is performed normally.
   * - ``rst_reg_n`` during a write to ``CONTROL``
     - The write is performed once or not at all, and the stream changes at
       most once.
   * - write to ``CONTROL`` that leaves ``PATTERN_CHN`` as it was
     - No change to stream ``N`` or its count.

Ancillary bus
~~~~~~~~~~~~~

``anc_out_data`` and ``anc_out_valid`` equal ``anc_in_data`` and ``anc_in_valid``
two ``clk_core`` cycles earlier. ``anc_out_valid`` falls within the delay given
under Resets after ``rst_core_n`` falls, and it stays low for the rest of the
reset and for two cycles after it.

Register port
~~~~~~~~~~~~~

A four-phase handshake on ``clk_reg``. The host raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until
``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high (0 for a write).
The host then lowers ``reg_req``, and the block lowers ``reg_ack``. A register
access takes about 12 ``clk_reg`` cycles, and an SRAM access a few ``clk_core``
cycles more.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_core_n`` while a request is outstanding
     - ``reg_ack`` and ``reg_rdata`` fall at once (Resets gives the delay) and
       stay low until the core reset has ended. ``reg_ack`` then rises with
       ``reg_rdata`` 0, also when it had risen before the reset and
       ``reg_req`` is still high. The access was performed once or not at all. A write
       that the core had not yet taken may be performed once after the reset,
       on the registers as the reset left them (a ``MEM_DATA`` write then goes
       to ``MEM_ADDR`` 0).
   * - ``rst_core_n`` with no request
     - a request raised during the core reset waits, then is performed once
   * - ``rst_reg_n`` during an access
     - ``reg_ack`` falls. The access completes once if the core had started it.
       The next request waits until the core is idle and is performed with its
       own address and data.
   * - a request in the first cycle after any reset ends
     - performed normally

Registers
---------

Addresses are word addresses on ``reg_addr``. Unlisted addresses read 0 and
ignore writes. RW fields read back what was written; W1C bits clear where a 1
is written. Reset values apply at ``rst_core_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields (reset)
   * - 0x00
     - ``ID``
     - RO
     - 0x4D444645
   * - 0x01
     - ``CONFIG``
     - RO
     - [3:0] ``TAPS``, [7:4] words a bank set (4), [15:8] sets a channel (64, or 128 with ``TAPS = 4``)
   * - 0x02
     - ``CONTROL``
     - RW
     - [0] ``LMS_AUTO`` (0), [1] ``LMS_CH0`` (1), [2] ``LMS_CH1`` (1), [7:4] ``PASSES`` minus one (0), [11:8] ``MU_SHIFT`` (8),
       [12] ``PATTERN_CH0`` (0), [13] ``PATTERN_CH1`` (0)
   * - 0x03
     - ``COMMAND``
     - WO
     - [0] ``LMS_START``, [1] ``LMS_ABORT``; reads 0
   * - 0x04
     - ``STATUS``
     - RO, W1C
     - [0] ``LMS_BUSY`` (RO), [1] ``LMS_DONE``, [2] ``LMS_ABORTED``, [3] ``LMS_COLLISION``, [4] ``WRITE_DROPPED``
   * - 0x05
     - ``REVISION``
     - RO
     - [7:4] major, [3:0] minor release: 0x22 in release 2.2 (no reset value;
       see Revision code)
   * - 0x08 .. 0x0B
     - ``GAIN``
     - RW
     - [15:0] gain of channel 0 core 0, ch0 core 1, ch1 core 0, ch1 core 1 (0x8000)
   * - 0x10 + 0x10 N
     - ``SET_REQUEST``
     - RW
     - [6:0] requested set (0)
   * - 0x11 + 0x10 N
     - ``SET_ACTIVE``
     - RO
     - [6:0] active set (0)
   * - 0x12 + 0x10 N
     - ``LMS_SET``
     - RW
     - [6:0] LMS target set (1)
   * - 0x13 + 0x10 N
     - ``MARK_SET``
     - WO
     - [6:0] set to mark complete; reads 0
   * - 0x14 .. 0x17 + 0x10 N
     - ``MARKS``
     - RO
     - complete marks of sets 0-31, 32-63, 64-95, 96-127 (0)
   * - 0x18 + 0x10 N
     - ``CH_STATUS``
     - RO, W1C
     - [0] ``OVERFLOW`` (0), [1] ``PHASE_LOST`` (0), [2] ``CORE_MISMATCH`` (0), [8] ``RUNNING`` (RO, admitting, 0)
   * - 0x19 + 0x10 N
     - ``DROP_COUNT``
     - RO, write clears
     - [15:0] dropped output samples, stops at 65535 (0)
   * - 0x1A + 0x10 N
     - ``FIRST_CYCLE``
     - RO
     - ``CYCLE`` at the first sample of the latest run (0)
   * - 0x1B + 0x10 N
     - ``CAPTURE_COUNT``
     - RO
     - [9:0] words in the capture buffer (0)
   * - 0x1C + 0x10 N, 0x1E + 0x10 N
     - ``SUM``
     - RO
     - MAV sum of core 0, core 1 (0)
   * - 0x1D + 0x10 N, 0x1F + 0x10 N
     - ``COUNT``
     - RO
     - [15:0] samples of core 0, core 1 (0)
   * - 0x30
     - ``MEM_ADDR``
     - RW
     - [8:0] word, [11:9] memory (0)
   * - 0x31
     - ``MEM_DATA``
     - RW
     - SRAM word at ``MEM_ADDR``; the word field then advances by one
   * - 0x32
     - ``CYCLE``
     - RO
     - free-running ``clk_core`` cycle count (0)

``N`` is the channel, 0 or 1, so channel 1's registers start at 0x20.

Revision code
~~~~~~~~~~~~~

From release 1.2, ``REVISION`` (0x05) gives the release as an 8-bit code,
``[7:4]`` the major and ``[3:0]`` the minor number: 0x22 in release 2.2, 0x21
in release 2.1, 0x20 in release 2.0 and 0x12 in release 1.2. Bits 31:8 read 0. The code is not a register and has no
reset value of its own. No reset changes it, and writes to 0x05 are ignored
like writes to an unlisted address. Releases 1.0 and 1.1 have no
``REVISION`` and read 0 at 0x05, as at every unlisted address. A read that a
core reset cuts also returns 0 (see below), so firmware takes a 0 for release
1.0 or 1.1 only when a second read returns 0 as well. It then tells them apart
while the output streams are idle: it reads ``CONTROL``, writes the value back
with bit 12 set, reads it again (1.1 keeps the bit, 1.0 reads 0) and writes the
first value back, since the bit puts stream 0 in pattern mode on 1.1.

Each bit of the code is set in the layout by metal alone, so a later release
that changes only metal and via layers states itself with a new code. In
release 1.2 the bits sit on spare cells (:doc:`integration`, Revision code),
and in release 2.0 each bit is an output of a tie cell of its own
(:doc:`specification`, Revision code).

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - read of 0x05
     - ``reg_rdata`` is the code, bits 31:8 are 0
   * - write to 0x05
     - ignored: no register changes, ``reg_rdata`` is 0 as for every write, and a
       later read of 0x05 returns the code
   * - read in the first ``clk_reg`` cycle after any reset ends
     - performed normally and returns the code
   * - ``rst_core_n`` while a read of 0x05 is outstanding
     - as for every read in the register port's table. A read that the core
       reset cuts is acknowledged once the reset has ended, with ``reg_rdata``
       0. A read that the front end had not yet passed to the core when the
       reset fell waits, is performed after the reset and returns the code.
       The next read of 0x05 returns the code.
   * - reads of 0x04 (``STATUS``) and of 0x06 and 0x07 (unlisted)
     - unchanged: ``STATUS`` as above, 0 at 0x06 and 0x07

SRAM access
~~~~~~~~~~~

``MEM_ADDR[11:9]`` selects the memory: 0 and 1 are channel 0's banks 0 and 1,
2 and 3 channel 1's, 4 and 5 the capture buffers of channels 0 and 1, and 6 the
replica. 7 selects nothing: reads return 0 and writes are ignored. A bank takes
bits 7:0 of the word field. The word field advances after every ``MEM_DATA``
access and wraps at the memory's size; the memory field does not change.

A bank word belongs to set ``{bank, word[7:2]}`` with ``TAPS = 4`` and to set
``word[7:2]`` otherwise.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two masters want one port 0 in the same cycle
     - capture first, then the LMS, then the register port, which waits with
       ``reg_ack`` low; each access is performed once, in that order
   * - register read of a capture buffer during a pulse
     - performed in a cycle free of capture writes; it returns the word as it
       is in that cycle
   * - register write to a word of the active set
     - dropped, ``WRITE_DROPPED`` set, the set's mark cleared, ``MEM_ADDR``
       advances
   * - register write to any other set
     - performed; that set's mark is cleared one cycle before the write
   * - ``SET_REQUEST`` names a set without a complete mark
     - no switch; the request stands and is taken at the first run start after
       the mark is set
   * - ``MARK_SET`` and a write to the same set in one cycle
     - the write wins, and the set is left unmarked
   * - LMS write to the active set (firmware made the target active)
     - dropped and ``LMS_COLLISION`` set. The training still ends with
       ``LMS_DONE``, the active set's mark is cleared and neither target is
       marked.
   * - rise of ``radar_cal_pulse`` during training
     - training stops, ``LMS_ABORTED`` is set, nothing is marked; the new
       capture starts at once
   * - ``LMS_START`` while training
     - ignored
   * - ``LMS_START`` with ``LMS_CH0`` and ``LMS_CH1`` both 0
     - ``LMS_DONE`` set, and nothing is written or marked
   * - converter reset of channel ``N``
     - all of channel ``N``'s marks cleared, ``PHASE_LOST`` set. A reset that
       comes before the converter's clock has taken its domain out of the
       previous reset changes nothing.

Port 1 of each bank is read only by its equalizer. Port 1 of the capture buffers
and the replica is unused, with its select held inactive.
