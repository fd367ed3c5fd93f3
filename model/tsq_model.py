# Kumasi-TSQ reference model

import re
from dataclasses import dataclass, field
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
PACKAGE_FILE = REPO / "rtl" / "tsq_pkg.sv"

NUM_RETAINED = 16
NUM_FIELDS = 32
KEY_UNITS = 20
KEY_W = 320
INDEX_W = 23
MAX_SENDS = 4
RESET_DRAIN_TICKS = 256
GEN_COUNT = 16

REQ_FIRST = 1
REQ_SECOND = 2
RSP_RESULT = 1
RSP_REQ_CRC_ERROR = 2

ST_FIRST_ABANDONED = 0
ST_SECOND_ABANDONED = 1
ST_CHAINED = 2

RING_WRITE = 1
RING_READ = 2
RING_POLL = 3
RING_REPLY = 8
RING_HOP_PASS = 15
RING_FRAME_WORDS = 6


def mask(width):
    return (1 << width) - 1


def bits(value, high, low):
    return (value >> low) & mask(high - low + 1)


def put(value, high, low):
    if value < 0 or value > mask(high - low + 1):
        raise ValueError(f"value {value:#x} does not fit [{high}:{low}]")
    return value << low


# compute the link CRCs

def crc_msb_first(value, width, poly, crc_width, init):
    crc = init
    top = 1 << (crc_width - 1)
    for position in range(width - 1, -1, -1):
        feedback = ((crc & top) != 0) ^ ((value >> position) & 1)
        crc = (crc << 1) & mask(crc_width)
        if feedback:
            crc ^= poly
    return crc


def crc32(value, width):
    return crc_msb_first(value, width, 0x04C11DB7, 32, 0xFFFFFFFF)


def crc16(value, width):
    return crc_msb_first(value, width, 0x1021, 16, 0xFFFF)


def request_crc(word):
    return crc32(bits(word, 383, 32), 352)


def response_crc(word):
    return crc16(bits(word, 127, 16), 112)


# read the package constants

