#!/usr/bin/env python3
# =============================================================================
# test_model.py : self-tests of the dmt_ec reference model
# =============================================================================

import json
import os
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dmt_ec_model as model  # noqa: E402
import halfband_response  # noqa: E402
import make_vectors  # noqa: E402

# Rounding error of the fixed-point transforms against floats, in LSB.
# Every half() step rounds half up, so the error has a mean of about
# +0.5 LSB and reaches about 3.3 LSB on a few outputs.
TRANSFORM_MAX_ERROR = 4.0
TRANSFORM_RMS_ERROR = 1.0
SPLIT_MAX_ERROR = 1.5


def random_pair(rng, limit, size=model.TONES):
    return rng.integers(-limit, limit + 1, size), rng.integers(-limit, limit + 1, size)


def transform_error(z_i, z_q, table):
    a_i, a_q = model.ifft(z_i, z_q, table)
    expected = np.fft.ifft(z_i + 1j * z_q)
    error = np.concatenate([a_i - expected.real, a_q - expected.imag])
    return np.abs(error).max(), np.sqrt(np.mean(error ** 2))


def transform_within_bounds(z_i, z_q, table):
    worst, rms = transform_error(z_i, z_q, table)
    return worst <= TRANSFORM_MAX_ERROR and rms <= TRANSFORM_RMS_ERROR


def impulse_spectra(amplitude=16384):
    """Spectra whose transform is one impulse, at every output position.

    Every butterfly on the way to the impulse then carries the full
    amplitude, so one wrong twiddle shows up as a large error.
    """
    k = np.arange(model.TONES)
    for position in range(model.TONES):
        spectrum = amplitude * np.exp(-2j * np.pi * k * position / model.TONES)
        yield np.round(spectrum.real).astype(np.int64), np.round(spectrum.imag).astype(np.int64)


def impulses_within_bounds(table):
    return all(transform_within_bounds(z_i, z_q, table) for z_i, z_q in impulse_spectra())


def hermitian_spectrum(y_i, y_q):
    spectrum = np.zeros(model.SYMBOL_SAMPLES, complex)
    spectrum[:model.TONES] = y_i + 1j * y_q
    spectrum[model.TONES + 1:] = np.conj(spectrum[1:model.TONES][::-1])
    return spectrum


# =============================================================================
# Literal transcription of the arithmetic, scalar Python integers
# =============================================================================


def literal_rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def literal_sat16(value):
    return max(-32768, min(32767, value))


def literal_half(value):
    return literal_sat16(literal_rnd(value, 1))


def literal_w(i, table):
    if i <= 512:
        return int(table[i]), int(table[512 - i])
    return -int(table[1024 - i]), int(table[i - 512])


def literal_cmul(w, b):
    c, s = w
    return literal_rnd(c * b[0] - s * b[1], 15), literal_rnd(c * b[1] + s * b[0], 15)


def literal_replica(h, u, table):
    x = [tuple(0 if axis == -128 else 2 * axis + 1 for axis in tone) for tone in u]
    y = []
    for k in range(1024):
        h_i, h_q = h[k]
        x_i, x_q = x[k]
        y.append((literal_sat16(literal_rnd(h_i * x_i - h_q * x_q, 8)),
                  literal_sat16(literal_rnd(h_i * x_q + h_q * x_i, 8))))
    y.append((0, 0))

    z = [None] * 1024
    for k in range(513):
        p = (0, 0) if k == 0 else y[1024 - k]
        a = (y[k][0] + p[0], y[k][1] - p[1])
        b = (y[k][0] - p[0], y[k][1] + p[1])
        v = literal_cmul(literal_w(k, table), b)
        z[k] = (literal_half(a[0] - v[1]), literal_half(a[1] + v[0]))
        if 1 <= k <= 511:
            z[1024 - k] = (literal_half(a[0] + v[1]), literal_half(-a[1] + v[0]))

    a = [None] * 1024
    for k in range(1024):
        a[int(model.bitrev10(k))] = z[k]
    for stage in range(10):
        h_span = 1 << stage
        for g in range(0, 1024, 2 * h_span):
            for j in range(h_span):
                p = g + j
                q = p + h_span
                t = literal_cmul(literal_w(j << (10 - stage), table), a[q])
                old = a[p]
                a[p] = (literal_half(old[0] + t[0]), literal_half(old[1] + t[1]))
                a[q] = (literal_half(old[0] - t[0]), literal_half(old[1] - t[1]))

    r = []
    for m in range(1024):
        r.extend(a[m])
    return r


