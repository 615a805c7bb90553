import re
from dataclasses import dataclass

from . import sensor

VERSION = 2
QUALIFIER = 0xF

CONTROL = 0
STATUS = 1
RESEND = 2

READ = 0
WRITE = 1
READ_PORT = 2
WRITE_PORT = 3

SUCCESS = 0x0
BAD_HEADER = 0x1
READ_ERROR = 0x4
WRITE_ERROR = 0x5
REQUEST = 0xF

MAX_WORDS = 368
MAX_BYTES = 4 * MAX_WORDS
STATUS_WORDS = 16
LAST_ID = 0xFFFF

RESET_REQUEST = 0x0A00
RESET_PROCESSING = 1 << 0
RESET_PIXEL = 1 << 1
RESET_SDRAM = 1 << 2
RESET_ETHERNET = 1 << 3
RESET_NAMES = {"processing": RESET_PROCESSING, "pixel": RESET_PIXEL, "sdram": RESET_SDRAM,
               "ethernet": RESET_ETHERNET}

NETWORK_FIRST = 0x0B00
NETWORK_LAST = 0x0CFF


def next_id(packet_id):
    return 1 if packet_id >= LAST_ID else packet_id + 1


def previous_id(packet_id):
    return LAST_ID if packet_id <= 1 else packet_id - 1


# words and bytes
def to_bytes(words):
    return b"".join((word & 0xFFFF_FFFF).to_bytes(4, "big") for word in words)


def from_bytes(data):
    data = bytes(data)
    if len(data) % 4:
        raise ValueError("length is not a multiple of four bytes")
    return [int.from_bytes(data[index:index + 4], "big") for index in range(0, len(data), 4)]


# packet header
@dataclass(frozen=True)
class PacketHeader:
    version: int
    packet_id: int
    qualifier: int
    packet_type: int


def packet_header(packet_id, packet_type):
    if not 0 <= packet_id <= LAST_ID:
        raise ValueError(f"packet ID {packet_id} out of range")
    return VERSION << 28 | packet_id << 8 | QUALIFIER << 4 | packet_type


def parse_packet_header(word):
    return PacketHeader(word >> 28 & 0xF, word >> 8 & 0xFFFF, word >> 4 & 0xF, word & 0xF)


# transactions
@dataclass(frozen=True)
class TransactionHeader:
    version: int
    transaction_id: int
    words: int
    kind: int
    info: int


def transaction_header(transaction_id, words, kind, info=REQUEST):
    return VERSION << 28 | (transaction_id & 0xFFF) << 16 | (words & 0xFF) << 8 | (kind & 0xF) << 4 | info & 0xF


def parse_transaction_header(word):
    return TransactionHeader(word >> 28 & 0xF, word >> 16 & 0xFFF, word >> 8 & 0xFF, word >> 4 & 0xF, word & 0xF)


@dataclass(frozen=True)
class Transaction:
    kind: int
    address: int
    data: tuple = ()
    count: int = 0
    transaction_id: int = 0

    @property
    def words(self):
        return len(self.data) if self.kind in (WRITE, WRITE_PORT) else self.count

    def encode(self):
        if not 1 <= self.words <= 255:
            raise ValueError(f"{self.words} words in one transaction")
        header = transaction_header(self.transaction_id, self.words, self.kind)
        return [header, self.address & 0xFFFF_FFFF] + [value & 0xFFFF_FFFF for value in self.data]


@dataclass(frozen=True)
class Result:
    kind: int
    transaction_id: int
    info: int
    words: int
    data: tuple = ()

    def encode(self):
        return [transaction_header(self.transaction_id, self.words, self.kind, self.info)] + list(self.data)


def control_packet(packet_id, transactions):
    words = [packet_header(packet_id, CONTROL)]
    for transaction in transactions:
        words += transaction.encode()
    return words


def status_request():
    return [packet_header(0, STATUS)] + [0] * (STATUS_WORDS - 1)


