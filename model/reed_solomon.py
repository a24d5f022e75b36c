from dataclasses import dataclass

from galois import EXPONENT, LOGARITHM, alpha, evaluate, inverse, multiply

PARITY = 16
CAPABILITY = 8
LATE_LIMIT = 198


def _generator():
    # coefficients from the highest degree down
    polynomial = [1]
    for root in range(PARITY):
        factor = alpha(root)
        product = polynomial + [0]
        for index, coefficient in enumerate(polynomial):
            product[index + 1] ^= multiply(coefficient, factor)
        polynomial = product
    return polynomial


GENERATOR = _generator()


def encode(data):
    if not 1 <= len(data) <= 255 - PARITY:
        raise ValueError("data length %d" % len(data))
    remainder = list(data) + [0] * PARITY
    for index in range(len(data)):
        lead = remainder[index]
        if lead:
            for offset in range(1, PARITY + 1):
                remainder[index + offset] ^= multiply(GENERATOR[offset], lead)
    return list(data) + remainder[len(data):]


def syndromes(codeword):
    values = []
    for exponent in range(PARITY):
        root = alpha(exponent)
        value = 0
        for byte in codeword:
            value = multiply(value, root) ^ byte
        values.append(value)
    return values


def ribm(syndrome):
    size = 3 * CAPABILITY + 1
    delta = list(syndrome) + [0] * (size + 1 - PARITY)
    delta[3 * CAPABILITY] = 1
    theta = delta[:size]
    gamma = 1
    k = 0
    for _ in range(PARITY):
        discrepancy = delta[0]
        updated = [multiply(gamma, delta[index + 1]) ^ multiply(discrepancy, theta[index])
                   for index in range(size)] + [0]
        if discrepancy != 0 and k >= 0:
            theta = delta[1:size + 1]
            gamma = discrepancy
            k = -k - 1
        else:
            k += 1
        delta = updated
    locator = delta[CAPABILITY:2 * CAPABILITY + 1]
    evaluator = delta[:CAPABILITY]
    degree = (PARITY - k) // 2
    return locator, evaluator, degree


def _at_position(coefficients, position):
    # evaluates at alpha^-position
    result = 0
    for index, coefficient in enumerate(coefficients):
        if coefficient:
            result ^= EXPONENT[(LOGARITHM[coefficient] - position * index) % 255]
    return result


@dataclass
class Decoded:
    codeword: list
    degree: int
    roots: list
    late: bool
    failed: bool
    zero: bool

    @property
    def data(self):
        return self.codeword[:len(self.codeword) - PARITY]

    @property
    def corrected(self):
        return 0 if self.failed else self.degree


def decode(received, late=False):
    length = len(received)
    syndrome = syndromes(received)
    locator, evaluator, degree = ribm(syndrome)
    roots = [position for position in range(length) if _at_position(locator, position) == 0]
    failed = late or degree > CAPABILITY or len(roots) != degree
    codeword = list(received)
    if degree <= CAPABILITY and not late:
        derivative = [locator[index] if index % 2 else 0 for index in range(1, CAPABILITY + 1)]
        for position in roots:
            if position < PARITY:
                continue
            x = alpha(-position)
            value = multiply(multiply(alpha(-15 * position), evaluate(evaluator, x)),
                             inverse(evaluate(derivative, x)))
            codeword[length - 1 - position] ^= value
    return Decoded(codeword, degree, roots, late, failed, not any(syndrome))


def codeword_lengths(length):
    full, remainder = divmod(length, 255)
    if 0 < remainder <= PARITY:
        raise ValueError("burst length %d leaves a codeword of %d bytes" % (length, remainder))
    return [255] * full + ([remainder] if remainder else [])


def data_length(length, fec):
    if not fec:
        return length
    return sum(size - PARITY for size in codeword_lengths(length))
