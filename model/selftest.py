#!/usr/bin/env python3
# Reference model self-test

import math
import os
import sys
import traceback
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import afc_model as m  # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def random_samples(rng, count, amplitude=2047):
    values = rng.integers(-amplitude - 1, amplitude + 1, size=(count, 2))
    return [(int(a), int(b)) for a, b in values]


def white(rng, count, rms):
    values = np.clip(np.rint(rng.normal(0, rms / math.sqrt(2), (count, 2))),
                     -2048, 2047).astype(int)
    return [(int(a), int(b)) for a, b in values]


def random_halves(rng, limit):
    halves = m.zero_halves()
    for lane in range(m.LANES):
        for half in range(2):
            values = rng.integers(-limit, limit + 1, size=(m.LANE_TAPS, 2))
            halves[lane][half] = [(int(a), int(b)) for a, b in values]
    return halves


def as_complex(taps):
    return np.array([complex(a, b) for a, b in taps])


def shift_right(v, bits):
    return np.floor_divide(np.asarray(v, dtype=np.int64), 1 << bits)


def clip(v, bits):
    return np.clip(v, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def history(x, index):
    return x[index] if index >= 0 else (0, 0)


def expected_update(live, e, h, mu):
    # Apply sign(e) times conj(h), shifted, to every tap
    live = np.array(live, dtype=np.int64)
    h = np.array(h, dtype=np.int64)
    s_i = 1 if e[0] >= 0 else -1
    s_q = 1 if e[1] >= 0 else -1
    g_i = s_i * h[:, 0] + s_q * h[:, 1]
    g_q = s_q * h[:, 0] - s_i * h[:, 1]
    half = (1 << (mu - 1)) if mu > 0 else 0
    return np.stack([clip(live[:, 0] + shift_right(g_i + half, mu), 16),
                     clip(live[:, 1] + shift_right(g_q + half, mu), 16)], axis=1)


def estimate(taps, x, n, delay):
    # Sum the products of one pass directly
    acc_i = acc_q = 0
    for k, w in enumerate(taps):
        v = history(x, n - delay - k)
        acc_i += w[0] * v[0] - w[1] * v[1]
        acc_q += w[0] * v[1] + w[1] * v[0]
    return (int(clip(shift_right(acc_i + 8192, 14), 14)),
            int(clip(shift_right(acc_q + 8192, 14), 14)))


@test
def saturation_at_extremes():
    for bits in (12, 14, 16):
        top = (1 << (bits - 1)) - 1
        expect(m.sat(top, bits) == top, "sat keeps the maximum")
        expect(m.sat(top + 1, bits) == top, "sat clamps above")
        expect(m.sat(-top - 1, bits) == -top - 1, "sat keeps the minimum")
        expect(m.sat(-top - 2, bits) == -top - 1, "sat clamps below")
        expect(m.sat(10 ** 12, bits) == top, "sat clamps a large value")
        expect(m.sat(-10 ** 12, bits) == -top - 1, "sat clamps a large value")
    e, u, _ = m.cancel((2047, -2048), (-8192, 8191), 255, False)
    expect(e == (2047, -2048), "error saturates at 12 bits: %s" % (e,))
    expect(u == (2047, -2048), "output saturates at 12 bits: %s" % (u,))
    _, u, _ = m.cancel((1, -1), (0, 0), 255, False)
    expect(u == (248, -248), "the largest gain is 248: %s" % (u,))


@test
def log_matches_definition():
    values = list(range(1, 1 << 16))
    rng = np.random.default_rng(1)
    values += [int(v) for v in rng.integers(1, 1 << 40, 5000)]
    values += [(1 << 40) - 1, 1 << 39]
    for v in values:
        p = v.bit_length() - 1
        fraction = Fraction(v, 1 << p) - 1
        expect(m.L(v) == 16 * p + math.floor(16 * fraction),
               "L(%d) = %d" % (v, m.L(v)))
    expect(m.L(0) == 0, "L(0) is 0")
    previous = 0
    for v in range(1, 1 << 16):
        expect(m.L(v) >= previous, "L is monotonic at %d" % v)
        previous = m.L(v)


@test
def log_against_log2():
    # The linear mantissa and its truncation stay below 0.149 octave
    worst = 0.0
    values = np.arange(1, 1 << 18)
    exact = 16 * np.log2(values.astype(float))
    for v, ref in zip(values.tolist(), exact.tolist()):
        error = ref - m.L(v)
        expect(-1e-9 <= error < 2.38, "L(%d) off log2 by %.3f" % (v, error))
        worst = max(worst, error)
    print("    largest error %.3f sixteenths of an octave" % worst)


@test
def unity_gain_passes_samples():
    rng = np.random.default_rng(2)
    band = m.BandModel(adapt=False, gain=128, det_enable=False, ckpt_log2=0)
    samples = [(2047, -2048), (-2048, 2047), (0, 0), (-1, 1)]
    samples += random_samples(rng, 300)
    for r in samples:
        x = band.step(*r)
        expect(x == r, "x %s differs from r %s at unity gain" % (x, r))


@test
def gain_codes():
    levels = []
    for gain in range(256):
        mantissa = 16 + gain % 16
        exponent = gain // 16
        levels.append(Fraction(mantissa * 2 ** exponent, 4096))
        for e in (1, -1, 7, -300, 1000, -2048, 2047):
            ref = math.floor(e * levels[-1] + Fraction(1, 2))
            ref = max(-2048, min(2047, ref))
            _, u, _ = m.cancel((e, 0), (0, 0), gain, False)
            expect(u == (ref, 0), "gain %d on %d gives %s" % (gain, e, u))
    expect(levels[128] == 1, "code 128 is unity")
    expect(all(b > a for a, b in zip(levels, levels[1:])),
           "the gain rises with the code")
    steps = [math.log2(b / a) for a, b in zip(levels, levels[1:])]
    expect(max(steps) <= math.log2(17 / 16) + 1e-12, "steps of 1/16 octave")
    low = 20 * math.log10(levels[0])
    high = 20 * math.log10(levels[-1])
    print("    gain spans %.2f dB to %.2f dB" % (low, high))
    expect(abs(low + 48) < 0.3 and abs(high - 47.7) < 0.3,
           "gain span %.2f to %.2f dB" % (low, high))


@test
def filter_against_convolution():
    rng = np.random.default_rng(3)
    halves = random_halves(rng, 20000)
    delay = 37
    band = m.BandModel(delay=delay, adapt=False, gain=120, det_enable=False,
                       ckpt_log2=0, cold=False, halves=halves, base=1)
    taps = [tap for lane in halves for tap in lane[1]]
    received = random_samples(rng, 700, 1500)
    xs, ys = [], []
    for r in received:
        xs.append(band.step(*r))
        ys.append(band.y)

    # Convolve the transmitted stream with the live set
    x = np.array(xs, dtype=np.int64)
    w = np.array(taps, dtype=np.int64)
    acc_i = np.convolve(x[:, 0], w[:, 0]) - np.convolve(x[:, 1], w[:, 1])
    acc_q = np.convolve(x[:, 1], w[:, 0]) + np.convolve(x[:, 0], w[:, 1])
    for n, y in enumerate(ys):
        ref = (0, 0)
        if n - delay >= 0:
            ref = (int(clip(shift_right(acc_i[n - delay] + 8192, 14), 14)),
                   int(clip(shift_right(acc_q[n - delay] + 8192, 14), 14)))
        expect(y == ref, "y[%d] = %s, convolution gives %s" % (n, y, ref))

    # Rebuild the transmitted stream from r and y
    r = np.array(received, dtype=np.int64)
    y = np.array(ys, dtype=np.int64)
    e = clip(r - y, 12)
    scaled = e * (16 + 120 % 16) * 2 ** (120 // 16)
    u = clip(shift_right(scaled + 2048, 12), 12)
    expect(np.array_equal(u, x), "cancel path differs from its formula")
    expect(band.halves == halves, "coefficients changed with adapt off")


@test
def update_against_direct_sum():
    rng = np.random.default_rng(4)
    delay, mu = 21, 5
    band = m.BandModel(delay=delay, mu=mu, gain=130, det_enable=False,
                       ckpt_log2=0, cold=False,
                       halves=random_halves(rng, 8000), base=0)
    xs = []
    for n, r in enumerate(random_samples(rng, 400, 1200)):
        live = band.coefficients()
        xs.append(band.step(*r))
        h = [history(xs, n - delay - k) for k in range(m.TAPS)]
        ref = expected_update(live, band.e, h, mu)
        got = np.array(band.coefficients(), dtype=np.int64)
        expect(np.array_equal(got, ref), "update of pass %d differs" % (n + 2))


@test
def delay_change_uses_carry_registers():
    rng = np.random.default_rng(5)
    first, second, change, mu = 30, 45, 300, 4
    band = m.BandModel(delay=first, mu=mu, gain=130, det_enable=False,
                       ckpt_log2=0, cold=False,
                       halves=random_halves(rng, 8000), base=0)
    pass_delay = {}
    read_sets = {}
    xs, ys, es = [], [], []
    for n, r in enumerate(random_samples(rng, change + 40, 1200)):
        if n == change:
            band.set(delay=second)
        pass_delay[n + 2] = second if n >= change else first
        read_sets[n + 2] = band.coefficients()
        xs.append(band.step(*r))
        ys.append(band.y)
        es.append(band.e)

    # Check each estimate with the delay of its own pass
    for n in range(2, len(ys)):
        ref = estimate(read_sets[n], xs, n, pass_delay[n])
        expect(ys[n] == ref, "y[%d] = %s, expected %s" % (n, ys[n], ref))

    # Check each update, taking local taps 30 and 31 from earlier passes
    differs = False
    for p in range(2, len(xs) + 2):
        h = []
        for k in range(m.TAPS):
            local = k % m.LANE_TAPS
            oldest = k - local + m.LANE_TAPS - 1
            if local < m.LANE_TAPS - 2:
                word = history(xs, p - 2 - pass_delay[p] - k)
            else:
                q = p - (1 if local == m.LANE_TAPS - 2 else 2)
                word = history(xs, q - pass_delay[q] - oldest) if q >= 2 \
                    else (0, 0)
            differs |= word != history(xs, p - 2 - pass_delay[p] - k)
            h.append(word)
        ref = expected_update(read_sets[p], es[p - 2], h, mu)
        got = read_sets[p + 1] if p + 1 in read_sets else band.coefficients()
        expect(np.array_equal(np.array(got), ref),
               "update of pass %d differs" % p)
    expect(differs, "the delay change never reached the carry registers")


def closed_loop(band, channel, signal, actions=None):
    xs, rs = [], []
    for n, s in enumerate(signal):
        if actions and n in actions:
            actions[n](band)
        r = channel.receive(s)
        x = band.step(*r)
        channel.transmit(x)
        xs.append(x)
        rs.append(r)
    return rs, xs


@test
def lms_converges_to_leakage():
    rng = np.random.default_rng(6)
    taps = [(4000, -1500), (-900, 700)]
    band = m.BandModel(delay=20, mu=6, gain=140, det_enable=False,
                       ckpt_log2=0)
    channel = m.LeakageChannel(20, taps)
    signal = white(rng, 6000, 300)
    leak, residual = [], []
    for n, s in enumerate(signal):
        r = channel.receive(s)
        channel.transmit(band.step(*r))
        d = np.array(r) - np.array(s)
        leak.append(float(d @ d))
        left = d - np.array(band.y)
        residual.append(float(left @ left))
    got = as_complex(band.coefficients()[:2])
    want = as_complex(taps)
    error = abs(got - want) / abs(want)
    early = 10 * math.log10(sum(leak[20:220]) / sum(residual[20:220]))
    late = 10 * math.log10(sum(leak[-1500:]) / sum(residual[-1500:]))
    print("    tap errors %.2f, %.2f; cancellation %.1f dB early, %.1f dB late"
          % (error[0], error[1], early, late))
    expect(error[0] < 0.2 and error[1] < 0.5, "taps far from the leakage")
    expect(late > 1.0 and late > early, "the leakage is not cancelled")


@test
def checkpoint_then_restore():
    rng = np.random.default_rng(7)
    trip = 207
    band = m.BandModel(delay=24, mu=6, gain=140, ckpt_log2=4,
                       osc_thresh=0xFFFFFF)
    channel = m.LeakageChannel(24, [(3000, -2000), (-500, 400)])
    signal = white(rng, 320, 300)
    snapshots, bases, xs, us, es = {}, [], [], [], []
    last_good = None
    for n, s in enumerate(signal):
        if n == trip:
            band.set(osc_thresh=0)
        if n == trip + 1:
            band.set(osc_thresh=0xFFFFFF)
            last_good = band.last_good()
        if n == trip + 60:
            band.unmute()
        snapshots[n + 2] = (band.coefficients(), band.last_good())
        r = channel.receive(s)
        x = band.step(*r)
        channel.transmit(x)
        xs.append(x)
        us.append(band.u)
        es.append(band.e)
        bases.append(band.base)

        # Check each checkpoint pass as it happens
        if band.checkpoints and band.checkpoints[-1] == n + 2:
            expect(band.last_good() == snapshots[n + 2][0],
                   "checkpoint %d kept another set" % (n + 2))
        if n == trip + 1:
            h = [history(xs, n - 24 - k) for k in range(m.TAPS)]
            ref = expected_update(last_good, es[n], h, 6)
            expect(np.array_equal(np.array(band.coefficients()), ref),
                   "the restore did not start from the last-good set")
            expect(band.last_good() == last_good, "the restore lost the set")

    # Checkpoints every 16 samples, none while muted, none at the trip
    requests = [n for n in range(len(signal) - 1) if (n + 1) % 16 == 0
                and not trip <= n < trip + 60]
    expect(band.checkpoints == [n + 3 for n in requests],
           "checkpoint passes %s" % band.checkpoints)
    for n in range(1, len(signal)):
        flipped = bases[n] != bases[n - 1]
        expect(flipped == (n + 2 in band.checkpoints),
               "base bit change at sample %d" % n)
    expect(band.tripped == [trip] and band.restores == [trip + 3],
           "trip %s, restores %s" % (band.tripped, band.restores))
    expect(xs[trip] == us[trip] != (0, 0), "the trip sample was muted")
    expect(all(x == (0, 0) for x in xs[trip + 1:trip + 60]),
           "the band sent while muted")
    expect(xs[trip + 60] == us[trip + 60], "the unmute did not apply")


@test
def cold_trip_restores_zeros():
    rng = np.random.default_rng(8)
    trip = 100
    band = m.BandModel(delay=16, mu=6, gain=140, ckpt_log2=8)
    channel = m.LeakageChannel(16, [(-3300, 1200)])
    signal = white(rng, 140, 300)
    xs = []
    for n, s in enumerate(signal):
        if n == trip:
            band.set(osc_thresh=0)
        r = channel.receive(s)
        xs.append(band.step(*r))
        channel.transmit(xs[-1])
        if n == trip + 1:
            h = [history(xs, n - 16 - k) for k in range(m.TAPS)]
            ref = expected_update([(0, 0)] * m.TAPS, band.e, h, 6)
            expect(np.array_equal(np.array(band.coefficients()), ref),
                   "the restore did not load the cleared set")
    expect(band.checkpoints == [] and band.restores == [trip + 3],
           "passes %s %s" % (band.checkpoints, band.restores))
    expect(band.last_good() == [(0, 0)] * m.TAPS, "last-good set not clear")


@test
def start_states():
    rng = np.random.default_rng(9)
    band = m.BandModel()
    expect(band.halves == m.zero_halves() and band.base == 0,
           "a cold start is not all zero")
    expect(band.P == 0 and not band.det_muted, "detector not at rest")
    halves = random_halves(rng, 30000)
    band = m.BandModel(delay=4, cold=False, halves=halves, base=1,
                       det_enable=False)
    expect(band.coefficients() == [t for lane in halves for t in lane[1]],
           "a warm start does not use the given base")
    expect(band.last_good() == [t for lane in halves for t in lane[0]],
           "a warm start lost the last-good set")
    ys = []
    for r in random_samples(rng, 10):
        band.step(*r)
        ys.append(band.y)
    expect(ys[0] == ys[1] == (0, 0), "the first two estimates are not 0")
    expect(any(y != (0, 0) for y in ys), "a warm start gives no estimate")


@test
def detector_average_and_threshold():
    rng = np.random.default_rng(10)
    band = m.BandModel(gain=150, det_enable=False, adapt=False)
    reference, powers = 0, []
    for r in random_samples(rng, 400, 2047):
        band.step(*r)
        p = band.u[0] ** 2 + band.u[1] ** 2
        reference = (p + 15 * reference) // 16
        expect(band.P == reference, "P %d, expected %d" % (band.P, reference))
        powers.append(reference)

    # Trip only where P exceeds the threshold, not where it equals it
    records = [n for n in range(1, len(powers))
               if powers[n] > max(powers[:n])]
    threshold = powers[records[-2]]
    first = records[-1]
    band = m.BandModel(gain=150, adapt=False, osc_thresh=threshold)
    rng = np.random.default_rng(10)
    for r in random_samples(rng, 400, 2047):
        band.step(*r)
    expect(band.tripped == [first], "tripped at %s, expected %d"
           % (band.tripped, first))


@test
def mute_and_gain_settings_apply_at_sample():
    rng = np.random.default_rng(11)
    band = m.BandModel(delay=8, gain=128, det_enable=False, ckpt_log2=4)
    for n, r in enumerate(random_samples(rng, 120, 1000)):
        if n == 50:
            band.set(mute=True, gain=144)
        if n == 80:
            band.set(mute=False)
        x = band.step(*r)
        if 50 <= n < 80:
            expect(x == (0, 0) and band.u != (0, 0), "mute at %d" % n)
        else:
            expect(x == band.u, "unmuted output at %d" % n)
        if n >= 50:
            ref = m.cancel(r, band.y, 144, False)[1]
            expect(band.u == ref, "gain not applied at %d" % n)
    expect(len(band.checkpoints) == 7, "checkpoints stopped under mute")


@test
def leakage_channel_against_convolution():
    rng = np.random.default_rng(12)
    taps = [(12000, -3000), (-5000, 8000), (700, 200), (-32768, 32767)]
    delay = 5
    channel = m.LeakageChannel(delay, taps)
    xs = random_samples(rng, 300)
    ss = random_samples(rng, 300, 1000)
    received = []
    for x, s in zip(xs, ss):
        received.append(channel.receive(s))
        channel.transmit(x)
    x = np.array(xs, dtype=np.int64)
    w = np.array(taps, dtype=np.int64)
    acc_i = np.convolve(x[:, 0], w[:, 0]) - np.convolve(x[:, 1], w[:, 1])
    acc_q = np.convolve(x[:, 1], w[:, 0]) + np.convolve(x[:, 0], w[:, 1])
    clipped = 0
    for n, (s, r) in enumerate(zip(ss, received)):
        leak = (0, 0)
        if n >= delay:
            leak = (shift_right(acc_i[n - delay] + 8192, 14),
                    shift_right(acc_q[n - delay] + 8192, 14))
        ref = (int(clip(s[0] + leak[0], 12)), int(clip(s[1] + leak[1], 12)))
        expect(r == ref, "rx[%d] = %s, expected %s" % (n, r, ref))
        clipped += abs(s[0] + leak[0]) > 2047
    expect(clipped > 0, "the test never reached saturation")


@test
def capture_layout():
    count = 500
    xs = [((n * 7) % 4096 - 2048, 2047 - (n * 13) % 4096)
          for n in range(count)]
    rs = [(-(n % 2048), n % 2048) for n in range(count)]
    n0 = 77
    words = m.capture(xs, rs, n0)
    expect(len(words) == 512, "a capture has 512 words")
    for c in range(384):
        expect(m.unword(words[c]) == xs[n0 + c], "word %d" % c)
    for c in range(256, 384):
        expect(m.unword(words[128 + c]) == rs[n0 + c], "word %d" % (128 + c))
    expect(m.word(-1, -1) == 0xFFFFFFFF and m.word(-2048, 2047) == 0xF80007FF,
           "word packing")
    for v in (-2048, -1, 0, 1, 2047):
        expect(m.unword(m.word(v, -v - 1)) == (v, -v - 1), "sign extension")


def complex_stream(rng, count, sd):
    v = rng.normal(0, sd, (count, 2))
    return np.clip(np.rint(v[:, 0]), -2048, 2047) + 1j * np.clip(
        np.rint(v[:, 1]), -2048, 2047)


def to_samples(v):
    v = np.clip(np.rint(v.real), -2048, 2047) + 1j * np.clip(
        np.rint(v.imag), -2048, 2047)
    return [(int(a.real), int(a.imag)) for a in v]


def leak_into(x, s, weights):
    r = s.copy()
    for lag, weight in weights:
        r[lag:] += weight * x[:len(x) - lag]
    return r


def leaky_capture(rng, delay, leak, n0=150, count=700, sd=500, noise=40):
    x = complex_stream(rng, count, sd)
    r = leak_into(x, complex_stream(rng, count, noise), [(delay, leak)])
    return m.capture(to_samples(x), to_samples(r), n0)


def direct_sums(captures, l0):
    # Sum each lag and the centre energy over the captures with numpy
    C = np.zeros(16, dtype=complex)
    E = 0
    for words in captures:
        x = np.array([complex(*m.unword(w)) for w in words[:384]])
        r = np.array([complex(*m.unword(w)) for w in words[384:]])
        for j in range(16):
            lag = l0 + j
            if lag <= 255:
                C[j] += np.sum(r * np.conj(x[256 - lag:384 - lag]))
        centre = l0 + 8
        E += int(np.sum(np.abs(x[256 - centre:384 - centre]) ** 2))
    return C, E


def run_search(band, captures, **settings):
    # Feed one capture per window of a sweep at A_s = 0
    out = None
    for words in captures:
        out = band.add(words, a_search=0, **settings)
    return out


@test
def window_sums_over_captures():
    rng = np.random.default_rng(13)
    captures = [leaky_capture(rng, 71, 0.25 * complex(math.cos(1.0), math.sin(1.0)))
                for _ in range(4)]
    for l0 in (4, 68, 200, 240):
        C, E = direct_sums(captures, l0)
        band = m.CorrelatorBand()
        band.tracking = True
        band.delay = l0 + 8
        out = None
        for words in captures:
            out = band.add(words, a_track=2)
        window, result = out
        lags = min(16, 256 - l0)
        expect(len(window.C) == lags, "l0 %d has %d lags" % (l0, len(window.C)))
        for j in range(lags):
            expect(window.C[j] == (int(C[j].real), int(C[j].imag)),
                   "C(%d) differs at l0 %d" % (l0 + j, l0))
        expect(window.E == E, "E differs at l0 %d" % l0)
        expect(result is not None and result.tracking, "no tracking result")
    big = (1 << 38) - 1
    expect(m.magnitude((-big, 3)) == big + 1 and m.magnitude((4, -9)) == 11,
           "magnitude approximation")


@test
def search_finds_delay_and_isolation():
    rng = np.random.default_rng(21)
    delay = 71
    leak = 0.25 * complex(math.cos(1.0), math.sin(1.0))
    words = leaky_capture(rng, delay, leak)
    band = m.CorrelatorBand()
    results = [band.add(words, k=2, a_search=0) for _ in range(16)]
    expect(all(r[1] is None for r in results[:15]), "a result before window 15")
    window, result = results[15]
    expect(window.l0 == 244 and len(window.C) == 12, "last window l0 %d" % window.l0)
    expect(result.P == delay and result.valid, "P %d valid %s" % (result.P, result.valid))
    x = [m.unword(w) for w in words[:384]]
    centre = 68 + 8
    E_P = sum(v[0] ** 2 + v[1] ** 2 for v in x[256 - centre:384 - centre])
    mags = {}
    for w in results:
        mags.update(w[0].mag)
    expect(result.total == sum(mags.values()), "S is not the sum of lags 4 to 255")
    expect(result.iso == m.L(E_P) - m.L(mags[delay]), "iso uses the window's energy")
    print("    iso %d against %.1f" % (result.iso, -16 * math.log2(abs(leak))))
    expect(abs(result.iso + 16 * math.log2(abs(leak))) <= 3, "iso %d" % result.iso)
    expect(band.tracking and band.delay == delay and band.iso == result.iso,
           "a valid search starts tracking")
    expect(band.status() & 0xFF01 == ((delay - 8) << 8) | 1, "CORR_STATUS after the search")


@test
def last_window_ignores_lags_above_255():
    rng = np.random.default_rng(22)
    words = leaky_capture(rng, 100, 0.3)
    changed = list(words)
    changed[0] = m.word(2047, -2048)
    a = run_search(m.CorrelatorBand(), [words] * 16)
    b = run_search(m.CorrelatorBand(), [changed] * 16)
    expect(a[0].C == b[0].C and a[1] == b[1],
           "x word 0, which only lag 256 uses, changed the search")
    expect(max(a[0].mag) == 255, "the last window reaches lag %d" % max(a[0].mag))


@test
def ties_take_the_smallest_lag():
    quiet = [0] * 512
    for lowest, first in ((0, 4), (4, 4), (37, 37), (250, 240)):
        band = m.CorrelatorBand()
        _, result = run_search(band, [quiet] * 16, lowest=lowest)
        expect(result.P == first and not result.valid and result.iso == 0,
               "an empty sweep at F_l %d gives P %d" % (lowest, result.P))
        expect(not band.tracking and band.sweep_window == 0, "an invalid search restarts")

    # Two equal lags in different windows and in one window
    x = [(0, 0)] * 384
    x[256 - 30] = (100, 0)
    x[256 - 90] = (100, 0)
    x[256 - 91] = (100, 0)
    r = [(0, 0)] * 128
    r[0] = (50, 0)
    words = [m.word(*v) for v in x] + [m.word(*v) for v in r]
    _, result = run_search(m.CorrelatorBand(), [words] * 16, k=0)
    expect(result.P == 30 and result.valid, "search tie gives P %d" % result.P)
    band = m.CorrelatorBand()
    band.tracking = True
    band.delay = 98
    _, result = band.add(words, k=0, a_track=0)
    expect(result.P == 90, "tracking tie gives P %d" % result.P)


@test
def lowest_lag_limits_the_search():
    # A strong self-correlation at lag 5 hides the leakage unless F_l skips it
    rng = np.random.default_rng(23)
    x = complex_stream(rng, 700, 500)
    r = leak_into(x, complex_stream(rng, 700, 40), [(5, 0.8), (60, 0.4)])
    words = m.capture(to_samples(x), to_samples(r), 150)
    _, low = run_search(m.CorrelatorBand(), [words] * 16, k=0)
    _, skip = run_search(m.CorrelatorBand(), [words] * 16, k=0, lowest=20)
    expect(low.P == 5 and skip.P == 60, "P %d and %d" % (low.P, skip.P))
    expect(skip.total < low.total, "lags below F_l counted in S")


@test
def tracking_window_clamps_and_recentres():
    band = m.CorrelatorBand()
    band.tracking = True
    for delay, lowest, l0 in ((6, 0, 4), (4, 4, 4), (10, 20, 20), (255, 4, 240),
                              (130, 4, 122), (130, 250, 240)):
        band.delay = delay
        expect(band.next_l0(lowest) == l0, "D_e %d, F_l %d gives l0 %d"
               % (delay, lowest, band.next_l0(lowest)))

    rng = np.random.default_rng(24)
    band = m.CorrelatorBand()
    band.tracking = True
    band.delay = 50
    words = leaky_capture(rng, 55, 0.3)
    window, result = band.add(words, k=1, a_track=0)
    expect(window.l0 == 42 and result.valid and result.P == 55, "first window")
    expect(band.next_l0(4) == 47, "the next window is not centred on the new delay")
    window, result = band.add(words, k=1, a_track=0)
    expect(window.l0 == 47 and result.confirmed, "second window at the same delay")


@test
def guard_leaves_out_neighbours():
    rng = np.random.default_rng(27)
    words = leaky_capture(rng, 55, 0.3)
    for guard in range(8):
        band = m.CorrelatorBand()
        band.tracking = True
        band.delay = 50
        window, result = band.add(words, k=1, a_track=0, guard=guard)
        kept = sum(mag for lag, mag in window.mag.items() if abs(lag - result.P) > guard)
        expect(result.P == 55 and result.total == kept,
               "guard %d: F %d, expected %d" % (guard, result.total, kept))
        if guard == 0:
            expect(result.total == sum(window.mag.values()) - window.mag[55],
                   "guard 0 is not the test without a guard")

    # The search leaves no lag out
    band = m.CorrelatorBand()
    results = [band.add(words, k=1, a_search=0, guard=3) for _ in range(16)]
    window, result = results[-1]
    total = sum(w.mag[lag] for w, _ in results for lag in w.mag if lag >= 4)
    expect(result.total == total, "the guard changed the search sum")


@test
def guard_keeps_the_peak_near_the_estimate():
    rng = np.random.default_rng(31)
    for delay, guard in ((100, 0), (100, 1), (100, 2), (100, 7), (255, 2), (254, 3)):
        for offset in (-3, -2, -1, 0, 1, 2, 3):
            peak = delay + offset
            if not 4 <= peak <= 255:
                continue
            words = leaky_capture(rng, peak, 0.3)
            band = m.CorrelatorBand()
            band.tracking = True
            band.delay = delay
            window, result = band.add(words, k=1, a_track=0, guard=guard)
            near = guard == 0 or abs(offset) <= 1
            expect(result.P == peak and result.valid == near,
                   "D_e %d, G_t %d, peak %d: P %d, valid %d"
                   % (delay, guard, peak, result.P, result.valid))
            expect(band.delay == (peak if near else delay), "published %d" % band.delay)

    # A search publishes any lag whatever the guard
    words = leaky_capture(rng, 150, 0.3)
    band = m.CorrelatorBand()
    band.delay = 40
    _, result = run_search(band, [words] * 16, k=1, guard=2)
    expect(result.valid and band.tracking and band.delay == 150, "search with the guard")

    # Follow a drift of one lag a window, and lose a step of two
    for lag in range(151, 155):
        _, result = band.add(leaky_capture(rng, lag, 0.3), k=1, a_track=0, guard=2)
        expect(result.valid and band.delay == lag, "drift to %d lost" % lag)
    stepped = leaky_capture(rng, 156, 0.3)
    for miss in range(1, 5):
        _, result = band.add(stepped, k=1, a_track=0, guard=2)
        expect(result.P == 156 and not result.valid and band.delay == 154,
               "step of two, window %d" % miss)
    expect(not band.tracking, "a step of two did not return to search")


@test
def four_misses_return_to_search():
    rng = np.random.default_rng(25)
    noise = m.capture(to_samples(complex_stream(rng, 700, 300)),
                      to_samples(complex_stream(rng, 700, 300)), 100)
    band = m.CorrelatorBand()
    band.tracking = True
    band.delay = 80
    band.iso = 33
    for miss in range(1, 5):
        window, result = band.add(noise, k=8, a_track=0)
        expect(not result.valid and window.l0 == 72, "miss %d" % miss)
        expect(band.delay == 80 and band.iso == 33, "a miss changed the estimates")
        if miss < 4:
            expect(band.tracking and band.misses == miss, "miss count %d" % band.misses)
            expect(band.status() >> 24 == miss and band.status() & 3 == 1, "CORR_STATUS")
    expect(not band.tracking and band.misses == 0 and band.sweep_window == 0,
           "four misses did not return to search")
    expect(band.status() == 0x400, "CORR_STATUS %x after the return" % band.status())

    # An abandoned window keeps tracking's delay and miss count
    band = m.CorrelatorBand()
    band.tracking = True
    band.delay = 80
    band.add(noise, k=8, a_track=0)
    band.add(noise, a_track=1)
    band.abandon()
    expect(band.tracking and band.misses == 1 and band.delay == 80 and band.window is None,
           "abandoned tracking window")


@test
def settings_taken_at_window_and_sweep_start():
    rng = np.random.default_rng(26)
    words = leaky_capture(rng, 90, 0.3)

    # A_s at the sweep's start: windows keep 2 captures after a change to 0
    band = m.CorrelatorBand()
    band.add(words, a_search=1)
    expect(band.add(words, a_search=0)[0].captures == 2, "A_s changed mid-window")
    expect(band.add(words, a_search=0) is None, "A_s changed within the sweep")
    expect(band.status() >> 16 & 0xFF == 1 and band.status() >> 8 & 0xFF == 20,
           "CORR_STATUS during window 1")

    # F_l at the sweep's start
    band = m.CorrelatorBand()
    out = [band.add(words, k=0, a_search=0, lowest=4 if w == 0 else 100)
           for w in range(16)]
    expect(out[15][1].P == 90, "F_l changed within the sweep")

    # A_t and F_l at a tracking window's start
    band = m.CorrelatorBand()
    band.tracking = True
    band.delay = 90
    band.add(words, a_track=2, lowest=4)
    band.add(words, a_track=0, lowest=100)
    band.add(words, a_track=0, lowest=100)
    window, result = band.add(words, a_track=0, lowest=100)
    expect(window.captures == 4 and window.l0 == 82, "A_t or F_l changed mid-window")
    expect(band.next_l0(100) == 100, "F_l does not apply to the next window")

    # An abandoned search restarts at window 0 with new settings
    band = m.CorrelatorBand()
    band.add(words, a_search=0)
    band.add(words, a_search=1)
    band.abandon()
    expect(band.sweep_window == 0 and band.status() == 0x400, "abandon kept the sweep")


@test
def noise_factor_read_at_window_end():
    rng = np.random.default_rng(27)
    words = leaky_capture(rng, 90, 0.05, noise=300)
    band = m.CorrelatorBand()
    band.tracking = True
    band.delay = 90
    band.add(words, k=0, a_track=1)
    _, result = band.add(words, k=15, a_track=1)
    expect(not result.valid, "K from the window's first capture was used")
    band = m.CorrelatorBand()
    band.tracking = True
    band.delay = 90
    band.add(words, k=15, a_track=1)
    _, result = band.add(words, k=0, a_track=1)
    expect(result.valid, "K = 0 did not pass a window with mag(P) > 0")

    # The tests as the specification writes them
    for k in range(16):
        band = m.CorrelatorBand()
        band.tracking = True
        band.delay = 90
        window, result = band.add(words, k=k, a_track=0)
        mag = window.mag[result.P]
        F = sum(window.mag.values()) - mag
        expect(result.total == F and result.valid == (mag > 0 and 4 * mag >= F * k),
               "tracking test at K %d" % k)


@test
def isolation_clamps_at_zero():
    x = [(0, 0)] * 384
    x[256 - 40] = (1, 0)
    r = [(0, 0)] * 128
    r[0] = (2047, 2047)
    words = [m.word(*v) for v in x] + [m.word(*v) for v in r]
    band = m.CorrelatorBand()
    band.tracking = True
    band.delay = 40
    window, result = band.add(words, k=1, a_track=0)
    expect(m.L(window.E) < m.L(window.mag[40]), "the case does not reach the clamp")
    expect(result.valid and result.iso == 0, "iso %d" % result.iso)
    expect(m.isolation(1 << 37, 1) == 16 * 37 and m.isolation(0, 5) == 0, "clamp")


@test
def confirmation_needs_two_valid_results():
    rng = np.random.default_rng(28)
    words = leaky_capture(rng, 120, 0.3)
    moved = leaky_capture(rng, 122, 0.3)
    quiet = [0] * 512
    band = m.CorrelatorBand()
    _, search = run_search(band, [words] * 16)
    expect(search.valid and not search.confirmed, "a first search was confirmed")
    _, first = band.add(words, a_track=0)
    expect(first.valid and first.confirmed, "search and first tracking window")
    _, moved_result = band.add(moved, a_track=0)
    expect(moved_result.valid and moved_result.P == 122 and not moved_result.confirmed,
           "a new delay was confirmed")
    _, again = band.add(moved, a_track=0)
    expect(again.confirmed, "the same delay twice was not confirmed")
    _, miss = band.add(quiet, a_track=0)
    _, after_miss = band.add(moved, a_track=0)
    expect(not miss.valid and not after_miss.confirmed, "confirmed across a miss")
    band.add(moved, a_track=1)
    band.abandon()
    _, after_abandon = band.add(moved, a_track=0)
    expect(after_abandon.valid and not after_abandon.confirmed,
           "confirmed across an abandoned window")


@test
def correlator_skips_lags_0_to_3():
    rng = np.random.default_rng(15)
    count, delay, n0 = 700, 43, 200
    x = complex_stream(rng, count, 500)
    weights = [(0, 0.6), (1, -0.55j), (2, 0.5), (3, 0.45j), (delay, 0.25)]
    r = leak_into(x, complex_stream(rng, count, 40), weights)
    words = m.capture(to_samples(x), to_samples(r), n0)
    _, result = run_search(m.CorrelatorBand(), [words] * 16, k=0, lowest=0)
    C, _ = direct_sums([words], 0)
    leakage, _ = direct_sums([words], delay)
    strongest = max(range(4), key=lambda lag: abs(C[lag]))
    print("    strongest lag %d, P %d" % (strongest, result.P))
    expect(all(abs(C[lag]) > abs(leakage[0]) for lag in range(4)),
           "lags 0 to 3 are not stronger than the leakage")
    expect(result.P == delay, "P = %d, expected %d" % (result.P, delay))


@test
def gain_loop_steps():
    rng = np.random.default_rng(14)
    for _ in range(3000):
        gmin, gmax = sorted(int(v) for v in rng.integers(0, 256, 2))
        G = int(rng.integers(gmin, gmax + 1))
        iso = int(rng.integers(0, 1024))
        margin = int(rng.integers(0, 256))
        step = int(rng.integers(0, 256))
        target = min(max(128 + iso - margin, gmin), gmax)
        after = m.gain_step(G, iso, margin, gmin, gmax, step)
        expect(gmin <= after <= gmax, "gain left its limits")
        expect(abs(after - G) <= step, "gain moved by more than the step")
        expect(abs(after - target) == max(0, abs(G - target) - step),
               "gain did not move toward %d" % target)
    G = 64
    for _ in range(100):
        G = m.gain_step(G, 32, 27, 64, 255, 2)
    expect(G == 133, "gain settles at %d, not 133" % G)
    for manual, gmin, gmax, after in ((128, 64, 255, 128), (20, 64, 255, 64),
                                      (200, 64, 150, 150), (100, 90, 80, 90)):
        expect(m.gain_restart(manual, gmin, gmax) == after,
               "restart from %d gives %d" % (manual, m.gain_restart(manual, gmin, gmax)))


@test
def margin_budget_without_noise():
    # Hold the margin that an exact estimate gives, over leakage levels,
    # phases and transmit energies, against the specification's error budget
    rng = np.random.default_rng(15)
    for margin, low, high in ((8, 1.8, 4.8), (53, 18.6, 21.8)):
        held = []
        for _ in range(20000):
            energy = int(2 ** rng.uniform(20, 36))
            leak = 2 ** rng.uniform(-6, 0)
            phase = rng.uniform(0, 2 * math.pi)
            c_i = abs(int(leak * energy * math.cos(phase)))
            c_q = abs(int(leak * energy * math.sin(phase)))
            mag = max(c_i, c_q) + (min(c_i, c_q) >> 1)
            iso = max(0, min(1023, m.L(energy) - m.L(mag)))
            G = 128 + iso - margin
            if not 0 <= G <= 255:
                continue
            gain = (16 + (G & 15)) * 2 ** ((G >> 4) & 15) / 4096
            held.append(-20 * math.log10(leak * gain))
        expect(low - 0.1 <= min(held) and max(held) <= high + 0.1,
               "a %d-code margin holds %.2f to %.2f dB, not %.1f to %.1f dB"
               % (margin, min(held), max(held), low, high))
        expect(min(held) <= low + 0.3 and max(held) >= high - 0.3,
               "a %d-code margin spans only %.2f to %.2f dB" % (margin, min(held), max(held)))


def main():
    passed = failed = 0
    for function in TESTS:
        name = function.__name__
        print("running %s" % name, flush=True)
        try:
            function()
        except Exception as error:
            failed += 1
            detail = str(error) if isinstance(error, AssertionError) \
                else traceback.format_exc().strip()
            print("FAIL %s: %s" % (name, detail), flush=True)
        else:
            passed += 1
            print("PASS %s" % name, flush=True)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
