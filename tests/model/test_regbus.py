from pathlib import Path

import pytest

from wfsmodel import regbus, sensor

CASES = sorted((Path(__file__).resolve().parents[1] / "cases" / "regbus").glob("*.txt"))
SCRATCH = 0x0003


class Registers:
    def __init__(self):
        self.values = {SCRATCH: 0}
        self.broken = set()
        self.log = []

    def read(self, address):
        self.log.append(("R", address))
        if address in self.broken or address not in self.values:
            return None
        return self.values[address]

    def write(self, address, data):
        self.log.append(("W", address, data))
        if address in self.broken or address not in self.values:
            return False
        self.values[address] = data
        return True


def read(address, count=1, kind=regbus.READ, tid=0):
    return regbus.Transaction(kind, address, count=count, transaction_id=tid)


def write(address, *data, kind=regbus.WRITE, tid=0):
    return regbus.Transaction(kind, address, tuple(data), transaction_id=tid)


def send(target, words):
    answer = target.receive(regbus.to_bytes(words))
    return None if answer is None else regbus.from_bytes(answer)


def synchronized():
    target = regbus.Target(Registers())
    send(target, regbus.status_request())
    return target


# encodings
def test_header_words():
    assert regbus.packet_header(1, regbus.CONTROL) == 0x2000_01F0
    assert regbus.status_request() == [0x2000_00F1] + [0] * 15
    assert regbus.resend_request(0x1234) == [0x2012_34F2]
    assert regbus.transaction_header(5, 1, regbus.READ) == 0x2005_010F
    assert write(0x0003, 7, 8, kind=regbus.WRITE_PORT, tid=0xABC).encode() == [0x2ABC_023F, 3, 7, 8]
    assert regbus.parse_packet_header(0x2012_34F2) == regbus.PacketHeader(2, 0x1234, 0xF, 2)


def test_status_reply_words():
    words = regbus.status_reply(7, True, False, 3, 2, 0x1_0001)
    assert words == [0x2000_00F1, 1472, 1, 0x2000_07F0, 1, 3, 2, 1] + [0] * 8
    assert regbus.parse_status_reply(words) == regbus.StatusReply(7, True, False, 3, 2, 1)


def test_response_round_trip():
    results = [regbus.Result(regbus.WRITE, 2, regbus.WRITE_ERROR, 1),
               regbus.Result(regbus.READ_PORT, 1, regbus.SUCCESS, 2, (5, 6))]
    words = regbus.control_response(9, results)
    assert words == [0x2000_09F0, 0x2002_0115, 0x2001_0220, 5, 6]
    assert regbus.parse_response(words) == (regbus.PacketHeader(2, 9, 0xF, 0), results)


# packet IDs
def test_unsynchronized_target_drops_numbered_packets_and_runs_id_0():
    target = regbus.Target(Registers())
    assert send(target, regbus.control_packet(1, [read(SCRATCH)])) is None
    assert send(target, regbus.control_packet(0, [write(SCRATCH, 4)])) == [0x2000_00F0, 0x2000_0110]
    assert send(target, regbus.resend_request(0)) is None
    reply = regbus.parse_status_reply(send(target, regbus.status_request()))
    assert reply == regbus.StatusReply(1, True, True, 2, 0, 0)
    reply = regbus.parse_status_reply(send(target, regbus.status_request()))
    assert reply.unsynchronized is False and reply.reset is True


def test_no_replay_before_a_packet_has_executed():
    target = synchronized()
    assert send(target, regbus.control_packet(65535, [read(SCRATCH)])) is None
    assert send(target, regbus.resend_request(65535)) is None
    assert target.dropped == 2


