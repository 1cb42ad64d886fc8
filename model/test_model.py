#!/usr/bin/env python3
import math
import sys
import tempfile
import traceback
from pathlib import Path

import numpy as np

import dfe_model as model
import halfband_design as design

OUTPUT_RATE_MHZ = 20.0
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def unity():
    return (model.UNITY_GAIN, model.UNITY_GAIN)


def tone_amplitude(samples, frequency):
    """Magnitude of one frequency (MHz) in a list of 20 MS/s complex samples."""
    values = np.array([complex(real, imag) for real, imag in samples])
    phase = np.exp(-2j * np.pi * frequency / OUTPUT_RATE_MHZ * np.arange(len(values)))
    return abs(np.sum(values * phase)) / len(values)


def image_dbc(taps, coefficients, baseband, outputs=1024, settle=64):
    """Image of a tone at baseband MHz through the mismatched LMS channel."""
    count = 4 * (outputs + settle)
    waveform = model.tone(20.0 + baseband, 1500.0, 0.4)
    stream = model.converter_samples([waveform], count, model.LMS_CORE_GAINS, model.LMS_DELAY, noise=0.5, seed=3)
    output = model.process_run(stream, unity(), coefficients, taps).equalized[settle:]
    return 20 * math.log10(tone_amplitude(output, -baseband) / tone_amplitude(output, baseband))


# HALF-BAND FILTERS
def test_halfband_design_matches_tables():
    designs = design.design_all()
    assert designs["HB1"][3] == list(model.HB1_COEFFICIENTS)
    assert designs["HB2"][3] == list(model.HB2_COEFFICIENTS)
    assert design.full_taps(designs["HB1"][3]) == list(model.HB1)
    assert len(model.HB1) == 11 and len(model.HB2) == 35
    assert model.HB1[5] == 16384 and model.HB2[17] == 16384


def test_alias_rejection():
    figures = {}
    for name, coefficients, rate in (("HB1", model.HB1_COEFFICIENTS, 80.0), ("HB2", model.HB2_COEFFICIENTS, 40.0)):
        edge = design.passband_edge_radians(rate, 8.0)
        figures[name] = design.alias_rejection_db(list(coefficients), edge)
        print(f"{name} alias rejection {figures[name]:.1f} dB")
        assert figures[name] >= 60.0
    assert round(figures["HB1"], 1) == 67.8
    assert round(figures["HB2"], 1) == 62.9


def test_alias_of_33_mhz_tone():
    outputs = 2000
    settle = 40
    count = 4 * (outputs + settle)
    levels = {}
    for frequency in (27.0, 33.0):
        stream = model.converter_samples([model.tone(frequency, 1800.0, 0.7)], count, noise=1.0, seed=11)
        levels[frequency] = model.process_run(stream, unity(), model.unit_set(8), 8).hb2[settle:]

    reference = tone_amplitude(levels[27.0], 7.0)
    for alias in (-7.0, 7.0):
        dbc = 20 * math.log10(tone_amplitude(levels[33.0], alias) / reference)
        print(f"33 MHz tone at {alias:+.0f} MHz: {dbc:.1f} dBc")
        assert dbc <= -60.0


# ARITHMETIC CORNERS
def test_rounding_and_saturation():
    assert model.rnd(3, 1) == 2
    assert model.rnd(-3, 1) == -1
    assert model.rnd(-1, 1) == 0
    assert model.rnd(-2**29, 14) == -32768
    assert model.sat16(40000) == 32767
    assert model.sat16(-40000) == -32768
    assert model.sat24(2**23) == 2**23 - 1
    assert model.negate16(-32768) == 32767
    assert model.conj((5, -32768)) == (5, 32767)
    assert model.unpack_word(model.pack_word((-32768, -1))) == (-32768, -1)
    assert model.pack_word((-1, 2)) == 0xFFFF0002


def test_gain_corners():
    samples = [(-2048, 0), (2047, 1), (-2048, 1), (1, 0), (-1, 0)]
    assert model.apply_gain(samples, (0x8000, 0xFFFF)) == [-32768, 32767, -32768, 16, -16]
    assert model.apply_gain([(-2048, 0)], (0xFFFF, 0)) == [-32768]
    assert model.apply_gain([(3, 0)], (0x0155, 0)) == [0]
    assert model.apply_gain([(-3, 0)], (0x0156, 0)) == [-1]
    assert model.apply_gain([(1, 0)], (0x0400, 0)) == [1]
    assert model.apply_gain([(-1, 0)], (0x0400, 0)) == [0]


