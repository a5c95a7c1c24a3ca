from dataclasses import dataclass

WATCHDOG_CYCLES = 9216


def next_level(level, code, thresh1, thresh2, hysteresis):
    """Hysteresis level for a new accepted code; thresholds compare as plain integers."""
    if code >= thresh2:
        return 2
    if level == 2 and code >= thresh2 - hysteresis:
        return 2
    if code >= thresh1:
        return 1
    if level >= 1 and code >= thresh1 - hysteresis:
        return 1
    return 0


@dataclass
class Throttle:
    thresh1: int = 0x300
    thresh2: int = 0x380
    hysteresis: int = 0x010
    rate: int = 64
    throttle_en: bool = False
    sens_en: bool = False
    fault: bool = False
    code_valid: bool = False
    code: int = 0
    ignore_next: bool = True
    level_state: int = 1
    watchdog: int = 0
    grant_count: int = 0
    last_level: int = None
    grant_for_held_reads: bool = True
    grant_for_c2_stops: bool = True

    def set_enable(self, enable):
        if enable and not self.sens_en:
            self.ignore_next = True
            self.code_valid = False
            self.watchdog = 0
        if not enable:
            self.fault = False
            self.code_valid = False
        self.sens_en = enable
        if not self.code_valid:
            self.level_state = 1

    def strobe(self, code):
        if not self.sens_en:
            return
        self.watchdog = 0
        if self.ignore_next:
            self.ignore_next = False
            return
        if not self.code_valid:
            self.level_state = 1
        self.code = code
        self.code_valid = True
        # a faulted sensor's codes leave the level at 1 until software disables it
        if not self.fault:
            self.level_state = next_level(self.level_state, code, self.thresh1, self.thresh2, self.hysteresis)

    def level(self):
        if not self.throttle_en:
            return 0
        if not self.sens_en or self.fault or not self.code_valid:
            return 1
        return self.level_state

    def tick(self, read_held=False, c2_held=False):
        """One clk cycle. Returns (prog_grant, prog_stop) sent to every slice. c2_held is the router's
        registered C2 stop for a full hold queue or a copy's admission."""
        if self.sens_en and not self.fault:
            self.watchdog += 1
            if self.watchdog >= WATCHDOG_CYCLES:
                self.fault = True
        if not self.sens_en or self.fault or not self.code_valid:
            self.level_state = 1
        level = self.level()
        changed = level != self.last_level
        self.last_level = level
        if level == 0:
            self.grant_count = 0
            return True, False
        held = (read_held and self.grant_for_held_reads) or (c2_held and self.grant_for_c2_stops)
        if level == 2 and not held:
            self.grant_count = 0
            return False, True
        if changed:
            self.grant_count = 0
        period = max(self.rate, 1)
        self.grant_count += 1
        if self.grant_count >= period:
            self.grant_count = 0
            return True, False
        return False, False


def next_credit(credit, grant, stop, program_issued):
    if stop:
        return False
    if grant:
        return True
    return credit and not program_issued
