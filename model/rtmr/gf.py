# GF(2^8) arithmetic

FIELD_POLY = 0x11D
ORDER = 255

EXP = [0] * (2 * ORDER)
LOG = [0] * 256

# Build power and logarithm tables
_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _power in range(ORDER, 2 * ORDER):
    EXP[_power] = EXP[_power - ORDER]


def alpha(power):
    return EXP[power % ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(2^8)")
    return EXP[(ORDER - LOG[a]) % ORDER]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def power(a, exponent):
    if a == 0:
        return 1 if exponent == 0 else 0
    return EXP[(LOG[a] * exponent) % ORDER]


def mul_slow(a, b):
    """Shift-and-add product, independent of the tables."""
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= FIELD_POLY
    return product


def eval_high_first(coefficients, x):
    """Horner evaluation, highest degree first."""
    result = 0
    for coefficient in coefficients:
        result = mul(result, x) ^ coefficient
    return result


def eval_low_first(coefficients, x):
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result
