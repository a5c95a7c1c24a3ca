from sqe_model.fields import (DOP_ERASE, DOP_PROGRAM, DOP_READ, bits, die_completion, dop_fields,
                              dop_image, host_context)
from sqe_model.slice import Slice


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
