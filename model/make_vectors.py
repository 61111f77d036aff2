#!/usr/bin/env python3
# =============================================================================
# make_vectors.py : dmt_ec test vectors from scenarios.json
# =============================================================================

import argparse
import glob
import json
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dmt_ec_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

TRANSMIT_POINTS = 8192
TRANSMIT_PREFIX = 640

# =============================================================================
# Transmit tones
# =============================================================================


def tones_random(rng, spec, nsym):
    shape = (nsym, model.TONES)
    u_i = rng.integers(spec["u_min"], spec["u_max"] + 1, shape)
    u_q = rng.integers(spec["u_min"], spec["u_max"] + 1, shape)
    unloaded = rng.random(shape) < spec["unloaded"]
    u_i[unloaded] = model.UNLOADED
    u_q[unloaded] = model.UNLOADED
    return u_i, u_q


def tones_corners(rng, spec, nsym):
    values = np.array(spec["values"])
    shape = (nsym, model.TONES)
    return rng.choice(values, shape), rng.choice(values, shape)


TONE_KINDS = {"random": tones_random, "corners": tones_corners}

# =============================================================================
# Coefficients
# =============================================================================


def coef_random(rng, spec):
    magnitude = rng.uniform(spec["min"], spec["max"], model.TONES)
    phase = rng.uniform(-np.pi, np.pi, model.TONES)
    h_i = np.round(32768.0 * magnitude * np.cos(phase)).astype(np.int64)
    h_q = np.round(32768.0 * magnitude * np.sin(phase)).astype(np.int64)
    return h_i, h_q


def near_rail(rng, count):
    exact = rng.choice(np.array([32767, -32768]), count)
    close = rng.integers(30000, 32768, count) * rng.choice(np.array([1, -1]), count)
    return np.clip(np.where(rng.random(count) < 0.5, exact, close), -32768, 32767)


def coef_full_scale(rng, spec):
    h_i, h_q = coef_random(rng, spec)
    chosen = rng.random(model.TONES) < spec["fraction"]
    count = int(np.count_nonzero(chosen))
    h_i[chosen] = near_rail(rng, count)
    h_q[chosen] = near_rail(rng, count)
    return h_i, h_q


COEF_KINDS = {"random": coef_random, "full_scale": coef_full_scale}

# =============================================================================
# Correction FIR
# =============================================================================


def fir_random(rng, spec, taps):
    limit = int(spec["max"] * 32768) - 1
    coefs = np.zeros(model.FIR_SLOTS, np.int64)
    coefs[:taps] = rng.integers(-limit, limit + 1, taps)
    return coefs


def fir_peaks(rng, spec, taps):
    coefs = fir_random(rng, spec, taps)
    for index, value in spec["peaks"].items():
        coefs[int(index)] = value
    return coefs


FIR_KINDS = {"random": fir_random, "peaks": fir_peaks}

# =============================================================================
# Error tones
# =============================================================================


def errors_log_uniform(rng, spec, blocks):
    shape = (blocks, model.TONES)
    magnitude = np.exp(rng.uniform(0.0, np.log(spec["max"]), shape))
    phase = rng.uniform(-np.pi, np.pi, shape)
    e_i = np.clip(np.round(magnitude * np.cos(phase)), -spec["max"], spec["max"])
    e_q = np.clip(np.round(magnitude * np.sin(phase)), -spec["max"], spec["max"])
    return e_i.astype(np.int64), e_q.astype(np.int64)


def errors_full_scale(rng, spec, blocks):
    shape = (blocks, model.TONES)
    rails = np.array([8191, -8192])
    return rng.choice(rails, shape), rng.choice(rails, shape)


ERROR_KINDS = {"log_uniform": errors_log_uniform, "full_scale": errors_full_scale}

# =============================================================================
# Receive and tap samples
# =============================================================================


