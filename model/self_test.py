#!/usr/bin/env python3
# Model round trips

import random
import sys
import traceback

import block
import huffman
import shapes
from bitmap import REPLACE, Bitmap, compose
from generic import NOMINAL_AT, decode_generic, encode_generic, generic_contexts
from integer import IntegerContexts, PROCEDURES, decode_integer, decode_symbol_id, encode_integer, encode_symbol_id
from make_cases import random_at
from mq import Contexts, Decoder, Encoder
from program import Program
from refinement import decode_refinement, encode_refinement, refinement_contexts
from symbols import decode_dictionary, encode_dictionary
from text import ArithmeticSink, ArithmeticSource, HuffmanSink, HuffmanSource, decode_text, encode_text

counts = {"passed": 0, "failed": 0}


def check(name, test, repeat, seed):
    rng = random.Random(seed)
    failures = 0
    for trial in range(repeat):
        try:
            test(rng)
        except Exception:
            failures += 1
            if failures == 1:
                print("  first failure of %s, trial %d:" % (name, trial))
                traceback.print_exc()
    counts["passed"] += repeat - failures
    counts["failed"] += failures
    print("%-28s %4d passed %4d failed" % (name, repeat - failures, failures), flush=True)


# arithmetic coder
def test_mq(rng):
    size = rng.choice((1, 2, 16, 512))
    skew = rng.random()
    decisions = [(rng.randrange(size), int(rng.random() < skew)) for _ in range(rng.randint(0, 4000))]
    encoder = Encoder()
    contexts = Contexts(size)
    for cx, bit in decisions:
        encoder.encode(contexts, cx, bit)
    decoder = Decoder(encoder.finish())
    contexts = Contexts(size)
    assert [decoder.decode(contexts, cx) for cx, _ in decisions] == [bit for _, bit in decisions]


def test_integers(rng):
    length = rng.randint(1, 9)
    values = []
    for _ in range(rng.randint(1, 300)):
        procedure = rng.choice(PROCEDURES)
        if procedure == "IAID":
            values.append((procedure, rng.randrange(1 << length)))
        else:
            magnitude = rng.choice((0, 1, 3, 4, 19, 20, 83, 84, 339, 340, 4435, 4436, 70000, 2 ** 32 + 4435))
            values.append((procedure, rng.choice((None, magnitude, -magnitude if magnitude else 0))))
    encoder = Encoder()
    contexts = IntegerContexts(length)
    for procedure, value in values:
        if procedure == "IAID":
            encode_symbol_id(encoder, contexts.tables["IAID"], length, value)
        else:
            encode_integer(encoder, contexts.tables[procedure], value)
    decoder = Decoder(encoder.finish())
    contexts = IntegerContexts(length)
    for procedure, value in values:
        if procedure == "IAID":
            assert decode_symbol_id(decoder, contexts.tables["IAID"], length) == value
        else:
            assert decode_integer(decoder, contexts.tables[procedure]) == value


# Huffman tables
def random_value(rng, line):
    prefix, length, low, kind = line
    if kind == huffman.OOB:
        return None
    if kind == huffman.LOWER:
        return low - rng.randint(0, 5000)
    if kind == huffman.UPPER:
        return low + rng.randint(0, 5000)
    return low + rng.randrange(1 << length)


def test_standard_tables(rng):
    name = rng.choice(sorted(huffman.STANDARD_TABLES))
    lines = huffman.STANDARD_TABLES[name]
    usable = [line for line in lines if line[0]]
    values = [random_value(rng, rng.choice(usable)) for _ in range(200)]
    writer = huffman.BitWriter()
    for value in values:
        huffman.encode(writer, lines, value)
    data = writer.data()
    memory = huffman.memory_words(lines)
    base = rng.randrange(256 - len(memory))
    image = [0] * base + memory + [0] * (256 - base - len(memory))
    direct, stored = huffman.BitReader(data), huffman.BitReader(data)
    for value in values:
        assert huffman.decode(direct, lines) == value
        assert huffman.decode_memory(stored, image, base) == value


