import hashlib
from collections import deque

from .copy import PAGE_BYTES, sector_crcs
from .fields import DOP_PROGRAM, DOP_READ, die_completion, dop_fields


def page_pattern(die, block, page):
    seed = f"{die}:{block}:{page}".encode()
    chunk = hashlib.sha256(seed).digest()
    return (chunk * (PAGE_BYTES // len(chunk) + 1))[:PAGE_BYTES]


class Channel:
    """Channel controllers and dies: one completion per operation, pages in read issue order."""

    def __init__(self, top, delay=4, page_delay=6):
        self.top = top
        self.delay = delay
        self.page_delay = page_delay
        self.pending = deque()
        self.pages = deque()
        self.store = {}
        self.die_status = {}
        self.decoder_status = {}
        self.bad_sector = set()
        self.log = []

    def content(self, die, block, page):
        return self.store.get((die, block, page), page_pattern(die, block, page))

    def step(self):
        now = self.top.cycle
        for s in range(len(self.top.dops)):
            while self.top.dops[s]:
                image = self.top.dops[s].popleft()
                fields = dop_fields(image)
                self.log.append((now, s, fields))
                key = (fields["die"], fields["block"], fields["page"])
                status = self.die_status.pop((fields["die"], fields["op"]), 0)
                if fields["op"] == DOP_PROGRAM:
                    if fields["copy"]:
                        job = self.top.copy.job(fields["tag0"])
                        self.store[key] = job.pages[fields["tag1"]].data
                    else:
                        self.store[key] = fields["address"].to_bytes(8, "little") * (PAGE_BYTES // 8)
                if fields["op"] == DOP_READ and fields["copy"]:
                    data = self.content(*key)
                    crcs = sector_crcs(data)
                    for sector in range(4):
                        if (fields["tag0"], fields["tag1"], sector) in self.bad_sector:
                            crcs[sector] ^= 1
                    decoder = self.decoder_status.get((fields["tag0"], fields["tag1"]), 0)
                    self.pages.append((now + self.page_delay, fields["tag0"], fields["tag1"], data, crcs, decoder))
                self.pending.append((now + self.delay, s, die_completion(fields["die"], status)))
        while self.pending and self.pending[0][0] <= now:
            _, s, completion = self.pending.popleft()
            self.top.slices[s].complete(completion)
        if self.pages and self.pages[0][0] <= now:
            _, copy_id, index, data, crcs, decoder = self.pages.popleft()
            self.top.copy.page_arrived(copy_id, index, data, crcs, decoder)

    def run(self, cycles, **step_arguments):
        for _ in range(cycles):
            self.top.step(**step_arguments)
            self.step()
