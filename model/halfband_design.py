#!/usr/bin/env python3
import numpy as np

SCALE = 2**15
GRID_POINTS = 2000
ITERATIONS = 200

# FILTERS
# name, taps, input rate (MHz), pass band edge (MHz)
FILTERS = (
    ("HB1", 11, 80.0, 8.0),
    ("HB2", 35, 40.0, 8.0),
)


def odd_offsets(taps):
    return np.arange(1, (taps + 1) // 2, 2)


def design_halfband(taps, passband_edge):
    """Odd-offset taps c_k of a half-band with H(w) = 0.5 + sum(2 c_k cos(k w)).

    The pass band is fitted to 1 in the minimax sense by Lawson's
    reweighting of a least-squares fit. The stop band then follows from
    the half-band symmetry H(w) + H(pi - w) = 1.
    """
    offsets = odd_offsets(taps)
    grid = np.linspace(0.0, passband_edge, GRID_POINTS)
    basis = 2.0 * np.cos(np.outer(grid, offsets))
    target = np.full(GRID_POINTS, 0.5)
    weights = np.full(GRID_POINTS, 1.0 / GRID_POINTS)

    for _ in range(ITERATIONS):
        root = np.sqrt(weights)
        offset_taps, *_ = np.linalg.lstsq(basis * root[:, None], target * root, rcond=None)
        error = np.abs(basis @ offset_taps - target)
        weights = weights * error
        weights /= weights.sum()

    return offset_taps


def integer_coefficients(offset_taps):
    """Non-zero coefficients from the end of the filter to the centre, scaled by 2**15."""
    outer = [int(round(value * SCALE)) for value in offset_taps[::-1]]
    return outer + [SCALE // 2]


def full_taps(coefficients):
    """All taps of the filter, zeros included, from its end-to-centre list."""
    outer = []
    for value in coefficients[:-1]:
        outer += [value, 0]
    outer = outer[:-1]
    return outer + [coefficients[-1]] + outer[::-1]


def response(coefficients, frequencies):
    """Zero-phase response at normalised frequencies (radians a sample)."""
    offset_taps = np.array(coefficients[-2::-1], dtype=float) / SCALE
    offsets = np.arange(1, 2 * len(offset_taps), 2)
    return coefficients[-1] / SCALE + 2.0 * np.cos(np.outer(frequencies, offsets)) @ offset_taps


def alias_rejection_db(coefficients, passband_edge, points=4001):
    """Worst attenuation over the band that folds onto the pass band."""
    stopband = np.linspace(np.pi - passband_edge, np.pi, points)
    peak = np.max(np.abs(response(coefficients, stopband)))
    return -20.0 * np.log10(peak)


def passband_ripple_db(coefficients, passband_edge, points=4001):
    band = np.linspace(0.0, passband_edge, points)
    magnitude = np.abs(response(coefficients, band))
    return 20.0 * np.log10(magnitude.max() / magnitude.min())


def passband_edge_radians(rate, edge):
    return 2.0 * np.pi * edge / rate


def design_all():
    designs = {}
    for name, taps, rate, edge in FILTERS:
        passband_edge = passband_edge_radians(rate, edge)
        coefficients = integer_coefficients(design_halfband(taps, passband_edge))
        designs[name] = (taps, rate, edge, coefficients)
    return designs


def main():
    for name, (taps, rate, edge, coefficients) in design_all().items():
        passband_edge = passband_edge_radians(rate, edge)
        stop_start = rate / 2 - edge
        print(f"{name}: {taps} taps at {rate:g} MS/s, pass band 0 to {edge:g} MHz")
        print(f"  coefficients from the end to the centre: {', '.join(str(value) for value in coefficients)}")
        print(f"  alias rejection over {stop_start:g} to {rate / 2:g} MHz: {alias_rejection_db(coefficients, passband_edge):.1f} dB")
        print(f"  pass band ripple: {passband_ripple_db(coefficients, passband_edge):.4f} dB")


if __name__ == "__main__":
    main()
