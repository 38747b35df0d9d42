# Test case programs

import os

import block
from block import Block

WRITE, READ, STREAM, WAIT_DONE, WAIT_ERROR, CHECK_PAGE, MARK_LINES, END = 1, 2, 3, 4, 5, 6, 7, 0

REGION_REGISTERS = (block.REGION_CONTROL, block.REGION_SIZE, block.REGION_POSITION,
                    block.PAGE_BASE, block.PAGE_STRIDE, block.AT_0, block.AT_1,
                    block.REFERENCE_OFFSET, block.SYMBOL_COUNT, block.INPUT_SYMBOLS,
                    block.INSTANCES, block.TEXT_PARAMS, block.HUFFMAN_TABLES)


class Program:
    """Commands for the testbench, run on the block model as they are added."""

    def __init__(self, page_base, page_stride, page_rows, page_init=None):
        self.page_base = page_base
        self.page_stride = page_stride
        self.page_words = page_base + page_rows * page_stride
        self.initial = dict(page_init or {})
        self.block = Block(self.initial)
        self.commands = []
        self.beats = []
        self.regions = 0
        self.write(block.IRQ_ENABLE, 3)
        self.read(block.ID, block.BLOCK_ID)

    def write(self, address, value):
        self.commands.append(WRITE << 56 | address << 32 | (value & 0xFFFFFFFF))
        self.block.write(address, value & 0xFFFFFFFF)

    def read(self, address, expect=None):
        value = self.block.read(address)
        if expect is not None and value != expect:
            raise AssertionError("read 0x%03x gives 0x%x, not 0x%x" % (address, value, expect))
        self.commands.append(READ << 56 | address << 32 | value)
        return value

    def stream(self, packet):
        if not packet:
            raise ValueError("empty packet")
        beats = [int.from_bytes(packet[i:i + 8].ljust(8, b"\0"), "little")
                 for i in range(0, len(packet), 8)]
        keep = (1 << (len(packet) - 8 * (len(beats) - 1))) - 1
        self.beats.extend(beats)
        self.commands.append(STREAM << 56 | keep << 32 | len(beats))
        self.block.stream(packet)

    def table(self, base, words):
        for index, word in enumerate(words):
            self.write(block.TABLE + 4 * (base + index), word)

    def region(self, registers, packet=None, expect=0, mark_lines=False):
        """Program one region: registers, its packet, START, then the wait."""
        values = dict(registers)
        values.setdefault(block.PAGE_BASE, self.page_base)
        values.setdefault(block.PAGE_STRIDE, self.page_stride)
        for address in REGION_REGISTERS:
            self.write(address, values.get(address, 0))
        if packet is not None:
            self.stream(packet)
        if mark_lines:
            self.commands.append(MARK_LINES << 56 | (values[block.REGION_SIZE] >> 16))
        before = self.block.decisions
        self.write(block.CONTROL, block.START)
        code = self.block.status_code
        if code != expect:
            raise AssertionError("region %d ends with 0x%02x, expected 0x%02x"
                                 % (self.regions, code, expect))
        work = self.block.decisions - before
        size = values.get(block.REGION_SIZE, 0)
        work += (size & 0xFFFF) // 64 * (size >> 16) + 64 * self.block.params_instances()
        timeout = 100000 + 4 * work
        if expect == 0:
            self.commands.append(WAIT_DONE << 56 | timeout)
            self.write(block.IRQ_STATUS, 1)
        else:
            self.commands.append(WAIT_ERROR << 56 | timeout << 8 | expect)
            self.write(block.IRQ_STATUS, 2)
        self.regions += 1

    def page_lines(self, page):
        return ["%032x" % page.get(address, 0) for address in range(self.page_words)]

    def save(self, folder):
        self.commands.append(CHECK_PAGE << 56)
        self.commands.append(END << 56)
        os.makedirs(folder, exist_ok=True)
        extra = [address for address in self.block.page if address >= self.page_words]
        if extra:
            raise AssertionError("page writes beyond the page image: %d" % len(extra))
        files = {
            "program.hex": ["%016x" % command for command in self.commands],
            "stream.hex": ["%016x" % beat for beat in self.beats] or ["0" * 16],
            "page_init.hex": self.page_lines(self.initial),
            "page_expect.hex": self.page_lines(self.block.page),
        }
        for name, lines in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        return {name: len(lines) for name, lines in files.items()}