def resend_request(packet_id):
    return [packet_header(packet_id, RESEND)]


def control_response(packet_id, results):
    words = [packet_header(packet_id, CONTROL)]
    for result in results:
        words += result.encode()
    return words


def parse_response(words):
    header = parse_packet_header(words[0])
    results = []
    index = 1
    while index < len(words):
        fields = parse_transaction_header(words[index])
        count = fields.words if fields.kind in (READ, READ_PORT) else 0
        data = tuple(words[index + 1:index + 1 + count])
        results.append(Result(fields.kind, fields.transaction_id, fields.info, fields.words, data))
        index += 1 + count
    return header, results


# status reply
@dataclass(frozen=True)
class StatusReply:
    next_id: int
    reset: bool
    unsynchronized: bool
    dropped: int
    resent: int
    processing_resets: int


def status_reply(next_id, reset, unsynchronized, dropped, resent, processing_resets):
    words = [packet_header(0, STATUS), MAX_BYTES, 1, packet_header(next_id, CONTROL),
             int(bool(reset)) | int(bool(unsynchronized)) << 1, dropped & 0xFFFF_FFFF, resent & 0xFFFF_FFFF,
             processing_resets & 0xFFFF]
    return words + [0] * (STATUS_WORDS - len(words))


def parse_status_reply(words):
    if len(words) != STATUS_WORDS or parse_packet_header(words[0]).packet_type != STATUS:
        raise ValueError("not a status reply")
    return StatusReply(parse_packet_header(words[3]).packet_id, bool(words[4] & 1), bool(words[4] & 2),
                       words[5], words[6], words[7] & 0xFFFF)


