#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cdr_model.py            bit-accurate lane and register-map model
# ----------------------------------------------------------------------

import argparse
import os
import sys
import zlib

REPO      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COEF_PATH = os.path.join(REPO, "tests", "cases", "recip_coef.hex")

# ======================================================================
# Widths, phases and reset values
# ======================================================================

POSITIONS       = 24
PORT_POSITIONS  = 48
WINDOW_EDGES    = 8
SNAPSHOT_PHASE  = 4
SEGMENTS        = 16
GAIN_ENTRIES    = 128
MONITOR_ENTRIES = 256

STEP_MAX     = 8191
PHASE_BITS   = 20
FREQ_BITS    = 20
TRIM_BITS    = 16
VAR_MASK     = (1 << 23) - 1

RESET_VAR_SHIFT = 3
RESET_SCHED_END = 0x7F
RESET_VINIT     = 0x008000
RESET_VFLOOR    = 0x000100

CHANNELS = ("p", "b", "t")

# ======================================================================
# Partition and top register addresses
# ======================================================================

REG_CTRL     = 0x00
REG_STATUS   = 0x01
REG_PHASE    = 0x02
REG_FREQ     = 0x03
REG_BASE     = 0x04
REG_TAP      = 0x05
REG_VAR      = 0x06
REG_VINIT    = 0x09
REG_VFLOOR   = 0x0C
REG_MON_CTRL = 0x0F
REG_WINDOW   = 0x10
REG_COEF0    = 0x20
REG_COEF1    = 0x30
REG_COEF2    = 0x40

TOP_MCAP_CTRL   = 0x080
TOP_MCAP_STATUS = 0x081
TOP_GAIN_BASE   = 0x100
TOP_MON_BASE    = 0x200

# ======================================================================
# Vector file layout
# ======================================================================

VEC_HEADER   = 0x0000
VEC_GAIN     = 0x0001
VEC_EXPECT   = 0x0100
VEC_SLICER   = 0x0400
VEC_DEPTH    = 0x2000


# ----------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def read_memh(path):
    """Read a $readmemh file into {address: value}, honouring @ and //."""
    words = {}
    address = 0
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].split("#")[0]
            for token in line.split():
                if token.startswith("@"):
                    address = int(token[1:], 16)
                    continue
                words[address] = int(token.replace("_", ""), 16)
                address += 1
    return words


# ======================================================================
# Reciprocal coefficients
# ======================================================================

class Coefficients:
    def __init__(self, c0, c1, c2):
        self.c0 = list(c0)
        self.c1 = list(c1)
        self.c2 = list(c2)

    def copy(self):
        return Coefficients(self.c0, self.c1, self.c2)

    def check(self):
        for s in range(SEGMENTS):
            if not (0 <= self.c0[s] <= 0xFFFF and -2048 <= self.c1[s] <= 2047
                    and 0 <= self.c2[s] <= 0xFF):
                raise ValueError("coefficient of segment %d out of range" % s)


def load_coefficients(path=None):
    path = path or os.environ.get("CDR_COEF") or COEF_PATH
    if not os.path.exists(path):
        raise SystemExit("cdr_model: coefficient file %s not found" % path)

    rows = []
    with open(path) as handle:
        for line in handle:
            tokens = line.split("//")[0].split("#")[0].split()
            tokens = [token for token in tokens if not token.startswith("@")]
            if tokens:
                rows.append([int(token.replace("_", ""), 16) for token in tokens])

    # One row per segment, either three fields or one packed {c2, c1, c0}
    if len(rows) != SEGMENTS:
        raise SystemExit("cdr_model: %s holds %d rows, expected %d" % (path, len(rows), SEGMENTS))
    c0, c1, c2 = [], [], []
    for row in rows:
        if len(row) == 3:
            fields = row
        elif len(row) == 1:
            fields = [row[0] & 0xFFFF, (row[0] >> 16) & 0xFFF, (row[0] >> 28) & 0xFF]
        else:
            raise SystemExit("cdr_model: cannot parse %s" % path)
        c0.append(fields[0] & 0xFFFF)
        c1.append(to_signed(fields[1], 12))
        c2.append(fields[2] & 0xFF)
    coefficients = Coefficients(c0, c1, c2)
    coefficients.check()
    return coefficients


def coefficient_crc(path=None):
    path = path or os.environ.get("CDR_COEF") or COEF_PATH
    with open(path, "rb") as handle:
        return zlib.crc32(handle.read())


# ======================================================================
# Data path arithmetic
# ======================================================================

