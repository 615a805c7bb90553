import struct

OWN_MAC = 0x02_57_46_53_00_01
OWN_IP = 0xC0A80114
REGISTER_PORT = 50001
TELEMETRY_PORT = 50002
READOUT_PORT = 50003
BROADCAST = 0xFFFF_FFFF_FFFF

COUNTERS = {
    0x0B10: "taken",
    0x0B11: "address",
    0x0B12: "protocol",
    0x0B13: "header",
    0x0B14: "fragment",
    0x0B15: "busy",
    0x0B16: "arp_replies",
    0x0B17: "icmp_replies",
    0x0B18: "telemetry_sent",
    0x0B19: "telemetry_dropped",
    0x0B1A: "readout_sent",
    0x0B1B: "readout_dropped",
}
COUNTER_ADDRESS = {name: address for address, name in COUNTERS.items()}


def mac_bytes(mac):
    return mac.to_bytes(6, "big")


def ip_bytes(ip):
    return ip.to_bytes(4, "big")


def checksum(data):
    if len(data) % 2:
        data = data + b"\x00"
    total = sum(struct.unpack(f">{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ethernet(destination, source, ethertype, payload):
    return mac_bytes(destination) + mac_bytes(source) + struct.pack(">H", ethertype) + payload


def ipv4(source, destination, protocol, payload, identification=0, flags=0x4000, ttl=64,
         total=None, version_length=0x45, bad_checksum=False):
    length = 20 + len(payload) if total is None else total
    header = struct.pack(">BBHHHBBH", version_length, 0, length, identification, flags, ttl, protocol, 0)
    header += ip_bytes(source) + ip_bytes(destination)
    value = checksum(header)
    if bad_checksum:
        value ^= 0x0101
    header = header[:10] + struct.pack(">H", value) + header[12:]
    return header + payload


def udp(source_port, destination_port, payload):
    return struct.pack(">HHHH", source_port, destination_port, 8 + len(payload), 0) + payload


def icmp_echo(kind, identifier, sequence, data):
    body = struct.pack(">BBHHH", kind, 0, 0, identifier, sequence) + data
    value = checksum(body)
    return body[:2] + struct.pack(">H", value) + body[4:]


def arp(operation, sender_mac, sender_ip, target_mac, target_ip):
    return (struct.pack(">HHBBH", 1, 0x0800, 6, 4, operation) + mac_bytes(sender_mac) + ip_bytes(sender_ip)
            + mac_bytes(target_mac) + ip_bytes(target_ip))


def pad(frame):
    return frame + bytes(max(0, 60 - len(frame)))


# frames the stack sends

def arp_reply(request_mac, request_ip, own_mac=OWN_MAC, own_ip=OWN_IP):
    return ethernet(request_mac, own_mac, 0x0806, arp(2, own_mac, own_ip, request_mac, request_ip))


def announce(own_mac=OWN_MAC, own_ip=OWN_IP):
    return ethernet(BROADCAST, own_mac, 0x0806, arp(1, own_mac, own_ip, 0, own_ip))


def icmp_reply(request_mac, request_ip, identifier, sequence, data, own_mac=OWN_MAC, own_ip=OWN_IP):
    return ethernet(request_mac, own_mac, 0x0800,
                    ipv4(own_ip, request_ip, 1, icmp_echo(0, identifier, sequence, data)))


def udp_frame(destination_mac, destination_ip, source_port, destination_port, payload,
              own_mac=OWN_MAC, own_ip=OWN_IP):
    return ethernet(destination_mac, own_mac, 0x0800,
                    ipv4(own_ip, destination_ip, 17, udp(source_port, destination_port, payload)))


# receive rules, in the order of the drop table

def classify(frame, own_mac=OWN_MAC, own_ip=OWN_IP, own_port=REGISTER_PORT):
    destination = int.from_bytes(frame[0:6], "big")
    if destination not in (own_mac, BROADCAST):
        return "address"
    ethertype = int.from_bytes(frame[12:14], "big")
    if ethertype == 0x0806:
        body = frame[14:]
        if len(body) < 28:
            return "protocol"
        htype, ptype, hlen, plen, operation = struct.unpack(">HHBBH", body[:8])
        if (htype, ptype, hlen, plen, operation) != (1, 0x0800, 6, 4, 1):
            return "protocol"
        if int.from_bytes(body[24:28], "big") != own_ip:
            return "protocol"
        return "arp"
    if ethertype != 0x0800:
        return "protocol"
    header = frame[14:34]
    if int.from_bytes(header[16:20], "big") != own_ip:
        return "address"
    total = int.from_bytes(header[2:4], "big")
    protocol = header[9]
    if header[0] != 0x45 or checksum(header) != 0 or total < 20 or total > len(frame) - 14:
        return "header"
    if int.from_bytes(header[6:8], "big") & 0x3FFF:
        return "fragment"
    # a type, code or port beyond the total length breaks only the length rule
    echo = protocol == 1 and (total < 21 or frame[34] == 8) and (total < 22 or frame[35] == 0)
    register = protocol == 17 and (total < 24 or int.from_bytes(frame[36:38], "big") == own_port)
    if not (echo or register):
        return "protocol"
    if total < 28:
        return "header"
    if register and not 8 <= int.from_bytes(frame[38:40], "big") <= total - 20:
        return "header"
    return "icmp" if echo else "register"


# telemetry and readout payloads

def telemetry_payload(packet, frame=None):
    """packet: p[0] to p[98]; frame: dict with set, overrun, pairs [(subap, x, y, edge, flat)], or None."""
    edge = [0] * 9
    flat = [0] * 9
    slopes = [0] * 224
    flags = packet[1] & 0x1F
    count = 0
    if frame is not None:
        count = len(frame["pairs"])
        flags |= (1 << 5) if frame["overrun"] else 0
        flags |= (1 << 6) if frame["set"] else 0
        for e, (subap, x, y, edge_flag, flat_flag) in enumerate(frame["pairs"]):
            slopes[2 * e] = x & 0xFFFF
            slopes[2 * e + 1] = y & 0xFFFF
            if edge_flag:
                edge[subap // 16] |= 1 << (subap % 16)
            if flat_flag:
                flat[subap // 16] |= 1 << (subap % 16)
    words = [0x0001, packet[0], flags, count] + edge + flat + slopes + list(packet[2:98])
    return struct.pack(">342H", *words)


def readout_fields(fields, pixels):
    return struct.pack(">6H", *fields) + struct.pack(">240H", *pixels)


def readout_payload(frame_index, line, count, number, pixels):
    """number is None for a frame whose number is unknown."""
    known = number is not None
    return readout_fields([2, frame_index, line, count, number if known else 0, int(known)], pixels)


def readout_record(frame_index, line, count, number, pixels):
    known = number is not None
    words = [(frame_index << 16) | line, (count << 16) | (number if known else 0), int(known) << 16]
    for x in range(0, 240, 2):
        words.append((pixels[x] << 16) | pixels[x + 1])
    return words
