#!/usr/bin/env python3
import argparse
import os
import random
import subprocess
import sys

import stack_reference as ref
from stack_reference import OWN_MAC, OWN_IP, REGISTER_PORT, BROADCAST

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

HOST_MAC = 0x00_11_22_33_44_55
HOST_IP = 0xC0A80102
HOST_PORT = 40000
OTHER_IP = 0xC0A80163


class Script:
    def __init__(self):
        self.lines = []

    def add(self, *words):
        self.lines.append(" ".join(str(w) for w in words))

    def frame(self, data):
        self.add("frame", ref.pad(data).hex())

    def read(self, address):
        self.add("read", hex(address))

    def write(self, address, value):
        self.add("write", hex(address), hex(value))

    def counters(self):
        for address in ref.COUNTERS:
            self.read(address)

    def response(self, control, words, mac=HOST_MAC, ip=HOST_IP, port=HOST_PORT, count=None):
        self.add("response", control, len(words) if count is None else count, hex(mac), hex(ip), port,
                 *[hex(w) for w in words])

    def packet(self, words):
        self.add("packet", *[hex(w) for w in words])

    def slopes(self, number, frame, end=True):
        for e, (subap, x, y, edge, flat) in enumerate(frame["pairs"]):
            self.add("slope", number, frame["set"], 0, e, x & 0xFFFF, y & 0xFFFF, subap, int(edge), int(flat), 0)
        if end:
            self.add("slope", number, frame["set"], 1, 0, 0, 0, 0, 0, 0, int(frame["overrun"]))


class Log:
    def __init__(self, text):
        self.tx, self.requests, self.sent, self.reads, self.writes = [], [], [], [], []
        self.own, self.violations, self.marks, self.cuts, self.releases = [], [], {}, [], []
        self.announces, self.discarded = [], []
        for line in text.splitlines():
            w = line.split()
            if not w:
                continue
            if w[0] == "tx":
                frame = (int(w[1]), int(w[2]), bytes.fromhex(w[3]))
                # announcements are checked on their own, every other test ignores them
                if frame[2][12:14] == b"\x08\x06" and frame[2][20:22] == b"\x00\x01":
                    self.announces.append(frame)
                else:
                    self.tx.append(frame)
            elif w[0] == "discarded":
                self.discarded.append((int(w[1]), int(w[2]), bytes.fromhex(w[3])))
            elif w[0] == "request":
                words = [int(w[6][i:i + 8], 16) for i in range(0, len(w[6]), 8)]
                self.requests.append(dict(cycle=int(w[1]), bytes=int(w[2]), mac=int(w[3], 16),
                                          ip=int(w[4], 16), port=int(w[5]), words=words))
            elif w[0] == "response_sent":
                self.sent.append(int(w[1]))
            elif w[0] == "read":
                self.reads.append(dict(cycle=int(w[1]), address=int(w[2], 16), data=int(w[3], 16),
                                       error=int(w[4]), latency=int(w[5])))
            elif w[0] == "write":
                self.writes.append(dict(cycle=int(w[1]), address=int(w[2], 16), error=int(w[4]),
                                        latency=int(w[5])))
            elif w[0] == "own":
                self.own.append((int(w[1]), int(w[2], 16), int(w[3], 16), int(w[4])))
            elif w[0] == "mark":
                self.marks[w[1]] = int(w[2])
            elif w[0] == "tx_cut":
                self.cuts.append(int(w[1]))
            elif w[0] == "eth_release":
                self.releases.append(int(w[1]))
            elif w[0].startswith("violation"):
                self.violations.append(line)

    def counters(self):
        values = {}
        for read in self.reads:
            if read["address"] in ref.COUNTERS:
                values[ref.COUNTERS[read["address"]]] = read["data"]
        return values


class Test:
    def __init__(self, name, binary, build, seed):
        self.name, self.binary, self.build, self.seed = name, binary, build, seed
        self.failures = []

    def run(self, script):
        path = os.path.join(self.build, self.name + ".script")
        log_path = os.path.join(self.build, self.name + ".log")
        with open(path, "w") as f:
            f.write("\n".join(script.lines) + "\n")
        if os.path.exists(log_path):
            os.remove(log_path)
        try:
            result = subprocess.run([self.binary, path, log_path, str(self.seed)], capture_output=True,
                                    text=True, timeout=600)
        except subprocess.TimeoutExpired:
            self.check(False, "simulation timed out")
            return Log("")
        self.check(os.path.exists(log_path), "no log written")
        text = open(log_path).read() if os.path.exists(log_path) else ""
        log = Log(text)
        self.check(result.returncode == 0, f"bench exit {result.returncode}: {log.violations[:3]}")
        self.check("end " in text, "bench did not reach its end")
        return log

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)

    def frames(self, log, expected, label="tx"):
        got = [frame for _, _, frame in log.tx]
        self.check(len(got) == len(expected), f"{label}: {len(got)} frames sent, {len(expected)} expected")
        for i, (a, b) in enumerate(zip(got, expected)):
            if a != b:
                first = next((k for k in range(min(len(a), len(b))) if a[k] != b[k]), min(len(a), len(b)))
                self.check(False, f"{label} frame {i}: differs from byte {first} (lengths {len(a)}, {len(b)})")

    def counters(self, log, expected):
        values = log.counters()
        self.check(len(values) == len(ref.COUNTERS), "counters not all read")
        for name in ref.COUNTERS.values():
            want = expected.get(name, 0)
            if values.get(name) != want:
                self.check(False, f"counter {name} is {values.get(name)}, expected {want}")


def expected_counts(frames):
    counts = {}
    for frame in frames:
        kind = ref.classify(ref.pad(frame))
        name = "taken" if kind in ("arp", "icmp", "register") else kind
        counts[name] = counts.get(name, 0) + 1
    return counts


def arp_request(target_ip, sender_mac=HOST_MAC, sender_ip=HOST_IP, destination=BROADCAST):
    return ref.ethernet(destination, sender_mac, 0x0806, ref.arp(1, sender_mac, sender_ip, 0, target_ip))


