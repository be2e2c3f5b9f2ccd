#!/usr/bin/env python3
"""Decoder reference model for the solver and search benches"""

import argparse
import os
import random
import sys

FIELD_POLY = 0x11D
CODE_SYMBOLS = 240
DATA_SYMBOLS = 224
PARITY = 16
T = 8

EXP = [0] * 510
LOG = [0] * 256
_value = 1
for _i in range(255):
    EXP[_i] = _value
    LOG[_value] = _i
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _i in range(255, 510):
    EXP[_i] = EXP[_i - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        return 0
    return EXP[(255 - LOG[a]) % 255]


def power(n):
    return EXP[n % 255]


def evaluate(poly, x):
    """Evaluate a polynomial given lowest coefficient first."""
    y = 0
    for c in reversed(poly):
        y = mul(y, x) ^ c
    return y


def poly_mul(a, b):
    out = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        for j, y in enumerate(b):
            out[i + j] ^= mul(x, y)
    return out


def degree(poly):
    d = -1
    for i, c in enumerate(poly):
        if c:
            d = i
    return d


# Code

def generator():
    g = [1]
    for i in range(PARITY):
        g = poly_mul(g, [power(i), 1])
    return g


GENERATOR = generator()


def encode(message):
    """Symbols in transmission order; symbol s is the coefficient of x^(239-s)."""
    assert len(message) == DATA_SYMBOLS
    remainder = [0] * PARITY
    top = GENERATOR[::-1]
    for m in message:
        feedback = m ^ remainder[0]
        remainder = remainder[1:] + [0]
        for j in range(PARITY):
            remainder[j] ^= mul(feedback, top[j + 1])
    return list(message) + remainder


def syndromes(word):
    return [
        evaluate(list(reversed(word)), power(i)) for i in range(PARITY)
    ]


# Decoder

def berlekamp_massey(s):
    """Return Lambda with Lambda_0 = 1 and the register length L."""
    current = [1] + [0] * (2 * T)
    previous = [1] + [0] * (2 * T)
    length = 0
    shift = 1
    scale = 1
    for n in range(2 * T):
        d = s[n]
        for i in range(1, length + 1):
            d ^= mul(current[i], s[n - i])
        if d == 0:
            shift += 1
            continue
        factor = mul(d, inv(scale))
        update = list(current)
        for i in range(len(previous) - shift):
            update[i + shift] ^= mul(factor, previous[i])
        if 2 * length <= n:
            previous = current
            length = n + 1 - length
            scale = d
            shift = 1
        else:
            shift += 1
        current = update
    return current, length


def high_evaluator(lam, s):
    """Coefficients 16 to 23 of Lambda(x) S(x)."""
    product = poly_mul(lam[:T + 1], s)
    product += [0] * (3 * T)
    return product[2 * T:3 * T]


def search(lam, om):
    """Error values, verdict and count for the solver's evaluator.

    The solver's Omega is the part of Lambda(x) S(x) above x^15, so
    e = X^(1-2t) Omega(X^-1) / Lambda'(X^-1) at each root, and a zero
    derivative gives a zero value because the inverse of 0 is taken as 0.
    """
    derivative = [lam[j] if j % 2 else 0 for j in range(1, len(lam))]
    values = [0] * CODE_SYMBOLS
    roots = 0
    for s in range(CODE_SYMBOLS):
        x = power(s - (CODE_SYMBOLS - 1))
        if evaluate(lam, x) != 0:
            continue
        roots += 1
        factor = power((2 * T - 1) * (s - (CODE_SYMBOLS - 1)))
        values[s] = mul(mul(factor, evaluate(om, x)), inv(evaluate(derivative, x)))
    d = degree(lam)
    uncorrectable = d < 0 or roots != d
    corrected = sum(1 for v in values if v)
    return values, uncorrectable, corrected


def classic_values(lam, s):
    """Forney with Omega = Lambda S mod x^16 and b = 0, for cross-checking."""
    omega = poly_mul(lam, s)[:2 * T]
    derivative = [lam[j] if j % 2 else 0 for j in range(1, len(lam))]
    values = {}
    for pos in range(CODE_SYMBOLS):
        x = power(pos - (CODE_SYMBOLS - 1))
        if evaluate(lam, x) == 0:
            big_x = power(CODE_SYMBOLS - 1 - pos)
            values[pos] = mul(mul(big_x, evaluate(omega, x)), inv(evaluate(derivative, x)))
    return values


def decode(s, length_rule=True):
    """Expected solver result and search result for one lane.

    The solver gives Lambda = 0 when deg Lambda exceeds 8 or, under the
    length rule, differs from the register length.
    """
    lam, length = berlekamp_massey(s)
    failed = degree(lam) > T or (length_rule and degree(lam) != length)
    if degree(lam) > T:
        lam = [0] * (T + 1)
        om = [0] * T
    else:
        lam = lam[:T + 1]
        om = high_evaluator(lam, s)
    if failed:
        lam = [0] * (T + 1)
    values, uncorrectable, corrected = search(lam, om)
    return lam, om, failed, values, uncorrectable, corrected


# Vector files

def hex_line(byte_list):
    """Byte 0 is the least significant byte of the line."""
    return "".join("%02x" % b for b in reversed(byte_list))


def error_line(values, uncorrectable, corrected):
    return hex_line(list(values) + [int(uncorrectable), corrected])


def received_word(rng, error_count, positions=None):
    message = [rng.randrange(256) for _ in range(DATA_SYMBOLS)]
    word = encode(message)
    if any(syndromes(word)):
        sys.exit("model: encoder output is not a codeword")
    if positions is None:
        positions = rng.sample(range(CODE_SYMBOLS), error_count)
    errors = {p: rng.randrange(1, 256) for p in positions}
    for p, v in errors.items():
        word[p] ^= v
    return word, errors


def check_correctable(s, errors, result):
    lam, om, overflow, values, uncorrectable, corrected = result
    truth = [errors.get(p, 0) for p in range(CODE_SYMBOLS)]
    classic = classic_values(lam, s)
    same = all(classic.get(p, 0) == truth[p] for p in range(CODE_SYMBOLS))
    if overflow or uncorrectable or values != truth or corrected != len(errors) or not same:
        sys.exit("model: a pattern of %d errors was not recovered" % len(errors))


# Lanes whose syndromes are changed after the errors: (block, lane): (errors, syndrome)
# where None draws it at random. Changing S0 of 4 errors keeps Lambda and Omega
# and raises L to 5.
CHANGED_LANES = {
    (6, 2): (4, 0),
    (7, 3): (7, 0),
    (8, 0): (1, 0),
    (9, 1): (None, None),
    (10, 2): (None, None),
    (11, 3): (None, None),
    (12, 0): (None, None),
}


def short_locator(rng, count, index):
    """Syndromes of a correctable pattern with one syndrome changed, drawn
    until deg Lambda is below the register length and the root count alone
    would call the lane correctable."""
    for _ in range(1000):
        word, _ = received_word(rng, count or rng.randrange(1, T + 1))
        s = syndromes(word)
        s[rng.randrange(PARITY) if index is None else index] ^= rng.randrange(1, 256)
        lam, length = berlekamp_massey(s)
        if degree(lam) != length and not decode(s, length_rule=False)[4]:
            return s
    sys.exit("model: no syndromes with deg Lambda below L found for %s errors" % count)


def write_kes(folder, seed, cases, flip):
    rng = random.Random(seed)
    syndrome_lines = []
    expected_lines = []
    error_lines = []
    miscorrected = 0
    overflows = 0
    short = 0
    for n in range(cases):
        lanes_s = []
        lanes_expected = []
        for lane in range(4):
            count = (n + 3 * lane) % 11
            positions = None
            if n == 0 and lane == 0:
                positions = [0, CODE_SYMBOLS - 1]
            if n == 1 and lane == 1:
                positions = list(range(8))
            if n == 2 and lane == 2:
                positions = list(range(CODE_SYMBOLS - 8, CODE_SYMBOLS))
            word, errors = received_word(rng, count, positions)
            s = syndromes(word)

            # Use syndromes of heavier patterns that drive deg Lambda past 8
            heavy = (n, lane) in ((3, 3), (4, 0), (5, 1))
            if heavy:
                zeros = {3: 15, 4: 11, 5: 13}[n]
                s = [0] * zeros + [rng.randrange(1, 256) for _ in range(PARITY - zeros)]

            # Raise the register length above deg Lambda by changing one syndrome
            changed = (n, lane) in CHANGED_LANES
            if changed:
                s = short_locator(rng, *CHANGED_LANES[(n, lane)])
            result = decode(s)
            lam, om, failed, values, uncorrectable, corrected = result
            if changed and not (failed and uncorrectable):
                sys.exit("model: block %d lane %d has L above deg Lambda and was not flagged" % (n, lane))
            if not changed and not heavy and len(errors) <= T:
                check_correctable(s, errors, result)
            elif not uncorrectable:
                miscorrected += 1

            # Every lane called correctable must leave as a codeword
            if not uncorrectable and syndromes(values) != s:
                sys.exit("model: block %d lane %d called correctable is not a codeword after correction"
                         % (n, lane))
            lanes_s.append(s)
            if failed and degree(berlekamp_massey(s)[0]) > T:
                overflows += 1
            elif failed:
                short += 1
            lanes_expected += lam + om + [int(failed)]
            error_lines.append(error_line(values, uncorrectable, corrected))
        flat = [b for s in lanes_s for b in s]
        if flip and n == cases // 2:
            flat[2 * PARITY - 1] ^= 0x01
        syndrome_lines.append(hex_line(flat))
        expected_lines.append(hex_line(lanes_expected))
    write_lines(folder, "kes_syndromes.hex", syndrome_lines)
    write_lines(folder, "kes_expected.hex", expected_lines)
    write_lines(folder, "kes_errors.hex", error_lines)
    write_lines(folder, "kes_count.hex", ["%08x" % cases])
    print("model: %d blocks of four lanes, 0 to 10 errors per lane" % cases)
    print("model: %d lanes with deg Lambda over %d, %d with deg Lambda below L, %d miscorrected"
          % (overflows, T, short, miscorrected))


def roots_polynomial(exponents, scale=1):
    """Lambda(x) = scale * prod (1 + alpha^e x), lowest coefficient first."""
    lam = [scale]
    for e in exponents:
        lam = poly_mul(lam, [1, power(e)])
    return lam + [0] * (T + 1 - len(lam))


def chien_cases(rng):
    """(name, Lambda, Omega) pairs."""
    cases = []

    # Decoded patterns with a scale, as the solver gives them. The length rule
    # is left out so that some heavy patterns still bring a locator.
    for count in list(range(0, T + 1)) + [9, 10, 9, 10, 12, 16]:
        word, _ = received_word(rng, count)
        s = syndromes(word)
        lam, om, _, _, _, _ = decode(s, length_rule=False)
        scale = rng.randrange(1, 256)
        lam = [mul(scale, c) for c in lam]
        om = [mul(scale, c) for c in om]
        cases.append(("%d errors" % count, lam, om))

    # Locations at both ends of the codeword
    exponents = [CODE_SYMBOLS - 1 - p for p in (0, 1, CODE_SYMBOLS - 2, CODE_SYMBOLS - 1)]
    cases.append(("end positions", roots_polynomial(exponents, 7), rand_poly(rng, T)))

    # A root outside the shortened code
    exponents = [CODE_SYMBOLS - 1 - p for p in (3, 100)] + [245]
    cases.append(("root beyond 240", roots_polynomial(exponents, 1), rand_poly(rng, T)))

    # A double root
    exponents = [CODE_SYMBOLS - 1 - p for p in (50, 50, 60)]
    cases.append(("double root", roots_polynomial(exponents, 3), rand_poly(rng, T)))

    # Eight roots where one error value is zero
    positions = rng.sample(range(CODE_SYMBOLS), T)
    exponents = [CODE_SYMBOLS - 1 - p for p in positions]
    om = roots_polynomial([CODE_SYMBOLS - 1 - positions[0]], 9)[:T]
    cases.append(("zero error value", roots_polynomial(exponents, 5), om))

    # Degenerate locators
    cases.append(("zero locator", [0] * (T + 1), rand_poly(rng, T)))
    cases.append(("constant locator", [0x5A] + [0] * T, rand_poly(rng, T)))
    cases.append(("no constant term", [0] + rand_poly(rng, T), rand_poly(rng, T)))
    for k in range(4):
        cases.append(("random %d" % k, rand_poly(rng, T + 1), rand_poly(rng, T)))
    return cases


def rand_poly(rng, length):
    return [rng.randrange(256) for _ in range(length)]


def write_chien(folder, seed, flip):
    rng = random.Random(seed)
    input_lines = []
    error_lines = []
    names = []
    for n, (name, lam, om) in enumerate(chien_cases(rng)):
        values, uncorrectable, corrected = search(lam, om)
        input_lines.append(hex_line(lam + om))
        if flip and n == 3:
            position = next((p for p, v in enumerate(values) if v), 17)
            values = list(values)
            values[position] ^= 0x01
        error_lines.append(error_line(values, uncorrectable, corrected))
        names.append("%s: %d values, %s" % (
            name, corrected, "uncorrectable" if uncorrectable else "correctable"))
    write_lines(folder, "chien_inputs.hex", input_lines)
    write_lines(folder, "chien_errors.hex", error_lines)
    write_lines(folder, "chien_count.hex", ["%08x" % len(input_lines)])
    for n, text in enumerate(names):
        print("model: case %2d  %s" % (n, text))


def write_lines(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("unit", choices=["kes", "chien_forney"])
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=24)
    parser.add_argument("--flip", action="store_true",
                        help="flip one bit of one syndrome (kes) or one expected value (chien_forney)")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    if args.unit == "kes":
        write_kes(args.folder, args.seed, args.cases, args.flip)
    else:
        write_chien(args.folder, args.seed, args.flip)


if __name__ == "__main__":
    main()
