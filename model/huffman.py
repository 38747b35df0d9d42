# Huffman tables and the table memory

# line: (prefix length, range length, range low, kind)
NORMAL, LOWER, UPPER, OOB = "normal", "lower", "upper", "oob"


def table(lines, lower=None, upper=None, oob=None):
    result = [(prefix, length, low, NORMAL) for prefix, length, low in lines]
    if lower is not None:
        result.append((lower[0], 32, lower[1], LOWER))
    if upper is not None:
        result.append((upper[0], 32, upper[1], UPPER))
    if oob is not None:
        result.append((oob, 0, 0, OOB))
    return result


# standard tables of Annex B used by text regions
STANDARD_TABLES = {
    "B.6": table(((5, 10, -2048), (4, 9, -1024), (4, 8, -512), (4, 7, -256), (5, 6, -128),
                  (5, 5, -64), (4, 5, -32), (2, 7, 0), (3, 7, 128), (3, 8, 256), (4, 9, 512),
                  (4, 10, 1024)), lower=(6, -2049), upper=(6, 2048)),
    "B.7": table(((4, 9, -1024), (3, 8, -512), (4, 7, -256), (5, 6, -128), (5, 5, -64),
                  (4, 5, -32), (4, 5, 0), (5, 5, 32), (5, 6, 64), (4, 7, 128), (3, 8, 256),
                  (3, 9, 512), (3, 10, 1024)), lower=(5, -1025), upper=(5, 2048)),
    "B.8": table(((8, 3, -15), (9, 1, -7), (8, 1, -5), (9, 0, -3), (7, 0, -2), (4, 0, -1),
                  (2, 1, 0), (5, 0, 2), (6, 0, 3), (3, 4, 4), (6, 1, 20), (4, 4, 22),
                  (4, 5, 38), (5, 6, 70), (5, 7, 134), (6, 7, 262), (7, 8, 390),
                  (6, 10, 646)), lower=(9, -16), upper=(9, 1670), oob=2),
    "B.9": table(((8, 4, -31), (9, 2, -15), (8, 2, -11), (9, 1, -7), (7, 1, -5), (4, 1, -3),
                  (3, 1, -1), (3, 1, 1), (5, 1, 3), (6, 1, 5), (3, 5, 7), (6, 2, 39),
                  (4, 5, 43), (4, 6, 75), (5, 7, 139), (5, 8, 267), (6, 8, 523),
                  (7, 9, 779), (6, 11, 1291)), lower=(9, -32), upper=(9, 3339), oob=2),
    "B.10": table(((7, 4, -21), (8, 0, -5), (7, 0, -4), (5, 0, -3), (2, 2, -2), (5, 0, 2),
                   (6, 0, 3), (7, 0, 4), (8, 0, 5), (2, 6, 6), (5, 5, 70), (6, 5, 102),
                   (6, 6, 134), (6, 7, 198), (6, 8, 326), (6, 9, 582), (6, 10, 1094),
                   (7, 11, 2118)), lower=(8, -22), upper=(8, 4166), oob=2),
    "B.11": table(((1, 0, 1), (2, 1, 2), (4, 0, 4), (4, 1, 5), (5, 1, 7), (5, 2, 9),
                   (6, 2, 13), (7, 2, 17), (7, 3, 21), (7, 4, 29), (7, 5, 45), (7, 6, 77)),
                  lower=(0, -1), upper=(7, 141)),
    "B.12": table(((1, 0, 1), (2, 0, 2), (3, 1, 3), (5, 0, 5), (5, 1, 6), (6, 1, 8), (7, 0, 10),
                   (7, 1, 11), (7, 2, 13), (7, 3, 17), (7, 4, 25), (8, 5, 41)),
                  lower=(0, -1), upper=(8, 73)),
    "B.13": table(((1, 0, 1), (3, 0, 2), (4, 0, 3), (5, 0, 4), (4, 1, 5), (3, 3, 7), (6, 1, 15),
                   (6, 2, 17), (6, 3, 21), (6, 4, 29), (6, 5, 45), (7, 6, 77)),
                  lower=(0, -1), upper=(7, 141)),
}
FS_TABLES = ("B.6", "B.7")
DS_TABLES = ("B.8", "B.9", "B.10")
DT_TABLES = ("B.11", "B.12", "B.13")


class CodeError(Exception):
    """A code that matches no table line."""


def assign_codes(prefix_lengths):
    """Canonical codes of B.3, None for length 0."""
    longest = max(prefix_lengths) if prefix_lengths else 0
    count = [0] * (longest + 1)
    for length in prefix_lengths:
        count[length] += 1
    count[0] = 0
    codes = [None] * len(prefix_lengths)
    first = 0
    for length in range(1, longest + 1):
        first = (first + count[length - 1]) << 1
        code = first
        for index, line_length in enumerate(prefix_lengths):
            if line_length == length:
                codes[index] = code
                code += 1
    return codes


