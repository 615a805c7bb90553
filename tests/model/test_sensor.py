import numpy as np
import pytest

import wfsmodel

CAM_STATUS = 0x0100
CAM_ERRORS = 0x0104
WATCHDOG = 0x0105
MASK0 = 0x0200
MASK_ACTIVE_CNT = 0x0205
REF_ADDR = 0x0400
REF_DATA = 0x0401
REF_CONTROL = 0x0402
REC_ADDR = 0x0500
REC_DATA = 0x0501
REC_CONTROL = 0x0502
REC_STATUS = 0x0503
LOOP_CONTROL = 0x0600
LOOP_STATUS = 0x0601
SLOPE_SCALE = 0x0602
LEAK0 = 0x0700
GAIN0 = 0x0780
STATUS_STICKY = 0x0900
FRAME_NUMBER = 0x0901

HOLD = 1 << 0
LOOP_OPEN = 1 << 1
CAMERA_LOST = 1 << 2
NOT_GOOD = 1 << 3
WATCHDOG_PACKET = 1 << 5

STICKY_CAMERA_LOST = 1 << 0
STICKY_LOOP_OPENED = 1 << 1
STICKY_OVERRUN = 1 << 2
STICKY_REFUSED_WRITE = 1 << 4
STICKY_REFUSED_SET = 1 << 5

# subaperture 13 holds a spot whose fit is 3,072 in x and 0 in y against a zero
# reference, and with the identity matrix output 0 follows slope x
SUBAPERTURE = 13
FIT_X = 3072


def spot_frame(spec):
    frame = spec.blank_frame()
    spec.place(frame, SUBAPERTURE, spec.spots((4, 4, 100)))
    return frame


def identity_matrix():
    matrix = np.zeros((96, 224), dtype=np.int64)
    for i in range(96):
        matrix[i, i] = 32768
    return matrix


def write_set(sensor, mask, matrix=None):
    for word in range(5):
        assert sensor.write(MASK0 + word, mask >> (32 * word) & 0xFFFF_FFFF)
    if matrix is not None:
        assert sensor.write(REC_ADDR, 0)
        for value in np.asarray(matrix).reshape(-1):
            assert sensor.write(REC_DATA, int(value) & 0x3FFFF)


def payload(result, spec):
    return spec.payload_of(result.packet)


@pytest.fixture
def sensor():
    sensor = wfsmodel.Sensor()
    sensor.write(REF_ADDR, 0)
    for _ in range(144):
        sensor.write(REF_DATA, 0)
    sensor.write(REF_CONTROL, 1)
    return sensor


@pytest.fixture
def closed(sensor, spec):
    # first frame takes the set, gain 0.5 on every output, loop closed
    write_set(sensor, 1 << SUBAPERTURE, identity_matrix())
    sensor.write(REC_CONTROL, 1)
    for i in range(96):
        sensor.write(GAIN0 + i, 65536)
    sensor.write(LOOP_CONTROL, 1)
    return sensor


def test_register_defaults():
    sensor = wfsmodel.Sensor()
    assert sensor.read(WATCHDOG) == 625
    assert sensor.read(SLOPE_SCALE) == 16384
    assert sensor.read(LEAK0) == 131072 and sensor.read(LEAK0 + 95) == 131072
    assert sensor.read(GAIN0) == 0 and sensor.read(GAIN0 + 95) == 0
    assert sensor.read(LOOP_STATUS) == 0
    assert sensor.read(REC_STATUS) == 0


