#!/usr/bin/env python3
# =============================================================================
# dmt_ec_model.py : bit-exact reference model of dmt_ec
# =============================================================================

import numpy as np

# =============================================================================
# Sizes
# =============================================================================

TONES            = 1024
SYMBOL_SAMPLES   = 2048
PREFIX           = 160
PLAYED_SAMPLES   = SYMBOL_SAMPLES + PREFIX
PLAY_OFFSET      = SYMBOL_SAMPLES - PREFIX
QTR_PER_SYMBOL   = 8832
FIR_SLOTS        = 32
UNLOADED         = -128

# Halfband coefficients, Q1.15, one side of the odd taps
C1 = (20805, -6789, 3902, -2612, 1860, -1361, 1003, -735,
      532, -376, 258, -169, 103, -57, 26)
C2 = (20292, -5391, 1984, -600, 85)

# =============================================================================
# Operators
# =============================================================================


def count_saturation(saturations, key, value):
    if saturations is None or key is None:
        return
    saturations[key + "_high"] = saturations.get(key + "_high", 0) + int(np.count_nonzero(value > 32767))
    saturations[key + "_low"] = saturations.get(key + "_low", 0) + int(np.count_nonzero(value < -32768))


def rnd(value, shift):
    value = np.asarray(value, dtype=np.int64)
    return (value + (1 << (shift - 1))) >> shift


def sat16(value, saturations=None, key=None):
    value = np.asarray(value, dtype=np.int64)
    count_saturation(saturations, key, value)
    return np.clip(value, -32768, 32767)


def half(value, saturations=None, key=None):
    return sat16(rnd(value, 1), saturations, key)


# =============================================================================
# Twiddles
# =============================================================================


def twiddle_table():
    # T[0] is limited to 32767, so W(0) is not exactly 1 and the j = 0
    # butterflies must multiply and round like every other one.
    index = np.arange(513)
    table = np.floor(32768.0 * np.cos(np.pi * index / 1024.0) + 0.5)
    return np.minimum(32767, table).astype(np.int64)


def twiddle(index, table):
    """C(i) and S(i) of W(i) = exp(j*2*pi*i/2048), 0 <= i < 1024."""
    index = np.asarray(index, dtype=np.int64)
    low = index <= 512
    cosine = np.where(low, table[np.where(low, index, 0)],
                      -table[np.where(low, 0, 1024 - index)])
    sine = np.where(low, table[np.where(low, 512 - index, 0)],
                    table[np.where(low, 0, index - 512)])
    return cosine, sine


def cmul(cosine, sine, b_i, b_q):
    product_i = rnd(cosine * np.asarray(b_i, np.int64) - sine * np.asarray(b_q, np.int64), 15)
    product_q = rnd(cosine * np.asarray(b_q, np.int64) + sine * np.asarray(b_i, np.int64), 15)
    return product_i, product_q


# =============================================================================
# Tone words
# =============================================================================


def decode_axis(u):
    u = np.asarray(u, dtype=np.int64)
    return np.where(u == UNLOADED, 0, 2 * u + 1)


