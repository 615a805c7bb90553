import numpy as np
import pytest

import wfsmodel
from wfsmodel import telemetry

CAP_CONTROL = 0x0800
CAP_FRAMES = 0x0801
CAP_STATUS = 0x0802
CAP_READ_FRAME = 0x0803
CAP_READ_LINES = 0x0805
STATUS_STICKY = 0x0900
REFUSED_WRITE = 1 << 4

ARM = 1
ABORT = 2
READOUT = 4

CAPTURING = 1 << 0
READING = 1 << 1
REFUSED = 1 << 2
ENDED_BY_LOSS = 1 << 3
ENDED_BY_ABORT = 1 << 4
SDRAM_READY = 1 << 5
ENDED_BY_SDRAM_RESET = 1 << 6


def raw_frame(seed):
    return np.random.default_rng(seed).integers(0, 4096, size=(240, 240))


def status(sensor):
    return sensor.read(CAP_STATUS)


def count(sensor):
    return status(sensor) >> 16


def arm(sensor, frames):
    assert sensor.write(CAP_FRAMES, frames)
    return sensor.write(CAP_CONTROL, ARM)


def store(sensor, frames, seed=0):
    for index in range(frames):
        sensor.frame(raw_frame(seed + index))


def request_readout(sensor, frame):
    assert sensor.write(CAP_READ_FRAME, frame)
    return sensor.write(CAP_CONTROL, READOUT)


def field(data, offset):
    return int.from_bytes(data[offset:offset + 2], "big")


@pytest.fixture
def sensor():
    sensor = wfsmodel.Sensor()
    sensor.capture.sdram_initialized()
    return sensor


def idle(sensor):
    assert arm(sensor, 3)
    store(sensor, 3)
    return sensor


def armed(sensor):
    assert arm(sensor, 3)
    return sensor


def storing(sensor):
    assert arm(sensor, 3)
    store(sensor, 1)
    return sensor


def reading(sensor):
    idle(sensor)
    assert request_readout(sensor, 1)
    return sensor


STATES = {"idle": idle, "armed": armed, "storing": storing, "reading": reading}


def snapshot(sensor):
    capture = sensor.capture
    return (status(sensor) & ~REFUSED, sensor.read(CAP_FRAMES), sensor.read(CAP_READ_FRAME),
            sensor.read(CAP_READ_LINES), capture.target, capture.reading_frame, len(capture.stored))


def refused(sensor, data):
    sensor.write(STATUS_STICKY, 0xFF)
    before = snapshot(sensor)
    result = sensor.write(CAP_CONTROL, data)
    return (result is False and status(sensor) & REFUSED and sensor.read(STATUS_STICKY) & REFUSED_WRITE
            and snapshot(sensor) == before)


# more than one command bit
@pytest.mark.parametrize("data", [ARM | ABORT, ARM | READOUT, ABORT | READOUT, ARM | ABORT | READOUT])
@pytest.mark.parametrize("state", list(STATES))
def test_more_than_one_command_bit_is_refused(sensor, state, data):
    STATES[state](sensor)
    assert refused(sensor, data)


def test_a_refused_abort_and_arm_leaves_the_capture_running(sensor):
    storing(sensor)
    assert sensor.write(CAP_CONTROL, ARM | ABORT) is False
    store(sensor, 2, seed=10)
    assert status(sensor) == REFUSED | SDRAM_READY | 3 << 16


def test_no_command_bit_is_accepted_without_effect(sensor):
    storing(sensor)
    before = status(sensor)
    assert sensor.write(CAP_CONTROL, 0x8)
    assert status(sensor) == before


# refusals
@pytest.mark.parametrize("command, state", [(ARM, "armed"), (ARM, "storing"), (ARM, "reading"),
                                            (READOUT, "armed"), (READOUT, "storing"), (READOUT, "reading")])
def test_refused_requests(sensor, command, state):
    STATES[state](sensor)
    assert refused(sensor, command)


@pytest.mark.parametrize("frame", [3, 100])
def test_readout_at_or_above_the_count_is_refused(sensor, frame):
    idle(sensor)
    assert sensor.write(CAP_READ_FRAME, frame)
    assert refused(sensor, READOUT)


