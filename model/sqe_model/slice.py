from collections import deque
from dataclasses import dataclass, field

from .fields import (DIES_PER_SLICE, DOP_PROGRAM, DOP_READ, SLOTS, bits, dop_fields,
                     slice_response)
from .throttle import next_credit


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


def round_robin(candidates, pointer):
    for step in range(DIES_PER_SLICE):
        die = (pointer + step) % DIES_PER_SLICE
        if die in candidates:
            return die
    return None


class Slice:
    """Queue slice at transaction level: slots, age order, scheduler, credit, completions."""

    def __init__(self):
        self.dies = [Die() for _ in range(DIES_PER_SLICE)]
        self.credit = True
        self.read_pointer = 0
        self.write_pointer = 0
        self.issued = deque()
        self.responses = deque()
        self.frees = deque()
        self.prog_wait = False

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
        fields["context"] = context
        fields["image"] = dop
        die.slots[slot] = fields
        die.age.append(slot)
        return slot

    def schedule(self, grant=False, stop=False, output_free=True):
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
        chosen = None
        if output_free and reads:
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
            local_die, slot = chosen
            die = self.dies[local_die]
            die.outstanding = slot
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
