from sqe_model.channel import Channel
from sqe_model.fields import (HAZ_ENTRIES, DOP_PROGRAM, DOP_READ, OPC_ERASE, OPC_PROGRAM, OPC_READ,
                              ST_COPY_RANGE, ST_INVALID, ST_SUCCESS, CopyCommand, HostCommand,
                              ListEntry, Range, host_completion_fields)
from sqe_model.top import Top


def system(**arguments):
    top = Top()
    for qid in range(256):
        top.binding[qid] = qid % 128
    return top, Channel(top, **arguments)


def copy_command(cid, count, source, dest, nsrc=1, first=0):
    entries = [ListEntry(source.die, source.lo, i) for i in range(count)]
    sources = [source] + [Range(0, 0, 0)] * 3
    return CopyCommand(cid=cid, count=count, nsrc=nsrc, dest_die=dest.die, dest_lo=dest.lo,
                       dest_hi=dest.hi, dest_first=first, sources=sources, entries=entries)


def completions(top):
    return [host_completion_fields(data) for data in top.completions]


def dop_log(channel, **match):
    return [(cycle, fields) for cycle, _, fields in channel.log
            if all(fields[key] == value for key, value in match.items())]


def test_idle_die_takes_nine_cycles():
    top, channel = system()
    top.send_host(OPC_READ, 0x11, 5, 6, 0x1000, 70)
    channel.run(30)
    assert top.latency == [(70, 9)]
    assert completions(top) == [{"cid": 0x11, "qid": 70, "status": ST_SUCCESS,
                                 "die_status": 0, "die": 70}]
    assert top.counters["cmd"] == 1


def test_invalid_opcode_and_invalid_copy():
    top, channel = system()
    top.send(("host", HostCommand(0x7E, 1, 0, 0, 0).encode(), 3))
    bad = copy_command(2, 4, Range(1, 0, 0), Range(2, 0, 0))
    bad.nsrc = 4
    top.send_copy(bad, 4)
    top.send_host(OPC_READ, 3, 0, 0, 0, 5)
    channel.run(40)
    results = {entry["cid"]: entry for entry in completions(top)}
    assert results[1]["status"] == ST_INVALID and results[1]["die"] == 0
    assert results[2]["status"] == ST_COPY_RANGE and results[2]["die"] == 2
    assert results[3]["status"] == ST_SUCCESS
    assert top.hazard.free_count() == HAZ_ENTRIES


def test_held_write_waits_for_copy_and_reads_pass():
    top, channel = system()
    top.send_copy(copy_command(1, 4, Range(10, 3, 3), Range(20, 8, 8)), 0)
    channel.run(3)
    top.send_host(OPC_PROGRAM, 2, 8, 2, 0xA0, 20)
    for qid in (33, 66, 99, 100):
        top.send_host(OPC_READ, 100 + qid, 1, 1, 0, qid)
    channel.run(400)
    results = {entry["cid"]: entry for entry in completions(top)}
    assert all(results[cid]["status"] == ST_SUCCESS for cid in (1, 2, 133, 166, 199, 200))
    assert max(cycles for _, cycles in top.latency) <= 10
    assert top.counters["hold"] == 1
    copy_programs = dop_log(channel, die=20, op=DOP_PROGRAM, copy=1)
    host_program = dop_log(channel, die=20, op=DOP_PROGRAM, copy=0)
    assert len(copy_programs) == 4 and len(host_program) == 1
    assert host_program[0][0] > max(cycle for cycle, _ in copy_programs)
    assert top.hazard.free_count() == HAZ_ENTRIES


