# 128-bit binary tower field

LEVELS = 7
BITS = 1 << LEVELS
MASK = (1 << BITS) - 1
TABLE_LEVEL = 3

_small_products = {}


def add(a, b):
    return a ^ b


def generator(k):
    if k < 0:
        return 1
    return 1 << (1 << k)


def mul_x(value, level=LEVELS):
    if level == 0:
        return value
    half = 1 << (level - 1)
    low = value & ((1 << half) - 1)
    high = value >> half
    return high | ((low ^ mul_x(high, level - 1)) << half)


def _karatsuba(a, b, level):
    if level == 0:
        return a & b
    if level in _small_products:
        return _small_products[level][(a << (1 << level)) | b]
    half = 1 << (level - 1)
    mask = (1 << half) - 1
    a0 = a & mask
    a1 = a >> half
    b0 = b & mask
    b1 = b >> half
    low_product = _karatsuba(a0, b0, level - 1)
    high_product = _karatsuba(a1, b1, level - 1)
    middle_product = _karatsuba(a0 ^ a1, b0 ^ b1, level - 1)
    low = low_product ^ high_product
    high = middle_product ^ low_product ^ high_product ^ mul_x(high_product, level - 1)
    return low | (high << half)


def _build_small_products():
    for level in range(1, TABLE_LEVEL + 1):
        width = 1 << level
        _small_products[level] = [
            _karatsuba(a, b, level)
            for a in range(1 << width)
            for b in range(1 << width)
        ]


# Tabulate products up to 8 bits, from the same recursion, to keep the model fast
_build_small_products()


def mul(a, b, level=LEVELS):
    limit = 1 << (1 << level)
    if not (0 <= a < limit and 0 <= b < limit):
        raise ValueError(f"operand outside level {level}")
    return _karatsuba(a, b, level)


def mul_schoolbook(a, b, level=LEVELS):
    if level == 0:
        return a & b
    half = 1 << (level - 1)
    mask = (1 << half) - 1
    a0 = a & mask
    a1 = a >> half
    b0 = b & mask
    b1 = b >> half
    low_low = mul_schoolbook(a0, b0, level - 1)
    low_high = mul_schoolbook(a0, b1, level - 1)
    high_low = mul_schoolbook(a1, b0, level - 1)
    high_high = mul_schoolbook(a1, b1, level - 1)
    low = low_low ^ high_high
    high = low_high ^ high_low ^ mul_x(high_high, level - 1)
    return low | (high << half)


def power(a, exponent, level=LEVELS):
    result = 1
    base = a
    while exponent:
        if exponent & 1:
            result = mul(result, base, level)
        base = mul(base, base, level)
        exponent >>= 1
    return result


def inverse(a, level=LEVELS):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse")
    return power(a, (1 << (1 << level)) - 2, level)
