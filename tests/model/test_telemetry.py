import numpy as np
import pytest

import wfsmodel
from wfsmodel import telemetry
from wfsmodel.pipeline import SlopePair

CAP_CONTROL = 0x0800
CAP_FRAMES = 0x0801
CAP_STATUS = 0x0802
CAP_READ_FRAME = 0x0803
CAP_READ_LINES = 0x0805
STATUS_STICKY = 0x0900
REFUSED_WRITE = 1 << 4

CAPTURING = 1 << 0
READING = 1 << 1
REFUSED = 1 << 2
ENDED_BY_LOSS = 1 << 3
ENDED_BY_ABORT = 1 << 4
SDRAM_READY = 1 << 5


def field(data, offset):
    return int.from_bytes(data[offset:offset + 2], "big")


def signed_field(data, offset):
    return int.from_bytes(data[offset:offset + 2], "big", signed=True)


def raw_frame(seed):
    return np.random.default_rng(seed).integers(0, 4096, size=(240, 240))


# telemetry datagram
def test_telemetry_field_positions():
    pairs = [SlopePair(0, 5, 100, -2, 0, 0, False, False),
             SlopePair(1, 17, 0, 0, 0, 0, True, False),
             SlopePair(2, 143, 0, 0, 0, 0, False, True)]
    payload = [0x1234, 0b101011] + [i - 48 for i in range(96)] + [0xBEEF]
    data = telemetry.telemetry_payload(pairs, 1, 4, True, payload)
    assert len(data) == 684
    assert field(data, 0) == 0x0001 and field(data, 2) == 0x1234
    assert field(data, 4) == 0b01001011 | 1 << 5
    assert field(data, 6) == 4

    # edge bitmap from byte 8, flat bitmap from byte 26, word w holds 16w to 16w + 15
    assert [field(data, 8 + 2 * w) for w in range(9)] == [0, 0x0002] + [0] * 7
    assert [field(data, 26 + 2 * w) for w in range(9)] == [0] * 8 + [0x8000]

    # slope column j at 44 + 2j, zero beyond 2 x count
    assert signed_field(data, 44) == 100 and signed_field(data, 46) == -2
    assert all(field(data, 44 + 2 * j) == 0 for j in range(2, 224))

    # commands as p[2] to p[97]
    assert [signed_field(data, 492 + 2 * i) for i in range(96)] == [i - 48 for i in range(96)]
    assert data[492:494] == (-48 & 0xFFFF).to_bytes(2, "big")


def test_telemetry_flags_without_overrun_and_set_0():
    data = telemetry.telemetry_payload([], 0, 0, False, [7, 0xFFFF] + [0] * 96)
    assert field(data, 4) == 0x1F


def test_parse_telemetry_round_trip():
    pairs = [SlopePair(e, 2 * e, 3 * e - 100, -e, 0, 0, e % 5 == 0, e % 7 == 0) for e in range(72)]
    commands = [(-1) ** i * 300 * i for i in range(96)]
    parsed = telemetry.parse_telemetry(telemetry.telemetry_payload(pairs, 1, 72, False, [9, 1] + commands))
    assert parsed.frame == 9 and parsed.flags == 1 | 1 << 6 and parsed.count == 72
    assert parsed.edge == sum(1 << (2 * e) for e in range(72) if e % 5 == 0)
    assert parsed.flat == sum(1 << (2 * e) for e in range(72) if e % 7 == 0)
    assert parsed.slopes[:144:2] == [3 * e - 100 for e in range(72)] and parsed.slopes[144:] == [0] * 80
    assert parsed.commands == commands


def test_frame_telemetry_of_a_sensor_frame(spec):
    sensor = wfsmodel.Sensor()
    mask = 1 << 13 | 1 << 40
    for word in range(5):
        sensor.write(0x0200 + word, mask >> (32 * word) & 0xFFFF_FFFF)
    sensor.write(0x0502, 1)
    frame = spec.blank_frame()
    spec.place(frame, 13, spec.spots((4, 4, 100)))
    result = sensor.frame(frame)
    data = telemetry.frame_telemetry(result)
    words = spec.payload_of(result.packet)
    assert result.count == 2
    assert field(data, 2) == words[0] and field(data, 4) == words[1] | 1 << 6 and field(data, 6) == 2
    assert signed_field(data, 44) == result.slopes[0].x
    assert [field(data, 492 + 2 * i) for i in range(96)] == words[2:98]

    # subaperture 40 is flat, so word 2 bit 8 of the flat bitmap is set
    assert result.slopes[1].flat and field(data, 26 + 4) == 1 << 8

    bad = sensor.bad_frame(frame, "overrun")
    assert field(telemetry.frame_telemetry(bad), 4) & 1 << 5
    with pytest.raises(ValueError):
        telemetry.frame_telemetry(sensor.abort())


