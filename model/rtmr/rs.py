# Reed-Solomon (240,224) code

from dataclasses import dataclass, field

from . import gf

LENGTH = 240
DATA_SYMBOLS = 224
PARITY_SYMBOLS = 16
CORRECTABLE = 8
FIRST_ROOT = 0


def build_generator():
    """Coefficients of prod (x + alpha^i), highest degree first."""
    generator = [1]
    for index in range(PARITY_SYMBOLS):
        root = gf.alpha(FIRST_ROOT + index)
        product = generator + [0]
        for position in range(1, len(product)):
            product[position] ^= gf.mul(generator[position - 1], root)
        generator = product
    return generator


GENERATOR = build_generator()


def parity(data):
    """Remainder of m(x) x^16 mod g(x), symbol 224 first."""
    if len(data) != DATA_SYMBOLS:
        raise ValueError(f"expected {DATA_SYMBOLS} data symbols, got {len(data)}")
    remainder = [0] * PARITY_SYMBOLS
    for symbol in data:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for index in range(PARITY_SYMBOLS):
                remainder[index] ^= gf.mul(feedback, GENERATOR[index + 1])
    return remainder


def encode(data):
    return list(data) + parity(data)


def syndromes(code):
    """S_i = c(alpha^(FIRST_ROOT + i)); symbol 0 is the coefficient of x^239."""
    return [gf.eval_high_first(code, gf.alpha(FIRST_ROOT + index))
            for index in range(2 * CORRECTABLE)]


@dataclass
class Decoded:
    code: list
    errors: dict = field(default_factory=dict)
    uncorrectable: bool = False
    locator: list = field(default_factory=list)
    evaluator: list = field(default_factory=list)
    register_length: int = 0
    locator_degree: int = 0
    roots: int = 0

    @property
    def corrected(self):
        return 0 if self.uncorrectable else len(self.errors)


def berlekamp_massey(syndrome_values):
    """Error locator, lowest degree first, and the LFSR length."""
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for step in range(len(syndrome_values)):
        discrepancy = syndrome_values[step]
        for index in range(1, length + 1):
            if index < len(locator):
                discrepancy ^= gf.mul(locator[index], syndrome_values[step - index])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf.div(discrepancy, previous_discrepancy)
        update = [0] * shift + [gf.mul(scale, value) for value in previous]
        candidate = [0] * max(len(locator), len(update))
        for index, value in enumerate(locator):
            candidate[index] ^= value
        for index, value in enumerate(update):
            candidate[index] ^= value
        if 2 * length <= step:
            previous = locator
            length = step + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate
    return locator, length


def degree(polynomial):
    for index in range(len(polynomial) - 1, -1, -1):
        if polynomial[index]:
            return index
    return -1


def derivative(polynomial):
    """Formal derivative in characteristic 2: odd terms only."""
    return [polynomial[index] if index % 2 else 0 for index in range(1, len(polynomial))]


def decode(received):
    """Correct up to 8 symbol errors, or flag the codeword uncorrectable."""
    if len(received) != LENGTH:
        raise ValueError(f"expected {LENGTH} symbols, got {len(received)}")
    syndrome_values = syndromes(received)
    if not any(syndrome_values):
        return Decoded(code=list(received), locator=[1], evaluator=[0])

    locator, length = berlekamp_massey(syndrome_values)
    locator_degree = degree(locator)
    evaluator = [0] * (2 * CORRECTABLE)
    for i, syndrome in enumerate(syndrome_values):
        for j, coefficient in enumerate(locator):
            if i + j < 2 * CORRECTABLE:
                evaluator[i + j] ^= gf.mul(syndrome, coefficient)
    result = Decoded(code=list(received), locator=locator, evaluator=evaluator,
                     register_length=length, locator_degree=locator_degree)

    # Chien search and Forney over the 240 sent positions
    locator_slope = derivative(locator)
    errors = {}
    valid = True
    for position in range(LENGTH):
        location = gf.alpha(LENGTH - 1 - position)
        location_inverse = gf.inverse(location)
        if gf.eval_low_first(locator, location_inverse):
            continue
        result.roots += 1
        denominator = gf.eval_low_first(locator_slope, location_inverse)
        if denominator == 0:
            valid = False
            continue
        numerator = gf.eval_low_first(evaluator, location_inverse)
        value = gf.mul(gf.power(location, 1 - FIRST_ROOT),
                       gf.div(numerator, denominator))
        if value:
            errors[position] = value

    # Verdict
    # Flag deg Lambda unlike the register length too. No pattern of 8 or fewer
    # errors gives such syndromes, even when every root lies in the code.
    if (locator_degree > CORRECTABLE or locator_degree != length
            or result.roots != locator_degree or not valid):
        result.uncorrectable = True
        return result
    result.errors = errors
    for position, value in errors.items():
        result.code[position] ^= value
    return result
