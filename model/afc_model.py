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


Estimate = namedtuple("Estimate", "C mag P S Ex valid iso")


def correlate(words, K=1):
    if len(words) != CAPTURE_WORDS:
        raise ValueError("a capture has 512 words")
    x = [unword(w) for w in words[:384]]
    r = [unword(w) for w in words[384:]]

    # Correlate every lag
    r_i = [v[0] for v in r]
    r_q = [v[1] for v in r]
    C = []
    mag = []
    for lag in range(256):
        x_i = [v[0] for v in x[256 - lag:384 - lag]]
        x_q = [v[1] for v in x[256 - lag:384 - lag]]
        c_i = dot(r_i, x_i) + dot(r_q, x_q)
        c_q = dot(r_q, x_i) - dot(r_i, x_q)
        C.append((c_i, c_q))
        big = max(abs(c_i), abs(c_q))
        small = min(abs(c_i), abs(c_q))
        mag.append(big + (small >> 1))

    # Search the peak from lag 4 on
    P = 4
    for lag in range(5, 256):
        if mag[lag] > mag[P]:
            P = lag
    S = sum(mag[4:])
    Ex = sum(x[256 + i - P][0] ** 2 + x[256 + i - P][1] ** 2
             for i in range(128))
    valid = mag[P] > 0 and mag[P] * 64 >= S * K
    iso = max(0, min(1023, L(Ex) - L(mag[P])))
    return Estimate(C, mag, P, S, Ex, valid, iso)


def gain_step(G, iso, margin, gmin, gmax, step):
    """Return the gain code after one valid estimate in automatic mode."""
    target = max(gmin, min(gmax, 128 + iso - margin))
    G += max(-step, min(step, target - G))
    return max(gmin, min(gmax, G))
