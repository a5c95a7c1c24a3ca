from collections import deque
from dataclasses import dataclass

from .fields import (COPY_ENTRIES, DIES_PER_SLICE, HAZ_ENTRIES, HOLD_ENTRIES, LIST_ENTRIES,
                     SLICES, SLOTS, WRITE_SLOTS)


@dataclass
class HazardEntry:
    die: int
    lo: int
    hi: int
    destination: bool
    copy_id: int


class HazardTable:
    def __init__(self, entries=HAZ_ENTRIES):
        self.entries = [None] * entries

    def free_count(self):
        return sum(entry is None for entry in self.entries)

    def match_mask(self, die, block):
        mask = 0
        for index, entry in enumerate(self.entries):
            if entry is not None and entry.die == die and entry.lo <= block <= entry.hi:
                mask |= 1 << index
        return mask

    def valid_mask(self):
        mask = 0
        for index, entry in enumerate(self.entries):
            if entry is not None:
                mask |= 1 << index
        return mask

    def allocate(self, copy_id, dest, sources):
        wanted = [HazardEntry(dest.die, dest.lo, dest.hi, True, copy_id)]
        wanted += [HazardEntry(source.die, source.lo, source.hi, False, copy_id) for source in sources]
        free = [index for index, entry in enumerate(self.entries) if entry is None]
        assert len(free) >= len(wanted)
        for index, entry in zip(free, wanted):
            self.entries[index] = entry
        return free[:len(wanted)]

    def release(self, copy_id):
        for index, entry in enumerate(self.entries):
            if entry is not None and entry.copy_id == copy_id:
                self.entries[index] = None


@dataclass
class HeldCommand:
    command: object
    die: int
    block: int
    is_write: bool
    mask: int
    reason: str


class HoldQueue:
    def __init__(self, entries=HOLD_ENTRIES):
        self.entries = entries
        self.queue = deque()

    def full(self):
        return len(self.queue) >= self.entries

    def holds_write(self):
        return any(held.is_write for held in self.queue)

    def holds_read(self):
        return any(not held.is_write for held in self.queue)

    def holds_block(self, die, block):
        return any(held.die == die and held.block == block for held in self.queue)

    def release_index(self, may_leave):
        """Oldest entry that may leave and has no older entry of the same die and block."""
        for index, held in enumerate(self.queue):
            older = list(self.queue)[:index]
            if any(other.die == held.die and other.block == held.block for other in older):
                continue
            if may_leave(held):
                return index
        return None

    def remove(self, index):
        held = self.queue[index]
        del self.queue[index]
        return held


class Occupancy:
    def __init__(self):
        self.count = [0] * (SLICES * DIES_PER_SLICE)

    def has_room(self, die, is_write):
        limit = WRITE_SLOTS if is_write else SLOTS
        return self.count[die] < limit

    def has_room_copy(self, die, is_program):
        return self.has_room(die, is_program)

    def take(self, die):
        assert self.count[die] < SLOTS
        self.count[die] += 1

    def give(self, die):
        assert self.count[die] > 0
        self.count[die] -= 1


def hold_decision(table, hold_queue, occupancy, die, block, is_write):
    """Returns (held, mask, reason) for a host READ, PROGRAM or ERASE at C2."""
    mask = table.match_mask(die, block) if is_write else 0
    if mask:
        return True, mask, "hazard"
    if hold_queue.holds_block(die, block):
        return True, 0, "order"
    if not occupancy.has_room(die, is_write):
        return True, 0, "room"
    return False, 0, None


def may_leave(table, occupancy, held):
    if held.mask & table.valid_mask():
        return False
    return occupancy.has_room(held.die, held.is_write)


def copy_admissible(table, list_free, hold_queues, ahead=()):
    """Admission at C2; for cmd_copy_ready, ahead lists the kinds still in C0 to C2."""
    if any(kind in ("write", "copy") for kind in ahead):
        return False
    if table.free_count() < COPY_ENTRIES:
        return False
    if list_free < LIST_ENTRIES:
        return False
    return not any(queue.holds_write() for queue in hold_queues)


def merge_pick(copy_ready, hold_ready, stream_ready, stream_first, stream_empty=False):
    """Per-slice C2 to C3 merge. Returns 'copy', 'hold', 'stream' or None.

    stream_first is set in the three cycles after the stream lost a merge, because the two
    commands behind the loser are already one cycle late. A stream command for an empty die
    also passes every rival: one for an empty die would take the slice's bypass first, and one
    for a busy die may meet that die's completion at C5, which goes ahead of it.
    """
    if stream_ready and (stream_first or stream_empty):
        return "stream"
    if copy_ready:
        return "copy"
    if hold_ready:
        return "hold"
    if stream_ready:
        return "stream"
    return None
