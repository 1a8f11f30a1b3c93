#!/usr/bin/env python3
# ----------------------------------------------------------------------
# budget.py               word widths and rounding error budget
# ----------------------------------------------------------------------

import argparse
import random
import sys

import cdr_model as model

LEVELS = (-3, -1, 1, 3)
ERRORS = range(-32, 32)


class Table:
    def __init__(self):
        self.rows = []

    def add(self, stage, width, samples, low, high, bound, ok):
        self.rows.append((stage, width, samples, low, high, bound, ok))

    def print(self):
        print("%-30s %-10s %9s %14s %14s  %-26s %s"
              % ("Stage", "Width", "Samples", "Min error", "Max error", "Bound", "Result"))
        print("-" * 116)
        for stage, width, samples, low, high, bound, ok in self.rows:
            print("%-30s %-10s %9d %14s %14s  %-26s %s"
                  % (stage, width, samples, fmt(low), fmt(high), bound, "pass" if ok else "FAIL"))
        return all(row[6] for row in self.rows)


def fmt(value):
    if isinstance(value, int):
        return "%d" % value
    return "%.4f" % value


def signed_fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# ======================================================================
# Detector range by dynamic programming
# ======================================================================

def extreme_sum(length, alpha, beta, gamma, sign):
    """Extreme of the sum of sign*(alpha e(k) D(k-1) - beta e(k-1) D(k) + gamma e(k))
    over `length` symbols, with a free previous symbol."""
    value = {(d, e): 0 for d in LEVELS for e in ERRORS}
    for _ in range(length):
        best = {}
        for d in LEVELS:
            for d_next in LEVELS:
                best[d, d_next] = max(value[d, e] - sign * beta * e * d_next for e in ERRORS)
        value = {(d_next, e_next): sign * gamma * e_next
                 + max(sign * alpha * e_next * d + best[d, d_next] for d in LEVELS)
                 for d_next in LEVELS for e_next in ERRORS}
    return sign * max(value.values())


def detector_ranges(table):
    # Below 48 positions the previous symbol of position 0 is position 47,
    # which no sum contains, so every word of a window starts from a free
    # symbol and the window range is that of one word times the edges.
    words = model.POSITIONS
    if model.POSITIONS < model.PORT_POSITIONS:
        window = (words, model.WINDOW_EDGES)
    else:
        window = (words * model.WINDOW_EDGES, 1)
    terms = [
        ("T per word", 15, (words, 1), (1, 1, 0)),
        ("A per word", 14, (words, 1), (1, 0, 0)),
        ("B per word", 12, (words, 1), (0, 0, 1)),
        ("Zp per window", 18, window, (1, 1, 0)),
        ("Zt per window", 17, window, (1, 0, 0)),
        ("Zb per window", 15, window, (0, 0, 1)),
    ]
    ranges = {}
    for name, bits, (length, repeats), (alpha, beta, gamma) in terms:
        high = repeats * extreme_sum(length, alpha, beta, gamma, 1)
        low = repeats * extreme_sum(length, alpha, beta, gamma, -1)
        ranges[name] = (low, high)
        ok = signed_fits(low, bits) and signed_fits(high, bits)
        table.add("range " + name, "%d signed" % bits, 1, low, high,
                  "fits %d bits" % bits, ok)
    return ranges


# ======================================================================
# Variance
# ======================================================================

def variance_stages(table, ranges, rng, samples):
    z_max = max(abs(v) for v in ranges["Zp per window"])

    # q over every reachable Zp
    low = high = 0.0
    q_max = 0
    for z in range(-z_max, z_max + 1):
        q = model.variance_square(z)
        error = q - z * z / 1024
        low = min(low, error)
        high = max(high, error)
        q_max = max(q_max, q)
    table.add("q = Z^2/1024", "23", 2 * z_max + 1, low, high, "(-1, 0] LSB",
              -1 < low and high <= 0)
    table.add("range q", "23", 1, 0, q_max, "fits 23 bits", q_max < (1 << 23))

    # variance update
    cases = [(v, q, a) for v in (0, 1, model.VAR_MASK) for q in (0, q_max) for a in range(8)]
    cases += [(rng.randrange(1 << 23), rng.randrange(q_max + 1), rng.randrange(8))
              for _ in range(samples)]
    low = high = 0.0
    ok = True
    for v, q, a in cases:
        updated = model.variance_update(v, q, a)
        error = updated - (v + (q - v) / (1 << a))
        low = min(low, error)
        high = max(high, error)
        ok = ok and 0 <= updated <= model.VAR_MASK and min(v, q) <= updated <= max(v, q)
    table.add("V update", "23", len(cases), low, high, "(-1, 0] LSB, in range",
              ok and -1 < low and high <= 0)


# ======================================================================
# Reciprocal
# ======================================================================