class BitReader:
    def __init__(self, data, skip=0):
        self.data = bytes(data)
        self.position = skip

    def bit(self):
        index = self.position >> 3
        if index >= len(self.data):
            raise EOFError("stream ended")
        value = (self.data[index] >> (7 - (self.position & 7))) & 1
        self.position += 1
        return value

    def bits(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | self.bit()
        return value

    def align(self):
        self.position = (self.position + 7) & ~7


class BitWriter:
    def __init__(self):
        self.values = []

    def bits(self, value, count):
        for i in reversed(range(count)):
            self.values.append((value >> i) & 1)

    def align(self):
        while len(self.values) % 8:
            self.values.append(0)

    def data(self):
        values = self.values + [0] * (-len(self.values) % 8)
        return bytes(int("".join(map(str, values[i:i + 8])), 2) for i in range(0, len(values), 8))


def decode(reader, lines):
    """Decode one value from a table given as lines, None for OOB."""
    codes = assign_codes([line[0] for line in lines])
    code, length = 0, 0
    while True:
        code = (code << 1) | reader.bit()
        length += 1
        for (prefix, range_length, low, kind), line_code in zip(lines, codes):
            if prefix == length and line_code == code:
                if kind == OOB:
                    return None
                offset = reader.bits(range_length)
                return low - offset if kind == LOWER else low + offset
        if length > 32:
            raise CodeError("no table line matches")


def encode(writer, lines, value):
    codes = assign_codes([line[0] for line in lines])
    for (prefix, range_length, low, kind), code in zip(lines, codes):
        if prefix == 0:
            continue
        if kind == OOB:
            if value is None:
                writer.bits(code, prefix)
                return
            continue
        if value is None:
            continue
        if kind == LOWER:
            if value <= low:
                writer.bits(code, prefix)
                writer.bits(low - value, 32)
                return
            continue
        if kind == UPPER:
            if value >= low:
                writer.bits(code, prefix)
                writer.bits(value - low, 32)
                return
            continue
        if low <= value < low + (1 << range_length):
            writer.bits(code, prefix)
            writer.bits(value - low, range_length)
            return
    raise ValueError("value %r not in table" % (value,))


def symbol_id_lines(code_lengths):
    """Symbol-ID table: line i codes symbol i."""
    return [(length, 0, index, NORMAL) for index, length in enumerate(code_lengths)]


# table memory line fields
LAST_LINE = 1 << 31
LOW_FOLLOWS = 1 << 29
OOB_LINE = 1 << 28
LOWER_LINE = 1 << 27


def memory_words(lines, explicit_low=True):
    """Table memory words of a table, in the block's line format."""
    codes = assign_codes([line[0] for line in lines])
    words = []
    for index, ((prefix, range_length, low, kind), code) in enumerate(zip(lines, codes)):
        word = (prefix << 16) | (range_length << 21) | (code or 0)
        if kind == OOB:
            word |= OOB_LINE
        if kind == LOWER:
            word |= LOWER_LINE
        follows = explicit_low and prefix != 0 and kind != OOB
        if follows:
            word |= LOW_FOLLOWS
        if index == len(lines) - 1:
            word |= LAST_LINE
        words.append(word)
        if follows:
            words.append(low & 0xFFFFFFFF)
    return words


def memory_lines(memory, base):
    """Parse a table from memory words back into lines."""
    lines = []
    address = base
    index = 0
    while True:
        word = memory[address]
        address += 1
        prefix = (word >> 16) & 31
        range_length = (word >> 21) & 63
        if word & LOW_FOLLOWS:
            low = memory[address]
            low = low - (1 << 32) if low & 0x80000000 else low
            address += 1
        else:
            low = index
        if word & OOB_LINE:
            kind = OOB
        elif word & LOWER_LINE:
            kind = LOWER
        else:
            kind = NORMAL
        lines.append((prefix, range_length, low, kind, word & 0xFFFF))
        index += 1
        if word & LAST_LINE:
            return lines


def decode_memory(reader, memory, base):
    """Decode with a table read from the table memory, matching stored codes."""
    lines = memory_lines(memory, base)
    code, length = 0, 0
    while length < 32:
        code = (code << 1) | reader.bit()
        length += 1
        for prefix, range_length, low, kind, line_code in lines:
            if prefix == length and line_code == code:
                if kind == OOB:
                    return None
                offset = reader.bits(range_length)
                return low - offset if kind == LOWER else low + offset
        if length >= max(line[0] for line in lines):
            break
    raise CodeError("no table line matches")


# symbol-ID table coding of the text region segment
def encode_symbol_id_table(writer, code_lengths):
    """Write run-code lengths and symbol code lengths, literal codes only."""
    used = sorted(set(code_lengths))
    run_lengths = [0] * 35
    for length in used:
        run_lengths[length] = 5
    for length in run_lengths:
        writer.bits(length, 4)
    run_lines = symbol_id_lines(run_lengths)
    for length in code_lengths:
        encode(writer, run_lines, length)
    writer.align()


def decode_symbol_id_table(reader, symbol_count):
    run_lengths = [reader.bits(4) for _ in range(35)]
    run_lines = symbol_id_lines(run_lengths)
    lengths = []
    while len(lengths) < symbol_count:
        code = decode(reader, run_lines)
        if code < 32:
            lengths.append(code)
        elif code == 32:
            lengths.extend([lengths[-1]] * (reader.bits(2) + 3))
        elif code == 33:
            lengths.extend([0] * (reader.bits(3) + 3))
        else:
            lengths.extend([0] * (reader.bits(7) + 11))
    reader.align()
    return lengths[:symbol_count]


def code_lengths_for(symbol_count, rng=None):
    """Complete prefix code lengths for symbol_count symbols."""
    if symbol_count == 1:
        return [1]
    lengths = [0] * symbol_count
    depth = max(1, (symbol_count - 1).bit_length())
    short = (1 << depth) - symbol_count
    for index in range(symbol_count):
        lengths[index] = depth - 1 if index < short else depth
    if rng is not None:
        rng.shuffle(lengths)
    return lengths
