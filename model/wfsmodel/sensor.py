from dataclasses import dataclass

import numpy as np

from . import arith, link, pipeline, telemetry
from .pipeline import FRAME, OUTPUTS, SLOPE_COLUMNS, SUBAPERTURES, MAX_ENABLED

ID_VERSION = 0x0000
ID_BUILD = 0x0001
ID_CAPABILITY = 0x0002
SCRATCH = 0x0003
CAM_STATUS = 0x0100
CAM_CONTROL = 0x0101
CAM_TRIM = 0x0102
CAM_FRAMES = 0x0103
CAM_ERRORS = 0x0104
WATCHDOG = 0x0105
CAM_CC = 0x0110
UART_DIVISOR = 0x0111
UART_TX = 0x0112
UART_RX = 0x0113
UART_STATUS = 0x0114
MASK0 = 0x0200
MASK_ACTIVE_CNT = 0x0205
CAL_ADDR = 0x0300
CAL_DATA = 0x0301
REF_ADDR = 0x0400
REF_DATA = 0x0401
REF_CONTROL = 0x0402
REF_STATUS = 0x0403
REF_BUILD = 0x0404
REC_ADDR = 0x0500
REC_DATA = 0x0501
REC_CONTROL = 0x0502
REC_STATUS = 0x0503
LOOP_CONTROL = 0x0600
LOOP_STATUS = 0x0601
SLOPE_SCALE = 0x0602
LEAK0 = 0x0700
GAIN0 = 0x0780
CAP_CONTROL = telemetry.CAP_CONTROL
CAP_FRAMES = telemetry.CAP_FRAMES
CAP_STATUS = telemetry.CAP_STATUS
CAP_READ_FRAME = telemetry.CAP_READ_FRAME
CAP_FIFO_PEAK = telemetry.CAP_FIFO_PEAK
CAP_READ_LINES = telemetry.CAP_READ_LINES
STATUS_STICKY = 0x0900
FRAME_NUMBER = 0x0901

VERSION = 0x0001_0000
CAPABILITY_ALL = 0x1F
MASK_WORDS = 5
CAL_WORDS = FRAME * FRAME
REF_WORDS = 144
REC_WORDS = OUTPUTS * SLOPE_COLUMNS
UNITY_CALIBRATION = 0x100
UART_DEFAULT_DIVISOR = 12_500
UART_FIFO = 16

REF_ACTIVE = 1 << 0
REF_PENDING = 1 << 1
REF_BUSY = 1 << 2
REF_DONE = 1 << 3
REF_FAILED = 1 << 4

UART_FRAMING = 1 << 16
UART_OVERFLOW = 1 << 17

STICKY_CAMERA_LOST = 1 << 0
STICKY_LOOP_OPENED = 1 << 1
STICKY_OVERRUN = 1 << 2
STICKY_LAUNCH_LATE = 1 << 3
STICKY_REFUSED_WRITE = 1 << 4
STICKY_REFUSED_SET = 1 << 5
STICKY_MALFORMED = 1 << 6
STICKY_FIFO_OVERFLOW = 1 << 7

CAMERA_LOCKED = 1 << 0
CAMERA_ALIGNED = 1 << 1
CAMERA_ACTIVE = 1 << 2
CAMERA_LOST = 1 << 3
LOSS_STATUS = {
    "watchdog": CAMERA_LOCKED | CAMERA_ALIGNED | CAMERA_ACTIVE | CAMERA_LOST,
    "clock": CAMERA_LOCKED | CAMERA_LOST,
    "pll": CAMERA_LOST,
}


@dataclass
class FrameResult:
    number: int
    set: int
    slopes: list
    commands: list
    updated: bool
    flags: int
    packet: list
    outputs: list
    count: int = 0
    overrun: bool = False


