# Decoder block conventions

from bitmap import AND, OR, REPLACE, XOR, Bitmap, combine_words
from generic import AT_COUNT, decode_generic, generic_contexts
from huffman import BitReader
from mq import Decoder
from refinement import decode_refinement, refinement_contexts
from symbols import DictionaryError, decode_dictionary
from text import ArithmeticSource, HuffmanSource, TextError, decode_text

# registers
ID = 0x000
CONTROL = 0x004
STATUS = 0x008
IRQ_STATUS = 0x00C
IRQ_ENABLE = 0x010
DICTIONARY_STATUS = 0x014
LINE_CYCLES = 0x018
REGION_CYCLES = 0x01C
REGION_CONTROL = 0x040
REGION_SIZE = 0x044
REGION_POSITION = 0x048
PAGE_BASE = 0x04C
PAGE_STRIDE = 0x050
AT_0 = 0x054
AT_1 = 0x058
REFERENCE_OFFSET = 0x05C
SYMBOL_COUNT = 0x060
INPUT_SYMBOLS = 0x064
INSTANCES = 0x068
TEXT_PARAMS = 0x06C
HUFFMAN_TABLES = 0x070
TABLE = 0x400
BLOCK_ID = 0x4A424432

START = 1
STREAM_FLUSH = 2
BIST_START = 4
DICTIONARY_CLEAR = 8

GENERIC, REFINEMENT, DICTIONARY, TEXT = 0, 1, 2, 3

# error codes
ERR_MMR = 0x01
ERR_AT_POSITION = 0x02
ERR_GRAT_POSITION = 0x03
ERR_DICTIONARY_HUFFMAN = 0x04
ERR_REFINEMENT_AGGREGATE = 0x05
ERR_TEXT_REFINEMENT = 0x06
ERR_TRANSPOSED = 0x07
ERR_REGION_SIZE = 0x08
ERR_OPERATOR = 0x09
ERR_TEXT_COMPOSITION = 0x0A
ERR_REFERENCE_OFFSET = 0x0B
ERR_DICTIONARY_OVERFLOW = 0x10
ERR_SYMBOL_SIZE = 0x11
ERR_HUFFMAN_CODE = 0x12
ERR_SYMBOL_ID = 0x13
ERR_STREAM_END = 0x14
ERR_OUT_OF_BAND = 0x15

STORE_WORDS = 1024
DIRECTORY_ENTRIES = 256
SEGMENT = 128
MAX_WIDTH = 16384
MAX_SYMBOL = 1024


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def region_control(region_type, template=0, typical=0, mmr=0, huffman=0, refine=0,
                   transposed=0, ref_corner=0, combine_op=0, default_pixel=0, log_strips=0,
                   page_op=0, skip_bits=0):
    return (region_type | template << 2 | typical << 4 | mmr << 5 | huffman << 6 | refine << 7
            | transposed << 8 | ref_corner << 9 | combine_op << 11 | default_pixel << 14
            | log_strips << 15 | page_op << 17 | skip_bits << 20)


def pack_at(pixels):
    """Two AT registers from up to four (dx, dy) pairs, unused pairs 0."""
    fields = list(pixels) + [(0, 0)] * (4 - len(pixels))
    words = []
    for first, second in (fields[0:2], fields[2:4]):
        words.append((first[0] & 0xFF) | (first[1] & 0xFF) << 8 | (second[0] & 0xFF) << 16
                     | (second[1] & 0xFF) << 24)
    return words