def echo_request(data, identifier=0x1234, sequence=1, destination_ip=OWN_IP, destination_mac=OWN_MAC):
    return ref.ethernet(destination_mac, HOST_MAC, 0x0800,
                        ref.ipv4(HOST_IP, destination_ip, 1, ref.icmp_echo(8, identifier, sequence, data)))


def register_datagram(payload, port=REGISTER_PORT, destination_ip=OWN_IP, destination_mac=OWN_MAC,
                      source_port=HOST_PORT, **ip_options):
    return ref.ethernet(destination_mac, HOST_MAC, 0x0800,
                        ref.ipv4(HOST_IP, destination_ip, 17, ref.udp(source_port, port, payload), **ip_options))


def words_of(payload):
    padded = payload + bytes(-len(payload) % 4)
    return [int.from_bytes(padded[i:i + 4], "big") for i in range(0, len(padded), 4)]


# tests

def test_arp(t):
    own = arp_request(OWN_IP)
    foreign = arp_request(OTHER_IP)
    s = Script()
    s.frame(own)
    s.frame(foreign)
    s.add("quiet")
    s.counters()
    log = t.run(s)
    t.check(ref.classify(ref.pad(own)) == "arp" and ref.classify(ref.pad(foreign)) == "protocol",
            "reference classification of the ARP requests")
    t.frames(log, [ref.arp_reply(HOST_MAC, HOST_IP)])
    counts = expected_counts([own, foreign])
    counts["arp_replies"] = 1
    t.counters(log, counts)


def test_icmp(t):
    rng = random.Random(7)
    sizes = [0, 1, 1472]
    requests, replies = [], []
    for n, size in enumerate(sizes):
        data = bytes(rng.randrange(256) for _ in range(size))
        requests.append(echo_request(data, identifier=0x4000 + n, sequence=n + 1))
        replies.append(ref.icmp_reply(HOST_MAC, HOST_IP, 0x4000 + n, n + 1, data))
    s = Script()
    s.add("rx_gaps", 1)
    s.add("tx_stalls", 1)
    for frame in requests:
        s.frame(frame)
        s.add("quiet")
    s.counters()
    log = t.run(s)
    t.frames(log, replies)
    counts = expected_counts(requests)
    counts["icmp_replies"] = len(sizes)
    t.counters(log, counts)


def test_drops(t):
    payload = bytes(range(100))
    frames = {
        "bad IP checksum": register_datagram(payload, bad_checksum=True),
        "bad total length": register_datagram(payload, total=20 + 8 + len(payload) + 10),
        "short total length": register_datagram(payload, total=20 + 8 + len(payload) - 10),
        "header length 6": register_datagram(payload, version_length=0x46),
        "fragment, more fragments": register_datagram(payload, flags=0x2000),
        "fragment, offset": register_datagram(payload, flags=0x0010),
        "foreign MAC": register_datagram(payload, destination_mac=0x02_00_00_00_00_99),
        "foreign IP": register_datagram(payload, destination_ip=OTHER_IP),
        "foreign IP, bad checksum": register_datagram(payload, destination_ip=OTHER_IP, bad_checksum=True),
        "foreign IP, fragment": register_datagram(payload, destination_ip=OTHER_IP, flags=0x2000),
        "IPv6 EtherType": ref.ethernet(OWN_MAC, HOST_MAC, 0x86DD, payload),
        "other UDP port": register_datagram(payload, port=REGISTER_PORT + 1),
        "echo reply": ref.ethernet(OWN_MAC, HOST_MAC, 0x0800,
                                   ref.ipv4(HOST_IP, OWN_IP, 1, ref.icmp_echo(0, 1, 1, b"ab"))),
    }
    wanted = {"bad IP checksum": "header", "bad total length": "header", "short total length": "header",
              "header length 6": "header", "fragment, more fragments": "fragment",
              "fragment, offset": "fragment", "foreign MAC": "address", "foreign IP": "address",
              "foreign IP, bad checksum": "address", "foreign IP, fragment": "address",
              "IPv6 EtherType": "protocol", "other UDP port": "protocol", "echo reply": "protocol"}
    for name, frame in frames.items():
        t.check(ref.classify(ref.pad(frame)) == wanted[name], f"reference classifies {name} wrongly")
    s = Script()
    for frame in frames.values():
        s.frame(frame)
    s.add("quiet")
    s.counters()
    log = t.run(s)
    t.frames(log, [])
    t.check(not log.requests, "a dropped datagram reached the register protocol")
    t.counters(log, expected_counts(list(frames.values())))


def test_register(t):
    rng = random.Random(11)
    payloads = [bytes(rng.randrange(256) for _ in range(n)) for n in (12, 5, 1472, 0)]
    s = Script()
    # one datagram at a time, as from a host with one packet in flight
    for p in payloads:
        s.frame(register_datagram(p))
        s.add("quiet")
    response = [0x200000F0, 0x20000100, 0x12345678]
    s.response(1, response)
    s.add("quiet")

    # a full input: one datagram waits in the request buffer, the others are
    # dropped, and an echo request is not held back by it
    s.add("request_ready", 0)
    busy = [bytes([n] * 8) for n in range(3)]
    for p in busy:
        s.frame(register_datagram(p))
    s.frame(echo_request(b"not held"))
    s.add("wait", 3000)
    s.add("request_ready", 1)
    s.add("quiet")

    # a malformed response is dropped and still reported
    s.response(1, [1, 2], count=5)
    s.add("quiet")
    s.counters()
    log = t.run(s)

    expected = payloads + busy[:1]
    t.check(len(log.requests) == len(expected), f"{len(log.requests)} requests, {len(expected)} expected")
    for request, p in zip(log.requests, expected):
        t.check(request["bytes"] == len(p), f"request_bytes {request['bytes']} for {len(p)}")
        t.check(request["words"] == (words_of(p) or [0]), f"request words of a {len(p)}-byte datagram differ")
        t.check((request["mac"], request["ip"], request["port"]) == (HOST_MAC, HOST_IP, HOST_PORT),
                "request source differs")
    payload = b"".join(w.to_bytes(4, "big") for w in response)
    t.frames(log, [ref.udp_frame(HOST_MAC, HOST_IP, REGISTER_PORT, HOST_PORT, payload),
                   ref.icmp_reply(HOST_MAC, HOST_IP, 0x1234, 1, b"not held")])
    t.check(len(log.sent) == 2, f"{len(log.sent)} response_sent pulses, 2 expected")
    if log.tx and log.sent:
        # the MAC model is busy for the padding, 4 FCS and 12 gap cycles after the last byte
        tail = max(0, 60 - len(log.tx[0][2])) + 16
        t.check(log.sent[0] >= log.tx[0][1] + tail, "response_sent before the MAC went idle")
        t.check(log.sent[0] <= log.tx[0][1] + tail + 3, "response_sent late")
    counts = {"taken": 6, "busy": 2, "icmp_replies": 1}
    t.counters(log, counts)