def test_symbol_id_tables(rng):
    count = rng.randint(1, 200)
    lengths = huffman.code_lengths_for(count, rng)
    writer = huffman.BitWriter()
    writer.bits(rng.getrandbits(5), 5)
    huffman.encode_symbol_id_table(writer, lengths)
    symbols = [rng.randrange(count) for _ in range(100)]
    lines = huffman.symbol_id_lines(lengths)
    for symbol in symbols:
        huffman.encode(writer, lines, symbol)
    reader = huffman.BitReader(writer.data())
    reader.bits(5)
    assert huffman.decode_symbol_id_table(reader, count) == lengths
    assert reader.position % 8 == 0
    memory = huffman.memory_words(lines, explicit_low=False)
    assert len(memory) == count
    for symbol in symbols:
        assert huffman.decode_memory(reader, memory, 0) == symbol


# regions
def test_generic(rng):
    template = rng.randrange(4)
    at = random_at(rng, template) if rng.random() < 0.7 else NOMINAL_AT[template]
    typical = rng.random() < 0.5
    width, height = rng.randint(1, 300), rng.randint(1, 24)
    density = rng.random()
    makers = (shapes.mixed, shapes.blobs, lambda r, w, h: shapes.noise(r, w, h, density))
    image = rng.choice(makers)(rng, width, height)
    if typical and height > 2:
        image.rows[1] = bytearray(image.rows[0])
    encoder = Encoder()
    encode_generic(encoder, generic_contexts(template), image, template, at, typical)
    decoder = Decoder(encoder.finish())
    assert decode_generic(decoder, generic_contexts(template), width, height, template, at, typical) == image


