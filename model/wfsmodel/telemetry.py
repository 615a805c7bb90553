from dataclasses import dataclass

import numpy as np

from .pipeline import FRAME, SLOPE_COLUMNS

TELEMETRY_TYPE = 0x0001
READOUT_TYPE = 0x0002
TELEMETRY_BYTES = 684
READOUT_BYTES = 492
NUMBER_KNOWN = 1 << 0
FLAG_WORDS = 9
FLAG_OVERRUN = 1 << 5
FLAG_SET = 1 << 6
PACKET_FLAGS = 0x1F

LINE_WORDS = FRAME // 2
FRAME_WORDS = FRAME * LINE_WORDS
CAPTURE_DEPTH = 582

CAP_CONTROL = 0x0800
CAP_FRAMES = 0x0801
CAP_STATUS = 0x0802
CAP_READ_FRAME = 0x0803
CAP_FIFO_PEAK = 0x0804
CAP_READ_LINES = 0x0805

CAPTURE_FIFO_DEPTH = 512

ARM = 1 << 0
ABORT = 1 << 1
READOUT = 1 << 2

STATUS_CAPTURING = 1 << 0
STATUS_READING = 1 << 1
STATUS_REFUSED = 1 << 2
STATUS_LOSS = 1 << 3
STATUS_ABORT = 1 << 4
STATUS_SDRAM_READY = 1 << 5
STATUS_SDRAM_RESET = 1 << 6


def _words(values):
    return b"".join((int(value) & 0xFFFF).to_bytes(2, "big") for value in values)


def _halves(data):
    return [int.from_bytes(data[index:index + 2], "big") for index in range(0, len(data), 2)]


def _signed(value):
    return (value ^ 0x8000) - 0x8000


# telemetry datagram
def telemetry_payload(pairs, set_index, count, overrun, payload):
    """Payload of the telemetry datagram of one frame.

    pairs are the frame's SlopePair records, payload the command packet
    payload words from p[0] (p[98], the CRC, may be included).
    """
    if len(payload) < 98:
        raise ValueError("payload must hold p[0] to p[97]")
    if len(pairs) > count:
        raise ValueError(f"{len(pairs)} slope pairs for {count} enabled subapertures")
    flags = payload[1] & PACKET_FLAGS | bool(overrun) * FLAG_OVERRUN | (set_index & 1) * FLAG_SET
    edge = 0
    flat = 0
    slopes = [0] * SLOPE_COLUMNS
    for pair in pairs:
        edge |= int(pair.edge) << pair.subap
        flat |= int(pair.flat) << pair.subap
        slopes[2 * pair.pair] = pair.x
        slopes[2 * pair.pair + 1] = pair.y
    fields = [TELEMETRY_TYPE, payload[0], flags, count]
    fields += [edge >> (16 * word) & 0xFFFF for word in range(FLAG_WORDS)]
    fields += [flat >> (16 * word) & 0xFFFF for word in range(FLAG_WORDS)]
    fields += slopes + list(payload[2:98])
    return _words(fields)