class Params:
    """Region parameters decoded from the registers."""

    def __init__(self, registers):
        control = registers.get(REGION_CONTROL, 0)
        self.region_type = control & 3
        self.template = (control >> 2) & 3
        self.typical = (control >> 4) & 1
        self.mmr = (control >> 5) & 1
        self.huffman = (control >> 6) & 1
        self.refine = (control >> 7) & 1
        self.transposed = (control >> 8) & 1
        self.ref_corner = (control >> 9) & 3
        self.combine_op = (control >> 11) & 7
        self.default_pixel = (control >> 14) & 1
        self.log_strips = (control >> 15) & 3
        self.page_op = (control >> 17) & 7
        self.skip_bits = (control >> 20) & 7
        size = registers.get(REGION_SIZE, 0)
        self.width, self.height = size & 0xFFFF, size >> 16
        position = registers.get(REGION_POSITION, 0)
        self.x, self.y = position & 0xFFFF, position >> 16
        self.page_base = registers.get(PAGE_BASE, 0) & 0xFFFFFFF
        self.page_stride = registers.get(PAGE_STRIDE, 0) & 0xFFFF
        at = (registers.get(AT_0, 0), registers.get(AT_1, 0))
        self.at = [(signed(at[i // 2] >> (16 * (i % 2)), 8), signed(at[i // 2] >> (16 * (i % 2) + 8), 8))
                   for i in range(4)]
        offset = registers.get(REFERENCE_OFFSET, 0)
        self.reference_dx, self.reference_dy = signed(offset, 16), signed(offset >> 16, 16)
        count = registers.get(SYMBOL_COUNT, 0)
        self.new_symbols, self.exported_symbols = count & 0xFFFF, count >> 16
        self.input_symbols = registers.get(INPUT_SYMBOLS, 0) & 0x1FF
        self.instances = registers.get(INSTANCES, 0)
        text = registers.get(TEXT_PARAMS, 0)
        self.ds_offset = signed(text, 5)
        self.symbol_code_length = (text >> 8) & 31
        self.symbol_count = (text >> 16) & 0x1FF
        tables = registers.get(HUFFMAN_TABLES, 0)
        self.table_bases = {"fs": tables & 0xFF, "ds": (tables >> 8) & 0xFF,
                            "dt": (tables >> 16) & 0xFF, "id": tables >> 24}


def at_refused(dx, dy):
    return dy < -5 or dy > 0 or (dy == 0 and dx >= 0) or abs(dx) > 127


def refusal(params):
    """Error code of a region refused at START, or 0."""
    kind = params.region_type
    if params.mmr:
        return ERR_MMR
    if kind in (GENERIC, DICTIONARY):
        for dx, dy in params.at[:AT_COUNT[params.template]]:
            if at_refused(dx, dy):
                return ERR_AT_POSITION
    if kind == REFINEMENT and params.template > 1:
        return ERR_GRAT_POSITION
    if kind == REFINEMENT and params.template == 0:
        (dx1, dy1), (dx2, dy2) = params.at[0], params.at[1]
        if dy1 not in (-1, 0) or abs(dx1) > 127 or dy2 not in (-1, 0, 1) or abs(dx2) > 127:
            return ERR_GRAT_POSITION
    if kind == DICTIONARY and params.huffman:
        return ERR_DICTIONARY_HUFFMAN
    if kind == DICTIONARY and params.refine:
        return ERR_REFINEMENT_AGGREGATE
    if kind == TEXT and params.refine:
        return ERR_TEXT_REFINEMENT
    if kind == TEXT and params.transposed:
        return ERR_TRANSPOSED
    if kind != DICTIONARY:
        if params.width == 0 or params.height == 0 or params.width > MAX_WIDTH:
            return ERR_REGION_SIZE
        if params.page_op > 4:
            return ERR_OPERATOR
    if kind == TEXT:
        if params.combine_op > 4:
            return ERR_OPERATOR
        if not text_composition_supported(params.page_op, params.combine_op, params.default_pixel):
            return ERR_TEXT_COMPOSITION
    if kind == REFINEMENT and (params.reference_dx or params.reference_dy):
        return ERR_REFERENCE_OFFSET
    return 0


def text_composition_supported(page_op, combine_op, default_pixel):
    """Glyphs go straight into the page, which equals the standard's two-step result
    only for these operator pairs."""
    if page_op == REPLACE:
        return True
    if page_op == combine_op and page_op in (OR, XOR) and default_pixel == 0:
        return True
    return page_op == combine_op == AND and default_pixel == 1


class PageView:
    """Page pixels relative to an origin, 0 at negative page coordinates."""

    def __init__(self, page, origin_x, origin_y, base, stride):
        self.page = page
        self.origin_x = origin_x
        self.origin_y = origin_y
        self.base = base
        self.stride = stride

    def get(self, x, y):
        px, py = self.origin_x + x, self.origin_y + y
        if px < 0 or py < 0 or px >= self.stride * SEGMENT:
            return 0
        return (self.page.get(self.base + py * self.stride + (px >> 7), 0) >> (px & 127)) & 1


class Block:
    """Register-level behaviour: what the page and the status hold after each step."""

    def __init__(self, page=None):
        self.registers = {IRQ_ENABLE: 0}
        self.page = dict(page or {})
        self.table = [0] * 256
        self.packets = []
        self.directory = []
        self.words_used = 0
        self.status_code = 0
        self.done = 0
        self.error = 0
        self.irq = 0
        self.decisions = 0
        self.history = []

    # registers
    def write(self, address, value):
        if address == CONTROL:
            if value & DICTIONARY_CLEAR:
                self.directory = []
                self.words_used = 0
                self.history.append(("clear", None, 0, None, None, None))
            if value & START:
                self.start()
            return
        if address == IRQ_STATUS:
            self.irq &= ~value
            return
        if TABLE <= address < TABLE + 1024:
            self.table[(address - TABLE) >> 2] = value & 0xFFFFFFFF
            return
        self.registers[address] = value & 0xFFFFFFFF

    def read(self, address):
        if address == ID:
            return BLOCK_ID
        if address == STATUS:
            return self.done << 1 | self.error << 2 | self.status_code << 8
        if address == IRQ_STATUS:
            return self.irq
        if address == DICTIONARY_STATUS:
            return len(self.directory) | self.words_used << 16
        if TABLE <= address < TABLE + 1024:
            return self.table[(address - TABLE) >> 2]
        if address in (LINE_CYCLES, REGION_CYCLES):
            raise ValueError("cycle counts are not modelled")
        return self.registers.get(address, 0)

    def stream(self, packet):
        self.packets.append(bytes(packet))

    def params_instances(self):
        return self.registers.get(INSTANCES, 0) if self.registers.get(REGION_CONTROL, 0) & 3 == TEXT else 0

    # regions
    def start(self):
        params = Params(self.registers)
        code = refusal(params)
        packet = None
        before = dict(self.page)
        if code == 0:
            packet = self.packets.pop(0)
            try:
                self.run(params, packet)
            except (DictionaryError, TextError) as error:
                code = error.code
        self.done = int(code == 0)
        self.error = int(code != 0)
        self.status_code = code
        self.irq |= 1 if code == 0 else 2
        self.history.append((params, packet, code, before, dict(self.page), list(self.table)))
        return code

    def run(self, params, packet):
        if params.region_type == GENERIC:
            decoder = Decoder(packet)
            bitmap = decode_generic(decoder, generic_contexts(params.template), params.width,
                                    params.height, params.template, params.at, bool(params.typical))
            self.decisions += decoder.decisions
            self.compose_region(params, bitmap)
        elif params.region_type == REFINEMENT:
            decoder = Decoder(packet)
            reference = self.reference(params)
            bitmap = decode_refinement(decoder, refinement_contexts(params.template), params.width,
                                       params.height, params.template, params.at[:2], reference,
                                       params.reference_dx, params.reference_dy, bool(params.typical))
            self.decisions += decoder.decisions
            self.compose_region(params, bitmap)
        elif params.region_type == DICTIONARY:
            self.run_dictionary(params, packet)
        else:
            self.run_text(params, packet)

    def run_dictionary(self, params, packet):
        decoder = Decoder(packet)
        first = params.input_symbols
        del self.directory[first:]

        def check(index, width, height):
            if width < 1 or height < 1 or width > MAX_SYMBOL or height > MAX_SYMBOL:
                raise DictionaryError(ERR_SYMBOL_SIZE, "symbol %dx%d" % (width, height))
            words = height * ((width + SEGMENT - 1) // SEGMENT)
            if first + index >= DIRECTORY_ENTRIES or self.words_used + words > STORE_WORDS:
                raise DictionaryError(ERR_DICTIONARY_OVERFLOW, "store full at symbol %d" % index)
            self.words_used += words
            self.directory.append(None)

        try:
            symbols, flags = decode_dictionary(decoder, params.template, params.at,
                                               params.new_symbols, params.input_symbols, check)
        finally:
            self.decisions += decoder.decisions
        self.directory[first:] = symbols

        # keep only exported entries, in order
        self.directory = [entry for entry, flag in zip(self.directory, flags) if flag]

    def run_text(self, params, packet):
        symbol_count = params.symbol_count

        def size(symbol):
            if symbol >= symbol_count or symbol >= len(self.directory):
                raise TextError(ERR_SYMBOL_ID, "symbol ID %d" % symbol)
            entry = self.directory[symbol]
            return entry.width, entry.height

        if params.huffman:
            source = HuffmanSource(BitReader(packet, params.skip_bits), self.table, params.table_bases)
        else:
            decoder = Decoder(packet)
            source = ArithmeticSource(decoder, params.symbol_code_length)
        placements = []
        error = None
        try:
            decode_text(source, params.instances, params.log_strips, params.ref_corner,
                        params.ds_offset, size, placements)
        except TextError as raised:
            error = raised
        except EOFError:
            error = TextError(ERR_STREAM_END, "stream ended inside the region")
        if not params.huffman:
            self.decisions += decoder.decisions

        # compose glyphs straight into the page
        if params.page_op == REPLACE and error is None:
            self.fill_region(params, params.default_pixel)
        for symbol, x, y in placements:
            self.compose_glyph(params, self.directory[symbol], x, y)
        if error is not None:
            raise error

    def reference(self, params):
        """Page area under the region. Pixels outside it read 0, so the reference is
        exactly the region's rectangle and never its surroundings."""
        view = PageView(self.page, params.x, params.y, params.page_base, params.page_stride)
        area = Bitmap(params.width, params.height)
        for row in range(params.height):
            area.rows[row] = bytearray(view.get(column, row) for column in range(params.width))
        return area

    # page memory
    def address(self, params, px, py):
        return params.page_base + py * params.page_stride + (px >> 7)

    def combine_span(self, params, py, px, width, value, operator):
        """Combine width pixels (bit i = pixel px + i) into page row py."""
        end = px + width
        while px < end:
            word_end = min(end, (px | 127) + 1)
            count = word_end - px
            shift = px & 127
            mask = ((1 << count) - 1) << shift
            address = self.address(params, px, py)
            old = self.page.get(address, 0)
            new = ((value & ((1 << count) - 1)) << shift)
            self.page[address] = combine_words(old, new, operator, mask) & ((1 << 128) - 1)
            value >>= count
            px = word_end

    def compose_region(self, params, bitmap):
        for row in range(bitmap.height):
            self.combine_span(params, params.y + row, params.x, bitmap.width,
                              bitmap.row_value(row), params.page_op)

    def fill_region(self, params, pixel):
        value = (1 << params.width) - 1 if pixel else 0
        for row in range(params.height):
            self.combine_span(params, params.y + row, params.x, params.width, value, REPLACE)

    def compose_glyph(self, params, glyph, x, y):
        for row in range(glyph.height):
            ry = y + row
            if not 0 <= ry < params.height:
                continue
            left = max(x, 0)
            right = min(x + glyph.width, params.width)
            if left >= right:
                continue
            value = glyph.row_value(row) >> (left - x)
            self.combine_span(params, params.y + ry, params.x + left, right - left,
                              value & ((1 << (right - left)) - 1), params.combine_op)