@pytest.mark.parametrize("address, data", [(CAP_FRAMES, 0), (CAP_FRAMES, 583), (CAP_FRAMES, 0x1_0001),
                                           (CAP_READ_FRAME, 582), (CAP_READ_FRAME, 0x1_0000)])
def test_registers_out_of_range_are_refused_with_status_bit_2(sensor, address, data):
    storing(sensor)
    before = status(sensor), sensor.read(address)
    assert sensor.write(address, data) is False
    assert (status(sensor), sensor.read(address)) == (before[0] | REFUSED, before[1])
    assert sensor.read(STATUS_STICKY) & REFUSED_WRITE


@pytest.mark.parametrize("address", [CAP_STATUS, 0x0804, CAP_READ_LINES])
def test_writes_to_read_only_registers_are_errors_not_refusals(sensor, address):
    storing(sensor)
    before = status(sensor)
    assert sensor.write(address, 0xFFFF_FFFF) is False
    assert status(sensor) == before and not sensor.read(STATUS_STICKY) & REFUSED_WRITE


def test_arm_and_readout_before_the_sdram_is_ready_are_refused():
    sensor = wfsmodel.Sensor()
    assert refused(sensor, ARM)
    sensor.capture.sdram_initialized()
    assert arm(sensor, 1)
    store(sensor, 1)
    sensor.capture.sdram_reset()
    assert refused(sensor, ARM) and refused(sensor, READOUT)
    sensor.capture.sdram_initialized()
    assert request_readout(sensor, 0)


def test_accepted_arm_clears_the_count_and_bits_2_to_4_and_6(sensor):
    assert arm(sensor, 4)
    store(sensor, 2)
    assert sensor.write(CAP_CONTROL, ABORT)
    assert request_readout(sensor, 0)
    sensor.capture.sdram_reset()
    sensor.capture.sdram_initialized()
    assert sensor.write(CAP_READ_FRAME, 2) and sensor.write(CAP_CONTROL, READOUT) is False
    assert status(sensor) == REFUSED | ENDED_BY_ABORT | SDRAM_READY | ENDED_BY_SDRAM_RESET | 2 << 16
    assert arm(sensor, 1)
    assert status(sensor) == CAPTURING | SDRAM_READY

    sensor.lost_in_frame("watchdog")
    assert status(sensor) == ENDED_BY_LOSS | SDRAM_READY
    store(sensor, 1)
    assert arm(sensor, 1)
    assert status(sensor) == CAPTURING | SDRAM_READY


def test_accepted_readout_clears_bit_2_only(sensor):
    reading(sensor)
    sensor.capture.sdram_reset()
    sensor.capture.sdram_initialized()
    assert sensor.write(CAP_CONTROL, ARM | ABORT) is False
    assert request_readout(sensor, 2)
    assert status(sensor) == READING | ENDED_BY_SDRAM_RESET | SDRAM_READY | 3 << 16


# outcome table
def test_arm_while_the_camera_is_lost_ends_at_once_with_no_frame(sensor):
    idle(sensor)
    sensor.camera_lost("pll")
    assert arm(sensor, 5) is True
    assert status(sensor) == ENDED_BY_LOSS | SDRAM_READY
    store(sensor, 2, seed=20)
    assert count(sensor) == 0 and sensor.capture.stored == []


def test_arm_after_the_camera_is_back_captures(sensor):
    sensor.camera_lost("watchdog")
    store(sensor, 1)
    assert arm(sensor, 1) and status(sensor) == CAPTURING | SDRAM_READY


@pytest.mark.parametrize("state", ["idle", "reading"])
def test_abort_while_no_capture_runs_has_no_effect(sensor, state):
    STATES[state](sensor)
    before = status(sensor), sensor.capture.reading_frame
    assert sensor.write(CAP_CONTROL, ABORT) is True
    assert (status(sensor), sensor.capture.reading_frame) == before
    if state == "reading":
        assert len(sensor.capture.readout()) == 240


@pytest.mark.parametrize("state", ["armed", "storing"])
def test_abort_while_capturing_keeps_the_count(sensor, state):
    STATES[state](sensor)
    stored = count(sensor)
    sensor.capture.frame_start()
    assert sensor.write(CAP_CONTROL, ABORT)
    sensor.capture.frame_end(raw_frame(30), None)
    assert status(sensor) == ENDED_BY_ABORT | SDRAM_READY | stored << 16


