#!/usr/bin/env python3
import numpy as np

import ddc_model as model

# specification figures: passband ripple peak to peak and attenuation from the mirror edge
HALFBAND_FIGURES = {
    "hb1": {"ripple_db": 0.01, "attenuation_db": 68.0},
    "hb2": {"ripple_db": 0.05, "attenuation_db": 51.0},
}

# specification figures: band in fs over which the derivative error stays within the limit
DERIVATIVE_BANDS = {5: 0.275, 7: 0.35, 9: 0.39, 11: 0.415, 13: 0.43}
DERIVATIVE_LIMIT = 0.05


def halfband_response(design, frequency):
    omega = 2 * np.pi * np.asarray(frequency)
    response = np.zeros_like(omega)
    for offset, tap in zip(design["offsets"], design["taps"]):
        response += tap * np.cos(offset * omega)
    return response / 2 ** model.COEFFICIENTS["halfband"]["fraction_bits"]


def halfband_figures(design):
    edge = design["passband"]
    passband = np.linspace(0.0, edge, 20001)
    stopband = np.linspace(0.5 - edge, 0.5, 20001)
    gain = halfband_response(design, passband)
    leak = np.abs(halfband_response(design, stopband))
    ripple = 20 * np.log10(gain.max() / gain.min())
    attenuation = -20 * np.log10(leak.max())
    return ripple, attenuation


def derivative_error(coefficients, frequency):
    """Relative error of d against the ideal derivative, with its limit at zero frequency."""
    coefficients = np.asarray(coefficients, dtype=float)
    frequency = np.asarray(frequency, dtype=float)
    index = np.arange(1, coefficients.size + 1)
    omega = 2 * np.pi * frequency
    response = 2 * np.sin(np.outer(omega, index)) @ coefficients
    low = 2 * np.dot(index, coefficients)
    with np.errstate(divide="ignore", invalid="ignore"):
        ratio = np.where(omega > 0, response / omega, low)
    return ratio / 2 ** model.COEFFICIENTS["derivative"]["fraction_bits"] - 1


def main():
    failures = []

    print(f"{'filter':<7}{'taps':>5}  {'passband':<14}{'ripple dB':>10}{'limit':>7}  "
          f"{'stopband':<14}{'atten dB':>9}{'limit':>7}")
    for name, figures in HALFBAND_FIGURES.items():
        design = model.COEFFICIENTS["halfband"][name]
        ripple, attenuation = halfband_figures(design)
        edge = design["passband"]
        print(f"{name.upper():<7}{len(design['taps']):>5}  {f'0 .. {edge} fs':<14}"
              f"{ripple:>10.4f}{figures['ripple_db']:>7}  {f'{0.5 - edge:.1f} .. 0.5 fs':<14}"
              f"{attenuation:>9.2f}{figures['attenuation_db']:>7}")
        if ripple > figures["ripple_db"]:
            failures.append(f"{name} passband ripple {ripple:.4f} dB")
        if attenuation < figures["attenuation_db"]:
            failures.append(f"{name} stopband attenuation {attenuation:.2f} dB")

    print()
    points = np.round(np.arange(0.0, 0.451, 0.05), 2)
    print(f"derivative filter relative error (%) against frequency (fs), "
          f"limit {100 * DERIVATIVE_LIMIT:.0f}% up to the band")
    print(f"{'TAPS':>4}" + "".join(f"{p:>7}" for p in points)
          + f"{'band':>8}{'spec':>7}{'peak':>7}")
    for taps, figure in DERIVATIVE_BANDS.items():
        coefficients = model.derivative_coefficients(taps)
        band = model.derivative_band(taps)
        errors = derivative_error(coefficients, points)
        peak = np.max(np.abs(derivative_error(coefficients, np.linspace(0.0, band, 40001))))
        print(f"{taps:>4}" + "".join(f"{100 * e:>7.1f}" for e in errors)
              + f"{band:>8.3f}{figure:>7.3f}{100 * peak:>7.2f}")
        if peak > DERIVATIVE_LIMIT:
            failures.append(f"derivative TAPS {taps} peak error {100 * peak:.2f}% "
                            f"within its band of {band} fs")
        if band < figure:
            failures.append(f"derivative TAPS {taps} band {band} fs is below {figure} fs")

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    raise SystemExit(main())
