diff -ruN a/model/afc_model.py b/model/afc_model.py
--- a/model/afc_model.py
+++ b/model/afc_model.py
@@ -407,7 +407,7 @@
         self.window = dict(l0=self.next_l0(lowest), captures=captures,
                            added=0, C=None, E=0)
 
-    def add(self, words, k=1, a_search=2, a_track=2, lowest=FIRST_LAG):
+    def add(self, words, k=1, a_search=2, a_track=2, lowest=FIRST_LAG, guard=0):
         """Add one capture; return (Window, Result or None) at a window's end."""
         if self.window is None:
             self._open(a_search, a_track, lowest)
@@ -423,13 +423,13 @@
         if window["added"] < window["captures"]:
             return None
 
-        # Close the window; K is read now
+        # Close the window; K and the guard are read now
         self.window = None
         l0 = window["l0"]
         mags = {l0 + j: magnitude(c) for j, c in enumerate(window["C"])}
         done = Window(l0, window["captures"], window["C"], window["E"], mags)
         if self.tracking:
-            return done, self._track(done, k)
+            return done, self._track(done, k, guard)
         self.sweep.append(done)
         self.sweep_window += 1
         if self.sweep_window < SEARCH_WINDOWS:
@@ -453,9 +453,9 @@
             self.misses = 0
         return result
 
-    def _track(self, window, k):
+    def _track(self, window, k, guard=0):
         P = peak(window.mag, window.l0)
-        F = sum(window.mag.values()) - window.mag[P]
+        F = sum(mag for lag, mag in window.mag.items() if abs(lag - P) > guard)
         valid = window.mag[P] > 0 and window.mag[P] * 4 >= F * k
         result = self._finish(True, window.l0, P, F, valid,
                               isolation(window.E, window.mag[P]))
diff -ruN a/model/margin_table.py b/model/margin_table.py
--- a/model/margin_table.py
+++ b/model/margin_table.py
@@ -9,6 +9,8 @@
 TERMS = 128
 WINDOW = 16
 SEARCH_FIRST = 4
+CARRIER_TAPS = 65
+CARRIER_CUTOFF = 0.54 / 3.84
 
 
 def magnitude(c):
@@ -17,17 +19,38 @@
     return np.maximum(a, b) + np.floor(np.minimum(a, b) / 2)
 
 
-def summed_correlation(rng, margin_db, captures, delay, sigma):
-    # Received signal plus leakage of the transmitted one, both 12-bit
-    loop = 10 ** (-margin_db / 20)
+def carrier_taps():
+    # The 1.08 MHz carrier of review case A1: a 65-tap Hann-windowed sinc
+    # low-pass at 0.54 MHz of 3.84 Msps, of unit energy
+    n = np.arange(CARRIER_TAPS)
+    t = n - (CARRIER_TAPS - 1) // 2
+    window = 0.5 - 0.5 * np.cos(2 * np.pi * (n + 1) / (CARRIER_TAPS + 1))
+    raw = np.where(t == 0, 2 * CARRIER_CUTOFF,
+                   np.sin(2 * np.pi * CARRIER_CUTOFF * t) / (np.pi * np.where(t == 0, 1, t)))
+    raw = raw * window
+    return raw / np.sqrt(np.sum(raw ** 2))
+
+
+def wanted_signal(rng, count, sigma, carrier):
+    if carrier:
+        s = rng.normal(0, sigma / np.sqrt(2), (2, count + CARRIER_TAPS - 1))
+        return np.convolve(s[0] + 1j * s[1], carrier_taps(), mode="valid")
+    s = rng.normal(0, sigma / np.sqrt(2), (2, count))
+    return s[0] + 1j * s[1]
+
+
+def summed_correlation(rng, margin_db, captures, delay, sigma, carrier=False):
+    # Received signal plus leakage of the transmitted one, both 12-bit; no
+    # leakage at all when the margin is None
+    loop = 0.0 if margin_db is None else 10 ** (-margin_db / 20)
     index = 256 + np.arange(TERMS)[:, None] - np.arange(LAGS)[None, :]
     total = np.zeros(LAGS, complex)
     for _ in range(captures):
-        s = rng.normal(0, sigma / np.sqrt(2), (2, 384 + LAGS))
-        wanted = s[0] + 1j * s[1]
+        wanted = wanted_signal(rng, 384 + LAGS, sigma, carrier)
         x = np.round(wanted.real) + 1j * np.round(wanted.imag)
         r = wanted.copy()