def reciprocal_stages(table, coefficients):
    fit = [0.0, 0.0]
    truncation = [0.0, 0.0]
    rounding = [0.0, 0.0]
    total = [0.0, 0.0]
    truncation_ok = True
    saturated = 0
    count = 0
    for segment in range(model.SEGMENTS):
        c0 = coefficients.c0[segment]
        c1 = coefficients.c1[segment]
        c2 = coefficients.c2[segment]
        for t in range(4096):
            tsq = (t * t) >> 12
            raw = c0 + ((c1 * t) >> 12) + ((c2 * tsq) >> 12)
            y = max(0, min(0xFFFF, raw))
            saturated += raw != y
            truncated = c0 + c1 * t / 4096 + c2 * tsq / 4096

            # the six bits below t are dropped, so both ends are measured
            for dropped in (0, 63):
                fraction = segment << 18 | t << 6 | dropped
                u = (t * 64 + dropped) / (1 << 18)
                exact = (1 << 15) / (1 + fraction / (1 << 22))
                polynomial = c0 + c1 * u + c2 * u * u
                for pair, error in ((fit, polynomial - exact),
                                    (truncation, truncated - polynomial),
                                    (rounding, raw - truncated),
                                    (total, y - exact)):
                    pair[0] = min(pair[0], error)
                    pair[1] = max(pair[1], error)
                truncation_ok = truncation_ok and abs(truncated - polynomial) <= y / 65536
                count += 1

    # c0 may carry the mean of the two floors below, so the fit is held by its spread
    table.add("recip coefficient fit", "16/12/8", count, fit[0], fit[1], "spread <= 2 LSB",
              fit[1] - fit[0] <= 2)
    table.add("recip t, tsq truncation", "12/12", count, truncation[0], truncation[1],
              "|e| <= y / 2^16", truncation_ok)
    table.add("recip product rounding", "16", count, rounding[0], rounding[1], "(-2, 0] LSB",
              -2 < rounding[0] and rounding[1] <= 0)
    table.add("recip y against 2^15/m", "16", count, total[0], total[1], "|e| <= 2 LSB",
              max(-total[0], total[1]) <= 2 and saturated == 0)


# ======================================================================
# Gain and steps
# ======================================================================

def gain_stages(table, coefficients, ranges, rng, samples):
    y_values = [model.reciprocal(x, coefficients)[0]
                for x in (1, 3, (1 << 22) - 1, (1 << 23) - 1, 35000)]
    cases = [(g, y) for g in (0, 1, 0xFFFF) for y in y_values]
    cases += [(rng.randrange(1 << 16), rng.randrange(16384, 32770)) for _ in range(samples)]
    low = high = 0.0
    fits = True
    for g, y in cases:
        k = model.normalized_gain(g, y)
        error = k - g * y / 65536
        low = min(low, error)
        high = max(high, error)
        fits = fits and 0 <= k <= 0xFFFF
    table.add("k = g y / 2^16", "16", len(cases), low, high, "(-1, 0] LSB",
              fits and -1 < low and high <= 0)

    # steps of the three channels, unsaturated part
    channels = [("dp, df", ranges["Zp per window"]),
                ("db", ranges["Zb per window"]),
                ("dh", ranges["Zt per window"])]
    for name, (z_low, z_high) in channels:
        cases = [(k, z, p) for k in (0, 1, 0xFFFF) for z in (z_low, -1, 0, 1, z_high)
                 for p in (0, 8, 22)]
        cases += [(rng.randrange(1 << 16), rng.randint(z_low, z_high), rng.randrange(23))
                  for _ in range(samples)]
        low = high = 0.0
        bounded = True
        for k, z, p in cases:
            d = model.update_step(k, z, p)
            exact = k * z / (1 << (p + 2))
            bounded = bounded and -model.STEP_MAX - 1 <= d <= model.STEP_MAX
            if abs(exact) < model.STEP_MAX:
                error = d - exact
                low = min(low, error)
                high = max(high, error)
        table.add("step " + name, "14 signed", len(cases), low, high, "(-1, 0] LSB, sat14",
                  bounded and -1 < low and high <= 0)

    # composed step against g Z / (8 X), at and around lock
    low = high = 0.0
    ok = True
    count = 0
    for _ in range(samples):
        x = max(1, int(rng.lognormvariate(10.5, 1.5)))
        if x >= 1 << 23:
            continue
        g = rng.randrange(1 << 16)
        z = max(-73728, min(73728, int(rng.gauss(0, (x * 1024) ** 0.5))))
        y, p = model.reciprocal(x, coefficients)
        d = model.update_step(model.normalized_gain(g, y), z, p)
        ideal = g * z / (8 * x)
        if abs(ideal) >= model.STEP_MAX:
            continue
        error = d - ideal
        allowed = 1 + (1 + 2 * g / 65536) * abs(z) / (1 << (p + 2))
        ok = ok and abs(error) <= allowed
        low = min(low, error)
        high = max(high, error)
        count += 1
    table.add("step against g Z / (8 X)", "14 signed", count, low, high,
              "1+(1+2g/2^16)|Z|/2^(p+2)", ok)

    codes = (model.STEP_MAX + 1) / 4096
    table.add("step bound in codes", "14 signed", 1, -codes, model.STEP_MAX / 4096,
              "|d| <= 2 codes", codes <= 2)


def main():
    parser = argparse.ArgumentParser(description="Measure the rounding error of every stage of the lane.")
    parser.add_argument("--coef", help="reciprocal coefficient file (default tests/cases/recip_coef.hex)")
    parser.add_argument("--samples", type=int, default=20000, help="random samples per stage")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--perturb", metavar="SEG:FIELD:DELTA",
                        help="add DELTA to coefficient FIELD (c0, c1, c2) of segment SEG")
    args = parser.parse_args()

    coefficients = model.load_coefficients(args.coef)
    if args.perturb:
        segment, field, delta = args.perturb.split(":")
        getattr(coefficients, field)[int(segment)] += int(delta)

    rng = random.Random(args.seed)
    table = Table()
    ranges = detector_ranges(table)
    variance_stages(table, ranges, rng, args.samples)
    reciprocal_stages(table, coefficients)
    gain_stages(table, coefficients, ranges, rng, args.samples)
    ok = table.print()
    print("budget: %s" % ("pass" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
