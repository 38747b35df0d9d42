# JBIG2 file segments

import struct

SIGNATURE = bytes((0x97, 0x4A, 0x42, 0x32, 0x0D, 0x0A, 0x1A, 0x0A))
SYMBOL_DICTIONARY = 0
TEXT_REGION = 6
GENERIC_REGION = 38
REFINEMENT_REGION = 42
PAGE_INFORMATION = 48
END_OF_PAGE = 49
END_OF_FILE = 51


class Segment:
    def __init__(self, number, kind, data, referred=(), page=1):
        self.number = number
        self.kind = kind
        self.data = bytes(data)
        self.referred = list(referred)
        self.page = page


def segment_bytes(segment):
    header = struct.pack(">IB", segment.number, segment.kind)
    if len(segment.referred) > 4:
        raise ValueError("too many referred segments")
    header += bytes([len(segment.referred) << 5])
    for number in segment.referred:
        header += bytes([number]) if segment.number <= 256 else struct.pack(">H", number)
    header += bytes([segment.page]) + struct.pack(">I", len(segment.data))
    return header + segment.data


def file_bytes(segments):
    body = b"".join(segment_bytes(segment) for segment in segments)
    return SIGNATURE + bytes([0x01]) + struct.pack(">I", 1) + body


def parse_file(data):
    """Segments of a sequential file, or of an embedded stream without header."""
    position = 0
    if data[:8] == SIGNATURE:
        flags = data[8]
        position = 9 if flags & 2 else 13
        if not flags & 1:
            raise ValueError("random-access organisation is not handled")
    segments = []
    while position < len(data):
        number, flags = struct.unpack(">IB", data[position:position + 5])
        position += 5
        count = data[position] >> 5
        if count == 7:
            raise ValueError("long referred-to list is not handled")
        position += 1
        size = 1 if number <= 256 else 2 if number <= 65536 else 4
        referred = []
        for _ in range(count):
            referred.append(int.from_bytes(data[position:position + size], "big"))
            position += size
        page_size = 4 if flags & 0x40 else 1
        page = int.from_bytes(data[position:position + page_size], "big")
        position += page_size
        (length,) = struct.unpack(">I", data[position:position + 4])
        position += 4
        if length == 0xFFFFFFFF:
            raise ValueError("unknown segment length is not handled")
        segments.append(Segment(number, flags & 63, data[position:position + length], referred, page))
        position += length
    return segments


def page_information(width, height, default_pixel=0):
    flags = default_pixel << 2 | 0x40
    return struct.pack(">IIIIBH", width, height, 0, 0, flags, 0)


def region_information(width, height, x, y, operator):
    return struct.pack(">IIIIB", width, height, x, y, operator)


def parse_region_information(data):
    width, height, x, y, flags = struct.unpack(">IIIIB", data[:17])
    return width, height, x, y, flags & 7


def signed_byte(value):
    return value - 256 if value > 127 else value


def generic_segment(width, height, x, y, operator, template, at, typical, payload):
    flags = template << 1 | typical << 3
    at_bytes = bytes(value & 0xFF for pixel in at for value in pixel)
    return region_information(width, height, x, y, operator) + bytes([flags]) + at_bytes + payload


def refinement_segment(width, height, x, y, operator, template, grat, typical, payload):
    flags = template | typical << 1
    grat_bytes = bytes(value & 0xFF for pixel in grat for value in pixel) if template == 0 else b""
    return region_information(width, height, x, y, operator) + bytes([flags]) + grat_bytes + payload


def dictionary_segment(template, at, exported, new, payload):
    flags = template << 10
    at_bytes = bytes(value & 0xFF for pixel in at for value in pixel)
    return struct.pack(">H", flags) + at_bytes + struct.pack(">II", exported, new) + payload


def text_segment(width, height, x, y, operator, huffman_flag, log_strips, ref_corner, combine_op,
                 default_pixel, ds_offset, instances, payload, table_flags=0):
    flags = (huffman_flag | log_strips << 2 | ref_corner << 4 | combine_op << 7
             | default_pixel << 9 | (ds_offset & 31) << 10)
    data = region_information(width, height, x, y, operator) + struct.pack(">H", flags)
    if huffman_flag:
        data += struct.pack(">H", table_flags)
    return data + struct.pack(">I", instances) + payload
