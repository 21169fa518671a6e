# Albiorix-AFC reference model

from collections import namedtuple
from operator import mul

LANES = 2
LANE_TAPS = 32
TAPS = LANES * LANE_TAPS
HISTORY_WORDS = 256
CAPTURE_WORDS = 512

SETTINGS = ("delay", "mu", "adapt", "gain", "osc_thresh", "ckpt_log2",
            "det_enable", "stop_on_osc", "mute")


def sat(v, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, v))


def L(v):
    if v <= 0:
        return 0
    p = v.bit_length() - 1
    if p >= 4:
        f = (v >> (p - 4)) & 15
    else:
        f = (v << (4 - p)) & 15
    return 16 * p + f


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def dot(a, b):
    return sum(map(mul, a, b))


def sext(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def cancel(r, y, gain, muted):
    """Return (e, u, x) of the cancel path for one sample."""
    mantissa = 16 + (gain & 15)
    exponent = (gain >> 4) & 15
    e = (sat(r[0] - y[0], 12), sat(r[1] - y[1], 12))
    u = tuple(sat((((c * mantissa) << exponent) + 2048) >> 12, 12) for c in e)
    x = (0, 0) if muted else u
    return e, u, x


def zero_halves():
    return [[[(0, 0)] * LANE_TAPS for _ in range(2)] for _ in range(LANES)]


def copy_halves(halves):
    return [[list(half) for half in lane] for lane in halves]


class BandModel:
    """One band from its initialization, one received sample per step()."""

    def __init__(self, delay=32, mu=10, adapt=True, gain=128,
                 osc_thresh=0x400000, ckpt_log2=8, det_enable=True,
                 stop_on_osc=False, cold=True, halves=None, base=0):
        self.settings = {}
        self._check_and_store(self.settings, dict(
            delay=delay, mu=mu, adapt=adapt, gain=gain,
            osc_thresh=osc_thresh, ckpt_log2=ckpt_log2,
            det_enable=det_enable, stop_on_osc=stop_on_osc, mute=False))
        self.pending_settings = {}
        self.pending_unmute = False

        # Initialize memories and registers
        if cold:
            self.halves = zero_halves()
            self.base = 0
        else:
            if halves is None:
                raise ValueError("a warm start needs the coefficient halves")
            self.halves = copy_halves(halves)
            self.base = base & 1
        self.history = [(0, 0)] * HISTORY_WORDS
        self.carry = [[(0, 0), (0, 0)] for _ in range(LANES)]
        self.estimates = {}
        self.n = 0
        self.P = 0
        self.det_muted = False
        self.pending_checkpoint = False
        self.pending_restore = False

        # Event records
        self.tripped = []
        self.stop_requested = None
        self.checkpoints = []
        self.restores = []
        self.y = self.e = self.u = self.x = (0, 0)

    @staticmethod
    def _check_and_store(target, settings):
        for name, value in settings.items():
            if name not in SETTINGS:
                raise ValueError("unknown setting %r" % name)
            if name == "delay" and not 4 <= value <= 192:
                raise ValueError("delay %d outside 4 to 192" % value)
            if name == "mu" and not 0 <= value <= 15:
                raise ValueError("mu %d outside 0 to 15" % value)
            if name == "gain" and not 0 <= value <= 255:
                raise ValueError("gain %d outside 0 to 255" % value)
            if name == "osc_thresh" and not 0 <= value < (1 << 24):
                raise ValueError("osc_thresh %d outside 24 bits" % value)
            if name == "ckpt_log2" and not 0 <= value <= 15:
                raise ValueError("ckpt_log2 %d outside 0 to 15" % value)
            target[name] = int(value)

    def set(self, **settings):
        """Apply settings from the next sample (and its pass n+2) on."""
        self._check_and_store(self.pending_settings, settings)

    def unmute(self):
        """Clear the detector's mute from the next sample on."""
        self.pending_unmute = True

    def coefficients(self, half=None):
        """Return the 64 taps of one half, the live one by default."""
        if half is None:
            half = self.base
        return [tap for lane in self.halves for tap in lane[half]]

    def last_good(self):
        return self.coefficients(self.base ^ 1)

    def step(self, ri, rq):
        if not (-2048 <= ri <= 2047 and -2048 <= rq <= 2047):
            raise ValueError("received sample outside 12 bits")
        n = self.n

        # Take settings and commands given before this sample
        self.settings.update(self.pending_settings)
        self.pending_settings = {}
        if self.pending_unmute:
            self.det_muted = False
            self.pending_unmute = False

        # Cancel path
        self.y = self.estimates.pop(n, (0, 0))
        muted = self.det_muted or bool(self.settings["mute"])
        self.e, self.u, self.x = cancel((ri, rq), self.y,
                                        self.settings["gain"], muted)
        self.history[n % HISTORY_WORDS] = self.x

        # Detector power average and trip
        p = self.u[0] ** 2 + self.u[1] ** 2
        self.P += (p - self.P) >> 4
        trip = (self.settings["det_enable"] and not self.det_muted
                and self.P > self.settings["osc_thresh"])

        # Pass n+2 starts at this sample with the requests raised before it
        self._run_pass(n + 2, self.e)

        # Requests raised by this sample, taken by pass n+3
        if trip:
            self.det_muted = True
            self.tripped.append(n)
            self.pending_restore = True
            if self.settings["stop_on_osc"] and self.stop_requested is None:
                self.stop_requested = n
        c = self.settings["ckpt_log2"]
        if 0 < c < 4:
            c = 4
        if c and (n + 1) % (1 << c) == 0 and not self.det_muted:
            self.pending_checkpoint = True

        self.n = n + 1
        return self.x

    def _run_pass(self, m, e):
        # Choose the pass kind; a restore drops a checkpoint pending with it
        if self.pending_restore:
            kind = "restore"
            read_half, write_half = self.base ^ 1, self.base
            self.restores.append(m)
        elif self.pending_checkpoint:
            kind = "checkpoint"
            read_half, write_half = self.base, self.base ^ 1
            self.checkpoints.append(m)
        else:
            kind = "normal"
            read_half = write_half = self.base
        self.pending_restore = False
        self.pending_checkpoint = False

        delay = self.settings["delay"]
        mu = self.settings["mu"]
        adapt = self.settings["adapt"]
        sign = tuple(1 if c >= 0 else -1 for c in e)
        acc_i = acc_q = 0
        for lane in range(LANES):
            reads = [self.history[(m - delay - (LANE_TAPS * lane + t))
                                  % HISTORY_WORDS] for t in range(LANE_TAPS)]
            words = self.halves[lane][read_half]
            updated = []
            for t in range(LANE_TAPS):
                w = words[t]
                product = cmul(w, reads[t])
                acc_i += product[0]
                acc_q += product[1]

                # Take h from two taps on, or from the carry registers
                if t < LANE_TAPS - 2:
                    h = reads[t + 2]
                else:
                    h = self.carry[lane][t - (LANE_TAPS - 2)]
                g_i = sign[0] * h[0] + sign[1] * h[1]
                g_q = sign[1] * h[0] - sign[0] * h[1]
                rnd = (1 << (mu - 1)) if mu > 0 else 0
                d = ((g_i + rnd) >> mu, (g_q + rnd) >> mu) if adapt else (0, 0)
                updated.append((sat(w[0] + d[0], 16), sat(w[1] + d[1], 16)))
            self.halves[lane][write_half] = updated
            self.carry[lane] = [reads[LANE_TAPS - 1], self.carry[lane][0]]

        if kind == "checkpoint":
            self.base ^= 1
        self.estimates[m] = (sat((acc_i + (1 << 13)) >> 14, 14),
                             sat((acc_q + (1 << 13)) >> 14, 14))


class LeakageChannel:
    """Leakage from the transmitted to the received stream of one band."""

    def __init__(self, delay, taps):
        if delay < 1:
            raise ValueError("channel delay must be at least 1 sample")
        if not 1 <= len(taps) <= 4:
            raise ValueError("the channel has 1 to 4 taps")
        for tap in taps:
            if not all(-32768 <= c <= 32767 for c in tap):
                raise ValueError("channel taps are 16-bit")
        self.delay = delay
        self.taps = [tuple(tap) for tap in taps]
        self.x = []

    def receive(self, s):
        """Return rx[n] for desired sample s[n], n being the next sample."""
        n = len(self.x)
        acc_i = acc_q = 0
        for j, tap in enumerate(self.taps):
            k = n - self.delay - j
            if k >= 0:
                product = cmul(tap, self.x[k])
                acc_i += product[0]
                acc_q += product[1]
        return (sat(s[0] + ((acc_i + (1 << 13)) >> 14), 12),
                sat(s[1] + ((acc_q + (1 << 13)) >> 14), 12))

    def transmit(self, x):
        self.x.append(tuple(x))


def run_loop(band, channel, signal):
    """Close the loop over a desired signal; return the r and x streams."""
    received = []
    transmitted = []
    for s in signal:
        r = channel.receive(s)
        x = band.step(*r)
        channel.transmit(x)
        received.append(r)
        transmitted.append(x)
    return received, transmitted


def word(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unword(w):
    return (sext(w >> 16, 16), sext(w, 16))


def capture(x, r, n0):
    """Return the 512 capture words that a capture starting at n0 writes."""
    if n0 < 0 or n0 + 384 > min(len(x), len(r)):
        raise ValueError("capture from %d runs past the streams" % n0)
    words = [word(*x[n0 + c]) for c in range(384)]
    words += [word(*r[n0 + c]) for c in range(256, 384)]
    return words


WINDOW = 16
SEARCH_WINDOWS = 16
FIRST_LAG = 4
LAST_LAG = 255
TRACK_LAST_START = 240
MISS_LIMIT = 4

Window = namedtuple("Window", "l0 captures C E mag")
Result = namedtuple("Result", "tracking l0 P total valid iso confirmed")


def low12(v):
    return sext(v, 12)


def capture_samples(words):
    """Return the x and r samples of a capture, low 12 bits of each half."""
    if len(words) != CAPTURE_WORDS:
        raise ValueError("a capture has 512 words")
    samples = [(low12(w >> 16), low12(w)) for w in words]
    return samples[:384], samples[384:]


def window_sums(words, l0):
    """Return C for lags l0 to min(l0+15, 255) and E at lag l0+8, one capture."""
    x, r = capture_samples(words)
    r_i = [v[0] for v in r]
    r_q = [v[1] for v in r]
    C = []
    for lag in range(l0, min(l0 + WINDOW, LAST_LAG + 1)):
        x_i = [v[0] for v in x[256 - lag:384 - lag]]
        x_q = [v[1] for v in x[256 - lag:384 - lag]]
        C.append((dot(r_i, x_i) + dot(r_q, x_q),
                  dot(r_q, x_i) - dot(r_i, x_q)))
    centre = l0 + WINDOW // 2
    E = sum(v[0] ** 2 + v[1] ** 2 for v in x[256 - centre:384 - centre])
    return C, E


def magnitude(c):
    big = max(abs(c[0]), abs(c[1]))
    small = min(abs(c[0]), abs(c[1]))
    return big + (small >> 1)


def lowest_lag(setting):
    return max(FIRST_LAG, min(TRACK_LAST_START, setting))


def peak(mags, first):
    """Return the lag of the largest magnitude, the smallest lag on a tie."""
    best = max(mags.values())
    return min(lag for lag in mags if lag >= first and mags[lag] == best)


def isolation(energy, mag):
    return max(0, min(1023, L(energy) - L(mag)))


class CorrelatorBand:
    """Search and tracking of one band, fed the captures of its windows."""

    def __init__(self):
        self.tracking = False
        self.sweep_window = 0
        self.delay = 0
        self.iso = 0
        self.seen = False
        self.misses = 0
        self.last_valid = False
        self.chain = False
        self.window = None
        self.sweep = []
        self.sweep_lowest = FIRST_LAG
        self.sweep_captures = 1

    def next_l0(self, lowest):
        """First lag of the next window, with the lowest-lag setting given."""
        if self.tracking:
            return max(lowest_lag(lowest), min(TRACK_LAST_START,
                                               self.delay - WINDOW // 2))
        return FIRST_LAG + WINDOW * self.sweep_window

    def status(self, lowest=FIRST_LAG):
        """Return CORR_STATUS with the band's window in progress, if any."""
        l0 = self.window["l0"] if self.window else self.next_l0(lowest)
        added = self.window["added"] if self.window else 0
        return (int(self.tracking) | int(self.last_valid) << 1 | l0 << 8
                | added << 16 | self.misses << 24)

    def abandon(self):
        """Drop the window in progress; a search starts its sweep again."""
        self.window = None
        self.chain = False
        if not self.tracking:
            self.sweep_window = 0
            self.sweep = []

    def _open(self, a_search, a_track, lowest):
        # Take A_s and F_l at a sweep's start, A_t and F_l at a tracking window's
        if self.tracking:
            self.window_lowest = lowest_lag(lowest)
            captures = 1 << a_track
        else:
            if self.sweep_window == 0:
                self.sweep = []
                self.sweep_lowest = lowest_lag(lowest)
                self.sweep_captures = 1 << a_search
            self.window_lowest = self.sweep_lowest
            captures = self.sweep_captures
        self.window = dict(l0=self.next_l0(lowest), captures=captures,
                           added=0, C=None, E=0)

    def add(self, words, k=1, a_search=2, a_track=2, lowest=FIRST_LAG, guard=0):
        """Add one capture; return (Window, Result or None) at a window's end."""
        if self.window is None:
            self._open(a_search, a_track, lowest)
        window = self.window
        C, E = window_sums(words, window["l0"])
        if window["C"] is None:
            window["C"] = C
        else:
            window["C"] = [(a[0] + b[0], a[1] + b[1])
                           for a, b in zip(window["C"], C)]
        window["E"] += E
        window["added"] += 1
        if window["added"] < window["captures"]:
            return None

        # Close the window; K and the guard are read now
        self.window = None
        l0 = window["l0"]
        mags = {l0 + j: magnitude(c) for j, c in enumerate(window["C"])}
        done = Window(l0, window["captures"], window["C"], window["E"], mags)
        if self.tracking:
            return done, self._track(done, k, guard)
        self.sweep.append(done)
        self.sweep_window += 1
        if self.sweep_window < SEARCH_WINDOWS:
            return done, None
        return done, self._search(k)

    def _search(self, k):
        first = self.sweep_lowest
        mags = {lag: mag for w in self.sweep for lag, mag in w.mag.items()
                if lag >= first}
        P = peak(mags, first)
        S = sum(mags.values())
        E_P = next(w.E for w in self.sweep if P in w.mag)
        valid = mags[P] > 0 and mags[P] * 64 >= S * k
        result = self._finish(False, self.sweep[0].l0, P, S, valid,
                              isolation(E_P, mags[P]))
        self.sweep_window = 0
        self.sweep = []
        if valid:
            self.tracking = True
            self.misses = 0
        return result

    def _track(self, window, k, guard=0):
        P = peak(window.mag, window.l0)
        F = sum(mag for lag, mag in window.mag.items() if abs(lag - P) > guard)
        valid = window.mag[P] > 0 and window.mag[P] * 4 >= F * k

        # With the guard on, accept only a peak within one lag of the estimate
        if guard:
            valid = valid and abs(P - self.delay) <= 1
        result = self._finish(True, window.l0, P, F, valid,
                              isolation(window.E, window.mag[P]))
        if valid:
            self.misses = 0
        else:
            self.misses += 1
            if self.misses == MISS_LIMIT:
                self.tracking = False
                self.misses = 0
                self.sweep_window = 0
        return result

    def _finish(self, tracking, l0, P, total, valid, iso):
        # Confirm when the previous result was valid at the same delay
        confirmed = valid and self.chain and P == self.delay
        if valid:
            self.delay = P
            self.iso = iso
            self.seen = True
        self.last_valid = valid
        self.chain = valid
        return Result(tracking, l0, P, total, valid, iso, confirmed)


def gain_restart(manual, gmin, gmax):
    """Return the gain code after a core reset, in either mode."""
    return max(gmin, min(gmax, manual))


def gain_step(G, iso, margin, gmin, gmax, step):
    """Return the gain code after one valid estimate in automatic mode."""
    target = max(gmin, min(gmax, 128 + iso - margin))
    G += max(-step, min(step, target - G))
    return max(gmin, min(gmax, G))
