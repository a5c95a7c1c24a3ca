from sqe_model.throttle import WATCHDOG_CYCLES, Throttle, next_credit, next_level


def test_levels_with_hysteresis():
    t1, t2, h = 0x300, 0x380, 0x10
    assert next_level(0, t1 - 1, t1, t2, h) == 0
    assert next_level(0, t1, t1, t2, h) == 1
    assert next_level(0, t2, t1, t2, h) == 2
    assert next_level(1, t2 - 1, t1, t2, h) == 1
    assert next_level(2, t2 - h, t1, t2, h) == 2
    assert next_level(2, t2 - h - 1, t1, t2, h) == 1
    assert next_level(1, t1 - h, t1, t2, h) == 1
    assert next_level(1, t1 - h - 1, t1, t2, h) == 0
    assert next_level(2, t1 - h - 1, t1, t2, h) == 0
    assert next_level(1, 0, 5, t2, 10) == 1


def test_forced_levels_and_first_code_ignored():
    throttle = Throttle()
    assert throttle.level() == 0
    throttle.throttle_en = True
    assert throttle.level() == 1
    throttle.set_enable(True)
    throttle.strobe(0x3FF)
    assert throttle.level() == 1 and not throttle.code_valid
    throttle.strobe(0x3FF)
    assert throttle.level() == 2
    throttle.strobe(0x000)
    assert throttle.level() == 0
    throttle.throttle_en = False
    throttle.strobe(0x3FF)
    assert throttle.level() == 0


def test_watchdog_applies_level_one():
    throttle = Throttle(throttle_en=True)
    throttle.set_enable(True)
    throttle.strobe(0)
    throttle.strobe(0x3FF)
    assert throttle.level() == 2
    for _ in range(WATCHDOG_CYCLES):
        throttle.tick()
    assert throttle.fault and throttle.level() == 1
    throttle.set_enable(False)
    assert not throttle.fault


def test_grant_every_rate_cycles():
    throttle = Throttle(throttle_en=True, rate=5)
    grants = [throttle.tick()[0] for _ in range(20)]
    assert [i for i, grant in enumerate(grants) if grant] == [4, 9, 14, 19]
    throttle.rate = 0
    assert all(throttle.tick()[0] for _ in range(3))


def test_credit():
    assert next_credit(False, True, False, False)
    assert not next_credit(True, False, True, False)
    assert not next_credit(True, False, False, True)
    assert next_credit(True, True, False, True)


def at_level_two(**arguments):
    throttle = Throttle(throttle_en=True, **arguments)
    throttle.set_enable(True)
    throttle.strobe(0)
    throttle.strobe(0x3FF)
    assert throttle.level() == 2
    return throttle


def test_level_two_grants_while_a_read_is_held():
    throttle = at_level_two(rate=5)
    assert all(throttle.tick(False) == (False, True) for _ in range(8))
    outputs = [throttle.tick(True) for _ in range(12)]
    assert not any(stop for _, stop in outputs)
    assert [i for i, (grant, _) in enumerate(outputs) if grant] == [4, 9]
    assert throttle.tick(False) == (False, True)
    outputs = [throttle.tick(True) for _ in range(5)]
    assert [i for i, (grant, _) in enumerate(outputs) if grant] == [4]


def test_level_two_rule_of_release_1_1():
    throttle = at_level_two(rate=1, grant_for_held_reads=False)
    assert all(throttle.tick(True) == (False, True) for _ in range(8))


def test_grant_count_restarts_at_level_changes():
    throttle = at_level_two(rate=5)
    throttle.strobe(0x300)
    assert throttle.level() == 1
    assert not any(throttle.tick(True)[0] for _ in range(3))
    throttle.strobe(0x3FF)
    outputs = [throttle.tick(True)[0] for _ in range(10)]
    assert [i for i, grant in enumerate(outputs) if grant] == [4, 9]
    assert not any(throttle.tick(True)[0] for _ in range(3))
    throttle.strobe(0x300)
    outputs = [throttle.tick(False)[0] for _ in range(5)]
    assert [i for i, grant in enumerate(outputs) if grant] == [4]


def test_level_table_rows_in_order_below_t1():
    for t1, t2, h in ((746, 0, 16), (572, 512, 16), (1023, 511, 1), (513, 0, 0)):
        assert next_level(2, 512, t1, t2, h) == 2


def test_first_code_after_an_enable_is_taken_from_level_one():
    throttle = Throttle(throttle_en=True, thresh1=520, thresh2=1023, hysteresis=16)
    throttle.set_enable(True)
    throttle.strobe(0)
    throttle.strobe(0)
    assert throttle.level() == 0
    throttle.set_enable(False)
    throttle.set_enable(True)
    throttle.strobe(512)
    throttle.strobe(512)
    assert throttle.level() == 1


def test_faulted_sensor_holds_level_one():
    throttle = Throttle(throttle_en=True, thresh1=0x3FF, thresh2=0x3FF)
    throttle.set_enable(True)
    throttle.strobe(0x200)
    throttle.strobe(0x200)
    for _ in range(WATCHDOG_CYCLES):
        throttle.tick()
    assert throttle.fault
    throttle.thresh2 = 0
    for _ in range(3):
        throttle.strobe(0x200)
        assert throttle.level() == 1 and throttle.level_state == 1
    throttle.set_enable(False)
    assert throttle.level() == 1 and throttle.level_state == 1


def test_level_two_grants_while_c2_is_stopped():
    throttle = at_level_two(rate=5)
    outputs = [throttle.tick(False, True) for _ in range(12)]
    assert not any(stop for _, stop in outputs)
    assert [i for i, (grant, _) in enumerate(outputs) if grant] == [4, 9]
    assert throttle.tick(False, False) == (False, True)


def test_level_two_rule_of_release_1_2():
    throttle = at_level_two(rate=1, grant_for_c2_stops=False)
    assert all(throttle.tick(False, True) == (False, True) for _ in range(8))