class Target:
    """Protocol state of the register protocol unit, one datagram at a time.

    registers answers the processing-domain slaves: ``read(address)`` gives
    the value or None for an error, ``write(address, data)`` gives False for
    an error. Both error kinds (bus error, error response of the slave) give
    info code 0x4 or 0x5. network, if given, answers the network and MAC
    groups in the same way. pulse is called with the RESET_REQUEST bits of
    the processing, pixel and SDRAM domains when they are issued.
    """

    def __init__(self, registers, network=None, pulse=None):
        self.registers = registers
        self.network = network
        self.pulse = pulse
        self.armed = 0
        self.held = False
        self.reset_ethernet()

    def reset_ethernet(self):
        self.expected = 1
        self.kept = None
        self.synchronized = False
        self.reset_flag = True
        self.dropped = 0
        self.resent = 0
        self.processing_resets = 0
        self.armed = 0

    def processing_reset(self):
        self.processing_resets = self.processing_resets + 1 & 0xFFFF

    def issue(self):
        """Issue the armed reset pulses, as after the response that armed them has left."""
        bits = self.armed
        self.armed = 0
        if bits & (RESET_PROCESSING | RESET_PIXEL | RESET_SDRAM):
            if bits & RESET_PROCESSING:
                self.processing_reset()
            if self.pulse is not None:
                self.pulse(bits & (RESET_PROCESSING | RESET_PIXEL | RESET_SDRAM))
        if bits & RESET_ETHERNET:
            self.reset_ethernet()
        return bits

    def status(self):
        return StatusReply(self.expected, self.reset_flag, not self.synchronized, self.dropped, self.resent,
                           self.processing_resets)

    def _drop(self):
        self.dropped = self.dropped + 1 & 0xFFFF_FFFF
        return None

    def _replay(self):
        self.resent = self.resent + 1 & 0xFFFF_FFFF
        return to_bytes(self.kept)

    def receive(self, datagram):
        """Answer one datagram of the register port, None if it is dropped."""
        datagram = bytes(datagram)
        if not datagram or len(datagram) % 4 or len(datagram) > MAX_BYTES:
            return self._drop()
        words = from_bytes(datagram)
        header = parse_packet_header(words[0])
        if header.version != VERSION or header.qualifier != QUALIFIER or header.packet_type > RESEND:
            return self._drop()

        # a packet waits for armed pulses, is lost to an Ethernet pulse with the
        # receive FIFO, and meets the processing domain in reset after its pulse
        self.held = False
        if self.armed:
            bits = self.issue()
            if bits & RESET_ETHERNET:
                return None
            self.held = bool(bits & RESET_PROCESSING)

        if header.packet_type == STATUS:
            if len(words) < STATUS_WORDS:
                return self._drop()
            unsynchronized = not self.synchronized
            self.synchronized = True
            reply = status_reply(self.expected, self.reset_flag, unsynchronized, self.dropped, self.resent,
                                 self.processing_resets)
            return to_bytes(reply)

        previous = header.packet_id == previous_id(self.expected) and self.kept is not None
        if header.packet_type == RESEND:
            if self.synchronized and previous:
                return self._replay()
            return self._drop()

        if header.packet_id == 0:
            return to_bytes(self.execute(words))
        if not self.synchronized:
            return self._drop()
        if header.packet_id == self.expected:
            response = self.execute(words)
            self.kept = response
            self.expected = next_id(header.packet_id)
            self.reset_flag = False
            return to_bytes(response)
        if previous:
            return self._replay()
        return self._drop()

    # execution
    def _read(self, address):
        if address == RESET_REQUEST:
            return self.armed
        if NETWORK_FIRST <= address <= NETWORK_LAST:
            return None if self.network is None else self.network.read(address)
        return None if self.held else self.registers.read(address)

    def _write(self, address, data):
        if address == RESET_REQUEST:
            self.armed |= data & 0xF
            return True
        if NETWORK_FIRST <= address <= NETWORK_LAST:
            return False if self.network is None else self.network.write(address, data)
        return not self.held and self.registers.write(address, data)

    def execute(self, words):
        response = [words[0]]
        index = 1
        while index < len(words):
            word = words[index]
            fields = parse_transaction_header(word)
            failed = word & 0xFFFF_0000 | fields.kind << 4

            # header checks, then room in the response
            reads = fields.kind in (READ, READ_PORT)
            needed = 2 if reads else 2 + fields.words
            answer = 1 + (fields.words if reads else 0)
            if (fields.version != VERSION or fields.kind > WRITE_PORT or fields.words == 0
                    or index + needed > len(words) or len(response) + answer > MAX_WORDS):
                if len(response) < MAX_WORDS:
                    response.append(failed | BAD_HEADER)
                break

            base = words[index + 1]
            step = 1 if fields.kind in (READ, WRITE) else 0
            done = 0
            data = []
            for offset in range(fields.words):
                address = base + step * offset & 0xFFFF_FFFF
                if reads:
                    value = self._read(address)
                    if value is None:
                        break
                    data.append(value & 0xFFFF_FFFF)
                elif not self._write(address, words[index + 2 + offset]):
                    break
                done += 1
            if done < fields.words:
                response.append(failed | done << 8 | (READ_ERROR if reads else WRITE_ERROR))
                response += data
                break
            response.append(failed | done << 8 | SUCCESS)
            response += data
            index += needed
        return response


# register-bus case files
@dataclass(frozen=True)
class Event:
    action: str
    args: tuple
    line: int


@dataclass(frozen=True)
class Step:
    action: str
    name: str = None
    datagram: bytes = None
    expected: bytes = None
    detail: str = ""


class CaseError(ValueError):
    pass