def test_execute_keep_replay_and_counters():
    target = synchronized()
    first = send(target, regbus.control_packet(1, [write(SCRATCH, 1), read(SCRATCH)]))
    assert first == [0x2000_01F0, 0x2000_0110, 0x2000_0100, 1]
    assert target.expected == 2 and target.reset_flag is False

    # a repeat and a re-send get the kept response, and nothing executes
    log = len(target.registers.log)
    assert send(target, regbus.control_packet(1, [write(SCRATCH, 9), read(SCRATCH)])) == first
    assert send(target, regbus.resend_request(1)) == first
    assert len(target.registers.log) == log
    assert send(target, regbus.resend_request(2)) is None
    assert send(target, regbus.control_packet(3, [read(SCRATCH)])) is None
    assert regbus.parse_status_reply(send(target, regbus.status_request())) == regbus.StatusReply(
        2, False, False, 2, 2, 0)


def test_id_after_65535_is_1():
    assert regbus.next_id(65535) == 1 and regbus.previous_id(1) == 65535
    target = synchronized()
    target.expected = 65535
    assert send(target, regbus.control_packet(65535, [read(SCRATCH)])) is not None
    assert target.expected == 1
    assert send(target, regbus.control_packet(65535, [read(SCRATCH)]))[0] == 0x20FF_FFF0


def test_ethernet_reset_clears_the_protocol_state():
    target = synchronized()
    send(target, regbus.control_packet(1, [read(SCRATCH)]))
    target.processing_reset()
    target.reset_ethernet()
    assert (target.expected, target.kept, target.synchronized, target.reset_flag) == (1, None, False, True)
    assert send(target, regbus.resend_request(1)) is None
    assert regbus.parse_status_reply(send(target, regbus.status_request())) == regbus.StatusReply(
        1, True, True, 1, 0, 0)


def test_processing_reset_count_wraps_at_16_bits():
    target = synchronized()
    for _ in range(65537):
        target.processing_reset()
    assert send(target, regbus.status_request())[7] == 1


@pytest.mark.parametrize("words", [
    [0x3000_01F0], [0x2000_01E0], [0x2000_01F3], [0x2000_01FF],
])
def test_bad_packet_headers_are_dropped(words):
    target = synchronized()
    assert send(target, words) is None
    assert target.dropped == 1 and target.expected == 1


def test_short_status_request_is_dropped():
    target = regbus.Target(Registers())
    assert send(target, regbus.status_request()[:15]) is None
    assert (target.dropped, target.synchronized) == (1, False)
    assert send(target, regbus.status_request() + [0]) is not None


def test_length_not_a_multiple_of_four_is_dropped():
    target = synchronized()
    assert target.receive(regbus.to_bytes(regbus.control_packet(0, [read(SCRATCH)])) + b"\x00") is None
    assert target.dropped == 1


# transactions
def test_block_forms_and_addresses():
    registers = Registers()
    registers.values.update({0x10: 0, 0x11: 0, 0x12: 0})
    target = regbus.Target(registers)
    response = send(target, regbus.control_packet(0, [
        write(0x10, 1, 2, 3, tid=1), write(0x11, 7, 8, kind=regbus.WRITE_PORT, tid=2),
        read(0x10, 3, tid=3), read(0x12, 2, kind=regbus.READ_PORT, tid=4)]))
    assert response == [0x2000_00F0, 0x2001_0310, 0x2002_0230, 0x2003_0300, 1, 8, 3, 0x2004_0220, 3, 3]
    assert registers.log[:5] == [("W", 0x10, 1), ("W", 0x11, 2), ("W", 0x12, 3), ("W", 0x11, 7), ("W", 0x11, 8)]


def test_execution_stops_at_a_bus_error():
    registers = Registers()
    registers.values.update({0x20: 5, 0x21: 6})
    target = regbus.Target(registers)
    response = send(target, regbus.control_packet(0, [read(0x20, 3, tid=1), write(SCRATCH, 1, tid=2)]))
    assert response == [0x2000_00F0, 0x2001_0204, 5, 6]
    assert registers.values[SCRATCH] == 0
    response = send(target, regbus.control_packet(0, [write(SCRATCH, 1, tid=1), write(0x22, 1, 2, tid=2)]))
    assert response == [0x2000_00F0, 0x2001_0110, 0x2002_0015]


