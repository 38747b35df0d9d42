# MQ arithmetic coder

# probability estimation table: Qe, NMPS, NLPS, SWITCH
STATES = (
    (0x5601, 1, 1, 1), (0x3401, 2, 6, 0), (0x1801, 3, 9, 0), (0x0AC1, 4, 12, 0),
    (0x0521, 5, 29, 0), (0x0221, 38, 33, 0), (0x5601, 7, 6, 1), (0x5401, 8, 14, 0),
    (0x4801, 9, 14, 0), (0x3801, 10, 14, 0), (0x3001, 11, 17, 0), (0x2401, 12, 18, 0),
    (0x1C01, 13, 20, 0), (0x1601, 29, 21, 0), (0x5601, 15, 14, 1), (0x5401, 16, 14, 0),
    (0x5101, 17, 15, 0), (0x4801, 18, 16, 0), (0x3801, 19, 17, 0), (0x3401, 20, 18, 0),
    (0x3001, 21, 19, 0), (0x2801, 22, 19, 0), (0x2401, 23, 20, 0), (0x2201, 24, 21, 0),
    (0x1C01, 25, 22, 0), (0x1801, 26, 23, 0), (0x1601, 27, 24, 0), (0x1401, 28, 25, 0),
    (0x1201, 29, 26, 0), (0x1101, 30, 27, 0), (0x0AC1, 31, 28, 0), (0x09C1, 32, 29, 0),
    (0x08A1, 33, 30, 0), (0x0521, 34, 31, 0), (0x0441, 35, 32, 0), (0x02A1, 36, 33, 0),
    (0x0221, 37, 34, 0), (0x0141, 38, 35, 0), (0x0111, 39, 36, 0), (0x0085, 40, 37, 0),
    (0x0049, 41, 38, 0), (0x0025, 42, 39, 0), (0x0015, 43, 40, 0), (0x0009, 44, 41, 0),
    (0x0005, 45, 42, 0), (0x0001, 45, 43, 0), (0x5601, 46, 46, 0),
)


class Contexts:
    """Context states, each a pair of index and MPS, all cleared to index 0 and MPS 0."""

    def __init__(self, size):
        self.index = bytearray(size)
        self.mps = bytearray(size)


class Decoder:
    """Annex E decoder. Past the end of the data it reads 0xFF bytes, as after a marker."""

    def __init__(self, data, start=0):
        self.data = bytes(data)
        self.position = start
        self.decisions = 0
        self.c = self.byte(self.position) << 16
        self.byte_in()
        self.c = (self.c << 7) & 0xFFFFFFFF
        self.ct -= 7
        self.a = 0x8000

    def byte(self, position):
        if position < len(self.data):
            return self.data[position]
        return 0xFF

    def byte_in(self):
        if self.byte(self.position) == 0xFF:
            following = self.byte(self.position + 1)
            if following > 0x8F:
                self.c += 0xFF00
                self.ct = 8
            else:
                self.position += 1
                self.c += following << 9
                self.ct = 7
        else:
            self.position += 1
            self.c += self.byte(self.position) << 8
            self.ct = 8

    def decode(self, contexts, cx):
        self.decisions += 1
        index = contexts.index[cx]
        mps = contexts.mps[cx]
        qe, nmps, nlps, switch = STATES[index]
        self.a -= qe
        if (self.c >> 16) < qe:
            if self.a < qe:
                decision = mps
                contexts.index[cx] = nmps
            else:
                decision = 1 - mps
                if switch:
                    contexts.mps[cx] = 1 - mps
                contexts.index[cx] = nlps
            self.a = qe
        else:
            self.c -= qe << 16
            if self.a & 0x8000:
                return mps
            if self.a < qe:
                decision = 1 - mps
                if switch:
                    contexts.mps[cx] = 1 - mps
                contexts.index[cx] = nlps
            else:
                decision = mps
                contexts.index[cx] = nmps

        # renormalize
        while True:
            if self.ct == 0:
                self.byte_in()
            self.a <<= 1
            self.c = (self.c << 1) & 0xFFFFFFFF
            self.ct -= 1
            if self.a & 0x8000:
                break
        return decision


class Encoder:
    """Informative encoder of the standard, with the 0xFF 0xAC end marker."""

    def __init__(self):
        self.a = 0x8000
        self.c = 0
        self.ct = 12
        self.output = bytearray()
        self.b = 0
        self.dummy = True

    def put_byte(self):
        # drop the dummy byte ahead of the first one
        if self.dummy:
            self.dummy = False
            return
        self.output.append(self.b)

    def byte_out(self):
        if self.b == 0xFF:
            self.put_byte()
            self.b = (self.c >> 20) & 0xFF
            self.c &= 0xFFFFF
            self.ct = 7
            return
        if self.c < 0x8000000:
            self.put_byte()
            self.b = (self.c >> 19) & 0xFF
            self.c &= 0x7FFFF
            self.ct = 8
            return
        self.b += 1
        if self.b == 0xFF:
            self.c &= 0x7FFFFFF
            self.put_byte()
            self.b = (self.c >> 20) & 0xFF
            self.c &= 0xFFFFF
            self.ct = 7
        else:
            self.put_byte()
            self.b = (self.c >> 19) & 0xFF
            self.c &= 0x7FFFF
            self.ct = 8

    def renormalize(self):
        while True:
            self.a <<= 1
            self.c <<= 1
            self.ct -= 1
            if self.ct == 0:
                self.byte_out()
            if self.a & 0x8000:
                break

    def encode(self, contexts, cx, decision):
        index = contexts.index[cx]
        mps = contexts.mps[cx]
        qe, nmps, nlps, switch = STATES[index]
        self.a -= qe
        if decision == mps:
            if self.a & 0x8000:
                self.c += qe
                return
            if self.a < qe:
                self.a = qe
            else:
                self.c += qe
            contexts.index[cx] = nmps
        else:
            if self.a < qe:
                self.c += qe
            else:
                self.a = qe
            if switch:
                contexts.mps[cx] = 1 - mps
            contexts.index[cx] = nlps
        self.renormalize()

    def finish(self):
        # set bits
        bound = self.c + self.a
        self.c |= 0xFFFF
        if self.c >= bound:
            self.c -= 0x8000

        # flush two bytes
        self.c <<= self.ct
        self.byte_out()
        self.c <<= self.ct
        self.byte_out()
        self.put_byte()

        # append marker
        if self.b != 0xFF:
            self.output.append(0xFF)
        self.output.append(0xAC)
        return bytes(self.output)