def test_refinement(rng):
    template = rng.randrange(2)
    grat = [(rng.randint(-127, 127), -1) if rng.random() < 0.5 else (rng.randint(-127, -1), 0),
            (rng.randint(-127, 127), rng.randint(-1, 1))]
    width, height = rng.randint(1, 200), rng.randint(1, 20)
    reference = shapes.mixed(rng, width, height)
    target = reference.copy()
    for _ in range(rng.randint(0, width * height // 8 + 1)):
        target.rows[rng.randrange(height)][rng.randrange(width)] ^= 1
    typical = rng.random() < 0.5
    offset = (rng.randint(-3, 3), rng.randint(-3, 3)) if rng.random() < 0.3 else (0, 0)
    encoder = Encoder()
    encode_refinement(encoder, refinement_contexts(template), target, template, grat, reference, *offset, typical)
    decoder = Decoder(encoder.finish())
    result = decode_refinement(decoder, refinement_contexts(template), width, height, template, grat,
                               reference, *offset, typical)
    assert result == target


def random_symbols(rng, count):
    symbols = [shapes.glyph(rng, rng.choice((rng.randint(1, 8), rng.randint(9, 40), rng.randint(120, 300))),
                            rng.randint(1, 20)) for _ in range(count)]
    return sorted(symbols, key=lambda symbol: symbol.height)


def test_dictionary(rng):
    template = rng.randrange(4)
    at = random_at(rng, template, current_row=False)
    symbols = random_symbols(rng, rng.randint(1, 12))
    inputs = rng.randint(0, 5)
    flags = [int(rng.random() < 0.6) for _ in range(inputs + len(symbols))]
    encoder = Encoder()
    encode_dictionary(encoder, template, at, symbols, flags)
    decoded, decoded_flags = decode_dictionary(Decoder(encoder.finish()), template, at, len(symbols), inputs)
    assert decoded == symbols and decoded_flags == flags


def random_text(rng):
    symbols = random_symbols(rng, rng.randint(1, 12))
    width, height = rng.randint(20, 600), rng.randint(10, 60)
    log_strips = rng.randrange(4)
    corner = rng.randrange(4)
    ds_offset = rng.randint(-16, 15)
    placements = [(index, rng.randint(-30, width), rng.randint(-20, height))
                  for index in (rng.randrange(len(symbols)) for _ in range(rng.randint(1, 30)))]
    return symbols, width, height, log_strips, corner, ds_offset, placements


def text_round_trip(rng, huffman_flag):
    symbols, width, height, log_strips, corner, ds_offset, placements = random_text(rng)
    sizes = {index: (symbol.width, symbol.height) for index, symbol in enumerate(symbols)}
    if huffman_flag:
        names = {"fs": rng.choice(huffman.FS_TABLES), "ds": rng.choice(huffman.DS_TABLES),
                 "dt": rng.choice(huffman.DT_TABLES)}
        lines = {key: huffman.STANDARD_TABLES[name] for key, name in names.items()}
        lengths = huffman.code_lengths_for(len(symbols), rng)
        writer = huffman.BitWriter()
        skip = rng.randrange(8)
        writer.bits(0, skip)
        order = encode_text(HuffmanSink(writer, lines, lengths), placements, sizes, log_strips, corner,
                            ds_offset, strip_order="huffman")
        memory = [0] * 256
        bases = {"fs": 0, "ds": 30, "dt": 75, "id": 105}
        for key in ("fs", "ds", "dt"):
            words = huffman.memory_words(lines[key])
            memory[bases[key]:bases[key] + len(words)] = words
        words = huffman.memory_words(huffman.symbol_id_lines(lengths), explicit_low=False)
        memory[105:105 + len(words)] = words
        source = HuffmanSource(huffman.BitReader(writer.data(), skip), memory, bases)
    else:
        length = max(0, (len(symbols) - 1).bit_length())
        encoder = Encoder()
        order = encode_text(ArithmeticSink(encoder, length), placements, sizes, log_strips, corner, ds_offset)
        source = ArithmeticSource(Decoder(encoder.finish()), length)
    decoded = decode_text(source, len(placements), log_strips, corner, ds_offset, lambda index: sizes[index])
    assert decoded == order and sorted(decoded) == sorted(placements)
    return symbols, width, height, decoded


def test_text_arithmetic(rng):
    text_round_trip(rng, 0)


def test_text_huffman(rng):
    text_round_trip(rng, 1)


def test_text_composition(rng):
    """Direct glyph composition equals the standard's two steps for every accepted operator set."""
    symbols, width, height, placements = text_round_trip(rng, rng.randrange(2))
    page_op, combine_op, default_pixel = rng.randrange(5), rng.randrange(5), rng.randrange(2)
    page = shapes.noise(rng, width + 20, height + 20, 0.4)
    region = Bitmap(width, height, default_pixel)
    for index, x, y in placements:
        compose(region, symbols[index], x, y, combine_op)
    standard = page.copy()
    compose(standard, region, 10, 10, page_op)
    direct = page.copy()
    if page_op == REPLACE:
        compose(direct, Bitmap(width, height, default_pixel), 10, 10, REPLACE)
    for index, x, y in placements:
        clipped = Bitmap(width, height)
        glyph = symbols[index]
        for row in range(glyph.height):
            for column in range(glyph.width):
                if 0 <= x + column < width and 0 <= y + row < height:
                    direct.rows[10 + y + row][10 + x + column] = \
                        block.combine_words(direct.rows[10 + y + row][10 + x + column],
                                            glyph.rows[row][column], combine_op, 1) & 1
    if block.text_composition_supported(page_op, combine_op, default_pixel):
        assert direct == standard


# block conventions
def test_page_layout(rng):
    stride = rng.randint(1, 6)
    base = rng.randint(0, 50)
    program = Program(base, stride, 8)
    x = rng.randint(0, stride * 128 - 1)
    width = rng.randint(1, stride * 128 - x)
    y = rng.randint(0, 7)
    image = shapes.noise(rng, width, 1, 0.5)
    params = block.Params({block.PAGE_BASE: base, block.PAGE_STRIDE: stride})
    operator = rng.randrange(5)
    page = {address: rng.getrandbits(128) for address in range(base, base + stride * 8)}
    program.block.page = dict(page)
    program.block.combine_span(params, y, x, width, image.row_value(0), operator)
    for pixel in range(stride * 128):
        address = base + y * stride + (pixel >> 7)
        old = (page[address] >> (pixel & 127)) & 1
        new = (program.block.page[address] >> (pixel & 127)) & 1
        if x <= pixel < x + width:
            assert new == block.combine_words(old, image.rows[0][pixel - x], operator, 1) & 1
        else:
            assert new == old


def test_stream_beats(rng):
    program = Program(0, 1, 1)
    packet = bytes(rng.getrandbits(8) for _ in range(rng.randint(1, 40)))
    program.stream(packet)
    command = program.commands[-1]
    beats, keep = command & 0xFFFFFFFF, (command >> 32) & 0xFF
    data = b"".join(beat.to_bytes(8, "little") for beat in program.beats[-beats:])
    assert data[:8 * (beats - 1) + bin(keep).count("1")] == packet and keep & (keep + 1) == 0


REFUSALS = [
    (dict(region_type=0, mmr=1), 0x01), (dict(region_type=0, at=[(0, -6)]), 0x02),
    (dict(region_type=0, template=0, at=[(3, -1), (-3, -1), (2, -2), (1, 0)]), 0x02),
    (dict(region_type=0, template=1, at=[(-128, -1)]), 0x02), (dict(region_type=0, at=[(5, 1)]), 0x02),
    (dict(region_type=0, template=2, at=[(-1, 0)]), 0), (dict(region_type=0, template=0, at=[(-127, -5)] * 4), 0),
    (dict(region_type=2, at=[(0, -6)] * 4), 0x02), (dict(region_type=1, at=[(-1, -2), (0, 0)]), 0x03),
    (dict(region_type=1, at=[(-1, 0), (0, 1)]), 0), (dict(region_type=1, template=1, at=[(9, 9), (9, 9)]), 0),
    (dict(region_type=2, huffman=1), 0x04), (dict(region_type=2, refine=1), 0x05),
    (dict(region_type=3, refine=1), 0x06), (dict(region_type=3, transposed=1), 0x07),
    (dict(region_type=0, width=0), 0x08), (dict(region_type=3, height=0), 0x08),
    (dict(region_type=1, width=16385), 0x08), (dict(region_type=0, width=16384), 0),
    (dict(region_type=2, width=0), 0), (dict(region_type=0, page_op=5), 0x09),
    (dict(region_type=3, combine_op=7, page_op=4), 0x09), (dict(region_type=3, combine_op=1, page_op=0), 0x0A),
    (dict(region_type=3, combine_op=1, page_op=1, default_pixel=1), 0),
    (dict(region_type=3, combine_op=2, page_op=2, default_pixel=1), 0x0A),
    (dict(region_type=3, combine_op=3, page_op=4, default_pixel=1), 0),
]


def test_refusals(rng):
    for settings, code in REFUSALS:
        values = dict(template=0, width=10, height=10, page_op=0, combine_op=0, default_pixel=0,
                      at=NOMINAL_AT[settings.get("template", 0)])
        values.update(settings)
        at_0, at_1 = block.pack_at(values.pop("at"))
        width, height = values.pop("width"), values.pop("height")
        registers = {block.REGION_CONTROL: block.region_control(**values),
                     block.REGION_SIZE: width | height << 16, block.AT_0: at_0, block.AT_1: at_1}
        assert block.refusal(block.Params(registers)) == code, settings


def main():
    print("model self test", flush=True)
    check("MQ coder", test_mq, 60, 1)
    check("integers and symbol IDs", test_integers, 60, 2)
    check("standard Huffman tables", test_standard_tables, 80, 3)
    check("symbol-ID tables", test_symbol_id_tables, 40, 4)
    check("generic regions", test_generic, 120, 5)
    check("refinement regions", test_refinement, 80, 6)
    check("symbol dictionaries", test_dictionary, 50, 7)
    check("text regions, arithmetic", test_text_arithmetic, 80, 8)
    check("text regions, Huffman", test_text_huffman, 80, 9)
    check("text composition rule", test_text_composition, 80, 10)
    check("page word layout", test_page_layout, 60, 11)
    check("stream beats", test_stream_beats, 40, 12)
    check("refusal codes", test_refusals, 1, 13)
    print("%d passed, %d failed" % (counts["passed"], counts["failed"]))
    return 1 if counts["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
