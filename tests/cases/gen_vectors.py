#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_vectors.py          lane traffic vectors for the testbench
# ----------------------------------------------------------------------

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(HERE)), "model"))

import cdr_model as model  # noqa: E402

OUTPUT = os.path.join(HERE, "lane_traffic.hex")

FORMAT = """\
The output is one $readmemh file of 385-bit words, read into a memory of
at least 0x2000 entries. Lines starting with // are comments.

  address           content
  0x0000            header: [15:0] slicer cycles, [31:16] windows,
                    [47:32] DET_POSITIONS (24), [63:48] gain entries (128)
  0x0001 + e        gain table entry e (0 to 127), 64 bits:
                    [15:0] g_phase, [31:16] g_freq, [47:32] g_base, [63:48] g_tap
  0x0100 + w        expected result of window w, 192 bits:
                    [63:0]    monitor word SRC=2 (Zp, Zb, Zt, window)
                    [127:64]  monitor word SRC=3 (states after the update)
                    [135:128] afe_tap, [143:136] afe_bl, [151:144] afe_pi
                    [167:152] base state, [183:168] tap state
                    [190:184] gain-table step of the window
  0x0400 + j        slicer cycle j: [95:0] slc_dec, [383:96] slc_err,
                    [384] slc_vld

Every partition register keeps its reset value, and the coefficients are the
reset set of tests/cases/recip_coef.hex. The gain table is written through
the register port (two halves an entry) before the lane reset, because a lane
reset clears the registers but not the gain SRAM. Slicer cycle j is captured
by the partition's port register at lclk edge k0+8+j, where k0 is the first
lclk rising edge after rst_n rises, so cycle 0 is phase 0 of window 0.
slc_vld is held low before cycle 0 and after the last cycle. The update of
window w reaches the afe_ ports at phase 2 of window w+2 (edge k0+8+8w+18).
Positions 24 to 46 of a valid word carry random symbols that enter no sum,
and position 47 is the previous symbol of position 0 of the next valid word.
"""

# ======================================================================
# Stimulus
# ======================================================================

LEVELS = (-3, -1, 1, 3)


def clamp_error(value):
    return max(-32, min(31, value))


class Stimulus:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.level_next = self.rng.choice(LEVELS)
        self.level_prev = -3

    def junk(self):
        return (self.rng.getrandbits(96), self.rng.getrandbits(288), 0)

    def window(self, targets=(0, 0, 0), noise=1.0, invalid=0.1, extreme=0.0, zero=False):
        """Eight slicer words whose window sums lie near targets (Zp, Zb, Zt)."""
        valid = [self.rng.random() >= invalid for _ in range(model.WINDOW_EDGES)]
        positions = max(1, sum(valid)) * model.POSITIONS

        # e(k) = bias_b + bias_a D(k-1) - bias_x D(k+1) + noise gives
        # Zb = n bias_b, Zt = 5 n bias_a and Zp = 5 n (bias_a + bias_x)
        target_p, target_b, target_t = targets
        bias_b = target_b / positions
        bias_a = target_t / (5 * positions)
        bias_x = target_p / (5 * positions) - bias_a

        words = []
        for is_valid in valid:
            if not is_valid:
                words.append(self.junk())
                continue
            symbols = []
            level_prev = self.level_prev
            for k in range(model.PORT_POSITIONS):
                if model.POSITIONS <= k < model.PORT_POSITIONS - 1:
                    symbols.append((self.rng.choice(LEVELS), self.rng.randint(-32, 31)))
                    continue
                level = self.level_next
                self.level_next = self.rng.choice(LEVELS)
                if zero:
                    error = 0
                elif self.rng.random() < extreme:
                    error = self.rng.choice((-32, 31))
                else:
                    error = clamp_error(round(bias_b + bias_a * level_prev - bias_x * self.level_next
                                              + self.rng.gauss(0, noise)))
                symbols.append((level, error))
                level_prev = level
            self.level_prev = level_prev
            words.append(model.pack_word(symbols) + (1,))
        return words

    def extreme_window(self, sign):
        """Words at the error extremes: the largest |T| pattern, then all -32 or all +31."""
        words = []
        period = [(-3, 31), (-3, -32), (3, -32), (3, 31)]
        for edge in range(model.WINDOW_EDGES):
            if edge < 5:
                symbols = [period[k % 4] for k in range(model.PORT_POSITIONS)]
                if sign < 0:
                    symbols = [(level, -1 - error) for level, error in symbols]
            else:
                error = 31 if (edge + (sign < 0)) % 2 else -32
                symbols = [(self.rng.choice(LEVELS), error) for _ in range(model.PORT_POSITIONS)]
            words.append(model.pack_word(symbols) + (1,))
            self.level_prev = symbols[-1][0]
        return words


