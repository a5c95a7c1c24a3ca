from sqe_model.fields import LIST_ENTRIES, Range
from sqe_model.hazard import (HazardTable, HeldCommand, HoldQueue, Occupancy, copy_admissible,
                              may_leave, hold_decision, merge_pick)


def table_with_copy(copy_id=0, dest=Range(3, 10, 12), sources=(Range(4, 0, 1),)):
    table = HazardTable(16)
    table.allocate(copy_id, dest, list(sources))
    return table


def test_write_in_range_is_held_with_mask():
    table = table_with_copy()
    held, mask, reason = hold_decision(table, HoldQueue(), Occupancy(), 3, 11, True)
    assert (held, mask, reason) == (True, 0b01, "hazard")
    occupancy = Occupancy()
    for _ in range(6):
        occupancy.take(3)
    assert not occupancy.has_room_copy(3, True)
    assert occupancy.has_room_copy(3, False)
    held, mask, _ = hold_decision(table, HoldQueue(), Occupancy(), 4, 1, True)
    assert mask == 0b10 and held


def test_reads_never_held_by_hazard():
    table = table_with_copy()
    assert hold_decision(table, HoldQueue(), Occupancy(), 3, 11, False) == (False, 0, None)


def test_room_rules():
    occupancy = Occupancy()
    for _ in range(6):
        occupancy.take(7)
    table = HazardTable()
    assert hold_decision(table, HoldQueue(), occupancy, 7, 0, True)[2] == "room"
    assert not hold_decision(table, HoldQueue(), occupancy, 7, 0, False)[0]
    occupancy.take(7)
    occupancy.take(7)
    assert hold_decision(table, HoldQueue(), occupancy, 7, 0, False)[2] == "room"
    assert not occupancy.has_room_copy(7, False)


def test_same_die_and_block_keep_order():
    table = table_with_copy()
    queue = HoldQueue()
    queue.queue.append(HeldCommand(None, 3, 11, True, 1, "hazard"))
    assert hold_decision(table, queue, Occupancy(), 3, 11, False)[2] == "order"
    assert hold_decision(table, queue, Occupancy(), 3, 13, False)[0] is False


def test_head_waits_for_every_matching_entry():
    table = HazardTable(16)
    table.allocate(0, Range(3, 10, 12), [Range(4, 0, 1)])
    table.allocate(1, Range(5, 0, 0), [Range(3, 11, 11)])
    held, mask, _ = hold_decision(table, HoldQueue(), Occupancy(), 3, 11, True)
    assert bin(mask).count("1") == 2
    head = HeldCommand(None, 3, 11, True, mask, "hazard")
    table.release(0)
    assert not may_leave(table, Occupancy(), head)
    table.release(1)
    assert may_leave(table, Occupancy(), head)


def test_copy_admission():
    queues = [HoldQueue() for _ in range(4)]
    table = HazardTable(16)
    assert copy_admissible(table, LIST_ENTRIES, queues)
    assert not copy_admissible(table, LIST_ENTRIES - 1, queues)
    queues[2].queue.append(HeldCommand(None, 64, 0, True, 0, "room"))
    assert not copy_admissible(table, LIST_ENTRIES, queues)
    queues[2].queue[0].is_write = False
    assert copy_admissible(table, LIST_ENTRIES, queues)
    small = HazardTable(8)
    small.allocate(0, Range(0, 0, 0), [Range(1, 0, 0), Range(2, 0, 0), Range(3, 0, 0)])
    small.allocate(1, Range(4, 0, 0), [Range(5, 0, 0)])
    assert small.free_count() == 2
    assert not copy_admissible(small, LIST_ENTRIES, queues)


def test_merge_priority_and_lost_once():
    assert merge_pick(True, True, True, False) == "copy"
    assert merge_pick(False, True, True, False) == "hold"
    assert merge_pick(False, False, True, False) == "stream"
    assert merge_pick(True, True, True, True) == "stream"
    assert merge_pick(True, False, False, True) == "copy"
    assert merge_pick(True, True, True, False, stream_empty=True) == "stream"


def test_oldest_ready_entry_leaves_in_block_order():
    table = HazardTable(16)
    occupancy = Occupancy()
    for _ in range(6):
        occupancy.take(8)
    queue = HoldQueue()
    queue.queue.append(HeldCommand("w", 8, 1, True, 0, "room"))
    queue.queue.append(HeldCommand("r1", 9, 2, False, 0, "room"))
    queue.queue.append(HeldCommand("r2", 8, 1, False, 0, "order"))
    leave = queue.release_index(lambda held: may_leave(table, occupancy, held))
    assert leave == 1
    assert queue.remove(leave).command == "r1"
    assert queue.release_index(lambda held: may_leave(table, occupancy, held)) is None


def test_copy_ready_counts_commands_ahead():
    queues = [HoldQueue() for _ in range(4)]
    table = HazardTable(16)
    assert copy_admissible(table, LIST_ENTRIES, queues, ("host",))
    assert not copy_admissible(table, LIST_ENTRIES, queues, ("host", "write"))
    assert not copy_admissible(table, LIST_ENTRIES, queues, ("copy",))