def test_copy_waits_while_a_write_is_held():
    top, channel = system(delay=20)
    top.send_copy(copy_command(1, 2, Range(10, 3, 3), Range(20, 8, 8)), 0)
    channel.run(3)
    top.send_host(OPC_ERASE, 2, 3, 0, 0, 10)
    channel.run(3)
    assert top.hold[0].holds_write()
    assert not top.copy_ready()
    top.send_copy(copy_command(3, 2, Range(10, 3, 3), Range(30, 1, 1)), 1)
    channel.run(600)
    erase = dop_log(channel, die=10, op=3)
    second_reads = [cycle for cycle, fields in dop_log(channel, die=10, op=DOP_READ) if fields["tag0"] == 1]
    first_reads = [cycle for cycle, fields in dop_log(channel, die=10, op=DOP_READ) if fields["tag0"] == 0]
    assert len(erase) == 1 and len(first_reads) == 2 and len(second_reads) == 2
    assert max(first_reads) < erase[0][0] < min(second_reads)
    statuses = {entry["cid"]: entry["status"] for entry in completions(top)}
    assert statuses == {1: ST_SUCCESS, 2: ST_SUCCESS, 3: ST_SUCCESS}


def test_full_die_holds_writes_not_reads():
    top, channel = system(delay=200)
    for cid in range(8):
        top.send_host(OPC_PROGRAM, cid, cid, 0, 0, 40)
    top.send_host(OPC_READ, 50, 99, 0, 0, 40)
    top.send_host(OPC_READ, 51, 98, 0, 0, 40)
    top.send_host(OPC_READ, 52, 97, 0, 0, 40)
    channel.run(40)
    assert top.occupancy.count[40] == 8
    held = [entry.command.context & 0xFFFF for entry in top.hold[1].queue]
    assert held == [6, 7, 52]
    channel.run(3000)
    assert len(top.completions) == 11
    assert top.occupancy.count[40] == 0


def releases_then_reads(window=None, empty_die_first=True):
    top, channel = system(delay=3)
    if window is not None:
        top.late_first = False
        top.stream_window = window
    top.empty_die_first = empty_die_first
    top.send_copy(copy_command(1, 2, Range(10, 3, 3), Range(40, 0, 3)), 0)
    channel.run(3)
    for block in range(4):
        top.send_host(OPC_PROGRAM, block, block, 0, 0, 40)
    for cid in range(300):
        top.send_host(OPC_READ, 100 + cid, 1, 0, 0, 41 + cid % 23)
    channel.run(800)
    assert len(top.completions) == 305
    assert top.counters["hold"] == 4
    idle = [cycles for die, cycles in top.latency if die != 40]
    assert len(idle) == 300
    return max(idle)


def test_stream_loses_at_most_one_cycle_to_hold_releases():
    assert releases_then_reads() <= 10


def test_three_cycle_window_as_first_planned():
    assert releases_then_reads(3) <= 10


def test_one_cycle_priority_is_not_enough():
    # the case as the pipeline model found it, with a fixed window and before the empty-die rule
    assert releases_then_reads(1, empty_die_first=False) > 10


def test_level_two_stops_programs_not_reads():
    top, channel = system()
    top.throttle.throttle_en = True
    top.throttle.set_enable(True)
    top.throttle.strobe(0)
    top.throttle.strobe(0x3FF)
    top.send_host(OPC_PROGRAM, 1, 1, 0, 0, 12)
    top.send_host(OPC_READ, 2, 1, 0, 0, 13)
    top.send_host(OPC_ERASE, 3, 1, 0, 0, 14)
    channel.run(50)
    assert sorted(entry["cid"] for entry in completions(top)) == [2, 3]
    assert top.counters["throttle"] > 30
    top.throttle.strobe(0x000)
    channel.run(30)
    assert sorted(entry["cid"] for entry in completions(top)) == [1, 2, 3]


def test_write_ready_falls_before_a_hold_queue_fills():
    top, channel = system(delay=500)
    for cid in range(6):
        top.send_host(OPC_PROGRAM, cid, cid, 0, 0, 40)
    channel.run(30)
    assert top.wr_ready()
    for cid in range(6, 10):
        top.send_host(OPC_PROGRAM, cid, cid, 0, 0, 40)
    channel.run(30)
    assert len(top.hold[1].queue) == 4
    assert not top.wr_ready()