def test_mixer_negates_with_saturation():
    mixed = model.mix([-32768] * 4)
    assert mixed == [(-32768, 0), (0, 32767), (32767, 0), (0, -32768)]
    assert model.mix([7, 7, 7, 7, 7]) == [(7, 0), (0, -7), (-7, 0), (0, 7), (7, 0)]


def test_mav_magnitude_and_limits():
    mav = model.MeanAbsolute()
    mav.add([(-2048, 0), (2047, 1), (-5, 1)])
    assert mav.sums == [2048, 2052]
    assert mav.counts == [1, 2]

    mav = model.MeanAbsolute(sums=[model.SUM_MAX - 10, 0], counts=[model.COUNT_MAX - 1, 0])
    mav.add([(-2048, 0), (-2048, 0)])
    assert mav.sums[0] == model.SUM_MAX
    assert mav.counts[0] == model.COUNT_MAX


# ADMISSION
def test_admission_rules():
    stream = [(index, core) for index, core in enumerate([1, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1])]
    window = [False] * len(stream)
    pulse = [False] * len(stream)

    # strobes only count at samples of count 0
    window[3] = True
    pulse[6] = True
    window[10] = True
    admission = model.admit(stream, window, pulse)
    assert admission.counts[:4] == [None, None, 0, 1]
    assert not admission.core_mismatch
    assert len(admission.runs) == 1
    run = admission.runs[0]
    assert run.start == 6
    assert [raw for raw, _ in run.samples] == [6, 7, 8, 9, 10, 11, 12, 13]
    assert run.pulse_groups == [True, False]
    assert run.window_groups == [False, True]

    stream[9] = (9, 0)
    assert model.admit(stream, window, pulse).core_mismatch


def test_runs_restart_histories():
    stream = model.chain_stream()[:96]
    window = [index < 32 or index >= 48 for index in range(len(stream))]
    admission, results = model.process_stream(stream, window, [False] * len(stream), model.CHAIN_GAINS, model.CHAIN_SET_8, 8)
    assert [run.start for run in admission.runs] == [0, 48]
    assert [len(result.equalized) for result in results] == [8, 12]
    alone = model.process_run(stream[48:], model.CHAIN_GAINS, model.CHAIN_SET_8, 8)
    assert results[1].equalized == alone.equalized


def test_strobe_phase():
    start = 400
    stream = model.converter_samples([model.tone(23.1, 1700.0, 0.2)], 1600, model.LMS_CORE_GAINS, noise=2.0, seed=5)
    outputs = []
    for phase in range(4):
        window = [index >= start + phase for index in range(len(stream))]
        admission, results = model.process_stream(stream, window, [False] * len(stream), model.CHAIN_GAINS, model.CHAIN_SET_8, 8)
        assert len(admission.runs) == 1
        assert admission.runs[0].start == (start if phase == 0 else start + 4)
        outputs.append(results[0].equalized)

    # later phases start one group later and match exactly
    assert outputs[1] == outputs[2] == outputs[3]

    # phase 0 matches them one sample later, once its extra group has left the filters
    settled = 24
    assert outputs[0][1 + settled:] == outputs[1][settled:len(outputs[0]) - 1]

    # without the count the mixer phase would follow the strobe
    shifted = model.process_run(stream[start + 1:], model.CHAIN_GAINS, model.CHAIN_SET_8, 8).equalized
    for offset in (0, 1):
        assert shifted[settled + offset:settled + offset + 100] != outputs[1][settled:settled + 100]


# EQUALIZER
def test_tap_layout():
    assert model.tap_layout(8) == [(0, False), (1, False), (2, False), (3, False), (4, False), (5, False), (2, True), (3, True)]
    assert model.tap_layout(4) == [(0, False), (1, False), (0, True), (1, True)]
    assert model.tap_layout(6)[-2:] == [(1, True), (2, True)]
    assert model.tap_layout(5)[-2:] == [(0, True), (1, True)]
    assert model.bank_location(5, 6, 8) == (1, 0x16)
    assert model.bank_location(70, 3, 4) == (1, 0x1B)
    assert model.bank_location(5, 3, 4) == (0, 0x17)