def unpack_word(dec, err):
    symbols = []
    for k in range(PORT_POSITIONS):
        code = (dec >> (2 * k)) & 3
        symbols.append((2 * code - 3, to_signed(err >> (6 * k), 6)))
    return symbols


def pack_word(symbols):
    dec = 0
    err = 0
    for k, (level, error) in enumerate(symbols):
        dec |= ((level + 3) // 2) << (2 * k)
        err |= (error & 63) << (6 * k)
    return dec, err


def word_sums(symbols, previous, positions=POSITIONS):
    level_prev, error_prev = previous
    ted = 0
    tap = 0
    base = 0
    for k in range(positions):
        level, error = symbols[k]
        product = error * level_prev
        ted += product - error_prev * level
        tap += product
        base += error
        level_prev, error_prev = level, error
    return ted, tap, base


def reciprocal(x, coefficients):
    p = x.bit_length() - 1
    fraction = (x << (22 - p)) & ((1 << 22) - 1)
    segment = fraction >> 18
    t = (fraction >> 6) & 0xFFF
    tsq = (t * t) >> 12
    y = (coefficients.c0[segment]
         + ((coefficients.c1[segment] * t) >> 12)
         + ((coefficients.c2[segment] * tsq) >> 12))
    return max(0, min(0xFFFF, y)), p


def variance_square(z):
    return (z * z) >> 10


def variance_update(v, q, shift):
    return v + ((q - v) >> shift)


def normalized_gain(gain, y):
    return (gain * y) >> 16


def update_step(k, z, p):
    return saturate((k * z) >> (p + 2), 14)


def gain_fields(word):
    return [(word >> (16 * i)) & 0xFFFF for i in range(4)]


# ======================================================================
# Lane
# ======================================================================

class WindowResult:
    pass


class Lane:
    def __init__(self, gain_table=None, coefficients=None, positions=POSITIONS):
        self.gain_table = gain_table if gain_table is not None else [0] * GAIN_ENTRIES
        self.reset_coefficients = coefficients or load_coefficients()
        self.positions = positions
        self.reset()

    def reset(self):
        # registers as read back
        self.hold = 0
        self.var_shift = RESET_VAR_SHIFT
        self.sched_end = RESET_SCHED_END
        self.vinit = [RESET_VINIT] * 3
        self.vfloor = [RESET_VFLOOR] * 3
        self.mon_src = 0
        self.mon_decim = 0
        self.shadow = self.reset_coefficients.copy()
        self.commit_pending = False

        # values as seen by the data path
        self.used = {"hold": 0, "var_shift": RESET_VAR_SHIFT, "sched_end": RESET_SCHED_END,
                     "vinit": [RESET_VINIT] * 3, "vfloor": [RESET_VFLOOR] * 3,
                     "mon_src": 0, "mon_decim": 0}
        self.shadow_seen = self.reset_coefficients.copy()
        self.active = self.reset_coefficients.copy()
        self.pending = []
        self.sequence = 0

        # states
        self.phase = 0
        self.freq = 0
        self.base = 0
        self.tap = 0
        self.variance = [RESET_VINIT] * 3
        self.q_last = None
        self.step = None
        self.window = 0
        self.previous = (-3, 0)
        self.port_word = (0, 0)
        self.afe = (0, 0, 0)

    # ------------------------------------------------------------------
    # Register access
    # ------------------------------------------------------------------

    def _defer(self, effective, name, value):
        self.sequence += 1
        self.pending.append((effective, self.sequence, name, value))

    def write(self, address, data, phase=0):
        """Write accepted at window phase `phase` of the next window to run."""
        n = self.window
        at_snapshot = n if phase < SNAPSHOT_PHASE else n + 1
        data &= 0xFFFFFFFF

        if address == REG_CTRL:
            self.hold = data & 1
            self.var_shift = (data >> 4) & 7
            self.sched_end = (data >> 8) & 0x7F
            self._defer(at_snapshot, "hold", self.hold)
            self._defer(at_snapshot, "var_shift", self.var_shift)
            self._defer(n + 1, "sched_end", self.sched_end)
            if data & 2:
                self._defer(n if phase == 0 else n + 1, "reacq", 1)
            if data & 4:
                self.commit_pending = True
                self._defer(at_snapshot, "commit", 1)
        elif REG_VINIT <= address < REG_VINIT + 3:
            self.vinit[address - REG_VINIT] = data & VAR_MASK
            self._defer(at_snapshot, "vinit", list(self.vinit))
        elif REG_VFLOOR <= address < REG_VFLOOR + 3:
            self.vfloor[address - REG_VFLOOR] = data & VAR_MASK
            self._defer(at_snapshot, "vfloor", list(self.vfloor))
        elif address == REG_MON_CTRL:
            self.mon_src = data & 3
            self.mon_decim = (data >> 4) & 15
            self._defer(at_snapshot, "mon_src", self.mon_src)
            self._defer(at_snapshot, "mon_decim", self.mon_decim)
        elif REG_COEF0 <= address < REG_COEF0 + SEGMENTS:
            self.shadow.c0[address - REG_COEF0] = data & 0xFFFF
            self._defer(at_snapshot, "c0", (address - REG_COEF0, data & 0xFFFF))
        elif REG_COEF1 <= address < REG_COEF1 + SEGMENTS:
            self.shadow.c1[address - REG_COEF1] = to_signed(data, 12)
            self._defer(at_snapshot, "c1", (address - REG_COEF1, to_signed(data, 12)))
        elif REG_COEF2 <= address < REG_COEF2 + SEGMENTS:
            self.shadow.c2[address - REG_COEF2] = data & 0xFF
            self._defer(at_snapshot, "c2", (address - REG_COEF2, data & 0xFF))

    def read(self, address):
        if address == REG_CTRL:
            return (self.hold | int(self.commit_pending) << 2 | self.var_shift << 4
                    | self.sched_end << 8)
        if address == REG_STATUS:
            return (self.step or 0) | int(self.commit_pending) << 8
        if address == REG_PHASE:
            return self.phase
        if address == REG_FREQ:
            return self.freq & 0xFFFFFFFF
        if address == REG_BASE:
            return self.base & 0xFFFFFFFF
        if address == REG_TAP:
            return self.tap & 0xFFFFFFFF
        if REG_VAR <= address < REG_VAR + 3:
            return self.variance[address - REG_VAR]
        if REG_VINIT <= address < REG_VINIT + 3:
            return self.vinit[address - REG_VINIT]
        if REG_VFLOOR <= address < REG_VFLOOR + 3:
            return self.vfloor[address - REG_VFLOOR]
        if address == REG_MON_CTRL:
            return self.mon_src | self.mon_decim << 4
        if address == REG_WINDOW:
            return self.window & 0x3FFF
        if REG_COEF0 <= address < REG_COEF0 + SEGMENTS:
            return self.shadow.c0[address - REG_COEF0]
        if REG_COEF1 <= address < REG_COEF1 + SEGMENTS:
            return self.shadow.c1[address - REG_COEF1] & 0xFFFFFFFF
        if REG_COEF2 <= address < REG_COEF2 + SEGMENTS:
            return self.shadow.c2[address - REG_COEF2]
        return 0

    # ------------------------------------------------------------------
    # Gain snapshot
    # ------------------------------------------------------------------

    def _apply_pending(self):
        due = sorted(item for item in self.pending if item[0] <= self.window)
        self.pending = [item for item in self.pending if item[0] > self.window]
        reacquire = False
        commit = False
        for _, _, name, value in due:
            if name == "reacq":
                reacquire = True
            elif name == "commit":
                commit = True
            elif name in ("c0", "c1", "c2"):
                getattr(self.shadow_seen, name)[value[0]] = value[1]
            else:
                self.used[name] = value

        # The copy sees every shadow write that reached this snapshot edge.
        if commit:
            self.active = self.shadow_seen.copy()
            if not any(item[2] == "commit" for item in self.pending):
                self.commit_pending = False
        return reacquire

    # ------------------------------------------------------------------
    # One window
    # ------------------------------------------------------------------

    def run_window(self, words):
        """Run one window of 8 slicer words, each (dec, err, vld)."""
        assert len(words) == WINDOW_EDGES
        w = self.window
        r = WindowResult()
        r.window = w

        # snapshot of window w
        reacquire = self._apply_pending()
        if reacquire:
            self.step = 0
            self.variance = list(self.used["vinit"])
        elif self.step is None:
            self.step = 0
        else:
            self.step = min(self.step + 1, self.used["sched_end"])
        r.step = self.step
        r.reacquire = reacquire
        r.gain_word = self.gain_table[self.step]
        r.gains = gain_fields(r.gain_word)
        r.hold = self.used["hold"]
        r.var_shift = self.used["var_shift"]
        r.variance_used = list(self.variance)
        r.x = [max(v, floor, 1) for v, floor in zip(self.variance, self.used["vfloor"])]
        r.recip = [reciprocal(x, self.active) for x in r.x]
        channel_of_gain = (0, 0, 1, 2)
        r.k = [normalized_gain(g, r.recip[c][0]) for g, c in zip(r.gains, channel_of_gain)]

        # detectors and window sums
        r.words = []
        zp = zb = zt = 0
        for edge, (dec, err, vld) in enumerate(words):
            if vld:
                symbols = unpack_word(dec, err)
                sums = word_sums(symbols, self.previous, self.positions)
                self.previous = symbols[PORT_POSITIONS - 1]
                self.port_word = (dec, err)
                zp += sums[0]
                zt += sums[1]
                zb += sums[2]
                r.words.append(sums)
            else:
                r.words.append(None)
            if edge == 0:
                r.sample_word = self.port_word
        r.z = (zp, zb, zt)
        r.q = [variance_square(z) for z in r.z]

        # variance after the snapshot, from the previous window's q
        if self.q_last is not None:
            self.variance = [variance_update(v, q, r.var_shift)
                             for v, q in zip(self.variance, self.q_last)]
        self.q_last = r.q
        r.variance_next = list(self.variance)

        # state update
        zs = (zp, zp, zb, zt)
        ps = (r.recip[0][1], r.recip[0][1], r.recip[1][1], r.recip[2][1])
        r.steps = [update_step(k, z, p) for k, z, p in zip(r.k, zs, ps)]
        dp, df, db, dh = r.steps
        if not r.hold:
            phase = (self.phase + dp + (self.freq >> 4)) % (1 << PHASE_BITS)
            self.freq = saturate(self.freq + df, FREQ_BITS)
            self.base = saturate(self.base - db, TRIM_BITS)
            self.tap = saturate(self.tap - dh, TRIM_BITS)
            self.phase = phase
        r.states = (self.phase, self.freq, self.base, self.tap)
        self.afe = ((self.phase >> 12) & 0xFF, (self.base >> 8) & 0xFF, (self.tap >> 8) & 0xFF)
        r.afe = self.afe

        # monitor word
        r.monitor = None
        src = self.used["mon_src"]
        if src and w % (1 << self.used["mon_decim"]) == 0:
            r.monitor = self.monitor_word(src, r)
        r.monitor_sums = self.monitor_word(2, r)
        r.monitor_states = self.monitor_word(3, r)

        self.window += 1
        return r

    def monitor_word(self, src, r):
        if src == 1:
            dec, err = r.sample_word
            return (dec & 0xFFFF) | (err & ((1 << 48) - 1)) << 16
        if src == 2:
            zp, zb, zt = r.z
            return ((zp & 0x3FFFF) | (zb & 0x7FFF) << 18 | (zt & 0x1FFFF) << 33
                    | (r.window & 0x3FFF) << 50)
        if src == 3:
            phase, freq, base, tap = r.states
            return (phase | (freq & 0xFFFFF) << 20 | ((base >> 4) & 0xFFF) << 40
                    | ((tap >> 4) & 0xFFF) << 52)
        return None


# ======================================================================
# Quad register map
# ======================================================================

class Quad:
    def __init__(self, coefficients=None):
        coefficients = coefficients or load_coefficients()
        self.gain_sram = [[0] * GAIN_ENTRIES for _ in range(4)]
        self.monitor_sram = [[0] * MONITOR_ENTRIES for _ in range(4)]
        self.lanes = [Lane(self.gain_sram[i], coefficients) for i in range(4)]
        self.write_hold = [0] * 4
        self.read_hold = [0] * 4
        self.arm = [0] * 4
        self.wrap = [0] * 4
        self.entry = [0] * 4
        self.full = [0] * 4

    def reset_lane(self, lane):
        """Lane reset. SRAM contents are kept."""
        self.lanes[lane].reset()
        self.write_hold[lane] = 0
        self.read_hold[lane] = 0
        self.arm[lane] = 0
        self.wrap[lane] = 0
        self.entry[lane] = 0
        self.full[lane] = 0

    @staticmethod
    def decode(address):
        lane = (address >> 10) & 3
        local = address & 0x3FF
        if local < TOP_MCAP_CTRL:
            return lane, "cfg", local
        if local < TOP_GAIN_BASE:
            return lane, "top", local
        if local < TOP_MON_BASE:
            return lane, "gain", local - TOP_GAIN_BASE
        return lane, "mon", local - TOP_MON_BASE

    def _sram(self, target, lane):
        return self.gain_sram[lane] if target == "gain" else self.monitor_sram[lane]

    def write(self, address, data, phase=0):
        lane, target, offset = self.decode(address & 0xFFF)
        data &= 0xFFFFFFFF
        if target == "cfg":
            self.lanes[lane].write(offset, data, phase)
        elif target == "top":
            if offset == TOP_MCAP_CTRL:
                arm = data & 1
                if arm and not self.arm[lane]:
                    self.entry[lane] = 0
                    self.full[lane] = 0
                self.arm[lane] = arm
                self.wrap[lane] = (data >> 1) & 1
        elif offset & 1:
            self._sram(target, lane)[offset >> 1] = data << 32 | self.write_hold[lane]
        else:
            self.write_hold[lane] = data

    def read(self, address, phase=0):
        lane, target, offset = self.decode(address & 0xFFF)
        if target == "cfg":
            return self.lanes[lane].read(offset)
        if target == "top":
            if offset == TOP_MCAP_CTRL:
                return self.arm[lane] | self.wrap[lane] << 1
            if offset == TOP_MCAP_STATUS:
                return self.entry[lane] | self.full[lane] << 8
            return 0
        if offset & 1:
            return self.read_hold[lane]
        word = self._sram(target, lane)[offset >> 1]
        self.read_hold[lane] = word >> 32
        return word & 0xFFFFFFFF

    def capture(self, lane, word):
        if not self.arm[lane] or (self.full[lane] and not self.wrap[lane]):
            return False
        self.monitor_sram[lane][self.entry[lane]] = word
        self.entry[lane] = (self.entry[lane] + 1) % MONITOR_ENTRIES
        if self.entry[lane] == 0:
            self.full[lane] = 1
        return True

    def run_window(self, lane, words):
        result = self.lanes[lane].run_window(words)
        if result.monitor is not None:
            self.capture(lane, result.monitor)
        return result


# ======================================================================
# Self-test
# ======================================================================

class SelfTest:
    def __init__(self):
        self.failures = 0
        self.count = 0

    def expect(self, name, got, want):
        self.count += 1
        if got != want:
            self.failures += 1
            print("FAIL %-40s got %r, expected %r" % (name, got, want))


def idle_window():
    return [(0, 0, 0)] * WINDOW_EDGES


def one_word_window(symbols):
    dec, err = pack_word(symbols)
    return [(dec, err, 1)] + [(0, 0, 0)] * (WINDOW_EDGES - 1)


def selftest(coefficients):
    check = SelfTest()

    # one word, hand-computed sums
    symbols = [(-3, 0)] * PORT_POSITIONS
    symbols[0] = (3, 5)
    symbols[1] = (-1, -2)
    symbols[23] = (1, 31)
    symbols[30] = (3, 17)
    symbols[47] = (-1, 9)
    # t(0)  = 5*(-3) - 0*3          = -15,  a(0)  = -15
    # t(1)  = -2*3 - 5*(-1)         = -1,   a(1)  = -6
    # t(2)  = 0 - (-2)*(-3)         = -6,   a(2)  = 0
    # t(23) = 31*(-3) - 0           = -93,  a(23) = -93
    # positions 30 and 47 lie outside the sums
    sums = word_sums(symbols, (-3, 0))
    check.expect("word T A B", sums, (-15 - 1 - 6 - 93, -15 - 6 - 93, 5 - 2 + 31))
    check.expect("pack and unpack", unpack_word(*pack_word(symbols)), symbols)

    # previous symbol carried from position 47, not from position 23
    follow = [(-3, 0)] * PORT_POSITIONS
    follow[0] = (1, -4)
    # t(0) = -4*(-1) - 9*1 = -5, t(1) = 0 - (-4)*(-3) = -12, a(0) = 4
    check.expect("carry T", word_sums(follow, (-1, 9))[0], -5 - 12)
    lane = Lane(coefficients=coefficients)
    carried = lane.run_window([pack_word(symbols) + (1,), (0, 0, 0), pack_word(follow) + (1,)]
                              + [(0, 0, 0)] * (WINDOW_EDGES - 3))
    check.expect("carry through an invalid word", carried.words[2], (-5 - 12, 4, -4))
    check.expect("carry window sums", carried.z, (-115 - 17, 34 - 4, -114 + 4))

    # extreme word, every error -32 and every decision +3
    extreme = [(3, -32)] * PORT_POSITIONS
    check.expect("extreme B", word_sums(extreme, (3, -32))[2], -768)
    check.expect("extreme A", word_sums(extreme, (3, -32))[1], -2304)
    check.expect("extreme T", word_sums(extreme, (3, -32))[0], 0)

    # reciprocal
    y, p = reciprocal(1, coefficients)
    check.expect("recip p at X=1", p, 0)
    check.expect("recip y at X=1", y, coefficients.c0[0])
    y, p = reciprocal(1 << 22, coefficients)
    check.expect("recip p at X=2^22", p, 22)
    check.expect("recip y at X=2^22", y, coefficients.c0[0])
    y, p = reciprocal((1 << 22) - 1, coefficients)
    check.expect("recip p at X=2^22-1", p, 21)
    t = 0xFFF
    want = (coefficients.c0[15] + ((coefficients.c1[15] * t) >> 12)
            + ((coefficients.c2[15] * ((t * t) >> 12)) >> 12))
    check.expect("recip y at X=2^22-1", y, want)
    y, p = reciprocal(0x24000, coefficients)
    check.expect("recip p at segment 2 start", p, 17)
    check.expect("recip y at segment 2 start", y, coefficients.c0[2])
    y, p = reciprocal(0x23FFF, coefficients)
    check.expect("recip p at segment 1 end", p, 17)
    t = 0xFFF
    want = (coefficients.c0[1] + ((coefficients.c1[1] * t) >> 12)
            + ((coefficients.c2[1] * ((t * t) >> 12)) >> 12))
    check.expect("recip y at segment 1 end", y, want)
    for x in (1, 2, 3, 255, 256, 35000, (1 << 23) - 1):
        y, p = reciprocal(x, coefficients)
        check.expect("recip within 2 LSB at X=%d" % x, abs(y - 2 ** (15 + p) / x) <= 2, True)

    # variance arithmetic rounds toward minus infinity
    check.expect("q of 73728", variance_square(73728), 5308416)
    check.expect("q of -1023", variance_square(-1023), 1022)
    check.expect("V decay 7 by 8", variance_update(7, 0, 3), 6)
    check.expect("V rise", variance_update(0, 100, 3), 12)
    check.expect("V alpha 0", variance_update(5, 99, 0), 99)

    # step saturation, both ends
    check.expect("dp positive sat", update_step(65535, 73728, 0), STEP_MAX)
    check.expect("dp negative sat", update_step(65535, -73728, 0), -STEP_MAX - 1)
    check.expect("dp floor", update_step(1, -1, 0), -1)
    check.expect("dp exact", update_step(1000, 400, 6), (400000 >> 8))

    # first window after reset: VINIT, step 0, X = 2^15 gives y = c0[0]
    # t(0) = -32*(-3) - 0*3 = 96 against the reset symbol, every later t(k) is 0
    lane = Lane(coefficients=coefficients)
    lane.gain_table[0] = 0xFFFF_FFFF_FFFF_FFFF
    first = lane.run_window(one_word_window(extreme))
    k = (0xFFFF * coefficients.c0[0]) >> 16
    check.expect("first window variance", first.variance_used, [RESET_VINIT] * 3)
    check.expect("first window step", first.step, 0)
    check.expect("first window sums", first.z, (96, -768, 96 - 23 * 96))
    check.expect("first window y p", first.recip[0], (coefficients.c0[0], 15))
    check.expect("first window k", first.k, [k] * 4)
    check.expect("first window dp", first.steps[0], (k * 96) >> 17)
    check.expect("first window db", first.steps[2], (k * -768) >> 17)
    check.expect("first window phase", lane.phase, (k * 96) >> 17)
    second = lane.run_window(idle_window())
    check.expect("second window variance", second.variance_used, [RESET_VINIT] * 3)
    third = lane.run_window(idle_window())
    check.expect("third window variance p", third.variance_used[0],
                 RESET_VINIT + ((first.q[0] - RESET_VINIT) >> 3))
    check.expect("third window variance b", third.variance_used[1],
                 RESET_VINIT + ((768 * 768 // 1024 - RESET_VINIT) >> 3))

    # state saturation, both ends, with the reciprocal input at its floor
    period = [(-3, 31), (-3, -31), (3, -31), (3, 31)]
    ted_word = pack_word([period[k % 4] for k in range(PORT_POSITIONS)]) + (1,)
    ted_negated = pack_word([(d, -e) for d, e in (period[k % 4] for k in range(PORT_POSITIONS))]) + (1,)
    high_word = pack_word([(3, 31)] * PORT_POSITIONS) + (1,)
    low_word = pack_word([(3, -32)] * PORT_POSITIONS) + (1,)
    cases = [
        ("freq high", ted_word, "freq", (1 << 19) - 9, (1 << 19) - 1),
        ("freq low", ted_negated, "freq", -(1 << 19) + 9, -(1 << 19)),
        ("base low", high_word, "base", -(1 << 15) + 9, -(1 << 15)),
        ("base high", low_word, "base", (1 << 15) - 9, (1 << 15) - 1),
        ("tap low", high_word, "tap", -(1 << 15) + 9, -(1 << 15)),
        ("tap high", low_word, "tap", (1 << 15) - 9, (1 << 15) - 1),
    ]
    for name, word, state, start, limit in cases:
        lane = Lane(coefficients=coefficients)
        lane.gain_table[0] = 0xFFFF_FFFF_FFFF_FFFF
        lane.variance = [1, 1, 1]
        setattr(lane, state, start)
        result = lane.run_window([word] * WINDOW_EDGES)
        check.expect(name + " step saturated", max(abs(s) for s in result.steps) >= STEP_MAX, True)
        check.expect(name, getattr(lane, state), limit)

    # phase wraps modulo 2^20
    lane = Lane(coefficients=coefficients)
    lane.phase = (1 << 20) - 16
    lane.freq = 1 << 10
    lane.run_window(idle_window())
    check.expect("phase wrap", lane.phase, 48)
    check.expect("afe_pi after wrap", lane.afe[0], 0)

    # hold keeps the states and lets the schedule run
    lane = Lane(coefficients=coefficients)
    lane.freq = 1 << 10
    lane.write(REG_CTRL, 1 | 3 << 4 | 0x7F << 8, phase=3)
    result = lane.run_window(idle_window())
    check.expect("hold phase", lane.phase, 0)
    lane.write(REG_CTRL, 3 << 4 | 0x7F << 8, phase=4)
    lane.run_window(idle_window())
    check.expect("hold still on for phase 4 write", lane.phase, 0)
    result = lane.run_window(idle_window())
    check.expect("hold released", lane.phase, 64)
    check.expect("schedule ran under hold", result.step, 2)

    # schedule end and reacquire timing
    lane = Lane(coefficients=coefficients)
    lane.write(REG_CTRL, 3 << 4 | 2 << 8, phase=7)
    steps = [lane.run_window(idle_window()).step for _ in range(5)]
    check.expect("schedule end 2", steps, [0, 1, 2, 2, 2])
    lane.write(REG_CTRL, 2 | 3 << 4 | 5 << 8, phase=0)
    steps = [lane.run_window(idle_window()).step for _ in range(3)]
    check.expect("reacquire at phase 0", steps, [0, 1, 2])
    lane.write(REG_CTRL, 2 | 3 << 4 | 5 << 8, phase=1)
    steps = [lane.run_window(idle_window()).step for _ in range(3)]
    check.expect("reacquire at phase 1", steps, [3, 0, 1])
    lane.write(REG_VINIT + 1, 777, phase=0)
    lane.write(REG_CTRL, 2 | 3 << 4 | 5 << 8, phase=7)
    first = lane.run_window(idle_window())
    second = lane.run_window(idle_window())
    check.expect("reacquire at phase 7", (first.step, second.step), (2, 0))
    check.expect("reacquire restarts V", second.variance_used[1], 777)

    # coefficient commit at the snapshot
    lane = Lane(coefficients=coefficients)
    lane.write(REG_COEF0 + 2, 0x1234, phase=1)
    lane.write(REG_CTRL, 4 | 3 << 4 | 0x7F << 8, phase=5)
    check.expect("commit pending", lane.read(REG_STATUS) >> 8 & 1, 1)
    check.expect("shadow readback", lane.read(REG_COEF0 + 2), 0x1234)
    lane.run_window(idle_window())
    check.expect("active unchanged", lane.active.c0[2], coefficients.c0[2])
    lane.run_window(idle_window())
    check.expect("active committed", lane.active.c0[2], 0x1234)
    check.expect("commit done", lane.read(REG_CTRL) >> 2 & 1, 0)
    lane.write(REG_COEF1 + 3, 0xFFF, phase=0)
    check.expect("c1 sign extension", lane.read(REG_COEF1 + 3), 0xFFFFFFFF)

    # floor on the reciprocal input
    lane = Lane(coefficients=coefficients)
    lane.variance = [0, 5, 1000]
    result = lane.run_window(idle_window())
    check.expect("VFLOOR clamp", result.x, [RESET_VFLOOR, RESET_VFLOOR, 1000])

    # register map of the quad
    quad = Quad(coefficients)
    quad.write(0x400 | 0x102, 0x89ABCDEF)
    quad.write(0x400 | 0x103, 0x01234567)
    check.expect("gain word joined", quad.gain_sram[1][1], 0x0123456789ABCDEF)
    check.expect("gain half 0 read", quad.read(0x400 | 0x102), 0x89ABCDEF)
    check.expect("gain half 1 read", quad.read(0x400 | 0x103), 0x01234567)
    check.expect("other lane untouched", quad.gain_sram[0][1], 0)
    check.expect("unmapped top address", quad.read(0x0FF), 0)
    check.expect("unmapped cfg address", quad.read(0x07F), 0)
    check.expect("CTRL reset", quad.read(0xC00), 3 << 4 | 0x7F << 8)
    check.expect("VFLOOR reset", quad.read(0x00D), RESET_VFLOOR)

    quad.write(0x00F, 2)
    quad.write(0x080, 1)
    words = [(0, 0, 0)] * WINDOW_EDGES
    for _ in range(300):
        quad.run_window(0, words)
    check.expect("capture stops when full", (quad.read(0x081), quad.full[0]), (0x100, 1))
    check.expect("last captured entry", quad.monitor_sram[0][255] >> 50, 255)
    quad.write(0x080, 3)
    check.expect("no clear without 0 to 1", quad.read(0x081), 0x100)
    quad.run_window(0, words)
    check.expect("wrap writes entry 0", quad.monitor_sram[0][0] >> 50, 300)
    quad.write(0x080, 0)
    quad.write(0x080, 1)
    check.expect("arm clears status", quad.read(0x081), 0)
    quad.write(0x200, 0xAAAA5555)
    quad.reset_lane(0)
    check.expect("holding register reset", quad.write_hold[0], 0)
    check.expect("SRAM kept through reset", quad.monitor_sram[0][0] >> 50, 300)

    print("selftest: %d checks, %d failed" % (check.count, check.failures))
    return check.failures == 0


# ======================================================================
# Command line
# ======================================================================

def trace_vectors(path, coefficients, first, last):
    memory = read_memh(path)
    header = memory[VEC_HEADER]
    cycles = header & 0xFFFF
    windows = (header >> 16) & 0xFFFF
    lane = Lane([memory.get(VEC_GAIN + e, 0) for e in range(GAIN_ENTRIES)], coefficients)
    print("%5s %4s %8s %6s %7s %8s %8s %8s %6s %6s %6s %6s %6s %7s %7s %6s %6s  %s"
          % ("win", "step", "Zp", "Zb", "Zt", "Vp", "Vb", "Vt",
             "dp", "df", "db", "dh", "kp", "phase", "freq", "base", "tap", "afe"))
    mismatches = 0
    for w in range(windows):
        words = []
        for edge in range(WINDOW_EDGES):
            value = memory.get(VEC_SLICER + w * WINDOW_EDGES + edge, 0)
            words.append((value & ((1 << 96) - 1), (value >> 96) & ((1 << 288) - 1),
                          (value >> 384) & 1))
        r = lane.run_window(words)
        expect = memory.get(VEC_EXPECT + w)
        afe = r.afe[0] << 16 | r.afe[1] << 8 | r.afe[2]
        if expect is not None and ((expect >> 128) & 0xFFFFFF) != afe:
            mismatches += 1
        if first <= w <= last:
            print("%5d %4d %8d %6d %7d %8d %8d %8d %6d %6d %6d %6d %6d %7d %7d %6d %6d  %06x"
                  % ((w, r.step) + r.z + tuple(r.variance_used) + tuple(r.steps)
                     + (r.k[0],) + r.states + (afe,)))
    if cycles != windows * WINDOW_EDGES:
        print("trace: header gives %d cycles for %d windows" % (cycles, windows))
        mismatches += 1
    print("trace: %d windows, %d afe mismatches against the file" % (windows, mismatches))
    return mismatches == 0


def main():
    parser = argparse.ArgumentParser(description="Bit-accurate model of the CDR lane and quad registers.")
    parser.add_argument("--selftest", action="store_true", help="run the hand-computed cases")
    parser.add_argument("--coef", help="reciprocal coefficient file (default tests/cases/recip_coef.hex)")
    parser.add_argument("--recip", type=int, nargs="+", metavar="X",
                        help="print p, y and the error against 2^15/m")
    parser.add_argument("--trace", metavar="VECTORS", help="rerun a vector file and print every window")
    parser.add_argument("--windows", default="0:99999", help="window range to print, A:B")
    args = parser.parse_args()

    coefficients = load_coefficients(args.coef)
    ok = True
    if args.selftest:
        ok = selftest(coefficients) and ok
    if args.recip:
        for x in args.recip:
            y, p = reciprocal(max(1, x), coefficients)
            exact = 2.0 ** (15 + p) / max(1, x)
            print("X %8d  p %2d  y %5d  exact %10.3f  error %+6.3f" % (x, p, y, exact, y - exact))
    if args.trace:
        first, last = (int(v) for v in args.windows.split(":"))
        ok = trace_vectors(args.trace, coefficients, first, last) and ok
    if not (args.selftest or args.recip or args.trace):
        parser.print_help()
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