def transmit_signal(tone_u_i, tone_u_q, nsamp, rms):
    """Transmit samples at 35.328 MS/s, symbol s aligned with receive symbol s."""
    signal = np.zeros(nsamp)
    for symbol in range(len(tone_u_i)):
        spectrum = np.zeros(TRANSMIT_POINTS // 2 + 1, complex)
        spectrum[:model.TONES] = model.decode_axis(tone_u_i[symbol]) + 1j * model.decode_axis(tone_u_q[symbol])
        body = np.fft.irfft(spectrum, TRANSMIT_POINTS)
        start = symbol * model.QTR_PER_SYMBOL
        signal[start:start + model.QTR_PER_SYMBOL] = np.concatenate([body[-TRANSMIT_PREFIX:], body])
    active = signal[:len(tone_u_i) * model.QTR_PER_SYMBOL]
    return signal * (rms / np.sqrt(np.mean(active ** 2)))


def rx_echo(rng, spec, inputs):
    nsym = inputs["nsym"]
    nsamp = inputs["nsamp"]
    tap = np.round(transmit_signal(inputs["tone_u_i"], inputs["tone_u_q"], nsamp, spec["tap_rms"]))
    if np.abs(tap).max() >= 32768:
        raise ValueError("tap signal clips")
    tap = tap.astype(np.int64)

    # echo path: the replica of a perturbed H, played in every receive symbol
    spread = spec["coef_error"]
    gain = 1.0 + spread * (rng.standard_normal(model.TONES) + 1j * rng.standard_normal(model.TONES))
    h = (inputs["coef_i"] + 1j * inputs["coef_q"]) * gain
    true_i = np.clip(np.round(h.real), -32768, 32767).astype(np.int64)
    true_q = np.clip(np.round(h.imag), -32768, 32767).astype(np.int64)
    played = [model.play_order(model.replica_pass(true_i, true_q, inputs["tone_u_i"][symbol],
                                                  inputs["tone_u_q"][symbol]))
              for symbol in range(nsym)]
    played.append(np.zeros(model.PLAYED_SAMPLES, np.int64))
    echo = model.interpolate(np.concatenate(played)).astype(float)

    # echo tail: the loaded FIR with a small error
    taps = inputs["fir_taps"]
    fir = inputs["fir"][:taps] / 32768.0 + spec["fir_error"] * rng.standard_normal(taps)
    echo += np.convolve(tap.astype(float), fir)[:nsamp]

    rx = np.round(echo + spec["noise"] * rng.standard_normal(nsamp))
    if np.abs(rx).max() >= 32768:
        raise ValueError("receive signal clips")
    return rx.astype(np.int64), tap


def rx_rails(rng, spec, inputs):
    nsamp = inputs["nsamp"]
    block = spec["block"]
    blocks = -(-nsamp // block)

    # rx near both rails in some blocks, moderate elsewhere
    rx = rng.normal(0.0, spec["rx_rms"], nsamp)
    at_rail = np.repeat(rng.random(blocks) < spec["rail_fraction"], block)[:nsamp]
    sign = np.where(rng.random(nsamp) < 0.5, -1.0, 1.0)
    rx[at_rail] = (sign * rng.uniform(30000.0, 32768.0, nsamp))[at_rail]

    # tap moderate with full-scale bursts
    tap = rng.normal(0.0, spec["tap_rms"], nsamp)
    burst = np.repeat(rng.random(blocks) < spec["burst_fraction"], block)[:nsamp]
    tap[burst] = rng.choice(np.array([32767.0, -32768.0]), nsamp)[burst]

    rx = np.clip(np.round(rx), -32768, 32767).astype(np.int64)
    tap = np.clip(np.round(tap), -32768, 32767).astype(np.int64)
    return rx, tap


RX_KINDS = {"echo": rx_echo, "rails": rx_rails}

# =============================================================================
# Scenario
# =============================================================================


def build(scenario):
    rng = np.random.default_rng(scenario["seed"])
    nsym = scenario["nsym"]
    adapt = scenario["adapt"]
    step = scenario["step"]
    fir_taps = scenario["fir_taps"]
    lost = scenario.get("lost")
    nsamp = (nsym + 1) * model.QTR_PER_SYMBOL
    nerr = len(model.error_windows(nsym, adapt, lost))

    tone_u_i, tone_u_q = TONE_KINDS[scenario["tones"]["kind"]](rng, scenario["tones"], nsym)
    coef_i, coef_q = COEF_KINDS[scenario["coef"]["kind"]](rng, scenario["coef"])
    fir = FIR_KINDS[scenario["fir"]["kind"]](rng, scenario["fir"], fir_taps)
    error_i, error_q = ERROR_KINDS[scenario["errors"]["kind"]](rng, scenario["errors"], nerr)
    inputs = {
        "nsym": nsym, "nsamp": nsamp, "fir_taps": fir_taps, "fir": fir,
        "tone_u_i": tone_u_i, "tone_u_q": tone_u_q, "coef_i": coef_i, "coef_q": coef_q,
    }
    rx, tap = RX_KINDS[scenario["rx"]["kind"]](rng, scenario["rx"], inputs)

    result = model.run_system(coef_i, coef_q, fir, fir_taps, tone_u_i, tone_u_q,
                              error_i, error_q, rx, tap, adapt, step, lost=lost)

    missing = [key for key in scenario["expect_saturation"] if not result["saturations"].get(key)]
    if missing:
        raise ValueError("%s: no saturation of %s" % (scenario["name"], ", ".join(missing)))

    params = [nsym, adapt, step, fir_taps, nsamp, nerr, scenario["tone_gap"], scenario["error_timing"]]
    if lost is not None:
        params.append(lost)
    files = {
        "params.hex":     (params, 8),
        "coef_init.hex":  (model.pack_coef(coef_i, coef_q), 8),
        "fir.hex":        (fir, 4),
        "tones.hex":      (model.pack_tone(tone_u_i, tone_u_q).reshape(-1), 4),
        "errors.hex":     (model.pack_error(error_i, error_q).reshape(-1), 7),
        "rx.hex":         (rx, 4),
        "tap.hex":        (tap, 4),
        "cln.hex":        (result["cln"], 4),
        "coef_final.hex": (model.pack_coef(result["coef_i"], result["coef_q"]), 8),
        "replica.hex":    (result["replicas"].reshape(-1), 4),
        "played.hex":     (result["stream"], 4),
    }
    return files, result["saturations"]


# =============================================================================
# Files
# =============================================================================


def hex_lines(values, digits):
    mask = (1 << (4 * digits)) - 1
    return "".join("%0*x\n" % (digits, int(value) & mask) for value in np.asarray(values).reshape(-1))


def load_scenarios(paths):
    scenarios = []
    for path in paths:
        with open(path) as handle:
            scenarios += json.load(handle)["scenarios"]
    return scenarios


def scenario_tables():
    """The main table, then the table that a later case keeps in its folder."""
    return [os.path.join(CASES, "scenarios.json")] + sorted(glob.glob(os.path.join(CASES, "*", "scenario.json")))


def main():
    parser = argparse.ArgumentParser(description="Generate the dmt_ec test vectors.")
    parser.add_argument("names", nargs="*", help="scenarios to generate (default: all)")
    parser.add_argument("--scenarios", action="append",
                        help="a scenario table, may be repeated (default: scenarios.json and every */scenario.json)")
    parser.add_argument("--out", default=CASES, help="output folder (default: tests/cases)")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing")
    args = parser.parse_args()

    scenarios = load_scenarios(args.scenarios or scenario_tables())
    known = [scenario["name"] for scenario in scenarios]
    for name in args.names:
        if name not in known:
            parser.error("unknown scenario %s (known: %s)" % (name, ", ".join(known)))

    failures = 0
    for scenario in scenarios:
        if args.names and scenario["name"] not in args.names:
            continue
        start = time.time()
        files, saturations = build(scenario)
        folder = os.path.join(args.out, scenario["name"])
        os.makedirs(folder, exist_ok=True)

        stale = []
        for filename, (values, digits) in files.items():
            path = os.path.join(folder, filename)
            text = hex_lines(values, digits)
            if args.check:
                if not os.path.exists(path) or open(path).read() != text:
                    stale.append(filename)
            else:
                with open(path, "w") as handle:
                    handle.write(text)

        saturated = ", ".join("%s %d" % (key, value) for key, value in sorted(saturations.items()) if value)
        status = "stale: " + " ".join(stale) if stale else ("up to date" if args.check else "written")
        print("%-10s %-10s %5.1f s  saturations: %s" % (scenario["name"], status, time.time() - start,
                                                         saturated or "none"))
        failures += len(stale)

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