# set swap
def test_set_swap_waits_for_frame_start(sensor, spec):
    write_set(sensor, 1 << SUBAPERTURE, identity_matrix())
    first = sensor.frame(spot_frame(spec))
    assert first.set == 0 and first.slopes == [] and first.outputs == [0] * 96

    assert sensor.write(REC_CONTROL, 1)
    assert sensor.read(REC_STATUS) == 0b10
    assert sensor.read(MASK_ACTIVE_CNT) == 0

    second = sensor.frame(spot_frame(spec))
    assert second.number == first.number + 1
    assert second.set == 1
    assert [(pair.pair, pair.subap, pair.x, pair.y) for pair in second.slopes] == [(0, SUBAPERTURE, FIT_X, 0)]
    assert second.outputs == [FIT_X] + [0] * 95
    assert sensor.read(REC_STATUS) == 1 | 1 << 8
    assert sensor.read(MASK_ACTIVE_CNT) == 1


def test_swap_refused_at_113(sensor, spec):
    mask = sum(1 << k for k in range(113))
    write_set(sensor, mask)

    # the model's decision: a normal response, with the refused-set flag
    assert sensor.write(REC_CONTROL, 1)
    assert sensor.read(STATUS_STICKY) & STICKY_REFUSED_SET
    assert sensor.read(REC_STATUS) & 0b10 == 0
    result = sensor.frame(spot_frame(spec))
    assert result.set == 0 and result.slopes == []
    assert sensor.read(MASK_ACTIVE_CNT) == 0


def test_swap_accepted_at_112(sensor, spec):
    write_set(sensor, sum(1 << k for k in range(112)))
    assert sensor.write(REC_CONTROL, 1)
    assert sensor.read(STATUS_STICKY) & STICKY_REFUSED_SET == 0
    result = sensor.frame(spot_frame(spec))
    assert result.set == 1 and len(result.slopes) == 112
    assert sensor.read(REC_STATUS) == 1 | 112 << 8


def test_swap_request_while_pending_is_refused_without_error(sensor, spec):
    write_set(sensor, 1 << SUBAPERTURE, identity_matrix())
    assert sensor.write(REC_CONTROL, 1)
    assert sensor.read(STATUS_STICKY) & STICKY_REFUSED_SET == 0

    assert sensor.write(REC_CONTROL, 1)
    assert sensor.read(STATUS_STICKY) & STICKY_REFUSED_SET
    assert sensor.read(REC_STATUS) == 0b10
    assert sensor.frame(spot_frame(spec)).set == 1


def test_idle_writes_refused_while_pending(sensor, spec):
    write_set(sensor, 1 << SUBAPERTURE, identity_matrix())
    assert sensor.write(REC_CONTROL, 1)

    assert sensor.write(MASK0, 0xFFFF_FFFF) is False
    assert sensor.write(MASK0 + 4, 1) is False
    assert sensor.write(REC_ADDR, 0)
    assert sensor.write(REC_DATA, 99) is False
    assert sensor.read(STATUS_STICKY) & STICKY_REFUSED_WRITE

    # the refused writes left the set alone
    result = sensor.frame(spot_frame(spec))
    assert [pair.subap for pair in result.slopes] == [SUBAPERTURE]
    assert result.outputs[0] == FIT_X

    # in the model the swap stops pending at that frame start
    assert sensor.read(REC_STATUS) & 0b10 == 0
    assert sensor.write(MASK0, 0)
    assert sensor.write(REC_DATA, 99)


# frame numbers and aborts
def test_abort_takes_number_and_frame_start(sensor, spec):
    first = sensor.frame(spot_frame(spec))
    write_set(sensor, 1 << SUBAPERTURE, identity_matrix())
    sensor.write(REC_CONTROL, 1)

    aborted = sensor.abort()
    assert aborted.number == first.number + 1
    assert aborted.packet is None
    assert sensor.read(FRAME_NUMBER) == first.number
    assert sensor.read(REC_STATUS) == 1 | 1 << 8
    assert sensor.read(CAM_ERRORS) >> 16 == 1

    after = sensor.frame(spot_frame(spec))
    assert after.number == first.number + 2
    assert after.set == 1
    assert payload(after, spec)[0] == after.number
    assert sensor.read(FRAME_NUMBER) == after.number


