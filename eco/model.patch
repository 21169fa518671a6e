--- a/model/afc_model.py
+++ b/model/afc_model.py
@@ -457,6 +457,10 @@
         P = peak(window.mag, window.l0)
         F = sum(mag for lag, mag in window.mag.items() if abs(lag - P) > guard)
         valid = window.mag[P] > 0 and window.mag[P] * 4 >= F * k
+
+        # With the guard on, accept only a peak within one lag of the estimate
+        if guard:
+            valid = valid and abs(P - self.delay) <= 1
         result = self._finish(True, window.l0, P, F, valid,
                               isolation(window.E, window.mag[P]))
         if valid:
--- a/model/margin_table.py
+++ b/model/margin_table.py
@@ -2,8 +2,12 @@
 """Margin table of the correlator's averaging settings."""
 
 import argparse
+import importlib.util
+import multiprocessing
+import sys
 
 import numpy as np
+from numpy.lib.stride_tricks import sliding_window_view
 
 LAGS = 256
 TERMS = 128
@@ -103,6 +107,211 @@
     return {guard: [c / trials for c in counts[guard]] for guard in guards}
 
 
+# Windows of the reference model on the A1 carrier
+DELAY = 40
+CARRIER_LOWEST = 18
+SEARCH_AVERAGING = 7
+STEPS = (1, 2, 16)
+
+
+def load_model(name, path):
+    spec = importlib.util.spec_from_file_location("afc_model_" + name.replace(".", "_"), path)
+    module = importlib.util.module_from_spec(spec)
+    spec.loader.exec_module(module)
+    return module
+
+
+class CaptureBatch:
+    """The captures of one window, summed a window's lags at a time."""
+
+    def __init__(self, rng, margin_db, delay, count, sigma=300.0):
+        raw = rng.normal(0, sigma / np.sqrt(2), (2, count, 384 + LAGS + CARRIER_TAPS - 1))
+        wanted = sliding_window_view(raw[0] + 1j * raw[1], CARRIER_TAPS, axis=1) @ carrier_taps()[::-1]
+        x = clip12(wanted)
+        r = wanted.copy()
+        if margin_db is not None:
+            r[:, delay:] += 10 ** (-margin_db / 20) * x[:, :-delay]
+        self.x = x[:, -384:]
+        self.r = clip12(r)[:, -TERMS:]
+        self.sums = {}
+
+    def window_sums(self, index, l0):
+        # Sum every capture's lags l0 to l0+15 together, as the model would one by one
+        if l0 not in self.sums:
+            lags = range(l0, min(l0 + WINDOW, LAGS))
+            C = np.stack([np.sum(self.r * np.conj(self.x[:, 256 - lag:384 - lag]), axis=1)
+                          for lag in lags], axis=1)
+            centre = l0 + WINDOW // 2
+            E = np.sum(np.abs(self.x[:, 256 - centre:384 - centre]) ** 2, axis=1)
+            self.sums[l0] = (np.rint(C.real).astype(np.int64).tolist(),
+                             np.rint(C.imag).astype(np.int64).tolist(),
+                             np.rint(E).astype(np.int64).tolist())
+        real, imag, energy = self.sums[l0]
+        return list(zip(real[index], imag[index])), energy[index]
+
+    def words(self, index):
+        samples = [self.x[index, c] for c in range(384)] + [self.r[index, c] for c in range(TERMS)]
+        return [((int(v.real) & 0xFFFF) << 16) | (int(v.imag) & 0xFFFF) for v in samples]
+
+
+def clip12(v):
+    return np.clip(np.round(v.real), -2048, 2047) + 1j * np.clip(np.round(v.imag), -2048, 2047)
+
+
+def batch_sums(capture, l0):
+    batch, index = capture
+    return batch.window_sums(index, l0)
+
+
+def prepare_model(name, path):
+    # Check the batched sums against the model's own, then let the model use them
+    model = load_model(name, path)
+    batch = CaptureBatch(np.random.default_rng(0), 20.0, DELAY, 2)
+    for l0 in (4, 32, 244):
+        if batch_sums((batch, 1), l0) != model.window_sums(batch.words(1), l0):
+            raise SystemExit(f"margin_table: batched sums differ from {path} at l0 {l0}")
+    model.window_sums = batch_sums
+    return model
+
+
+def tracking_band(model, delay):
+    band = model.CorrelatorBand()
+    band.tracking = True
+    band.delay = delay
+    band.chain = True
+    band.last_valid = True
+    band.seen = True
+    return band
+
+
+def next_result(band, rng, margin_db, delay, settings):
+    """Run one window of the band; return its result, None inside a sweep."""
+    averaging = settings["a_track"] if band.tracking else settings["a_search"]
+    count = 1 << averaging
+    batch = CaptureBatch(rng, margin_db, delay, count)
+    for index in range(count):
+        out = band.add((batch, index), **settings)
+    return out[1]
+
+
+def leakage_removed(model, rng, settings, limit=400):
+    # Windows until the band returns to search, and the estimates confirmed
+    # before, at the first window and later
+    band = tracking_band(model, DELAY)
+    windows = first = later = 0
+    while band.tracking and windows < limit:
+        result = next_result(band, rng, None, DELAY, settings)
+        windows += 1
+        if windows == 1:
+            first += result.confirmed
+        else:
+            later += result.confirmed
+    return windows, first, later, band.tracking
+
+
+def leakage_held(model, rng, margin_db, settings, windows=16):
+    # Windows valid at and within one lag of the delay, and a loss of track
+    band = tracking_band(model, DELAY)
+    at = near = 0
+    for _ in range(windows):
+        result = next_result(band, rng, margin_db, DELAY, settings)
+        at += result.valid and result.P == DELAY
+        near += result.valid and abs(result.P - DELAY) <= 1
+        if not band.tracking:
+            return at, near, True
+    return at, near, False
+
+
+def delay_step(model, rng, margin_db, step, settings, limit=100, sweeps=4):
+    """Follow a step of the delay; return (followed after, returned after, sweeps, found)."""
+    band = tracking_band(model, DELAY)
+    delay = DELAY + step
+    for window in range(1, limit + 1):
+        result = next_result(band, rng, margin_db, delay, settings)
+        if result.valid and abs(result.P - delay) <= 1:
+            return window, None, None, None
+        if not band.tracking:
+            break
+    else:
+        return None, None, None, None
+
+    # Search again until a sweep is valid
+    returned = window
+    for sweep in range(1, sweeps + 1):
+        result = None
+        while result is None:
+            result = next_result(band, rng, margin_db, delay, settings)
+        if result.valid:
+            return None, returned, sweep, abs(result.P - delay) <= 1
+    return None, returned, None, False
+
+
+def lag_rule_task(task):
+    name, path, margin_db, k, a, guard, case, trials, seed = task
+    model = prepare_model(name, path)
+    settings = dict(k=k, a_search=SEARCH_AVERAGING, a_track=a, lowest=CARRIER_LOWEST, guard=guard)
+    rng = np.random.default_rng([seed, k, a, guard, case])
+    if case == 0:
+        runs = [leakage_removed(model, rng, settings) for _ in range(trials)]
+        windows = [run[0] for run in runs]
+        return ("removed", name, k, a, guard, trials, sum(windows), sum(run[1] for run in runs),
+                sum(run[2] for run in runs), np.mean(windows), max(windows),
+                sum(run[3] for run in runs))
+    if case == 1:
+        runs = [leakage_held(model, rng, margin_db, settings) for _ in range(trials)]
+        windows = 16 * trials
+        return ("held", name, k, a, guard, trials, windows, sum(run[0] for run in runs) / windows,
+                sum(run[1] for run in runs) / windows, sum(run[2] for run in runs))
+    step = STEPS[case - 2]
+    runs = [delay_step(model, rng, margin_db, step, settings) for _ in range(trials)]
+    followed = [run[0] for run in runs if run[0] is not None]
+    returned = [run[1] for run in runs if run[1] is not None]
+    found = [run[2] for run in runs if run[3]]
+    return ("step", name, k, a, guard, step, trials, len(followed), mean_of(followed),
+            max(followed, default=0), len(returned), mean_of(returned), max(returned, default=0),
+            len(found), mean_of(found), max(found, default=0))
+
+
+def mean_of(values):
+    return float(np.mean(values)) if values else 0.0
+
+
+def lag_rule_tables(args):
+    models = [entry.split("=", 1) for entry in args.lag_rule]
+    tasks = [(name, path, args.carrier, k, a, guard, case, args.removals if case == 0 else args.trials,
+              args.seed)
+             for case in range(2 + len(STEPS)) for k in args.k for a in args.averaging
+             for guard in args.guards for name, path in models]
+    with multiprocessing.Pool(args.processes) as pool:
+        rows = pool.map(lag_rule_task, tasks, chunksize=1)
+
+    print(f"# Generated by {sys.argv[0]} --lag-rule on the A1 carrier at {args.carrier:g} dB,")
+    print(f"# delay {DELAY}, F_l {CARRIER_LOWEST}, A_s {SEARCH_AVERAGING}, seed {args.seed}; "
+          + ", ".join(f"release {name} from {path}" for name, path in models))
+    print("#")
+    print("# Leakage removed from a band tracking at the delay, until it returns to search;")
+    print("# estimates confirmed at the first window without leakage and at later ones")
+    print("removed  release  K  A  G  trials  windows  first  later  return_mean  return_worst  still_tracking")
+    for row in rows:
+        if row[0] == "removed":
+            print("removed  %7s  %d  %d  %d  %6d  %7d  %5d  %5d  %11.2f  %12d  %14d" % row[1:])
+    print("#")
+    print("# Leakage held at the delay, 16 tracking windows a trial")
+    print("held  release  K  A  G  trials  windows  valid_at  valid_within_1  returned")
+    for row in rows:
+        if row[0] == "held":
+            print("held  %7s  %d  %d  %d  %6d  %7d  %8.3f  %14.3f  %8d" % row[1:])
+    print("#")
+    print("# Delay step from a band tracking at the delay: windows to a valid estimate within one")
+    print("# lag of the new delay, or windows to return to search and sweeps to a valid search")
+    print("step  release  K  A  G  lags  trials  followed  follow_mean  follow_worst  returned  "
+          "return_mean  return_worst  found  sweeps_mean  sweeps_worst")
+    for row in rows:
+        if row[0] == "step":
+            print("step  %7s  %d  %d  %d  %4d  %6d  %8d  %11.2f  %12d  %8d  %11.2f  %12d  %5d  %11.2f  %12d"
+                  % row[1:])
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--trials", type=int, default=200)
@@ -114,9 +323,22 @@
     parser.add_argument("--carrier", type=float, metavar="DB",
                         help="tracking test on the A1 carrier at this margin, for each guard")
     parser.add_argument("--guards", type=int, nargs="+", default=[0, 1, 2, 3, 4])
