from dataclasses import dataclass, field

SLICES = 4
DIES_PER_SLICE = 32
DIES = SLICES * DIES_PER_SLICE
SLOTS = 8
WRITE_SLOTS = 6
HOLD_ENTRIES = 4
HAZ_ENTRIES = 8
LIST_ENTRIES = 128
COPY_ENTRIES = 4
PAGES_PER_BLOCK = 256
BLOCKS = 4096

OPC_READ = 0x01
OPC_PROGRAM = 0x02
OPC_ERASE = 0x03
OPC_COPY = 0x10

DOP_READ = 1
DOP_PROGRAM = 2
DOP_ERASE = 3

ST_SUCCESS = 0
ST_DIE_FAIL = 1
ST_INVALID = 2
ST_COPY_RANGE = 3
ST_COPY_DECODE = 4
ST_COPY_CRC = 5
ST_COPY_PROGRAM = 6

OPCODE_TO_OP = {OPC_READ: DOP_READ, OPC_PROGRAM: DOP_PROGRAM, OPC_ERASE: DOP_ERASE}


def bits(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def put(value, lsb, width):
    assert 0 <= value < (1 << width)
    return value << lsb


@dataclass(frozen=True)
class HostCommand:
    opcode: int
    cid: int
    block: int
    page: int
    address: int

    @staticmethod
    def decode(data):
        return HostCommand(
            opcode=bits(data, 0, 8),
            cid=bits(data, 8, 16),
            block=bits(data, 24, 12),
            page=bits(data, 36, 8),
            address=bits(data, 64, 64),
        )

    def encode(self):
        return (put(self.opcode, 0, 8) | put(self.cid, 8, 16) | put(self.block, 24, 12)
                | put(self.page, 36, 8) | put(self.address, 64, 64))

    @property
    def is_write(self):
        return self.opcode in (OPC_PROGRAM, OPC_ERASE)


@dataclass(frozen=True)
class Range:
    die: int
    lo: int
    hi: int

    def covers(self, die, block):
        return die == self.die and self.lo <= block <= self.hi

    def encode(self):
        return put(self.die, 0, 7) | put(self.lo, 7, 12) | put(self.hi, 19, 12)

    @staticmethod
    def decode(word):
        return Range(die=bits(word, 0, 7), lo=bits(word, 7, 12), hi=bits(word, 19, 12))


@dataclass(frozen=True)
class ListEntry:
    die: int
    block: int
    page: int

    def encode(self):
        return put(self.die, 0, 7) | put(self.block, 7, 12) | put(self.page, 19, 8)

    @staticmethod
    def decode(word):
        return ListEntry(die=bits(word, 0, 7), block=bits(word, 7, 12), page=bits(word, 19, 8))


@dataclass
class CopyCommand:
    cid: int
    count: int
    nsrc: int
    dest_die: int
    dest_lo: int
    dest_hi: int
    dest_first: int
    sources: list
    entries: list = field(default_factory=list)

    def beats(self):
        beat0 = (put(OPC_COPY, 0, 8) | put(self.cid, 8, 16) | put(self.count, 24, 8)
                 | put(self.nsrc, 32, 4) | put(self.dest_die, 36, 7) | put(self.dest_lo, 43, 12)
                 | put(self.dest_hi, 55, 12) | put(self.dest_first, 67, 8))
        beat1 = 0
        for k, source in enumerate(self.sources[:4]):
            beat1 |= source.encode() << (32 * k)
        beats = [beat0, beat1]
        for j in range(0, len(self.entries), 2):
            word = self.entries[j].encode()
            if j + 1 < len(self.entries):
                word |= self.entries[j + 1].encode() << 64
            beats.append(word)
        return beats

    @staticmethod
    def list_beats(count):
        return (count + 1) // 2

    @staticmethod
    def decode(beats):
        beat0 = beats[0]
        copy = CopyCommand(
            cid=bits(beat0, 8, 16),
            count=bits(beat0, 24, 8),
            nsrc=bits(beat0, 32, 4),
            dest_die=bits(beat0, 36, 7),
            dest_lo=bits(beat0, 43, 12),
            dest_hi=bits(beat0, 55, 12),
            dest_first=bits(beat0, 67, 8),
            sources=[Range.decode(bits(beats[1], 32 * k, 32)) for k in range(4)],
        )
        for j in range(copy.count):
            copy.entries.append(ListEntry.decode(bits(beats[2 + j // 2], 64 * (j % 2), 64)))
        return copy

    def used_sources(self):
        return self.sources[:self.nsrc]

    def dest_address(self, index):
        position = self.dest_first + index
        return self.dest_lo + (position >> 8), position & (PAGES_PER_BLOCK - 1)

    def is_valid(self):
        if not 1 <= self.count <= LIST_ENTRIES:
            return False
        if not 1 <= self.nsrc <= COPY_ENTRIES - 1:
            return False
        if any(source.lo > source.hi for source in self.used_sources()):
            return False
        if self.dest_lo > self.dest_hi:
            return False
        last_block, _ = self.dest_address(self.count - 1)
        return last_block <= self.dest_hi

    def entry_in_range(self, index):
        entry = self.entries[index]
        return any(source.covers(entry.die, entry.block) for source in self.used_sources())

    def first_range_error(self):
        for index in range(self.count):
            if not self.entry_in_range(index):
                return index
        return None


def dop_image(op, die, block, page, tag0, tag1, address=0, copy=False, slot=0):
    return (put(op, 0, 4) | put(int(copy), 4, 1) | put(die, 5, 7) | put(block, 12, 12)
            | put(page, 24, 8) | put(slot, 32, 3) | put(tag0, 40, 8) | put(tag1, 48, 16)
            | put(address, 64, 64))


def dop_fields(data):
    return {
        "op": bits(data, 0, 4),
        "copy": bits(data, 4, 1),
        "die": bits(data, 5, 7),
        "block": bits(data, 12, 12),
        "page": bits(data, 24, 8),
        "slot": bits(data, 32, 3),
        "tag0": bits(data, 40, 8),
        "tag1": bits(data, 48, 16),
        "address": bits(data, 64, 64),
    }


def host_context(cid, qid):
    return put(cid, 0, 16) | put(qid, 16, 8)


def copy_context(copy_id, index):
    return put(index, 0, 16) | put(copy_id, 16, 8) | (1 << 31)


def die_completion(die, status):
    return put(die, 0, 7) | put(status, 8, 4)


def slice_response(context, status, die, op, copy):
    return (put(context, 0, 32) | put(status, 32, 4) | put(die, 36, 7) | put(op, 43, 3)
            | put(int(copy), 46, 1))


def host_completion(cid, qid, status, die_status=0, die=0):
    return (put(cid, 0, 16) | put(qid, 16, 8) | put(status, 24, 4) | put(die_status, 28, 4)
            | put(die, 32, 7))


def host_completion_fields(data):
    return {
        "cid": bits(data, 0, 16),
        "qid": bits(data, 16, 8),
        "status": bits(data, 24, 4),
        "die_status": bits(data, 28, 4),
        "die": bits(data, 32, 7),
    }