def test_read_leaves_hold_queue_past_a_stuck_write():
    top, channel = system(delay=30)
    top.throttle.throttle_en = True
    top.throttle.set_enable(True)
    top.throttle.strobe(0)
    top.throttle.strobe(0x3FF)
    for cid in range(7):
        top.send_host(OPC_PROGRAM, cid, cid, 0, 0, 40)
    for cid in range(6):
        top.send_host(OPC_PROGRAM, 10 + cid, cid, 0, 0, 41)
    for cid in range(3):
        top.send_host(OPC_READ, 20 + cid, 50 + cid, 0, 0, 41)
    channel.run(40)
    held = [entry.command.context & 0xFFFF for entry in top.hold[1].queue]
    assert held == [6, 22]
    channel.run(200)
    assert sorted(entry["cid"] for entry in completions(top)) == [20, 21, 22]
    assert [entry.command.context & 0xFFFF for entry in top.hold[1].queue] == [6]


def test_copy_programs_keep_the_read_reserve():
    top, channel = system(delay=5)
    top.throttle.throttle_en = True
    top.throttle.set_enable(True)
    top.throttle.strobe(0)
    top.throttle.strobe(0x3FF)
    top.send_copy(copy_command(1, 8, Range(10, 3, 3), Range(20, 8, 8)), 0)
    channel.run(200)
    assert top.occupancy.count[20] == 6
    assert len(top.copy_ops[0]) == 2
    for cid in range(4):
        top.send_host(OPC_READ, 50 + cid, 1, 0, 0, 20)
    channel.run(60)
    assert sorted(entry["cid"] for entry in completions(top)) == [50, 51, 52, 53]


def polite_traffic(seed, obey=True):
    import random
    rng = random.Random(seed)
    top, channel = system(delay=12)
    top.throttle.throttle_en = True
    top.throttle.set_enable(True)
    top.throttle.strobe(0)
    top.throttle.strobe(0x3FF)
    cid = 0
    for cycle in range(600):
        if not top.front and rng.random() < 0.8:
            choice = rng.random()
            qid = rng.choice((40, 41, 72))
            block = rng.choice((0, 1))
            if choice < 0.1:
                if top.copy_ready() or not obey:
                    top.send_copy(copy_command(cid, 2, Range(41, 0, 1), Range(72, 0, 1)), 7)
            elif choice < 0.5:
                if top.wr_ready() or not obey:
                    top.send_host(OPC_PROGRAM, cid, block, 0, 0, qid)
            else:
                top.send_host(OPC_READ, cid, block, 0, 0, qid)
            cid += 1
        if cycle == 400:
            top.throttle.strobe(0)
        top.step()
        channel.step()
    return top


def test_ready_outputs_keep_their_promise():
    for seed in range(6):
        top = polite_traffic(seed)
        assert top.broken_promises == []


def test_level_one_issues_one_program_per_grant():
    top, channel = system(delay=3)
    top.throttle.throttle_en = True
    top.throttle.rate = 20
    for cid in range(40):
        top.send_host(OPC_PROGRAM, cid, cid, 0, 0, cid % 128)
    grants = 0
    for _ in range(400):
        top.step()
        channel.step()
        if top.throttle.grant_count == 0:
            grants += 1
    programs = [cycle for cycle, _, fields in channel.log if fields["op"] == DOP_PROGRAM]
    per_slice = {}
    for _, s, fields in channel.log:
        per_slice[s] = per_slice.get(s, 0) + 1
    assert max(per_slice.values()) <= grants + 1
    assert len(programs) < 40
    gaps = [b - a for a, b in zip(programs[::4], programs[4::4])]
    assert all(gap >= 19 for gap in gaps)