def literal_halfband(stream, coefs):
    def at(index):
        return stream[index] if 0 <= index < len(stream) else 0

    output = []
    for j in range(len(stream)):
        total = sum(c * (at(j - d) + at(j + 1 + d)) for d, c in enumerate(coefs))
        output.extend([stream[j], literal_sat16(literal_rnd(total, 15))])
    return output


# =============================================================================
# Twiddles
# =============================================================================


def test_twiddle_table():
    table = model.twiddle_table()
    assert len(table) == 513
    assert table[0] == 32767 and table[512] == 0 and table[256] == 23170

    # no entry may sit on a rounding boundary, or a libm could flip it
    exact = 32768.0 * np.cos(np.pi * np.arange(1, 513) / 1024.0) + 0.5
    assert np.min(np.abs(exact - np.round(exact))) > 1e-6

    index = np.arange(1024)
    cosine, sine = model.twiddle(index, table)
    exact = 32768.0 * np.exp(2j * np.pi * index / 2048.0)
    assert np.abs(cosine - exact.real).max() <= 1.0
    assert np.abs(sine - exact.imag).max() <= 1.0


# =============================================================================
# Transforms
# =============================================================================


def test_ifft_against_float():
    rng = np.random.default_rng(11)
    table = model.twiddle_table()
    for _ in range(20):
        z_i, z_q = random_pair(rng, 16384)
        worst, rms = transform_error(z_i, z_q, table)
        assert worst <= TRANSFORM_MAX_ERROR, worst
        assert rms <= TRANSFORM_RMS_ERROR, rms
    assert impulses_within_bounds(table)


def test_wrong_twiddle_is_detected():
    rng = np.random.default_rng(12)
    z_i, z_q = random_pair(rng, 16384)
    table = model.twiddle_table()
    assert transform_within_bounds(z_i, z_q, table)

    # one entry moved to its neighbour's value, 80 LSB off
    wrong = table.copy()
    wrong[300] = table[301]
    assert not impulses_within_bounds(wrong)

    # sine and cosine swapped in one entry
    wrong = table.copy()
    wrong[100], wrong[412] = table[412], table[100]
    assert not transform_within_bounds(z_i, z_q, wrong)


def test_split_step_against_float():
    rng = np.random.default_rng(13)
    table = model.twiddle_table()
    y_i, y_q = random_pair(rng, 16000)
    z_i, z_q = model.split_step(y_i, y_q, table)

    y = np.append(y_i + 1j * y_q, 0)
    k = np.arange(513)
    partner = np.where(k == 0, 0, y[1024 - k])
    a = y[k] + np.conj(partner)
    b = y[k] - np.conj(partner)
    expected = (a + 1j * np.exp(2j * np.pi * k / 2048.0) * b) / 2.0
    mirror = (np.conj(a) + 1j * np.conj(np.exp(2j * np.pi * k / 2048.0) * b)) / 2.0

    assert np.abs(z_i[k] - expected.real).max() <= SPLIT_MAX_ERROR
    assert np.abs(z_q[k] - expected.imag).max() <= SPLIT_MAX_ERROR
    inner = k[1:512]
    assert np.abs(z_i[1024 - inner] - mirror[inner].real).max() <= SPLIT_MAX_ERROR
    assert np.abs(z_q[1024 - inner] - mirror[inner].imag).max() <= SPLIT_MAX_ERROR