-        r[delay:] += loop * x[:-delay]
+        if loop:
+            r[delay:] += loop * x[:-delay]
         r = np.round(r.real) + 1j * np.round(r.imag)
         x = x[-384:]
         r = r[-TERMS:]
@@ -57,6 +80,29 @@
     return found_search / trials, found_track / trials
 
 
+def tracking_test(window, first, k, guard):
+    peak = int(np.argmax(window))
+    offsets = np.abs(np.arange(WINDOW) - peak)
+    floor = window[offsets > guard].sum()
+    return first + peak, window[peak] > 0 and window[peak] * 4 >= floor * k
+
+
+def carrier_rates(rng, margin_db, averaging, k, guards, trials, delay=40):
+    # Share of tracking windows that are valid at the delay, valid within one
+    # lag of it, and valid with no leakage, for each guard
+    first = delay - WINDOW // 2
+    counts = {guard: [0, 0, 0] for guard in guards}
+    for _ in range(trials):
+        leaky = summed_correlation(rng, margin_db, 2 ** averaging, delay, 300.0, carrier=True)
+        quiet = summed_correlation(rng, None, 2 ** averaging, delay, 300.0, carrier=True)
+        for guard in guards:
+            peak, valid = tracking_test(leaky[first:first + WINDOW], first, k, guard)
+            counts[guard][0] += valid and peak == delay
+            counts[guard][1] += valid and abs(peak - delay) <= 1
+            counts[guard][2] += tracking_test(quiet[first:first + WINDOW], first, k, guard)[1]
+    return {guard: [c / trials for c in counts[guard]] for guard in guards}
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--trials", type=int, default=200)
@@ -65,9 +111,26 @@
     parser.add_argument("--averaging", type=int, nargs="+", default=list(range(8)))
     parser.add_argument("--false", action="store_true",
                         help="count valid estimates with no leakage instead")
+    parser.add_argument("--carrier", type=float, metavar="DB",
+                        help="tracking test on the A1 carrier at this margin, for each guard")
+    parser.add_argument("--guards", type=int, nargs="+", default=[0, 1, 2, 3, 4])
     args = parser.parse_args()
     rng = np.random.default_rng(args.seed)
 
+    # Tracking windows on the band-limited carrier
+    if args.carrier is not None:
+        print(f"# Generated by model/margin_table.py --carrier {args.carrier:g}; share of tracking")
+        print("# windows of the A1 carrier valid at the delay, valid within one lag of it,")
+        print("# and valid with no leakage")
+        print("K  A  guard  at_delay  within_1  no_leakage")
+        for k in args.k:
+            for a in args.averaging:
+                rates = carrier_rates(rng, args.carrier, a, k, args.guards, args.trials)
+                for guard in args.guards:
+                    at, near, quiet = rates[guard]
+                    print(f"{k}  {a}  {guard:5d}  {at:8.3f}  {near:8.3f}  {quiet:10.3f}", flush=True)
+        return
+
     # Rate of valid estimates when nothing leaks
     if args.false:
         print("# Generated by model/margin_table.py --false; share of estimates that pass")
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -678,6 +678,30 @@
 
 
 @test
+def guard_leaves_out_neighbours():
+    rng = np.random.default_rng(27)
+    words = leaky_capture(rng, 55, 0.3)
+    for guard in range(8):
+        band = m.CorrelatorBand()
+        band.tracking = True
+        band.delay = 50
+        window, result = band.add(words, k=1, a_track=0, guard=guard)
+        kept = sum(mag for lag, mag in window.mag.items() if abs(lag - result.P) > guard)
+        expect(result.P == 55 and result.total == kept,
+               "guard %d: F %d, expected %d" % (guard, result.total, kept))
+        if guard == 0:
+            expect(result.total == sum(window.mag.values()) - window.mag[55],
+                   "guard 0 is not the test without a guard")
+
+    # The search leaves no lag out
+    band = m.CorrelatorBand()
+    results = [band.add(words, k=1, a_search=0, guard=3) for _ in range(16)]
+    window, result = results[-1]
+    total = sum(w.mag[lag] for w, _ in results for lag in w.mag if lag >= 4)
+    expect(result.total == total, "the guard changed the search sum")
+
+
+@test
 def four_misses_return_to_search():
     rng = np.random.default_rng(25)
     noise = m.capture(to_samples(complex_stream(rng, 700, 300)),
