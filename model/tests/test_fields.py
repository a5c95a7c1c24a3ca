from sqe_model.fields import (OPC_COPY, OPC_PROGRAM, CopyCommand, HostCommand, ListEntry, Range,
                              bits, dop_fields, dop_image, host_completion, host_completion_fields)


def make_copy(count=3, nsrc=1, dest=(5, 10, 10), first=0, sources=None, entries=None):
    sources = sources or [Range(1, 4, 6)]
    sources = sources + [Range(0, 0, 0)] * (4 - len(sources))
    entries = entries or [ListEntry(1, 4 + (i % 3), i) for i in range(count)]
    return CopyCommand(cid=0x1234, count=count, nsrc=nsrc, dest_die=dest[0], dest_lo=dest[1],
                       dest_hi=dest[2], dest_first=first, sources=sources, entries=entries)


def test_host_command_round_trip():
    command = HostCommand(OPC_PROGRAM, 0xBEEF, 0xABC, 0x7F, 0x0123456789ABCDEF)
    data = command.encode()
    assert bits(data, 0, 8) == 0x02
    assert bits(data, 44, 20) == 0
    assert HostCommand.decode(data) == command
    assert command.is_write


def test_copy_beats_round_trip():
    copy = make_copy(count=5)
    beats = copy.beats()
    assert len(beats) == 2 + CopyCommand.list_beats(5) == 5
    assert bits(beats[0], 0, 8) == OPC_COPY
    assert bits(beats[-1], 64, 64) == 0
    decoded = CopyCommand.decode(beats)
    assert decoded.entries == copy.entries
    assert decoded.used_sources() == copy.used_sources()


def test_copy_validity():
    assert make_copy().is_valid()
    assert not make_copy(count=0, entries=[ListEntry(1, 4, 0)]).is_valid()
    assert not make_copy(nsrc=0).is_valid()
    assert not make_copy(nsrc=4).is_valid()
    assert not make_copy(sources=[Range(1, 7, 6)]).is_valid()
    assert not make_copy(dest=(5, 11, 10)).is_valid()


def test_destination_walk():
    copy = make_copy(count=3, dest=(5, 10, 11), first=254)
    assert [copy.dest_address(i) for i in range(3)] == [(10, 254), (10, 255), (11, 0)]
    assert copy.is_valid()
    assert not make_copy(count=3, dest=(5, 10, 10), first=254).is_valid()
    assert make_copy(count=128, dest=(5, 10, 10), first=128).is_valid()
    assert not make_copy(count=128, dest=(5, 10, 10), first=129).is_valid()


def test_range_check_of_entries():
    entries = [ListEntry(1, 4, 0), ListEntry(1, 9, 0), ListEntry(2, 4, 0)]
    copy = make_copy(count=3, entries=entries)
    assert copy.first_range_error() == 1
    two = make_copy(count=3, nsrc=2, entries=entries, sources=[Range(1, 4, 6), Range(1, 9, 9)])
    assert two.first_range_error() == 2


def test_dop_image_and_completion_fields():
    image = dop_image(2, 100, 0xFFF, 0x80, 0x12, 0x3456, 0xDEAD, copy=True, slot=5)
    fields = dop_fields(image)
    assert (fields["op"], fields["copy"], fields["die"], fields["slot"]) == (2, 1, 100, 5)
    assert bits(image, 35, 5) == 0
    completion = host_completion(0xAAAA, 0x55, 6, 0, 127)
    assert host_completion_fields(completion) == {"cid": 0xAAAA, "qid": 0x55, "status": 6,
                                                  "die_status": 0, "die": 127}
    assert completion >> 39 == 0
