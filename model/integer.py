# Integer and symbol ID coding

from mq import Contexts

PROCEDURES = ("IADH", "IADW", "IAEX", "IADT", "IAFS", "IADS", "IAIT", "IAID")

# prefix bits, value bits, offset
RANGES = ((0b0, 1, 2, 0), (0b10, 2, 4, 4), (0b110, 3, 6, 20), (0b1110, 4, 8, 84),
          (0b11110, 5, 12, 340), (0b11111, 5, 32, 4436))


def next_prev(prev, bit):
    if prev < 256:
        return (prev << 1) | bit
    return (((prev << 1) | bit) & 511) | 256


class IntegerContexts:
    """One 512-state table per procedure, IAID sized by the code length."""

    def __init__(self, symbol_code_length=0):
        self.tables = {name: Contexts(512) for name in PROCEDURES[:7]}
        self.tables["IAID"] = Contexts(1 << max(symbol_code_length, 1) if symbol_code_length else 1)
        self.symbol_code_length = symbol_code_length


def decode_integer(decoder, contexts):
    """Annex A.2. Returns None for OOB."""
    prev = 1

    def bit():
        nonlocal prev
        value = decoder.decode(contexts, prev)
        prev = next_prev(prev, value)
        return value

    sign = bit()
    if not bit():
        count, offset = 2, 0
    elif not bit():
        count, offset = 4, 4
    elif not bit():
        count, offset = 6, 20
    elif not bit():
        count, offset = 8, 84
    elif not bit():
        count, offset = 12, 340
    else:
        count, offset = 32, 4436
    value = 0
    for _ in range(count):
        value = (value << 1) | bit()
    value += offset
    if sign and value == 0:
        return None
    return -value if sign else value


def encode_integer(encoder, contexts, value):
    """Encode an integer, None for OOB."""
    prev = 1

    def bit(value):
        nonlocal prev
        encoder.encode(contexts, prev, value)
        prev = next_prev(prev, value)

    if value is None:
        sign, magnitude = 1, 0
    else:
        sign, magnitude = int(value < 0), abs(value)
        if magnitude > 4436 + 0xFFFFFFFF:
            raise ValueError("integer out of range")
    for prefix, prefix_length, count, offset in RANGES:
        if magnitude - offset < (1 << count):
            break
    bit(sign)
    for i in reversed(range(prefix_length)):
        bit((prefix >> i) & 1)
    for i in reversed(range(count)):
        bit(((magnitude - offset) >> i) & 1)


def decode_symbol_id(decoder, contexts, length):
    """Annex A.3."""
    prev = 1
    for _ in range(length):
        prev = (prev << 1) | decoder.decode(contexts, prev)
    return prev - (1 << length)


def encode_symbol_id(encoder, contexts, length, value):
    prev = 1
    for i in reversed(range(length)):
        bit = (value >> i) & 1
        encoder.encode(contexts, prev, bit)
        prev = (prev << 1) | bit
