# Fixed-point helpers


def mask(bits):
    return (1 << bits) - 1


# Wrap to the given width
def wrap(value, bits):
    """Two's complement wrap to a signed value of the given width."""
    value &= mask(bits)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap_unsigned(value, bits):
    return value & mask(bits)


# Clamp to the signed range
def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def saturate_unsigned(value, bits):
    return max(0, min(mask(bits), value))


# Shift right as the RTL does
def shift_right(value, amount):
    """Arithmetic shift, rounding toward minus infinity like >>> on a signed vector."""
    return value >> amount


# Convert between bit patterns and numbers
def to_signed(pattern, bits):
    return wrap(pattern, bits)


def to_unsigned(value, bits):
    return value & mask(bits)


# Pick and place fields
def field(word, msb, lsb):
    return (word >> lsb) & mask(msb - lsb + 1)


def place(value, msb, lsb):
    return (value & mask(msb - lsb + 1)) << lsb
