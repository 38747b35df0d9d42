#!/usr/bin/env python3
# Test case generator

import argparse
import os
import random
import sys

import block
import huffman
import shapes
from bitmap import AND, OPERATOR_NAMES, OR, REPLACE, XNOR, XOR, Bitmap, compose
from block import pack_at, region_control
from generic import NOMINAL_AT, encode_generic, generic_contexts
from mq import Encoder
from program import Program
from refinement import encode_refinement, refinement_contexts, typical_value
from symbols import encode_dictionary
from text import ArithmeticSink, HuffmanSink, encode_text

CASES_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# region helpers
def generic_packet(bitmap, template, at, typical):
    encoder = Encoder()
    encode_generic(encoder, generic_contexts(template), bitmap, template, at, typical)
    return encoder.finish()


def generic_registers(bitmap, x, y, template, at, typical=0, page_op=OR, mmr=0):
    at_0, at_1 = pack_at(at)
    return {block.REGION_CONTROL: region_control(block.GENERIC, template, typical, mmr=mmr, page_op=page_op),
            block.REGION_SIZE: bitmap.width | bitmap.height << 16,
            block.REGION_POSITION: x | y << 16, block.AT_0: at_0, block.AT_1: at_1}


def generic_region(program, bitmap, x, y, template, at=None, typical=0, page_op=OR, mark_lines=False):
    at = at or NOMINAL_AT[template]
    expected = page_bitmap(program, x, y, bitmap.width, bitmap.height)
    compose(expected, bitmap, 0, 0, page_op)
    program.region(generic_registers(bitmap, x, y, template, at, typical, page_op),
                   generic_packet(bitmap, template, at, typical), mark_lines=mark_lines)
    if page_bitmap(program, x, y, bitmap.width, bitmap.height) != expected:
        raise AssertionError("generic region does not decode back to its source")


def page_bitmap(program, x, y, width, height):
    """Page area as a bitmap, from the block model."""
    view = block.PageView(program.block.page, x, y, program.page_base, program.page_stride)
    area = Bitmap(width, height)
    for row in range(height):
        area.rows[row] = bytearray(view.get(column, row) for column in range(width))
    return area


def refinement_registers(width, height, x, y, template, grat, typical=0, page_op=REPLACE, offset=(0, 0)):
    at_0, at_1 = pack_at(grat if template == 0 else [])
    return {block.REGION_CONTROL: region_control(block.REFINEMENT, template, typical, page_op=page_op),
            block.REGION_SIZE: width | height << 16, block.REGION_POSITION: x | y << 16,
            block.AT_0: at_0, block.AT_1: at_1,
            block.REFERENCE_OFFSET: (offset[0] & 0xFFFF) | (offset[1] & 0xFFFF) << 16}


def refinement_region(program, bitmap, x, y, template, grat=((-1, -1), (-1, -1)), typical=0,
                      page_op=REPLACE, offset=(0, 0)):
    reference = page_bitmap(program, x, y, bitmap.width, bitmap.height)
    encoder = Encoder()
    encode_refinement(encoder, refinement_contexts(template), bitmap, template, grat, reference,
                      offset[0], offset[1], typical)
    expected = page_bitmap(program, x, y, bitmap.width, bitmap.height)
    compose(expected, bitmap, 0, 0, page_op)
    program.region(refinement_registers(bitmap.width, bitmap.height, x, y, template, grat, typical,
                                        page_op, offset), encoder.finish())
    if page_bitmap(program, x, y, bitmap.width, bitmap.height) != expected:
        raise AssertionError("refinement region does not decode back to its source")


def dictionary_registers(new, exported, inputs=0, template=0, at=None, huffman_flag=0, refine=0):
    at_0, at_1 = pack_at(at or NOMINAL_AT[template])
    return {block.REGION_CONTROL: region_control(block.DICTIONARY, template, huffman=huffman_flag, refine=refine),
            block.REGION_SIZE: 1 | 1 << 16, block.AT_0: at_0, block.AT_1: at_1,
            block.SYMBOL_COUNT: new | exported << 16, block.INPUT_SYMBOLS: inputs}


def dictionary_region(program, symbols, flags=None, inputs=0, template=0, at=None, expect=0):
    at = at or NOMINAL_AT[template]
    flags = flags if flags is not None else [1] * (inputs + len(symbols))
    encoder = Encoder()
    encode_dictionary(encoder, template, at, symbols, flags)
    program.region(dictionary_registers(len(symbols), sum(flags), inputs, template, at),
                   encoder.finish(), expect=expect)


