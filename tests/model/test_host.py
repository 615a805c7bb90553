import numpy as np
import pytest

import wfsmodel
from wfsmodel import network, regbus, telemetry

HOST_MAC = bytes.fromhex("020000000010")
HOST_IP = bytes([192, 168, 1, 100])
HOST_PORT = 40000
NEW_MAC = bytes.fromhex("025746530099")
NEW_IP = bytes([10, 1, 2, 3])
NEW_PORT = 50011
SINK_MAC = bytes.fromhex("020000000020")
SINK_IP = bytes([192, 168, 1, 200])
OTHER_SINK_MAC = bytes.fromhex("020000000030")
OTHER_SINK_IP = bytes([192, 168, 1, 201])


class Image:
    """Stack, register protocol and processing registers, joined as at the pins.

    A response leaves before the stack applies staged own addresses and
    before armed reset pulses are issued.
    """

    def __init__(self):
        self.sensor = wfsmodel.Sensor()
        self.stack = network.Stack()
        self.target = regbus.Target(self.sensor, self.stack)
        self.sent = []

    def deliver(self, frame):
        received = self.stack.receive(frame)
        if received.reply is not None:
            self.sent.append(received.reply)
        if received.request is None:
            return received
        answer = self.target.receive(received.request.payload)
        if answer is None:
            return received
        self.sent.append(self.stack.response_frame(received.request, answer))
        if regbus.parse_packet_header(regbus.from_bytes(answer)[0]).packet_type == regbus.CONTROL:
            announce = self.stack.apply()
            if announce is not None:
                self.sent.append(announce)
        if self.target.issue() & regbus.RESET_ETHERNET:
            self.sent.append(self.stack.reset())
        return received

    def request(self, words, mac=None, ip=None, port=None):
        return network.udp_frame(mac or self.stack.mac, HOST_MAC, HOST_IP, ip or self.stack.ip, HOST_PORT,
                                 port or self.stack.register_port, regbus.to_bytes(words))

    def control(self, packet_id, transactions, **addresses):
        self.sent.clear()
        return self.deliver(self.request(regbus.control_packet(packet_id, transactions), **addresses))

    def synchronize(self):
        self.deliver(self.request(regbus.status_request()))
        self.sent.clear()


def write(address, data):
    return regbus.Transaction(regbus.WRITE, address, (data,))


def read(address):
    return regbus.Transaction(regbus.READ, address, count=1)


def own_writes(mac=NEW_MAC, ip=NEW_IP, port=NEW_PORT):
    return [write(network.NET_MAC_HIGH, int.from_bytes(mac[0:2], "big")),
            write(network.NET_MAC_LOW, int.from_bytes(mac[2:6], "big")),
            write(network.NET_IP, int.from_bytes(ip, "big")),
            write(network.NET_REG_PORT, port)]


def telemetry_writes(mac=SINK_MAC, ip=SINK_IP, port=50012, readout_port=50013, on=1):
    return [write(network.TLM_DEST_MAC_HIGH, int.from_bytes(mac[0:2], "big")),
            write(network.TLM_DEST_MAC_LOW, int.from_bytes(mac[2:6], "big")),
            write(network.TLM_DEST_IP, int.from_bytes(ip, "big")),
            write(network.TLM_DEST_PORT, port),
            write(network.TLM_READOUT_PORT, readout_port),
            write(network.TLM_CONTROL, on)]


def addresses_of(frame):
    ethernet = network.parse_ethernet(frame)
    packet = network.parse_ipv4(ethernet.payload)
    segment = network.parse_udp(packet.payload)
    return (ethernet.destination, ethernet.source, packet.destination, packet.source, segment.destination_port,
            segment.source_port)


def read_back(image, packet_id, addresses):
    image.control(packet_id, [read(address) for address in addresses])
    _, results = regbus.parse_response(regbus.from_bytes(network.parse_udp(
        network.parse_ipv4(network.parse_ethernet(image.sent[0]).payload).payload).payload))
    return [result.data[0] for result in results]