def test_copy_waits_for_a_write_held_for_room():
    top, channel = system(delay=150)
    for cid in range(7):
        top.send_host(OPC_PROGRAM, cid, 20 + cid, 0, 0, 10)
    channel.run(30)
    assert top.hold[0].holds_write()
    top.send_copy(copy_command(9, 1, Range(10, 26, 26), Range(30, 1, 1)), 1)
    channel.run(30)
    assert top.c2 is not None and top.c2[0] == "copy"
    assert top.hazard.free_count() == HAZ_ENTRIES
    channel.run(3000)
    program = [cycle for cycle, fields in dop_log(channel, die=10, op=DOP_PROGRAM) if fields["block"] == 26]
    read = [cycle for cycle, fields in dop_log(channel, die=10, op=DOP_READ)]
    assert len(program) == 1 and len(read) == 1 and program[0] < read[0]
    assert len(top.completions) == 8


def test_overlapping_copies_both_retire():
    top, channel = system()
    top.send_copy(copy_command(1, 2, Range(10, 3, 3), Range(20, 8, 8)), 0)
    top.send_copy(copy_command(2, 2, Range(20, 8, 8), Range(10, 3, 3)), 1)
    channel.run(600)
    statuses = {entry["cid"]: entry["status"] for entry in completions(top)}
    assert statuses == {1: ST_SUCCESS, 2: ST_SUCCESS}
    assert top.hazard.free_count() == HAZ_ENTRIES


def at_level_two(top, rate, grant_for_held_reads=True, grant_for_c2_stops=True):
    top.throttle.throttle_en = True
    top.throttle.rate = rate
    top.throttle.grant_for_held_reads = grant_for_held_reads
    top.throttle.grant_for_c2_stops = grant_for_c2_stops
    top.throttle.set_enable(True)
    top.throttle.strobe(0)
    top.throttle.strobe(0x3FF)


def test_level_two_grants_programs_while_a_read_is_held():
    rate = 20
    top, channel = system(delay=1500)
    at_level_two(top, rate)
    for qid in range(128):
        if qid != 40:
            top.send_host(OPC_PROGRAM, qid, 0, 0, 0, qid)
    for block in range(7):
        top.send_host(OPC_PROGRAM, 200 + block, block, 0, 0, 40)
    top.send_host(OPC_READ, 300, 6, 0, 0, 40)
    held = []
    for _ in range(3000):
        top.step()
        channel.step()
        if any(queue.holds_read() for queue in top.hold):
            held.append(top.cycle)
    assert held == list(range(held[0], held[-1] + 1))
    span = held[-1] - held[0]
    assert span > 32 * rate

    per_slice = {}
    for cycle, s, fields in channel.log:
        if fields["op"] == DOP_PROGRAM:
            per_slice.setdefault(s, []).append(cycle)
    for cycles in per_slice.values():
        assert cycles[0] >= held[0] + rate - 1 and cycles[-1] <= held[-1] + 1
        assert all(later - earlier >= rate for earlier, later in zip(cycles, cycles[1:]))
        assert len(cycles) <= span // rate + 1
    assert sum(len(cycles) for cycles in per_slice.values()) >= 100
    assert top.throttle.level() == 2
    assert 300 not in {entry["cid"] for entry in completions(top)}


def held_read_case(reads, rate, t_op, grant_for_held_reads=True):
    top, channel = system(delay=t_op)
    at_level_two(top, rate, grant_for_held_reads, grant_for_held_reads)
    cid = 0
    for block in range(3):
        for die in range(32, 64):
            if die != 40:
                top.send_host(OPC_PROGRAM, cid, block, 0, 0, die)
                cid += 1
    for block in range(7):
        top.send_host(OPC_PROGRAM, 1000 + block, block, 0, 0, 40)
    other = 0
    for index in range(reads):
        top.send_host(OPC_READ, 2000 + index, 6, 0, 0, 40)
        for _ in range(3):
            die = (33 + 7 * other) % 128
            other += 1
            top.send_host(OPC_READ, 3000 + other, 9, 0, 0, 39 if die == 40 else die)
    return top, channel