@pytest.mark.parametrize("header, extra", [
    (0x3001_010F, [SCRATCH, 0x2002_010F, SCRATCH]),
    (0x2001_014F, [SCRATCH, 0x2002_010F, SCRATCH]),
    (0x2001_000F, [SCRATCH, 0x2002_010F, SCRATCH]),
    (0x2001_021F, [SCRATCH, 1]),
    (0x2001_010F, []),
])
def test_bad_transaction_headers(header, extra):
    registers = Registers()
    target = regbus.Target(registers)
    response = send(target, [regbus.packet_header(0, 0), header] + extra)
    assert response == [0x2000_00F0, header & 0xFFFF_00F0 | regbus.BAD_HEADER]
    assert registers.log == []


def test_response_that_would_not_fit():
    registers = Registers()
    target = regbus.Target(registers)
    big = read(SCRATCH, 255, kind=regbus.READ_PORT, tid=1)

    # 1 + 256 + 111 words fill the response exactly, a third read is left out
    response = send(target, regbus.control_packet(0, [big, read(SCRATCH, 110, kind=regbus.READ_PORT, tid=2),
                                                      read(SCRATCH, tid=3)]))
    assert len(response) == 368 and response[-111] == 0x2002_6E20

    # one word still free takes the header with code 1, and the transaction is not executed
    response = send(target, regbus.control_packet(0, [big, read(SCRATCH, 109, kind=regbus.READ_PORT, tid=2),
                                                      read(SCRATCH, tid=3), write(SCRATCH, 5, tid=4)]))
    assert len(response) == 368 and response[-1] == 0x2003_0001
    assert len(registers.log) == 255 + 110 + 255 + 109
    assert registers.values[SCRATCH] == 0

    # a full response takes no header for a bad transaction either
    response = send(target, regbus.control_packet(0, [big, read(SCRATCH, 110, kind=regbus.READ_PORT, tid=2)])
                    + [0x2003_000F, SCRATCH])
    assert len(response) == 368 and response[-111] == 0x2002_6E20


def test_reset_request_is_decoded_in_the_protocol_unit():
    pulses = []
    registers = Registers()
    target = regbus.Target(registers, pulse=pulses.append)
    send(target, regbus.status_request())
    response = send(target, regbus.control_packet(1, [write(regbus.RESET_REQUEST, 0b0101), read(regbus.RESET_REQUEST)]))
    assert response == [0x2000_01F0, 0x2000_0110, 0x2000_0100, 0b0101]
    assert pulses == [] and ("W", regbus.RESET_REQUEST, 0b0101) not in registers.log

    # the next packet waits for the pulses, and the processing reset is counted
    assert send(target, regbus.control_packet(2, [read(regbus.RESET_REQUEST)]))[-1] == 0
    assert pulses == [0b0101] and target.processing_resets == 1

    # a packet held by the reset stall meets the processing domain in reset
    send(target, regbus.control_packet(3, [write(regbus.RESET_REQUEST, regbus.RESET_PROCESSING)]))
    assert send(target, regbus.control_packet(4, [read(regbus.RESET_REQUEST), read(SCRATCH, tid=1)])) == [
        0x2000_04F0, 0x2000_0100, 0, 0x2001_0004]
    assert send(target, regbus.control_packet(5, [read(SCRATCH)])) == [0x2000_05F0, 0x2000_0100, 0]

    send(target, regbus.control_packet(6, [write(regbus.RESET_REQUEST, regbus.RESET_ETHERNET)]))
    assert target.issue() == regbus.RESET_ETHERNET
    assert (target.synchronized, target.expected, target.processing_resets) == (False, 1, 0)

    # a datagram that arrives before the Ethernet pulse is lost with the receive FIFO
    send(target, regbus.status_request())
    send(target, regbus.control_packet(1, [write(regbus.RESET_REQUEST, regbus.RESET_ETHERNET)]))
    assert send(target, regbus.control_packet(2, [read(SCRATCH)])) is None
    assert (target.synchronized, target.expected, target.dropped, target.armed) == (False, 1, 0, 0)