def to_signed(word, bits):
    word = np.asarray(word, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(word >= (1 << (bits - 1)), word - (1 << bits), word)


def unpack_tone(word):
    return to_signed(np.asarray(word) >> 8, 8), to_signed(word, 8)


def pack_tone(u_i, u_q):
    return ((np.asarray(u_i, np.int64) & 0xFF) << 8) | (np.asarray(u_q, np.int64) & 0xFF)


def unpack_error(word):
    return to_signed(np.asarray(word) >> 14, 14), to_signed(word, 14)


def pack_error(e_i, e_q):
    return ((np.asarray(e_i, np.int64) & 0x3FFF) << 14) | (np.asarray(e_q, np.int64) & 0x3FFF)


def unpack_coef(word):
    return to_signed(np.asarray(word) >> 16, 16), to_signed(word, 16)


def pack_coef(h_i, h_q):
    return ((np.asarray(h_i, np.int64) & 0xFFFF) << 16) | (np.asarray(h_q, np.int64) & 0xFFFF)


# =============================================================================
# Replica engine
# =============================================================================


def tone_products(h_i, h_q, x_i, x_q, saturations=None):
    y_i = sat16(rnd(h_i * x_i - h_q * x_q, 8), saturations, "tone_product")
    y_q = sat16(rnd(h_i * x_q + h_q * x_i, 8), saturations, "tone_product")
    return y_i, y_q


def split_step(y_i, y_q, table=None, saturations=None):
    if table is None:
        table = twiddle_table()
    y_i = np.asarray(y_i, np.int64)
    y_q = np.asarray(y_q, np.int64)
    k = np.arange(513)

    # partner P = Y[1024 - k], with Y[1024] = 0
    # Im Y[0] is kept as it is and appears at tone 1024 of the replica.
    partner = (TONES - k) % TONES
    p_i = np.where(k == 0, 0, y_i[partner])
    p_q = np.where(k == 0, 0, y_q[partner])

    a_i = y_i[k] + p_i
    a_q = y_q[k] - p_q
    b_i = y_i[k] - p_i
    b_q = y_q[k] + p_q
    cosine, sine = twiddle(k, table)
    v_i, v_q = cmul(cosine, sine, b_i, b_q)

    z_i = np.zeros(TONES, np.int64)
    z_q = np.zeros(TONES, np.int64)
    z_i[k] = half(a_i - v_q, saturations, "split")
    z_q[k] = half(a_q + v_i, saturations, "split")

    # mirror outputs share the same twiddle product
    mirror = k[1:512]
    z_i[TONES - mirror] = half(a_i[mirror] + v_q[mirror], saturations, "split")
    z_q[TONES - mirror] = half(-a_q[mirror] + v_i[mirror], saturations, "split")
    return z_i, z_q


def bitrev10(k):
    k = np.asarray(k, dtype=np.int64)
    result = np.zeros_like(k)
    for bit in range(10):
        result |= ((k >> bit) & 1) << (9 - bit)
    return result


def ifft(z_i, z_q, table=None, saturations=None):
    if table is None:
        table = twiddle_table()
    a_i = np.zeros(TONES, np.int64)
    a_q = np.zeros(TONES, np.int64)
    order = bitrev10(np.arange(TONES))
    a_i[order] = z_i
    a_q[order] = z_q

    for stage in range(10):
        span = 1 << stage
        groups_i = a_i.reshape(-1, 2 * span)
        groups_q = a_q.reshape(-1, 2 * span)
        top_i, top_q = groups_i[:, :span], groups_q[:, :span]
        bottom_i, bottom_q = groups_i[:, span:], groups_q[:, span:]

        cosine, sine = twiddle(np.arange(span) << (10 - stage), table)
        t_i, t_q = cmul(cosine, sine, bottom_i, bottom_q)

        new_top_i = half(top_i + t_i, saturations, "ifft")
        new_top_q = half(top_q + t_q, saturations, "ifft")
        new_bottom_i = half(top_i - t_i, saturations, "ifft")
        new_bottom_q = half(top_q - t_q, saturations, "ifft")
        a_i = np.concatenate([new_top_i, new_bottom_i], axis=1).reshape(-1)
        a_q = np.concatenate([new_top_q, new_bottom_q], axis=1).reshape(-1)

    return a_i, a_q


def replica_samples(z_i, z_q):
    samples = np.zeros(SYMBOL_SAMPLES, np.int64)
    samples[0::2] = z_i
    samples[1::2] = z_q
    return samples


def replica_pass(h_i, h_q, u_i, u_q, table=None, saturations=None):
    """Replica r[0..2047] of one transmit symbol."""
    x_i = decode_axis(u_i)
    x_q = decode_axis(u_q)
    y_i, y_q = tone_products(h_i, h_q, x_i, x_q, saturations)
    z_i, z_q = split_step(y_i, y_q, table, saturations)
    a_i, a_q = ifft(z_i, z_q, table, saturations)
    return replica_samples(a_i, a_q)


def play_order(replica):
    """Cyclic prefix of 160 samples followed by the whole symbol."""
    return np.asarray(replica)[(np.arange(PLAYED_SAMPLES) + PLAY_OFFSET) % SYMBOL_SAMPLES]


# =============================================================================
# Interpolator, FIR and subtractor
# =============================================================================


def halfband_stage(stream, coefs, saturations=None, key=None):
    stream = np.asarray(stream, np.int64)
    length = len(stream)
    taps = len(coefs)

    # samples outside the stream are zeros
    padded = np.concatenate([np.zeros(taps, np.int64), stream, np.zeros(taps, np.int64)])
    total = np.zeros(length, np.int64)
    for d, coef in enumerate(coefs):
        older = padded[taps - d:taps - d + length]
        newer = padded[taps + 1 + d:taps + 1 + d + length]
        total += coef * (older + newer)

    output = np.zeros(2 * length, np.int64)
    output[0::2] = stream
    output[1::2] = sat16(rnd(total, 15), saturations, key)
    return output


def interpolate(stream, saturations=None):
    """w[t] of the whole played stream, with w[4j] = u[j].

    The stream is filtered in one piece, as the interpolator is never
    cleared inside a scenario. A missing rx_sym keeps the interpolator
    state: the tail of the last receive symbol and the samples already
    handed over still come out (LOST_HELD), and zeros follow. Only an rx_sym
    off the cadence clears the interpolator, which no scenario contains.
    """
    stage1 = halfband_stage(stream, C1, saturations, "interp1")
    return halfband_stage(stage1, C2, saturations, "interp2")


def correction_fir(tap, fir_coefs, fir_taps, saturations=None):
    tap = np.asarray(tap, np.int64)
    total = np.zeros(len(tap), np.int64)
    for i in range(fir_taps):
        delayed = np.concatenate([np.zeros(i, np.int64), tap[:len(tap) - i]])
        total += int(fir_coefs[i]) * delayed
    return sat16(rnd(total, 15), saturations, "fir")


def subtract(rx, replica, fir, saturations=None):
    return sat16(np.asarray(rx, np.int64) - replica - fir, saturations, "cln")


def clip_flags(rx, replica, fir):
    """clip[t] of revision 2: rx - w - fir outside the 16-bit range."""
    difference = np.asarray(rx, np.int64) - replica - fir
    return ((difference > 32767) | (difference < -32768)).astype(np.int64)


# =============================================================================
# LMS
# =============================================================================


def lms_update(h_i, h_q, e_i, e_q, x_i, x_q, step, saturations=None):
    g_i = e_i * x_i + e_q * x_q
    g_q = e_q * x_i - e_i * x_q
    if step == 0:
        d_i, d_q = g_i, g_q
    else:
        d_i, d_q = rnd(g_i, step), rnd(g_q, step)
    return sat16(h_i + d_i, saturations, "lms"), sat16(h_q + d_q, saturations, "lms")


# =============================================================================
# System rules
# =============================================================================
# The reader schedule and the coefficient timing below are the scenario
# contract of the testbench. Change them here only.

WINDOW_LEAD = 2

# A receive symbol whose rx_sym is missing keeps the first LOST_HELD samples
# of the buffer chosen for it, because the reader hands them to the
# interpolator ahead of the expected rx_sym and the interpolator is not
# cleared. p[i] is handed over 288 clk_core cycles (18 stream samples)
# ahead of its receive sample, so p[0] to p[18] are in by the expected edge.
INTERP_LEAD_SAMPLES = 18
LOST_HELD = INTERP_LEAD_SAMPLES + 1


def receive_schedule(nsym, lost=None):
    """Transmit symbol played in each receive symbol 0..nsym, None for zeros.

    With lost, rx_sym of that receive symbol is missing. Its buffer is still
    chosen, but only LOST_HELD samples of it are played, and the next rx_sym
    starts tracking again, so the receive symbol after it is not cancelled.
    """
    schedule = [None]
    schedule += list(range(1, nsym))
    schedule += [None]
    if lost is not None:
        if not 1 <= lost < nsym:
            raise ValueError("lost receive symbol %d outside 1 to %d" % (lost, nsym - 1))
        schedule[lost + 1] = None
    return schedule


def error_windows(nsym, adapt, lost=None):
    """Transmit symbols whose error block is applied, in window order."""
    if not adapt:
        return []
    if lost is not None:
        raise ValueError("error windows around a missing rx_sym are not modelled")
    return [symbol for symbol in receive_schedule(nsym)[:nsym] if symbol is not None]


def played_block(replica, held=None):
    """Samples played in one receive symbol, with zeros after the first held."""
    block = play_order(replica)
    if held is not None:
        block[held:] = 0
    return block


def window_applied_before_pass(window):
    """A window is applied after pass window+1 and before pass window+2."""
    return window + WINDOW_LEAD


# =============================================================================
# System
# =============================================================================


def run_system(coef_i, coef_q, fir_coefs, fir_taps, tone_u_i, tone_u_q,
               error_i, error_q, rx, tap, adapt, step, table=None, lost=None):
    """Cleaned samples and final coefficients of one scenario.

    tone_u_* have shape (nsym, 1024), error_* shape (nerr, 1024) with block
    b holding the errors of transmit symbol b + 1. lost is the receive
    symbol whose rx_sym is missing, if any.
    """
    if table is None:
        table = twiddle_table()
    saturations = {}
    nsym = len(tone_u_i)
    h_i = np.array(coef_i, np.int64)
    h_q = np.array(coef_q, np.int64)

    # coefficient updates interleaved with the passes
    windows = error_windows(nsym, adapt, lost)
    if len(windows) > len(error_i):
        raise ValueError("scenario has %d windows but %d error blocks" % (len(windows), len(error_i)))

    def apply_window(window):
        nonlocal h_i, h_q
        x_i = decode_axis(tone_u_i[window])
        x_q = decode_axis(tone_u_q[window])
        e_i = np.asarray(error_i[window - 1], np.int64)
        e_q = np.asarray(error_q[window - 1], np.int64)
        h_i, h_q = lms_update(h_i, h_q, e_i, e_q, x_i, x_q, step, saturations)

    pending = list(windows)
    replicas = np.zeros((nsym, SYMBOL_SAMPLES), np.int64)
    for symbol in range(nsym):
        while pending and window_applied_before_pass(pending[0]) <= symbol:
            apply_window(pending.pop(0))
        replicas[symbol] = replica_pass(h_i, h_q, tone_u_i[symbol], tone_u_q[symbol], table, saturations)
    while pending:
        apply_window(pending.pop(0))

    # played stream, one block per receive symbol
    played = []
    for receive, symbol in enumerate(receive_schedule(nsym, lost)):
        if symbol is None:
            played.append(np.zeros(PLAYED_SAMPLES, np.int64))
        else:
            played.append(played_block(replicas[symbol], LOST_HELD if receive == lost else None))
    stream = np.concatenate(played)

    # interpolated replica, FIR and subtraction
    interpolated = interpolate(stream, saturations)
    fir = correction_fir(tap, fir_coefs, fir_taps, saturations)
    cln = subtract(rx, interpolated, fir, saturations)
    clip = clip_flags(rx, interpolated, fir)

    return {
        "cln": cln,
        "clip": clip,
        "coef_i": h_i,
        "coef_q": h_q,
        "replicas": replicas,
        "stream": stream,
        "interpolated": interpolated,
        "fir": fir,
        "saturations": saturations,
    }
