#!/usr/bin/env python3
# Cross-check against jbig2enc and jbig2dec

import os
import random
import shutil
import struct
import subprocess
import sys

import block
import huffman
import jbig2_file
import make_cases
import shapes
from bitmap import Bitmap, compose, from_pbm, to_pbm
from generic import AT_COUNT, NOMINAL_AT, decode_generic, encode_generic, generic_contexts
from jbig2_file import Segment
from mq import Decoder, Encoder
from program import Program
from refinement import decode_refinement, refinement_contexts
from symbols import decode_dictionary
from text import ArithmeticSource, decode_text

WORK = os.environ.get("JBD_CROSS_CHECK", "/var/cache/jbd/build/model/cross_check")
results = []


def report(name, passed, detail=""):
    results.append((name, passed))
    print("  %s %s%s" % ("PASS" if passed else "FAIL", name, (": " + detail) if detail else ""), flush=True)


def jbig2dec(data, name):
    path = os.path.join(WORK, name + ".jb2")
    output = os.path.join(WORK, name + ".pbm")
    with open(path, "wb") as handle:
        handle.write(data)
    if os.path.exists(output):
        os.remove(output)
    run = subprocess.run(["jbig2dec", "-q", "-t", "pbm", "-o", output, path], capture_output=True, text=True)
    if not os.path.exists(output):
        raise RuntimeError("jbig2dec wrote nothing: %s" % run.stderr.strip())
    with open(output, "rb") as handle:
        return from_pbm(handle.read())


def differences(first, second):
    if (first.width, first.height) != (second.width, second.height):
        return "size %dx%d against %dx%d" % (first.width, first.height, second.width, second.height)
    count = sum(a != b for row_a, row_b in zip(first.rows, second.rows) for a, b in zip(row_a, row_b))
    return "%d pixels differ" % count if count else ""


# case programs through jbig2dec
def page_image(program, page):
    rows = (program.page_words - program.page_base) // program.page_stride
    view = block.PageView(page, 0, 0, program.page_base, program.page_stride)
    image = Bitmap(program.page_stride * 128, rows)
    for y in range(rows):
        word_row = [page.get(program.page_base + y * program.page_stride + word, 0)
                    for word in range(program.page_stride)]
        value = 0
        for word in reversed(word_row):
            value = (value << 128) | word
        image.rows[y] = bytearray((value >> x) & 1 for x in range(image.width))
    return image


def initial_segments(program, page):
    """Page information and the page content as a first generic region."""
    image = page_image(program, page)
    encoder = Encoder()
    encode_generic(encoder, generic_contexts(0), image, 0, NOMINAL_AT[0])
    return [Segment(0, jbig2_file.PAGE_INFORMATION, jbig2_file.page_information(image.width, image.height)),
            Segment(1, jbig2_file.GENERIC_REGION, jbig2_file.generic_segment(
                image.width, image.height, 0, 0, 0, 0, NOMINAL_AT[0], 0, encoder.finish()))]


def huffman_payload(params, packet, table):
    """Symbol-ID table of the segment ahead of the region data, which the block never sees."""
    lengths = [line[0] for line in huffman.memory_lines(table, params.table_bases["id"])]
    writer = huffman.BitWriter()
    huffman.encode_symbol_id_table(writer, lengths)
    reader = huffman.BitReader(packet, params.skip_bits)
    for _ in range(len(packet) * 8 - params.skip_bits):
        writer.bits(reader.bit(), 1)
    return writer.data()


TABLE_FLAGS = {"B.6": 0, "B.7": 1, "B.8": 0, "B.9": 1, "B.10": 2, "B.11": 0, "B.12": 1, "B.13": 2}