def gratuitous_arp(mac, ip):
    return b"\xff" * 6 + mac + b"\x08\x06" + bytes.fromhex("0001080006040001") + mac + ip + bytes(6) + ip


@pytest.fixture
def image():
    image = Image()
    image.synchronize()
    return image


def test_network_registers_at_configuration():
    stack = network.Stack()
    assert [stack.read(address) for address in range(network.NET_MAC_HIGH, network.TLM_CONTROL + 1)] == [
        0x0257, 0x4653_0001, 0xC0A8_0114, 50001, 0, 0, 0, 0, 50002, 50003, 0]
    assert [stack.read(address) for address in range(0x0B10, 0x0B1C)] == [0] * 12
    assert stack.read(0x0B0B) is None and stack.read(0x0B1C) is None
    assert stack.write(0x0B1B, 1) is False and stack.write(0x0B0B, 1) is False


# own addresses
def test_own_address_writes_read_back_at_once_and_stay_staged(image):
    image.control(1, own_writes())
    assert image.sent[1:] == []
    assert read_back(image, 2, range(network.NET_MAC_HIGH, network.NET_REG_PORT + 1)) == [
        0x0257, 0x4653_0099, 0x0A01_0203, NEW_PORT]
    assert (image.stack.mac, image.stack.ip, image.stack.register_port) == (
        network.DEFAULT_MAC, network.DEFAULT_IP, network.REGISTER_PORT)
    assert image.control(3, [read(0x0003)], ip=NEW_IP).counter == "NET_DROP_ADDRESS"
    assert image.stack.apply() is None


def test_net_apply_bit_0_acts_after_its_own_response(image):
    image.control(1, own_writes() + [write(network.NET_APPLY, 1)])
    response, announce = image.sent
    assert addresses_of(response) == (HOST_MAC, network.DEFAULT_MAC, HOST_IP, network.DEFAULT_IP, HOST_PORT,
                                      network.REGISTER_PORT)
    assert announce == gratuitous_arp(NEW_MAC, NEW_IP)

    # old addresses are gone, the new ones answer
    assert image.control(2, [read(0x0003)], mac=network.DEFAULT_MAC, ip=NEW_IP).counter == "NET_DROP_ADDRESS"
    assert image.control(2, [read(0x0003)], ip=network.DEFAULT_IP).counter == "NET_DROP_ADDRESS"
    assert image.control(2, [read(0x0003)], port=network.REGISTER_PORT).counter == "NET_DROP_PROTOCOL"
    image.control(2, [read(0x0003)])
    assert addresses_of(image.sent[0]) == (HOST_MAC, NEW_MAC, HOST_IP, NEW_IP, HOST_PORT, NEW_PORT)


def test_net_apply_bit_1_leaves_own_addresses_staged(image):
    image.control(1, own_writes() + [write(network.NET_APPLY, 2)])
    assert len(image.sent) == 1 and image.stack.ip == network.DEFAULT_IP


def test_apply_without_change_still_announces(image):
    image.control(1, [write(network.NET_APPLY, 1)])
    assert image.sent[1] == gratuitous_arp(network.DEFAULT_MAC, network.DEFAULT_IP)


def test_status_reply_applies_nothing(image):
    image.stack.write(network.NET_IP, int.from_bytes(NEW_IP, "big"))
    image.stack.write(network.NET_APPLY, 1)
    image.deliver(image.request(regbus.status_request()))
    assert image.stack.ip == network.DEFAULT_IP and len(image.sent) == 1