def test_split_step_against_real_ifft():
    rng = np.random.default_rng(14)
    table = model.twiddle_table()
    for _ in range(10):
        y_i, y_q = random_pair(rng, 12000)
        y_q[0] = 0
        z_i, z_q = model.split_step(y_i, y_q, table)
        a_i, a_q = model.ifft(z_i, z_q, table)
        replica = model.replica_samples(a_i, a_q)

        expected = np.fft.ifft(hermitian_spectrum(y_i, y_q))
        assert np.abs(expected.imag).max() < 1e-6
        error = replica - expected.real
        assert np.abs(error).max() <= TRANSFORM_MAX_ERROR
        assert np.sqrt(np.mean(error ** 2)) <= TRANSFORM_RMS_ERROR


def test_mirror_identities():
    rng = np.random.default_rng(15)
    table = model.twiddle_table()
    y_i, y_q = random_pair(rng, 16000)
    z_i, z_q = model.split_step(y_i, y_q, table)
    z = z_i + 1j * z_q
    y = y_i + 1j * y_q
    k = np.arange(1, 512)
    twiddle = np.exp(2j * np.pi * k / 2048.0)

    # Z[k] + conj(Z[1024-k]) = Y[k] + conj(Y[1024-k])
    total = z[k] + np.conj(z[1024 - k])
    assert np.abs(total - (y[k] + np.conj(y[1024 - k]))).max() <= 1.5

    # Z[k] - conj(Z[1024-k]) = j W(k) (Y[k] - conj(Y[1024-k]))
    difference = z[k] - np.conj(z[1024 - k])
    expected = 1j * twiddle * (y[k] - np.conj(y[1024 - k]))
    assert np.abs(difference - expected).max() <= 2.5

    # a Hermitian pair gives B = 0, so Z[1024-k] = conj(Z[k]) within rounding
    y_i[1024 - k] = y_i[k]
    y_q[1024 - k] = -y_q[k]
    z_i, z_q = model.split_step(y_i, y_q, table)
    assert np.all(z_i[1024 - k] == z_i[k])
    assert np.abs(z_q[1024 - k] + z_q[k]).max() <= 1
    assert np.all(z_i[k] == y_i[k])


# =============================================================================
# Bit exactness against a literal transcription
# =============================================================================


def test_replica_matches_literal_transcription():
    rng = np.random.default_rng(16)
    table = model.twiddle_table()
    h_i = rng.integers(-32768, 32768, model.TONES)
    h_q = rng.integers(-32768, 32768, model.TONES)
    u_i = rng.choice(np.array([-128, -96, 95, 127, 0, -1, 17]), model.TONES)
    u_q = rng.integers(-128, 128, model.TONES)
    saturations = {}
    replica = model.replica_pass(h_i, h_q, u_i, u_q, table, saturations)
    assert saturations["tone_product_high"] > 0 and saturations["tone_product_low"] > 0

    literal = literal_replica(list(zip(h_i.tolist(), h_q.tolist())),
                              list(zip(u_i.tolist(), u_q.tolist())), table)
    assert replica.tolist() == literal


def test_interpolator_matches_literal_transcription():
    rng = np.random.default_rng(17)
    stream = rng.integers(-32768, 32768, 300)
    stream[100:140] = 32767
    stage1 = literal_halfband(stream.tolist(), model.C1)
    expected = literal_halfband(stage1, model.C2)
    assert model.interpolate(stream).tolist() == expected


def test_fir_and_subtraction_match_literal_transcription():
    rng = np.random.default_rng(18)
    taps = 24
    coefs = np.zeros(model.FIR_SLOTS, np.int64)
    coefs[:taps] = rng.integers(-32768, 32768, taps)
    coefs[taps:] = 999
    tap = rng.integers(-32768, 32768, 200)
    rx = rng.integers(-32768, 32768, 200)
    replica = rng.integers(-32768, 32768, 200)

    fir = model.correction_fir(tap, coefs, taps)
    cln = model.subtract(rx, replica, fir)
    for t in range(200):
        total = sum(int(coefs[i]) * int(tap[t - i]) for i in range(taps) if t - i >= 0)
        expected_fir = literal_sat16(literal_rnd(total, 15))
        assert fir[t] == expected_fir
        assert cln[t] == literal_sat16(int(rx[t]) - int(replica[t]) - expected_fir)


