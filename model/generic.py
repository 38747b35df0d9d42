# Generic region coding

from bitmap import Bitmap
from mq import Contexts

# template pixels as (dx, dy) in context bit order, "A" marks an AT pixel
TEMPLATES = (
    ((-1, 0), (-2, 0), (-3, 0), (-4, 0), "A1", (2, -1), (1, -1), (0, -1), (-1, -1), (-2, -1),
     "A2", "A3", (1, -2), (0, -2), (-1, -2), "A4"),
    ((-1, 0), (-2, 0), (-3, 0), "A1", (2, -1), (1, -1), (0, -1), (-1, -1), (-2, -1),
     (2, -2), (1, -2), (0, -2), (-1, -2)),
    ((-1, 0), (-2, 0), "A1", (1, -1), (0, -1), (-1, -1), (-2, -1), (1, -2), (0, -2), (-1, -2)),
    ((-1, 0), (-2, 0), (-3, 0), (-4, 0), "A1", (1, -1), (0, -1), (-1, -1), (-2, -1), (-3, -1)),
)
CONTEXT_BITS = (16, 13, 10, 10)
TYPICAL_CONTEXTS = (0x9B25, 0x0795, 0x00E5, 0x0195)
NOMINAL_AT = (
    ((3, -1), (-3, -1), (2, -2), (-2, -2)),
    ((3, -1),),
    ((2, -1),),
    ((2, -1),),
)
AT_COUNT = (4, 1, 1, 1)
PAD = 136


def template_pixels(template, at):
    """List of (dx, dy, bit) for a template and its AT pixels."""
    pixels = []
    for bit, entry in enumerate(TEMPLATES[template]):
        if isinstance(entry, str):
            entry = at[int(entry[1]) - 1]
        pixels.append((entry[0], entry[1], bit))
    return pixels


def generic_contexts(template):
    return Contexts(1 << CONTEXT_BITS[template])


class RowWindow:
    """Padded copies of the last rows, so context pixels need no bounds checks."""

    def __init__(self, width):
        self.width = width
        self.lines = {}

    def line(self, y):
        if y not in self.lines:
            self.lines[y] = bytearray(self.width + 2 * PAD)
        return self.lines[y]


def decode_generic(decoder, contexts, width, height, template, at, typical=False, bitmap=None):
    """Decode a generic region bitmap (6.2.5), MMR 0, no skip."""
    result = Bitmap(width, height) if bitmap is None else bitmap
    pixels = template_pixels(template, at)
    window = RowWindow(width)
    ltp = 0
    for y in range(height):
        current = window.line(y)
        if typical:
            ltp ^= decoder.decode(contexts, TYPICAL_CONTEXTS[template])
            if ltp:
                previous = window.line(y - 1)
                current[:] = previous
                result.rows[y][:] = previous[PAD:PAD + width]
                window.lines.pop(y - 129, None)
                continue
        taps = [(window.line(y + dy), PAD + dx, bit) for dx, dy, bit in pixels]
        for x in range(width):
            cx = 0
            for line, offset, bit in taps:
                cx |= line[x + offset] << bit
            current[PAD + x] = decoder.decode(contexts, cx)
        result.rows[y][:] = current[PAD:PAD + width]
        window.lines.pop(y - 129, None)
    return result


def encode_generic(encoder, contexts, bitmap, template, at, typical=False):
    """Encode a bitmap with the generic region procedure."""
    pixels = template_pixels(template, at)
    width = bitmap.width
    window = RowWindow(width)
    ltp = 0
    for y in range(bitmap.height):
        current = window.line(y)
        current[PAD:PAD + width] = bitmap.rows[y]
        if typical:
            previous = window.line(y - 1)
            same = current == previous
            encoder.encode(contexts, TYPICAL_CONTEXTS[template], int(same) ^ ltp)
            ltp = int(same)
            if ltp:
                window.lines.pop(y - 129, None)
                continue
        taps = [(window.line(y + dy), PAD + dx, bit) for dx, dy, bit in pixels]
        for x in range(width):
            cx = 0
            for line, offset, bit in taps:
                cx |= line[x + offset] << bit
            encoder.encode(contexts, cx, current[PAD + x])
        window.lines.pop(y - 129, None)