# loop state
def test_open_loop_holds_commands(closed, spec):
    sensor = closed
    result = sensor.frame(spot_frame(spec))
    assert result.updated and result.flags == 0
    assert result.commands == [FIT_X // 2] + [0] * 95

    assert sensor.write(LOOP_CONTROL, 2)
    assert sensor.read(LOOP_STATUS) == 0
    held = sensor.frame(spot_frame(spec))
    assert not held.updated
    assert held.flags & (HOLD | LOOP_OPEN) == HOLD | LOOP_OPEN
    assert held.commands == result.commands
    assert payload(held, spec)[2:98] == [FIT_X // 2] + [0] * 95

    # the state was held too, so the next closed frame continues from 1,536
    sensor.write(LOOP_CONTROL, 1)
    resumed = sensor.frame(spot_frame(spec))
    assert resumed.commands[0] == FIT_X


def test_loop_open_at_power_up(sensor, spec):
    write_set(sensor, 1 << SUBAPERTURE, identity_matrix())
    sensor.write(REC_CONTROL, 1)
    sensor.write(GAIN0, 65536)
    result = sensor.frame(spot_frame(spec))
    assert result.outputs[0] == FIT_X
    assert result.commands == [0] * 96
    assert result.flags & (HOLD | LOOP_OPEN) == HOLD | LOOP_OPEN


def test_camera_loss_opens_loop(closed, spec):
    sensor = closed
    last = sensor.frame(spot_frame(spec))
    sensor.camera_lost("watchdog")
    assert sensor.read(LOOP_STATUS) == 0
    assert sensor.read(STATUS_STICKY) & (STICKY_CAMERA_LOST | STICKY_LOOP_OPENED) == STICKY_CAMERA_LOST | STICKY_LOOP_OPENED
    assert sensor.read(CAM_STATUS) & 1 << 3

    words = spec.payload_of(sensor.watchdog_packet())
    assert words[0] == last.number
    assert words[1] & (HOLD | LOOP_OPEN | CAMERA_LOST | WATCHDOG_PACKET) == HOLD | LOOP_OPEN | CAMERA_LOST | WATCHDOG_PACKET
    assert words[2:98] == [FIT_X // 2] + [0] * 95

    # the camera returns, the loop stays open until it is closed
    back = sensor.frame(spot_frame(spec))
    assert not back.updated and back.commands == last.commands
    assert back.flags & (HOLD | LOOP_OPEN) == HOLD | LOOP_OPEN
    sensor.write(LOOP_CONTROL, 1)
    assert sensor.frame(spot_frame(spec)).commands[0] == FIT_X


@pytest.mark.parametrize("reason", ["overrun", "calibration"])
def test_bad_frame_holds_commands(closed, spec, reason):
    sensor = closed
    good = sensor.frame(spot_frame(spec))
    bad = sensor.bad_frame(spot_frame(spec), reason)
    assert bad.number == good.number + 1
    assert not bad.updated
    assert bad.flags & (HOLD | NOT_GOOD) == HOLD | NOT_GOOD
    assert bad.flags & LOOP_OPEN == 0
    assert bad.commands == good.commands
    words = payload(bad, spec)
    assert words[0] == bad.number and words[2:98] == good.commands
    assert bool(sensor.read(STATUS_STICKY) & STICKY_OVERRUN) == (reason == "overrun")

    # the bad frame did not advance the state
    assert sensor.frame(spot_frame(spec)).commands[0] == FIT_X


def test_integrator_reset(closed, spec):
    sensor = closed
    sensor.frame(spot_frame(spec))
    assert sensor.frame(spot_frame(spec)).commands[0] == FIT_X
    assert sensor.write(LOOP_CONTROL, 4)
    assert sensor.frame(spot_frame(spec)).commands[0] == FIT_X // 2

    # the model's decision: the reset also clears the held commands
    sensor.write(LOOP_CONTROL, 6)
    assert sensor.frame(spot_frame(spec)).commands == [0] * 96


def test_leak_and_scale_registers(closed, spec):
    sensor = closed
    sensor.write(SLOPE_SCALE, 8192)
    sensor.write(LEAK0, 129_761)
    state = 0
    for _ in range(3):
        result = sensor.frame(spot_frame(spec))
        assert result.slopes[0].x == FIT_X // 2
        state, command = spec.integrator_step(state, 129_761, 65536, FIT_X // 2)
        assert result.commands[0] == command


# reference buffers
REF_STATUS = 0x0403
REF_BUILD = 0x0404


def test_reference_writes_refused_while_pending(sensor, spec):
    sensor.frame(spot_frame(spec))
    assert sensor.write(REF_CONTROL, 1)
    assert sensor.read(REF_STATUS) & 0b10
    assert sensor.write(REF_DATA, 5) is False
    assert sensor.read(STATUS_STICKY) & STICKY_REFUSED_WRITE
    sensor.frame(spot_frame(spec))
    assert sensor.read(REF_STATUS) & 0b10 == 0
    assert sensor.write(REF_DATA, 5)


def test_reference_build_through_registers(closed, spec):
    sensor = closed
    frame = spot_frame(spec)

    # the model refuses a build start while the zero reference is still pending
    assert sensor.write(REF_CONTROL, 2) is False
    sensor.frame(frame)
    assert sensor.write(REF_BUILD, 0 << 8 | SUBAPERTURE)
    assert sensor.write(REF_CONTROL, 2)
    built = sensor.frame(frame)
    assert built.slopes[0].fit_x == FIT_X

    # the model's decision: done stays set and the swap follows the last frame of the build
    assert sensor.read(REF_STATUS) & 0b1010 == 0b1010

    window = spec.spots((4, 4, 100))[4:16, 4:16]
    reference = window - (int(window.sum()) + 72) // 144
    expected = spec.fit(spec.minimum(spec.correlate(spec.spots((4, 4, 100)), reference)[4]), 16384)
    used = sensor.frame(frame).slopes[0]
    assert (used.fit_x, used.fit_y, used.x, used.y) == expected[:4]
    assert (used.edge, used.flat) == (False, False)


CAL_ADDR = 0x0300
CAL_DATA = 0x0301


def test_read_only_write_is_an_error_without_flag(sensor):
    for address in (0x0000, CAM_STATUS, MASK_ACTIVE_CNT, REC_STATUS, LOOP_STATUS, FRAME_NUMBER):
        assert sensor.write(address, 1) is False
    assert sensor.read(STATUS_STICKY) & STICKY_REFUSED_WRITE == 0


def test_close_refused_while_camera_lost(closed, spec):
    sensor = closed
    sensor.frame(spot_frame(spec))
    sensor.camera_lost("watchdog")
    sensor.write(STATUS_STICKY, 0xFF)
    assert sensor.write(LOOP_CONTROL, 1) is False
    assert sensor.read(LOOP_STATUS) == 0
    assert sensor.read(STATUS_STICKY) & STICKY_REFUSED_WRITE

    # a good frame ends the loss, then the close is taken
    sensor.frame(spot_frame(spec))
    assert sensor.write(LOOP_CONTROL, 1) is True
    assert sensor.read(LOOP_STATUS) == 1


def test_address_registers_refuse_out_of_range_and_data_ports_wrap(sensor):
    assert sensor.write(CAL_ADDR, 57600) is False
    assert sensor.write(REF_ADDR, 144) is False
    assert sensor.write(REC_ADDR, 21504) is False
    assert sensor.read(STATUS_STICKY) & STICKY_REFUSED_WRITE

    assert sensor.write(CAL_ADDR, 57599)
    assert sensor.write(CAL_DATA, 0x100)
    assert sensor.read(CAL_ADDR) == 0
    assert sensor.write(REC_ADDR, 21503)
    assert sensor.write(REC_DATA, 5)
    assert sensor.read(REC_ADDR) == 0