def table_flags(params, table):
    """Standard table selection, found by comparing the loaded words."""
    flags = 0
    for name, shift, choices in (("fs", 0, huffman.FS_TABLES), ("ds", 2, huffman.DS_TABLES),
                                 ("dt", 4, huffman.DT_TABLES)):
        base = params.table_bases[name]
        for choice in choices:
            words = huffman.memory_words(huffman.STANDARD_TABLES[choice])
            if table[base:base + len(words)] == words:
                flags |= TABLE_FLAGS[choice] << shift
                break
        else:
            raise ValueError("table %s is not a standard table" % name)
    return flags


def region_area(program, page, params):
    view = block.PageView(page, params.x, params.y, program.page_base, program.page_stride)
    area = Bitmap(params.width, params.height)
    for row in range(params.height):
        area.rows[row] = bytearray(view.get(column, row) for column in range(params.width))
    return area


def region_files(program):
    """One file per accepted page region: the page before it, the dictionaries it uses, the region."""
    chain = []
    for entry in program.block.history:
        if entry[0] == "clear":
            chain = []
            continue
        params, packet, code, before, after, table = entry
        if code:
            continue
        if params.region_type == block.DICTIONARY:
            if params.input_symbols == 0:
                chain = []
            chain.append((params, packet))
            continue
        segments = initial_segments(program, before)
        x = params.x
        y = params.y
        reason = None
        if params.region_type == block.GENERIC:
            data = jbig2_file.generic_segment(params.width, params.height, x, y, params.page_op,
                                              params.template, params.at[:AT_COUNT[params.template]],
                                              params.typical, packet)
            segments.append(Segment(2, jbig2_file.GENERIC_REGION, data))
        elif params.region_type == block.REFINEMENT:
            # jbig2dec refines against the page from its origin, so the page is made the
            # region's own rectangle
            reference = region_area(program, before, params)
            encoder = Encoder()
            encode_generic(encoder, generic_contexts(0), reference, 0, NOMINAL_AT[0])
            segments = [
                Segment(0, jbig2_file.PAGE_INFORMATION,
                        jbig2_file.page_information(params.width, params.height)),
                Segment(1, jbig2_file.GENERIC_REGION, jbig2_file.generic_segment(
                    params.width, params.height, 0, 0, 0, 0, NOMINAL_AT[0], 0, encoder.finish())),
                Segment(2, jbig2_file.REFINEMENT_REGION, jbig2_file.refinement_segment(
                    params.width, params.height, 0, 0, params.page_op, params.template, params.at[:2],
                    params.typical, packet))]
            if jbig2dec_differs(params):
                after = ("jbig2dec", jbig2dec_expected(program, params, packet, before))
            else:
                after = ("area", region_area(program, after, params))
        elif params.combine_op > 3:
            reason = "SBCOMBOP REPLACE has no code in the segment's 2-bit field"
        else:
            number = 2
            for dictionary, payload in chain:
                data = jbig2_file.dictionary_segment(dictionary.template,
                                                     dictionary.at[:AT_COUNT[dictionary.template]],
                                                     dictionary.exported_symbols, dictionary.new_symbols, payload)
                referred = [number - 1] if number > 2 else []
                segments.append(Segment(number, jbig2_file.SYMBOL_DICTIONARY, data, referred))
                number += 1
            flags = 0
            payload = packet
            if params.huffman:
                flags = table_flags(params, table)
                payload = huffman_payload(params, packet, table)
            data = jbig2_file.text_segment(params.width, params.height, x, y, params.page_op,
                                           params.huffman, params.log_strips, params.ref_corner,
                                           params.combine_op, params.default_pixel, params.ds_offset,
                                           params.instances, payload, flags)
            segments.append(Segment(number, jbig2_file.TEXT_REGION, data, [number - 1]))
        if reason:
            yield params, None, after, reason
            continue
        segments.append(Segment(len(segments) + 1, jbig2_file.END_OF_PAGE, b""))
        segments.append(Segment(len(segments) + 1, jbig2_file.END_OF_FILE, b""))
        yield params, jbig2_file.file_bytes(segments), after, None