+    parser.add_argument("--lag-rule", nargs="+", metavar="RELEASE=MODEL",
+                        help="with --carrier, run these reference models through leakage removed, "
+                             "leakage held and delay steps")
+    parser.add_argument("--removals", type=int, default=1000,
+                        help="trials with the leakage removed, for --lag-rule")
+    parser.add_argument("--processes", type=int, default=1)
     args = parser.parse_args()
     rng = np.random.default_rng(args.seed)
 
+    # Reference models through the carrier's windows
+    if args.lag_rule:
+        if args.carrier is None:
+            parser.error("--lag-rule needs --carrier")
+        lag_rule_tables(args)
+        return
+
     # Tracking windows on the band-limited carrier
     if args.carrier is not None:
         print(f"# Generated by model/margin_table.py --carrier {args.carrier:g}; share of tracking")
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -702,6 +702,44 @@
 
 
 @test
+def guard_keeps_the_peak_near_the_estimate():
+    rng = np.random.default_rng(31)
+    for delay, guard in ((100, 0), (100, 1), (100, 2), (100, 7), (255, 2), (254, 3)):
+        for offset in (-3, -2, -1, 0, 1, 2, 3):
+            peak = delay + offset
+            if not 4 <= peak <= 255:
+                continue
+            words = leaky_capture(rng, peak, 0.3)
+            band = m.CorrelatorBand()
+            band.tracking = True
+            band.delay = delay
+            window, result = band.add(words, k=1, a_track=0, guard=guard)
+            near = guard == 0 or abs(offset) <= 1
+            expect(result.P == peak and result.valid == near,
+                   "D_e %d, G_t %d, peak %d: P %d, valid %d"
+                   % (delay, guard, peak, result.P, result.valid))
+            expect(band.delay == (peak if near else delay), "published %d" % band.delay)
+
+    # A search publishes any lag whatever the guard
+    words = leaky_capture(rng, 150, 0.3)
+    band = m.CorrelatorBand()
+    band.delay = 40
+    _, result = run_search(band, [words] * 16, k=1, guard=2)
+    expect(result.valid and band.tracking and band.delay == 150, "search with the guard")
+
+    # Follow a drift of one lag a window, and lose a step of two
+    for lag in range(151, 155):
+        _, result = band.add(leaky_capture(rng, lag, 0.3), k=1, a_track=0, guard=2)
+        expect(result.valid and band.delay == lag, "drift to %d lost" % lag)
+    stepped = leaky_capture(rng, 156, 0.3)
+    for miss in range(1, 5):
+        _, result = band.add(stepped, k=1, a_track=0, guard=2)
+        expect(result.P == 156 and not result.valid and band.delay == 154,
+               "step of two, window %d" % miss)
+    expect(not band.tracking, "a step of two did not return to search")
+
+
+@test
 def four_misses_return_to_search():
     rng = np.random.default_rng(25)
     noise = m.capture(to_samples(complex_stream(rng, 700, 300)),