def test_apply(t):
    new_mac = 0x02_00_00_00_BE_EF
    new_ip = 0xC0A80121
    new_port = 50111
    s = Script()
    s.write(0x0B00, new_mac >> 32)
    s.write(0x0B01, new_mac & 0xFFFFFFFF)
    s.write(0x0B02, new_ip)
    s.write(0x0B03, new_port)
    for address in (0x0B00, 0x0B01, 0x0B02, 0x0B03, 0x0B04):
        s.read(address)
    s.write(0x0B04, 1)
    s.frame(echo_request(b"early", destination_ip=new_ip, destination_mac=new_mac))
    s.add("quiet")
    s.add("mark", "status")
    s.response(0, [0x200000F1])
    s.add("quiet")
    s.add("mark", "control")
    s.response(1, [0x200001F0])
    s.add("quiet")
    s.frame(echo_request(b"late", destination_ip=new_ip, destination_mac=new_mac))
    s.frame(arp_request(OWN_IP))
    s.frame(arp_request(new_ip))
    s.frame(register_datagram(b"\x20\x00\x02\xf0", port=new_port, destination_ip=new_ip, destination_mac=new_mac))
    s.add("quiet")
    s.counters()
    log = t.run(s)
    staged = [r["data"] for r in log.reads if 0x0B00 <= r["address"] <= 0x0B04]
    t.check(staged == [new_mac >> 32, new_mac & 0xFFFFFFFF, new_ip, new_port, 0], "staged read-back differs")
    expected = [
        ref.udp_frame(HOST_MAC, HOST_IP, REGISTER_PORT, HOST_PORT, (0x200000F1).to_bytes(4, "big")),
        ref.udp_frame(HOST_MAC, HOST_IP, REGISTER_PORT, HOST_PORT, (0x200001F0).to_bytes(4, "big")),
        ref.icmp_reply(HOST_MAC, HOST_IP, 0x1234, 1, b"late", own_mac=new_mac, own_ip=new_ip),
        ref.arp_reply(HOST_MAC, HOST_IP, own_mac=new_mac, own_ip=new_ip),
    ]
    t.frames(log, expected)
    changes = log.own[1:]
    t.check(len(changes) == 1, f"{len(changes)} address changes, 1 expected")
    t.check(len(log.sent) == 2, "two response_sent pulses expected")
    if changes and len(log.sent) == 2:
        t.check(changes[0][1:] == (new_mac, new_ip, new_port), "applied addresses differ")
        t.check(log.sent[0] < changes[0][0], "applied at the status reply")
        t.check(changes[0][0] == log.sent[1], "not applied at the end of the control response")
    t.check(len(log.requests) == 1 and log.requests[0]["port"] == HOST_PORT, "request to the new port missing")
    t.counters(log, {"taken": 3, "address": 1, "protocol": 1, "arp_replies": 1, "icmp_replies": 1})


def telemetry_frames(rng, count, number):
    subaps = sorted(rng.sample(range(144), count))
    pairs = [(k, rng.randrange(-32768, 32768), rng.randrange(-32768, 32768), rng.random() < 0.2,
              rng.random() < 0.2) for k in subaps]
    return dict(set=number % 2, overrun=number % 3 == 0, pairs=pairs)


def packet_words(rng, number, flags):
    return [number, flags] + [rng.randrange(65536) for _ in range(96)] + [rng.randrange(65536)]


TLM_MAC = 0x00_AA_BB_CC_DD_EE
TLM_IP = 0xC0A80150


def setup_telemetry(s, on=1, mac=TLM_MAC, ip=TLM_IP, port=None, readout_port=None):
    s.write(0x0B05, mac >> 32)
    s.write(0x0B06, mac & 0xFFFFFFFF)
    s.write(0x0B07, ip)
    if port is not None:
        s.write(0x0B08, port)
    if readout_port is not None:
        s.write(0x0B09, readout_port)
    s.write(0x0B0A, on)
    s.write(0x0B04, 2)
    # the settings apply between frames, after the announcement that follows the reset
    s.add("quiet")


def telemetry_frame(payload):
    return ref.udp_frame(TLM_MAC, TLM_IP, ref.TELEMETRY_PORT, ref.TELEMETRY_PORT, payload)