def test_lms_rounding():
    x_i, x_q = 191, -1
    h = (1000, -1000)
    for e_i, e_q, step in ((5, 3, 0), (5, 3, 2), (-5, 3, 2), (8191, -8192, 0), (-8192, 8191, 31)):
        g_i = e_i * x_i + e_q * x_q
        g_q = e_q * x_i - e_i * x_q
        d_i = g_i if step == 0 else literal_rnd(g_i, step)
        d_q = g_q if step == 0 else literal_rnd(g_q, step)
        new_i, new_q = model.lms_update(np.array(h[0]), np.array(h[1]), e_i, e_q, x_i, x_q, step)
        assert int(new_i) == literal_sat16(h[0] + d_i)
        assert int(new_q) == literal_sat16(h[1] + d_q)


def test_tone_decode():
    assert model.decode_axis([-128, -96, -1, 0, 95, 127]).tolist() == [0, -191, -1, 1, 191, 255]
    word = model.pack_tone(95, 0)
    assert int(word) == 0x5F00
    u_i, u_q = model.unpack_tone(0x80A0)
    assert (int(u_i), int(u_q)) == (-128, -96)
    e_i, e_q = model.unpack_error(model.pack_error(-8192, 8191))
    assert (int(e_i), int(e_q)) == (-8192, 8191)


def test_play_order():
    replica = np.arange(model.SYMBOL_SAMPLES)
    played = model.play_order(replica)
    assert len(played) == model.PLAYED_SAMPLES
    assert played[0] == 1888 and played[159] == 2047 and played[160] == 0 and played[-1] == 2047


# =============================================================================
# Halfbands
# =============================================================================


def test_halfband_against_float_design():
    omega = np.linspace(0.0, np.pi, 4001)
    for coefs in (model.C1, model.C2):
        design = halfband_response.kaiser_halfband(len(coefs))
        assert halfband_response.quantize(design) == tuple(coefs)
        quantized = halfband_response.response(coefs, omega)
        floating = halfband_response.response(design, omega, scale=1.0)
        assert np.abs(quantized - floating).max() <= 2.0 * len(coefs) / 32768.0


def test_interpolator_against_float_filter():
    rng = np.random.default_rng(19)
    stream = rng.integers(-12000, 12001, 500)
    output = model.interpolate(stream)

    expected = stream.astype(float)
    for coefs in (model.C1, model.C2):
        stuffed = np.zeros(2 * len(expected))
        stuffed[0::2] = expected
        kernel = np.zeros(4 * len(coefs) - 1)
        centre = len(kernel) // 2
        kernel[centre] = 1.0
        for d, c in enumerate(coefs):
            kernel[centre + 2 * d + 1] = kernel[centre - 2 * d - 1] = c / 32768.0
        expected = np.convolve(stuffed, kernel)[centre:centre + len(stuffed)]
    assert np.abs(output - expected).max() <= 1.5


def test_image_rejection_table():
    assert halfband_response.specified_mismatches() == []


# =============================================================================
# System rules
# =============================================================================


def test_receive_schedule_and_windows():
    assert model.receive_schedule(6) == [None, 1, 2, 3, 4, 5, None]
    assert model.error_windows(6, 1) == [1, 2, 3, 4, 5]
    assert model.error_windows(6, 0) == []


