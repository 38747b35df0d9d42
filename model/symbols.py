# Symbol dictionaries

from generic import decode_generic, encode_generic, generic_contexts
from integer import IntegerContexts, decode_integer, encode_integer


class DictionaryError(Exception):
    def __init__(self, code, message):
        super().__init__(message)
        self.code = code


def decode_dictionary(decoder, template, at, new_count, input_count, check_symbol=None):
    """Decode SDHUFF 0, SDREFAGG 0 (6.5.5). Returns new bitmaps and export flags."""
    integers = IntegerContexts()
    bitmaps = generic_contexts(template)
    symbols = []
    height = 0
    while len(symbols) < new_count:
        height += decode_integer(decoder, integers.tables["IADH"])
        width = 0
        while True:
            difference = decode_integer(decoder, integers.tables["IADW"])
            if difference is None:
                break
            if len(symbols) >= new_count:
                raise DictionaryError(0x15, "more symbols than SDNUMNEWSYMS")
            width += difference
            if check_symbol is not None:
                check_symbol(len(symbols), width, height)
            symbols.append(decode_generic(decoder, bitmaps, width, height, template, at))

    # read export flags
    flags = []
    current = 0
    while len(flags) < input_count + new_count:
        run = decode_integer(decoder, integers.tables["IAEX"])
        if run is None or run < 0 or len(flags) + run > input_count + new_count:
            raise DictionaryError(0x15, "bad export run")
        flags.extend([current] * run)
        current = 1 - current
    return symbols, flags


def height_classes(symbols):
    """Group consecutive symbols of equal height."""
    classes = []
    for symbol in symbols:
        if classes and classes[-1][0] == symbol.height:
            classes[-1][1].append(symbol)
        else:
            classes.append((symbol.height, [symbol]))
    return classes


def encode_dictionary(encoder, template, at, symbols, flags):
    """Encode new symbols in order, consecutive equal heights forming a height class."""
    integers = IntegerContexts()
    bitmaps = generic_contexts(template)
    height = 0
    for class_height, members in height_classes(symbols):
        encode_integer(encoder, integers.tables["IADH"], class_height - height)
        height = class_height
        width = 0
        for symbol in members:
            encode_integer(encoder, integers.tables["IADW"], symbol.width - width)
            width = symbol.width
            encode_generic(encoder, bitmaps, symbol, template, at)
        encode_integer(encoder, integers.tables["IADW"], None)

    # write export runs, the first one of 0 flags
    current = 0
    index = 0
    while index < len(flags):
        run = 0
        while index + run < len(flags) and flags[index + run] == current:
            run += 1
        encode_integer(encoder, integers.tables["IAEX"], run)
        index += run
        current = 1 - current
