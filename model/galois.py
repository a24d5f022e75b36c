PRIMITIVE = 0x11D

EXPONENT = [0] * 510
LOGARITHM = [0] * 256

_value = 1
for _power in range(255):
    EXPONENT[_power] = _value
    EXPONENT[_power + 255] = _value
    LOGARITHM[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXPONENT[LOGARITHM[a] + LOGARITHM[b]]


def inverse(a):
    # the decoder takes the inverse of zero as zero
    if a == 0:
        return 0
    return EXPONENT[(255 - LOGARITHM[a]) % 255]


def alpha(exponent):
    return EXPONENT[exponent % 255]


def power(a, exponent):
    if a == 0:
        return 1 if exponent == 0 else 0
    return EXPONENT[(LOGARITHM[a] * exponent) % 255]


def evaluate(coefficients, x):
    # coefficients[i] belongs to x^i
    result = 0
    for coefficient in reversed(coefficients):
        result = multiply(result, x) ^ coefficient
    return result


def multiply_carryless(a, b):
    product = 0
    for bit in range(8):
        if b >> bit & 1:
            product ^= a << bit
    for bit in range(14, 7, -1):
        if product >> bit & 1:
            product ^= PRIMITIVE << (bit - 8)
    return product