# ======================================================================
# Run plan
# ======================================================================

FULL = 0xFFFF


def gain_word(phase, freq, base, tap):
    return phase | freq << 16 | base << 32 | tap << 48


def plan(stimulus, lane):
    """Yield (gains, words) per window; the lane is run as the plan goes."""
    rng = stimulus.rng
    table = []
    windows = []

    def run(gains, words):
        if len(table) < model.GAIN_ENTRIES:
            table.append(gains)
        elif gains != table[-1]:
            raise SystemExit("gen_vectors: window %d needs gains other than entry 127" % len(windows))
        lane.gain_table[:len(table)] = table
        windows.append(words)
        return lane.run_window(words)

    # tracking traffic, with an all-invalid window and sprinkled extremes
    for w in range(6):
        gains = gain_word(rng.randrange(8192, FULL), rng.randrange(FULL), rng.randrange(FULL),
                          rng.randrange(FULL))
        targets = (rng.randint(-3000, 3000), rng.randint(-600, 600), rng.randint(-1500, 1500))
        words = stimulus.window(targets, noise=2.0, extreme=0.01, invalid=1.0 if w == 3 else 0.1)
        yield run(gains, words)

    # error-free run until every variance is under its floor
    below = 0
    while below < 3:
        gains = gain_word(FULL, FULL, FULL, FULL)
        result = run(gains, stimulus.window(zero=True, invalid=0.15))
        yield result
        if max(result.variance_used) < model.RESET_VFLOOR:
            below += 1

    # frequency to its upper limit, base and tap to both limits
    w = 0
    while True:
        if w < 6:
            targets = (650, 300, -450)
        elif w < 16:
            targets = (650, -300, 450)
        else:
            targets = (650, rng.randint(-100, 100), rng.randint(-100, 100))
        side = FULL if w < 16 else 4096
        words = stimulus.window(targets, invalid=1.0 if w == 20 else 0.1)
        result = run(gain_word(16384, FULL, side, side), words)
        yield result
        w += 1
        if lane.freq == (1 << 19) - 1:
            break
    for _ in range(3):
        yield run(gain_word(16384, FULL, 4096, 4096), stimulus.window((650, 0, 0)))

    # frequency to its lower limit, with entry 127 from here on
    w = 0
    held = 0
    while held < 3:
        if w < 12:
            targets = (-650, 300, 450)
        elif w < 30:
            targets = (-650, -300, -450)
        else:
            targets = (-650, rng.randint(-100, 100), rng.randint(-100, 100))
        result = run(gain_word(16384, FULL, FULL, FULL), stimulus.window(targets))
        yield result
        w += 1
        if lane.freq == -(1 << 19):
            held += 1

    # errors at both extremes
    for sign in (1, -1, 1, -1):
        yield run(gain_word(16384, FULL, FULL, FULL), stimulus.extreme_window(sign))

    plan.table = table + [table[-1]] * (model.GAIN_ENTRIES - len(table))
    plan.windows = windows


# ======================================================================
# Coverage of the run
# ======================================================================

