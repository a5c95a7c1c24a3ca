from sqe_model.fields import (DOP_ERASE, DOP_PROGRAM, DOP_READ, bits, die_completion, dop_fields,
                              dop_image, host_context)
from sqe_model.slice import FRESH_PASSES, Slice


def command(op, die, block, cid):
    return dop_image(op, die, block, 0, 1, cid, 0x1000 + cid), host_context(cid, 1)


def issue_all(slice_, cycles=10, **arguments):
    issued = []
    for _ in range(cycles):
        image = slice_.schedule(**arguments)
        if image is not None:
            issued.append(dop_fields(image))
    return issued


def test_first_free_slot_and_exact_free():
    slice_ = Slice()
    slots = [slice_.accept(*command(DOP_PROGRAM, 3, 10 + i, i)) for i in range(3)]
    assert slots == [0, 1, 2]
    first = dop_fields(slice_.schedule())
    assert first["slot"] == 0 and first["tag1"] == 0
    response = slice_.complete(die_completion(3, 0))
    assert bits(response, 0, 16) == 0
    assert slice_.frees.popleft() == 3
    assert slice_.accept(*command(DOP_READ, 3, 99, 7)) == 0
    assert dop_fields(slice_.schedule())["tag1"] == 7


def test_one_operation_per_die():
    slice_ = Slice()
    slice_.accept(*command(DOP_READ, 0, 1, 1))
    slice_.accept(*command(DOP_READ, 0, 2, 2))
    assert len(issue_all(slice_, 5)) == 1
    slice_.complete(die_completion(0, 0))
    assert len(issue_all(slice_, 5)) == 1


def test_same_block_order_within_die():
    slice_ = Slice()
    slice_.accept(*command(DOP_PROGRAM, 2, 1, 1))
    slice_.accept(*command(DOP_PROGRAM, 2, 2, 2))
    slice_.accept(*command(DOP_READ, 2, 2, 3))
    order = []
    for _ in range(3):
        order.append(dop_fields(slice_.schedule(grant=True))["tag1"])
        slice_.complete(die_completion(2, 0))
    assert order == [1, 2, 3]


def test_reads_overtake_other_blocks():
    slice_ = Slice()
    slice_.accept(*command(DOP_PROGRAM, 2, 1, 1))
    slice_.accept(*command(DOP_ERASE, 2, 5, 2))
    slice_.accept(*command(DOP_READ, 2, 7, 3))
    assert dop_fields(slice_.schedule())["tag1"] == 3


def test_reads_first_and_round_robin():
    slice_ = Slice()
    slice_.accept(*command(DOP_PROGRAM, 0, 1, 1))
    slice_.accept(*command(DOP_READ, 5, 1, 2))
    slice_.accept(*command(DOP_READ, 9, 1, 3))
    slice_.accept(*command(DOP_READ, 1, 1, 4))
    order = [fields["tag1"] for fields in issue_all(slice_, 4)]
    assert order == [4, 2, 3, 1]


def test_program_credit():
    slice_ = Slice()
    slice_.credit = False
    slice_.accept(*command(DOP_PROGRAM, 0, 1, 1))
    slice_.accept(*command(DOP_PROGRAM, 1, 1, 2))
    slice_.accept(*command(DOP_ERASE, 2, 1, 3))
    assert dop_fields(slice_.schedule())["tag1"] == 3
    assert slice_.schedule() is None and slice_.prog_wait
    assert slice_.schedule(grant=True) is None
    assert dop_fields(slice_.schedule())["tag1"] == 1
    assert slice_.schedule() is None and slice_.prog_wait
    assert slice_.schedule(stop=True) is None
    assert not slice_.credit


def test_completion_context_and_copy_flag():
    slice_ = Slice()
    image = dop_image(DOP_READ, 4, 8, 9, 0x22, 17, copy=True)
    context = 17 | (0x22 << 16) | (1 << 31)
    slice_.accept(image, context)
    slice_.schedule()
    response = slice_.complete(die_completion(4, 2))
    assert bits(response, 0, 32) == context
    assert bits(response, 32, 4) == 2
    assert bits(response, 36, 7) == 4
    assert bits(response, 43, 3) == DOP_READ
    assert bits(response, 46, 1) == 1


def test_fresh_read_goes_first_and_keeps_the_pointer():
    slice_ = Slice()
    slice_.read_pointer = 5
    for cid, die in enumerate((3, 7, 9)):
        slice_.accept(*command(DOP_READ, die, 1, cid))
    assert slice_.bypass_fresh() == 9
    assert dop_fields(slice_.schedule())["die"] == 9
    assert slice_.read_pointer == 5 and slice_.pass_count == 1
    assert slice_.bypass_fresh() is None
    assert [fields["die"] for fields in issue_all(slice_, 2)] == [7, 3]


def test_fresh_entry_stops_counting_with_a_second_command():
    slice_ = Slice()
    slice_.read_pointer = 5
    slice_.accept(*command(DOP_READ, 8, 1, 1))
    slice_.accept(*command(DOP_READ, 3, 1, 2))
    slice_.accept(*command(DOP_PROGRAM, 3, 2, 3))
    assert slice_.bypass_fresh() is None
    assert dop_fields(slice_.schedule())["die"] == 8


def fresh_pick(slice_, die, cid):
    slice_.accept(*command(DOP_READ, die, 1, cid))
    fields = dop_fields(slice_.schedule())
    if fields["die"] == die:
        slice_.complete(die_completion(die, 0))
    return fields["die"]


