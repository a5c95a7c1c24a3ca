import zlib
from dataclasses import dataclass, field

from .fields import (DOP_PROGRAM, DOP_READ, ST_COPY_CRC, ST_COPY_DECODE, ST_COPY_PROGRAM,
                     ST_COPY_RANGE, ST_SUCCESS, dop_image, host_completion)

PAGE_BYTES = 16384
SECTOR_BYTES = 4096
SECTORS = PAGE_BYTES // SECTOR_BYTES
PAGE_BUFFERS = 2


def sector_crcs(page):
    return [zlib.crc32(page[k * SECTOR_BYTES:(k + 1) * SECTOR_BYTES]) for k in range(SECTORS)]


def page_words(page):
    return [int.from_bytes(page[16 * k:16 * k + 16], "little") for k in range(len(page) // 16)]


def status_precedence(range_error, decode_error, crc_error, program_error):
    if range_error:
        return ST_COPY_RANGE
    if decode_error:
        return ST_COPY_DECODE
    if crc_error:
        return ST_COPY_CRC
    if program_error:
        return ST_COPY_PROGRAM
    return ST_SUCCESS


@dataclass
class PageState:
    index: int
    read_done: bool = False
    arrived: bool = False
    failed: str = None
    data: bytes = None
    stored_crcs: list = None
    drained: bool = False
    dropped: bool = False
    program_issued: bool = False
    program_done: bool = False


@dataclass
class CopyJob:
    copy_id: int
    qid: int
    command: object
    pages: dict = field(default_factory=dict)
    next_read: int = 0
    stop: int = None
    failure: str = None
    program_error: bool = False
    loaded: bool = True
    retired: bool = False

    def __post_init__(self):
        self.range_error_index = self.command.first_range_error()
        self.stop = self.command.count if self.range_error_index is None else self.range_error_index

    def end_at(self, index, reason):
        # the first failing page in list order decides, so read-ahead timing never changes the status
        if index < self.stop:
            self.stop = index
            self.failure = reason

    def status(self):
        return status_precedence(self.range_error_index is not None, self.failure == "decode",
                                 self.failure == "crc", self.program_error)


class CopyEngine:
    """Copy partition at transaction level: walk, ingest checks, drain, retirement."""

    def __init__(self):
        self.jobs = []
        self.crc_errors = 0
        self.decode_errors = 0
        self.completions = []

    def admit(self, copy_id, qid, command, loaded=True):
        job = CopyJob(copy_id, qid, command, loaded=loaded)
        self.jobs.append(job)
        return job

    def job(self, copy_id):
        for job in self.jobs:
            if job.copy_id == copy_id and not job.retired:
                return job
        raise AssertionError("no running copy with this id")

    def buffers_in_use(self):
        count = 0
        for job in self.jobs:
            for page in job.pages.values():
                if not (page.drained or page.dropped):
                    count += 1
        return count

    def next_source_read(self):
        """Next source READ die operation, in list order, while a page buffer is free."""
        for job in self.jobs:
            if job.retired or job.next_read >= job.stop:
                continue
            if self.buffers_in_use() >= PAGE_BUFFERS:
                return None
            index = job.next_read
            job.next_read += 1
            entry = job.command.entries[index]
            job.pages[index] = PageState(index)
            return dop_image(DOP_READ, entry.die, entry.block, entry.page, job.copy_id, index, copy=True)
        return None

    def page_arrived(self, copy_id, index, data, stored_crcs, decoder_status):
        job = self.job(copy_id)
        page = job.pages.get(index)
        if page is None or page.arrived:
            raise AssertionError("page that no source read asked for")
        page.arrived = True
        page.data = bytes(data)
        page.stored_crcs = list(stored_crcs)
        computed = sector_crcs(page.data)
        failed_sectors = sum(a != b for a, b in zip(computed, stored_crcs))
        self.crc_errors += failed_sectors
        if decoder_status >= 2:
            self.decode_errors += 1
            page.failed = "decode"
        elif failed_sectors:
            page.failed = "crc"
        if page.failed:
            job.end_at(index, page.failed)

    def read_completed(self, copy_id, index, status):
        """The die status of a source read is not used; a failed read reports its page as uncorrectable."""
        job = self.job(copy_id)
        page = job.pages.get(index)
        if page is None or page.read_done:
            raise AssertionError("read completion that no source read asked for")
        page.read_done = True

    def drain_next(self, corrupt=None):
        """Drains the oldest page that may drain. Returns (copy_id, index, page_good, program) or None."""
        for job in self.jobs:
            if job.retired:
                continue
            for index in sorted(job.pages):
                page = job.pages[index]
                if page.drained or page.dropped:
                    continue
                if not page.arrived:
                    return None
                if index >= job.stop or page.failed:
                    page.dropped = True
                    continue
                stored = page.data if corrupt is None else corrupt(page.data)
                computed = sector_crcs(stored)
                page.drained = True
                if computed != page.stored_crcs:
                    self.crc_errors += sum(a != b for a, b in zip(computed, page.stored_crcs))
                    job.end_at(index, "crc")
                    return job.copy_id, index, False, None
                block, dest_page = job.command.dest_address(index)
                page.program_issued = True
                program = dop_image(DOP_PROGRAM, job.command.dest_die, block, dest_page,
                                    job.copy_id, index, copy=True)
                return job.copy_id, index, True, program
        return None

    def program_completed(self, copy_id, index, status):
        job = self.job(copy_id)
        page = job.pages.get(index)
        if page is None or not page.program_issued or page.program_done:
            raise AssertionError("program completion that no program asked for")
        page.program_done = True
        if status != 0:
            job.program_error = True

    def may_retire(self, job):
        if not job.loaded or job.next_read < job.stop:
            return False
        for page in job.pages.values():
            if not (page.arrived and page.read_done):
                return False
            if page.index < job.stop and not page.failed and not page.drained:
                return False
            if page.program_issued and not page.program_done:
                return False
        return True

    def try_retire(self):
        """Retires the oldest copy whose work has ended. Returns (copy_id, completion) or None."""
        for job in self.jobs:
            if job.retired:
                continue
            if not self.may_retire(job):
                return None
            for page in job.pages.values():
                if not page.drained:
                    page.dropped = True
            job.retired = True
            completion = host_completion(job.command.cid, job.qid, job.status(), 0, job.command.dest_die)
            self.completions.append(completion)
            return job.copy_id, completion
        return None