def test_frames_written_during_a_capture_count_from_the_next_arm(sensor):
    assert arm(sensor, 2)
    store(sensor, 1)
    assert sensor.write(CAP_FRAMES, 5) and sensor.read(CAP_FRAMES) == 5
    store(sensor, 3, seed=1)
    assert status(sensor) == SDRAM_READY | 2 << 16
    assert sensor.write(CAP_CONTROL, ARM)
    store(sensor, 5, seed=40)
    assert status(sensor) == SDRAM_READY | 5 << 16


def test_read_frame_written_during_a_readout_counts_from_the_next_request(sensor):
    idle(sensor)
    assert request_readout(sensor, 2)
    assert sensor.write(CAP_READ_FRAME, 0) and sensor.read(CAP_READ_FRAME) == 0
    payloads = sensor.capture.readout()
    assert field(payloads[0], 2) == 2 and payloads[5][8:] == telemetry.readout_payload(2, 5, 3, 2, raw_frame(2)[5])[8:]
    sensor.capture.readout_done()
    assert sensor.write(CAP_CONTROL, READOUT)
    assert field(sensor.capture.readout()[0], 2) == 0


def test_abort_in_the_last_line_counts_the_frame_only_after_its_last_word(sensor):
    assert arm(sensor, 5)
    store(sensor, 1)
    sensor.capture.frame_start()
    sensor.capture.frame_end(raw_frame(50), 2)
    assert sensor.write(CAP_CONTROL, ABORT)
    assert status(sensor) == ENDED_BY_ABORT | SDRAM_READY | 2 << 16

    assert arm(sensor, 5)
    store(sensor, 1)
    sensor.capture.frame_start()
    assert sensor.write(CAP_CONTROL, ABORT)
    sensor.capture.frame_end(raw_frame(51), 2)
    assert status(sensor) == ENDED_BY_ABORT | SDRAM_READY | 1 << 16


def test_camera_loss_during_a_readout_leaves_it_running(sensor):
    reading(sensor)
    sensor.camera_lost("clock")
    assert status(sensor) == READING | SDRAM_READY | 3 << 16


def test_camera_loss_while_armed_ends_with_no_frame(sensor):
    armed(sensor)
    sensor.camera_lost("pll")
    store(sensor, 1)
    assert status(sensor) == ENDED_BY_LOSS | SDRAM_READY


# domain resets
def test_processing_reset_neither_ends_nor_forgets_a_capture(sensor):
    assert arm(sensor, 3)
    store(sensor, 1)
    assert sensor.write(CAP_CONTROL, READOUT) is False
    sensor.processing_reset()
    assert status(sensor) == CAPTURING | SDRAM_READY | 1 << 16
    assert sensor.read(CAP_FRAMES) == 1 and sensor.read(CAP_READ_FRAME) == 0
    store(sensor, 1, seed=1)
    assert status(sensor) == CAPTURING | SDRAM_READY | 2 << 16
    store(sensor, 2, seed=2)
    assert status(sensor) == SDRAM_READY | 3 << 16


def test_processing_reset_neither_ends_nor_forgets_a_readout(sensor):
    idle(sensor)
    assert request_readout(sensor, 2)
    sensor.capture.readout_progress(100)
    sensor.processing_reset()
    assert status(sensor) == READING | SDRAM_READY | 3 << 16
    assert sensor.read(CAP_READ_LINES) == 100 and sensor.read(CAP_READ_FRAME) == 0
    assert sensor.write(CAP_CONTROL, ARM) is False
    payloads = sensor.capture.readout()
    assert field(payloads[239], 2) == 2 and field(payloads[239], 6) == 3
    sensor.capture.readout_done()
    assert status(sensor) == REFUSED | SDRAM_READY | 3 << 16


def test_processing_reset_keeps_the_end_flags(sensor):
    assert arm(sensor, 3)
    store(sensor, 1)
    sensor.camera_lost("pll")
    sensor.processing_reset()
    assert status(sensor) == ENDED_BY_LOSS | SDRAM_READY | 1 << 16
    assert arm(sensor, 1) and status(sensor) == CAPTURING | SDRAM_READY