def test_round_robin_picks_after_31_passes():
    slice_ = Slice()
    for cid in range(40):
        assert fresh_pick(slice_, 1 + cid % 31, cid) == 1 + cid % 31
    assert slice_.pass_count == 0

    slice_.accept(*command(DOP_READ, 0, 1, 100))
    picks = [fresh_pick(slice_, 1 + cid % 31, cid) for cid in range(FRESH_PASSES + 1)]
    assert picks[:FRESH_PASSES] == [1 + cid % 31 for cid in range(FRESH_PASSES)]
    assert slice_.pass_count == 0
    assert picks[FRESH_PASSES] == 0
    assert dop_fields(slice_.schedule())["die"] == 1 + FRESH_PASSES % 31


def test_fresh_erase_goes_first_and_keeps_both_pointers():
    slice_ = Slice()
    slice_.read_pointer = 5
    slice_.accept(*command(DOP_ERASE, 4, 1, 1))
    slice_.accept(*command(DOP_READ, 7, 1, 2))
    slice_.accept(*command(DOP_ERASE, 9, 1, 3))
    assert slice_.bypass_fresh() == 9
    assert dop_fields(slice_.schedule())["die"] == 9
    assert slice_.read_pointer == 5 and slice_.write_pointer == 0 and slice_.pass_count == 1
    assert [fields["die"] for fields in issue_all(slice_, 2)] == [7, 4]


def test_fresh_program_needs_the_credit():
    slice_ = Slice()
    slice_.credit = False
    slice_.accept(*command(DOP_ERASE, 4, 1, 1))
    slice_.accept(*command(DOP_PROGRAM, 9, 1, 2))
    assert dop_fields(slice_.schedule(grant=True))["die"] == 4
    assert slice_.bypass_fresh() is None
    assert dop_fields(slice_.schedule())["die"] == 9


def test_writes_after_a_level_fall_go_ahead_of_released_programs():
    """Input A: programs queued at level 2 on dies 0 to 23, then the fall, then writes and a read
    for empty dies, one a cycle."""
    slice_ = Slice()
    slice_.credit = False
    for die in range(24):
        slice_.accept(*command(DOP_PROGRAM, die, 1, die))
        assert slice_.schedule(stop=True) is None
    assert slice_.bypass_fresh() is None
    assert slice_.schedule(grant=True) is None
    issued = []
    for k, op in enumerate((DOP_PROGRAM, DOP_ERASE, DOP_ERASE, DOP_READ)):
        slice_.accept(*command(op, 24 + k, 2, 100 + k))
        issued.append(dop_fields(slice_.schedule(grant=True))["die"])
    assert issued == [24, 25, 26, 27]
    assert [fields["die"] for fields in issue_all(slice_, 3, grant=True)] == [0, 1, 2]


def test_erase_at_a_grant_goes_ahead_of_the_granted_program():
    """Input B: at level 1 a grant makes a program eligible in the cycle that an erase for an empty
    die reaches the pick."""
    slice_ = Slice()
    slice_.credit = False
    for die in range(12):
        slice_.accept(*command(DOP_PROGRAM, die, 1, die))
    assert slice_.schedule(grant=True) is None
    slice_.accept(*command(DOP_ERASE, 20, 1, 50))
    assert dop_fields(slice_.schedule())["die"] == 20
    assert dop_fields(slice_.schedule())["die"] == 0
    assert slice_.schedule() is None and slice_.prog_wait


def test_erase_after_a_stall_goes_ahead_of_queued_reads():
    """Input C: reads queued on 24 dies while the port takes nothing, then an erase for an empty
    die as the port frees."""
    slice_ = Slice()
    for die in range(24):
        slice_.accept(*command(DOP_READ, die, 1, die))
        assert slice_.schedule(output_free=False) is None
    slice_.accept(*command(DOP_ERASE, 30, 1, 60))
    assert slice_.schedule(output_free=False) is None
    assert slice_.bypass_fresh() == 30
    assert dop_fields(slice_.schedule())["die"] == 30
    assert [fields["die"] for fields in issue_all(slice_, 24)] == list(range(24))


def fresh_erase(slice_, die, cid):
    slice_.accept(*command(DOP_ERASE, die, 1, cid))
    fields = dop_fields(slice_.schedule())
    if fields["die"] == die:
        slice_.complete(die_completion(die, 0))
    return fields["die"]


def test_round_robin_picks_after_31_fresh_erases():
    slice_ = Slice()
    slice_.accept(*command(DOP_READ, 0, 1, 100))
    picks = [fresh_erase(slice_, 1 + cid % 31, cid) for cid in range(FRESH_PASSES + 1)]
    assert picks[:FRESH_PASSES] == [1 + cid % 31 for cid in range(FRESH_PASSES)]
    assert picks[FRESH_PASSES] == 0 and slice_.pass_count == 0


def test_fresh_reads_beside_an_erase_do_not_count():
    slice_ = Slice()
    slice_.accept(*command(DOP_ERASE, 0, 1, 100))
    for cid in range(40):
        assert fresh_pick(slice_, 1 + cid % 31, cid) == 1 + cid % 31
    assert slice_.pass_count == 0


def test_busy_memory_picks_kept_bypass_entries():
    slice_ = Slice()
    for cid, die in enumerate((1, 2, 3, 4)):
        slice_.accept(*command(DOP_READ, die, 1, cid))
    assert slice_.bypass_ready() == {2, 3, 4}
    order = [dop_fields(slice_.schedule(memory_free=False))["die"] for _ in range(4)]
    assert order == [4, 2, 3, 1]
