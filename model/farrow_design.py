# Farrow interpolator design
import argparse
import itertools
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import esno_model as model  # noqa: E402
import gen_cases  # noqa: E402

RATES = (2.02, 2.05, 2.08)
RATE_RANGE = (2.02, 2.08)
TAPS = (-1, 0, 1, 2)
TAP_NAMES = ("a", "b", "c", "d")
FULL_SCALE = 2048
BUDGET = 0.125
FREQUENCY_STEP = 1 / 512
FREQUENCY_LIMIT = 3.0
PULSE_STEPS = 64
MU_INTERVALS = 64
RATE_INTERVALS = 12
LENGTHS = range(6, 23)
AMPLITUDE = 1000.0


# Signal spectrum

def pulse_spectrum():
    """Power spectrum of the case generator's pulse (raised cosine, truncated), per symbol frequency."""
    span = gen_cases.PULSE_SPAN
    times = [n / PULSE_STEPS for n in range(-span * PULSE_STEPS, span * PULSE_STEPS + 1)]
    weights = [1.0 / PULSE_STEPS] * len(times)
    weights[0] = weights[-1] = 0.5 / PULSE_STEPS
    values = [gen_cases._raised_cosine(t) for t in times]
    count = int(round(FREQUENCY_LIMIT / FREQUENCY_STEP)) + 1
    frequencies = [k * FREQUENCY_STEP for k in range(count)]
    power = []
    for f in frequencies:
        amplitude = sum(w * p * math.cos(2 * math.pi * f * t) for w, p, t in zip(weights, values, times))
        power.append(amplitude * amplitude)

    # weight for the trapezoid rule over 0 .. limit, both signs of frequency in one
    step = [FREQUENCY_STEP] * count
    step[0] = step[-1] = FREQUENCY_STEP / 2
    total = sum(s * p for s, p in zip(step, power))
    return frequencies, [s * p / total for s, p in zip(step, power)]


class Signal:
    def __init__(self):
        self.frequencies, self.weights = pulse_spectrum()
        self.cache = {}

    def correlation(self, lag, rate):
        """Autocorrelation at a lag in samples, for unit signal power."""
        key = (round(lag, 12), rate)
        if key not in self.cache:
            shift = 2 * math.pi * lag / rate
            self.cache[key] = sum(w * math.cos(shift * f) for w, f in zip(self.weights, self.frequencies))
        return self.cache[key]


def simpson(low, high, intervals):
    step = (high - low) / intervals
    points = []
    for n in range(intervals + 1):
        weight = 1 if n in (0, intervals) else 4 if n % 2 else 2
        points.append((low + n * step, weight * step / 3))
    return points


# Quadratic error of a coefficient matrix

class ErrorForm:
    """Mean square error over mu in [0, 1) and the rates, as 1 - 2 theta.r + theta.G.theta.

    theta holds the matrix row by row: tap (a, b, c, d), then power of mu (0 to 3)."""

    def __init__(self, signal, rates):
        self.gram = [[0.0] * 16 for _ in range(16)]
        self.target = [0.0] * 16
        mus = simpson(0.0, 1.0, MU_INTERVALS)
        for rate, rate_weight in rates:
            for k, tap in enumerate(TAPS):
                for j in range(4):
                    for k2, tap2 in enumerate(TAPS):
                        for j2 in range(4):
                            self.gram[4 * k + j][4 * k2 + j2] += (rate_weight * signal.correlation(tap - tap2, rate)
                                                                  / (j + j2 + 1))
                    self.target[4 * k + j] += rate_weight * sum(weight * mu ** j * signal.correlation(mu - tap, rate)
                                                                for mu, weight in mus)

    def error(self, theta):
        linear = sum(t * r for t, r in zip(theta, self.target))
        quadratic = sum(theta[i] * self.gram[i][j] * theta[j] for i in range(16) for j in range(16))
        return 1 - 2 * linear + quadratic

    def fit(self, base, directions):
        """Minimize over theta = base + sum of x_n directions[n]."""
        count = len(directions)
        residual = [r - sum(g * b for g, b in zip(row, base)) for row, r in zip(self.gram, self.target)]
        normal = [[sum(directions[m][i] * self.gram[i][j] * directions[n][j] for i in range(16) for j in range(16))
                   for n in range(count)] for m in range(count)]
        right = [sum(d * r for d, r in zip(directions[m], residual)) for m in range(count)]
        return solve(normal, right)