class CaseRegisters:
    """Processing domain of a register-bus case: a Sensor with a reset window.

    While ``in_reset`` is set every access fails, as the crossing gives a bus
    error. ``fail_at`` resets the domain at the given access, counted from 1,
    which then fails.
    """

    def __init__(self):
        self.sensor = sensor.Sensor()
        self.in_reset = False
        self.fail_at = None
        self.accesses = 0
        self.on_reset = None

    def _access(self):
        self.accesses += 1
        if self.fail_at is not None and self.accesses == self.fail_at:
            self.fail_at = None
            self.reset()
            return False
        return not self.in_reset

    def reset(self):
        self.sensor.processing_reset()
        if self.on_reset is not None:
            self.on_reset()

    def read(self, address):
        return self.sensor.read(address) if self._access() else None

    def write(self, address, data):
        return self.sensor.write(address, data) if self._access() else False


def register_address(name):
    if name == "scratch":
        return sensor.SCRATCH
    if name == "reset_request":
        return RESET_REQUEST
    address = getattr(sensor, name.upper(), None)
    if not isinstance(address, int):
        raise CaseError(f"unknown register {name!r}")
    return address


def _values(text, register):
    if register == "reset_request":
        bits = 0
        for name in text.split(","):
            bits |= RESET_NAMES[name.strip()]
        return [bits]
    values = []
    for item in text.split(","):
        value, _, repeat = item.strip().partition("*")
        values += [int(value, 0)] * (int(repeat) if repeat else 1)
    return values


def parse_transaction(text, transaction_id):
    parts = text.split()
    kind, register = parts[0], parts[1]
    address = register_address(register)
    if kind == "read":
        return Transaction(READ, address, count=1, transaction_id=transaction_id)
    if kind == "read-port":
        return Transaction(READ_PORT, address, count=int(parts[2]), transaction_id=transaction_id)
    data = tuple(_values(" ".join(parts[2:]), register))
    kinds = {"write": WRITE, "write-block": WRITE, "write-port": WRITE_PORT}
    if kind not in kinds:
        raise CaseError(f"unknown transaction {text!r}")
    return Transaction(kinds[kind], address, data, transaction_id=transaction_id)


def parse_packet(text):
    """Words of a case packet: ``control id=N T; ...``, ``status`` or ``resend id=N``."""
    text = text.strip()
    if text == "status":
        return status_request()
    match = re.fullmatch(r"resend id=(\d+)", text)
    if match:
        return resend_request(int(match.group(1)))
    match = re.fullmatch(r"control id=(\d+) (.*)", text)
    if not match:
        raise CaseError(f"unknown packet {text!r}")
    transactions = [parse_transaction(item, number) for number, item in enumerate(match.group(2).split(";"))]
    return control_packet(int(match.group(1)), transactions)


def _flag(text):
    return {"0": False, "1": True}[text]


def parse_expectation(text, request):
    """Words of a case response, or the StatusReply fields of a status reply.

    A response takes its transaction IDs and types from request, the words
    of the control packet that it answers.
    """
    text = text.strip()
    match = re.fullmatch(r"status-reply next=(\d+) reset=([01]) unsynchronized=([01]) processing=(\d+)", text)
    if match:
        return {"next_id": int(match.group(1)), "reset": _flag(match.group(2)),
                "unsynchronized": _flag(match.group(3)), "processing_resets": int(match.group(4))}
    match = re.fullmatch(r"response id=(\d+) (.*)", text)
    if not match:
        raise CaseError(f"unknown response {text!r}")
    packet_id = int(match.group(1))
    headers = []
    index = 1
    while index < len(request):
        fields = parse_transaction_header(request[index])
        headers.append(fields)
        index += 2 if fields.kind in (READ, READ_PORT) else 2 + fields.words
    results = []
    for number, item in enumerate(match.group(2).split(";")):
        parts = item.split()
        fields = headers[number]
        if parts[1] == "ok":
            data = tuple(_values(parts[2], "")) if len(parts) > 2 else ()
            results.append(Result(fields.kind, fields.transaction_id, SUCCESS, fields.words, data))
        elif parts[1] == "bus-error":
            done = int(parts[2].partition("=")[2])
            reads = fields.kind in (READ, READ_PORT)
            data = tuple(_values(parts[3], "")) if len(parts) > 3 else ()
            if len(data) != (done if reads else 0):
                raise CaseError(f"{item!r} needs the {done} words read before the error")
            results.append(Result(fields.kind, fields.transaction_id, READ_ERROR if reads else WRITE_ERROR, done, data))
        else:
            raise CaseError(f"unknown result {item!r}")
    return control_response(packet_id, results)