def test_telemetry(t):
    rng = random.Random(23)
    s = Script()
    setup_telemetry(s)
    expected = []
    masks = [5, 112, 0, 37]
    for n, count in enumerate(masks):
        number = 10 + n
        frame = telemetry_frames(rng, count, number)
        packet = packet_words(rng, number, n % 5 | (1 << 1 if n == 3 else 0))
        s.slopes(number, frame)
        s.add("proc_idle", 200)
        s.packet(packet)
        s.add("proc_idle", 900)
        expected.append(telemetry_frame(ref.telemetry_payload(packet, frame)))
        if n == 1:
            # a watchdog packet gives no datagram
            s.packet(packet_words(rng, number, 0x25))
            s.add("proc_idle", 300)

    # overlapping frames: slopes of frame 21 begin before the packet of frame 20
    first = telemetry_frames(rng, 30, 20)
    second = telemetry_frames(rng, 40, 21)
    s.slopes(20, first)
    s.slopes(21, dict(second, pairs=second["pairs"][:10]), end=False)
    packet = packet_words(rng, 20, 0)
    s.packet(packet)
    s.add("proc_idle", 900)
    expected.append(telemetry_frame(ref.telemetry_payload(packet, first)))
    for e, pair in enumerate(second["pairs"][10:], start=10):
        subap, x, y, edge, flat = pair
        s.add("slope", 21, second["set"], 0, e, x & 0xFFFF, y & 0xFFFF, subap, int(edge), int(flat), 0)
    s.add("slope", 21, second["set"], 1, 0, 0, 0, 0, 0, 0, int(second["overrun"]))
    packet = packet_words(rng, 21, 8)
    s.packet(packet)
    s.add("proc_idle", 400)
    expected.append(telemetry_frame(ref.telemetry_payload(packet, second)))

    # an aborted frame leaves no slopes behind for the next packet with its number
    aborted = telemetry_frames(rng, 12, 22)
    s.slopes(22, aborted, end=False)
    s.add("slope", 22, 0, 2, 0, 0, 0, 0, 0, 0, 0)
    packet = packet_words(rng, 22, 0x8)
    s.packet(packet)
    s.add("proc_idle", 400)
    expected.append(telemetry_frame(ref.telemetry_payload(packet, None)))
    s.add("quiet")

    # telemetry off: nothing is built
    s.write(0x0B0A, 0)
    s.write(0x0B04, 2)
    s.add("wait", 10)
    s.packet(packet_words(rng, 23, 0))
    s.add("proc_idle", 400)
    s.add("quiet")
    s.counters()
    log = t.run(s)
    t.frames(log, expected)
    t.counters(log, {"telemetry_sent": len(expected)})


def test_telemetry_full(t):
    rng = random.Random(29)
    s = Script()
    setup_telemetry(s)
    s.add("tx_hold", 1)
    expected = []
    # one datagram in the sender's buffer and two in the FIFO, the fourth is dropped
    for number in range(30, 34):
        frame = telemetry_frames(rng, 3, number)
        packet = packet_words(rng, number, 0)
        s.slopes(number, frame)
        s.packet(packet)
        s.add("proc_idle", 600)
        if number < 33:
            expected.append(telemetry_frame(ref.telemetry_payload(packet, frame)))
    s.add("wait", 3500)
    s.read(ref.COUNTER_ADDRESS["telemetry_dropped"])
    s.add("tx_hold", 0)
    s.add("quiet")
    s.counters()
    log = t.run(s)
    t.frames(log, expected)
    t.check(log.reads and log.reads[0]["data"] == 1, "drop not counted while the FIFO was full")
    t.counters(log, {"telemetry_sent": 3, "telemetry_dropped": 1})


def test_telemetry_off_waiting(t):
    # Telemetry is switched off while one datagram waits in the sender, held
    # by the MAC before its start, and two in the FIFO: all three are dropped
    # uncounted, the FIFO's slots are released once each, and the next
    # datagram after telemetry is on again leaves.
    rng = random.Random(37)
    s = Script()
    setup_telemetry(s)
    s.add("tx_hold", 1)
    expected = []
    for number in range(50, 53):
        frame = telemetry_frames(rng, 3, number)
        packet = packet_words(rng, number, 0)
        s.slopes(number, frame)
        s.packet(packet)
        s.add("proc_idle", 600)
    s.write(0x0B0A, 0)
    s.write(0x0B04, 2)
    s.add("wait", 200)
    s.add("tx_hold", 0)
    s.add("quiet")
    # the FIFO takes a new datagram after the drops
    s.write(0x0B0A, 1)
    s.write(0x0B04, 2)
    s.add("wait", 200)
    frame = telemetry_frames(rng, 5, 53)
    packet = packet_words(rng, 53, 0)
    s.slopes(53, frame)
    s.packet(packet)
    s.add("proc_idle", 900)
    expected.append(telemetry_frame(ref.telemetry_payload(packet, frame)))
    s.add("quiet")
    s.counters()
    log = t.run(s)
    t.frames(log, expected)
    t.counters(log, {"telemetry_sent": 1})


READOUT_NUMBER = 0xA5F3


def readout_line(rng, line, number=READOUT_NUMBER):
    pixels = [rng.randrange(4096) for _ in range(240)]
    return pixels, ref.readout_record(5, line, 17, number, pixels)


def readout_udp(payload):
    return ref.udp_frame(TLM_MAC, TLM_IP, ref.READOUT_PORT, ref.READOUT_PORT, payload)


def readout_frame(pixels, line, number=READOUT_NUMBER):
    return readout_udp(ref.readout_payload(5, line, 17, number, pixels))


def test_priority(t):
    rng = random.Random(31)
    s = Script()
    setup_telemetry(s)
    s.add("tx_hold", 1)
    lines = [readout_line(rng, n) for n in range(3)]
    s.add("readout", *[hex(w) for w in lines[0][1]])
    s.add("wait", 200)
    for _, words in lines[1:]:
        s.add("readout", *[hex(w) for w in words])
    s.frame(echo_request(b"ping"))
    frame = telemetry_frames(rng, 4, 40)
    packet = packet_words(rng, 40, 0)
    s.slopes(40, frame)
    s.packet(packet)
    s.response(1, [0x200000F0])
    s.frame(arp_request(OWN_IP))
    s.add("wait", 3000)
    s.add("tx_hold", 0)
    s.add("quiet")

    # readout lines interleaved with later telemetry and responses
    more = [readout_line(rng, n) for n in range(3, 9)]
    for _, words in more:
        s.add("readout", *[hex(w) for w in words])
    s.add("tx_stalls", 1)
    packet2 = packet_words(rng, 41, 0)
    s.packet(packet2)
    s.response(1, [0x200000F2, 0x11111111])
    s.add("quiet")
    s.counters()
    log = t.run(s)

    order = [readout_frame(lines[0][0], 0),
             ref.udp_frame(HOST_MAC, HOST_IP, REGISTER_PORT, HOST_PORT, (0x200000F0).to_bytes(4, "big")),
             ref.arp_reply(HOST_MAC, HOST_IP),
             ref.icmp_reply(HOST_MAC, HOST_IP, 0x1234, 1, b"ping"),
             telemetry_frame(ref.telemetry_payload(packet, frame)),
             readout_frame(lines[1][0], 1),
             readout_frame(lines[2][0], 2)]
    got = [f for _, _, f in log.tx]
    held = got[:len(order)]
    t.check(held == order, "priority order after the hold differs: "
            + ",".join(str(order.index(f)) if f in order else "?" for f in held))
    rest = got[len(order):]
    tail_expected = ([telemetry_frame(ref.telemetry_payload(packet2, None))]
                     + [ref.udp_frame(HOST_MAC, HOST_IP, REGISTER_PORT, HOST_PORT,
                                      b"".join(w.to_bytes(4, "big") for w in (0x200000F2, 0x11111111)))]
                     + [readout_frame(p, 3 + n) for n, (p, _) in enumerate(more)])
    t.check(sorted(rest) == sorted(tail_expected), "interleaved frames differ")
    readouts = [f for f in rest if f in tail_expected[2:]]
    t.check(readouts == tail_expected[2:], "readout lines out of order")
    t.counters(log, {"taken": 2, "arp_replies": 1, "icmp_replies": 1, "telemetry_sent": 2,
                     "readout_sent": 9})


