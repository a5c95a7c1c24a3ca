import zlib

import pytest

from sqe_model.channel import page_pattern
from sqe_model.copy import CopyEngine, page_words, sector_crcs, status_precedence
from sqe_model.fields import (ST_COPY_CRC, ST_COPY_DECODE, ST_COPY_PROGRAM, ST_COPY_RANGE,
                              ST_SUCCESS, CopyCommand, ListEntry, Range, dop_fields,
                              host_completion_fields)


def make_copy(count, entries=None):
    entries = entries or [ListEntry(1, 4, i) for i in range(count)]
    sources = [Range(1, 4, 4)] + [Range(0, 0, 0)] * 3
    return CopyCommand(cid=7, count=count, nsrc=1, dest_die=9, dest_lo=20, dest_hi=21,
                       dest_first=255, sources=sources, entries=entries)


def run(engine, copy_id, decoder=None, bad_sector=None, drain_corrupt=None, program_status=None):
    decoder = decoder or {}
    bad_sector = bad_sector or {}
    program_status = program_status or {}
    reads, programs, goods = [], [], []
    for _ in range(100):
        image = engine.next_source_read()
        if image is not None:
            fields = dop_fields(image)
            reads.append(fields["tag1"])
            data = page_pattern(fields["die"], fields["block"], fields["page"])
            crcs = sector_crcs(data)
            if fields["tag1"] in bad_sector:
                crcs[bad_sector[fields["tag1"]]] ^= 0x80000000
            engine.read_completed(copy_id, fields["tag1"], 0)
            engine.page_arrived(copy_id, fields["tag1"], data, crcs, decoder.get(fields["tag1"], 0))
        corrupt = drain_corrupt if drain_corrupt else None
        drained = engine.drain_next(corrupt)
        if drained is not None:
            _, index, good, program = drained
            goods.append((index, good))
            if program is not None:
                fields = dop_fields(program)
                programs.append((index, fields["block"], fields["page"]))
                engine.program_completed(copy_id, index, program_status.get(index, 0))
        retired = engine.try_retire()
        if retired is not None:
            return reads, programs, goods, host_completion_fields(retired[1])
    raise AssertionError("copy never retired")


def test_crc_is_zlib_per_sector_and_word_order():
    data = bytes(range(256)) * 64
    assert sector_crcs(data)[0] == zlib.crc32(data[:4096])
    words = page_words(data)
    assert len(words) == 1024
    assert words[0] & 0xFF == 0 and (words[0] >> 120) == 15


def test_clean_copy_programs_every_page_in_order():
    engine = CopyEngine()
    engine.admit(3, 0x40, make_copy(3))
    reads, programs, goods, completion = run(engine, 3)
    assert reads == [0, 1, 2]
    assert programs == [(0, 20, 255), (1, 21, 0), (2, 21, 1)]
    assert completion["status"] == ST_SUCCESS
    assert (completion["cid"], completion["qid"], completion["die"]) == (7, 0x40, 9)


def test_decoder_error_stops_at_failing_page():
    engine = CopyEngine()
    engine.admit(1, 0, make_copy(3))
    reads, programs, _, completion = run(engine, 1, decoder={1: 2})
    assert [index for index, _, _ in programs] == [0]
    assert completion["status"] == ST_COPY_DECODE
    assert engine.decode_errors == 1


def test_corrected_page_is_good():
    engine = CopyEngine()
    engine.admit(1, 0, make_copy(2))
    _, programs, _, completion = run(engine, 1, decoder={0: 1, 1: 1})
    assert len(programs) == 2 and completion["status"] == ST_SUCCESS


def test_ingest_crc_error():
    engine = CopyEngine()
    engine.admit(1, 0, make_copy(3))
    _, programs, _, completion = run(engine, 1, bad_sector={0: 3})
    assert programs == [] and completion["status"] == ST_COPY_CRC
    assert engine.crc_errors == 1