def text_registers(width, height, x, y, instances, symbol_count, code_length=0, huffman_flag=0,
                   ref_corner=1, combine_op=OR, default_pixel=0, log_strips=0, page_op=OR,
                   ds_offset=0, skip_bits=0, tables=0, refine=0, transposed=0):
    control = region_control(block.TEXT, huffman=huffman_flag, refine=refine, transposed=transposed,
                             ref_corner=ref_corner, combine_op=combine_op,
                             default_pixel=default_pixel, log_strips=log_strips, page_op=page_op,
                             skip_bits=skip_bits)
    return {block.REGION_CONTROL: control, block.REGION_SIZE: width | height << 16,
            block.REGION_POSITION: x | y << 16, block.INSTANCES: instances,
            block.TEXT_PARAMS: (ds_offset & 31) | code_length << 8 | symbol_count << 16,
            block.HUFFMAN_TABLES: tables}


TABLE_BASES = {"fs": 0, "ds": 32, "dt": 80, "id": 120}


def load_tables(program, fs="B.6", ds="B.8", dt="B.11", code_lengths=(), bases=None):
    bases = bases or TABLE_BASES
    words = {"fs": huffman.memory_words(huffman.STANDARD_TABLES[fs]),
             "ds": huffman.memory_words(huffman.STANDARD_TABLES[ds]),
             "dt": huffman.memory_words(huffman.STANDARD_TABLES[dt])}
    if code_lengths:
        words["id"] = huffman.memory_words(huffman.symbol_id_lines(code_lengths), explicit_low=False)
    for name, table_words in words.items():
        program.table(bases[name], table_words)
    return bases["fs"] | bases["ds"] << 8 | bases["dt"] << 16 | bases["id"] << 24


def text_region(program, width, height, x, y, placements, symbol_count, huffman_flag=0,
                ref_corner=1, combine_op=OR, default_pixel=0, log_strips=0, page_op=OR,
                ds_offset=0, tables=None, code_lengths=None, skip_bits=0, expect=0, sizes=None,
                loaded_lengths=None):
    """Encode and program a text region over the model's current directory."""
    directory = program.block.directory
    sizes = sizes or {index: (entry.width, entry.height) for index, entry in enumerate(directory)}
    code_length = max(1, (symbol_count - 1).bit_length()) if symbol_count > 1 else 0
    if huffman_flag:
        tables = tables or ("B.6", "B.8", "B.11")
        writer = huffman.BitWriter()
        writer.bits(0b101, skip_bits)
        lines = {"fs": huffman.STANDARD_TABLES[tables[0]], "ds": huffman.STANDARD_TABLES[tables[1]],
                 "dt": huffman.STANDARD_TABLES[tables[2]]}
        code_lengths = code_lengths or huffman.code_lengths_for(symbol_count)
        order = encode_text(HuffmanSink(writer, lines, code_lengths), placements, sizes, log_strips,
                            ref_corner, ds_offset, strip_order="huffman")
        packet = writer.data()
        table_register = load_tables(program, *tables, code_lengths=loaded_lengths or code_lengths)
    else:
        encoder = Encoder()
        order = encode_text(ArithmeticSink(encoder, code_length), placements, sizes, log_strips,
                            ref_corner, ds_offset)
        packet = encoder.finish()
        table_register = 0

    # compose the expected page in the standard's two steps
    expected = None
    if expect == 0:
        region = Bitmap(width, height, default_pixel)
        if sorted(order) != sorted(placements):
            raise AssertionError("coded placements differ")
        for symbol, gx, gy in order:
            compose(region, directory[symbol], gx, gy, combine_op)
        expected = page_bitmap(program, x, y, width, height)
        compose(expected, region, 0, 0, page_op)
    program.region(text_registers(width, height, x, y, len(placements), symbol_count, code_length,
                                  huffman_flag, ref_corner, combine_op, default_pixel, log_strips,
                                  page_op, ds_offset, skip_bits, table_register), packet, expect=expect)
    if expected is not None and page_bitmap(program, x, y, width, height) != expected:
        raise AssertionError("text region differs from the two-step composition")


def random_at(rng, template, current_row=True):
    """Legal AT pixels of the block: rows y-5 to y."""
    pixels = []
    for _ in range(len(NOMINAL_AT[template])):
        while True:
            dy = rng.randint(-5, 0 if current_row else -1)
            dx = rng.randint(-127, -1) if dy == 0 else rng.randint(-127, 127)
            if rng.random() < 0.7:
                dx = max(-8, min(8, dx)) or -1
            if not block.at_refused(dx, dy):
                break
        pixels.append((dx, dy))
    return pixels