def test_reset(t):
    rng = random.Random(37)
    s = Script()
    # change the address, which the resets keep
    s.write(0x0B02, OTHER_IP)
    s.write(0x0B04, 1)
    s.response(1, [0x200000F0])
    s.add("quiet")
    # reset in the middle of a received frame
    s.frame(echo_request(bytes(rng.randrange(256) for _ in range(1000)), destination_ip=OTHER_IP))
    s.add("wait", 300)
    s.add("reset_eth", 12)
    s.read(0x0B02)
    s.counters()
    # an echo request right after the reset needs every byte position of the parser
    s.frame(echo_request(b"first", destination_ip=OTHER_IP))
    s.add("quiet")
    s.frame(arp_request(OTHER_IP))
    s.add("quiet")
    # reset in the middle of a sent frame, then a write in the first cycle after it
    s.frame(echo_request(bytes(rng.randrange(256) for _ in range(1000)), destination_ip=OTHER_IP))
    s.add("wait", 1400)
    s.add("reset_eth", 5)
    s.write(0x0B0A, 0)
    s.read(0x0B10)
    s.frame(echo_request(b"again", destination_ip=OTHER_IP))
    s.add("quiet")
    log = t.run(s)
    t.check(len(log.releases) == 3, "reset releases not seen")
    first_reads = [r for r in log.reads if r["address"] == 0x0B02]
    t.check(first_reads and first_reads[0]["data"] == OTHER_IP, "IP address not kept through the reset")
    if len(log.releases) >= 2 and first_reads:
        t.check(first_reads[0]["cycle"] - first_reads[0]["latency"] == log.releases[1],
                "access not presented in the first cycle after the reset")
    counts = log.counters()
    t.check(all(v == 0 for k, v in counts.items() if k != "taken"), "counters not cleared by the reset")
    t.check(len(log.cuts) == 1, f"{len(log.cuts)} frames cut by the reset, 1 expected")
    writes = [w for w in log.writes if w["address"] == 0x0B0A]
    if len(log.releases) == 3 and writes:
        t.check(writes[0]["cycle"] - writes[0]["latency"] == log.releases[2] and writes[0]["error"] == 0,
                "write in the first cycle after the reset failed")
    expected = [ref.udp_frame(HOST_MAC, HOST_IP, REGISTER_PORT, HOST_PORT, (0x200000F0).to_bytes(4, "big")),
                ref.icmp_reply(HOST_MAC, HOST_IP, 0x1234, 1, b"first", own_ip=OTHER_IP),
                ref.arp_reply(HOST_MAC, HOST_IP, own_ip=OTHER_IP),
                ref.icmp_reply(HOST_MAC, HOST_IP, 0x1234, 1, b"again", own_ip=OTHER_IP)]
    complete = [f for _, _, f in log.tx]
    t.check(complete == expected, f"frames around the resets differ ({len(complete)} sent)")


def test_proc_reset(t):
    rng = random.Random(41)
    s = Script()
    setup_telemetry(s)
    # frame 0 before the reset, its datagram cut by the reset while it is completed
    old = telemetry_frames(rng, 20, 0)
    packet = packet_words(rng, 0, 0)
    s.slopes(0, old)
    s.packet(packet)
    s.add("wait", 220)
    s.add("reset_proc", 6)
    s.add("wait", 100)
    # frame numbers restart at 0, so the new frame 0 must not see the old one
    new = telemetry_frames(rng, 9, 0)
    packet = packet_words(rng, 0, 0)
    s.slopes(0, new)
    s.packet(packet)
    s.add("quiet")
    s.counters()
    log = t.run(s)
    t.frames(log, [telemetry_frame(ref.telemetry_payload(packet, new))])
    t.counters(log, {"telemetry_sent": 1})


def test_telemetry_reset(t):
    rng = random.Random(43)
    s = Script()
    setup_telemetry(s)
    s.add("tx_hold", 1)
    for number in (60, 61):
        s.packet(packet_words(rng, number, 0))
        s.add("proc_idle", 600)
    s.add("wait", 1500)
    # the Ethernet reset empties the FIFO from both sides
    s.add("reset_eth", 8)
    s.add("tx_hold", 0)
    setup_telemetry(s)
    s.add("wait", 2000)
    expected = []
    for number in (62,):
        packet = packet_words(rng, number, 0)
        s.packet(packet)
        s.add("proc_idle", 900)
        expected.append(telemetry_frame(ref.telemetry_payload(packet, None)))
    s.add("quiet")
    # a processing reset while the two sides' pointers are not at zero
    s.add("reset_proc", 6)
    s.add("wait", 2000)
    packet = packet_words(rng, 0, 0)
    s.packet(packet)
    s.add("proc_idle", 400)
    s.add("quiet")
    expected.append(telemetry_frame(ref.telemetry_payload(packet, None)))
    s.counters()
    log = t.run(s)
    t.check(len(log.cuts) == 1, "the held datagram was not cut by the reset")
    t.frames(log, expected)
    t.counters(log, {"telemetry_sent": 2})


