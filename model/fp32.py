"""Binary32 addition of the reduction path, bit for bit as the specification."""

CANONICAL_NAN = 0x7FC00000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000

EXPONENT_MAX = 0xFF
FRACTION_BITS = 23
HIDDEN_BIT = 1 << FRACTION_BITS

# Guard, round and sticky bits below the 24-bit significand
EXTRA_BITS = 3


def unpack(word):
    sign = (word >> 31) & 1
    exponent = (word >> FRACTION_BITS) & EXPONENT_MAX
    fraction = word & (HIDDEN_BIT - 1)
    return sign, exponent, fraction


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << FRACTION_BITS) | fraction


def signed_zero(sign):
    return NEGATIVE_ZERO if sign else POSITIVE_ZERO


def signed_infinity(sign):
    return pack(sign, EXPONENT_MAX, 0)


def is_nan(word):
    _, exponent, fraction = unpack(word)
    return exponent == EXPONENT_MAX and fraction != 0


def is_infinity(word):
    _, exponent, fraction = unpack(word)
    return exponent == EXPONENT_MAX and fraction == 0


def flush_input(word):
    sign, exponent, _ = unpack(word)
    if exponent == 0:
        return signed_zero(sign)
    return word


def shift_right_sticky(value, distance):
    if distance == 0:
        return value
    if distance >= value.bit_length():
        return 1 if value else 0
    sticky = 1 if value & ((1 << distance) - 1) else 0
    return (value >> distance) | sticky


def add(a, b):
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF

    # Rule 1: zero or subnormal inputs read as signed zero
    a = flush_input(a)
    b = flush_input(b)

    # Rule 2: NaN inputs
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN

    # Rule 3: infinities
    if is_infinity(a) and is_infinity(b):
        return a if a == b else CANONICAL_NAN
    if is_infinity(a):
        return a
    if is_infinity(b):
        return b

    # Rule 4: zeros
    a_is_zero = (a & 0x7FFFFFFF) == 0
    b_is_zero = (b & 0x7FFFFFFF) == 0
    if a_is_zero and b_is_zero:
        return NEGATIVE_ZERO if a == NEGATIVE_ZERO and b == NEGATIVE_ZERO else POSITIVE_ZERO
    if a_is_zero:
        return b
    if b_is_zero:
        return a

    # Both normal from here on
    return add_normals(a, b)


def add_normals(a, b):
    a_sign, a_exponent, a_fraction = unpack(a)
    b_sign, b_exponent, b_fraction = unpack(b)
    a_significand = (a_fraction | HIDDEN_BIT) << EXTRA_BITS
    b_significand = (b_fraction | HIDDEN_BIT) << EXTRA_BITS

    # Larger magnitude first
    if (b_exponent, b_significand) > (a_exponent, a_significand):
        a_sign, a_exponent, a_significand, b_sign, b_exponent, b_significand = (
            b_sign, b_exponent, b_significand, a_sign, a_exponent, a_significand)

    # Align
    b_significand = shift_right_sticky(b_significand, a_exponent - b_exponent)
    sign = a_sign
    exponent = a_exponent

    # Add or subtract magnitudes
    if a_sign == b_sign:
        significand = a_significand + b_significand
    else:
        significand = a_significand - b_significand

    # Rule 5: exact cancellation
    if significand == 0:
        return POSITIVE_ZERO

    # Normalize to 24 + 3 bits
    top_bit = FRACTION_BITS + EXTRA_BITS
    if significand >> (top_bit + 1):
        significand = shift_right_sticky(significand, 1)
        exponent += 1
    while not significand >> top_bit:
        significand <<= 1
        exponent -= 1

    # Round to nearest, ties to even
    low_bits = significand & ((1 << EXTRA_BITS) - 1)
    significand >>= EXTRA_BITS
    halfway = 1 << (EXTRA_BITS - 1)
    if low_bits > halfway or (low_bits == halfway and significand & 1):
        significand += 1
    if significand >> (FRACTION_BITS + 1):
        significand >>= 1
        exponent += 1

    # Rule 6: overflow and tiny results
    if exponent >= EXPONENT_MAX:
        return signed_infinity(sign)
    if exponent <= 0:
        return signed_zero(sign)
    return pack(sign, exponent, significand & (HIDDEN_BIT - 1))


def add_pair(own, partner):
    """Element-wise sum of two 64-bit reduction flits (element 0 in bits 31:0)."""
    low = add(own & 0xFFFFFFFF, partner & 0xFFFFFFFF)
    high = add(own >> 32, partner >> 32)
    return (high << 32) | low