# cases
def case_workload():
    rng = random.Random(1001)
    width, stride, base, rows = 14400, 113, 53, 21
    page = {}
    for address in range(base, base + stride * rows):
        row, word = divmod(address - base, stride)
        if row < 2 or row >= 19:
            page[address] = rng.getrandbits(128) & rng.getrandbits(128)
        elif word == stride - 1:
            page[address] = 0xA5A5A5A5A5A5A5A5A5A5A5A5A5A5A5A5
    program = Program(base, stride, rows, page)

    # build text rows, then noise, blank and noise
    text = shapes.text_line(rng, width, 40, size=40)
    content = Bitmap(width, 10)
    for row in range(7):
        content.rows[row] = bytearray(text.rows[24 + row])
    content.rows[7] = shapes.noise(rng, width, 1).rows[0]
    content.rows[9] = shapes.noise(rng, width, 1).rows[0]
    at = [(4, -1), (-5, -1), (3, -3), (-2, -5)]
    print("  template 0, %dx%d, AT %s, TPGDON" % (width, content.height, at))
    generic_region(program, content, 0, 2, 0, at, typical=1, page_op=REPLACE, mark_lines=True)

    # add full-width template 2 lines with A1 at (-3,0)
    content = Bitmap(width, 4)
    for row in range(4):
        content.rows[row] = bytearray(text.rows[12 + 2 * row])
    print("  template 2, %dx%d, A1 (-3,0)" % (width, content.height))
    generic_region(program, content, 0, 12, 2, [(-3, 0)], typical=0, page_op=OR, mark_lines=True)

    # add a noise line under two equal rows, which reach only two bank pairs
    repeated = shapes.noise(rng, width, 1).rows[0]
    content = Bitmap(width, 3)
    content.rows[0] = bytearray(repeated)
    content.rows[1] = bytearray(repeated)
    content.rows[2] = shapes.noise(rng, width, 1).rows[0]
    print("  template 0, %dx%d, nominal AT, rows 0 and 1 equal" % (width, content.height))
    generic_region(program, content, 0, 16, 0, None, typical=0, page_op=REPLACE, mark_lines=True)
    return program