def test_readout_records(t):
    rng = random.Random(47)
    s = Script()
    setup_telemetry(s)
    lines = [readout_line(rng, n) for n in range(3)]
    short = lines[0][1][:100]
    long = lines[1][1] + [0xDEADBEEF] * 8
    s.add("readout", *[hex(w) for w in short])
    s.add("readout", *[hex(w) for w in long])
    s.add("readout", *[hex(w) for w in lines[2][1]])
    s.add("quiet")
    s.counters()
    log = t.run(s)
    # a short record is completed with zeros, a long one is cut at 123 words
    pixels = lines[0][0][:194] + [0] * 46
    t.frames(log, [readout_frame(pixels, 0), readout_frame(lines[1][0], 1), readout_frame(lines[2][0], 2)])
    t.counters(log, {"readout_sent": 3})


def test_readout_numbers(t):
    rng = random.Random(71)
    s = Script()
    setup_telemetry(s)
    expected = []

    # header fields at full width, pixel words with bits 31:28 and 15:12 set
    pixels = [rng.randrange(4096) for _ in range(240)]
    record = ref.readout_record(581, 239, 582, 0xFFFF, pixels)
    noisy = record[:3] + [word | rng.randrange(1, 16) << 28 | rng.randrange(1, 16) << 12 for word in record[3:]]
    s.add("readout", *[hex(w) for w in noisy])
    expected.append(readout_udp(ref.readout_payload(581, 239, 582, 0xFFFF, pixels)))

    # number 0 is known, an unknown number is 0 with flags bit 0 clear
    for line, number in ((1, 0), (2, None), (3, 0x0F0F)):
        pixels, record = readout_line(rng, line, number)
        s.add("readout", *[hex(w) for w in record])
        expected.append(readout_frame(pixels, line, number))

    # A record that ends early is completed with zero words, so the fields
    # of the words it has keep their place.
    zeros = [0] * 240
    cuts = {1: [2, 5, 11, 0, 0, 0], 2: [2, 5, 12, 17, 0x8421, 0], 3: [2, 5, 13, 17, 0x8421, 1]}
    for length, fields in cuts.items():
        _, record = readout_line(rng, 10 + length, 0x8421)
        s.add("readout", *[hex(w) for w in record[:length]])
        expected.append(readout_udp(ref.readout_fields(fields, zeros)))
    pixels, record = readout_line(rng, 14, 0x8421)
    s.add("readout", *[hex(w) for w in record[:64]])
    expected.append(readout_udp(ref.readout_fields([2, 5, 14, 17, 0x8421, 1], pixels[:122] + [0] * 118)))

    # a whole record after a cut one, then one cut after its first word again
    pixels, record = readout_line(rng, 15, 0x1234)
    s.add("readout", *[hex(w) for w in record])
    expected.append(readout_frame(pixels, 15, 0x1234))
    _, record = readout_line(rng, 16, 0x5678)
    s.add("readout", *[hex(w) for w in record[:1]])
    expected.append(readout_udp(ref.readout_fields([2, 5, 16, 0, 0, 0], zeros)))
    s.add("quiet")
    s.counters()
    log = t.run(s)
    t.frames(log, expected)
    t.counters(log, {"readout_sent": len(expected)})


def test_registers(t):
    s = Script()
    s.read(0x0B08)
    s.read(0x0B09)
    s.read(0x0B0A)
    s.read(0x0B0F)
    s.write(0x0B10, 5)
    s.write(0x0B08, 0x1234)
    s.read(0x0B08)
    s.read(0x0B1B)
    s.read(0x0B1C)
    log = t.run(s)
    got = [(r["data"], r["error"]) for r in log.reads]
    t.check(got == [(50002, 0), (50003, 0), (0, 0), (0, 1), (0x1234, 0), (0, 0), (0, 1)], f"register reads {got}")
    t.check([w["error"] for w in log.writes] == [1, 0], "write to a counter not refused")


def test_record_cut(t):
    rng = random.Random(53)
    s = Script()
    setup_telemetry(s)

    # Ethernet reset while the builder completes datagram 70: it must never leave
    s.packet(packet_words(rng, 70, 0))
    s.add("wait", 200)
    s.add("reset_eth", 8)
    s.add("proc_idle", 600)
    s.add("quiet")
    packet = packet_words(rng, 71, 0)
    s.packet(packet)
    s.add("proc_idle", 600)
    s.add("quiet")
    expected = [telemetry_frame(ref.telemetry_payload(packet, None))]

    # processing reset while the second of two held datagrams is in the MAC
    s.add("tx_hold", 1)
    for number in (72, 73):
        packet = packet_words(rng, number, 0)
        s.packet(packet)
        s.add("proc_idle", 500)
        expected.append(telemetry_frame(ref.telemetry_payload(packet, None)))
    s.add("wait", 1200)
    s.add("tx_hold", 0)
    s.add("wait", 1200)
    s.add("mark", "proc_reset")
    s.add("reset_proc", 6)
    s.add("quiet")

    # a readout record cut by a capture reset is abandoned, the next one is whole
    lines = [readout_line(rng, n) for n in range(3)]
    s.add("readout", *[hex(w) for w in lines[0][1]])
    s.add("quiet")
    s.add("readout", *[hex(w) for w in lines[1][1]])
    s.add("wait", 60)
    s.add("readout_cut", 20)
    s.add("wait", 100)
    s.add("readout", *[hex(w) for w in lines[2][1]])
    s.add("quiet")
    s.counters()
    log = t.run(s)
    expected += [readout_frame(lines[0][0], 0), readout_frame(lines[2][0], 2)]
    t.frames(log, expected)
    if len(log.tx) >= 3 and "proc_reset" in log.marks:
        start, end, _ = log.tx[2]
        t.check(start < log.marks["proc_reset"] < end, "processing reset not inside the held datagram")
    t.counters(log, {"telemetry_sent": 3, "readout_sent": 2})