def read_num_selectors(path=PACKAGE_FILE):
    text = Path(path).read_text()
    match = re.search(r"parameter\s+int\s+NUM_SELECTORS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError(f"no NUM_SELECTORS in {path}")
    return int(match.group(1))


# pack and unpack profile rows

@dataclass
class KeyRecipe:
    selectors: list = field(default_factory=lambda: [0] * KEY_UNITS)
    first_length: int = 0
    first_table: int = 0

    def encode(self):
        row = 0
        for index, selector in enumerate(self.selectors):
            row |= put(selector, 5 * index + 4, 5 * index)
        row |= put(self.first_length, 104, 100)
        row |= put(self.first_table, 108, 105)
        return row

    @classmethod
    def decode(cls, row):
        selectors = [bits(row, 5 * i + 4, 5 * i) for i in range(KEY_UNITS)]
        return cls(selectors, bits(row, 104, 100), bits(row, 108, 105))


@dataclass
class RetainedRecipe:
    selectors: list = field(default_factory=lambda: [0] * NUM_RETAINED)
    dependent: bool = False
    second_table: int = 0
    second_length: int = 0

    def encode(self):
        row = 0
        for index, selector in enumerate(self.selectors):
            row |= put(selector, 5 * index + 4, 5 * index)
        row |= put(int(self.dependent), 80, 80)
        row |= put(self.second_table, 84, 81)
        row |= put(self.second_length, 89, 85)
        return row

    @classmethod
    def decode(cls, row):
        selectors = [bits(row, 5 * j + 4, 5 * j) for j in range(NUM_RETAINED)]
        return cls(selectors, bool(bits(row, 80, 80)), bits(row, 84, 81),
                   bits(row, 89, 85))


# build the search keys

def descriptor_field(fields, number):
    return bits(fields, 16 * number + 15, 16 * number)


def first_key(fields, recipe_row, num_selectors=None):
    if num_selectors is None:
        num_selectors = read_num_selectors()
    recipe = KeyRecipe.decode(recipe_row)
    units = min(recipe.first_length, num_selectors)
    key = 0
    for unit in range(units):
        value = descriptor_field(fields, recipe.selectors[unit])
        key |= value << (KEY_W - 16 - 16 * unit)
    return key


def second_key(fields, retained_row, index=0):
    recipe = RetainedRecipe.decode(retained_row)
    key = put(index, 319, 288)
    for slot, selector in enumerate(recipe.selectors):
        key |= descriptor_field(fields, selector) << (272 - 16 * slot)
    return key


# pack and unpack request words

@dataclass
class Request:
    kind: int
    tag: int
    generation: int
    profile: int
    table: int
    key_length: int
    key: int

    def encode(self):
        word = (put(self.kind, 383, 380) | put(self.tag, 379, 372)
                | put(self.generation, 371, 368) | put(self.profile, 367, 362)
                | put(self.table, 361, 358) | put(self.key_length, 357, 353)
                | put(self.key, 351, 32))
        return word | request_crc(word)

    @classmethod
    def decode(cls, word):
        request = cls(bits(word, 383, 380), bits(word, 379, 372),
                      bits(word, 371, 368), bits(word, 367, 362),
                      bits(word, 361, 358), bits(word, 357, 353),
                      bits(word, 351, 32))
        good = bits(word, 31, 0) == request_crc(word) and bits(word, 352, 352) == 0
        return request, good


def first_request(tag, generation, profile, fields, recipe0_row, num_selectors=None):
    recipe = KeyRecipe.decode(recipe0_row)
    return Request(REQ_FIRST, tag, generation, profile, recipe.first_table,
                   recipe.first_length,
                   first_key(fields, recipe0_row, num_selectors))


def second_request(tag, generation, profile, fields, recipe1_row, index):
    recipe = RetainedRecipe.decode(recipe1_row)
    return Request(REQ_SECOND, tag, generation, profile, recipe.second_table,
                   recipe.second_length, second_key(fields, recipe1_row, index))


# pack and unpack response words

@dataclass
class Response:
    kind: int
    tag: int
    generation: int
    hit_mask: int = 0
    indices: list = field(default_factory=lambda: [0, 0, 0, 0])

    def encode(self, corrupt_crc=False):
        word = (put(self.kind, 127, 124) | put(self.tag, 123, 116)
                | put(self.generation, 115, 112) | put(self.hit_mask, 111, 108))
        for hit, index in enumerate(self.indices):
            low = 85 - INDEX_W * hit
            word |= put(index, low + INDEX_W - 1, low)
        crc = response_crc(word)
        if corrupt_crc:
            crc ^= 1
        return word | crc

    @classmethod
    def decode(cls, word):
        indices = [bits(word, 107 - INDEX_W * hit, 85 - INDEX_W * hit)
                   for hit in range(4)]
        response = cls(bits(word, 127, 124), bits(word, 123, 116),
                       bits(word, 115, 112), bits(word, 111, 108), indices)
        return response, bits(word, 15, 0) == response_crc(word)

    def hits(self):
        return [(1 << INDEX_W) | self.indices[hit] if (self.hit_mask >> hit) & 1 else 0
                for hit in range(4)]

    def lowest_hit_index(self):
        for hit in range(4):
            if (self.hit_mask >> hit) & 1:
                return self.indices[hit]
        return None


# build result words

def hit_group(response):
    if response is None:
        return 0
    group = 0
    for hit, value in enumerate(response.hits()):
        group |= value << (72 - 24 * hit)
    return group


def result_word(packet_id, status, first=None, second=None):
    if status & (1 << ST_FIRST_ABANDONED):
        first = second = None
    if status & (1 << ST_SECOND_ABANDONED):
        second = None
    return (put(packet_id, 223, 200) | put(status, 199, 192)
            | hit_group(first) << 96 | hit_group(second))


def decode_result(word):
    def group(value):
        return [bits(value, 95 - 24 * hit, 72 - 24 * hit) for hit in range(4)]
    return {
        "packet_id": bits(word, 223, 200),
        "status": bits(word, 199, 192),
        "first": group(bits(word, 191, 96)),
        "second": group(bits(word, 95, 0)),
    }


# follow one tag at transaction level

class TagModel:
    FREE = "free"
    BUSY = "busy"
    HELD = "held"

    def __init__(self, tag=0, timeout=52, drain_limit=128, generation=0):
        if not 1 <= timeout <= drain_limit:
            raise ValueError("TIMEOUT must be between 1 and DRAIN_LIMIT")
        self.tag = tag
        self.timeout = timeout
        self.drain_limit = drain_limit
        self.generation = generation
        self.state = self.FREE
        self.link_down = False
        self.drain = 0
        self.stale = 0
        self.bad_crc = 0
        self.resends = 0
        self.abandoned = 0
        self.results = []
        self._clear_packet()

    def _clear_packet(self):
        self.packet_id = None
        self.dependent = False
        self.stage = None
        self.sends = 0
        self.waiting = False
        self.queued = False
        self.age = 0
        self.timed_out = False
        self.status = 0
        self.first = None
        self.second = None

    def _queue(self):
        self.generation = (self.generation + 1) % GEN_COUNT
        self.sends += 1
        self.queued = True
        self.waiting = False

    def allocate(self, packet_id, dependent):
        if self.state != self.FREE or self.drain:
            raise RuntimeError(f"tag {self.tag} is not free")
        self._clear_packet()
        self.state = self.BUSY
        self.packet_id = packet_id
        self.dependent = dependent
        self.stage = REQ_FIRST
        self._queue()
        return self.generation

    def send(self):
        if self.state != self.BUSY or not self.queued or self.link_down:
            raise RuntimeError(f"tag {self.tag} has no send to make")
        self.queued = False
        self.waiting = True
        self.age = 0
        return self.stage, self.generation

    def response(self, word):
        if self.link_down:
            return "ignored"
        if self.drain:
            return "drained"
        # drop bad and stale answers
        response, good = Response.decode(word)
        if not good:
            self.bad_crc += 1
            return "bad_crc"
        if (response.kind not in (RSP_RESULT, RSP_REQ_CRC_ERROR)
                or response.tag != self.tag or self.state != self.BUSY
                or response.generation != self.generation or not self.waiting):
            self.stale += 1
            return "stale"
        # act on the accepted answer
        self.waiting = False
        if response.kind == RSP_REQ_CRC_ERROR:
            self._retry()
            return "resend" if self.state == self.BUSY and self.queued else "abandoned"
        if self.stage == REQ_FIRST:
            self.first = response
            if self.dependent and response.hit_mask:
                self.stage = REQ_SECOND
                self.status |= 1 << ST_CHAINED
                self.sends = 0
                self._queue()
                return "chained"
        else:
            self.second = response
        self._complete()
        return "completed"

    def timeout_check(self):
        if (self.link_down or self.state != self.BUSY or not self.waiting
                or self.age < self.timeout):
            return None
        self.waiting = False
        self.timed_out = True
        self._retry()
        return "resend" if self.state == self.BUSY and self.queued else "abandoned"

    # resend, or abandon after the fourth send whatever ended it
    def _retry(self):
        if self.sends < MAX_SENDS:
            self.resends += 1
            self._queue()
            return
        self.abandoned += 1
        bit = ST_FIRST_ABANDONED if self.stage == REQ_FIRST else ST_SECOND_ABANDONED
        self.status |= 1 << bit
        self._complete()

    def _complete(self):
        self.results.append(result_word(self.packet_id, self.status,
                                        self.first, self.second))

        # An answer can still arrive at an age of exactly DRAIN_LIMIT, so a
        # tag with a timed-out send is held until its age exceeds it.
        held = self.timed_out and self.age <= self.drain_limit
        age = self.age
        self._clear_packet()
        self.age = age
        self.state = self.HELD if held else self.FREE

    def tick(self, count=1):
        for _ in range(count):
            self.drain = max(self.drain - 1, 0)
            if self.link_down:
                continue
            if self.state != self.FREE:
                self.age = min(self.age + 1, self.drain_limit + 1)
            if self.state == self.HELD and self.age > self.drain_limit:
                self.state = self.FREE
            self.timeout_check()

    def reset(self):
        self.__init__(self.tag, self.timeout, self.drain_limit, 0)
        self.drain = RESET_DRAIN_TICKS


# frame ring words

@dataclass
class RingFrame:
    opcode: int
    hop: int
    sequence: int
    word1: int = 0
    data: int = 0

    def encode(self):
        words = [put(self.opcode, 15, 12) | put(self.hop, 11, 8) | put(self.sequence, 7, 0),
                 put(self.word1, 15, 0)]
        words += [bits(self.data, 63 - 16 * i, 48 - 16 * i) for i in range(4)]
        return words

    @classmethod
    def decode(cls, words):
        if len(words) != RING_FRAME_WORDS:
            raise ValueError("a ring frame has six words")
        data = 0
        for word in words[2:]:
            data = (data << 16) | (word & 0xFFFF)
        return cls(bits(words[0], 15, 12), bits(words[0], 11, 8),
                   bits(words[0], 7, 0), words[1] & 0xFFFF, data)

    @property
    def reply_status(self):
        return bits(self.word1, 3, 0)


def ring_command(opcode, hop, sequence, address=0, data=0):
    return RingFrame(opcode, hop, sequence, address, data)


def ring_reply(sequence, status, data=0):
    return RingFrame(RING_REPLY, RING_HOP_PASS, sequence, put(status, 3, 0), data)


def ring_forward(frame):
    # return None for a frame that this node must answer
    if frame.opcode == RING_REPLY or frame.hop == RING_HOP_PASS:
        return frame
    if frame.hop == 0:
        return None
    return RingFrame(frame.opcode, frame.hop - 1, frame.sequence, frame.word1, frame.data)