def test_drain_crc_error_sends_page_not_good():
    engine = CopyEngine()
    engine.admit(1, 0, make_copy(2))

    def corrupt(data):
        return bytes([data[0] ^ 1]) + data[1:]

    _, programs, goods, completion = run(engine, 1, drain_corrupt=corrupt)
    assert goods[0] == (0, False)
    assert programs == []
    assert completion["status"] == ST_COPY_CRC


def test_program_failure_keeps_copying():
    engine = CopyEngine()
    engine.admit(1, 0, make_copy(3))
    _, programs, _, completion = run(engine, 1, program_status={0: 1})
    assert len(programs) == 3
    assert completion["status"] == ST_COPY_PROGRAM


def test_range_error_walks_to_first_bad_entry():
    entries = [ListEntry(1, 4, 0), ListEntry(1, 4, 1), ListEntry(1, 5, 2), ListEntry(1, 4, 3)]
    engine = CopyEngine()
    engine.admit(1, 0, make_copy(4, entries))
    reads, programs, _, completion = run(engine, 1)
    assert reads == [0, 1]
    assert [index for index, _, _ in programs] == [0, 1]
    assert completion["status"] == ST_COPY_RANGE
    engine = CopyEngine()
    engine.admit(2, 0, make_copy(4, entries))
    reads, programs, _, completion = run(engine, 2, decoder={0: 3})
    assert reads == [0] and programs == []
    assert completion["status"] == ST_COPY_RANGE


def test_status_precedence():
    assert status_precedence(True, True, True, True) == ST_COPY_RANGE
    assert status_precedence(False, True, True, True) == ST_COPY_DECODE
    assert status_precedence(False, False, True, True) == ST_COPY_CRC
    assert status_precedence(False, False, False, True) == ST_COPY_PROGRAM
    assert status_precedence(False, False, False, False) == ST_SUCCESS


def test_unexpected_page_is_an_error():
    engine = CopyEngine()
    engine.admit(1, 0, make_copy(2))
    with pytest.raises(AssertionError):
        engine.page_arrived(1, 0, bytes(16384), [0] * 4, 0)


def read_both(engine):
    pages = []
    for _ in range(2):
        fields = dop_fields(engine.next_source_read())
        data = page_pattern(fields["die"], fields["block"], fields["page"])
        pages.append((fields["tag1"], data, sector_crcs(data)))
    return pages


def test_page_ahead_of_a_failing_page_is_dropped():
    engine = CopyEngine()
    engine.admit(1, 0, make_copy(2))
    (first, data0, crcs0), (second, data1, crcs1) = read_both(engine)
    assert (first, second) == (0, 1)
    engine.read_completed(1, 1, 0)
    engine.page_arrived(1, 1, data1, crcs1, 0)
    assert engine.drain_next() is None
    engine.read_completed(1, 0, 0)
    engine.page_arrived(1, 0, data0, crcs0, 3)
    assert engine.drain_next() is None
    retired = engine.try_retire()
    assert retired is not None
    assert host_completion_fields(retired[1])["status"] == ST_COPY_DECODE
    pages = engine.jobs[0].pages
    assert pages[1].dropped and not pages[1].program_issued


def test_pages_back_out_of_order_drain_and_program_in_list_order():
    engine = CopyEngine()
    engine.admit(1, 0, make_copy(2))
    (_, data0, crcs0), (_, data1, crcs1) = read_both(engine)
    engine.read_completed(1, 1, 0)
    engine.page_arrived(1, 1, data1, crcs1, 0)
    assert engine.drain_next() is None
    engine.read_completed(1, 0, 0)
    engine.page_arrived(1, 0, data0, crcs0, 0)
    drained = [engine.drain_next(), engine.drain_next()]
    assert [(index, good) for _, index, good, _ in drained] == [(0, True), (1, True)]
    assert [dop_fields(program)["tag1"] for _, _, _, program in drained] == [0, 1]
    for index in range(2):
        engine.program_completed(1, index, 0)
    retired = engine.try_retire()
    assert host_completion_fields(retired[1])["status"] == ST_SUCCESS