def test_coefficient_timing():
    rng = np.random.default_rng(20)
    nsym = 5
    h_i, h_q = random_pair(rng, 12000)
    u_i = rng.integers(-96, 96, (nsym, model.TONES))
    u_q = rng.integers(-96, 96, (nsym, model.TONES))
    e_i, e_q = random_pair(rng, 2047, (nsym - 1, model.TONES))
    nsamp = (nsym + 1) * model.QTR_PER_SYMBOL
    zeros = np.zeros(nsamp, np.int64)
    fir = np.zeros(model.FIR_SLOTS, np.int64)
    result = model.run_system(h_i, h_q, fir, 24, u_i, u_q, e_i, e_q, zeros, zeros, 1, 4)

    # pass s uses the coefficients after windows 1 to s - 2
    current_i, current_q = h_i.copy(), h_q.copy()
    for symbol in range(nsym):
        if symbol >= 3:
            window = symbol - 2
            current_i, current_q = model.lms_update(
                current_i, current_q, e_i[window - 1], e_q[window - 1],
                model.decode_axis(u_i[window]), model.decode_axis(u_q[window]), 4)
        expected = model.replica_pass(current_i, current_q, u_i[symbol], u_q[symbol])
        assert np.array_equal(result["replicas"][symbol], expected)

    # the played stream: zeros, symbols 1 to nsym - 1, zeros
    stream = result["stream"].reshape(nsym + 1, model.PLAYED_SAMPLES)
    assert not stream[0].any() and not stream[nsym].any()
    assert np.array_equal(stream[2], model.play_order(result["replicas"][2]))

    # w[t_s + 4i] = p_s[i] and cln = -w with zero rx and tap
    assert np.array_equal(result["interpolated"][0::4], result["stream"])
    assert np.array_equal(result["cln"], model.sat16(-result["interpolated"]))


def test_lost_receive_symbol():
    assert model.receive_schedule(3, 2) == [None, 1, 2, None]
    assert model.receive_schedule(6, 3) == [None, 1, 2, 3, None, 5, None]
    for lost in (0, 3):
        try:
            model.receive_schedule(3, lost)
        except ValueError:
            pass
        else:
            raise AssertionError("receive symbol %d accepted as lost" % lost)
    try:
        model.error_windows(3, 1, 2)
    except ValueError:
        pass
    else:
        raise AssertionError("error windows accepted around a lost receive symbol")

    rng = np.random.default_rng(22)
    nsym = 3
    lost = 2
    h_i, h_q = random_pair(rng, 12000)
    u_i = rng.integers(-96, 96, (nsym, model.TONES))
    u_q = rng.integers(-96, 96, (nsym, model.TONES))
    errors = np.zeros((0, model.TONES), np.int64)
    nsamp = (nsym + 1) * model.QTR_PER_SYMBOL
    zeros = np.zeros(nsamp, np.int64)
    fir = np.zeros(model.FIR_SLOTS, np.int64)
    result = model.run_system(h_i, h_q, fir, 16, u_i, u_q, errors, errors, zeros, zeros, 0, 4, lost=lost)

    # the lost receive symbol plays only the samples held, then zeros
    stream = result["stream"].reshape(nsym + 1, model.PLAYED_SAMPLES)
    played = model.play_order(result["replicas"][lost])
    held = model.LOST_HELD
    assert np.array_equal(stream[lost][:held], played[:held])
    assert not stream[lost][held:].any() and not stream[lost + 1].any()
    assert np.array_equal(stream[1], model.play_order(result["replicas"][1]))

    # The interpolator is not cleared at the loss. Filtering the stream in
    # two pieces, as a clear would, gives other samples after the loss.
    start = lost * model.QTR_PER_SYMBOL
    split = lost * model.PLAYED_SAMPLES
    cleared = np.concatenate([model.interpolate(result["stream"][:split]),
                              model.interpolate(result["stream"][split:])])
    w = result["interpolated"]
    assert np.array_equal(w[:start - 128], cleared[:start - 128])
    assert not np.array_equal(w[start:start + 160], cleared[start:start + 160])
    assert np.array_equal(w[start:start + 4 * held:4], played[:held])

    # The halfband tail of the held samples reaches 67 samples past the last
    # of them, and zeros follow.
    end = start + 4 * held + 64
    assert w[start + 4 * held:end].any()
    assert not w[end:].any()


