from dataclasses import dataclass, field

import reed_solomon

HEADER_MASK = 0xB6AB31E055
HEC_GENERATOR = 0x1539
PLOAM_BYTES = 12
PLS_BYTES = 120
DBRU_REPORT = {1: 1, 2: 2, 3: 4}
MODE_OF_REPORT = {1: 1, 2: 2, 4: 3}


def crc8(data):
    value = 0
    for byte in data:
        value ^= byte
        for _ in range(8):
            value = (value << 1) ^ 0x07 if value & 0x80 else value << 1
        value &= 0xFF
    return value


def bip8(data):
    value = 0
    for byte in data:
        value ^= byte
    return value


def _bch_remainder(value, width):
    for bit in range(width - 1, 11, -1):
        if value >> bit & 1:
            value ^= HEC_GENERATOR << (bit - 12)
    return value


_SINGLE_ERROR = {_bch_remainder(1 << bit, 39): bit for bit in range(39)}


def header_encode(pli, port_id, pti):
    information = (pli << 15) | (port_id << 3) | pti
    codeword = (information << 12) | _bch_remainder(information << 12, 39)
    parity = bin(codeword).count("1") & 1
    return ((codeword << 1) | parity) ^ HEADER_MASK


@dataclass
class Header:
    pli: int
    port_id: int
    pti: int
    corrected: bool


def header_decode(sent):
    header = sent ^ HEADER_MASK
    syndrome = _bch_remainder(header >> 1, 39)
    parity = bin(header).count("1") & 1
    corrected = False
    if parity:
        if syndrome == 0:
            header ^= 1
        elif syndrome in _SINGLE_ERROR:
            header ^= 1 << (_SINGLE_ERROR[syndrome] + 1)
        else:
            return None
        corrected = True
    elif syndrome:
        return None
    return Header(header >> 28, (header >> 16) & 0xFFF, (header >> 13) & 7, corrected)


@dataclass
class Frame:
    port_id: int
    payload: bytes
    pti: int = 1
    pli: int | None = None
    header_flips: int = 0

    def header(self):
        pli = len(self.payload) if self.pli is None else self.pli
        return header_encode(pli, self.port_id, self.pti) ^ self.header_flips


def idle_frame(flips=0):
    return Frame(0, b"", 0, header_flips=flips)


@dataclass
class Burst:
    onu: int
    alloc: int
    length: int
    fec: bool = True
    ploam: bytes | None = None
    pls: bool = False
    dbru: bytes | None = None
    frames: list = field(default_factory=list)
    indication: int = 0
    bip_flips: int = 0
    ploam_crc_flips: int = 0
    dbru_crc_flips: int = 0

    @property
    def flags(self):
        mode = MODE_OF_REPORT[len(self.dbru)] if self.dbru is not None else 0
        return (self.pls << 4) | ((self.ploam is not None) << 3) | (self.fec << 2) | mode

    def overhead(self):
        size = 3
        if self.ploam is not None:
            size += PLOAM_BYTES + 1
        if self.pls:
            size += PLS_BYTES
        if self.dbru is not None:
            size += len(self.dbru) + 1
        return size

    def gem_room(self):
        return reed_solomon.data_length(self.length, self.fec) - self.overhead()


@dataclass
class Transmission:
    line: list
    roles: list
    codewords: list
    parity: int


def transmit(burst, previous_parity, pls_source=None):
    data = [previous_parity ^ burst.bip_flips, burst.onu, burst.indication]
    roles = ["plou"] * 3
    if burst.ploam is not None:
        message = list(burst.ploam)
        data += message + [crc8(message) ^ burst.ploam_crc_flips]
        roles += ["ploam"] * (PLOAM_BYTES + 1)
    if burst.pls:
        data += list(pls_source or bytes(PLS_BYTES))
        roles += ["pls"] * PLS_BYTES
    if burst.dbru is not None:
        report = list(burst.dbru)
        data += report + [crc8(report) ^ burst.dbru_crc_flips]
        roles += ["dbru"] * (len(report) + 1)
    for frame in burst.frames:
        data += list(frame.header().to_bytes(5, "big")) + list(frame.payload)
        roles += ["header"] * 5 + ["payload"] * len(frame.payload)
    expected = reed_solomon.data_length(burst.length, burst.fec)
    if len(data) != expected:
        raise ValueError("burst holds %d data bytes, its length needs %d" % (len(data), expected))

    if not burst.fec:
        return Transmission(data, roles, [], bip8(data[1:]))
    line = []
    line_roles = []
    codewords = []
    offset = 0
    for size in reed_solomon.codeword_lengths(burst.length):
        chunk = data[offset:offset + size - reed_solomon.PARITY]
        codewords.append((len(line), size))
        line += reed_solomon.encode(chunk)
        line_roles += roles[offset:offset + len(chunk)] + ["parity"] * reed_solomon.PARITY
        offset += len(chunk)
    return Transmission(line, line_roles, codewords, bip8(line[1:]))
