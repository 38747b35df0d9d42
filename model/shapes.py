# Synthetic page content

from bitmap import Bitmap


def glyph(rng, width, height):
    """Letter-like shape: strokes, bowls and serifs inside the box."""
    shape = Bitmap(width, height)
    stroke = max(1, min(width, height) // 7)
    for _ in range(rng.randint(2, 4)):
        kind = rng.randrange(4)
        if kind == 0:
            x = rng.randrange(width)
            for y in range(height):
                for dx in range(stroke):
                    if x + dx < width:
                        shape.rows[y][x + dx] = 1
        elif kind == 1:
            y = rng.randrange(height)
            for x in range(width):
                for dy in range(stroke):
                    if y + dy < height:
                        shape.rows[y + dy][x] = 1
        elif kind == 2:
            cx, cy = (width - 1) / 2, (height - 1) / 2
            rx, ry = max(width / 2, 1), max(height / 2, 1)
            for y in range(height):
                for x in range(width):
                    distance = ((x - cx) / rx) ** 2 + ((y - cy) / ry) ** 2
                    if 1 - 2.5 * stroke / max(rx, ry) <= distance <= 1:
                        shape.rows[y][x] = 1
        else:
            slope = width / max(height, 1)
            for y in range(height):
                x = int(y * slope)
                for dx in range(stroke):
                    if 0 <= x + dx < width:
                        shape.rows[y][x + dx] = 1
    if shape.count() == 0:
        shape.rows[height // 2][width // 2] = 1
    return shape


def text_line(rng, width, height, size=None):
    """A line of glyphs across width."""
    line = Bitmap(width, height)
    size = size or height
    x = rng.randint(0, 8)
    while x < width:
        glyph_width = rng.randint(max(1, size // 3), max(2, size * 3 // 4))
        glyph_height = min(height, rng.randint(max(1, size * 2 // 3), size))
        if rng.random() < 0.15:
            x += glyph_width
            continue
        shape = glyph(rng, glyph_width, glyph_height)
        top = height - glyph_height if rng.random() < 0.8 else 0
        for y in range(glyph_height):
            for gx in range(glyph_width):
                if x + gx < width and shape.rows[y][gx]:
                    line.rows[top + y][x + gx] = 1
        x += glyph_width + rng.randint(1, max(2, size // 6))
    return line


def noise(rng, width, height, density=0.5):
    result = Bitmap(width, height)
    for y in range(height):
        result.rows[y] = bytearray(int(rng.random() < density) for _ in range(width))
    return result


def blobs(rng, width, height, count=None):
    """Filled rectangles and dots, some touching the edges."""
    result = Bitmap(width, height)
    for _ in range(count or max(1, width * height // 60)):
        w = rng.randint(1, max(1, width // 3))
        h = rng.randint(1, max(1, height // 2))
        x0 = rng.randint(-w + 1, width - 1)
        y0 = rng.randint(-h + 1, height - 1)
        for y in range(max(0, y0), min(height, y0 + h)):
            for x in range(max(0, x0), min(width, x0 + w)):
                result.rows[y][x] = 1
    return result


def mixed(rng, width, height):
    """Text-like content with blobs and a little noise."""
    result = text_line(rng, width, height, size=max(3, height))
    extra = blobs(rng, width, height, max(1, width * height // 400))
    for y in range(height):
        for x in range(width):
            if extra.rows[y][x] or rng.random() < 0.02:
                result.rows[y][x] ^= 1
    return result


def page_words(rng, base, stride, rows, density=0.3):
    """Random page memory content."""
    page = {}
    for address in range(base, base + stride * rows):
        value = 0
        for bit in range(128):
            if rng.random() < density:
                value |= 1 << bit
        page[address] = value
    return page