def test_staged(t):
    rng = random.Random(59)
    other_mac = 0x00_12_34_56_78_9A
    other_ip = 0xC0A80151
    third_mac = 0x00_0C_0C_0C_0C_0C
    third_ip = 0xC0A80152
    s = Script()
    setup_telemetry(s)
    expected = []

    # staged writes change nothing until bit 1 of NET_APPLY
    s.write(0x0B05, other_mac >> 32)
    s.write(0x0B06, other_mac & 0xFFFFFFFF)
    s.write(0x0B07, other_ip)
    s.write(0x0B08, 40002)
    s.write(0x0B09, 40003)
    for address in range(0x0B05, 0x0B0B):
        s.read(address)
    packet = packet_words(rng, 80, 0)
    s.packet(packet)
    s.add("proc_idle", 600)
    s.add("quiet")
    expected.append(telemetry_frame(ref.telemetry_payload(packet, None)))
    s.write(0x0B04, 2)
    packet = packet_words(rng, 81, 0)
    s.packet(packet)
    s.add("proc_idle", 600)
    s.add("quiet")
    expected.append(ref.udp_frame(other_mac, other_ip, 40002, 40002, ref.telemetry_payload(packet, None)))

    # a readout keeps the destination of its first line
    lines = [readout_line(rng, n) for n in range(4)]
    for _, words in lines[:2]:
        s.add("readout", *[hex(w) for w in words])
    s.add("quiet")
    s.write(0x0B05, third_mac >> 32)
    s.write(0x0B06, third_mac & 0xFFFFFFFF)
    s.write(0x0B07, third_ip)
    s.write(0x0B09, 30003)
    s.write(0x0B04, 2)
    for _, words in lines[2:]:
        s.add("readout", *[hex(w) for w in words])
    s.add("quiet")
    first = readout_line(rng, 0)
    s.add("readout", *[hex(w) for w in first[1]])
    s.add("quiet")
    s.counters()
    log = t.run(s)
    for n, (pixels, _) in enumerate(lines):
        payload = ref.readout_payload(5, n, 17, READOUT_NUMBER, pixels)
        expected.append(ref.udp_frame(other_mac, other_ip, 40003, 40003, payload))
    payload = ref.readout_payload(5, 0, 17, READOUT_NUMBER, first[0])
    expected.append(ref.udp_frame(third_mac, third_ip, 30003, 30003, payload))
    staged = [r["data"] for r in log.reads if 0x0B05 <= r["address"] <= 0x0B0A]
    t.check(staged == [other_mac >> 32, other_mac & 0xFFFFFFFF, other_ip, 40002, 40003, 1],
            f"staged read-back {staged}")
    t.frames(log, expected)
    t.counters(log, {"telemetry_sent": 2, "readout_sent": 5})


def test_keep(t):
    rng = random.Random(61)
    new_mac = 0x02_00_00_00_CA_FE
    new_ip = 0xC0A80122
    later_ip = 0xC0A80123
    new_port = 50222
    s = Script()
    s.write(0x0B00, new_mac >> 32)
    s.write(0x0B01, new_mac & 0xFFFFFFFF)
    s.write(0x0B02, new_ip)
    s.write(0x0B03, new_port)
    s.write(0x0B04, 1)
    s.response(1, [0x200000F0])
    s.add("quiet")
    setup_telemetry(s, port=40012, readout_port=40013)
    # staged but not applied before the reset
    s.write(0x0B02, later_ip)
    s.add("reset_eth", 8)
    for address in range(0x0B00, 0x0B0B):
        s.read(address)
    s.frame(echo_request(b"kept", destination_ip=new_ip, destination_mac=new_mac))
    s.add("quiet")
    packet = packet_words(rng, 90, 0)
    s.packet(packet)
    s.add("proc_idle", 600)
    s.add("quiet")
    # the first readout line after the reset takes the active destination
    pixels, record = readout_line(rng, 7)
    s.add("readout", *[hex(w) for w in record])
    s.add("quiet")
    # the staged address written before the reset is the one that applies now
    s.write(0x0B04, 1)
    s.response(1, [0x200000F0])
    s.add("quiet")
    s.frame(arp_request(later_ip))
    s.add("quiet")
    log = t.run(s)
    reads = [r["data"] for r in log.reads if 0x0B00 <= r["address"] <= 0x0B0A]
    t.check(reads == [new_mac >> 32, new_mac & 0xFFFFFFFF, later_ip, new_port, 0, TLM_MAC >> 32,
                      TLM_MAC & 0xFFFFFFFF, TLM_IP, 40012, 40013, 1], f"register reads after the reset {reads}")
    response = (0x200000F0).to_bytes(4, "big")
    expected = [ref.udp_frame(HOST_MAC, HOST_IP, REGISTER_PORT, HOST_PORT, response),
                ref.icmp_reply(HOST_MAC, HOST_IP, 0x1234, 1, b"kept", own_mac=new_mac, own_ip=new_ip),
                ref.udp_frame(TLM_MAC, TLM_IP, 40012, 40012, ref.telemetry_payload(packet, None),
                              own_mac=new_mac, own_ip=new_ip),
                ref.udp_frame(TLM_MAC, TLM_IP, 40013, 40013, ref.readout_payload(5, 7, 17, READOUT_NUMBER, pixels),
                              own_mac=new_mac, own_ip=new_ip),
                ref.udp_frame(HOST_MAC, HOST_IP, new_port, HOST_PORT, response, own_mac=new_mac, own_ip=new_ip),
                ref.arp_reply(HOST_MAC, HOST_IP, own_mac=new_mac, own_ip=later_ip)]
    t.frames(log, expected)


