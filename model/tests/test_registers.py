from sqe_model.fields import OPC_READ, host_completion_fields
from sqe_model.registers import ID_VALUE, Registers
from sqe_model.channel import Channel
from sqe_model.top import Top


def test_reset_values_and_strobes():
    registers = Registers(Top())
    assert registers.read(0x000) == ID_VALUE
    assert [registers.read(a) for a in (0x004, 0x008, 0x014, 0x018, 0x01C, 0x020)] == [
        0, 0x20, 0x300, 0x380, 0x010, 64]
    registers.write(0x020, 0x12345678, strobe=0x1)
    assert registers.read(0x020) == 0x0078
    registers.write(0x008, 0xFFFFFFFF)
    assert registers.read(0x008) == 0x3F
    registers.write(0x100, 5)
    assert registers.read(0x100) == 0
    assert registers.read(0x00C) == 0


def test_control_drives_the_throttle_level():
    top = Top()
    registers = Registers(top)
    registers.write(0x004, 0x2)
    assert registers.read(0x00C) >> 2 & 3 == 1
    registers.write(0x004, 0x3)
    top.throttle.strobe(0x000)
    top.throttle.strobe(0x3FF)
    assert registers.read(0x00C) == 0x1 | 2 << 2 | 1 << 4
    assert registers.read(0x010) == 0x3FF


def test_binding_write_is_a_bubble_in_the_stream():
    top = Top()
    registers = Registers(top)
    channel = Channel(top)
    top.send_host(OPC_READ, 1, 0, 0, 0, 9)
    top.step()
    channel.step()
    registers.write(0x400 + 4 * 9, 0xABCDEF00 | 77)
    assert registers.read(0x400 + 4 * 9) == 0xABCDEF00 | 77
    top.send_host(OPC_READ, 2, 0, 0, 0, 9)
    channel.run(40)
    dies = {entry["cid"]: entry["die"] for entry in map(host_completion_fields, top.completions)}
    assert dies == {1: 0, 2: 77}
    assert [cycles for _, cycles in top.latency] == [9, 9]
    assert registers.read(0x030) == 2


def test_partial_binding_write_reads_under_a_bubble_of_its_own():
    top = Top()
    registers = Registers(top)
    channel = Channel(top)
    registers.write(0x400 + 4 * 9, 0x4E672B2D)
    channel.run(10)
    for cid in range(1, 7):
        top.send_host(OPC_READ, cid, cid, 0, 0, 9)
    top.step()
    channel.step()
    registers.write(0x400 + 4 * 9, 0x9A4A1D52, strobe=0x1)
    assert registers.read(0x400 + 4 * 9) == 0x4E672B52
    taken = []
    while top.front:
        before = top.counters["cmd"]
        top.step()
        channel.step()
        taken.append(top.counters["cmd"] - before)
    assert taken.count(0) == 2
    channel.run(60)
    dies = {entry["cid"]: entry["die"] for entry in map(host_completion_fields, top.completions)}
    assert dies == {1: 45, 2: 82, 3: 82, 4: 82, 5: 82, 6: 82}
    assert registers.read(0x400 + 4 * 9) == 0x4E672B52