def run_watching_intake(top, channel, cycles):
    stopped = longest = 0
    for _ in range(cycles):
        waiting = bool(top.front)
        taken = top.counters["cmd"]
        top.step()
        channel.step()
        stopped = stopped + 1 if waiting and top.counters["cmd"] == taken else 0
        longest = max(longest, stopped)
    return longest


def test_reads_held_at_level_two_complete():
    rate, t_op, reads = 16, 40, 8
    top, channel = held_read_case(reads, rate, t_op)
    longest = run_watching_intake(top, channel, 6000)
    assert top.counters["hold"] >= reads + 1
    assert rate < longest <= 3 * (32 * rate + t_op) + 40
    assert not top.front and top.throttle.level() == 2

    done = {entry["cid"] for entry in completions(top)}
    assert set(range(2000, 2000 + reads)) <= done
    assert len([cid for cid in done if cid >= 3000]) == 3 * reads
    same_block = dop_log(channel, die=40, block=6)
    assert same_block[0][1]["op"] == DOP_PROGRAM
    assert [fields["op"] for _, fields in same_block[1:]] == [DOP_READ] * reads


def test_last_reads_wait_in_the_slice_at_level_two():
    rate, t_op, reads = 16, 40, 5
    top, channel = held_read_case(reads, rate, t_op)
    longest = run_watching_intake(top, channel, 6000)
    assert longest <= 3 * (32 * rate + t_op) + 40
    assert not top.front and not any(queue.holds_read() for queue in top.hold)
    assert top.occupancy.count[40] > 6 and dop_log(channel, die=40, block=6) == []
    top.throttle.strobe(0)
    channel.run(400)
    done = {entry["cid"] for entry in completions(top)}
    assert set(range(2000, 2000 + reads)) <= done
    same_block = dop_log(channel, die=40, block=6)
    assert [fields["op"] for _, fields in same_block] == [DOP_PROGRAM] + [DOP_READ] * reads


def test_release_1_1_rule_stops_intake_until_the_level_falls():
    rate, t_op, reads = 16, 40, 8
    bound = 3 * (32 * rate + t_op) + 40
    top, channel = held_read_case(reads, rate, t_op, grant_for_held_reads=False)
    channel.run(200)
    taken = top.counters["cmd"]
    queue = top.hold[1]
    for _ in range(bound + 200):
        top.step()
        channel.step()
        assert queue.full() and queue.holds_read()
    assert top.counters["cmd"] == taken and top.front
    assert dop_log(channel, die=40, block=6) == []

    top.throttle.strobe(0)
    channel.run(1500)
    done = {entry["cid"] for entry in completions(top)}
    assert set(range(2000, 2000 + reads)) <= done
    same_block = dop_log(channel, die=40, block=6)
    assert [fields["op"] for _, fields in same_block] == [DOP_PROGRAM] + [DOP_READ] * reads


def full_queue_case(rate, t_op, grant_for_held_reads=True):
    top, channel = system(delay=t_op)
    at_level_two(top, rate, grant_for_held_reads, grant_for_held_reads)
    for block in range(10):
        top.send_host(OPC_PROGRAM, 1000 + block, block, 0, 0, 40)
    top.send_host(OPC_READ, 2000, 7, 0, 0, 40)
    for index in range(6):
        top.send_host(OPC_READ, 3000 + index, 9, 0, 0, 50 + 9 * index)
    return top, channel


def test_read_at_c2_for_a_queue_full_of_writes():
    rate, t_op = 16, 40
    top, channel = full_queue_case(rate, t_op)
    longest = run_watching_intake(top, channel, 6000)
    assert rate < longest <= 3 * (32 * rate + t_op) + 40
    assert not top.front
    done = {entry["cid"] for entry in completions(top)}
    assert {3000 + index for index in range(6)} <= done
    assert not any(queue.holds_read() for queue in top.hold)
    top.throttle.strobe(0)
    channel.run(1500)
    assert 2000 in {entry["cid"] for entry in completions(top)}
    same_block = dop_log(channel, die=40, block=7)
    assert [fields["op"] for _, fields in same_block] == [DOP_PROGRAM, DOP_READ]


