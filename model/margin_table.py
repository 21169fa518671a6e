#!/usr/bin/env python3
"""Margin table of the correlator's averaging settings."""

import argparse
import importlib.util
import multiprocessing
import sys

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

LAGS = 256
TERMS = 128
WINDOW = 16
SEARCH_FIRST = 4
CARRIER_TAPS = 65
CARRIER_CUTOFF = 0.54 / 3.84


def magnitude(c):
    a = np.abs(c.real)
    b = np.abs(c.imag)
    return np.maximum(a, b) + np.floor(np.minimum(a, b) / 2)


def carrier_taps():
    # The 1.08 MHz carrier of review case A1: a 65-tap Hann-windowed sinc
    # low-pass at 0.54 MHz of 3.84 Msps, of unit energy
    n = np.arange(CARRIER_TAPS)
    t = n - (CARRIER_TAPS - 1) // 2
    window = 0.5 - 0.5 * np.cos(2 * np.pi * (n + 1) / (CARRIER_TAPS + 1))
    raw = np.where(t == 0, 2 * CARRIER_CUTOFF,
                   np.sin(2 * np.pi * CARRIER_CUTOFF * t) / (np.pi * np.where(t == 0, 1, t)))
    raw = raw * window
    return raw / np.sqrt(np.sum(raw ** 2))


def wanted_signal(rng, count, sigma, carrier):
    if carrier:
        s = rng.normal(0, sigma / np.sqrt(2), (2, count + CARRIER_TAPS - 1))
        return np.convolve(s[0] + 1j * s[1], carrier_taps(), mode="valid")
    s = rng.normal(0, sigma / np.sqrt(2), (2, count))
    return s[0] + 1j * s[1]


def summed_correlation(rng, margin_db, captures, delay, sigma, carrier=False):
    # Received signal plus leakage of the transmitted one, both 12-bit; no
    # leakage at all when the margin is None
    loop = 0.0 if margin_db is None else 10 ** (-margin_db / 20)
    index = 256 + np.arange(TERMS)[:, None] - np.arange(LAGS)[None, :]
    total = np.zeros(LAGS, complex)
    for _ in range(captures):
        wanted = wanted_signal(rng, 384 + LAGS, sigma, carrier)
        x = np.round(wanted.real) + 1j * np.round(wanted.imag)
        r = wanted.copy()
        if loop:
            r[delay:] += loop * x[:-delay]
        r = np.round(r.real) + 1j * np.round(r.imag)
        x = x[-384:]
        r = r[-TERMS:]
        total += r @ np.conj(x[index])
    return magnitude(np.round(total.real) + 1j * np.round(total.imag))


