"""Modular time arithmetic."""

TIME_BITS = 56
TIME_MASK = (1 << TIME_BITS) - 1
TIME_SIGN = 1 << (TIME_BITS - 1)
COUNT_BITS = 44
COUNT_MASK = (1 << COUNT_BITS) - 1
FRACTION_BITS = 12
VALUE_LIMIT = (1 << 24) - 1
COUNTER_LIMIT = 0xFFFF


def wrap(time):
    return time & TIME_MASK


def difference(later, earlier):
    return (later - earlier) & TIME_MASK


def is_negative(diff):
    return bool(diff & TIME_SIGN)


def signed(diff):
    diff &= TIME_MASK
    return diff - (1 << TIME_BITS) if diff & TIME_SIGN else diff


def earlier(first, second):
    """True when first lies before second by the sign of their modular difference."""
    return is_negative(difference(first, second))


def samples(diff):
    return (diff & TIME_MASK) >> FRACTION_BITS


def saturate(value, limit=VALUE_LIMIT):
    return max(-limit, min(limit, value))


def field(value, bits):
    return value & ((1 << bits) - 1)


def saturate_counter(value):
    return min(value, COUNTER_LIMIT)