def case_generic_templates():
    rng = random.Random(1002)
    base, stride, rows = 16, 6, 64
    program = Program(base, stride, rows, shapes.page_words(rng, base, stride, rows, 0.25))
    plans = [
        (0, None, 0, OR, 37, 2, 200, 12),
        (0, [(-8, 0), (127, -1), (-127, -5), (0, -1)], 1, AND, 5, 16, 180, 10),
        (0, [(-1, 0), (-2, -2), (2, -2), (-3, 0)], 0, XOR, 300, 30, 150, 9),
        (1, None, 1, XOR, 130, 3, 300, 11),
        (1, [(-4, -3)], 0, XNOR, 64, 40, 128, 8),
        (2, None, 0, REPLACE, 401, 50, 120, 10),
        (2, [(5, -2)], 1, OR, 0, 26, 96, 7),
        (3, None, 1, REPLACE, 500, 12, 190, 9),
        (3, [(-2, -4)], 0, XOR, 250, 20, 260, 12),
        (0, [(-6, -5), (6, -4), (0, -3), (-1, -1)], 1, XNOR, 129, 52, 127, 12),
    ]
    for template, at, typical, operator, x, y, width, height in plans:
        content = shapes.mixed(rng, width, height)
        if typical:
            content.rows[height // 2] = bytearray(content.rows[height // 2 - 1])
        print("  template %d at %s typical %d %s at (%d,%d) %dx%d"
              % (template, at or "nominal", typical, OPERATOR_NAMES[operator],
                 x, y, width, height))
        generic_region(program, content, x, y, template, at, typical, operator)
    return program


def good_region(program, rng, index):
    """Small generic region that follows a refusal."""
    content = shapes.mixed(rng, 24, 3)
    x = 8 + (index % 12) * 40
    y = 1 + (index // 12) * 4
    generic_region(program, content, x, y, index % 4, None, index % 2, (OR, XOR, REPLACE)[index % 3])


def case_errors():
    rng = random.Random(1003)
    base, stride, rows = 32, 4, 48
    program = Program(base, stride, rows, shapes.page_words(rng, base, stride, rows, 0.1))
    sample = shapes.mixed(rng, 24, 3)
    nominal0 = NOMINAL_AT[0]
    refusals = [
        ("MMR", generic_registers(sample, 8, 2, 0, nominal0, mmr=1), block.ERR_MMR),
        ("A1 above y-5", generic_registers(sample, 8, 2, 1, [(0, -6)]), block.ERR_AT_POSITION),
        ("A4 at (0,0)", generic_registers(sample, 8, 2, 0, [(3, -1), (-3, -1), (2, -2), (0, 0)]),
         block.ERR_AT_POSITION),
        ("A2 dx -128", generic_registers(sample, 8, 2, 0, [(3, -1), (-128, -1), (2, -2), (-2, -2)]),
         block.ERR_AT_POSITION),
        ("A1 below y", generic_registers(sample, 8, 2, 2, [(1, 1)]), block.ERR_AT_POSITION),
        ("GRAT1 row y-2", refinement_registers(24, 3, 8, 2, 0, [(-1, -2), (-1, -1)]),
         block.ERR_GRAT_POSITION),
        ("GRAT2 row y+2", refinement_registers(24, 3, 8, 2, 0, [(-1, -1), (0, 2)]),
         block.ERR_GRAT_POSITION),
        ("GRAT2 dx -128", refinement_registers(24, 3, 8, 2, 0, [(-1, -1), (-128, 0)]),
         block.ERR_GRAT_POSITION),
        ("reference offset", refinement_registers(24, 3, 8, 2, 1, [], offset=(3, 0)),
         block.ERR_REFERENCE_OFFSET),
        ("SDHUFF", dictionary_registers(2, 2, huffman_flag=1), block.ERR_DICTIONARY_HUFFMAN),
        ("SDREFAGG", dictionary_registers(2, 2, refine=1), block.ERR_REFINEMENT_AGGREGATE),
        ("SBREFINE", text_registers(40, 10, 0, 0, 1, 1, refine=1), block.ERR_TEXT_REFINEMENT),
        ("TRANSPOSED", text_registers(40, 10, 0, 0, 1, 1, transposed=1), block.ERR_TRANSPOSED),
        ("width 0", generic_registers(Bitmap(0, 3), 8, 2, 0, nominal0), block.ERR_REGION_SIZE),
        ("height 0", refinement_registers(24, 0, 8, 2, 1, []), block.ERR_REGION_SIZE),
        ("width 16385", text_registers(16385, 10, 0, 0, 1, 1), block.ERR_REGION_SIZE),
        ("page operator 5", generic_registers(sample, 8, 2, 0, nominal0, page_op=5), block.ERR_OPERATOR),
        ("page operator 7", refinement_registers(24, 3, 8, 2, 1, [], page_op=7), block.ERR_OPERATOR),
        ("SBCOMBOP 6", text_registers(40, 10, 0, 0, 1, 1, combine_op=6, page_op=REPLACE),
         block.ERR_OPERATOR),
        ("OR page, AND glyphs", text_registers(40, 10, 0, 0, 1, 1, combine_op=AND, page_op=OR),
         block.ERR_TEXT_COMPOSITION),
        ("XOR with default 1", text_registers(40, 10, 0, 0, 1, 1, combine_op=XOR, page_op=XOR,
                                              default_pixel=1), block.ERR_TEXT_COMPOSITION),
        ("AND with default 0", text_registers(40, 10, 0, 0, 1, 1, combine_op=AND, page_op=AND),
         block.ERR_TEXT_COMPOSITION),
        ("XNOR page", text_registers(40, 10, 0, 0, 1, 1, combine_op=XNOR, page_op=XNOR),
         block.ERR_TEXT_COMPOSITION),
        ("OR page, XOR glyphs", text_registers(40, 10, 0, 0, 1, 1, combine_op=XOR, page_op=OR),
         block.ERR_TEXT_COMPOSITION),
    ]
    for index, (name, registers, code) in enumerate(refusals):
        print("  refusal 0x%02x %s" % (code, name))
        content = shapes.mixed(rng, 24, 3)
        template = index % 4
        x = 8 + (index % 12) * 40
        y = 1 + (index // 12) * 4
        operator = (OR, XOR, REPLACE)[index % 3]
        program.stream(generic_packet(content, template, NOMINAL_AT[template], index % 2))
        program.region(registers, expect=code)
        expected = page_bitmap(program, x, y, 24, 3)
        compose(expected, content, 0, 0, operator)
        program.region(generic_registers(content, x, y, template, NOMINAL_AT[template], index % 2, operator))
        if page_bitmap(program, x, y, 24, 3) != expected:
            raise AssertionError("region after a refusal")

    # overflow the store by one symbol
    print("  dictionary overflow 0x10")
    program.write(block.CONTROL, block.DICTIONARY_CLEAR)
    tall = [shapes.glyph(rng, width, 512) for width in (1, 2, 3)]
    dictionary_region(program, tall, expect=block.ERR_DICTIONARY_OVERFLOW)
    good_region(program, rng, 30)

    # decode a symbol ID beyond the directory
    print("  symbol ID 0x13")
    program.write(block.CONTROL, block.DICTIONARY_CLEAR)
    glyphs = [shapes.glyph(rng, 5, 7), shapes.glyph(rng, 6, 7), shapes.glyph(rng, 4, 9)]
    dictionary_region(program, glyphs)
    program.read(block.DICTIONARY_STATUS, 3 | 23 << 16)
    sizes = {0: (5, 7), 1: (6, 7), 2: (4, 9), 3: (4, 4)}
    text_region(program, 64, 12, 100, 20, [(3, 2, 1), (0, 10, 1)], 3, expect=block.ERR_SYMBOL_ID,
                sizes=sizes)
    good_region(program, rng, 31)

    # send a Huffman code outside the table
    print("  Huffman code 0x12")
    text_region(program, 64, 12, 100, 20, [(2, 2, 1), (0, 10, 1)], 3, huffman_flag=1,
                code_lengths=[1, 2, 2], loaded_lengths=[1, 2, 0], expect=block.ERR_HUFFMAN_CODE)
    good_region(program, rng, 32)

    # check text regions after the errors
    print("  text regions after the errors")
    text_region(program, 64, 12, 100, 20, [(2, 2, 1), (0, 10, 1), (1, 20, 3)], 3, huffman_flag=1)
    text_region(program, 64, 12, 200, 30, [(1, 3, 2), (2, 12, 0), (0, 30, 2)], 3)
    return program


def case_generic_narrow():
    rng = random.Random(1004)
    base, stride, rows = 8, 3, 72
    program = Program(base, stride, rows, shapes.page_words(rng, base, stride, rows, 0.2))

    # decode widths 1 to 8, some across a word boundary
    for width in range(1, 9):
        template = width % 4
        at = random_at(rng, template) if width % 2 else None
        x = (123 + width) if width > 4 else 5 + 40 * width
        content = shapes.noise(rng, width, 6, 0.4)
        if width % 3 == 0:
            content.rows[3] = bytearray(content.rows[2])
        print("  width %d template %d at %s" % (width, template, at or "nominal"))
        generic_region(program, content, x, 2 + (width % 2) * 8, template, at, width % 3 == 0,
                       (OR, XOR, REPLACE, XNOR, AND)[width % 5])

    # place A1 at (127,-1) with width 129
    print("  width 129 with A1 at (127,-1)")
    generic_region(program, shapes.noise(rng, 129, 8, 0.35), 200, 20, 0,
                   [(127, -1), (-3, -1), (2, -2), (-2, -2)], 0, REPLACE)
    generic_region(program, shapes.noise(rng, 128, 5, 0.35), 0, 30, 0,
                   [(127, -1), (-3, -1), (2, -2), (-2, -2)], 1, XOR)
    generic_region(program, shapes.noise(rng, 130, 5, 0.35), 250, 30, 1, [(127, -1)], 0, OR)

    # use template 2 with A1 at (-3,0)
    print("  template 2 with A1 at (-3,0)")
    generic_region(program, shapes.mixed(rng, 300, 8), 40, 38, 2, [(-3, 0)], 0, REPLACE)

    # repeat fixed pixels with AT pixels, typical prediction on
    print("  template 0 with AT pixels on fixed pixels")
    content = shapes.mixed(rng, 100, 10)
    content.rows[4] = bytearray(content.rows[3])
    generic_region(program, content, 3, 48, 0, [(-1, 0), (-2, -1), (0, -2), (-4, 0)], 1, REPLACE)
    content = shapes.noise(rng, 60, 6, 0.3)
    content.rows[1] = bytearray(content.rows[0])
    generic_region(program, content, 130, 48, 0, [(-2, 0), (-3, 0), (1, -2), (-1, -1)], 1, OR)
    generic_region(program, shapes.noise(rng, 70, 6, 0.3), 220, 48, 1, [(-3, 0)], 1, XOR)
    generic_region(program, shapes.noise(rng, 70, 6, 0.3), 300, 48, 3, [(-4, 0)], 0, XOR)
    generic_region(program, shapes.noise(rng, 5, 7, 0.5), 10, 60, 0, None, 0, REPLACE)
    generic_region(program, shapes.noise(rng, 4, 7, 0.5), 20, 60, 1, [(-1, 0)], 1, REPLACE)
    return program


def case_refinement():
    rng = random.Random(1005)
    base, stride, rows = 4, 3, 48
    page = {}
    initial = shapes.mixed(rng, 384, rows)
    for y in range(rows):
        value = initial.row_value(y)
        for word in range(stride):
            page[base + y * stride + word] = (value >> (128 * word)) & ((1 << 128) - 1)
    program = Program(base, stride, rows, page)
    plans = [
        (0, ((-1, -1), (-1, -1)), 0, REPLACE, 10, 3, 60, 8),
        (0, ((-2, 0), (1, 1)), 1, REPLACE, 70, 12, 90, 10),
        (1, (), 1, REPLACE, 130, 20, 100, 9),
        (1, (), 0, OR, 0, 0, 40, 6),
        (0, ((127, -1), (-127, 1)), 1, XOR, 200, 30, 150, 8),
        (0, ((-1, 0), (0, -1)), 0, REPLACE, 0, 40, 4, 6),
        (1, (), 0, REPLACE, 300, 40, 4, 6),
        (0, ((-3, -1), (2, 0)), 1, XNOR, 250, 2, 129, 7),
        (1, (), 1, AND, 31, 31, 97, 5),
    ]
    for template, grat, typical, operator, x, y, width, height in plans:
        target = page_bitmap(program, x, y, width, height)
        for _ in range(max(1, width * height // 40)):
            target.rows[rng.randrange(height)][rng.randrange(width)] ^= 1
        if typical:
            target.rows[height // 2] = bytearray(page_bitmap(program, x, y + height // 2, width, 1).rows[0])
        print("  template %d grat %s typical %d at (%d,%d) %dx%d" % (template, list(grat), typical, x, y,
                                                                  width, height))
        refinement_region(program, target, x, y, template, grat, typical, operator)
    return program


def typical_target(rng, reference, typical_rows, fraction):
    """Reference with about fraction of its pixels flipped, typical exactly in typical_rows.

    A row stays typical when every flip lands where the 3x3 reference neighbourhood is
    mixed. Each other row gets at least one flip where the neighbourhood is uniform.
    """
    target = reference.copy()
    width, height = reference.width, reference.height
    per_row = max(1, round(fraction * width))
    for y in range(height):
        mixed = [x for x in range(width) if typical_value(reference, x, y) is None]
        uniform = [x for x in range(width) if typical_value(reference, x, y) is not None]
        if y in typical_rows:
            chosen = rng.sample(mixed, min(per_row, len(mixed)))
        else:
            chosen = [rng.choice(uniform)]
            chosen += rng.sample(range(width), per_row - 1)
        for x in set(chosen):
            target.rows[y][x] ^= 1
    return target


def typical_flags(reference, target):
    """LTP of each row of target against reference (T.88, 6.3.5.6)."""
    flags = []
    for y in range(target.height):
        flags.append(all(typical_value(reference, x, y) in (None, target.rows[y][x])
                         for x in range(target.width)))
    return flags


def case_refinement_typical():
    rng = random.Random(1011)
    base, stride, rows = 96, 4, 96
    program = Program(base, stride, rows, shapes.page_words(rng, base, stride, rows, 0.06))

    # reference painted by a generic region, then refined with TPGRON
    plans = [
        # template, grat, x, y, width, height, typical rows, reference density, page operator
        (1, (), 79, 81, 64, 8, (1, 2, 4, 7), 0.04, REPLACE),
        (1, (), 200, 60, 150, 12, (0, 1, 5, 6, 7, 10), 0.06, REPLACE),
        (1, (), 3, 40, 129, 9, (2, 3, 4, 8), 0.05, XOR),
        (1, (), 400, 20, 5, 10, (0, 3, 4, 6), 0.05, REPLACE),
        (0, ((-1, -1), (-1, -1)), 10, 2, 100, 10, (1, 2, 3, 6, 9), 0.04, REPLACE),
        (0, ((-2, 0), (1, 1)), 260, 4, 70, 8, (0, 4, 5), 0.08, OR),
    ]
    for template, grat, x, y, width, height, typical_rows, density, operator in plans:
        print("  generic REPLACE %dx%d at (%d,%d), %d%% black" % (width, height, x, y, round(100 * density)))
        generic_region(program, shapes.noise(rng, width, height, density), x, y, 0, None, 0, REPLACE)
        reference = page_bitmap(program, x, y, width, height)
        target = typical_target(rng, reference, typical_rows, 0.08)
        flags = typical_flags(reference, target)
        sltp = [int(flags[row]) ^ int(row > 0 and flags[row - 1]) for row in range(height)]
        if [row for row in range(height) if flags[row]] != list(typical_rows) or sltp.count(1) < 2:
            raise AssertionError("rows of the refinement target are not typical as planned")
        changed = sum(a != b for r, s in zip(reference.rows, target.rows) for a, b in zip(r, s))
        print("  template %d grat %s TPGRON %s at (%d,%d) %dx%d, %d pixels changed, SLTP %s"
              % (template, list(grat), OPERATOR_NAMES[operator], x, y, width, height, changed,
                 "".join(map(str, sltp))))
        refinement_region(program, target, x, y, template, grat, 1, operator)
    return program


def height_sorted(symbols):
    return sorted(symbols, key=lambda symbol: symbol.height)


def case_dictionary():
    rng = random.Random(1006)
    base, stride, rows = 0, 5, 48
    program = Program(base, stride, rows, shapes.page_words(rng, base, stride, rows, 0.05))
    program.write(block.CONTROL, block.DICTIONARY_CLEAR)

    # store widths 1 to 8 and wider than one segment
    sizes = [(1, 3), (2, 3), (3, 3), (257, 3), (130, 5), (4, 6), (5, 6), (6, 6), (200, 9), (7, 11), (8, 11)]
    symbols = height_sorted([shapes.glyph(rng, width, height) for width, height in sizes])
    print("  dictionary of %d symbols, template 0" % len(symbols))
    dictionary_region(program, symbols)
    words = sum(symbol.height * ((symbol.width + 127) // 128) for symbol in symbols)
    program.read(block.DICTIONARY_STATUS, len(symbols) | words << 16)
    placements = []
    x = 2
    for index, symbol in enumerate(program.block.directory):
        if symbol.width > 100:
            continue
        placements.append((index, x, 2 + index % 3))
        x += symbol.width + 1
    placements += [(3, 10, 14), (4, 300, 16), (8, 30, 20), (8, 229, 20)]
    text_region(program, 600, 34, 17, 5, placements, len(symbols))

    # add a second dictionary on the first, template 1
    more = height_sorted([shapes.glyph(rng, 9, 4), shapes.glyph(rng, 12, 10), shapes.glyph(rng, 140, 12)])
    print("  dictionary of %d symbols on %d inputs, template 1" % (len(more), len(symbols)))
    dictionary_region(program, more, inputs=len(symbols), template=1, at=[(-2, -1)])
    count = len(symbols) + len(more)
    placements = [(index, 3 + 37 * (index % 14), 2 + (index // 14) * 14) for index in range(count)]
    text_region(program, 620, 30, 0, 16, placements, count, ref_corner=0)

    # use template 2 and 3 dictionaries with unusual AT pixels
    for template, at in ((2, [(-3, 0)]), (3, [(-1, -3)])):
        program.write(block.CONTROL, block.DICTIONARY_CLEAR)
        group = height_sorted([shapes.glyph(rng, rng.randint(1, 20), rng.randint(3, 12)) for _ in range(5)])
        print("  dictionary of %d symbols, template %d at %s" % (len(group), template, at))
        dictionary_region(program, group, template=template, at=at)
        placements = [(index, 5 + 25 * index + template * 150, 3) for index in range(len(group))]
        text_region(program, 600, 14, 0, 33, placements, len(group),
                    combine_op=XOR, page_op=XOR)
    return program


def case_dictionary_export():
    rng = random.Random(1007)
    base, stride, rows = 2, 3, 32
    program = Program(base, stride, rows)
    program.write(block.CONTROL, block.DICTIONARY_CLEAR)
    first = height_sorted([shapes.glyph(rng, rng.randint(3, 15), rng.randint(4, 10)) for _ in range(6)])
    flags = [0, 1, 1, 0, 1, 0]
    print("  dictionary of 6 symbols exporting %s" % flags)
    dictionary_region(program, first, flags=flags)
    words = sum(symbol.height for symbol in first)
    program.read(block.DICTIONARY_STATUS, 3 | words << 16)
    text_region(program, 300, 14, 4, 1, [(0, 2, 1), (1, 40, 2), (2, 80, 1), (1, 120, 3)], 3)

    second = height_sorted([shapes.glyph(rng, rng.randint(3, 15), rng.randint(4, 10)) for _ in range(2)])
    flags = [1, 0, 1, 1, 0]
    print("  dictionary of 2 symbols on 3 inputs exporting %s" % flags)
    dictionary_region(program, second, flags=flags, inputs=3)
    words += sum(symbol.height for symbol in second)
    program.read(block.DICTIONARY_STATUS, 3 | words << 16)
    text_region(program, 300, 14, 4, 16, [(0, 2, 1), (1, 40, 2), (2, 80, 1), (0, 120, 3)], 3)
    return program


def text_placements(rng, directory, width, height, count, strips, spread=True):
    """Lines of glyphs, neighbours touching or overlapping, some crossing the region edges."""
    placements = []
    y = rng.randint(-4, 2)
    x = rng.randint(-6, 3)
    while len(placements) < count:
        symbol = rng.randrange(len(directory))
        glyph = directory[symbol]
        placements.append((symbol, x, y + rng.randint(0, strips - 1)))
        x += glyph.width + rng.randint(-2, 2)
        if x > width + 4:
            x = rng.randint(-6, 3)
            y += rng.randint(8, 16)
            if y > height:
                y = rng.randint(-4, 2)
    return placements


def text_dictionary(program, rng):
    program.write(block.CONTROL, block.DICTIONARY_CLEAR)
    sizes = [(5, 7), (6, 9), (9, 9), (12, 10), (3, 12), (16, 12), (20, 14), (150, 6), (300, 3), (129, 2)]
    symbols = height_sorted([shapes.glyph(rng, width, height) for width, height in sizes])
    dictionary_region(program, symbols)
    return symbols


def text_case(seed, huffman_flag):
    rng = random.Random(seed)
    base, stride, rows = 3, 8, 80
    program = Program(base, stride, rows, shapes.page_words(rng, base, stride, rows, 0.15))
    text_dictionary(program, rng)
    directory = program.block.directory
    table_sets = [("B.6", "B.8", "B.11"), ("B.7", "B.9", "B.12"), ("B.6", "B.10", "B.13"),
                  ("B.7", "B.8", "B.13"), ("B.6", "B.9", "B.11")]
    plans = [
        # corner, log strips, combine, page, default, ds offset
        (1, 0, OR, OR, 0, 0),
        (0, 1, XOR, XOR, 0, -2),
        (3, 2, AND, AND, 1, 3),
        (2, 3, XNOR, REPLACE, 0, 15),
        (1, 1, REPLACE, REPLACE, 1, -16),
        (0, 0, OR, REPLACE, 1, 1),
        (3, 0, AND, REPLACE, 0, 0),
        (2, 2, XOR, REPLACE, 1, -1),
        (1, 2, XNOR, REPLACE, 1, 2),
        (0, 3, REPLACE, REPLACE, 0, 0),
    ]
    for index, (corner, log_strips, combine_op, page_op, default_pixel, ds_offset) in enumerate(plans):
        width = rng.randint(200, 700)
        height = rng.randint(12, 30)
        x = rng.randint(0, 1024 - width)
        y = (index * 7) % (rows - height)
        placements = text_placements(rng, directory, width, height, rng.randint(8, 22), 1 << log_strips)
        tables = table_sets[index % len(table_sets)] if huffman_flag else None
        lengths = None
        skip = 0
        if huffman_flag:
            lengths = huffman.code_lengths_for(len(directory), rng) if index % 2 else None
            skip = 3 if index == 4 else 0
        print("  %s %s strips %d SBCOMBOP %s page %s default %d offset %d, %d instances"
              % ("Huffman" if huffman_flag else "arithmetic", ("BOTTOMLEFT", "TOPLEFT", "BOTTOMRIGHT",
                 "TOPRIGHT")[corner], 1 << log_strips, OPERATOR_NAMES[combine_op], OPERATOR_NAMES[page_op],
                 default_pixel, ds_offset, len(placements)))
        text_region(program, width, height, x, y, placements, len(directory), huffman_flag, corner,
                    combine_op, default_pixel, log_strips, page_op, ds_offset, tables, lengths, skip)
    return program


def case_text_arith():
    return text_case(1008, 0)


def case_text_huffman():
    return text_case(1009, 1)


def case_back_to_back():
    rng = random.Random(1010)
    base, stride, rows = 1, 4, 64
    program = Program(base, stride, rows)

    # decode a dark region, then a light one that needs cleared contexts
    print("  generic regions back to back")
    generic_region(program, shapes.noise(rng, 300, 8, 0.9), 0, 0, 0, None, 0, OR)
    generic_region(program, shapes.noise(rng, 300, 8, 0.1), 100, 8, 0, None, 0, OR)

    # decode narrow after wide, so stale line-buffer pixels beyond the width must read 0
    generic_region(program, shapes.noise(rng, 100, 6, 0.5), 5, 16, 0,
                   [(127, -1), (100, -2), (-128 + 1, -1), (99, -5)], 1, REPLACE)
    generic_region(program, shapes.noise(rng, 400, 4, 0.95), 0, 22, 1, [(120, -1)], 0, OR)
    generic_region(program, shapes.noise(rng, 50, 6, 0.3), 8, 26, 1, [(60, -1)], 0, REPLACE)

    # refine between generic regions
    print("  refinement between generic regions")
    target = page_bitmap(program, 0, 0, 200, 10)
    for _ in range(60):
        target.rows[rng.randrange(10)][rng.randrange(200)] ^= 1
    refinement_region(program, target, 0, 0, 0, ((-1, -1), (-1, -1)), 1, REPLACE)
    generic_region(program, shapes.noise(rng, 200, 5, 0.2), 220, 0, 3, None, 1, OR)

    # run text regions between generic regions, with the line buffers as the strip cache
    print("  text regions between generic regions")
    program.write(block.CONTROL, block.DICTIONARY_CLEAR)
    symbols = height_sorted([shapes.glyph(rng, rng.randint(4, 14), rng.randint(5, 12)) for _ in range(6)])
    dictionary_region(program, symbols)
    directory = program.block.directory
    text_region(program, 500, 16, 0, 34, text_placements(rng, directory, 500, 16, 20, 1), len(directory))
    generic_region(program, shapes.noise(rng, 500, 6, 0.5), 0, 50, 0, None, 1, REPLACE)
    text_region(program, 500, 16, 0, 44, text_placements(rng, directory, 500, 16, 20, 1), len(directory),
                huffman_flag=1)
    generic_region(program, shapes.noise(rng, 500, 6, 0.5), 3, 56, 2, None, 0, XOR)
    symbols = height_sorted([shapes.glyph(rng, rng.randint(4, 14), rng.randint(5, 12)) for _ in range(4)])
    dictionary_region(program, symbols, inputs=len(directory))
    directory = program.block.directory
    text_region(program, 480, 16, 10, 40, text_placements(rng, directory, 480, 16, 16, 2), len(directory),
                log_strips=1, combine_op=XOR, page_op=XOR)
    return program


CASES = {
    "workload": case_workload,
    "generic_templates": case_generic_templates,
    "errors": case_errors,
    "generic_narrow": case_generic_narrow,
    "refinement": case_refinement,
    "dictionary": case_dictionary,
    "dictionary_export": case_dictionary_export,
    "text_arith": case_text_arith,
    "text_huffman": case_text_huffman,
    "back_to_back": case_back_to_back,
    "refinement_typical": case_refinement_typical,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write (all when none)")
    parser.add_argument("--output", default=CASES_FOLDER)
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)
    for name in names:
        print("case %s" % name, flush=True)
        program = CASES[name]()
        sizes = program.save(os.path.join(arguments.output, name))
        print("  %d regions, %d commands, %d stream beats, %d page words"
              % (program.regions, sizes["program.hex"], len(program.beats), sizes["page_expect.hex"]),
              flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