def test_sdram_reset_ends_a_capture_and_keeps_the_count(sensor):
    assert arm(sensor, 5)
    store(sensor, 2)
    sensor.capture.frame_start()
    sensor.capture.sdram_reset()
    sensor.capture.frame_end(raw_frame(60), 3)
    assert status(sensor) == ENDED_BY_SDRAM_RESET | 2 << 16
    sensor.capture.sdram_initialized()
    store(sensor, 1, seed=70)
    assert status(sensor) == ENDED_BY_SDRAM_RESET | SDRAM_READY | 2 << 16


def test_sdram_reset_ends_a_readout_at_the_lines_handed_over(sensor):
    reading(sensor)
    sensor.capture.readout_progress(57)
    sensor.capture.sdram_reset()
    assert status(sensor) == ENDED_BY_SDRAM_RESET | 3 << 16
    assert sensor.read(CAP_READ_LINES) == 57
    with pytest.raises(RuntimeError):
        sensor.capture.readout()


def test_sdram_reset_while_idle_sets_no_end_flag(sensor):
    idle(sensor)
    sensor.capture.sdram_reset()
    sensor.capture.sdram_initialized()
    assert status(sensor) == SDRAM_READY | 3 << 16


# readout header
def test_readout_header_holds_the_stored_frame_index(sensor):
    store(sensor, 7, seed=100)
    assert arm(sensor, 4)
    store(sensor, 4, seed=200)
    assert sensor.last_launched == 10
    assert request_readout(sensor, 1)
    payloads = sensor.capture.readout()
    assert [field(payload, 2) for payload in payloads] == [1] * 240
    assert [field(payload, 4) for payload in payloads] == list(range(240))
    assert {field(payload, 6) for payload in payloads} == {4}
    assert payloads == telemetry.readout_datagrams(raw_frame(201), 1, 4, 8)
    assert telemetry.readout_record(raw_frame(201), 1, 7, 4, 8)[:3] == [1 << 16 | 7, 4 << 16 | 8, 1 << 16]


# frame numbers
def test_readout_carries_the_number_of_the_frame_start(sensor):
    store(sensor, 3, seed=300)
    assert arm(sensor, 4)
    store(sensor, 2, seed=310)
    sensor.abort()
    store(sensor, 2, seed=320)
    assert count(sensor) == 4
    numbers = []
    for index in range(4):
        assert request_readout(sensor, index)
        payloads = sensor.capture.readout()
        sensor.capture.readout_done()
        number = field(payloads[0], 8)
        assert {(field(payload, 8), field(payload, 10)) for payload in payloads} == {(number, 1)}
        numbers.append(number)
    assert numbers == [3, 4, 6, 7]

    # the next capture starts its own list
    assert arm(sensor, 1)
    store(sensor, 1, seed=330)
    assert request_readout(sensor, 0)
    assert field(sensor.capture.readout()[0], 8) == 8


def test_numbers_restart_after_a_processing_reset(sensor):
    store(sensor, 5, seed=400)
    assert arm(sensor, 3)
    store(sensor, 1, seed=410)
    sensor.processing_reset()
    store(sensor, 2, seed=420)
    numbers = []
    for index in range(3):
        assert request_readout(sensor, index)
        numbers.append(field(sensor.capture.readout()[17], 8))
        sensor.capture.readout_done()
    assert numbers == [5, 0, 1]


def test_frame_that_the_processing_domain_never_started_has_no_number(sensor):
    assert arm(sensor, 3)
    store(sensor, 1, seed=500)
    sensor.capture.frame(raw_frame(501), None)
    store(sensor, 1, seed=502)
    assert count(sensor) == 3
    assert request_readout(sensor, 1)
    payloads = sensor.capture.readout()
    sensor.capture.readout_done()
    assert {(field(payload, 8), field(payload, 10)) for payload in payloads} == {(0, 0)}
    assert payloads == telemetry.readout_datagrams(raw_frame(501), 1, 3, None)
    assert request_readout(sensor, 2)
    first = sensor.capture.readout()[0]
    assert (field(first, 8), field(first, 10)) == (1, 1)


def test_numbers_wrap_at_16_bits(sensor):
    sensor.next_number = 0xFFFF
    assert arm(sensor, 2)
    store(sensor, 2, seed=600)
    for index, number in enumerate((0xFFFF, 0)):
        assert request_readout(sensor, index)
        assert field(sensor.capture.readout()[239], 8) == number
        sensor.capture.readout_done()
