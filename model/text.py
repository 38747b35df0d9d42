# Text regions

import huffman
from integer import IntegerContexts, decode_integer, decode_symbol_id, encode_integer, encode_symbol_id

BOTTOMLEFT, TOPLEFT, BOTTOMRIGHT, TOPRIGHT = 0, 1, 2, 3


class TextError(Exception):
    def __init__(self, code, message):
        super().__init__(message)
        self.code = code


class ArithmeticSource:
    def __init__(self, decoder, symbol_code_length):
        self.decoder = decoder
        self.integers = IntegerContexts(symbol_code_length)
        self.length = symbol_code_length

    def value(self, procedure):
        return decode_integer(self.decoder, self.integers.tables[procedure])

    def strip_offset(self, log_strips):
        return self.value("IAIT")

    def symbol_id(self):
        return decode_symbol_id(self.decoder, self.integers.tables["IAID"], self.length)


class HuffmanSource:
    """Huffman decoding through tables held in the table memory image."""

    def __init__(self, reader, memory, bases):
        self.reader = reader
        self.memory = memory
        self.bases = bases

    def value(self, procedure):
        base = self.bases[{"IADT": "dt", "IAFS": "fs", "IADS": "ds"}[procedure]]
        try:
            return huffman.decode_memory(self.reader, self.memory, base)
        except huffman.CodeError as error:
            raise TextError(0x12, str(error))

    def strip_offset(self, log_strips):
        return self.reader.bits(log_strips)

    def symbol_id(self):
        try:
            return huffman.decode_memory(self.reader, self.memory, self.bases["id"])
        except huffman.CodeError as error:
            raise TextError(0x12, str(error))


def decode_text(source, instance_count, log_strips, ref_corner, ds_offset, symbol_size,
                placements=None):
    """Text region procedure of 6.4.5 with SBREFINE 0, TRANSPOSED 0.

    symbol_size(id) returns (width, height) or raises TextError. Returns a list of
    (id, x, y) placements in region coordinates, also appended to placements as they
    are decoded."""
    strips = 1 << log_strips
    if placements is None:
        placements = []
    value = source.value("IADT")
    if value is None:
        raise TextError(0x15, "OOB strip value")
    strip_t = -value * strips
    first_s = 0
    while len(placements) < instance_count:
        value = source.value("IADT")
        if value is None:
            raise TextError(0x15, "OOB strip value")
        strip_t += value * strips
        first = True
        while True:
            if first:
                value = source.value("IAFS")
                if value is None:
                    raise TextError(0x15, "OOB first S")
                first_s += value
                current_s = first_s
                first = False
            else:
                value = source.value("IADS")
                if value is None:
                    break
                current_s += value + ds_offset
            current_t = 0 if strips == 1 else source.strip_offset(log_strips)
            if current_t is None:
                raise TextError(0x15, "OOB strip offset")
            t = strip_t + current_t
            symbol = source.symbol_id()
            width, height = symbol_size(symbol)
            if ref_corner in (BOTTOMRIGHT, TOPRIGHT):
                current_s += width - 1
            s = current_s
            if ref_corner == TOPLEFT:
                x, y = s, t
            elif ref_corner == TOPRIGHT:
                x, y = s - width + 1, t
            elif ref_corner == BOTTOMLEFT:
                x, y = s, t - height + 1
            else:
                x, y = s - width + 1, t - height + 1
            placements.append((symbol, x, y))
            if ref_corner in (BOTTOMLEFT, TOPLEFT):
                current_s += width - 1
    return placements


class ArithmeticSink:
    def __init__(self, encoder, symbol_code_length):
        self.encoder = encoder
        self.integers = IntegerContexts(symbol_code_length)
        self.length = symbol_code_length

    def value(self, procedure, value):
        encode_integer(self.encoder, self.integers.tables[procedure], value)

    def strip_offset(self, log_strips, value):
        self.value("IAIT", value)

    def symbol_id(self, value):
        encode_symbol_id(self.encoder, self.integers.tables["IAID"], self.length, value)


class HuffmanSink:
    def __init__(self, writer, tables, code_lengths):
        self.writer = writer
        self.tables = tables
        self.id_lines = huffman.symbol_id_lines(code_lengths)

    def value(self, procedure, value):
        lines = self.tables[{"IADT": "dt", "IAFS": "fs", "IADS": "ds"}[procedure]]
        huffman.encode(self.writer, lines, value)

    def strip_offset(self, log_strips, value):
        self.writer.bits(value, log_strips)

    def symbol_id(self, value):
        huffman.encode(self.writer, self.id_lines, value)


def encode_text(sink, placements, sizes, log_strips, ref_corner, ds_offset, strip_order=None):
    """Encode placements (id, x, y). Strips are formed from each instance's T value.
    Returns the placements in coding order, which matters for REPLACE."""
    strips = 1 << log_strips
    grouped = {}
    for symbol, x, y in placements:
        width, height = sizes[symbol]
        t = y if ref_corner in (TOPLEFT, TOPRIGHT) else y + height - 1
        strip_t = (t // strips) * strips
        grouped.setdefault(strip_t, []).append((x, t - strip_t, symbol, width))
    order = sorted(grouped)
    if strip_order == "huffman":
        initial = max(1, 1 - order[0] // strips)
    else:
        initial = 0
    sink.value("IADT", initial)
    strip_t = -initial * strips
    first_s = 0
    coded = []
    for strip in order:
        sink.value("IADT", (strip - strip_t) // strips)
        strip_t = strip
        instances = sorted(grouped[strip])
        current_s = None
        for x, offset, symbol, width in instances:
            if current_s is None:
                sink.value("IAFS", x - first_s)
                first_s = x
            else:
                sink.value("IADS", x - current_s - ds_offset)
            if strips > 1:
                sink.strip_offset(log_strips, offset)
            sink.symbol_id(symbol)
            current_s = x + width - 1
            coded.append((symbol, x, strip + offset - (0 if ref_corner in (TOPLEFT, TOPRIGHT)
                                                        else sizes[symbol][1] - 1)))
        sink.value("IADS", None)
    return coded
