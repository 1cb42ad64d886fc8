#!/usr/bin/env python3
import argparse
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

CONVERTER_RATE_MHZ = 80.0
CAPTURE_WORDS = 512
FIFO_DEPTH = 8
DROP_COUNT_MAX = 0xFFFF
SUM_MAX = 0xFFFFFFFF
COUNT_MAX = 0xFFFF
UNITY_GAIN = 0x8000
UNITY_TAP = 1 << 14

# HALF-BAND COEFFICIENTS
# non-zero taps from the end of the filter to the centre, scaled by 2**15
HB1_COEFFICIENTS = (318, -1905, 9784, 16384)
HB2_COEFFICIENTS = (38, -90, 189, -352, 609, -1019, 1724, -3248, 10352, 16384)


def halfband_taps(coefficients):
    outer = []
    for value in coefficients[:-1]:
        outer += [value, 0]
    outer = outer[:-1]
    return tuple(outer + [coefficients[-1]] + outer[::-1])


HB1 = halfband_taps(HB1_COEFFICIENTS)
HB2 = halfband_taps(HB2_COEFFICIENTS)


# ARITHMETIC
def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sat16(value):
    return saturate(value, 16)


def sat24(value):
    return saturate(value, 24)


def negate16(value):
    return sat16(-value)


def conj(sample):
    real, imag = sample
    return (real, negate16(imag))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_word(sample):
    real, imag = sample
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def unpack_word(word):
    return (to_signed(word >> 16, 16), to_signed(word, 16))


# SAMPLE COUNT AND ADMISSION
@dataclass
class Run:
    start: int                                          # stream index of the first sample
    samples: list = field(default_factory=list)         # (raw, core) pairs
    window_groups: list = field(default_factory=list)   # flags per group of four
    pulse_groups: list = field(default_factory=list)


@dataclass
class Admission:
    counts: list              # sample count per stream sample, None while invalid
    core_mismatch: bool
    runs: list


def admit(stream, window, pulse):
    """Apply the sample count and admission rules to the samples read after
    one FIFO restart.

    stream holds (raw, core) pairs in read order. window and pulse hold the
    registered strobes as seen when each sample is read. Only their values
    at samples of count 0 matter.
    """
    counts = []
    core_mismatch = False
    runs = []
    count = None
    admitted = False

    for index, (raw, core) in enumerate(stream):
        if count is None:
            if core != 0:
                counts.append(None)
                continue
            count = 0

        counts.append(count)
        if core != (count & 1):
            core_mismatch = True

        if count == 0:
            window_flag = bool(window[index])
            pulse_flag = bool(pulse[index])
            if window_flag or pulse_flag:
                if not admitted:
                    runs.append(Run(start=index))
                runs[-1].window_groups.append(window_flag)
                runs[-1].pulse_groups.append(pulse_flag)
            admitted = window_flag or pulse_flag

        if admitted:
            runs[-1].samples.append((raw, core))
        count = (count + 1) & 3

    return Admission(counts=counts, core_mismatch=core_mismatch, runs=runs)


# GAIN AND MIXER
def apply_gain(samples, gains):
    """gains holds the 16-bit GAIN values of core 0 and core 1."""
    return [sat16(rnd(raw * gains[core], 11)) for raw, core in samples]


def mix(scaled):
    mixed = []
    for index, value in enumerate(scaled):
        phase = index & 3
        if phase == 0:
            mixed.append((value, 0))
        elif phase == 1:
            mixed.append((0, negate16(value)))
        elif phase == 2:
            mixed.append((negate16(value), 0))
        else:
            mixed.append((0, value))
    return mixed


