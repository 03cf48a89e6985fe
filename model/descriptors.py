# Descriptor format and intake

from dataclasses import dataclass, field

import config as cfg

MAX_DCIS = 16
LEVELS = (1, 2, 4, 8, 16, 32)


@dataclass
class Header:
    rnti: int
    set_index: int
    al_code: int
    ecce: int
    length: int
    subframe: int
    sfn: int
    last: bool
    reserved: int = 0

    @property
    def time(self):
        return 10 * self.sfn + self.subframe

    @property
    def level(self):
        return LEVELS[self.al_code] if self.al_code < len(LEVELS) else None

    def pack(self):
        return (
            (self.rnti & 0xFFFF)
            | (self.set_index & 1) << 16
            | (self.al_code & 7) << 17
            | (self.ecce & 0x1F) << 20
            | (self.length & 0x7F) << 25
            | (self.subframe & 0xF) << 32
            | (self.sfn & 0x3FF) << 36
            | int(self.last) << 46
            | (self.reserved & 0x1FFFF) << 47
        )

    @classmethod
    def unpack(cls, word):
        return cls(
            rnti=word & 0xFFFF,
            set_index=(word >> 16) & 1,
            al_code=(word >> 17) & 7,
            ecce=(word >> 20) & 0x1F,
            length=(word >> 25) & 0x7F,
            subframe=(word >> 32) & 0xF,
            sfn=(word >> 36) & 0x3FF,
            last=bool((word >> 46) & 1),
            reserved=(word >> 47) & 0x1FFFF,
        )


def pack_payload(bits, filler=0):
    """Payload beat with a(0) in bit A - 1; filler goes above bit A - 1."""
    word = 0
    for bit in bits:
        word = (word << 1) | bit
    if len(bits) < 64:
        word |= (filler << len(bits)) & ((1 << 64) - 1)
    return word


def unpack_payload(word, length):
    return [(word >> (length - 1 - i)) & 1 for i in range(length)]


@dataclass
class Subframe:
    time: int
    descriptors: list = field(default_factory=list)
    closed: bool = False
    aborted: bool = False
    first_beat: int = 0
    end_beat: int = 0

    @property
    def subframe(self):
        return self.time % 10


class DescriptorQueue:
    """Framing and closing rules of the descriptor port."""

    def __init__(self):
        self.subframes = []
        self.collecting = None
        self.header = None
        self.errors = 0
        self.position = 0

    def _flag(self, bit):
        self.errors |= 1 << bit

    def beat(self, first, word):
        if first:
            self._header(Header.unpack(word))
        else:
            self._payload(word)
        self.position += 1

    def _header(self, header):
        if self.header is not None:
            self._flag(cfg.ERROR_FRAMING)
            self.header = None
        if header.subframe > 9:
            self._flag(cfg.ERROR_FRAMING)
            return
        if self.collecting is not None and self.collecting.time != header.time:
            self.collecting.aborted = True
            self.collecting.end_beat = self.position
            self.collecting = None
            self._flag(cfg.ERROR_ABORT)
        if self.collecting is None:
            self.collecting = Subframe(header.time, first_beat=self.position)
            self.subframes.append(self.collecting)
        self.header = header

    def _payload(self, word):
        if self.header is None:
            self._flag(cfg.ERROR_FRAMING)
            return
        header = self.header
        self.header = None
        subframe = self.collecting

        # The snapshot needs a whole descriptor, so the first one counts from its payload
        if not subframe.descriptors:
            subframe.first_beat = self.position
        if len(subframe.descriptors) < MAX_DCIS:
            subframe.descriptors.append((header, word))
        else:
            self._flag(cfg.ERROR_OVERFLOW)
        if header.last:
            subframe.closed = True
            subframe.end_beat = self.position
            self.collecting = None