def success(rng, margin_db, captures, k, trials, delay=40, sigma=300.0, any_lag=False):
    found_search = 0
    found_track = 0
    for _ in range(trials):
        mag = summed_correlation(rng, margin_db, captures, delay, sigma)

        # Search over every lag from 4 on
        searched = mag[SEARCH_FIRST:]
        peak = SEARCH_FIRST + int(np.argmax(searched))
        if (any_lag or peak == delay) and mag[peak] * 64 >= searched.sum() * k:
            found_search += 1

        # Track in a 16-lag window around the delay
        first = min(max(delay - WINDOW // 2, SEARCH_FIRST), LAGS - WINDOW)
        window = mag[first:first + WINDOW]
        peak = first + int(np.argmax(window))
        floor = window.sum() - mag[peak]
        if (any_lag or peak == delay) and mag[peak] * 4 >= floor * k:
            found_track += 1
    return found_search / trials, found_track / trials


def tracking_test(window, first, k, guard):
    peak = int(np.argmax(window))
    offsets = np.abs(np.arange(WINDOW) - peak)
    floor = window[offsets > guard].sum()
    return first + peak, window[peak] > 0 and window[peak] * 4 >= floor * k


def carrier_rates(rng, margin_db, averaging, k, guards, trials, delay=40):
    # Share of tracking windows that are valid at the delay, valid within one
    # lag of it, and valid with no leakage, for each guard
    first = delay - WINDOW // 2
    counts = {guard: [0, 0, 0] for guard in guards}
    for _ in range(trials):
        leaky = summed_correlation(rng, margin_db, 2 ** averaging, delay, 300.0, carrier=True)
        quiet = summed_correlation(rng, None, 2 ** averaging, delay, 300.0, carrier=True)
        for guard in guards:
            peak, valid = tracking_test(leaky[first:first + WINDOW], first, k, guard)
            counts[guard][0] += valid and peak == delay
            counts[guard][1] += valid and abs(peak - delay) <= 1
            counts[guard][2] += tracking_test(quiet[first:first + WINDOW], first, k, guard)[1]
    return {guard: [c / trials for c in counts[guard]] for guard in guards}


# Windows of the reference model on the A1 carrier
DELAY = 40
CARRIER_LOWEST = 18
SEARCH_AVERAGING = 7
STEPS = (1, 2, 16)


def load_model(name, path):
    spec = importlib.util.spec_from_file_location("afc_model_" + name.replace(".", "_"), path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


class CaptureBatch:
    """The captures of one window, summed a window's lags at a time."""

    def __init__(self, rng, margin_db, delay, count, sigma=300.0):
        raw = rng.normal(0, sigma / np.sqrt(2), (2, count, 384 + LAGS + CARRIER_TAPS - 1))
        wanted = sliding_window_view(raw[0] + 1j * raw[1], CARRIER_TAPS, axis=1) @ carrier_taps()[::-1]
        x = clip12(wanted)
        r = wanted.copy()
        if margin_db is not None:
            r[:, delay:] += 10 ** (-margin_db / 20) * x[:, :-delay]
        self.x = x[:, -384:]
        self.r = clip12(r)[:, -TERMS:]
        self.sums = {}

    def window_sums(self, index, l0):
        # Sum every capture's lags l0 to l0+15 together, as the model would one by one
        if l0 not in self.sums:
            lags = range(l0, min(l0 + WINDOW, LAGS))
            C = np.stack([np.sum(self.r * np.conj(self.x[:, 256 - lag:384 - lag]), axis=1)
                          for lag in lags], axis=1)
            centre = l0 + WINDOW // 2
            E = np.sum(np.abs(self.x[:, 256 - centre:384 - centre]) ** 2, axis=1)
            self.sums[l0] = (np.rint(C.real).astype(np.int64).tolist(),
                             np.rint(C.imag).astype(np.int64).tolist(),
                             np.rint(E).astype(np.int64).tolist())
        real, imag, energy = self.sums[l0]
        return list(zip(real[index], imag[index])), energy[index]

    def words(self, index):
        samples = [self.x[index, c] for c in range(384)] + [self.r[index, c] for c in range(TERMS)]
        return [((int(v.real) & 0xFFFF) << 16) | (int(v.imag) & 0xFFFF) for v in samples]


def clip12(v):
    return np.clip(np.round(v.real), -2048, 2047) + 1j * np.clip(np.round(v.imag), -2048, 2047)


def batch_sums(capture, l0):
    batch, index = capture
    return batch.window_sums(index, l0)


def prepare_model(name, path):
    # Check the batched sums against the model's own, then let the model use them
    model = load_model(name, path)
    batch = CaptureBatch(np.random.default_rng(0), 20.0, DELAY, 2)
    for l0 in (4, 32, 244):
        if batch_sums((batch, 1), l0) != model.window_sums(batch.words(1), l0):
            raise SystemExit(f"margin_table: batched sums differ from {path} at l0 {l0}")
    model.window_sums = batch_sums
    return model


def tracking_band(model, delay):
    band = model.CorrelatorBand()
    band.tracking = True
    band.delay = delay
    band.chain = True
    band.last_valid = True
    band.seen = True
    return band


def next_result(band, rng, margin_db, delay, settings):
    """Run one window of the band; return its result, None inside a sweep."""
    averaging = settings["a_track"] if band.tracking else settings["a_search"]
    count = 1 << averaging
    batch = CaptureBatch(rng, margin_db, delay, count)
    for index in range(count):
        out = band.add((batch, index), **settings)
    return out[1]


def leakage_removed(model, rng, settings, limit=400):
    # Windows until the band returns to search, and the estimates confirmed
    # before, at the first window and later
    band = tracking_band(model, DELAY)
    windows = first = later = 0
    while band.tracking and windows < limit:
        result = next_result(band, rng, None, DELAY, settings)
        windows += 1
        if windows == 1:
            first += result.confirmed
        else:
            later += result.confirmed
    return windows, first, later, band.tracking


def leakage_held(model, rng, margin_db, settings, windows=16):
    # Windows valid at and within one lag of the delay, and a loss of track
    band = tracking_band(model, DELAY)
    at = near = 0
    for _ in range(windows):
        result = next_result(band, rng, margin_db, DELAY, settings)
        at += result.valid and result.P == DELAY
        near += result.valid and abs(result.P - DELAY) <= 1
        if not band.tracking:
            return at, near, True
    return at, near, False


def delay_step(model, rng, margin_db, step, settings, limit=100, sweeps=4):
    """Follow a step of the delay; return (followed after, returned after, sweeps, found)."""
    band = tracking_band(model, DELAY)
    delay = DELAY + step
    for window in range(1, limit + 1):
        result = next_result(band, rng, margin_db, delay, settings)
        if result.valid and abs(result.P - delay) <= 1:
            return window, None, None, None
        if not band.tracking:
            break
    else:
        return None, None, None, None

    # Search again until a sweep is valid
    returned = window
    for sweep in range(1, sweeps + 1):
        result = None
        while result is None:
            result = next_result(band, rng, margin_db, delay, settings)
        if result.valid:
            return None, returned, sweep, abs(result.P - delay) <= 1
    return None, returned, None, False


def lag_rule_task(task):
    name, path, margin_db, k, a, guard, case, trials, seed = task
    model = prepare_model(name, path)
    settings = dict(k=k, a_search=SEARCH_AVERAGING, a_track=a, lowest=CARRIER_LOWEST, guard=guard)
    rng = np.random.default_rng([seed, k, a, guard, case])
    if case == 0:
        runs = [leakage_removed(model, rng, settings) for _ in range(trials)]
        windows = [run[0] for run in runs]
        return ("removed", name, k, a, guard, trials, sum(windows), sum(run[1] for run in runs),
                sum(run[2] for run in runs), np.mean(windows), max(windows),
                sum(run[3] for run in runs))
    if case == 1:
        runs = [leakage_held(model, rng, margin_db, settings) for _ in range(trials)]
        windows = 16 * trials
        return ("held", name, k, a, guard, trials, windows, sum(run[0] for run in runs) / windows,
                sum(run[1] for run in runs) / windows, sum(run[2] for run in runs))
    step = STEPS[case - 2]
    runs = [delay_step(model, rng, margin_db, step, settings) for _ in range(trials)]
    followed = [run[0] for run in runs if run[0] is not None]
    returned = [run[1] for run in runs if run[1] is not None]
    found = [run[2] for run in runs if run[3]]
    return ("step", name, k, a, guard, step, trials, len(followed), mean_of(followed),
            max(followed, default=0), len(returned), mean_of(returned), max(returned, default=0),
            len(found), mean_of(found), max(found, default=0))


def mean_of(values):
    return float(np.mean(values)) if values else 0.0


def lag_rule_tables(args):
    models = [entry.split("=", 1) for entry in args.lag_rule]
    tasks = [(name, path, args.carrier, k, a, guard, case, args.removals if case == 0 else args.trials,
              args.seed)
             for case in range(2 + len(STEPS)) for k in args.k for a in args.averaging
             for guard in args.guards for name, path in models]
    with multiprocessing.Pool(args.processes) as pool:
        rows = pool.map(lag_rule_task, tasks, chunksize=1)

    print(f"# Generated by {sys.argv[0]} --lag-rule on the A1 carrier at {args.carrier:g} dB,")
    print(f"# delay {DELAY}, F_l {CARRIER_LOWEST}, A_s {SEARCH_AVERAGING}, seed {args.seed}; "
          + ", ".join(f"release {name} from {path}" for name, path in models))
    print("#")
    print("# Leakage removed from a band tracking at the delay, until it returns to search;")
    print("# estimates confirmed at the first window without leakage and at later ones")
    print("removed  release  K  A  G  trials  windows  first  later  return_mean  return_worst  still_tracking")
    for row in rows:
        if row[0] == "removed":
            print("removed  %7s  %d  %d  %d  %6d  %7d  %5d  %5d  %11.2f  %12d  %14d" % row[1:])
    print("#")
    print("# Leakage held at the delay, 16 tracking windows a trial")
    print("held  release  K  A  G  trials  windows  valid_at  valid_within_1  returned")
    for row in rows:
        if row[0] == "held":
            print("held  %7s  %d  %d  %d  %6d  %7d  %8.3f  %14.3f  %8d" % row[1:])
    print("#")
    print("# Delay step from a band tracking at the delay: windows to a valid estimate within one")
    print("# lag of the new delay, or windows to return to search and sweeps to a valid search")
    print("step  release  K  A  G  lags  trials  followed  follow_mean  follow_worst  returned  "
          "return_mean  return_worst  found  sweeps_mean  sweeps_worst")
    for row in rows:
        if row[0] == "step":
            print("step  %7s  %d  %d  %d  %4d  %6d  %8d  %11.2f  %12d  %8d  %11.2f  %12d  %5d  %11.2f  %12d"
                  % row[1:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--k", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--averaging", type=int, nargs="+", default=list(range(8)))
    parser.add_argument("--false", action="store_true",
                        help="count valid estimates with no leakage instead")
    parser.add_argument("--carrier", type=float, metavar="DB",
                        help="tracking test on the A1 carrier at this margin, for each guard")
    parser.add_argument("--guards", type=int, nargs="+", default=[0, 1, 2, 3, 4])
    parser.add_argument("--lag-rule", nargs="+", metavar="RELEASE=MODEL",
                        help="with --carrier, run these reference models through leakage removed, "
                             "leakage held and delay steps")
    parser.add_argument("--removals", type=int, default=1000,
                        help="trials with the leakage removed, for --lag-rule")
    parser.add_argument("--processes", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    # Reference models through the carrier's windows
    if args.lag_rule:
        if args.carrier is None:
            parser.error("--lag-rule needs --carrier")
        lag_rule_tables(args)
        return

    # Tracking windows on the band-limited carrier
    if args.carrier is not None:
        print(f"# Generated by model/margin_table.py --carrier {args.carrier:g}; share of tracking")
        print("# windows of the A1 carrier valid at the delay, valid within one lag of it,")
        print("# and valid with no leakage")
        print("K  A  guard  at_delay  within_1  no_leakage")
        for k in args.k:
            for a in args.averaging:
                rates = carrier_rates(rng, args.carrier, a, k, args.guards, args.trials)
                for guard in args.guards:
                    at, near, quiet = rates[guard]
                    print(f"{k}  {a}  {guard:5d}  {at:8.3f}  {near:8.3f}  {quiet:10.3f}", flush=True)
        return

    # Rate of valid estimates when nothing leaks
    if args.false:
        print("# Generated by model/margin_table.py --false; share of estimates that pass")
        print("# the noise-floor test with no leakage")
        print("K  search  track")
        for k in args.k:
            search, track = success(rng, 300.0, 1, k, args.trials, any_lag=True)
            print(f"{k}  {search:6.4f}  {track:6.4f}", flush=True)
        return

    print("# Generated by model/margin_table.py; largest margin (0.5 dB steps) at which")
    print("# at least 99% of estimates are valid at the true delay")
    print("K  A  captures  search_dB  track_dB")
    for k in args.k:
        for a in args.averaging:
            captures = 2 ** a
            best = {}
            margin = 2.0 + 3.0 * a
            while len(best) < 2:
                search, track = success(rng, margin, captures, k, args.trials)
                for name, rate in (("search", search), ("track", track)):
                    if name not in best and rate < 0.99:
                        best[name] = margin - 0.5
                print(f"# K={k} A={a} margin {margin:.1f} dB: search {search:.3f} track {track:.3f}",
                      flush=True)
                margin += 0.5
            print(f"{k}  {a}  {captures:8d}  {best['search']:9.1f}  {best['track']:8.1f}", flush=True)


if __name__ == "__main__":
    main()
