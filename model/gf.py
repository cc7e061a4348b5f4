FIELD_POLYNOMIAL = 0x11D
PRIMITIVE = 0x02
ORDER = 255

# EXPONENT AND LOGARITHM TABLES
EXP = [0] * (2 * ORDER)
LOG = [0] * 256
_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLYNOMIAL
for _power in range(ORDER, 2 * ORDER):
    EXP[_power] = EXP[_power - ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(256)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(256)")
    return EXP[(ORDER - LOG[a]) % ORDER]


def alpha(exponent):
    return EXP[exponent % ORDER]


def power(a, exponent):
    if a == 0:
        return 0 if exponent else 1
    return EXP[(LOG[a] * exponent) % ORDER]


def mul_bitwise(a, b):
    # shift-and-add form, kept apart from the tables as a cross-check
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= FIELD_POLYNOMIAL
    return product


# POLYNOMIALS (coefficient lists, lowest degree first)
def poly_add(p, q):
    size = max(len(p), len(q))
    return [(p[i] if i < len(p) else 0) ^ (q[i] if i < len(q) else 0) for i in range(size)]


def poly_mul(p, q):
    product = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        if a == 0:
            continue
        for j, b in enumerate(q):
            if b:
                product[i + j] ^= mul(a, b)
    return product


def poly_scale(p, factor):
    return [mul(a, factor) for a in p]


def poly_eval(p, x):
    result = 0
    for coefficient in reversed(p):
        result = mul(result, x) ^ coefficient
    return result


def poly_degree(p):
    for i in range(len(p) - 1, -1, -1):
        if p[i]:
            return i
    return -1


def poly_derivative(p):
    # only odd powers survive in characteristic 2
    return [p[i] if i % 2 == 1 else 0 for i in range(1, len(p))] or [0]