# telemetry settings
def test_telemetry_settings_wait_for_net_apply_bit_1():
    stack = network.Stack()
    for transaction in telemetry_writes():
        assert stack.write(transaction.address, transaction.data[0])
    assert [stack.read(address) for address in range(network.TLM_DEST_MAC_HIGH, network.TLM_CONTROL + 1)] == [
        0x0200, 0x0000_0020, 0xC0A8_01C8, 50012, 50013, 1]
    assert stack.send_telemetry(b"x") is None
    assert stack.write(network.NET_APPLY, 1) and stack.send_telemetry(b"x") is None
    assert addresses_of(stack.telemetry_frame(b"x"))[0::2] == (bytes(6), bytes(4), 50002)
    assert addresses_of(stack.readout_frame(b"x"))[0::2] == (bytes(6), bytes(4), 50003)
    assert stack.counters["TLM_SENT"] == 0 and stack.counters["TLM_DROPPED"] == 0

    assert stack.write(network.NET_APPLY, 2)
    frame = stack.send_telemetry(b"x")
    assert addresses_of(frame) == (SINK_MAC, network.DEFAULT_MAC, SINK_IP, network.DEFAULT_IP, 50012, 50012)
    assert stack.counters["TLM_SENT"] == 1

    # telemetry off is staged too, and a datagram after it is discarded uncounted
    assert stack.write(network.TLM_CONTROL, 0)
    assert stack.send_telemetry(b"x") is not None
    assert stack.write(network.NET_APPLY, 2) and stack.send_telemetry(b"x") is None
    assert stack.counters["TLM_SENT"] == 2 and stack.read(network.TLM_CONTROL) == 0


def test_telemetry_apply_in_a_packet_acts_at_the_next_datagram(image):
    image.control(1, telemetry_writes() + [write(network.NET_APPLY, 2)])
    assert addresses_of(image.sent[0])[1] == network.DEFAULT_MAC
    assert addresses_of(image.stack.send_telemetry(b"x"))[2] == SINK_IP


# readout destination
def stored_sensor(frames=3):
    sensor = wfsmodel.Sensor()
    sensor.capture.sdram_initialized()
    rng = np.random.default_rng(5)
    raws = [rng.integers(0, 4096, size=(240, 240)) for _ in range(frames)]
    assert sensor.write(telemetry.CAP_FRAMES, frames) and sensor.write(telemetry.CAP_CONTROL, telemetry.ARM)
    for raw in raws:
        sensor.frame(raw)
    return sensor, raws


def set_destination(stack, mac, ip, readout_port):
    stack.write(network.TLM_DEST_MAC_HIGH, int.from_bytes(mac[0:2], "big"))
    stack.write(network.TLM_DEST_MAC_LOW, int.from_bytes(mac[2:6], "big"))
    stack.write(network.TLM_DEST_IP, int.from_bytes(ip, "big"))
    stack.write(network.TLM_READOUT_PORT, readout_port)
    stack.write(network.NET_APPLY, 2)


def test_readout_keeps_the_destination_of_its_first_line():
    sensor, _ = stored_sensor()
    stack = network.Stack()
    set_destination(stack, SINK_MAC, SINK_IP, 50013)
    assert sensor.write(telemetry.CAP_READ_FRAME, 1) and sensor.write(telemetry.CAP_CONTROL, telemetry.READOUT)
    payloads = sensor.capture.readout()
    frames = [stack.send_readout(payload) for payload in payloads[:100]]
    set_destination(stack, OTHER_SINK_MAC, OTHER_SINK_IP, 50023)
    frames += [stack.send_readout(payload) for payload in payloads[100:]]
    sensor.capture.readout_done()
    assert {addresses_of(frame) for frame in frames} == {
        (SINK_MAC, network.DEFAULT_MAC, SINK_IP, network.DEFAULT_IP, 50013, 50013)}
    assert stack.counters["READOUT_SENT"] == 240

    # the settings are active at once for telemetry and for the next readout
    assert addresses_of(stack.telemetry_frame(b"x"))[2] == OTHER_SINK_IP
    assert sensor.write(telemetry.CAP_CONTROL, telemetry.READOUT)
    assert addresses_of(stack.send_readout(sensor.capture.readout()[0]))[2:5] == (OTHER_SINK_IP, network.DEFAULT_IP,
                                                                                 50023)