# HALF-BAND DECIMATORS
def halfband_decimate(samples, taps):
    """Output k is formed from samples[2k+1] back through the filter, with
    zeros before the start of the run."""
    outputs = []
    for k in range(len(samples) // 2):
        newest = 2 * k + 1
        real = 0
        imag = 0
        for i, coefficient in enumerate(taps):
            if coefficient == 0 or newest - i < 0:
                continue
            sample_real, sample_imag = samples[newest - i]
            real += coefficient * sample_real
            imag += coefficient * sample_imag
        outputs.append((sat16(rnd(real, 15)), sat16(rnd(imag, 15))))
    return outputs


# WIDELY LINEAR EQUALIZER
def conjugate_delay(taps):
    return max(0, (taps - 2) // 2 - 1)


def tap_layout(taps):
    """(delay, conjugate) of every word of a coefficient set."""
    centre = conjugate_delay(taps)
    layout = [(delay, False) for delay in range(taps - 2)]
    layout += [(centre, True), (centre + 1, True)]
    return layout


def equalizer_sum(history, coefficients, layout, n):
    """Exact sum A[n] of the complex products, history[i] being v[i]."""
    real = 0
    imag = 0
    for (coefficient_real, coefficient_imag), (delay, conjugate) in zip(coefficients, layout):
        index = n - delay
        if index < 0:
            continue
        operand_real, operand_imag = conj(history[index]) if conjugate else history[index]
        real += coefficient_real * operand_real - coefficient_imag * operand_imag
        imag += coefficient_real * operand_imag + coefficient_imag * operand_real
    return real, imag


def equalize(samples, coefficients, taps):
    layout = tap_layout(taps)
    coefficients = list(coefficients)[:taps]
    outputs = []
    for n in range(len(samples)):
        real, imag = equalizer_sum(samples, coefficients, layout, n)
        outputs.append((sat16(rnd(real, 14)), sat16(rnd(imag, 14))))
    return outputs


def unit_set(taps, delay=0):
    coefficients = [(0, 0)] * taps
    coefficients[delay] = (UNITY_TAP, 0)
    return coefficients


def bank_location(set_index, word, taps):
    """(bank, address) of a word of a coefficient set."""
    if taps == 4:
        return set_index >> 6, ((set_index & 63) << 2) | word
    return word >> 2, ((set_index & 63) << 2) | (word & 3)


# CHANNEL
@dataclass
class ChannelRun:
    scaled: list
    mixed: list
    hb1: list
    hb2: list
    equalized: list


def process_run(samples, gains, coefficients, taps):
    scaled = apply_gain(samples, gains)
    mixed = mix(scaled)
    hb1 = halfband_decimate(mixed, HB1)
    hb2 = halfband_decimate(hb1, HB2)
    equalized = equalize(hb2, coefficients, taps)
    return ChannelRun(scaled, mixed, hb1, hb2, equalized)


def process_stream(stream, window, pulse, gains, coefficients, taps):
    admission = admit(stream, window, pulse)
    results = [process_run(run.samples, gains, coefficients, taps) for run in admission.runs]
    return admission, results


# OUTPUT STREAM
@dataclass
class StreamResult:
    sent: list            # (cycle, sample) of every transfer
    dropped: list         # (cycle, sample) of every drop
    valid: list           # outN_valid before each edge
    data: list            # outN_data before each edge, None while not valid
    drop_count: int
    overflow: bool


def stream_out(arrivals, ready):
    """Cycle model of the output FIFO and the output register.

    arrivals[c] is the sample that the equalizer offers to the FIFO at edge
    c (None if none), and ready[c] is outN_ready at that edge. A sample is
    written into the FIFO and reaches the output register at a later edge.
    The drop decision sees the FIFO fill before the edge, because ready
    reaches the FIFO only through a register.
    """
    fifo = deque()
    output = None
    sent = []
    dropped = []
    valid_trace = []
    data_trace = []
    drop_count = 0
    overflow = False

    for cycle, ready_now in enumerate(ready):
        arrival = arrivals[cycle] if cycle < len(arrivals) else None
        valid_trace.append(output is not None)
        data_trace.append(output)
        full = len(fifo) == FIFO_DEPTH

        if output is not None and ready_now:
            sent.append((cycle, output))
        if ready_now or output is None:
            output = fifo.popleft() if fifo else None

        if arrival is not None:
            if full:
                dropped.append((cycle, arrival))
                overflow = True
                drop_count = min(drop_count + 1, DROP_COUNT_MAX)
            else:
                fifo.append(arrival)

    return StreamResult(sent, dropped, valid_trace, data_trace, drop_count, overflow)


def arrival_cycles(count, start=0.0, spacing=4.5):
    """Edges at which equalizer outputs reach the FIFO for a steady stream."""
    return [int(start + k * spacing) for k in range(count)]


# CALIBRATION ESTIMATOR
@dataclass
class MeanAbsolute:
    sums: list = field(default_factory=lambda: [0, 0])
    counts: list = field(default_factory=lambda: [0, 0])

    def add(self, samples):
        for raw, core in samples:
            self.sums[core] = min(self.sums[core] + abs(raw), SUM_MAX)
            self.counts[core] = min(self.counts[core] + 1, COUNT_MAX)


@dataclass
class Capture:
    words: list
    mav: MeanAbsolute


def capture_pulse(runs, results):
    """Capture and MAV of one channel from a rise of the calibration pulse.

    runs and results are the admitted runs after the rise and their outputs.
    """
    words = []
    mav = MeanAbsolute()
    for run, result in zip(runs, results):
        for group, in_pulse in enumerate(run.pulse_groups):
            if not in_pulse:
                continue
            mav.add(run.samples[4 * group:4 * group + 4])
            if len(words) < CAPTURE_WORDS:
                words.append(result.hb2[group])
    return Capture(words, mav)


def lms_working_set(capture, replica, initial, taps, passes, mu_shift, capture_count=None):
    """Sign-error LMS on one channel. Returns the 24-bit working set."""
    layout = tap_layout(taps)
    count = len(capture) if capture_count is None else capture_count
    working = [[real << 8, imag << 8] for real, imag in list(initial)[:taps]]

    for _ in range(passes):
        for n in range(count):
            coefficients = [(sat16(rnd(real, 8)), sat16(rnd(imag, 8))) for real, imag in working]
            sum_real, sum_imag = equalizer_sum(capture, coefficients, layout, n)
            output_real = sat16(rnd(sum_real, 14))
            output_imag = sat16(rnd(sum_imag, 14))
            sign_real = 1 if replica[n][0] - output_real >= 0 else -1
            sign_imag = 1 if replica[n][1] - output_imag >= 0 else -1

            for word, (delay, conjugate) in zip(working, layout):
                index = n - delay
                if index < 0:
                    continue
                operand_real, operand_imag = capture[index]
                if conjugate:
                    step_real = sign_real * operand_real - sign_imag * operand_imag
                    step_imag = sign_imag * operand_real + sign_real * operand_imag
                else:
                    step_real = sign_real * operand_real + sign_imag * operand_imag
                    step_imag = sign_imag * operand_real - sign_real * operand_imag
                word[0] = sat24(word[0] + ((step_real << 7) >> mu_shift))
                word[1] = sat24(word[1] + ((step_imag << 7) >> mu_shift))

    return [tuple(word) for word in working]


def lms_train(capture, replica, initial, taps, passes, mu_shift, capture_count=None):
    """The words that training writes back into LMS_SET."""
    working = lms_working_set(capture, replica, initial, taps, passes, mu_shift, capture_count)
    return [(sat16(rnd(real, 8)), sat16(rnd(imag, 8))) for real, imag in working]


# ANCILLARY BUS
def anc_pipeline(inputs, resets):
    """inputs[c] is (data, valid) at edge c, and resets[c] is true while the
    core reset is asserted ahead of edge c. It clears the valid flops at
    once. Returns (data, valid) as sampled at each edge, with None for data
    that no edge has loaded yet."""
    stage1 = (None, False)
    stage2 = (None, False)
    outputs = []
    for (data, valid), reset in zip(inputs, resets):
        if reset:
            stage1 = (stage1[0], False)
            stage2 = (stage2[0], False)
        outputs.append(stage2)
        stage2 = stage1
        stage1 = (data, bool(valid) and not reset)
    return outputs


# SYNTHETIC CONVERTER
def tone(frequency, amplitude, phase=0.0):
    def waveform(time):
        return amplitude * np.cos(2 * np.pi * frequency * time / CONVERTER_RATE_MHZ + phase)
    return waveform


def chirp(start, stop, length, amplitude):
    """Linear FM from start to stop MHz over length converter samples."""
    slope = (stop - start) / length

    def waveform(time):
        cycles = (start * time + 0.5 * slope * time * time) / CONVERTER_RATE_MHZ
        return amplitude * np.cos(2 * np.pi * cycles)
    return waveform


def converter_samples(waveforms, count, core_gains=(1.0, 1.0), delay=0.0, noise=0.0, seed=1):
    """(raw, core) pairs of a two-core converter, core 0 first.

    delay is in converter samples and core_gains scale each core's output.
    """
    # The legacy generator is used because its stream is frozen, so the
    # committed vectors do not change with the numpy version.
    rng = np.random.RandomState(seed)
    time = np.arange(count) - delay
    signal = np.zeros(count)
    for waveform in waveforms:
        signal += waveform(time)
    signal *= np.where(np.arange(count) % 2 == 0, core_gains[0], core_gains[1])
    if noise:
        signal += rng.normal(0.0, noise, count)
    raw = np.clip(np.round(signal), -2048, 2047).astype(int)
    return [(int(value), index & 1) for index, value in enumerate(raw)]


# TEST VECTORS
CHAIN_SAMPLES = 4096
CORNER_SAMPLES = 2048
CHAIN_GAINS = (0x8000, 0x8290)
CHAIN_SET_8 = [
    (15565, 1311), (-1966, 819), (983, -328), (-492, 197), (164, -98), (-66, 33),
    (655, -492), (-328, 262),
]
CHAIN_SET_4 = [(16900, -901), (-1442, 655), (-410, 737), (246, -164)]

LMS_TAPS = (8, 4)
LMS_PASSES = 4
LMS_MU_SHIFT = 12
LMS_PULSE_SAMPLES = 4 * CAPTURE_WORDS
LMS_CORE_GAINS = (1.0, 1.01)
LMS_DELAY = 0.05


def chain_stream(seed=20):
    waveforms = [tone(23.1, 1150.0, 0.3), tone(14.7, 930.0, 1.9)]
    return converter_samples(waveforms, CHAIN_SAMPLES, noise=6.0, seed=seed)


def worst_case_segment(stage, part, sign, taps, coefficients, output=30):
    """Full-scale raw samples that drive one part of one stage's output as
    far as they can, found from the sign of each sample's response."""
    length = 4 * output + 4
    pattern = []
    for position in range(length):
        impulse = [(0, index & 1) for index in range(length)]
        impulse[position] = (1000, position & 1)
        value = getattr(process_run(impulse, CHAIN_GAINS, coefficients, taps), stage)[output][part]
        if value == 0:
            pattern.append(0)
        else:
            pattern.append(2047 if value * sign > 0 else -2048)
    return pattern


def corner_stream():
    """Segments that reach the saturation of the gain stage, the mixer and
    the equalizer. The half-band outputs cannot saturate from 12-bit input."""
    gap = [0] * 128
    raw = []
    for stage, part, sign, taps, coefficients in (
        ("equalized", 0, 1, 8, CHAIN_SET_8),
        ("equalized", 1, 1, 8, CHAIN_SET_8),
        ("equalized", 1, -1, 8, CHAIN_SET_8),
        ("equalized", 0, 1, 4, CHAIN_SET_4),
        ("equalized", 1, -1, 4, CHAIN_SET_4),
        ("hb2", 1, 1, 8, CHAIN_SET_8),
    ):
        raw += worst_case_segment(stage, part, sign, taps, coefficients) + gap
    raw += [-2048] * 64 + gap
    raw += [2047, -2048] * 32 + gap
    raw += [0] * (CORNER_SAMPLES - len(raw))
    return [(value, index & 1) for index, value in enumerate(raw)]


def calibration_pulse():
    return chirp(12.0, 28.0, LMS_PULSE_SAMPLES, 1500.0)


def pulse_capture():
    """Raw samples of a calibration pulse on a mismatched channel and the
    words that it leaves in the capture buffer at unit gain."""
    measured = converter_samples([calibration_pulse()], LMS_PULSE_SAMPLES, LMS_CORE_GAINS, LMS_DELAY, noise=0.5, seed=7)
    capture = process_run(measured, (UNITY_GAIN, UNITY_GAIN), unit_set(4), 4).hb2
    return measured, capture


def pulse_replica(taps):
    """HB2 output of the pulse on an ideal channel, delayed to the
    conjugate taps so that the direct taps can align either way."""
    ideal = converter_samples([calibration_pulse()], LMS_PULSE_SAMPLES, seed=8)
    reference = process_run(ideal, (UNITY_GAIN, UNITY_GAIN), unit_set(4), 4).hb2
    delay = conjugate_delay(taps)
    return [(0, 0)] * delay + reference[:len(reference) - delay]


def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & mask:0{digits}x}\n")


def write_words(path, samples):
    write_hex(path, [pack_word(sample) for sample in samples], 8)


def write_vectors(directory):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)

    # equalizer chain
    stream = chain_stream()
    write_hex(directory / "chain_in.hex", [(core << 12) | (raw & 0xFFF) for raw, core in stream], 4)
    write_hex(directory / "chain_gains.hex", CHAIN_GAINS, 4)
    for taps, coefficients in ((8, CHAIN_SET_8), (4, CHAIN_SET_4)):
        result = process_run(stream, CHAIN_GAINS, coefficients, taps)
        write_words(directory / f"taps{taps}.hex", coefficients)
        write_words(directory / f"chain_out_taps{taps}.hex", result.equalized)
    write_words(directory / "chain_hb2.hex", result.hb2)

    # saturation corners
    stream = corner_stream()
    write_hex(directory / "corner_in.hex", [(core << 12) | (raw & 0xFFF) for raw, core in stream], 4)
    for taps, coefficients in ((8, CHAIN_SET_8), (4, CHAIN_SET_4)):
        result = process_run(stream, CHAIN_GAINS, coefficients, taps)
        write_words(directory / f"corner_out_taps{taps}.hex", result.equalized)

    # calibration and LMS
    measured, capture = pulse_capture()
    for taps in LMS_TAPS:
        replica = pulse_replica(taps)
        initial = unit_set(taps, conjugate_delay(taps))
        trained = lms_train(capture, replica, initial, taps, LMS_PASSES, LMS_MU_SHIFT)
        write_words(directory / f"lms_taps{taps}_replica.hex", replica)
        write_words(directory / f"lms_taps{taps}_initial.hex", initial)
        write_words(directory / f"lms_taps{taps}_expected.hex", trained)

    mav = MeanAbsolute()
    mav.add(measured)
    write_hex(directory / "lms_pulse_in.hex", [(core << 12) | (raw & 0xFFF) for raw, core in measured], 4)
    write_words(directory / "lms_capture.hex", capture)
    write_hex(directory / "lms_mav.hex", [mav.sums[0], mav.counts[0], mav.sums[1], mav.counts[1]], 8)
    write_hex(directory / "lms_params.hex", [len(capture), LMS_PASSES, LMS_MU_SHIFT], 4)


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Madang-DFE reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write the testbench vectors")
    vectors.add_argument("directory")
    options = parser.parse_args(arguments)

    if options.command == "vectors":
        write_vectors(options.directory)
    return 0


if __name__ == "__main__":
    sys.exit(main())