def coverage(results, windows):
    items = []
    freq = [r.states[1] for r in results]
    base = [r.states[2] for r in results]
    tap = [r.states[3] for r in results]
    items.append(("freq at +524287 and -524288", max(freq) == (1 << 19) - 1 and min(freq) == -(1 << 19)))
    items.append(("base at +32767 and -32768", max(base) == 32767 and min(base) == -32768))
    items.append(("tap at +32767 and -32768", max(tap) == 32767 and min(tap) == -32768))

    up = down = 0
    previous = 0
    for r in results:
        phase = r.states[0]
        if previous - phase > 1 << 19:
            up += 1
        if phase - previous > 1 << 19:
            down += 1
        previous = phase
    items.append(("phase wraps upward and downward", up > 0 and down > 0))

    floor = [r.window for r in results if max(r.variance_used) < model.RESET_VFLOOR]
    items.append(("every variance under VFLOOR", len(floor) > 0))

    errors = set()
    invalid = 0
    empty = 0
    ted = 0
    for words, r in zip(windows, results):
        invalid += sum(1 for word in words if not word[2])
        empty += all(not word[2] for word in words)
        for word, sums in zip(words, r.words):
            if word[2]:
                symbols = model.unpack_word(word[0], word[1])[:model.POSITIONS]
                errors.update(error for _, error in symbols)
                ted = max(ted, abs(sums[0]))
    items.append(("errors -32 and +31", -32 in errors and 31 in errors))
    # 189 per position bounds |T| at 4,536 for 24 positions
    items.append(("|T| of 4500 or more", ted >= 4500))
    items.append(("invalid words and an empty window", invalid > 0 and empty > 0))

    for index, name in enumerate(("dp", "df", "db", "dh")):
        steps = [r.steps[index] for r in results]
        items.append((name + " saturated at both ends",
                      max(steps) == model.STEP_MAX and min(steps) == -model.STEP_MAX - 1))
    return items


# ======================================================================
# Output
# ======================================================================

def expected_word(r):
    afe = r.afe[0] << 16 | r.afe[1] << 8 | r.afe[2]
    return (r.monitor_sums | r.monitor_states << 64 | afe << 128
            | (r.states[2] & 0xFFFF) << 152 | (r.states[3] & 0xFFFF) << 168 | r.step << 184)


def render(seed, coef_path, table, windows, results):
    cycles = len(windows) * model.WINDOW_EDGES
    lines = [
        "// lane_traffic.hex: generated by tests/cases/gen_vectors.py, do not edit",
        "// seed %d, coefficients recip_coef.hex crc32 %08x, %d windows, %d cycles"
        % (seed, model.coefficient_crc(coef_path), len(windows), cycles),
        "@%04x" % model.VEC_HEADER,
        "%016x" % (cycles | len(windows) << 16 | model.POSITIONS << 32 | model.GAIN_ENTRIES << 48),
        "// gain table",
        "@%04x" % model.VEC_GAIN,
    ]
    lines += ["%016x" % word for word in table]
    lines += ["// expected result per window", "@%04x" % model.VEC_EXPECT]
    lines += ["%048x" % expected_word(r) for r in results]
    lines += ["// slicer word per lclk cycle", "@%04x" % model.VEC_SLICER]
    for words in windows:
        lines += ["%097x" % (dec | err << 96 | vld << 384) for dec, err, vld in words]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(
        description="Write the lane traffic vectors and their expected results.",
        epilog=FORMAT, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--coef", help="coefficient file (default tests/cases/recip_coef.hex)")
    parser.add_argument("--output", default=OUTPUT)
    parser.add_argument("--check", action="store_true",
                        help="compare with the existing output instead of writing it")
    args = parser.parse_args()

    coefficients = model.load_coefficients(args.coef)
    lane = model.Lane(coefficients=coefficients)
    stimulus = Stimulus(args.seed)
    results = list(plan(stimulus, lane))

    # the run is repeated on a fresh lane that sees only the finished table
    check_lane = model.Lane(list(plan.table), coefficients)
    for words, r in zip(plan.windows, results):
        again = check_lane.run_window(words)
        if again.afe != r.afe or again.states != r.states:
            print("gen_vectors: window %d differs with the finished table" % r.window)
            return 1

    failed = 0
    for name, ok in coverage(results, plan.windows):
        print("%-40s %s" % (name, "covered" if ok else "MISSING"))
        failed += not ok
    text = render(args.seed, args.coef, plan.table, plan.windows, results)
    if len(plan.windows) * model.WINDOW_EDGES > model.VEC_DEPTH - model.VEC_SLICER:
        print("gen_vectors: run too long for the vector memory")
        return 1
    if len(results) > model.VEC_SLICER - model.VEC_EXPECT:
        print("gen_vectors: too many windows for the expected region")
        return 1

    if args.check:
        with open(args.output) as handle:
            same = handle.read() == text
        print("gen_vectors: %s %s" % (args.output, "is up to date" if same else "DIFFERS"))
        return 0 if same and not failed else 1
    with open(args.output, "w") as handle:
        handle.write(text)
    print("gen_vectors: %d windows, %d bytes in %s" % (len(results), len(text), args.output))
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
