ID_VALUE = 0x53514501
BIND_BASE = 0x400
BIND_LAST = 0x7FC

RW_FIELDS = {
    0x004: ("ctrl", 0x3, 0x0),
    0x008: ("trim", 0x3F, 0x20),
    0x014: ("thresh1", 0x3FF, 0x300),
    0x018: ("thresh2", 0x3FF, 0x380),
    0x01C: ("hysteresis", 0x3FF, 0x010),
    0x020: ("rate", 0xFFFF, 64),
}


def merge(old, data, strobe):
    for byte in range(4):
        if strobe >> byte & 1:
            mask = 0xFF << (8 * byte)
            old = (old & ~mask) | (data & mask)
    return old


class Registers:
    """AXI4-Lite register file as seen by software; every response is OKAY."""

    def __init__(self, top):
        self.top = top
        self.values = {address: reset for address, (_, _, reset) in RW_FIELDS.items()}
        self._apply()

    def _apply(self):
        throttle = self.top.throttle
        ctrl = self.values[0x004]
        throttle.set_enable(bool(ctrl & 1))
        throttle.throttle_en = bool(ctrl & 2)
        throttle.thresh1 = self.values[0x014]
        throttle.thresh2 = self.values[0x018]
        throttle.hysteresis = self.values[0x01C]
        throttle.rate = self.values[0x020]

    def write(self, address, data, strobe=0xF):
        if address in RW_FIELDS:
            _, mask, _ = RW_FIELDS[address]
            self.values[address] = merge(self.values[address], data, strobe) & mask
            self._apply()
        elif BIND_BASE <= address <= BIND_LAST and address % 4 == 0 and strobe & 0xF:
            qid = (address - BIND_BASE) // 4
            self.top.axi_bind(qid, merge(self.bind_word(qid), data, strobe), partial=strobe & 0xF != 0xF)

    def bind_word(self, qid):
        for pending_qid, word in reversed(self.top.axi_pending):
            if pending_qid == qid and word is not None:
                return word
        for item in reversed(list(self.top.pipe) + ([self.top.c2] if self.top.c2 else [])):
            if item[0] == "bind" and item[2] == qid:
                return item[1]
        return self.top.binding[qid]

    def status(self):
        throttle = self.top.throttle
        return (int(throttle.sens_en) | int(throttle.fault) << 1 | throttle.level() << 2
                | int(throttle.code_valid) << 4)

    def read(self, address):
        counters = self.top.counters
        copy = self.top.copy
        fixed = {
            0x000: ID_VALUE,
            0x00C: self.status(),
            0x010: self.top.throttle.code if self.top.throttle.code_valid else 0,
            0x030: counters["cmd"],
            0x034: counters["hold"],
            0x038: counters["throttle"],
            0x03C: copy.crc_errors,
            0x040: copy.decode_errors,
        }
        if address in fixed:
            return fixed[address] & 0xFFFFFFFF
        if address in RW_FIELDS:
            return self.values[address]
        if BIND_BASE <= address <= BIND_LAST and address % 4 == 0:
            return self.bind_word((address - BIND_BASE) // 4)
        return 0