def parse_case(text):
    events = []
    for number, line in enumerate(text.splitlines(), start=1):
        line = line.partition("#")[0].strip()
        if not line:
            continue
        word, _, rest = line.partition(" ")
        if word in ("send", "dup"):
            name, _, body = rest.partition(" ")
            events.append(Event(word, (name, body.strip()), number))
        elif word in ("lose", "advance"):
            events.append(Event(word, (rest.strip(),), number))
        elif word == "deliver":
            match = re.fullmatch(r"(\w+)(?: ((?:during|after) \w+))?", rest.strip())
            if not match:
                raise CaseError(f"line {number}: bad delivery {rest!r}")
            events.append(Event(word, (match.group(1), match.group(2) or ""), number))
        elif word == "expect":
            events.append(Event(word, (rest.strip(),), number))
        elif word == "reset":
            match = re.fullmatch(r"(\w+)(?: during (\w+) word (\d+))?", rest.strip())
            if not match:
                raise CaseError(f"line {number}: bad reset {rest!r}")
            events.append(Event(word, (match.group(1), match.group(2), int(match.group(3) or 0)), number))
        elif line in ("wait pulse", "quiet"):
            events.append(Event(line.replace(" ", "_"), (), number))
        else:
            raise CaseError(f"line {number}: unknown event {line!r}")
    return events


