from collections import deque
from dataclasses import dataclass

from .copy import CopyEngine
from .fields import (DIES_PER_SLICE, DOP_PROGRAM, DOP_READ, HAZ_ENTRIES, LIST_ENTRIES,
                     OPCODE_TO_OP, SLICES, ST_COPY_RANGE, ST_DIE_FAIL, ST_INVALID, ST_SUCCESS,
                     HostCommand, Range, bits, dop_fields, dop_image, host_completion,
                     host_context)
from .hazard import (HazardTable, HeldCommand, HoldQueue, Occupancy, copy_admissible,
                     hold_decision, may_leave, merge_pick)
from .slice import Slice
from .throttle import Throttle

C3_DEPTH = 2
BIND_TO_C2 = 2
C2_TO_SCHEDULE = 4
SCHEDULE_TO_DOP = 3
STREAM_WINDOW = 3


@dataclass
class Routed:
    image: int
    context: int
    die: int
    accepted: int = None
    source: str = "stream"
    program: bool = False


class Top:
    """Top level at cycle level around C2, with slices and the copy partition at transaction level."""

    def __init__(self, haz_entries=HAZ_ENTRIES):
        self.cycle = 0
        self.binding = [0] * 256
        self.hazard = HazardTable(haz_entries)
        self.hold = [HoldQueue() for _ in range(SLICES)]
        self.occupancy = Occupancy()
        self.slices = [Slice() for _ in range(SLICES)]
        self.copy = CopyEngine()
        self.throttle = Throttle()
        self.c2_held = False
        self.c2_stopped = False
        self.front = deque()
        self.pipe = deque()
        self.c2 = None
        self.stream_window = STREAM_WINDOW
        self.empty_die_first = True
        self.late_first = True
        self.since_loss = None
        self.c3 = [deque() for _ in range(SLICES)]
        self.to_slice = [deque() for _ in range(SLICES)]
        self.copy_ops = [deque() for _ in range(SLICES)]
        self.dops = [deque() for _ in range(SLICES)]
        self.cpl_sources = [deque() for _ in range(SLICES + 2)]
        self.cpl_pointer = 0
        self.completions = []
        self.copy_ids = {}
        self.next_copy_id = 0
        self.counters = {"cmd": 0, "hold": 0, "throttle": 0}
        self.latency = []
        self.accepted_at = {}
        self.broken_promises = []
        self.axi_pending = deque()

    def send(self, item):
        self.front.append(item)

    def send_host(self, opcode, cid, block, page, address, qid):
        data = HostCommand(opcode, cid, block, page, address).encode()
        self.send(("host", data, qid))

    def send_copy(self, command, qid):
        self.send(("copy", command, qid))

    def axi_bind(self, qid, word, partial=False):
        """A binding-table write from AXI4-Lite, a bubble in the command stream.

        A write with strobes other than 0xF first reads the old word under a bubble of its own.
        """
        if partial:
            self.axi_pending.append((qid, None))
        self.axi_pending.append((qid, word))

    def ahead(self):
        kinds = []
        for item in list(self.pipe) + ([self.c2] if self.c2 else []):
            if item[0] in ("bind", "bind_read"):
                continue
            if item[0] == "copy":
                kinds.append("copy")
            elif HostCommand.decode(item[1]).is_write:
                kinds.append("write")
            else:
                kinds.append("host")
        return kinds

    def copy_ready(self):
        return copy_admissible(self.hazard, self.list_free(), self.hold, self.ahead())

    def list_free(self):
        used = 0
        for job in self.copy.jobs:
            if not job.retired and job.next_read < job.stop:
                used += job.command.count - job.next_read
        return LIST_ENTRIES - used

    def wr_ready(self):
        """Every hold queue has room for one more command and for every host command in C0 to C2."""
        pending = sum(kind != "copy" for kind in self.ahead())
        return all(len(queue.queue) + pending < queue.entries for queue in self.hold)

    def _complete_top(self, cid, qid, status, die=0):
        self.cpl_sources[SLICES + 1].append(host_completion(cid, qid, status, 0, die))

    def _allocate_copy_id(self):
        while self.next_copy_id in self.copy_ids:
            self.next_copy_id = (self.next_copy_id + 1) % 256
        copy_id = self.next_copy_id
        self.next_copy_id = (self.next_copy_id + 1) % 256
        return copy_id

    def _read_held(self):
        """A READ in a hold queue, or at C2 for a slice whose hold queue is full."""
        if any(queue.holds_read() for queue in self.hold):
            return True
        if self.c2 is None or self.c2[0] != "host":
            return False
        command = HostCommand.decode(self.c2[1])
        if OPCODE_TO_OP.get(command.opcode) != DOP_READ:
            return False
        die = self.binding[self.c2[2]] & 0x7F
        return self.hold[die // DIES_PER_SLICE].full()

    def _stage_c2(self):
        """One C2 decision. Returns the per-slice stream candidate."""
        stream = [None] * SLICES
        self.c2_stopped = False
        if self.c2 is None:
            return stream
        kind, payload, qid = self.c2[:3]
        if kind == "bind":
            self.binding[qid] = payload
            self.c2 = None
            return stream
        if kind == "bind_read":
            self.c2 = None
            return stream
        if kind == "copy":
            command = payload
            if not command.is_valid():
                self._complete_top(command.cid, qid, ST_COPY_RANGE, command.dest_die)
                self.c2 = None
                return stream
            if not copy_admissible(self.hazard, self.list_free(), self.hold):
                if self.c2[4]:
                    self.broken_promises.append(("copy waits", self.cycle))
                self.c2_stopped = True
                return stream
            copy_id = self._allocate_copy_id()
            self.hazard.allocate(copy_id, _dest_range(command), command.used_sources())
            self.copy_ids[copy_id] = (command, qid)
            self.copy.admit(copy_id, qid, command)
            self.c2 = None
            return stream
        command = HostCommand.decode(payload)
        if command.opcode not in OPCODE_TO_OP:
            self._complete_top(command.cid, qid, ST_INVALID)
            self.c2 = None
            return stream
        die = self.binding[qid] & 0x7F
        slice_index = die // DIES_PER_SLICE
        op = OPCODE_TO_OP[command.opcode]
        image = dop_image(op, die, command.block, command.page, qid, command.cid, command.address)
        routed = Routed(image, host_context(command.cid, qid), die, self.c2[3])
        held, mask, reason = hold_decision(self.hazard, self.hold[slice_index], self.occupancy,
                                           die, command.block, command.is_write)
        if held:
            if self.hold[slice_index].full():
                if command.is_write and self.c2[4]:
                    self.broken_promises.append(("write stops C2", self.cycle))
                self.c2_stopped = True
                return stream
            routed.accepted = None
            self.hold[slice_index].queue.append(
                HeldCommand(routed, die, command.block, command.is_write, mask, reason))
            self.counters["hold"] += 1
            self.c2 = None
            return stream
        stream[slice_index] = routed
        return stream

    def _merge(self, stream):
        lost = False
        if self.since_loss is not None:
            self.since_loss += 1
        for s in range(SLICES):
            room = len(self.c3[s]) < C3_DEPTH
            copy_ready = bool(self.copy_ops[s]) and self.occupancy.has_room_copy(
                self.copy_ops[s][0].die, self.copy_ops[s][0].program)
            release = self.hold[s].release_index(lambda held: may_leave(self.hazard, self.occupancy, held))
            hold_ready = release is not None
            stream_ready = stream[s] is not None
            if self.late_first:
                # a stream command that waited anywhere since its transfer goes first
                stream_first = stream_ready and self.c2 is not None and self.cycle - self.c2[3] > BIND_TO_C2
            else:
                stream_first = self.since_loss is not None and self.since_loss <= self.stream_window
            stream_empty = self.empty_die_first and stream_ready and self.occupancy.count[stream[s].die] == 0
            pick = merge_pick(copy_ready, hold_ready, stream_ready, stream_first, stream_empty) if room else None
            if pick == "copy":
                routed = self.copy_ops[s].popleft()
            elif pick == "hold":
                routed = self.hold[s].remove(release).command
            elif pick == "stream":
                routed = stream[s]
                self.c2 = None
            else:
                routed = None
            if stream_ready and pick != "stream":
                lost = True
            if routed is not None:
                self.occupancy.take(routed.die)
                self.c3[s].append(routed)
        if lost:
            self.since_loss = 0

    def step(self, dop_ready=None, cpl_ready=True):
        """Advances one clk cycle."""
        grant, stop = self.throttle.tick(self._read_held(), self.c2_held)

        for s in range(SLICES):
            while self.slices[s].frees:
                local_die = self.slices[s].frees.popleft()
                self.occupancy.give(s * DIES_PER_SLICE + local_die)
            while self.slices[s].responses:
                response = self.slices[s].responses.popleft()
                self._route_response(s, response)

        self._copy_work()

        if self.c2 is None and self.pipe and self.pipe[0][3] + BIND_TO_C2 <= self.cycle:
            self.c2 = self.pipe.popleft()
        stream = self._stage_c2()
        self.c2_held = self.c2_stopped
        self._merge(stream)

        for s in range(SLICES):
            if self.c3[s]:
                routed = self.c3[s].popleft()
                self.to_slice[s].append((self.cycle + C2_TO_SCHEDULE, routed))
            while self.to_slice[s] and self.to_slice[s][0][0] <= self.cycle:
                _, routed = self.to_slice[s].popleft()
                self.slices[s].accept(routed.image, routed.context)
                if routed.accepted is not None:
                    self.accepted_at[(s, routed.image)] = routed.accepted
            ready = True if dop_ready is None else dop_ready[s]
            image = self.slices[s].schedule(grant, stop, ready)
            if image is not None:
                key = (s, image & ~(0x7 << 32))
                accepted = self.accepted_at.pop(key, None)
                if accepted is not None:
                    self.latency.append((dop_fields(image)["die"], self.cycle + SCHEDULE_TO_DOP - accepted))
                self.dops[s].append(image)
        if any(self.slices[s].prog_wait for s in range(SLICES)):
            self.counters["throttle"] += 1

        if self.axi_pending and len(self.pipe) < 2:
            qid, word = self.axi_pending.popleft()
            self.pipe.append(("bind" if word is not None else "bind_read", word, qid, self.cycle, False))
        elif self.front and len(self.pipe) < 2:
            kind, payload, qid = self.front.popleft()
            promised = self.copy_ready() if kind == "copy" else self.wr_ready()
            self.pipe.append((kind, payload, qid, self.cycle, promised))
            self.counters["cmd"] += 1

        self._cplmux(cpl_ready)
        self.cycle += 1

    def _route_response(self, slice_index, response):
        context = bits(response, 0, 32)
        status = bits(response, 32, 4)
        die = bits(response, 36, 7)
        op = bits(response, 43, 3)
        if bits(response, 46, 1):
            copy_id = bits(context, 16, 8)
            index = bits(context, 0, 16)
            if op == DOP_READ:
                self.copy.read_completed(copy_id, index, status)
            else:
                self.copy.program_completed(copy_id, index, status)
            return
        cid = bits(context, 0, 16)
        qid = bits(context, 16, 8)
        host_status = ST_SUCCESS if status == 0 else ST_DIE_FAIL
        self.cpl_sources[slice_index].append(host_completion(cid, qid, host_status, status, die))

    def _copy_work(self):
        image = self.copy.next_source_read()
        if image is not None:
            self._queue_copy_op(image)
        drained = self.copy.drain_next()
        if drained is not None and drained[3] is not None:
            self._queue_copy_op(drained[3])
        retired = self.copy.try_retire()
        if retired is not None:
            self.cpl_sources[SLICES].append(("retire", retired[0], retired[1]))

    def _queue_copy_op(self, image):
        fields = dop_fields(image)
        context = (fields["tag1"]) | (fields["tag0"] << 16) | (1 << 31)
        routed = Routed(image, context, fields["die"], None, "copy", fields["op"] == DOP_PROGRAM)
        self.copy_ops[fields["die"] // DIES_PER_SLICE].append(routed)

    def _cplmux(self, cpl_ready):
        if not cpl_ready:
            return
        sources = len(self.cpl_sources)
        for step in range(sources):
            index = (self.cpl_pointer + step) % sources
            if self.cpl_sources[index]:
                item = self.cpl_sources[index].popleft()
                if isinstance(item, tuple):
                    _, copy_id, completion = item
                    self.hazard.release(copy_id)
                    del self.copy_ids[copy_id]
                    item = completion
                self.completions.append(item)
                self.cpl_pointer = (index + 1) % sources
                return


def _dest_range(command):
    return Range(command.dest_die, command.dest_lo, command.dest_hi)