def frame_telemetry(result):
    """Telemetry payload of a Sensor FrameResult that has a packet."""
    if result.packet is None:
        raise ValueError("an aborted frame has no telemetry")
    payload = [result.packet[k % 3][k // 3 + 1] for k in range(99)]
    return telemetry_payload(result.slopes, result.set, result.count, result.overrun, payload)


@dataclass(frozen=True)
class Telemetry:
    frame: int
    flags: int
    count: int
    edge: int
    flat: int
    slopes: list
    commands: list


def parse_telemetry(data):
    if len(data) != TELEMETRY_BYTES:
        raise ValueError(f"telemetry payload of {len(data)} bytes")
    fields = _halves(data)
    if fields[0] != TELEMETRY_TYPE:
        raise ValueError(f"type {fields[0]:#06x}")
    edge = sum(word << (16 * index) for index, word in enumerate(fields[4:13]))
    flat = sum(word << (16 * index) for index, word in enumerate(fields[13:22]))
    slopes = [_signed(value) for value in fields[22:22 + SLOPE_COLUMNS]]
    commands = [_signed(value) for value in fields[22 + SLOPE_COLUMNS:]]
    return Telemetry(fields[1], fields[2], fields[3], edge, flat, slopes, commands)


# SDRAM words and readout datagrams
def sdram_words(raw):
    raw = np.asarray(raw, dtype=np.int64)
    if raw.shape != (FRAME, FRAME) or raw.min() < 0 or raw.max() > 4095:
        raise ValueError("raw frame must be 240x240 12-bit pixels")
    pairs = raw.reshape(FRAME, LINE_WORDS, 2)
    return (pairs[:, :, 0] << 16 | pairs[:, :, 1]).reshape(-1).astype(np.uint32)


def sdram_pixels(words):
    words = np.asarray(words, dtype=np.int64).reshape(FRAME, LINE_WORDS)
    pixels = np.stack([words >> 16 & 0xFFF, words & 0xFFF], axis=2)
    return pixels.reshape(FRAME, FRAME)


def sdram_address(frame_index, line=0, word=0):
    return FRAME_WORDS * frame_index + LINE_WORDS * line + word


def readout_payload(frame_index, line, count, number, pixels):
    """Payload of one readout line, number None for a frame whose number is unknown."""
    pixels = [int(value) for value in pixels]
    if len(pixels) != FRAME or min(pixels) < 0 or max(pixels) > 4095:
        raise ValueError("a line is 240 raw 12-bit pixels")
    known = number is not None
    fields = [READOUT_TYPE, frame_index, line, count, number if known else 0, known * NUMBER_KNOWN]
    return _words(fields + pixels)


def readout_datagrams(raw, frame_index, count, number):
    raw = np.asarray(raw, dtype=np.int64)
    return [readout_payload(frame_index, line, count, number, raw[line]) for line in range(FRAME)]


def readout_record(raw, frame_index, line, count, number):
    """Words of one line record on the readout stream from the capture path."""
    words = sdram_words(raw)[LINE_WORDS * line:LINE_WORDS * (line + 1)]
    known = number is not None
    header = [(frame_index & 0x3FF) << 16 | line & 0xFF,
              (count & 0x3FF) << 16 | (number if known else 0) & 0xFFFF,
              int(known) << 16]
    return header + [int(word) for word in words]


class Capture:
    """Capture state and the CAP_* registers.

    Frame events come from the pixel domain in order: ``frame_start``, then
    ``frame_end`` for a frame that the receiver completed or ``frame_abort``.
    ``frame_end`` takes the number that the processing domain gave the frame
    at its frame start, or None when the processing domain never started it.
    The capture and readout state, the count and bits 0, 1 and 3 to 6 of
    CAP_STATUS belong to the SDRAM domain. CAP_FRAMES, CAP_READ_FRAME, bit 2
    and the view of the camera loss belong to the processing domain.
    """

    def __init__(self):
        self.armed = False
        self.storing = False
        self.partial = False
        self.target = 1
        self.reading = False
        self.reading_frame = 0
        self.reading_count = 0
        self.read_lines = 0
        self.ended = 0
        self.sdram_ready = False
        self.contents_valid = True
        self.stored = []
        self.numbers = []
        self.fifo_peak = 0
        self.processing_reset()

    def processing_reset(self):
        self.frames = 1
        self.read_frame = 0
        self.refused = False
        self.lost = False

    @property
    def capturing(self):
        return self.armed or self.storing

    @property
    def complete(self):
        return len(self.stored)

    @property
    def status(self):
        return self.ended | self.refused * STATUS_REFUSED

    # registers
    def read(self, address):
        if address == CAP_CONTROL:
            return 0
        if address == CAP_FIFO_PEAK:
            return self.fifo_peak
        if address == CAP_FRAMES:
            return self.frames
        if address == CAP_STATUS:
            return (self.capturing * STATUS_CAPTURING | self.reading * STATUS_READING | self.status
                    | self.sdram_ready * STATUS_SDRAM_READY | self.complete << 16)
        if address == CAP_READ_FRAME:
            return self.read_frame
        if address == CAP_READ_LINES:
            return self.read_lines
        return None

    def write(self, address, data):
        """Register write, False for a refused write (error response and refused-write flag)."""
        if address == CAP_FRAMES:
            if not 1 <= data <= CAPTURE_DEPTH:
                return self._refuse()
            self.frames = data
            return True
        if address == CAP_READ_FRAME:
            if data >= CAPTURE_DEPTH:
                return self._refuse()
            self.read_frame = data
            return True
        if address != CAP_CONTROL:
            raise ValueError(f"{address:#06x} is not a writable capture register")
        command = data & (ARM | ABORT | READOUT)
        if command & (command - 1):
            return self._refuse()
        if command == ABORT and self.capturing:
            self._end(STATUS_ABORT)
        if command == ARM:
            return self._arm()
        if command == READOUT:
            return self._request_readout()
        return True

    def _refuse(self):
        self.refused = True
        return False

    def _arm(self):
        if self.capturing or self.reading or not self.sdram_ready:
            return self._refuse()
        self.refused = False
        self.ended = 0
        self.stored = []
        self.numbers = []
        self.fifo_peak = 0
        self.target = self.frames
        self.armed = True
        self.storing = False
        self.partial = False
        self.contents_valid = True
        if self.lost:
            self._end(STATUS_LOSS)
        return True

    def _request_readout(self):
        if self.capturing or self.reading or not self.sdram_ready or self.read_frame >= self.complete:
            return self._refuse()
        self.refused = False
        self.reading = True
        self.reading_frame = self.read_frame
        self.reading_count = self.complete
        self.read_lines = 0
        return True

    def _end(self, reason):
        self.armed = False
        self.storing = False
        self.partial = False
        self.ended |= reason

    # pixel-domain frame events
    def frame_start(self):
        if self.armed:
            self.armed = False
            self.storing = True
        self.partial = self.storing

    def frame_end(self, raw, number):
        if not self.partial:
            return
        self.stored.append(np.asarray(raw, dtype=np.uint16).copy())
        self.numbers.append(None if number is None else number & 0xFFFF)
        self.partial = False
        if self.complete == self.target:
            self.storing = False

    def frame_abort(self):
        self.partial = False

    def fifo_overflow(self):
        """The capture FIFO filled under a frame. The frame is discarded like
        an aborted one, and the SDRAM side has seen every entry in use.
        Only the overflow sets the peak here, because the fill of a stream
        that keeps up depends on the clocks' phases."""
        if self.partial:
            self.fifo_peak = CAPTURE_FIFO_DEPTH
        self.partial = False

    def frame(self, raw, number, complete=True):
        self.frame_start()
        if complete:
            self.frame_end(raw, number)
        else:
            self.frame_abort()

    # processing-domain view of the camera
    def camera_lost(self):
        self.lost = True
        if self.capturing:
            self._end(STATUS_LOSS)

    # SDRAM domain
    def sdram_initialized(self):
        self.sdram_ready = True

    def sdram_reset(self):
        """A capture or readout ends with bit 6, the count is kept and the contents are no longer guaranteed."""
        if self.capturing or self.reading:
            self._end(STATUS_SDRAM_RESET)
        self.reading = False
        self.sdram_ready = False
        self.contents_valid = False

    # readout
    def readout(self):
        """Datagram payloads of the accepted readout request, lines 0 to 239."""
        if not self.reading:
            raise RuntimeError("no readout runs")
        index = self.reading_frame
        return readout_datagrams(self.stored[index], index, self.reading_count, self.numbers[index])

    def readout_progress(self, lines):
        self.read_lines = lines

    def readout_done(self):
        self.read_lines = FRAME
        self.reading = False