def test_unit_equalizer_passes_samples():
    rng = np.random.default_rng(4)
    values = [(-32768, 32767), (32767, -32768), (-32768, -32768)]
    values += [(int(real), int(imag)) for real, imag in rng.integers(-32768, 32768, size=(200, 2))]
    for taps in range(4, 9):
        assert model.equalize(values, model.unit_set(taps), taps) == values
        for delay in range(taps - 2):
            delayed = model.equalize(values, model.unit_set(taps, delay), taps)
            assert delayed == [(0, 0)] * delay + values[:len(values) - delay]


def test_conjugate_tap():
    taps = 8
    coefficients = [(0, 0)] * taps
    coefficients[taps - 2] = (model.UNITY_TAP, 0)
    values = [(100, 200), (-300, -32768), (5, 6), (7, 8)]
    output = model.equalize(values, coefficients, taps)
    assert output == [(0, 0), (0, 0), (100, -200), (-300, 32767)]

    coefficients[taps - 2] = (0, model.UNITY_TAP)
    assert model.equalize(values, coefficients, taps)[2] == (200, 100)


def test_words_above_taps_ignored():
    values = model.chain_stream()[:64]
    run = model.process_run(values, model.CHAIN_GAINS, model.CHAIN_SET_4 + [(9999, 9999)] * 4, 4)
    assert run.equalized == model.process_run(values, model.CHAIN_GAINS, model.CHAIN_SET_4, 4).equalized


# OUTPUT STREAM
def stall_result(stalls, phase, spacing=4.5, samples=40, cycles=400):
    """Steady arrivals from edge 0 and ready low for each stall in turn, with
    one cycle high between them, from the first edge with outN_valid high."""
    arrivals = [None] * cycles
    for index, cycle in enumerate(model.arrival_cycles(samples, phase, spacing)):
        arrivals[cycle] = index
    ready = [True] * cycles
    cycle = int(phase) + 2
    for length in stalls:
        for offset in range(length):
            ready[cycle + offset] = False
        cycle += length + 1
    return model.stream_out(arrivals, ready), samples


def check_protocol(result, samples):
    taken = [sample for _, sample in result.sent]
    lost = [sample for _, sample in result.dropped]
    assert taken == sorted(taken)
    assert sorted(taken + lost) == list(range(samples))
    for cycle in range(1, len(result.valid)):
        if result.valid[cycle - 1] and not result.valid[cycle]:
            assert any(sent_cycle == cycle - 1 for sent_cycle, _ in result.sent)
        if result.valid[cycle - 1] and result.valid[cycle]:
            if not any(sent_cycle == cycle - 1 for sent_cycle, _ in result.sent):
                assert result.data[cycle] == result.data[cycle - 1]


def test_stream_within_ready_limit():
    for phase in (0.0, 0.5):
        for stalls in ([32], [16, 16], [1] * 32, [31, 1], [8, 8, 8, 8]):
            result, samples = stall_result(stalls, phase)
            check_protocol(result, samples)
            assert result.drop_count == 0 and not result.overflow


def test_stream_past_ready_limit():
    for phase in (0.0, 0.5):
        shortest = next(length for length in range(1, 100) if stall_result([length], phase)[0].overflow)
        print(f"arrival phase {phase}: first drop with ready low for {shortest} cycles")
        assert shortest > 32

        result, samples = stall_result([45], phase)
        check_protocol(result, samples)
        assert result.overflow
        assert result.drop_count == len(result.dropped) > 0
        assert [sample for _, sample in result.sent][:9] == list(range(9))


def test_stream_drop_count_limit():
    arrivals = list(range(70000))
    result = model.stream_out(arrivals, [False] * 70000)
    assert result.drop_count == model.DROP_COUNT_MAX
    assert len(result.dropped) == 70000 - 9