REGION_NAMES = ("generic", "refinement", "dictionary", "text")

# jbig2dec decodes the SLTP bit of GRTEMPLATE 1 in the context of reference
# (x+1, y), where T.88 (Figure 15) takes (x, y)
JBIG2DEC_TYPICAL_CONTEXTS = (0x100, 0x040)


def jbig2dec_differs(params):
    return params.region_type == block.REFINEMENT and params.template == 1 and params.typical


def jbig2dec_expected(program, params, packet, before):
    """Refinement area as jbig2dec gives it, from the model with jbig2dec's SLTP context."""
    reference = region_area(program, before, params)
    region = decode_refinement(Decoder(packet), refinement_contexts(1), params.width, params.height, 1,
                               params.at[:2], reference, 0, 0, True, JBIG2DEC_TYPICAL_CONTEXTS)
    area = Bitmap(params.width, params.height)
    area.rows = [bytearray(row) for row in reference.rows]
    compose(area, region, 0, 0, params.page_op)
    return area


def check_cases(names):
    print("case regions decoded by jbig2dec, one file per region", flush=True)
    for name in names:
        program = make_cases.CASES[name]()
        checked = failed = other_context = 0
        skipped = {}
        for index, (params, data, after, reason) in enumerate(region_files(program)):
            if reason:
                skipped[reason] = skipped.get(reason, 0) + 1
                continue
            if isinstance(after, tuple) and after[0] == "jbig2dec":
                other_context += 1
            decoded = jbig2dec(data, "%s_%d" % (name, index))
            expected = after[1] if isinstance(after, tuple) else page_image(program, after)
            detail = differences(decoded, expected)
            checked += 1
            if detail:
                failed += 1
                print("    region %d (%s): %s" % (index, REGION_NAMES[params.region_type], detail))
        notes = ["%d skipped, %s" % (count, reason) for reason, count in skipped.items()]
        if other_context:
            notes.append("%d refinement regions of GRTEMPLATE 1 with TPGRON decoded by the model with "
                         "jbig2dec's SLTP context (x+1, y)" % other_context)
        note = "; ".join(notes)
        report("case %s: %d regions agree" % (name, checked - failed), failed == 0 and checked > 0, note)