# =============================================================================
# Clip flag
# =============================================================================

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def read_hex(case, name, bits):
    with open(os.path.join(CASES, case, name)) as handle:
        return model.to_signed(np.array([int(line, 16) for line in handle], np.int64), bits)


def test_clip_flag_matches_literal_transcription():
    rng = np.random.default_rng(21)
    rx = rng.integers(-32768, 32768, 400)
    replica = rng.integers(-32768, 32768, 400)
    fir = rng.integers(-32768, 32768, 400)

    # results exactly on full scale and one step beyond
    rx[:4] = [32767, 32767, -32768, -32768]
    replica[:4] = [0, -1, 0, 1]
    fir[:4] = 0
    clip = model.clip_flags(rx, replica, fir)
    cln = model.subtract(rx, replica, fir)
    assert clip[:4].tolist() == [0, 1, 0, 1]
    assert cln[:4].tolist() == [32767, 32767, -32768, -32768]
    for t in range(400):
        difference = int(rx[t]) - int(replica[t]) - int(fir[t])
        assert clip[t] == int(difference != literal_sat16(difference))


def test_clip_flag_of_the_system():
    nsym = 3
    nsamp = (nsym + 1) * model.QTR_PER_SYMBOL
    zeros = np.zeros(model.TONES, np.int64)
    tones = np.zeros((nsym, model.TONES), np.int64)
    errors = np.zeros((0, model.TONES), np.int64)

    # zero coefficients play a zero replica, and f[0] = 32767 passes tap
    # samples of -1, 0 and 1 unchanged
    fir_coefs = np.zeros(model.FIR_SLOTS, np.int64)
    fir_coefs[0] = 32767
    rx = np.zeros(nsamp, np.int64)
    tap = np.zeros(nsamp, np.int64)
    t = 3 * model.QTR_PER_SYMBOL + np.arange(4)
    rx[t] = [32767, 32767, -32768, -32768]
    tap[t] = [0, -1, 0, 1]
    result = model.run_system(zeros, zeros, fir_coefs, 16, tones, tones, errors, errors, rx, tap, 0, 4)
    assert result["cln"][t].tolist() == [32767, 32767, -32768, -32768]
    assert result["clip"][t].tolist() == [0, 1, 0, 1]
    assert int(result["clip"].sum()) == 2


def test_clip_flag_on_the_vectors():
    """w rebuilt from played.hex gives cln.hex, so it also gives clip[t].

    The testbench takes the clip flag from that rebuilt w. cln alone is not
    enough, because the saturate case has results that land exactly on full
    scale without being clipped.
    """
    names = [scenario["name"] for scenario in make_vectors.load_scenarios(make_vectors.scenario_tables())]
    assert "lost" in names
    for name in names:
        params = read_hex(name, "params.hex", 32)
        fir_coefs = read_hex(name, "fir.hex", 16)
        played = read_hex(name, "played.hex", 16)
        rx = read_hex(name, "rx.hex", 16)
        tap = read_hex(name, "tap.hex", 16)
        cln = read_hex(name, "cln.hex", 16)
        fir = model.correction_fir(tap, fir_coefs, int(params[3]))
        replica = model.interpolate(played)
        assert np.array_equal(model.subtract(rx, replica, fir), cln), name

        clip = model.clip_flags(rx, replica, fir).astype(bool)
        full_scale = (cln == 32767) | (cln == -32768)
        assert not np.any(clip & ~full_scale), name
        if name == "saturate":
            assert np.any(clip & (cln == 32767)) and np.any(clip & (cln == -32768))
            assert np.any(full_scale & ~clip)


# =============================================================================
# Runner
# =============================================================================


def main():
    if not __debug__:
        print("assertions are disabled (python -O), so no test can run")
        return 1
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
        else:
            passed += 1
            print("ok   %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