# CALIBRATION ESTIMATOR
def test_capture_takes_pulse_groups():
    stream = model.chain_stream()[:4096]
    length = len(stream)
    window = [index < 64 for index in range(length)]
    pulse = [32 <= index < 2400 for index in range(length)]
    admission, results = model.process_stream(stream, window, pulse, model.CHAIN_GAINS, model.CHAIN_SET_8, 8)
    capture = model.capture_pulse(admission.runs, results)
    assert len(capture.words) == model.CAPTURE_WORDS
    assert capture.words == results[0].hb2[8:8 + model.CAPTURE_WORDS]
    assert capture.mav.counts == [(2400 - 32) // 2] * 2
    assert capture.mav.sums[0] == sum(abs(raw) for raw, _ in stream[32:2400:2])


def test_lms_without_passes_returns_initial():
    capture = [(1000, -1000)] * 16
    initial = model.CHAIN_SET_8
    assert model.lms_train(capture, capture, initial, 8, 0, 8) == initial


def test_lms_update_step():
    taps = 4
    capture = [(20000, -12000), (0, 0)]
    replica = [(5000, -5000), (0, 0)]
    trained = model.lms_train(capture, replica, [(0, 0)] * taps, taps, 1, 7, capture_count=1)

    # y is zero, so csgn(e) = 1 - j and each step is q itself
    assert trained[0] == (125, -31)
    assert trained[2] == (31, -125)
    assert trained[1] == (0, 0) and trained[3] == (0, 0)


def test_lms_step_rounds_down():
    capture = [(1, 1)]
    replica = [(-5, -5)]
    working = model.lms_working_set(capture, replica, [(0, 0)] * 4, 4, 1, 9)
    assert working[0] == (-1, 0)
    assert working[2] == (0, -1)


def test_lms_saturates_working_set():
    taps = 4
    capture = [(32767, 0), (32767, 0)]
    replica = [(32767, 0), (32767, 0)]
    initial = [(model.UNITY_TAP, 0), (0, 0), (0, 0), (0, 0)]
    working = model.lms_working_set(capture, replica, initial, taps, 1, 0)
    assert working[0][0] == 2**23 - 1
    assert model.lms_train(capture, replica, initial, taps, 1, 0)[0][0] == 32767


def test_lms_converges():
    measured, capture = model.pulse_capture()
    frequencies = (-6.25, -3.125, 1.5625, 3.125, 6.25)
    for taps in (8, 4):
        replica = model.pulse_replica(taps)
        initial = model.unit_set(taps, model.conjugate_delay(taps))
        trained = model.lms_train(capture, replica, initial, taps, model.LMS_PASSES, model.LMS_MU_SHIFT)
        for frequency in frequencies:
            before = image_dbc(taps, initial, frequency)
            after = image_dbc(taps, trained, frequency)
            print(f"TAPS={taps} image at {frequency:+.3f} MHz: {before:.1f} dBc untrained, {after:.1f} dBc trained")
            assert before > -50.0
            assert after <= before - 12.0


# ANCILLARY BUS
def test_anc_pipeline():
    cycles = 12
    inputs = [(cycle, True) for cycle in range(cycles)]
    resets = [cycle in (5, 6) for cycle in range(cycles)]
    outputs = model.anc_pipeline(inputs, resets)
    assert [data for data, _ in outputs[2:]] == list(range(cycles - 2))
    assert [valid for _, valid in outputs] == [False, False, True, True, True, False, False, False, False, True, True, True]


# VECTORS
def test_vectors():
    with tempfile.TemporaryDirectory() as directory:
        model.write_vectors(directory)
        files = sorted(Path(directory).glob("*.hex"))
        lines = {path.name: path.read_text().split() for path in files}
        for path in files:
            assert path.stat().st_size < 300_000

        assert len(lines["chain_in.hex"]) == model.CHAIN_SAMPLES
        assert len(lines["chain_out_taps8.hex"]) == model.CHAIN_SAMPLES // 4
        assert len(lines["lms_capture.hex"]) == model.CAPTURE_WORDS
        assert lines["lms_params.hex"] == [f"{model.CAPTURE_WORDS:04x}", f"{model.LMS_PASSES:04x}", f"{model.LMS_MU_SHIFT:04x}"]
        corner = [model.unpack_word(int(word, 16)) for word in lines["corner_out_taps8.hex"]]
        parts = [part for word in corner for part in word]
        assert 32767 in parts and -32768 in parts

        # the committed vectors must be the ones this model writes
        for path in files:
            committed = CASES / path.name
            if committed.exists():
                assert committed.read_text() == path.read_text(), f"{committed} is out of date"


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(file=sys.stdout)
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