def test_readout_without_destination_runs_to_its_end():
    sensor, _ = stored_sensor()
    stack = network.Stack()
    stack.write(network.TLM_DEST_MAC_HIGH, 0x0200)
    stack.write(network.NET_APPLY, 2)
    assert sensor.write(telemetry.CAP_CONTROL, telemetry.READOUT)
    payloads = sensor.capture.readout()
    frames = [stack.send_readout(payload) for payload in payloads[:10]]

    # a destination set during the readout is not taken up by it
    set_destination(stack, SINK_MAC, SINK_IP, 50013)
    frames += [stack.send_readout(payload) for payload in payloads[10:]]
    sensor.capture.readout_done()
    assert frames == [None] * 240
    assert (stack.counters["READOUT_DROPPED"], stack.counters["READOUT_SENT"]) == (240, 0)
    assert stack.read(0x0B1B) == 240 and stack.read(0x0B1A) == 0
    assert sensor.read(telemetry.CAP_READ_LINES) == 240 and not sensor.read(telemetry.CAP_STATUS) & 2


def test_readout_to_an_ip_address_without_mac_address_is_sent():
    stack = network.Stack()
    set_destination(stack, bytes(6), SINK_IP, 50013)
    frame = stack.send_readout(telemetry.readout_payload(0, 0, 1, 0, [0] * 240))
    assert frame[0:6] == bytes(6) and stack.counters["READOUT_SENT"] == 1


# Ethernet reset
def test_ethernet_reset_keeps_addresses_and_settings_and_clears_counters(image):
    image.control(1, own_writes() + telemetry_writes() + [write(network.NET_APPLY, 3)])
    image.stack.send_telemetry(b"x")
    image.deliver(network.arp_request_frame(HOST_MAC, HOST_IP, NEW_IP))
    image.deliver(network.ethernet(NEW_MAC, HOST_MAC, 0x86DD, bytes(46)))
    image.control(2, [write(network.NET_IP, 0x0A00_0009)])
    assert image.stack.counters["NET_RX_TAKEN"] == 4 and image.stack.counters["TLM_SENT"] == 1

    image.control(3, [write(regbus.RESET_REQUEST, regbus.RESET_ETHERNET)])
    response, announce = image.sent
    assert addresses_of(response)[1] == NEW_MAC
    assert announce == gratuitous_arp(NEW_MAC, NEW_IP)
    assert set(image.stack.counters.values()) == {0}
    assert (image.stack.mac, image.stack.ip, image.stack.register_port) == (NEW_MAC, NEW_IP, NEW_PORT)
    assert (image.stack.telemetry_mac, image.stack.telemetry_ip, image.stack.telemetry_port,
            image.stack.readout_port, image.stack.telemetry_on) == (SINK_MAC, SINK_IP, 50012, 50013, True)

    # the register protocol starts again, on the kept addresses
    assert not image.target.synchronized
    assert image.control(4, [read(0x0003)]).counter == "NET_RX_TAKEN" and image.sent == []
    image.synchronize()
    assert read_back(image, 1, range(network.NET_MAC_HIGH, network.TLM_CONTROL + 1)) == [
        0x0257, 0x4653_0099, 0x0A00_0009, NEW_PORT, 0, 0x0200, 0x0000_0020, 0xC0A8_01C8, 50012, 50013, 1]
    assert image.stack.counters["NET_RX_TAKEN"] == 3


def test_ethernet_reset_drops_an_apply_still_waiting_for_its_response():
    stack = network.Stack()
    stack.write(network.NET_IP, int.from_bytes(NEW_IP, "big"))
    stack.write(network.NET_APPLY, 1)
    assert stack.reset() == gratuitous_arp(network.DEFAULT_MAC, network.DEFAULT_IP)
    assert stack.apply() is None and stack.ip == network.DEFAULT_IP
    assert stack.read(network.NET_IP) == int.from_bytes(NEW_IP, "big")


def test_gratuitous_arp_is_not_a_reply():
    stack = network.Stack()
    assert stack.gratuitous_arp() == gratuitous_arp(network.DEFAULT_MAC, network.DEFAULT_IP)
    frame = stack.reset()
    arp = network.parse_arp(network.parse_ethernet(frame).payload)
    assert (arp.operation, arp.sender_ip, arp.target_ip, arp.target_mac) == (
        network.ARP_REQUEST, network.DEFAULT_IP, network.DEFAULT_IP, bytes(6))
    assert len(frame) == 42 and stack.counters["NET_ARP_REPLIES"] == 0
