#!/usr/bin/env python3
"""FEC domain vectors: stimulus and expected output for tb_fec."""

import argparse
import os
import random

BLOCK_WORDS = 120
DATA_SYMBOLS = 224
CODE_SYMBOLS = 240
PARITY_SYMBOLS = 16
CORRECTABLE = 8
SYNC_FIELD = [0xB5, 0x2E, 0x47, 0xD8]

# GF(2^8) with p(x) = x^8 + x^4 + x^3 + x^2 + 1
EXP = [0] * 512
LOG = [0] * 256
value = 1
for power in range(255):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= 0x11D
for power in range(255, 512):
    EXP[power] = EXP[power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    return EXP[255 - LOG[a]]


def poly_eval(coeffs, x):
    """Evaluate sum coeffs[j] x^j."""
    result = 0
    for coeff in reversed(coeffs):
        result = mul(result, x) ^ coeff
    return result


# Generator g(x) = prod (x + alpha^i), i = 0..15, low coefficient first
GENERATOR = [1]
for root in range(PARITY_SYMBOLS):
    product = [0] * (len(GENERATOR) + 1)
    for j, coeff in enumerate(GENERATOR):
        product[j] ^= mul(coeff, EXP[root])
        product[j + 1] ^= coeff
    GENERATOR = product


def encode(data):
    """Parity of 224 data symbols, symbol 224 first."""
    remainder = [0] * PARITY_SYMBOLS
    for symbol in data:
        feedback = symbol ^ remainder[15]
        for i in range(15, 0, -1):
            remainder[i] = remainder[i - 1] ^ mul(GENERATOR[i], feedback)
        remainder[0] = mul(GENERATOR[0], feedback)
    return [remainder[15 - k] for k in range(PARITY_SYMBOLS)]


def syndromes(code):
    result = []
    for i in range(2 * CORRECTABLE):
        accumulator = 0
        for symbol in code:
            accumulator = mul(accumulator, EXP[i]) ^ symbol
        result.append(accumulator)
    return result


def berlekamp_massey(synd):
    locator = [1] + [0] * 16
    previous = [1] + [0] * 16
    length = 0
    shift = 1
    last_discrepancy = 1
    for n in range(2 * CORRECTABLE):
        discrepancy = synd[n]
        for j in range(1, length + 1):
            discrepancy ^= mul(locator[j], synd[n - j])
        if discrepancy == 0:
            shift += 1
            continue
        scale = mul(discrepancy, inv(last_discrepancy))
        updated = locator[:]
        for j in range(17 - shift):
            updated[j + shift] ^= mul(scale, previous[j])
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            last_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = updated
    return locator, length


def decode(code):
    """Error values the search reports, and whether the codeword is uncorrectable."""
    synd = syndromes(code)
    errors = {}
    if not any(synd):
        return errors, False, 0
    locator, length = berlekamp_massey(synd)
    degree = max(j for j in range(17) if locator[j])
    evaluator = [0] * 16
    for i in range(16):
        for j in range(i + 1):
            evaluator[i] ^= mul(locator[j], synd[i - j])
    derivative = [locator[j] if j % 2 == 1 else 0 for j in range(1, 17)]
    for position in range(CODE_SYMBOLS):
        location = EXP[CODE_SYMBOLS - 1 - position]
        inverse = inv(location)
        if poly_eval(locator, inverse) == 0:
            numerator = mul(location, poly_eval(evaluator, inverse))
            errors[position] = mul(numerator, inv(poly_eval(derivative, inverse)))
    uncorrectable = length > CORRECTABLE or degree != length or len(errors) != degree
    return errors, uncorrectable, length


class Block:
    def __init__(self, rng, hop=None):
        self.lanes = []
        for lane in range(4):
            data = [rng.randrange(256) for _ in range(DATA_SYMBOLS)]
            data[0] = SYNC_FIELD[lane]
            data[1] = rng.randrange(128)
            self.lanes.append(data)
        if hop is not None:
            self.lanes[3][1] = hop
        self.errors = [dict() for _ in range(4)]

    def inject(self, lane, positions, rng):
        for position in positions:
            self.errors[lane][position] = rng.randrange(1, 256)


def words_of(lanes):
    words = []
    for w in range(BLOCK_WORDS):
        word = 0
        for lane in range(4):
            word |= lanes[lane][2 * w] << (8 * lane)
            word |= lanes[lane][2 * w + 1] << (8 * (lane + 4))
        words.append(word)
    return words


def expected_block(block, hop_rewrite):
    received = []
    sent = []
    corrected = 0
    uncorrectable = 0
    for lane in range(4):
        code = block.lanes[lane] + encode(block.lanes[lane])
        for position, error in block.errors[lane].items():
            code[position] ^= error
        received.append(code)
        errors, bad, _ = decode(code)
        data = code[:DATA_SYMBOLS]
        for position, error in errors.items():
            if position < DATA_SYMBOLS:
                data[position] ^= error
        if not bad:
            assert data == block.lanes[lane], "decoder model disagrees with injected errors"
            corrected += len(errors)
        else:
            uncorrectable += 1
        if lane == 3 and hop_rewrite:
            data[1] = (data[1] & 0x80) | ((data[1] + 1) & 0x7F)
        parity = encode(data)
        if bad:
            parity = [symbol ^ 0xFF for symbol in parity]
        sent.append(data + parity)
    return words_of(received), words_of(sent), corrected, uncorrectable


def uncorrectable_pattern(rng, block, lane, count, roots):
    """Pick count error positions whose decode finds exactly roots roots."""
    for _ in range(5000):
        positions = rng.sample(range(CODE_SYMBOLS), count)
        values = {position: rng.randrange(1, 256) for position in positions}
        code = block.lanes[lane] + encode(block.lanes[lane])
        for position, error in values.items():
            code[position] ^= error
        errors, bad, length = decode(code)
        if bad and length <= CORRECTABLE and len(errors) == roots:
            block.errors[lane] = values
            return
    raise RuntimeError("no uncorrectable pattern found")


def build_scenario(rng):
    """List of (gap before word 0, block, hop_rewrite, label, words sent).

    A block of None is a reset of the FEC domain after the gap. Words sent
    below 120 cut the block short with a reset.
    """
    scenario = []

    block = Block(rng)
    scenario.append((5, block, 1, "clean", BLOCK_WORDS))

    block = Block(rng)
    for lane in range(4):
        block.inject(lane, rng.sample(range(CODE_SYMBOLS), 1), rng)
    scenario.append((0, block, 1, "one error per lane", BLOCK_WORDS))

    block = Block(rng)
    for lane, count in enumerate([2, 3, 4, 5]):
        block.inject(lane, rng.sample(range(CODE_SYMBOLS), count), rng)
    scenario.append((37, block, 1, "two to five errors", BLOCK_WORDS))

    block = Block(rng)
    for lane, count in enumerate([6, 7, 8]):
        block.inject(lane, rng.sample(range(CODE_SYMBOLS), count), rng)
    block.inject(3, [1] + rng.sample(range(2, CODE_SYMBOLS), 7), rng)
    scenario.append((0, block, 1, "six to eight errors, header hit", BLOCK_WORDS))

    # Burst over the end of one block and the start of the next
    block = Block(rng)
    for lane in range(4):
        block.inject(lane, range(CODE_SYMBOLS - 8, CODE_SYMBOLS), rng)
    scenario.append((150, block, 1, "eight errors at the end", BLOCK_WORDS))
    block = Block(rng)
    for lane in range(4):
        block.inject(lane, range(8), rng)
    scenario.append((0, block, 1, "eight errors at the start", BLOCK_WORDS))

    block = Block(rng)
    uncorrectable_pattern(rng, block, 0, 9, 0)
    uncorrectable_pattern(rng, block, 1, 12, 0)
    block.inject(2, rng.sample(range(CODE_SYMBOLS), 8), rng)
    uncorrectable_pattern(rng, block, 3, 20, 0)
    scenario.append((0, block, 1, "three uncorrectable lanes", BLOCK_WORDS))

    block = Block(rng)
    uncorrectable_pattern(rng, block, 2, 10, 1)
    block.inject(0, rng.sample(range(CODE_SYMBOLS), 3), rng)
    scenario.append((1, block, 1, "uncorrectable lane with one root", BLOCK_WORDS))

    block = Block(rng)
    block.inject(3, [1, 2, 100], rng)
    scenario.append((0, block, 0, "rewrite off", BLOCK_WORDS))

    block = Block(rng, hop=0xFF)
    scenario.append((260, block, 1, "hop count wraps, bit 7 kept", BLOCK_WORDS))

    block = Block(rng, hop=0x7F)
    for lane in range(4):
        uncorrectable_pattern(rng, block, lane, 9 + lane, 0)
    scenario.append((0, block, 1, "four uncorrectable lanes", BLOCK_WORDS))

    # Reset during the output of a block, then during the input of one
    block = Block(rng)
    block.inject(1, rng.sample(range(CODE_SYMBOLS), 5), rng)
    scenario.append((300, block, 1, "cut off at the output", BLOCK_WORDS))
    scenario.append((130, None, 1, "reset", 3))
    block = Block(rng)
    scenario.append((20, block, 1, "after a reset", BLOCK_WORDS))
    block = Block(rng)
    scenario.append((300, block, 1, "cut off at the input", 60))
    block = Block(rng)
    block.inject(0, rng.sample(range(CODE_SYMBOLS), 8), rng)
    scenario.append((10, block, 1, "after a reset", BLOCK_WORDS))

    for index in range(4):
        block = Block(rng)
        for lane in range(4):
            block.inject(lane, rng.sample(range(CODE_SYMBOLS), rng.randrange(9)), rng)
        scenario.append((rng.choice([0, 0, 3, 90]), block, rng.randrange(2), "random %d" % index, BLOCK_WORDS))

    return scenario


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.outdir, exist_ok=True)

    # Each cycle: reset, hop rewrite, first, valid, word. The expected words
    # and counts of a block that a reset cuts stay in the lists, and the
    # testbench skips them.
    stimulus = []
    expected = []
    stats = []
    resets = 0
    for gap, block, hop_rewrite, label, words in build_scenario(rng):
        stimulus.extend([(0, 0, 0, hop_rewrite, 0)] * gap)
        if block is None:
            stimulus.extend([(1, 0, 0, hop_rewrite, 0)] * words)
            resets += 1
            print("reset for %d cycles" % words)
            continue
        received, sent, corrected, uncorrectable = expected_block(block, hop_rewrite)
        for w, word in enumerate(received[:words]):
            stimulus.append((0, 1 if w == 0 else 0, 1, hop_rewrite, word))
        if words < BLOCK_WORDS:
            stimulus.extend([(1, 0, 0, hop_rewrite, 0)] * 3)
            resets += 1
        expected.extend(sent)
        stats.append((corrected, uncorrectable))
        counts = [len(errors) for errors in block.errors]
        print("block %2d: %-34s errors %-16s corrected %2d uncorrectable %d"
              % (len(stats) - 1, label, counts, corrected, uncorrectable))

    # Hold the configuration of the last block while the pipeline drains
    stimulus.extend([(0, 0, 0, stimulus[-1][3], 0)] * 400)

    with open(os.path.join(args.outdir, "stimulus.hex"), "w") as out:
        for reset, first, valid, hop_rewrite, word in stimulus:
            out.write("%x%016x\n" % ((reset << 3) | (hop_rewrite << 2) | (first << 1) | valid, word))
    with open(os.path.join(args.outdir, "expected.hex"), "w") as out:
        for word in expected:
            out.write("%016x\n" % word)
    with open(os.path.join(args.outdir, "stats.hex"), "w") as out:
        for corrected, uncorrectable in stats:
            out.write("%03x\n" % ((corrected << 3) | uncorrectable))
    with open(os.path.join(args.outdir, "counts.txt"), "w") as out:
        out.write("%d %d %d %d\n" % (len(stimulus), len(expected), len(stats), resets))
    print("%d cycles of stimulus, %d blocks" % (len(stimulus), len(stats)))


if __name__ == "__main__":
    main()