# random regions of the model's own encoder
def random_program(rng):
    program = Program(0, 4, 48, shapes.page_words(rng, 0, 4, 48, 0.2))
    for _ in range(8):
        template = rng.randrange(4)
        width, height = rng.randint(1, 300), rng.randint(1, 16)
        x, y = rng.randint(0, 512 - width), rng.randint(0, 48 - height)
        make_cases.generic_region(program, shapes.mixed(rng, width, height), x, y, template,
                                  make_cases.random_at(rng, template), rng.randrange(2), rng.randrange(5))
    for _ in range(4):
        template = rng.randrange(2)
        width, height = rng.randint(1, 200), rng.randint(1, 16)
        x, y = rng.randint(0, 512 - width), rng.randint(0, 48 - height)
        target = make_cases.page_bitmap(program, x, y, width, height)
        for _ in range(width * height // 20 + 1):
            target.rows[rng.randrange(height)][rng.randrange(width)] ^= 1
        grat = ((rng.randint(-127, -1), 0), (rng.randint(-127, 127), rng.randint(-1, 1)))
        make_cases.refinement_region(program, target, x, y, template, grat, rng.randrange(2), rng.randrange(5))
    program.write(block.CONTROL, block.DICTIONARY_CLEAR)
    symbols = make_cases.height_sorted([shapes.glyph(rng, rng.randint(1, 40), rng.randint(1, 16))
                                        for _ in range(rng.randint(2, 12))])
    template = rng.randrange(4)
    make_cases.dictionary_region(program, symbols, template=template,
                                 at=make_cases.random_at(rng, template, current_row=False))
    directory = program.block.directory
    for huffman_flag in (0, 1, 0, 1):
        width, height = rng.randint(50, 500), rng.randint(10, 40)
        x, y = rng.randint(0, 512 - width), rng.randint(0, 48 - height)
        combine_op = rng.randrange(4)
        page_op, default_pixel = rng.choice(((4, rng.randrange(2)), (0, 0), (2, 0), (1, 1)))
        if page_op != 4:
            combine_op = page_op
        log_strips = rng.randrange(4)
        tables = (rng.choice(huffman.FS_TABLES), rng.choice(huffman.DS_TABLES), rng.choice(huffman.DT_TABLES))
        make_cases.text_region(program, width, height, x, y,
                               make_cases.text_placements(rng, directory, width, height, rng.randint(1, 25),
                                                          1 << log_strips),
                               len(directory), huffman_flag, rng.randrange(4), combine_op, default_pixel,
                               log_strips, page_op, rng.randint(-16, 15), tables,
                               huffman.code_lengths_for(len(directory), rng))
    return program


def check_random(count):
    print("random regions of the model's encoder decoded by jbig2dec", flush=True)
    rng = random.Random(3001)
    totals = {}
    failed = 0
    for trial in range(count):
        program = random_program(rng)
        for index, (params, data, after, reason) in enumerate(region_files(program)):
            kind = REGION_NAMES[params.region_type]
            if isinstance(after, tuple) and after[0] == "jbig2dec":
                kind += " (GRTEMPLATE 1 with TPGRON, against jbig2dec's SLTP context (x+1, y))"
            totals[kind] = totals.get(kind, 0) + 1
            decoded = jbig2dec(data, "random_%d_%d" % (trial, index))
            expected = after[1] if isinstance(after, tuple) else page_image(program, after)
            detail = differences(decoded, expected)
            if detail:
                failed += 1
                print("    program %d region %d (%s): %s" % (trial, index, kind, detail))
    summary = ", ".join("%d %s" % (number, kind) for kind, number in sorted(totals.items()))
    report("random regions: %s" % summary, failed == 0, "%d differ" % failed if failed else "")


# files of the outside encoder, decoded by the model
def decode_file(segments):
    """Page of a single-page file with generic regions, dictionaries and text regions."""
    page = None
    exports = {}
    for segment in segments:
        data = segment.data
        if segment.kind == jbig2_file.PAGE_INFORMATION:
            width, height = struct.unpack(">II", data[:8])
            page = Bitmap(width, height, (data[16] >> 2) & 1)
        elif segment.kind in (36, 38, 39):
            width, height, x, y, operator = jbig2_file.parse_region_information(data)
            flags = data[17]
            if flags & 1:
                raise ValueError("MMR region")
            template = (flags >> 1) & 3
            count = AT_COUNT[template]
            at = [(jbig2_file.signed_byte(data[18 + 2 * i]), jbig2_file.signed_byte(data[19 + 2 * i]))
                  for i in range(count)]
            decoder = Decoder(data[18 + 2 * count:])
            region = decode_generic(decoder, generic_contexts(template), width, height, template, at,
                                    bool(flags & 8))
            compose(page, region, x, y, operator)
        elif segment.kind == jbig2_file.SYMBOL_DICTIONARY:
            (flags,) = struct.unpack(">H", data[:2])
            if flags & 3:
                raise ValueError("SDHUFF or SDREFAGG dictionary")
            template = (flags >> 10) & 3
            count = AT_COUNT[template]
            at = [(jbig2_file.signed_byte(data[2 + 2 * i]), jbig2_file.signed_byte(data[3 + 2 * i]))
                  for i in range(count)]
            position = 2 + 2 * count
            exported, new = struct.unpack(">II", data[position:position + 8])
            inputs = [symbol for number in segment.referred for symbol in exports.get(number, [])]
            symbols, export_flags = decode_dictionary(Decoder(data[position + 8:]), template, at, new,
                                                      len(inputs))
            exports[segment.number] = [symbol for symbol, flag in zip(inputs + symbols, export_flags) if flag]
            if len(exports[segment.number]) != exported:
                raise ValueError("export count")
        elif segment.kind in (4, 6, 7):
            width, height, x, y, operator = jbig2_file.parse_region_information(data)
            (flags,) = struct.unpack(">H", data[17:19])
            if flags & 0x43:
                raise ValueError("Huffman, refinement or transposed text region")
            log_strips = (flags >> 2) & 3
            corner = (flags >> 4) & 3
            combine_op = (flags >> 7) & 3
            default_pixel = (flags >> 9) & 1
            ds_offset = block.signed(flags >> 10, 5)
            (instances,) = struct.unpack(">I", data[19:23])
            symbols = [symbol for number in segment.referred for symbol in exports.get(number, [])]
            length = max(0, (len(symbols) - 1).bit_length())
            source = ArithmeticSource(Decoder(data[23:]), length)
            placements = decode_text(source, instances, log_strips, corner, ds_offset,
                                     lambda index: (symbols[index].width, symbols[index].height))
            region = Bitmap(width, height, default_pixel)
            for index, gx, gy in placements:
                compose(region, symbols[index], gx, gy, combine_op)
            compose(page, region, x, y, operator)
    return page


def make_images(rng):
    """Project test images: a text page with a reused glyph set, shapes, and noise."""
    images = {}
    font = [shapes.glyph(rng, rng.randint(12, 30), rng.randint(20, 34)) for _ in range(26)]
    page = Bitmap(800, 240)
    for line in range(5):
        x = rng.randint(5, 20)
        baseline = 40 + 45 * line
        while x < 760:
            glyph = rng.choice(font)
            if rng.random() < 0.15:
                x += 18
                continue
            compose(page, glyph, x, baseline - glyph.height, 0)
            x += glyph.width + rng.randint(2, 6)
    images["text"] = page
    images["shapes"] = shapes.blobs(rng, 400, 160, 60)
    images["noise"] = shapes.noise(rng, 200, 64, 0.3)
    images["mixed"] = shapes.mixed(rng, 1000, 40)
    return images


def check_encoder(rng):
    print("jbig2enc files decoded by the model and by jbig2dec", flush=True)
    for name, image in make_images(rng).items():
        source = os.path.join(WORK, "image_%s.pbm" % name)
        with open(source, "wb") as handle:
            handle.write(to_pbm(image))
        for mode, options in (("generic", []), ("generic TPGD", ["-d"]), ("symbol", ["-s"])):
            run = subprocess.run(["jbig2"] + options + [source], capture_output=True, cwd=WORK)
            if run.returncode or not run.stdout:
                report("jbig2 %s %s" % (mode, name), False, run.stderr.decode().strip()[-200:])
                continue
            label = "%s %s, %d bytes" % (mode, name, len(run.stdout))
            try:
                decoded = decode_file(jbig2_file.parse_file(run.stdout))
            except (ValueError, IndexError, struct.error) as error:
                report(label, False, "model cannot decode: %s" % error)
                continue
            reference = jbig2dec(run.stdout, "jbig2enc_%s_%s" % (name, mode.replace(" ", "_")))
            detail = differences(decoded, reference)
            lossless = not differences(decoded, image)
            report(label + (", equals the image" if lossless else ", lossy against the image"),
                   not detail and (lossless or mode == "symbol"), detail)


def main():
    if shutil.which("jbig2dec") is None or shutil.which("jbig2") is None:
        print("jbig2dec or jbig2 is not installed")
        print("0 passed, 1 failed")
        return 1
    os.makedirs(WORK, exist_ok=True)
    check_cases(list(make_cases.CASES))
    check_random(6)
    check_encoder(random.Random(2001))
    passed = sum(1 for _, ok in results if ok)
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
