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
