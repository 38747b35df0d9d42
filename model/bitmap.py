# Bitmaps and combination operators

OR, AND, XOR, XNOR, REPLACE = 0, 1, 2, 3, 4
OPERATOR_NAMES = ("OR", "AND", "XOR", "XNOR", "REPLACE")


class Bitmap:
    """Pixels 1 = black, one bytearray per row."""

    def __init__(self, width, height, fill=0):
        self.width = width
        self.height = height
        self.rows = [bytearray([fill]) * width for _ in range(height)]

    def get(self, x, y):
        if 0 <= y < self.height and 0 <= x < self.width:
            return self.rows[y][x]
        return 0

    def copy(self):
        other = Bitmap(self.width, self.height)
        other.rows = [bytearray(row) for row in self.rows]
        return other

    def __eq__(self, other):
        return (self.width, self.height, self.rows) == (other.width, other.height, other.rows)

    def row_value(self, y):
        """Row as an integer, bit i = pixel i."""
        return row_value(self.rows[y])

    def count(self):
        return sum(sum(row) for row in self.rows)


DIGITS = bytes.maketrans(b"\x00\x01", b"01")


def row_value(row):
    """Pixel row as an integer, bit i = pixel i."""
    if not row:
        return 0
    return int(bytes(reversed(row)).translate(DIGITS), 2)


def combine(old, new, operator):
    if operator == OR:
        return old | new
    if operator == AND:
        return old & new
    if operator == XOR:
        return old ^ new
    if operator == XNOR:
        return 1 - (old ^ new)
    if operator == REPLACE:
        return new
    raise ValueError("operator %d" % operator)


def combine_words(old, new, operator, mask):
    """Combine integer pixel vectors inside mask, keep old outside."""
    if operator == OR:
        value = old | new
    elif operator == AND:
        value = old & new
    elif operator == XOR:
        value = old ^ new
    elif operator == XNOR:
        value = ~(old ^ new)
    elif operator == REPLACE:
        value = new
    else:
        raise ValueError("operator %d" % operator)
    return (old & ~mask) | (value & mask)


def compose(target, source, x0, y0, operator):
    """Combine source onto target at (x0, y0), clipped to target."""
    for y in range(source.height):
        ty = y0 + y
        if not 0 <= ty < target.height:
            continue
        row = target.rows[ty]
        source_row = source.rows[y]
        for x in range(source.width):
            tx = x0 + x
            if 0 <= tx < target.width:
                row[tx] = combine(row[tx], source_row[x], operator)


def to_pbm(bitmap):
    lines = [b"P4\n%d %d\n" % (bitmap.width, bitmap.height)]
    for row in bitmap.rows:
        packed = bytearray((bitmap.width + 7) // 8)
        for x, pixel in enumerate(row):
            if pixel:
                packed[x >> 3] |= 0x80 >> (x & 7)
        lines.append(bytes(packed))
    return b"".join(lines)


def from_pbm(data):
    """Read a binary PBM (P4)."""
    tokens = []
    position = 0
    while len(tokens) < 3:
        while data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            while data[position:position + 1] not in (b"\n", b""):
                position += 1
            continue
        start = position
        while not data[position:position + 1].isspace():
            position += 1
        tokens.append(data[start:position])
    position += 1
    if tokens[0] != b"P4":
        raise ValueError("not a P4 PBM")
    width, height = int(tokens[1]), int(tokens[2])
    bitmap = Bitmap(width, height)
    stride = (width + 7) // 8
    for y in range(height):
        line = data[position + y * stride:position + (y + 1) * stride]
        bitmap.rows[y] = bytearray((line[x >> 3] >> (7 - (x & 7))) & 1 for x in range(width))
    return bitmap