# SDRAM words and readout
def test_sdram_word_format_and_addresses():
    raw = np.zeros((240, 240), dtype=np.int64)
    raw[0, 0], raw[0, 1] = 0xABC, 0x123
    raw[239, 238], raw[239, 239] = 0xFFF, 0x001
    words = telemetry.sdram_words(raw)
    assert words.shape == (28800,)
    assert words[0] == 0x0ABC_0123 and words[28799] == 0x0FFF_0001
    assert telemetry.sdram_address(2, 3, 5) == 2 * 28800 + 3 * 120 + 5
    assert telemetry.sdram_address(581, 239, 119) == 582 * 28800 - 1 < 64 * 2 ** 20 // 4
    frame = raw_frame(1)
    assert np.array_equal(telemetry.sdram_pixels(telemetry.sdram_words(frame)), frame)


def test_readout_datagram_fields():
    frame = raw_frame(2)
    data = telemetry.readout_payload(4, 17, 9, 0xBEEF, frame[17])
    assert len(data) == 492
    assert [field(data, offset) for offset in range(0, 12, 2)] == [0x0002, 4, 17, 9, 0xBEEF, 1]
    assert [field(data, 12 + 2 * x) for x in range(240)] == list(frame[17])
    datagrams = telemetry.readout_datagrams(frame, 4, 9, 0xBEEF)
    assert len(datagrams) == 240 and datagrams[17] == data and field(datagrams[239], 4) == 239


def test_readout_datagram_of_an_unknown_number():
    frame = raw_frame(2)
    data = telemetry.readout_payload(4, 17, 9, None, frame[17])
    assert len(data) == 492 and field(data, 8) == 0 and field(data, 10) == 0
    assert data[12:] == telemetry.readout_payload(4, 17, 9, 3, frame[17])[12:]

    # number 0 is a number like any other
    assert field(telemetry.readout_payload(4, 17, 9, 0, frame[17]), 10) == 1


def test_readout_record_words():
    frame = raw_frame(3)
    record = telemetry.readout_record(frame, 5, 2, 7, 0x1234)
    assert len(record) == 123
    assert record[:3] == [5 << 16 | 2, 7 << 16 | 0x1234, 1 << 16]
    assert record[3] == int(frame[2, 0]) << 16 | int(frame[2, 1])
    assert telemetry.readout_record(frame, 581, 239, 582, None)[:3] == [581 << 16 | 239, 582 << 16, 0]


def test_readout_record_repacks_to_the_payload():
    frame = raw_frame(4)
    record = telemetry.readout_record(frame, 300, 111, 400, 0xFEDC)
    halves = [0x0002] + [half for word in record[:3] for half in (word >> 16, word & 0xFFFF)]
    words = [halves[0] << 16 | halves[1], halves[2] << 16 | halves[3], halves[4] << 16 | halves[5]]
    words += [word & 0x0FFF_0FFF for word in record[3:]]
    payload = b"".join(word.to_bytes(4, "big") for word in words)
    assert payload == telemetry.readout_payload(300, 111, 400, 0xFEDC, frame[111])


# capture state machine
@pytest.fixture
def sensor():
    sensor = wfsmodel.Sensor()
    sensor.capture.sdram_initialized()
    return sensor


def capture_status(sensor):
    return sensor.read(CAP_STATUS)


def test_arm_before_the_sdram_is_ready_is_refused():
    sensor = wfsmodel.Sensor()
    assert capture_status(sensor) == 0
    assert sensor.write(CAP_CONTROL, 1) is False
    assert capture_status(sensor) == REFUSED
    assert sensor.read(STATUS_STICKY) & REFUSED_WRITE


