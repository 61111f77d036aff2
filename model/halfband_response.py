#!/usr/bin/env python3
# =============================================================================
# halfband_response.py : image rejection of the interpolator halfbands
# =============================================================================

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dmt_ec_model as model  # noqa: E402

KAISER_BETA = 5.0

# Stage-1 rejection as listed in the specification, tone and dB
SPECIFIED = ((600, 70.0), (800, 66.0), (896, 56.0), (928, 35.0), (960, 19.0), (1000, 6.5))
SPECIFIED_TOLERANCE_DB = 0.5

# Tone k sits at omega = 2*pi*k/4096 at the stage-1 output rate and at
# 2*pi*k/8192 at the stage-2 output rate.
STAGE_POINTS = {1: 4096, 2: 8192}


def kaiser_halfband(per_side, beta=KAISER_BETA):
    """Odd taps of a unit-gain interpolating halfband, one side, as floats."""
    length = 2 * (2 * per_side - 1) + 1
    window = np.kaiser(length, beta)
    centre = length // 2
    offsets = 2 * np.arange(per_side) + 1
    return np.sinc(offsets / 2.0) * window[centre + offsets]


def quantize(coefs):
    return tuple(int(value) for value in np.floor(32768.0 * np.asarray(coefs) + 0.5))


def response(coefs, omega, scale=32768.0):
    """Gain of the zero-stuffed stage, 2 at DC for unit interpolation gain."""
    omega = np.asarray(omega, dtype=float)
    total = np.zeros_like(omega)
    for d, coef in enumerate(coefs):
        total += coef / scale * np.cos((2 * d + 1) * omega)
    return 1.0 + 2.0 * total


def image_rejection_db(coefs, tone, points, scale=32768.0):
    omega = 2.0 * np.pi * np.asarray(tone, dtype=float) / points
    wanted = np.abs(response(coefs, omega, scale))
    image = np.abs(response(coefs, np.pi - omega, scale))
    return 20.0 * np.log10(wanted / image)


def droop_db(coefs, tone, points, scale=32768.0):
    omega = 2.0 * np.pi * np.asarray(tone, dtype=float) / points
    return 20.0 * np.log10(np.abs(response(coefs, omega, scale)) / 2.0)


def specified_mismatches():
    mismatches = []
    for tone, specified in SPECIFIED:
        computed = float(image_rejection_db(model.C1, tone, STAGE_POINTS[1]))
        if abs(computed - specified) > SPECIFIED_TOLERANCE_DB:
            mismatches.append((tone, specified, computed))
    return mismatches


def main():
    tones = [tone for tone, _ in SPECIFIED]

    # ---------------------------------------------------------------------
    # Coefficients against the Kaiser design
    # ---------------------------------------------------------------------
    for stage, coefs in ((1, model.C1), (2, model.C2)):
        design = quantize(kaiser_halfband(len(coefs)))
        state = "matches" if design == tuple(coefs) else "differs from"
        print("Stage %d: %d taps, quantized Kaiser design (beta %.0f) %s the table, DC gain %.5f"
              % (stage, 4 * len(coefs) - 1, KAISER_BETA, state, response(coefs, 0.0) / 2.0))
    print()

    # ---------------------------------------------------------------------
    # Stage 1, image at tone 2048 - k
    # ---------------------------------------------------------------------
    print("Stage 1 image rejection (image of tone k at tone 2048 - k)")
    print("  %-6s %-10s %-10s %-10s" % ("Tone", "Computed", "Specified", "Droop"))
    for tone, specified in SPECIFIED:
        print("  %-6d %6.1f dB  %6.1f dB  %7.3f dB" % (
            tone, image_rejection_db(model.C1, tone, STAGE_POINTS[1]), specified,
            droop_db(model.C1, tone, STAGE_POINTS[1])))
    low = np.arange(1, 897)
    rejection = image_rejection_db(model.C1, low, STAGE_POINTS[1])
    print("  Lowest over tones 1 to 896: %.1f dB at tone %d" % (rejection.min(), low[rejection.argmin()]))
    print()

    # ---------------------------------------------------------------------
    # Stage 2, image at tone 4096 - k
    # ---------------------------------------------------------------------
    print("Stage 2 image rejection (image of tone k at tone 4096 - k)")
    print("  %-6s %-10s %-10s" % ("Tone", "Computed", "Droop"))
    for tone in tones + [1024]:
        print("  %-6d %6.1f dB  %7.3f dB" % (
            tone, image_rejection_db(model.C2, tone, STAGE_POINTS[2]),
            droop_db(model.C2, tone, STAGE_POINTS[2])))
    band = np.arange(1, 1025)
    stage2 = image_rejection_db(model.C2, band, STAGE_POINTS[2])
    print("  Lowest over tones 1 to 1,024: %.1f dB at tone %d" % (stage2.min(), band[stage2.argmin()]))
    print()

    mismatches = specified_mismatches()
    for tone, specified, computed in mismatches:
        print("MISMATCH tone %d: specified %.1f dB, computed %.2f dB" % (tone, specified, computed))
    print("Stage 1 table %s the specification" % ("differs from" if mismatches else "reproduces"))
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