def test_release_1_1_rule_stops_a_read_at_c2_for_a_queue_full_of_writes():
    rate, t_op = 16, 40
    top, channel = full_queue_case(rate, t_op, grant_for_held_reads=False)
    longest = run_watching_intake(top, channel, 3000)
    assert longest > 3 * (32 * rate + t_op) + 40
    assert top.front and top.hold[1].full() and not top.hold[1].holds_read()


def write_full_queue_case(rate, t_op, grant_for_c2_stops=True):
    top, channel = system(delay=t_op)
    at_level_two(top, rate, True, grant_for_c2_stops)
    for block in range(10):
        top.send_host(OPC_PROGRAM, 1000 + block, block, 0, 0, 40)
    top.send_host(OPC_PROGRAM, 1010, 10, 0, 0, 40)
    for index in range(6):
        top.send_host(OPC_READ, 3000 + index, 9, 0, 0, 50 + 9 * index)
    return top, channel


def test_write_at_c2_for_a_queue_full_of_writes():
    rate, t_op = 16, 40
    top, channel = write_full_queue_case(rate, t_op)
    longest = run_watching_intake(top, channel, 6000)
    assert rate < longest <= 3 * (32 * rate + t_op) + 41
    assert not top.front
    done = {entry["cid"] for entry in completions(top)}
    assert {3000 + index for index in range(6)} <= done
    assert top.throttle.level() == 2


def test_release_1_2_rule_stops_a_write_at_c2_for_a_queue_full_of_writes():
    rate, t_op = 16, 40
    top, channel = write_full_queue_case(rate, t_op, grant_for_c2_stops=False)
    longest = run_watching_intake(top, channel, 3000)
    assert longest > 3 * (32 * rate + t_op) + 41
    assert top.front and top.hold[1].full() and not top.hold[1].holds_read()


def copy_admission_case(rate, t_op, grant_for_c2_stops=True):
    top, channel = system(delay=t_op)
    at_level_two(top, rate, True, grant_for_c2_stops)
    top.send_copy(copy_command(1, 2, Range(10, 3, 3), Range(20, 8, 8)), 0)
    channel.run(4 * t_op + 100)
    top.send_host(OPC_PROGRAM, 2, 3, 7, 0, 10)
    channel.run(20)
    assert top.hold[0].holds_write() and not top.copy_ready()
    top.send_copy(copy_command(3, 1, Range(11, 5, 5), Range(21, 1, 1)), 1)
    for index in range(4):
        top.send_host(OPC_READ, 4000 + index, 9, 0, 0, 64 + 9 * index)
    return top, channel


def test_reads_behind_a_copy_waiting_for_admission_at_level_two():
    rate, t_op = 16, 40
    top, channel = copy_admission_case(rate, t_op)
    longest = run_watching_intake(top, channel, 6000)
    assert rate < longest <= 2 * (32 * rate + 2 * t_op) + 6 * (32 * rate + t_op) + 41
    assert not top.front and top.throttle.level() == 2
    done = {entry["cid"] for entry in completions(top)}
    assert {4000 + index for index in range(4)} | {1} <= done


def test_release_1_2_rule_stops_reads_behind_a_copy_waiting_for_admission():
    rate, t_op = 16, 40
    top, channel = copy_admission_case(rate, t_op, grant_for_c2_stops=False)
    longest = run_watching_intake(top, channel, 6000)
    assert longest > 2 * (32 * rate + 2 * t_op) + 6 * (32 * rate + t_op) + 41
    assert top.front
    assert not {4000 + index for index in range(4)} & {entry["cid"] for entry in completions(top)}
