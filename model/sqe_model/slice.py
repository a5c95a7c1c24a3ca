from collections import deque
from dataclasses import dataclass, field

from .fields import (DIES_PER_SLICE, DOP_PROGRAM, DOP_READ, SLOTS, bits, dop_fields,
                     slice_response)
from .throttle import next_credit

BYPASS_ENTRIES = 4
FRESH_PASSES = 31
MEMORY_WAIT = 3


@dataclass
class Die:
    slots: list = field(default_factory=lambda: [None] * SLOTS)
    age: list = field(default_factory=list)
    outstanding: int = None

    def free_slot(self):
        for index, slot in enumerate(self.slots):
            if slot is None:
                return index
        return None

    def queued(self):
        return [index for index in self.age if index != self.outstanding]


def die_candidate(die):
    """Slot the die offers to the scheduler, or None. Age order is oldest first."""
    if die.outstanding is not None:
        return None
    queued = die.queued()
    if not queued:
        return None
    reads = [index for index in queued if die.slots[index]["op"] == DOP_READ]
    if reads:
        oldest_read = reads[0]
        block = die.slots[oldest_read]["block"]
        blocked = False
        for index in queued:
            if index == oldest_read:
                break
            if die.slots[index]["block"] == block:
                blocked = True
                break
        if not blocked:
            return oldest_read
    return queued[0]


@dataclass
class BypassEntry:
    die: int
    slot: int
    valid: bool = True
    alone: bool = True


def round_robin(candidates, pointer):
    for step in range(DIES_PER_SLICE):
        die = (pointer + step) % DIES_PER_SLICE
        if die in candidates:
            return die
    return None


class Slice:
    """Queue slice at transaction level: slots, age order, bypass entries, scheduler, credit, completions."""

    def __init__(self):
        self.dies = [Die() for _ in range(DIES_PER_SLICE)]
        self.credit = True
        self.read_pointer = 0
        self.write_pointer = 0
        self.issued = deque()
        self.responses = deque()
        self.frees = deque()
        self.prog_wait = False
        self.bypass = [None] * BYPASS_ENTRIES
        self.bypass_pointer = 0
        self.bypass_new = False
        self.pass_count = 0
        self.wait_count = 0

    def occupancy(self, local_die):
        die = self.dies[local_die]
        return sum(slot is not None for slot in die.slots)

    def accept(self, dop, context):
        fields = dop_fields(dop)
        local_die = fields["die"] % DIES_PER_SLICE
        die = self.dies[local_die]
        slot = die.free_slot()
        if slot is None:
            raise AssertionError("command for a die with no free slot")
        idle = all(entry is None for entry in die.slots)

        # bypass load, and the die's older entry stops counting
        for entry in self.bypass:
            if entry is not None and entry.die == local_die:
                entry.alone = False
        if idle:
            self.bypass[self.bypass_pointer] = BypassEntry(local_die, slot)
            self.bypass_pointer = (self.bypass_pointer + 1) % BYPASS_ENTRIES
            self.bypass_new = True

        fields["context"] = context
        fields["image"] = dop
        die.slots[slot] = fields
        die.age.append(slot)
        return slot

    def kept_entries(self):
        """Bypass entries that still hold their die's candidate. The entry at the load
        pointer is left out, since a load in the pick cycle would replace it before C7."""
        return {index: entry for index, entry in enumerate(self.bypass)
                if entry is not None and entry.valid and entry.alone and index != self.bypass_pointer}

    def bypass_ready(self):
        return {entry.die for entry in self.kept_entries().values()}

    def bypass_fresh(self):
        """Die of the last bypass load while that entry counts, up to the first decision that
        may pick (output_free), else None."""
        if not self.bypass_new:
            return None
        entry = self.kept_entries().get((self.bypass_pointer - 1) % BYPASS_ENTRIES)
        return None if entry is None else entry.die

    def schedule(self, grant=False, stop=False, output_free=True, memory_free=True):
        """One C6 decision. Returns the issued die operation image or None."""
        reads = {}
        writes = {}
        blocked_program = False
        for local_die, die in enumerate(self.dies):
            slot = die_candidate(die)
            if slot is None:
                continue
            op = die.slots[slot]["op"]
            if op == DOP_READ:
                reads[local_die] = slot
            elif op == DOP_PROGRAM and not self.credit:
                blocked_program = True
            else:
                writes[local_die] = slot

        # memory reads wait while the write buffer is busy
        ready = self.bypass_ready()
        held_back = not memory_free and bool((set(reads) | set(writes)) - ready)
        memory_turn = self.wait_count == MEMORY_WAIT
        if not memory_free and not memory_turn:
            reads = {local_die: slot for local_die, slot in reads.items() if local_die in ready}
            writes = {local_die: slot for local_die, slot in writes.items() if local_die in ready}
        self.wait_count = self.wait_count + 1 if held_back and not memory_turn else 0

        # the fresh die ahead of both round robins; a fresh read passes other reads, a fresh
        # program or erase every other die
        fresh = self.bypass_fresh()
        fresh_slot = reads.get(fresh, writes.get(fresh))
        take_fresh = fresh_slot is not None and self.pass_count != FRESH_PASSES
        rivals = len(reads) if fresh in reads else len(reads) + len(writes)
        passed = take_fresh and rivals > 1
        if output_free:
            self.bypass_new = False

        chosen = None
        if output_free and take_fresh:
            chosen = (fresh, fresh_slot)
        elif output_free and reads:
            local_die = round_robin(reads, self.read_pointer)
            self.read_pointer = (local_die + 1) % DIES_PER_SLICE
            chosen = (local_die, reads[local_die])
        elif output_free and writes:
            local_die = round_robin(writes, self.write_pointer)
            self.write_pointer = (local_die + 1) % DIES_PER_SLICE
            chosen = (local_die, writes[local_die])
        self.prog_wait = chosen is None and blocked_program

        program_issued = False
        image = None
        if chosen is not None:
            if passed:
                self.pass_count += 1
            elif not take_fresh:
                self.pass_count = 0
            local_die, slot = chosen
            die = self.dies[local_die]
            die.outstanding = slot
            for entry in self.bypass:
                if entry is not None and entry.die == local_die and entry.slot == slot:
                    entry.valid = False
            entry = die.slots[slot]
            program_issued = entry["op"] == DOP_PROGRAM
            image = (entry["image"] & ~(0x7 << 32)) | (slot << 32)
            self.issued.append(image)
        self.credit = next_credit(self.credit, grant, stop, program_issued)
        return image

    def complete(self, completion):
        local_die = bits(completion, 0, 7) % DIES_PER_SLICE
        status = bits(completion, 8, 4)
        die = self.dies[local_die]
        if die.outstanding is None:
            raise AssertionError("completion for a die with no outstanding operation")
        slot = die.outstanding
        entry = die.slots[slot]
        die.slots[slot] = None
        die.age.remove(slot)
        die.outstanding = None
        response = slice_response(entry["context"], status, entry["die"], entry["op"], entry["copy"])
        self.responses.append(response)
        self.frees.append(local_die)
        return response