class CaseRun:
    """A case carried out against the target model, with the steps for a testbench."""

    def __init__(self, text):
        self.events = parse_case(text)
        self.registers = CaseRegisters()
        self.target = Target(self.registers, pulse=self._pulse)
        self.flight = {}
        self.sent = {}
        self.pending = []
        self.outputs = []
        self.answers = {}
        self.steps = []
        self.pulse_window = False

    def _pulse(self, bits):
        if bits & RESET_PROCESSING:
            self.registers.sensor.processing_reset()
            self.registers.in_reset = self.pulse_window

    def _deliver(self, name, words, detail=""):
        datagram = to_bytes(words)
        self.steps.append(Step("deliver", name, datagram, detail=detail))
        if parse_packet_header(words[0]).packet_type == CONTROL:
            self.pending.append(words)
        answer = self.target.receive(datagram)
        if answer is None:
            return
        executing = self.answers.get(detail.removeprefix("during ")) if detail.startswith("during ") else None
        if parse_packet_header(words[0]).packet_type == STATUS and any(out is executing for out in self.outputs):
            self.outputs.insert(next(i for i, out in enumerate(self.outputs) if out is executing), answer)
        else:
            self.outputs.append(answer)
        self.answers[name] = answer

    def _request_for(self, packet_id):
        for index, words in enumerate(self.pending):
            if parse_packet_header(words[0]).packet_id == packet_id:
                return self.pending.pop(index)
        for words in reversed(list(self.sent.values())):
            header = parse_packet_header(words[0])
            if header.packet_type == CONTROL and header.packet_id == packet_id:
                return words
        raise CaseError(f"no control packet with ID {packet_id}")

    def _expect(self, event):
        text = event.args[0]
        if text == "none":
            if self.outputs:
                raise CaseError(f"line {event.line}: the model answered, the case expects none")
            self.steps.append(Step("expect_none"))
            return
        if not self.outputs:
            raise CaseError(f"line {event.line}: the model gave no datagram for {text!r}")
        answer = self.outputs.pop(0)
        if text.startswith("status-reply"):
            fields = parse_expectation(text, None)
            reply = parse_status_reply(from_bytes(answer))
            for key, value in fields.items():
                if getattr(reply, key) != value:
                    raise CaseError(f"line {event.line}: status reply {key} is {getattr(reply, key)}, "
                                    f"the case expects {value}")
            self.steps.append(Step("expect", expected=answer))
            return
        packet_id = int(re.match(r"response id=(\d+)", text).group(1))
        expected = to_bytes(parse_expectation(text, self._request_for(packet_id)))
        if expected != answer:
            raise CaseError(f"line {event.line}: the model answered {from_bytes(answer)}, "
                            f"the case expects {from_bytes(expected)}")
        self.steps.append(Step("expect", expected=expected))

    def _advance(self, last):
        if not self.target.synchronized:
            raise CaseError("advance needs a synchronized target")
        for _ in range(LAST_ID):
            if self.target.expected == last:
                return
            packet_id = self.target.expected
            words = control_packet(packet_id, [Transaction(READ, sensor.SCRATCH, count=1)])
            self.sent["advance"] = words
            self._deliver("advance", words)
            expected = to_bytes(control_response(packet_id, [
                Result(READ, 0, SUCCESS, 1, (self.registers.sensor.read(sensor.SCRATCH),))]))
            if self.outputs != [expected]:
                raise CaseError(f"advance: packet {packet_id} was not answered as expected")
            self.pending.pop()
            self.outputs.clear()
            self.steps.append(Step("expect", expected=expected))
        raise CaseError(f"advance {last}: the target never expects {last}")

    def run(self):
        faults = {}
        for event in self.events:
            if event.action == "reset" and event.args[1]:
                faults[event.args[1]] = event.args[2]

        for event in self.events:
            action = event.action
            if action == "send":
                name, body = event.args
                self.sent[name] = parse_packet(body)
                self.flight[name] = self.sent[name]
            elif action == "dup":
                name, copy = event.args[0], event.args[1]
                self.flight[copy] = self.flight[name]
                self.sent[copy] = self.flight[name]
            elif action == "lose":
                self.flight.pop(event.args[0])
            elif action == "deliver":
                name, detail = event.args
                words = self.flight.pop(name)
                if detail in ("during pulse", "after pulse"):
                    self.pulse_window = detail == "during pulse"
                    if self.target.issue() & RESET_ETHERNET:
                        self.steps.append(Step("ethernet_pulse"))
                    self.pulse_window = False
                if name in faults:
                    self.registers.accesses = 0
                    self.registers.fail_at = faults[name]
                    self.registers.on_reset = self.target.processing_reset
                self._deliver(name, words, detail)
                self.registers.in_reset = False
                self.registers.fail_at = None
                self.registers.on_reset = None
            elif action == "expect":
                self._expect(event)
            elif action == "reset":
                domain, during, word = event.args
                self.steps.append(Step("reset", domain, detail=f"during {during} word {word}" if during else ""))
                if during:
                    continue
                if domain == "ethernet":
                    self.target.reset_ethernet()
                    self.outputs.clear()
                elif domain == "processing":
                    self.registers.reset()
                    self.target.processing_reset()
                else:
                    raise CaseError(f"line {event.line}: unknown domain {domain!r}")
            elif action == "wait_pulse":
                bits = self.target.issue()
                self.steps.append(Step("wait_pulse"))
                if bits & RESET_ETHERNET:
                    self.steps.append(Step("ethernet_pulse"))
            elif action == "quiet":
                self.flight.clear()
                self.steps.append(Step("quiet"))
            elif action == "advance":
                self._advance(int(event.args[0]))
        if self.outputs:
            raise CaseError(f"{len(self.outputs)} datagrams of the model were not expected")
        return self.steps


def translate_case(text):
    """Steps of a register-bus case with exact datagram and response bytes.

    The case is carried out against the target model. Every field the case
    gives is compared with the model's answer, and the counters of a status
    reply (words 5 and 6), which the case files leave out, come from the
    model.
    """
    return CaseRun(text).run()