def solve(matrix, right):
    size = len(right)
    rows = [list(row) + [value] for row, value in zip(matrix, right)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda i: abs(rows[i][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for i in range(size):
            if i != column:
                factor = rows[i][column] / rows[column][column]
                rows[i] = [x - factor * y for x, y in zip(rows[i], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def decibels(value):
    return 10 * math.log10(value)


# Coefficient sets

LAGRANGE = [0, -1 / 3, 1 / 2, -1 / 6,
            1, -1 / 2, -1, 1 / 2,
            0, 1, 1 / 2, -1 / 2,
            0, -1 / 6, 0, 1 / 6]


def structured(u, v, w, z):
    """Matrix of the symmetric form with y(0) = b.

    h = u (d - a) + v (b - c) and g = w (a + d) + z (b + c) give
    c3 = h, c2 = g - 3 h / 2, c1 = (c - b) - g + h / 2 and c0 = b."""
    return [0, -w - u / 2, w + 3 * u / 2, -u,
            1, -1 - z + v / 2, z - 3 * v / 2, v,
            0, 1 - z - v / 2, z + 3 * v / 2, -v,
            0, -w + u / 2, w - 3 * u / 2, u]


def structured_directions():
    base = structured(0, 0, 0, 0)
    directions = []
    for n in range(4):
        unit = [1.0 if m == n else 0.0 for m in range(4)]
        point = structured(*unit)
        directions.append([p - b for p, b in zip(point, base)])
    return base, directions


def reversed_matrix(theta):
    """Matrix of the time-reversed interpolator, taps (d, c, b, a) at 1 - mu."""
    result = [0.0] * 16
    for k in range(4):
        for j in range(4):
            result[4 * (3 - k) + j] = sum(theta[4 * k + i] * math.comb(i, j) * (-1) ** j for i in range(j, 4))
    return result


def show_matrix(theta, indent="    "):
    lines = [indent + "tap   mu^0       mu^1       mu^2       mu^3"]
    for k, name in enumerate(TAP_NAMES):
        lines.append(indent + "%s   " % name + " ".join("%+10.6f" % theta[4 * k + j] for j in range(4)))
    return "\n".join(lines)


# Signed digits and adders

def signed_digits(value):
    """Canonical signed-digit form, least significant digit first."""
    digits = []
    while value:
        if value & 1:
            digit = 2 - (value & 3)
            value -= digit
        else:
            digit = 0
        digits.append(digit)
        value >>= 1
    return digits


def digit_string(value, length):
    digits = signed_digits(abs(value))
    if value < 0:
        digits = [-d for d in digits]
    digits += [0] * (length + 1 - len(digits))
    text = "".join("+" if d > 0 else "-" if d < 0 else "0" for d in reversed(digits))
    return text[0] + "." + text[1:] if len(text) == length + 1 else text


def digit_adders(value):
    return max(0, sum(1 for d in signed_digits(abs(value)) if d) - 1)


def digit_terms(value, name):
    terms = []
    for position, digit in enumerate(signed_digits(value)):
        if digit:
            term = name if position == 0 else "(%s << %d)" % (name, position)
            terms.append(("+ " if digit > 0 else "- ") + term)
    text = " ".join(reversed(terms))
    return text[2:] if text.startswith("+ ") else "-" + text[2:]


def chain(value, name="x"):
    """Adders and steps of the cheaper of the signed-digit form and (2^i +- 1) times a cheaper rest."""
    value = abs(value)
    shift = 0
    while value and value % 2 == 0:
        value //= 2
        shift += 1
    best = (digit_adders(value), ["%d %s = %s" % (value, name, digit_terms(value, name))])
    for i in range(1, 12):
        for factor in ((1 << i) + 1, (1 << i) - 1):
            if factor > 1 and value % factor == 0 and value > factor:
                adders, steps = chain(value // factor, name)
                rest = "%d %s" % (value // factor, name)
                step = "%d %s = (%s << %d) %s %s" % (value, name, rest, i, "+" if factor > 1 << i else "-", rest)
                if adders + 1 < best[0]:
                    best = (adders + 1, steps + [step])
    if shift:
        best = (best[0], best[1] + ["%d %s = %d %s << %d" % (value << shift, name, value, name, shift)])
    return best


def coefficient_bounds(exact, rounded):
    """Largest move of c1, c2, c3 by the constants' error, in LSB, at |x| <= 2048."""
    delta = [r - e for r, e in zip(structured(*rounded), structured(*exact))]
    return [FULL_SCALE * sum(abs(delta[4 * k + j]) for k in range(4)) for j in (1, 2, 3)]


# Each sum is built as one carry-save tree, so a product costs one adder for
# each of its signed digits after the first. An addition chain, such as
# 10983 = 7 * 1569, needs fewer adders only where its middle term is held in
# a register, which would put a second carry-propagate adder in series.
#
# Each pair of constants acts on two sums of the window. A form may apply
# them to a further sum of those two instead, for one more adder, where that
# makes the constants cheaper. Each entry gives the two operands as
# multiples of the pair's own sums: (d - a, b - c) for h and (a + d, b + c) for g.
H_FORMS = {
    "u (d - a) + v (b - c)": ((1, 0), (0, 1)),
    "x (d - a + b - c) + y (d - a)": ((1, 1), (1, 0)),
    "x (d - a + b - c) + y (b - c)": ((1, 1), (0, 1)),
    "x (d - a - b + c) + y (d - a)": ((1, -1), (1, 0)),
    "x (d - a - b + c) + y (b - c)": ((1, -1), (0, 1)),
}
G_FORMS = {
    "w (a + d) + z (b + c)": ((1, 0), (0, 1)),
    "x (a + d - b - c) + y (b + c)": ((1, -1), (0, 1)),
    "x (a + d - b - c) + y (a + d)": ((1, -1), (1, 0)),
}


def form_constants(operands, first, second):
    """Constants on the form's operands that give first and second on the pair's own sums."""
    (p1, s1), (p2, s2) = operands
    determinant = p1 * s2 - p2 * s1
    return (first * s2 - second * p2) / determinant, (second * p1 - first * s1) / determinant


H_SUMS = ((-1, 0, 0, 1), (0, 1, -1, 0))
G_SUMS = ((1, 0, 0, 1), (0, 1, 1, 0))


def operand_adders(operands, sums):
    """Adders that form each operand of a form from the window (a, b, c, d), as its own sum."""
    adders = {}
    for first, second in operands:
        window = tuple(first * x + second * y for x, y in zip(*sums))
        adders[window] = sum(1 for x in window if x) - 1
    return adders


def pair_candidates(forms, sums, first, second):
    """Rounded constants of each form and length, with their adders and the error they leave."""
    candidates = []
    for name, operands in forms.items():
        extra = sum(operand_adders(operands, sums).values()) - 2
        constants = form_constants(operands, first, second)
        choices = []
        for value in constants:
            options = []
            for length in LENGTHS:
                integer = round(value * 2 ** length)
                if integer % 2 == 0 and length > LENGTHS[0]:
                    continue
                options.append((length, integer))
            choices.append(options)
        for (length1, integer1), (length2, integer2) in itertools.product(*choices):
            x, y = integer1 / 2 ** length1, integer2 / 2 ** length2
            (p1, s1), (p2, s2) = operands
            adders = extra + digit_adders(integer1) + digit_adders(integer2)
            candidates.append({"form": name, "constants": ((length1, integer1), (length2, integer2)),
                               "values": (x * p1 + y * p2, x * s1 + y * s2), "adders": adders,
                               "length": length1 + length2})
    return candidates


def pareto(candidates, exact):
    kept = []
    keyed = sorted(candidates, key=lambda c: (c["adders"], c["length"]))
    for candidate in keyed:
        errors = [abs(v - e) for v, e in zip(candidate["values"], exact)]
        dominated = False
        for other in kept:
            if all(o <= e for o, e in zip(other[1], errors)):
                dominated = True
                break
        if not dominated:
            kept.append((candidate, errors))
    return [candidate for candidate, _errors in kept]


def round_constants(exact):
    """Cheapest forms and shortest lengths that keep every coefficient within the budget."""
    h_list = pareto(pair_candidates(H_FORMS, H_SUMS, exact[0], exact[1]), exact[:2])
    g_list = pareto(pair_candidates(G_FORMS, G_SUMS, exact[2], exact[3]), exact[2:])
    best = None
    for h, g in itertools.product(h_list, g_list):
        rounded = list(h["values"]) + list(g["values"])
        bounds = coefficient_bounds(exact, rounded)
        if max(bounds) > BUDGET:
            continue
        key = (h["adders"] + g["adders"], h["length"] + g["length"], max(bounds))
        if best is None or key < best[0]:
            best = (key, h, g, rounded, bounds)
    return best


def band_form(signal):
    band = [(rate, weight / (RATE_RANGE[1] - RATE_RANGE[0]))
            for rate, weight in simpson(RATE_RANGE[0], RATE_RANGE[1], RATE_INTERVALS)]
    return ErrorForm(signal, band)


def fit(signal, form=None):
    """Constants u, v, w, z of the symmetric form with y(0) = b, fitted over the band of rates."""
    base, directions = structured_directions()
    return (form or band_form(signal)).fit(base, directions)


# Fixed-point interpolators

def lagrange_fixed(a, b, c, d, mu):
    """Release 1.1 interpolator: cubic Lagrange with K3 = 5461 and K6 = 2731."""
    c1 = model.rhu(-5461 * a - 8192 * b + 16384 * c - 2731 * d, 14)
    c2 = model.rhu(8192 * a - 16384 * b + 8192 * c, 14)
    c3 = model.rhu(-2731 * a + 8192 * b - 8192 * c + 2731 * d, 14)
    v3 = model.rhu(c3 * mu, 12) + c2
    v2 = model.rhu(v3 * mu, 12) + c1
    return model.sat(model.rhu(v2 * mu, 12) + b, 14)


def matrix_interpolator(theta):
    def interpolate(a, b, c, d, mu):
        x = mu / 4096
        return sum(theta[4 * k + j] * value * x ** j for k, value in enumerate((a, b, c, d)) for j in range(4))
    return interpolate


# Time-domain error

def pulse(t):
    return gen_cases._raised_cosine(t) if abs(t) <= gen_cases.PULSE_SPAN else 0.0


def signal_value(symbols, t):
    first = math.floor(t) - gen_cases.PULSE_SPAN + 1
    return sum(symbols[k] * pulse(t - k) for k in range(first, first + 2 * gen_cases.PULSE_SPAN))


def time_domain(rate, interpolators, count, seed):
    """Interpolate QPSK through the pulse at 1,000 LSB rms, at the strobes of two interpolants a symbol."""
    rng = random.Random("%g:%d" % (rate, seed))
    points = [complex(i, q) * AMPLITUDE / math.sqrt(2) for i in (-1, 1) for q in (-1, 1)]
    span = int(count / 2 + 4 * gen_cases.PULSE_SPAN)
    symbols = {k: rng.choice(points) for k in range(-2 * gen_cases.PULSE_SPAN, span)}
    samples = {}

    def sample(n):
        if n not in samples:
            value = signal_value(symbols, n / rate)
            samples[n] = (model.clamp(round(value.real), -2048, 2047), model.clamp(round(value.imag), -2048, 2047))
        return samples[n]

    offset = rng.random()
    error = [0.0] * len(interpolators)
    power = 0.0
    for strobe in range(count):
        position = (strobe / 2 + offset) * rate + 4
        base = math.floor(position)
        mu = min(4095, round((position - base) * 4096))
        ideal = signal_value(symbols, (base + mu / 4096) / rate)
        window = [sample(base + tap) for tap in TAPS]
        power += abs(ideal) ** 2
        for n, interpolate in enumerate(interpolators):
            y_i = interpolate(*[w[0] for w in window], mu)
            y_q = interpolate(*[w[1] for w in window], mu)
            error[n] += abs(complex(y_i, y_q) - ideal) ** 2
    return [e / power for e in error]


def main(argv=None):
    parser = argparse.ArgumentParser(prog="farrow_design.py")
    parser.add_argument("--strobes", type=int, default=20000, help="interpolants of each time-domain run")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)

    # Spectrum and error forms
    print("farrow_design: spectrum of the raised-cosine pulse (roll-off %.2f, %d symbols each side)"
          % (gen_cases.ROLLOFF, gen_cases.PULSE_SPAN), flush=True)
    signal = Signal()
    fit_form = band_form(signal)
    rate_forms = {rate: ErrorForm(signal, [(rate, 1.0)]) for rate in RATES}
    print("farrow_design: error forms over %.2f to %.2f samples per symbol" % RATE_RANGE, flush=True)

    # Fit without constraints, then in the symmetric form with y(0) = b
    identity = [[1.0 if i == n else 0.0 for i in range(16)] for n in range(16)]
    free = fit_form.fit([0.0] * 16, identity)
    mirror = reversed_matrix(free)
    print("farrow_design: free fit of 16 coefficients, %.2f dB" % decibels(fit_form.error(free)))
    print(show_matrix(free))
    print("    largest difference from its time reverse %.2e, mu^0 column %s"
          % (max(abs(x - y) for x, y in zip(free, mirror)), " ".join("%+.4f" % free[4 * k] for k in range(4))))
    base, directions = structured_directions()
    exact = fit(signal, fit_form)
    fitted = structured(*exact)
    print("farrow_design: symmetric fit with y(0) = b, %.2f dB" % decibels(fit_form.error(fitted)))
    print("    u = %.7f  v = %.7f  w = %.7f  z = %.7f" % tuple(exact))
    print(show_matrix(fitted))
    unit_base, unit_directions = base, [directions[0], directions[1],
                                        [p - q for p, q in zip(directions[2], directions[3])]]
    unit = fit_form.fit(unit_base, unit_directions)
    unit_matrix = [b + sum(x * d[i] for x, d in zip(unit, unit_directions)) for i, b in enumerate(base)]
    print("farrow_design: with unit gain at DC as well (w = -z), %.2f dB" % decibels(fit_form.error(unit_matrix)))

    # Round the constants
    print("farrow_design: rounding u, v, w, z to a budget of %.3f LSB at |x| <= %d" % (BUDGET, FULL_SCALE),
          flush=True)
    (_adders, _total, _bound), h, g, rounded, bounds = round_constants(exact)
    tree_terms = []
    for pair, names in ((h, "h"), (g, "g")):
        print("    %s = %s" % (names, pair["form"]))
        exact_pair = form_constants(H_FORMS[pair["form"]] if names == "h" else G_FORMS[pair["form"]],
                                    *(exact[:2] if names == "h" else exact[2:]))
        letters = re.findall(r"(\w) \(", pair["form"])
        terms = 0
        for name, value, (length, integer) in zip(letters, exact_pair, pair["constants"]):
            digits = digit_adders(integer) + 1
            terms += digits
            print("      %s = %+.7f  ~ %+7d / 2**%d = %+.7f  error %.2e  %s  %d signed digits"
                  % (name, value, integer, length, integer / 2 ** length, abs(integer / 2 ** length - value),
                     digit_string(integer, length), digits))
            adders, steps = chain(integer)
            if adders < digits - 1:
                print("        addition chain of %d adders: %s" % (adders, ", ".join(steps)))
        tree_terms.append(terms)
    print("    u = %.7f, v = %.7f, w = %.7f, z = %.7f after rounding" % tuple(rounded))
    print("    c1, c2, c3 move by at most %s LSB" % ", ".join("%.3f" % b for b in bounds))

    # Count the adders of one component
    operands = operand_adders(H_FORMS[h["form"]], H_SUMS)
    operands.update(operand_adders(G_FORMS[g["form"]], G_SUMS))
    window_adders = sum(operands.values())
    h_adders = tree_terms[0]
    g_adders = tree_terms[1] - 1
    print("    adders of one component: %d for the sums of the window (cycle 0), %d for h with its rounding and "
          "%d for g (cycle 1), 3 each for c2 and c1 (cycle 2), %d in all"
          % (window_adders, h_adders, g_adders, window_adders + h_adders + g_adders + 6))
    rounded_matrix = structured(*rounded)

    # Frequency-domain error at each rate
    sets = (("Lagrange", LAGRANGE), ("fitted", fitted), ("rounded", rounded_matrix))
    print("farrow_design: frequency-domain error of the signal (dB)")
    print("    rate   " + "  ".join("%9s" % name for name, _theta in sets))
    for rate in RATES:
        print("    %.2f   " % rate + "  ".join("%9.2f" % decibels(rate_forms[rate].error(theta))
                                              for _name, theta in sets))

    # Time-domain error through the fixed-point interpolators
    print("farrow_design: time-domain error of the signal (dB), %d interpolants a rate" % args.strobes)
    interpolators = (("Lagrange", matrix_interpolator(LAGRANGE)), ("fitted", matrix_interpolator(fitted)),
                     ("release 1.1", lagrange_fixed), ("model", model.farrow))
    print("    rate   " + "  ".join("%11s" % name for name, _f in interpolators), flush=True)
    for rate in RATES:
        errors = time_domain(rate, [f for _name, f in interpolators], args.strobes, args.seed)
        print("    %.2f   " % rate + "  ".join("%11.2f" % decibels(e) for e in errors), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