def test_sensor_is_the_register_file():
    target = regbus.Target(sensor.Sensor())
    response = send(target, regbus.control_packet(0, [write(SCRATCH, 0xCAFE), read(SCRATCH), read(0x0000)]))
    assert response[-3:] == [0xCAFE, 0x2000_010F & 0xFFFF_FFF0, 0x0001_0000]
    assert send(target, regbus.control_packet(0, [write(0x0002, 1)])) == [0x2000_00F0, 0x2000_0015]


# case files
def test_every_case_file_is_listed():
    assert len(CASES) == 17


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_case_file_translates_and_the_model_agrees(path):
    steps = regbus.translate_case(path.read_text())
    expects = [step for step in steps if step.action in ("expect", "expect_none")]
    lines = [line.partition("#")[0].split() for line in path.read_text().splitlines()]
    advances = sum(int(words[1]) for words in lines if words[:1] == ["advance"])
    assert len(expects) >= sum(1 for words in lines if words[:1] == ["expect"])
    if not advances:
        assert len(expects) == sum(1 for words in lines if words[:1] == ["expect"])
    for step in steps:
        if step.action == "deliver":
            assert len(step.datagram) % 4 == 0
        if step.action == "expect":
            assert regbus.from_bytes(step.expected)[0] >> 28 == 2


def reply_counters(text):
    return [(reply.dropped, reply.resent) for reply in (
        regbus.parse_status_reply(regbus.from_bytes(step.expected))
        for step in regbus.translate_case(text)
        if step.action == "expect" and regbus.from_bytes(step.expected)[0] & 0xF == regbus.STATUS)]


def test_status_reply_counters_of_the_cases():
    folder = CASES[0].parent
    assert reply_counters((folder / "resync_after_target_reset.txt").read_text()) == [(0, 0), (2, 0), (2, 0)]
    assert reply_counters((folder / "reset_during_settle.txt").read_text()) == [(0, 0), (0, 0), (2, 0)]
    text = (folder / "retry_replayed.txt").read_text() + "send t status\ndeliver t\n" \
        "expect status-reply next=3 reset=0 unsynchronized=0 processing=0\n"
    assert reply_counters(text) == [(0, 0), (0, 1)]


def test_translated_bytes_of_a_short_case():
    text = "send s status\ndeliver s\nexpect status-reply next=1 reset=1 unsynchronized=1 processing=0\n" \
        "send a control id=1 write-port scratch 4*2; read scratch\ndeliver a\n" \
        "expect response id=1 write ok; read ok 4\n"
    steps = regbus.translate_case(text)
    assert [step.action for step in steps] == ["deliver", "expect", "deliver", "expect"]
    assert steps[0].datagram == bytes.fromhex("200000f1") + bytes(60)
    assert steps[1].expected == regbus.to_bytes([0x2000_00F1, 1472, 1, 0x2000_01F0, 3, 0, 0, 0] + [0] * 8)
    assert steps[2].datagram == regbus.to_bytes([0x2000_01F0, 0x2000_023F, 3, 4, 4, 0x2001_010F, 3])
    assert steps[3].expected == regbus.to_bytes([0x2000_01F0, 0x2000_0230, 0x2001_0100, 4])


@pytest.mark.parametrize("wrong", [
    "expect status-reply next=2 reset=1 unsynchronized=1 processing=0",
    "expect status-reply next=1 reset=0 unsynchronized=1 processing=0",
    "expect none",
])
def test_translation_refuses_a_case_the_model_contradicts(wrong):
    with pytest.raises(regbus.CaseError):
        regbus.translate_case(f"send s status\ndeliver s\n{wrong}\n")