def test_capture_starts_at_the_next_frame_start_and_ends_on_count(sensor):
    frames = [raw_frame(seed) for seed in range(5)]

    # a frame in progress at the arm is not stored
    sensor.capture.frame_start()
    assert sensor.write(CAP_FRAMES, 3)
    assert sensor.write(CAP_CONTROL, 1)
    sensor.capture.frame_end(frames[0], None)
    assert capture_status(sensor) == CAPTURING | SDRAM_READY
    sensor.frame(frames[1])
    sensor.abort()
    sensor.bad_frame(frames[2], "calibration")
    assert capture_status(sensor) == CAPTURING | SDRAM_READY | 2 << 16
    sensor.frame(frames[3])
    assert capture_status(sensor) == SDRAM_READY | 3 << 16
    sensor.frame(frames[4])
    assert capture_status(sensor) == SDRAM_READY | 3 << 16
    assert [np.array_equal(stored, frame) for stored, frame in zip(sensor.capture.stored, frames[1:4])] == [True] * 3


def test_camera_loss_keeps_the_complete_frames(sensor):
    frame = raw_frame(7)
    assert sensor.write(CAP_FRAMES, 582)
    assert sensor.write(CAP_CONTROL, 1)
    for number in range(300):
        sensor.capture.frame(frame, number + 1000)
    sensor.lost_in_frame("pll")
    assert capture_status(sensor) == SDRAM_READY | ENDED_BY_LOSS | 300 << 16
    assert sensor.write(CAP_READ_FRAME, 299) and sensor.write(CAP_CONTROL, 4)
    assert capture_status(sensor) == READING | SDRAM_READY | ENDED_BY_LOSS | 300 << 16
    assert sensor.capture.readout()[239] == telemetry.readout_payload(299, 239, 300, 1299, frame[239])


def test_abort_ends_the_capture_and_keeps_the_count(sensor):
    sensor.write(CAP_FRAMES, 10)
    sensor.write(CAP_CONTROL, 1)
    sensor.frame(raw_frame(1))
    sensor.capture.frame_start()
    assert sensor.write(CAP_CONTROL, 2)
    sensor.capture.frame_end(raw_frame(2), 1)
    assert capture_status(sensor) == SDRAM_READY | ENDED_BY_ABORT | 1 << 16


def test_refusals_and_their_flags(sensor):
    sensor.write(CAP_FRAMES, 2)
    sensor.write(CAP_CONTROL, 1)

    # readout of a stored frame during a capture
    sensor.frame(raw_frame(1))
    assert sensor.write(CAP_CONTROL, 4) is False
    assert capture_status(sensor) == CAPTURING | REFUSED | SDRAM_READY | 1 << 16
    assert sensor.read(STATUS_STICKY) & REFUSED_WRITE
    sensor.frame(raw_frame(2))

    # readout of a frame at or above the count
    sensor.write(STATUS_STICKY, 0xFF)
    assert sensor.write(CAP_READ_FRAME, 2)
    assert sensor.write(CAP_CONTROL, 4) is False
    assert sensor.read(STATUS_STICKY) & REFUSED_WRITE

    # arm during a readout
    assert sensor.write(CAP_READ_FRAME, 1) and sensor.write(CAP_CONTROL, 4)
    assert capture_status(sensor) == READING | SDRAM_READY | 2 << 16
    assert sensor.write(CAP_CONTROL, 1) is False
    assert capture_status(sensor) == READING | REFUSED | SDRAM_READY | 2 << 16
    sensor.capture.readout_done()
    assert sensor.read(CAP_READ_LINES) == 240

    # an accepted arm clears the count and bits 2 to 4
    assert sensor.write(CAP_CONTROL, 1)
    assert capture_status(sensor) == CAPTURING | SDRAM_READY


def test_capture_register_ranges(sensor):
    assert sensor.read(CAP_FRAMES) == 1
    assert sensor.write(CAP_FRAMES, 0) is False and sensor.write(CAP_FRAMES, 583) is False
    assert sensor.write(CAP_READ_FRAME, 582) is False
    assert sensor.read(CAP_FRAMES) == 1 and sensor.read(CAP_READ_FRAME) == 0
    assert sensor.write(CAP_STATUS, 0) is False


def test_sdram_reset_ends_a_readout_and_keeps_the_count(sensor):
    sensor.write(CAP_CONTROL, 1)
    sensor.frame(raw_frame(1))
    sensor.write(CAP_CONTROL, 4)
    sensor.capture.sdram_reset()
    assert capture_status(sensor) == 1 << 6 | 1 << 16
    assert sensor.write(CAP_CONTROL, 1) is False
