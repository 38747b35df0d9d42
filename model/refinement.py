# Refinement region coding

from bitmap import Bitmap
from mq import Contexts

# (source, dx, dy) in context bit order, "G1" and "G2" mark the GRAT pixels
TEMPLATES = (
    (("region", -1, 0), ("region", 1, -1), ("region", 0, -1), "G1",
     ("reference", 1, 1), ("reference", 0, 1), ("reference", -1, 1),
     ("reference", 1, 0), ("reference", 0, 0), ("reference", -1, 0),
     ("reference", 1, -1), ("reference", 0, -1), "G2"),
    (("region", -1, 0), ("region", 1, -1), ("region", 0, -1), ("region", -1, -1),
     ("reference", 1, 1), ("reference", 0, 1), ("reference", 1, 0),
     ("reference", 0, 0), ("reference", -1, 0), ("reference", 0, -1)),
)
CONTEXT_BITS = (13, 10)
# the SLTP contexts: reference (x, y) alone (T.88, Figures 14 and 15)
TYPICAL_CONTEXTS = (0x100, 0x080)


def refinement_contexts(template):
    return Contexts(1 << CONTEXT_BITS[template])


def template_pixels(template, grat):
    pixels = []
    for bit, entry in enumerate(TEMPLATES[template]):
        if entry == "G1":
            entry = ("region",) + tuple(grat[0])
        elif entry == "G2":
            entry = ("reference",) + tuple(grat[1])
        pixels.append((entry[0], entry[1], entry[2], bit))
    return pixels


def context(region, reference, pixels, x, y, offset_x, offset_y):
    cx = 0
    for source, dx, dy, bit in pixels:
        if source == "region":
            cx |= region.get(x + dx, y + dy) << bit
        else:
            cx |= reference.get(x - offset_x + dx, y - offset_y + dy) << bit
    return cx


def typical_value(reference, x, y):
    """Value of a uniform 3x3 reference neighbourhood, or None."""
    value = reference.get(x, y)
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            if reference.get(x + dx, y + dy) != value:
                return None
    return value


def decode_refinement(decoder, contexts, width, height, template, grat, reference,
                      offset_x=0, offset_y=0, typical=False, typical_contexts=TYPICAL_CONTEXTS):
    """Decode a refinement bitmap (6.3.5) against reference."""
    region = Bitmap(width, height)
    pixels = template_pixels(template, grat)
    ltp = 0
    for y in range(height):
        if typical:
            ltp ^= decoder.decode(contexts, typical_contexts[template])
        for x in range(width):
            if ltp:
                value = typical_value(reference, x - offset_x, y - offset_y)
                if value is not None:
                    region.rows[y][x] = value
                    continue
            cx = context(region, reference, pixels, x, y, offset_x, offset_y)
            region.rows[y][x] = decoder.decode(contexts, cx)
    return region


def encode_refinement(encoder, contexts, bitmap, template, grat, reference,
                      offset_x=0, offset_y=0, typical=False):
    pixels = template_pixels(template, grat)
    ltp = 0
    for y in range(bitmap.height):
        if typical:
            predicted = True
            for x in range(bitmap.width):
                value = typical_value(reference, x - offset_x, y - offset_y)
                if value is not None and value != bitmap.rows[y][x]:
                    predicted = False
                    break
            encoder.encode(contexts, TYPICAL_CONTEXTS[template], int(predicted) ^ ltp)
            ltp = int(predicted)
        for x in range(bitmap.width):
            if ltp and typical_value(reference, x - offset_x, y - offset_y) is not None:
                continue
            cx = context(bitmap, reference, pixels, x, y, offset_x, offset_y)
            encoder.encode(contexts, cx, bitmap.rows[y][x])