def test_announce(t):
    new_mac = 0x02_00_00_00_AB_CD
    new_ip = 0xC0A80124
    s = Script()
    s.add("quiet")
    s.write(0x0B00, new_mac >> 32)
    s.write(0x0B01, new_mac & 0xFFFFFFFF)
    s.write(0x0B02, new_ip)
    s.write(0x0B04, 1)
    s.response(1, [0x200000F0])
    s.add("quiet")
    s.add("reset_eth", 8)
    s.add("quiet")
    # without a link the MAC drops the announcement, which is sent again later
    s.add("link_down", 1)
    s.add("reset_eth", 8)
    s.add("wait", 300)
    s.add("link_down", 0)
    s.add("mark", "link_up")
    s.add("wait", 1100000)
    s.add("quiet")
    log = t.run(s)
    default = ref.announce()
    new = ref.announce(new_mac, new_ip)
    got = [frame for _, _, frame in log.announces]
    t.check(got == [default, new, new, new], f"{len(got)} announcements, or their contents differ")
    t.check(len(log.tx) == 1, "response missing")
    if len(log.announces) >= 2 and log.tx:
        t.check(log.announces[1][0] > log.tx[0][1], "announcement of the new addresses before the response left")
    t.check([frame for _, _, frame in log.discarded] == [new], "no announcement dropped while the link was down")
    if len(log.announces) == 4 and log.discarded:
        delay = log.announces[3][0] - log.discarded[0][1]
        t.check(2 ** 20 <= delay <= 2 ** 20 + 100, f"announcement sent again after {delay} cycles")


def test_drop_order(t):
    payload = bytes(range(40))
    short_udp = ref.udp(HOST_PORT, REGISTER_PORT, payload[:6]) + payload[6:10]
    short_udp = short_udp[:4] + (14).to_bytes(2, "big") + short_udp[6:]
    long_udp = ref.udp(HOST_PORT, REGISTER_PORT + 1, payload)
    long_udp = long_udp[:4] + (len(long_udp) + 4).to_bytes(2, "big") + long_udp[6:]
    frames = {
        "foreign port, bad UDP length": ref.ethernet(OWN_MAC, HOST_MAC, 0x0800,
                                                     ref.ipv4(HOST_IP, OWN_IP, 17, long_udp)),
        "UDP length inside the total": ref.ethernet(OWN_MAC, HOST_MAC, 0x0800,
                                                    ref.ipv4(HOST_IP, OWN_IP, 17, short_udp)),
        "foreign IP, other protocol": ref.ethernet(OWN_MAC, HOST_MAC, 0x0800,
                                                   ref.ipv4(HOST_IP, OTHER_IP, 6, payload)),
        "fragment, foreign port": register_datagram(payload, port=REGISTER_PORT + 1, flags=0x2000),
        "bad checksum, fragment": register_datagram(payload, bad_checksum=True, flags=0x2000),
        "port beyond the total": register_datagram(payload, port=REGISTER_PORT + 1, total=22),
    }
    wanted = {"foreign port, bad UDP length": "protocol", "UDP length inside the total": "register",
              "foreign IP, other protocol": "address", "fragment, foreign port": "fragment",
              "bad checksum, fragment": "header", "port beyond the total": "header"}
    for name, frame in frames.items():
        t.check(ref.classify(ref.pad(frame)) == wanted[name], f"reference classifies {name} wrongly")
    s = Script()
    s.add("quiet")
    for frame in frames.values():
        s.frame(frame)
    s.add("quiet")

    # full reply buffers: a waiting ARP reply and two waiting register datagrams
    s.add("tx_hold", 1)
    s.add("request_ready", 0)
    s.frame(echo_request(b"one"))
    s.add("wait", 300)
    s.frame(arp_request(OWN_IP))
    s.frame(arp_request(OWN_IP, sender_ip=HOST_IP + 1))
    s.frame(register_datagram(b"\x01" * 8))
    s.frame(echo_request(b"two"))
    s.frame(register_datagram(b"\x02" * 8))
    s.add("wait", 1000)
    s.add("tx_hold", 0)
    s.add("request_ready", 1)
    s.add("quiet")
    s.counters()
    log = t.run(s)
    counts = log.counters()
    t.check(len(log.requests) == 2 and log.requests[0]["bytes"] == 6
            and log.requests[0]["words"] == words_of(payload[:6]), "datagram with a short UDP length not taken")
    # frames read: 6 + 6, replies dropped: one ARP, one echo
    drops = sum(counts.get(name, 0) for name in ("address", "protocol", "header", "fragment", "busy"))
    t.check(counts.get("taken", 0) + drops == 12 + 2, f"counts {counts} do not add up")
    t.counters(log, {"taken": 6, "address": 1, "protocol": 1, "header": 2, "fragment": 1, "busy": 3,
                     "arp_replies": 1, "icmp_replies": 1})


def test_readout_none(t):
    rng = random.Random(67)
    s = Script()
    s.add("quiet")
    lines = [readout_line(rng, n) for n in range(4)]
    for _, words in lines[:2]:
        s.add("readout", *[hex(w) for w in words])
    s.add("quiet")
    # a destination set in mid-readout is used from the next readout on
    setup_telemetry(s, on=0)
    for _, words in lines[2:]:
        s.add("readout", *[hex(w) for w in words])
    s.add("quiet")
    first = readout_line(rng, 0)
    s.add("readout", *[hex(w) for w in first[1]])
    s.add("quiet")
    s.counters()
    log = t.run(s)
    t.frames(log, [readout_frame(first[0], 0)])
    t.counters(log, {"readout_sent": 1, "readout_dropped": 4})


TESTS = [test_arp, test_icmp, test_drops, test_register, test_apply, test_telemetry, test_telemetry_full,
         test_telemetry_off_waiting,
         test_telemetry_reset, test_priority, test_readout_records, test_readout_numbers, test_reset, test_proc_reset,
         test_registers,
         test_record_cut, test_staged, test_keep, test_announce, test_drop_order, test_readout_none]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", default=os.path.join(ROOT, "build/stack/tb/Vnet_stack"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build/stack/tb/run"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("tests", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    if not os.path.exists(args.binary):
        print(f"FAIL bench binary {args.binary} missing")
        return 1
    failed = 0
    for test in TESTS:
        name = test.__name__[5:]
        if args.tests and name not in args.tests:
            continue
        t = Test(name, args.binary, args.build, args.seed)
        try:
            test(t)
        except Exception as error:
            t.failures.append(f"exception {error!r}")
        if t.failures:
            failed += 1
            print(f"FAIL {name}")
            for message in t.failures[:8]:
                print(f"     {message}")
        else:
            print(f"pass {name}")
    print(f"{failed} of {len(TESTS) if not args.tests else len(args.tests)} tests failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