class Sensor:
    """Register-level model of the image, for the testbench scoreboard.

    Every call is one event of the processing domain: a register access, or
    a whole frame from its frame start to its packet. A swap request takes
    effect at the next frame start, and because the model always finishes
    the previous frame first, the pending state clears at that frame start.
    The hardware keeps a reconstructor swap pending until the last frame of
    the old set has left the reconstructor, which at zero vertical blanking
    is a few microseconds after the frame start, so a testbench must not
    write the idle set in that window. Where the interface leaves a choice,
    the model follows the chapter on the model in the specification.

    build_swap_frames is the number of frame starts that pass after the last
    frame of a reference build before the builder requests its swap (0: the
    next frame start takes the new reference).
    """

    def __init__(self, build=0, capability=CAPABILITY_ALL, calibration=UNITY_CALIBRATION, build_swap_frames=0):
        self.build = build
        self.capability = capability
        self.build_swap_frames = build_swap_frames
        self.calibration = np.full(CAL_WORDS, calibration, dtype=np.int64)
        self.references = [np.zeros((12, 12), dtype=np.int64) for _ in range(2)]
        self.matrices = [np.zeros((OUTPUTS, SLOPE_COLUMNS), dtype=np.int64) for _ in range(2)]
        self.capture = telemetry.Capture()
        self._reset_processing()

    def _reset_processing(self):
        self.scratch = 0
        self.cal_addr = 0
        self.ref_addr = 0
        self.ref_active = 0
        self.ref_pending = False
        self.build_subap = 0
        self.build_log = 0
        self.build_busy = False
        self.build_done = False
        self.build_failed = False
        self.build_windows = []
        self.build_result = None
        self.build_wait = 0
        self.rec_addr = 0
        self.masks = [0, 0]
        self.rec_active = 0
        self.rec_pending = False
        self.loop_closed = False
        self.scale = 16384
        self.leaks = [1 << 17] * OUTPUTS
        self.gains = [0] * OUTPUTS
        self.states = [0] * OUTPUTS
        self.commands = [0] * OUTPUTS
        self.sticky = 0
        self.next_number = 0
        self.last_launched = 0
        self.good_frames = 0
        self.malformed_frames = 0
        self.aborted_frames = 0
        self.lost = False
        self.camera_status = CAMERA_LOCKED | CAMERA_ALIGNED | CAMERA_ACTIVE
        self.trim = 0
        self.watchdog = 625
        self.camera_control = 0
        self.uart_divisor = UART_DEFAULT_DIVISOR
        self.uart_transmit = []
        self.uart_receive = []
        self.uart_sticky = 0
        self.capture.processing_reset()

    @property
    def lost(self):
        return self._lost

    # mirrored into the capture group, where an arm while lost ends at once
    @lost.setter
    def lost(self, value):
        self._lost = value
        self.capture.lost = value

    def processing_reset(self):
        """Reset of the processing domain, by RESET_REQUEST bit 0 or an unlocked command PLL.

        Every register and state returns to its default. The calibration
        table, the reference buffers and the coefficient sets keep their
        contents, and a capture or readout goes on in the SDRAM domain.
        """
        self._reset_processing()

    # register reads
    def read(self, addr):
        if addr in (ID_VERSION, ID_BUILD, ID_CAPABILITY):
            return {ID_VERSION: VERSION, ID_BUILD: self.build, ID_CAPABILITY: self.capability}[addr]
        if addr == SCRATCH:
            return self.scratch
        if addr == CAM_STATUS:
            return self.camera_status
        if addr == CAM_TRIM:
            return self.trim
        if addr == CAM_FRAMES:
            return self.good_frames & 0xFFFF_FFFF
        if addr == CAM_ERRORS:
            return (self.aborted_frames & 0xFFFF) << 16 | (self.malformed_frames & 0xFFFF)
        if addr == WATCHDOG:
            return self.watchdog
        if addr == CAM_CC:
            return self.camera_control
        if addr == UART_DIVISOR:
            return self.uart_divisor
        if addr == UART_RX:
            if not self.uart_receive:
                return 0
            return 1 << 8 | self.uart_receive.pop(0)
        if addr == UART_STATUS:
            return len(self.uart_transmit) | len(self.uart_receive) << 8 | self.uart_sticky
        if MASK0 <= addr < MASK0 + MASK_WORDS:
            return self.masks[self.rec_active ^ 1] >> (32 * (addr - MASK0)) & 0xFFFF_FFFF
        if addr == MASK_ACTIVE_CNT:
            return self.active_count()
        if addr == CAL_ADDR:
            return self.cal_addr
        if addr == REF_ADDR:
            return self.ref_addr
        if addr == REF_STATUS:
            return (self.ref_active * REF_ACTIVE | self.ref_pending * REF_PENDING | self.build_busy * REF_BUSY
                    | self.build_done * REF_DONE | self.build_failed * REF_FAILED)
        if addr == REF_BUILD:
            return self.build_log << 8 | self.build_subap
        if addr == REC_ADDR:
            return self.rec_addr
        if addr == REC_STATUS:
            return self.rec_active | self.rec_pending << 1 | self.active_count() << 8
        if addr == LOOP_STATUS:
            return int(self.loop_closed)
        if addr == SLOPE_SCALE:
            return self.scale & 0x3FFFF
        if LEAK0 <= addr < LEAK0 + OUTPUTS:
            return self.leaks[addr - LEAK0]
        if GAIN0 <= addr < GAIN0 + OUTPUTS:
            return self.gains[addr - GAIN0]
        if CAP_CONTROL <= addr <= CAP_READ_LINES:
            return self.capture.read(addr)
        if addr == STATUS_STICKY:
            return self.sticky
        if addr == FRAME_NUMBER:
            return self.last_launched
        if addr in (CAM_CONTROL, CAL_DATA, REF_DATA, REF_CONTROL, REC_DATA, REC_CONTROL, LOOP_CONTROL, UART_TX):
            return 0
        return None

    # register writes
    def write(self, addr, data):
        data &= 0xFFFF_FFFF
        if addr in (ID_VERSION, ID_BUILD, ID_CAPABILITY, CAM_STATUS, CAM_FRAMES, CAM_ERRORS, UART_RX,
                    MASK_ACTIVE_CNT, REF_STATUS, REC_STATUS, LOOP_STATUS, CAP_STATUS, CAP_FIFO_PEAK,
                    CAP_READ_LINES, FRAME_NUMBER):
            return False
        if addr == SCRATCH:
            self.scratch = data
            return True
        if addr == CAM_CONTROL:
            return True
        if addr == CAM_TRIM:
            self.trim = data & 0x7F7F7F7F
            return True
        if addr == WATCHDOG:
            if data & 0xFFFF == 0:
                return self._refuse()
            self.watchdog = data & 0xFFFF
            return True
        if addr == CAM_CC:
            self.camera_control = data & 0xF
            return True
        if addr == UART_DIVISOR:
            if not 16 <= data & 0xFFFF:
                return self._refuse()
            self.uart_divisor = data & 0xFFFF
            return True
        if addr == UART_TX:
            if len(self.uart_transmit) >= UART_FIFO:
                return self._refuse()
            self.uart_transmit.append(data & 0xFF)
            return True
        if addr == UART_STATUS:
            self.uart_sticky &= ~data
            return True
        if MASK0 <= addr < MASK0 + MASK_WORDS:
            return self._write_mask(addr - MASK0, data)
        if addr == CAL_ADDR:
            return self._set_address("cal_addr", data & 0xFFFF, CAL_WORDS)
        if addr == CAL_DATA:
            self.calibration[self.cal_addr] = data & 0x3FFFF
            self.cal_addr = (self.cal_addr + 1) % CAL_WORDS
            return True
        if addr == REF_ADDR:
            return self._set_address("ref_addr", data & 0xFF, REF_WORDS)
        if addr == REF_DATA:
            return self._write_reference(data)
        if addr == REF_CONTROL:
            return self._reference_control(data & 3)
        if addr == REF_BUILD:
            return self._write_build(data)
        if addr == REC_ADDR:
            return self._set_address("rec_addr", data & 0x7FFF, REC_WORDS)
        if addr == REC_DATA:
            return self._write_coefficient(data)
        if addr == REC_CONTROL:
            if data & 1:
                self._request_set_swap()
            return True
        if addr == LOOP_CONTROL:
            if data & 3 == 1 and self.lost:
                return self._refuse()
            self._loop_control(data)
            return True
        if addr == SLOPE_SCALE:
            self.scale = arith.signed(data, 18)
            return True
        if LEAK0 <= addr < LEAK0 + OUTPUTS:
            self.leaks[addr - LEAK0] = data & 0x3FFFF
            return True
        if GAIN0 <= addr < GAIN0 + OUTPUTS:
            self.gains[addr - GAIN0] = data & 0x3FFFF
            return True
        if CAP_CONTROL <= addr <= CAP_READ_FRAME:
            return self.capture.write(addr, data) or self._refuse()
        if addr == STATUS_STICKY:
            self.sticky &= ~data & 0xFF
            if self.lost:
                self.sticky |= STICKY_CAMERA_LOST
            return True
        return False

    def _refuse(self):
        self.sticky |= STICKY_REFUSED_WRITE
        return False

    def _set_address(self, name, value, size):
        if value >= size:
            return self._refuse()
        setattr(self, name, value)
        return True

    def _write_mask(self, word, data):
        if self.rec_pending:
            return self._refuse()
        if word == MASK_WORDS - 1:
            data &= 0xFFFF
        idle = self.rec_active ^ 1
        shift = 32 * word
        self.masks[idle] = self.masks[idle] & ~(0xFFFF_FFFF << shift) | data << shift
        return True

    def _write_coefficient(self, data):
        if self.rec_pending:
            return self._refuse()
        row, column = divmod(self.rec_addr, SLOPE_COLUMNS)
        self.matrices[self.rec_active ^ 1][row, column] = arith.signed(data, 18)
        self.rec_addr = (self.rec_addr + 1) % REC_WORDS
        return True

    def _request_set_swap(self):
        if self.rec_pending:
            self.sticky |= STICKY_REFUSED_SET
            return
        if bin(self.masks[self.rec_active ^ 1]).count("1") > MAX_ENABLED:
            self.sticky |= STICKY_REFUSED_SET
            return
        self.rec_pending = True

    def _write_reference(self, data):
        if self.ref_pending or self.build_busy:
            return self._refuse()
        row, column = divmod(self.ref_addr, 12)
        self.references[self.ref_active ^ 1][row, column] = arith.signed(data, 14)
        self.ref_addr = (self.ref_addr + 1) % REF_WORDS
        return True

    def _reference_control(self, bits):
        if bits == 3 or (bits and self.build_busy) or (bits == 2 and self.ref_pending):
            return self._refuse()
        if bits == 2 and (self.build_subap >= SUBAPERTURES or self.build_log > 8
                          or not self.masks[self.rec_active] >> self.build_subap & 1):
            return self._refuse()
        if bits == 1:
            self.ref_pending = True
        elif bits == 2:
            self.build_busy = not self.lost
            self.build_done = False
            self.build_failed = self.lost
            self.build_windows = []
            self.build_result = None
            self.build_wait = 0
        return True

    def _write_build(self, data):
        if self.build_busy:
            return self._refuse()
        self.build_subap = data & 0xFF
        self.build_log = data >> 8 & 0xF
        return True

    def _loop_control(self, bits):
        if bits & 4:
            self.states = [0] * OUTPUTS
            self.commands = [0] * OUTPUTS
        if bits & 2:
            self.loop_closed = False
        elif bits & 1:
            self.loop_closed = True

    def active_count(self):
        return bin(self.masks[self.rec_active]).count("1")

    # camera serial port
    def uart_sent(self, count=1):
        """The transmitter took count bytes from its FIFO, which are returned."""
        sent, self.uart_transmit = self.uart_transmit[:count], self.uart_transmit[count:]
        return sent

    def uart_received(self, byte, framing_error=False):
        if framing_error:
            self.uart_sticky |= UART_FRAMING
        elif len(self.uart_receive) >= UART_FIFO:
            self.uart_sticky |= UART_OVERFLOW
        else:
            self.uart_receive.append(byte & 0xFF)

    # convenience loaders through the register ports
    def load_calibration(self, table):
        table = np.asarray(table, dtype=np.int64).reshape(-1)
        self.write(CAL_ADDR, 0)
        return all([self.write(CAL_DATA, int(word)) for word in table])

    def load_reference(self, reference):
        self.write(REF_ADDR, 0)
        words = np.asarray(reference, dtype=np.int64).reshape(-1)
        return all([self.write(REF_DATA, int(word)) for word in words])

    def load_set(self, mask, matrix):
        results = [self.write(MASK0 + word, mask >> (32 * word) & 0xFFFF_FFFF) for word in range(MASK_WORDS)]
        results.append(self.write(REC_ADDR, 0))
        words = np.asarray(matrix, dtype=np.int64).reshape(-1)
        results += [self.write(REC_DATA, int(word)) for word in words]
        return all(results)

    # frame events
    def _frame_start(self):
        self.lost = False
        self.camera_status = CAMERA_LOCKED | CAMERA_ALIGNED | CAMERA_ACTIVE
        number = self.next_number
        self.next_number = (number + 1) & 0xFFFF
        if self.rec_pending:
            self.rec_active ^= 1
            self.rec_pending = False
        if self.ref_pending:
            self.ref_active ^= 1
            self.ref_pending = False
        if self.build_result is not None:
            self.build_wait -= 1
            if self.build_wait <= 0:
                self._finish_build()
        self.capture.frame_start()
        return number, self.rec_active, self.scale

    def _process(self, raw, capture_overflow=False):
        number, active_set, scale = self._frame_start()
        corrected = pipeline.correct(raw, self.calibration.reshape(FRAME, FRAME))
        pairs = pipeline.slopes(corrected, self.references[self.ref_active], self.masks[active_set], scale)
        outputs = pipeline.reconstruct(pairs, self.matrices[active_set])
        if capture_overflow:
            self.capture.fifo_overflow()
        else:
            self.capture.frame_end(raw, number)
        return number, active_set, corrected, pairs, outputs

    def _launch(self, number, active_set, pairs, outputs, updated, flags, overrun=False):
        if not self.loop_closed:
            flags |= link.FLAG_LOOP_OPEN
        if not updated:
            flags |= link.FLAG_HOLD
        if self.lost:
            flags |= link.FLAG_CAMERA_LOST
        self.last_launched = number
        count = bin(self.masks[active_set]).count("1")
        return FrameResult(number, active_set, pairs, list(self.commands), updated, flags,
                           link.packet(number, flags, self.commands), outputs, count, overrun)

    def frame(self, raw, loss=None, capture_overflow=False):
        """A good frame: frame start, every pixel, last pixel, packet.

        loss is the cause of a camera loss that begins after the last pixel
        and before the packet launches. The loop opens at once, so the frame
        holds its commands. A loss by "watchdog" ends again when this good
        frame restarts the watchdog, before the launch. capture_overflow is a
        frame that overflows the capture FIFO, which a capture discards.
        """
        number, active_set, corrected, pairs, outputs = self._process(raw, capture_overflow)
        if loss:
            self.camera_lost(loss)
        updated = self.loop_closed
        if updated:
            self.states, self.commands = pipeline.integrate(self.states, outputs, self.leaks, self.gains)
        self.good_frames += 1
        if loss == "watchdog":
            self._camera_found()
        self._collect_reference(corrected)
        return self._launch(number, active_set, pairs, outputs, updated, 0)

    def bad_frame(self, raw, reason, loss=None):
        """A frame that reaches its last pixel but is not good.

        reason is "overrun" (a lane queue overflowed) or "calibration" (a
        table write near the frame). The slopes returned are what the model
        computes from raw with the table as it stands, and the hardware's
        slopes of such a frame are not defined, so only the packet and the
        state are to be compared. loss is as for ``frame``, except that a
        frame that is not good never ends a loss.
        """
        if reason not in ("overrun", "calibration"):
            raise ValueError(f"unknown reason {reason!r}")
        number, active_set, _, pairs, outputs = self._process(raw)
        if loss:
            self.camera_lost(loss)
        if reason == "overrun":
            self.sticky |= STICKY_OVERRUN
        return self._launch(number, active_set, pairs, outputs, False, link.FLAG_NOT_GOOD, reason == "overrun")

    def abort(self, malformed=True):
        """A frame aborted after its frame start: no packet, no update."""
        number, active_set, _ = self._frame_start()
        self.capture.frame_abort()
        self.aborted_frames += 1
        if malformed:
            self.malformed_frames += 1
            self.sticky |= STICKY_MALFORMED
        return FrameResult(number, active_set, [], list(self.commands), False, None, None, None,
                           self.active_count())

    def late_abort(self):
        """An abort marker right after a frame's last word, from a 241st line
        or a 121st word in line 239. The frame before it has ended, so it
        keeps its packet and its place in a capture, and the marker only
        counts as aborted and malformed and sets the malformed flag."""
        self.aborted_frames += 1
        self.malformed_frames += 1
        self.sticky |= STICKY_MALFORMED

    def fifo_overflow(self, raw):
        """A frame that overflowed the pixel FIFO after its start: aborted
        without a packet, counted as aborted but not as malformed. Its abort
        marker sets the malformed flag like every other. The capture port
        sees the whole frame, so a capture stores it with its number."""
        number, active_set, _ = self._frame_start()
        self.aborted_frames += 1
        self.sticky |= STICKY_FIFO_OVERFLOW | STICKY_MALFORMED
        self.capture.frame_end(raw, number)
        return FrameResult(number, active_set, [], list(self.commands), False, None, None, None,
                           self.active_count())

    def unseen_frame(self, raw):
        """A frame whose start the pixel FIFO dropped. The processing domain
        never sees it and gives it no number, and a capture stores it with
        its number unknown."""
        self.capture.frame(raw, None)

    def lost_in_frame(self, cause):
        """A frame start, then a camera loss before the last pixel: the frame is dropped without a packet."""
        number, active_set, _ = self._frame_start()
        self.capture.frame_abort()
        self.camera_lost(cause)
        return FrameResult(number, active_set, [], list(self.commands), False, None, None, None,
                           self.active_count())

    def camera_lost(self, cause="watchdog"):
        """Loss of the camera: the loop opens and the commands hold.

        cause is "watchdog", "clock" (no pixel-clock activity) or "pll" and
        sets CAM_STATUS. A capture ends and a reference build fails.
        """
        self.camera_status = LOSS_STATUS[cause]
        self.lost = True
        self.sticky |= STICKY_CAMERA_LOST
        if self.loop_closed:
            self.sticky |= STICKY_LOOP_OPENED
        self.loop_closed = False
        self.capture.camera_lost()

        # a build whose frames are all summed completes
        if self.build_busy and self.build_result is None:
            self.build_busy = False
            self.build_failed = True
            self.build_windows = []
            self.build_result = None

    def _camera_found(self):
        self.lost = False
        self.camera_status = CAMERA_LOCKED | CAMERA_ALIGNED | CAMERA_ACTIVE

    def watchdog_packet(self):
        if not self.lost:
            raise RuntimeError("watchdog packets are sent only while the camera is lost")
        flags = link.FLAG_HOLD | link.FLAG_CAMERA_LOST | link.FLAG_WATCHDOG
        if not self.loop_closed:
            flags |= link.FLAG_LOOP_OPEN
        return link.packet(self.last_launched, flags, self.commands)

    # Reference builder
    def _collect_reference(self, corrected):
        if not self.build_busy or self.build_result is not None:
            return
        window = pipeline.subimage(corrected, self.build_subap)[4:16, 4:16]
        self.build_windows.append(window)
        if len(self.build_windows) < 1 << self.build_log:
            return
        self.build_result = pipeline.average_reference(self.build_windows, self.build_log)
        self.build_windows = []
        self.build_wait = self.build_swap_frames
        if self.build_wait == 0:
            self._finish_build()

    def _finish_build(self):
        self.references[self.ref_active ^ 1] = self.build_result
        self.build_result = None
        self.build_busy = False
        self.build_done = True
        self.ref_pending = True
