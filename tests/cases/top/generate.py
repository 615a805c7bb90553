#!/usr/bin/env python3
"""Top-level testbench run from a scenario definition: camera timeline, the
network actions of the host with the frames it sends and expects, raw
frames, and the model's packets, slopes and telemetry."""

import argparse
import collections
import copy
import pathlib
import sys
import tomllib

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from wfsmodel import Sensor, network, pipeline, regbus, scene, telemetry  # noqa: E402
from wfsmodel import sensor as registers  # noqa: E402

FRAME = pipeline.FRAME
OUTPUTS = pipeline.OUTPUTS
COLUMNS = pipeline.SLOPE_COLUMNS
WORDS_PER_LINE = 120

# Alignment frames end with a long blank, so the camera can see the receiver
# align before it starts the next frame.
ALIGN_VBLANK = 800

# model placement of an action against the frame it lands in
BEFORE_FRAME = {"close", "open", "integrator_reset", "gains", "clear_sticky", "read", "write", "abort", "readout",
                "counters", "reset_sdram", "stage_telemetry", "stage_control", "apply_telemetry"}
AFTER_FRAME = {"load_set", "swap_set", "calibration", "reset_pixel", "reset_processing", "realign",
               "reset_ethernet", "resync", "build_reference", "telemetry", "arm"}

# Registers that change at the frame start. Mid-frame they already show the
# frame, so the model reads them after it.
AFTER_START_READS = {registers.MASK_ACTIVE_CNT, registers.REF_STATUS, registers.REC_STATUS}

# Every stop follows 30 us of idle, so the last frame has launched its packet
# before the camera is lost.
IDLE_BEFORE_STOP = 2400

# addresses of the host, and of the image at power-up
HOST_MAC = network.mac_address("02:00:00:00:00:02")
HOST_IP = network.ip_address("192.168.1.2")
HOST_PORT = 50100
TARGET_MAC = network.mac_address("02:57:46:53:00:01")
TARGET_IP = network.ip_address("192.168.1.20")

HEADER_BYTES = 42
LINK_STATUS_1000_FULL = 1 | 2 << 1 | 1 << 3

# registers read back after an Ethernet reset
RESYNC_READS = [network.NET_MAC_HIGH, network.NET_MAC_LOW, network.NET_IP, network.NET_REG_PORT,
                network.TLM_DEST_MAC_HIGH, network.TLM_DEST_MAC_LOW, network.TLM_DEST_IP, network.TLM_DEST_PORT,
                network.TLM_READOUT_PORT, network.TLM_CONTROL, 0x0B10, 0x0B11, 0x0B12, 0x0B13, 0x0B14, 0x0B15]

# PHY reset pulse after an Ethernet reset and the link coming up, with margin
PHY_RESET_US = 10300

# The announcement after an Ethernet reset that the MAC drops for want of a
# link is sent again 8.39 ms later, so it may come 18.4 ms after the reset.
ANNOUNCE_US = 20000

# time on the wire of one byte, and of one access through the crossing
BYTE_US = 0.008
ACCESS_US = 0.112


def wire(frame):
    return network.add_fcs(frame)


def hexed(data):
    return bytes(data).hex()


class MacGroup:
    """MAC and PHY registers as the host can predict them."""

    def __init__(self):
        self.mdio_data = 0
        self.counters = {0x0C10: 0, 0x0C11: 0}

    def read(self, address):
        if address in (0x0C00, 0x0C02):
            return 0
        if address == 0x0C01:
            return LINK_STATUS_1000_FULL
        if address == 0x0C03:
            return self.mdio_data
        if 0x0C10 <= address <= 0x0C16:
            return self.counters.get(address, 0)
        return None

    def write(self, address, data):
        return address in (0x0C00, 0x0C02)


class Network:
    """Both ends of the register protocol at the pins: the host builds the
    frames it sends, the target model gives the frames it expects back."""

    def __init__(self, model, pulse=None):
        self.model = model
        self.pulse = pulse
        self.stack = network.Stack(TARGET_MAC, TARGET_IP)
        self.mac = MacGroup()
        self.target = regbus.Target(model, self, self._pulse)
        self.next_id = 1
        self.packets = 0
        self.access_count = 0
        self.bytes = 0

    def _pulse(self, bits):
        if self.pulse is not None:
            self.pulse(bits)

    # network and MAC groups, as the target reaches them
    def read(self, address):
        return self.mac.read(address) if address >= 0x0C00 else self.stack.read(address)

    def write(self, address, data):
        if address >= 0x0C00:
            return self.mac.write(address, data)
        return self.stack.write(address, data)

    def reset_ethernet(self):
        """Counters cleared, addresses and telemetry settings kept. Returns the
        lines that expect the gratuitous ARP request once the PHY is out of its
        10 ms reset."""
        announce = self.stack.reset()
        self.mac = MacGroup()
        return [self.later_line(announce, "gratuitous arp after the ethernet reset")]

    @staticmethod
    def later_line(frame, label):
        return f"  later arp {hexed(wire(frame))} within_us {ANNOUNCE_US} check gratuitous_arp label {label}"

    def power_up(self):
        """The configuration is an Ethernet reset too, so the image announces its
        addresses once the PHY has a link."""
        return [self.later_line(self.stack.gratuitous_arp(), "gratuitous arp after configuration")]

    def ports_line(self):
        return f"  ports {self.stack.register_port} {self.stack.telemetry_port} {self.stack.readout_port}"

    # frames
    def request_frame(self, words, port=None):
        return network.udp_frame(self.stack.mac, HOST_MAC, HOST_IP, self.stack.ip, HOST_PORT,
                                 port or self.stack.register_port, regbus.to_bytes(words))

    def send_line(self, frame, label="", extra=""):
        self.stack.receive(frame)
        self.mac.counters[0x0C10] += 1
        self.packets += 1
        self.bytes += len(wire(frame)) + 20
        return f"  send {hexed(wire(frame))}{extra}" + (f" label {label}" if label else "")

    def expect_line(self, channel, frame, mask=None, label="", timeout_us=None, check=None, after=False, camera=None):
        text = f"  expect {channel} {hexed(wire(frame))}"
        if mask is not None:
            text += f" mask {hexed(mask)}"
        if timeout_us:
            text += f" timeout_us {timeout_us:.0f}"
        if check:
            text += f" check {check}"
        if after:
            text += " after"
        if camera is not None:
            text += f" camera {camera}"
        return text + (f" label {label}" if label else "")

    @staticmethod
    def none_line(channel, us, label, check=None):
        return f"  none {channel} {us:.0f}" + (f" check {check}" if check else "") + f" {label}"

    def response_frame(self, payload):
        return self.stack.response_frame(network.Datagram(HOST_MAC, HOST_IP, HOST_PORT, payload), payload)

    def exchange(self, words, label, masks=None, timeout_us=None, check=None):
        """One datagram to the register port and what the target answers."""
        frame = self.request_frame(words)
        lines = [self.send_line(frame, label)]
        answer = self.target.receive(regbus.to_bytes(words))
        if answer is None:
            lines.append(self.none_line("register", 100, f"{label} dropped", check))
            return lines, None
        expected = self.response_frame(answer)
        mask = None
        if masks:
            mask = bytearray(b"\xff" * len(wire(expected)))
            for index, word_mask in masks.items():
                for byte in range(4):
                    mask[HEADER_BYTES + 4 * index + byte] = word_mask >> (24 - 8 * byte) & 0xFF
            mask[-4:] = b"\x00\x00\x00\x00"
        lines.append(self.expect_line("register", expected, mask, label, timeout_us, check))
        if self.target.armed and self.target.issue() & regbus.RESET_ETHERNET:
            # the host starts again at ID 1
            self.next_id = 1
            lines.append("  wait 20")
            lines += self.reset_ethernet()
        # own addresses change once the response has left, and a gratuitous ARP follows
        announce = self.stack.apply()
        if announce is not None:
            lines.append(self.expect_line("arp", announce, label=f"gratuitous arp after {label}",
                                          check="gratuitous_arp", after=True))
            lines.append(self.ports_line())
        return lines, answer

    def status(self, check=None):
        lines, _ = self.exchange(regbus.status_request(), "status", check=check)
        return lines

    def accesses(self, accesses, label="", timeout_us=None, check=None):
        """Register accesses in packets: runs on one address become
        non-incrementing blocks, runs on rising addresses incrementing ones.
        A failed transaction ends its packet, and the rest follow in the next."""
        pending = collections.deque(_transactions(accesses))
        lines = []
        while pending:
            chosen, masks = [], {}
            request, response = 1, 1
            while pending:
                kind, address, values, mask = pending[0]
                if kind in (regbus.WRITE, regbus.WRITE_PORT):
                    room = min(regbus.MAX_WORDS - request - 2, 255)
                    if room < 1 or response + 1 > regbus.MAX_WORDS:
                        break
                    taken = values[:room]
                    chosen.append(regbus.Transaction(kind, address, tuple(taken)))
                    request += 2 + len(taken)
                    response += 1
                    if len(taken) < len(values):
                        step = len(taken) if kind == regbus.WRITE else 0
                        pending[0] = (kind, address + step, values[len(taken):], mask)
                        break
                    pending.popleft()
                else:
                    if request + 2 > regbus.MAX_WORDS or response + 1 + values > regbus.MAX_WORDS:
                        break
                    chosen.append(regbus.Transaction(regbus.READ, address, count=values))
                    if mask != 0xFFFF_FFFF:
                        masks[response + 1] = mask
                    request += 2
                    response += 1 + values
                    pending.popleft()
            packet_id = self.next_id
            self.next_id = regbus.next_id(packet_id)
            words = regbus.control_packet(packet_id, chosen)
            self.access_count += sum(t.words for t in chosen)
            part, answer = self.exchange(words, label or f"packet {packet_id}", masks, timeout_us, check)
            lines += part
            _, results = regbus.parse_response(regbus.from_bytes(answer))
            if results and results[-1].info != regbus.SUCCESS and len(results) <= len(chosen):
                # the rest of the packet was not executed, so it follows in the next packet
                done = len(results)
                failed = chosen[done - 1]
                rest = chosen[done:]
                if failed.kind in (regbus.WRITE, regbus.WRITE_PORT) and results[-1].words + 1 < len(failed.data):
                    step = results[-1].words + 1 if failed.kind == regbus.WRITE else 0
                    rest.insert(0, regbus.Transaction(failed.kind, failed.address + step,
                                                      failed.data[results[-1].words + 1:]))
                for transaction in reversed(rest):
                    if transaction.kind == regbus.READ:
                        pending.appendleft((regbus.READ, transaction.address, transaction.count, 0xFFFF_FFFF))
                    else:
                        pending.appendleft((transaction.kind, transaction.address, list(transaction.data), None))
        return lines

    def duration_us(self, lines):
        """Rough time an action takes at the pins, for the scenario timing check."""
        sent = sum(len(line) // 2 for line in lines if line.startswith("  send"))
        received = sum(len(line.split()[2]) // 2 for line in lines if line.startswith("  expect"))
        packets = sum(1 for line in lines if line.startswith("  send"))
        waits = sum(float(line.split()[1]) for line in lines if line.startswith("  wait"))
        # an expectation that outlasts the PHY's reset waits for the link
        links = sum(PHY_RESET_US for line in lines if line.startswith("  expect") and " timeout_us " in line
                    and float(line.split(" timeout_us ")[1].split()[0]) >= PHY_RESET_US)
        return (sent + received) * BYTE_US + packets * 2.0 + self.accesses_of(lines) * ACCESS_US + waits + links

    @staticmethod
    def accesses_of(lines):
        total = 0
        for line in lines:
            if line.startswith("  send"):
                total += max(0, (len(line.split()[1]) // 2 - HEADER_BYTES - 4) // 4 - 1)
        return total


def _transactions(accesses):
    out = []
    for access in accesses:
        if access[0] == "W":
            _, address, data = access
            data &= 0xFFFF_FFFF
            if out and out[-1][0] in (regbus.WRITE, regbus.WRITE_PORT):
                kind, base, values, _ = out[-1]
                if base == address and (kind == regbus.WRITE_PORT or len(values) == 1):
                    out[-1] = (regbus.WRITE_PORT, base, values + [data], None)
                    continue
                if kind == regbus.WRITE and base + len(values) == address:
                    values.append(data)
                    continue
            out.append((regbus.WRITE, address, [data], None))
        else:
            _, address, mask = access
            out.append((regbus.READ, address, 1, mask))
    return out


class Run:
    def __init__(self, definition, ci):
        self.definition = definition
        self.ci = ci
        self.rng = np.random.default_rng(definition.get("seed", 1))
        self.model = Sensor(build_swap_frames=definition.get("build_swap_frames", 0))
        self.net = Network(self.model, self._pulse)
        self.items = []
        self.actions = []
        self.expected = []
        self.loop_open_checks = []
        self.images = []
        self.camera_frames = 0
        self.after_uncertain = True
        self.scene = scene.GranulationScene(self.rng)
        setup = definition.get("setup", {})
        self.table = setup.get("calibration", "measured")
        # loading 57,600 table words takes about 8 ms at the pins, so most CI runs keep the power-up table
        if ci and "ci_calibration" in setup:
            self.table = setup["ci_calibration"]
        if self.table == "measured":
            self.exposure = scene.Camera(electrons=40000.0, read_noise=10.0, mean_level=2000.0, bias=100, prnu=0.01)
            self.response = scene.pixel_response(self.rng, self.exposure)
        else:
            self.exposure = scene.Camera(electrons=40000.0, read_noise=10.0, mean_level=2000.0, bias=0, prnu=0.0)
            self.response = np.ones((FRAME, FRAME))
        self.duration_ps = 0.0
        self.last_good = None
        self.lost_by_watchdog = False
        camera = definition.get("camera", {})
        self.word_ps = 12500.0 * (1 + 1e-6 * abs(camera.get("ppm", 0)) + 1e-6 * abs(camera.get("wander_ppm", 0)))
        self.hblank = camera.get("hblank", 1)
        self.vblank = camera.get("vblank", 2)
        self.setup_us = 0.0
        self.busy = []
        self.tail_loss = False
        self.compare_optional = True
        self.frame_raw = {}
        # camera frame of each stored frame, by its index in the capture
        self.stored_cameras = {}
        # frames whose datagram falls in the PHY's reset, and the check that owns a block's telemetry
        self.link_down = 0
        self.telemetry_check = None
        self.stalls = []

    def _pulse(self, bits):
        if bits & regbus.RESET_PROCESSING:
            self.model.processing_reset()
        if bits & regbus.RESET_SDRAM:
            self.model.capture.sdram_reset()
            self.model.capture.sdram_initialized()

    # content
    def statistics(self):
        slopes = [s for e in self.expected if e.get("kind") == "required" for s in e["slopes"]]
        return (f"{sum(s.edge for s in slopes)} edge and {sum(s.flat for s in slopes)} flat slope pairs "
                f"of {len(slopes)} in required frames")

    def granulation(self, spread=2.5):
        shifts = self.rng.uniform(-spread, spread, size=(pipeline.SUBAPERTURES, 2))
        raw = scene.expose(self.scene.frame(shifts), self.exposure, self.response, self.rng)
        return raw

    def special(self):
        """Flat, saturated and black subimages, edge minima and mean ties."""
        raw = self.granulation(spread=2.0)
        tiles = pipeline.subimages(raw).copy()
        tiles[62] = 1500
        tiles[63] = 4095
        tiles[64] = 0
        edges = {65: (4.6, 0.0), 66: (-4.6, 0.0), 67: (0.0, 4.6), 68: (0.0, -4.6)}
        moved = self.scene.subimages([edges[k] for k in sorted(edges)])
        exposed = scene.expose(moved, self.exposure, np.ones(moved.shape), self.rng)
        for index, k in enumerate(sorted(edges)):
            tiles[k] = exposed[index]

        # sums on a rounding tie of the mean
        for k in range(pipeline.SUBAPERTURES):
            if k in (62, 63, 64):
                continue
            total = int(tiles[k].sum())
            step = (200 - total) % 400
            if step > 200:
                step -= 400
            tiles[k][10, 10] = int(np.clip(tiles[k][10, 10] + step, 0, 4095))
            if int(tiles[k].sum()) % 400 != 200:
                tiles[k][10, 11] = int(np.clip(tiles[k][10, 11] + (200 - int(tiles[k].sum()) % 400), 0, 4095))
        return tiles.reshape(12, 12, 20, 20).transpose(0, 2, 1, 3).reshape(FRAME, FRAME)

    def image(self, kind):
        raw = self.special() if kind == "special" else self.granulation()
        self.images.append(np.asarray(raw, dtype=np.uint16))
        return len(self.images) - 1, np.asarray(raw, dtype=np.int64)

    # subaperture sets
    @staticmethod
    def pupil(count, centre=(5.5, 5.5)):
        order = sorted(range(pipeline.SUBAPERTURES),
                       key=lambda k: ((k // 12 - centre[0]) ** 2 + (k % 12 - centre[1]) ** 2, k))
        mask = 0
        for k in order[:count]:
            mask |= 1 << k
        return mask

    def matrix(self, density, seed):
        rng = np.random.default_rng(seed)
        values = rng.integers(-3000, 3001, size=(OUTPUTS, COLUMNS))
        keep = rng.random((OUTPUTS, COLUMNS)) < density
        return np.where(keep, values, 0)

    def set_accesses(self, mask, matrix):
        """Writes of mask and matrix into the idle set, coefficients that differ only."""
        accesses = []
        for word in range(registers.MASK_WORDS):
            accesses.append(("W", registers.MASK0 + word, mask >> (32 * word) & 0xFFFF_FFFF))
        idle = self.model.matrices[self.model.rec_active ^ 1]
        flat = np.asarray(matrix).reshape(-1)
        current = idle.reshape(-1)
        address = None
        for index in np.nonzero(flat != current)[0]:
            if address != index:
                accesses.append(("W", registers.REC_ADDR, int(index)))
            accesses.append(("W", registers.REC_DATA, int(flat[index]) & 0x3FFFF))
            address = index + 1
        return accesses

    @staticmethod
    def gain_accesses(leak, gain):
        return ([("W", registers.LEAK0 + i, leak) for i in range(OUTPUTS)]
                + [("W", registers.GAIN0 + i, gain) for i in range(OUTPUTS)])

    @staticmethod
    def telemetry_accesses(on=True, mac=HOST_MAC, ip=HOST_IP, ports=None, apply=True):
        accesses = [("W", network.TLM_DEST_MAC_HIGH, int.from_bytes(mac[0:2], "big")),
                    ("W", network.TLM_DEST_MAC_LOW, int.from_bytes(mac[2:6], "big")),
                    ("W", network.TLM_DEST_IP, int.from_bytes(ip, "big"))]
        if ports:
            accesses += [("W", network.TLM_DEST_PORT, ports[0]), ("W", network.TLM_READOUT_PORT, ports[1])]
        accesses.append(("W", network.TLM_CONTROL, int(on)))
        if apply:
            accesses.append(("W", network.NET_APPLY, 2))
        return accesses

    @staticmethod
    def staged_telemetry(action):
        mac = network.mac_address(action["mac"]) if "mac" in action else HOST_MAC
        ip = network.ip_address(action["ip"]) if "ip" in action else HOST_IP
        ports = (action["port"], action["readout_port"]) if "port" in action else None
        return Run.telemetry_accesses(action.get("on", True), mac, ip, ports, apply=False)

    def action_accesses(self, action):
        kind = action["do"]
        setup = self.definition.get("setup", {})
        if kind == "close":
            return [("W", registers.LOOP_CONTROL, 1)]
        if kind == "open":
            return [("W", registers.LOOP_CONTROL, 2)]
        if kind == "integrator_reset":
            return [("W", registers.LOOP_CONTROL, 4)]
        if kind == "clear_sticky":
            return [("W", registers.STATUS_STICKY, 0xFF)]
        if kind == "gains":
            return self.gain_accesses(action.get("leak", setup.get("leak", 131072)),
                                      action.get("gain", setup.get("gain", 0)))
        if kind == "read":
            return [("R", action["address"], action.get("mask", 0xFFFF_FFFF))]
        if kind == "write":
            return [("W", action["address"], action["data"])]
        if kind == "load_set":
            mask = self.pupil(action["subapertures"], tuple(action.get("centre", (5.5, 5.5))))
            matrix = self.matrix(action.get("density", setup.get("density", 1.0)), action.get("seed", 7))
            return self.set_accesses(mask, matrix)
        if kind == "swap_set":
            return [("W", registers.REC_CONTROL, 1)]
        if kind == "calibration":
            return [("W", registers.CAL_ADDR, action["address"]), ("W", registers.CAL_DATA, action["word"])]
        if kind == "reset_pixel":
            return [("W", regbus.RESET_REQUEST, regbus.RESET_PIXEL)]
        if kind == "reset_processing":
            return [("W", regbus.RESET_REQUEST, regbus.RESET_PROCESSING)]
        if kind == "reset_sdram":
            return [("W", regbus.RESET_REQUEST, regbus.RESET_SDRAM)]
        if kind == "realign":
            return [("W", registers.CAM_CONTROL, 1)]
        if kind == "arm":
            return [("W", telemetry.CAP_FRAMES, action["frames"]), ("W", telemetry.CAP_CONTROL, telemetry.ARM)]
        if kind == "abort":
            return [("W", telemetry.CAP_CONTROL, telemetry.ABORT)]
        if kind == "counters":
            return [("R", address, action.get("mask", 0)) for address in action.get("addresses", [])]
        if kind == "reset_ethernet":
            return [("W", regbus.RESET_REQUEST, regbus.RESET_ETHERNET)]
        if kind == "build_reference":
            return [("W", registers.REF_BUILD, action.get("log", 2) << 8 | action["subaperture"]),
                    ("W", registers.REF_CONTROL, 2)]
        if kind == "telemetry":
            return self.telemetry_accesses(action.get("on", True))
        if kind == "stage_telemetry":
            return self.staged_telemetry(action)
        if kind == "apply_telemetry":
            return [("W", network.NET_APPLY, 2)]
        if kind == "stage_control":
            return [("W", network.TLM_CONTROL, int(action.get("on", True)))]
        if kind == "reset_ethernet_keep":
            return [("W", regbus.RESET_REQUEST, regbus.RESET_ETHERNET)]
        raise ValueError(f"unknown action {kind}")

    def add_action(self, when, accesses, label="", check=None):
        lines = self.net.accesses(accesses, label, check=check)
        self.actions.append((when, lines))
        return lines

    def add_lines(self, when, lines):
        self.actions.append((when, lines))

    def readout_lines(self, action):
        """Readout request, then the 240 line datagrams of the stored frame.
        An arm sent while the datagrams stream in must be refused. Settings
        applied after the first line has arrived must not move the rest."""
        check = action.get("check")
        lines = self.net.accesses([("W", telemetry.CAP_READ_FRAME, action["stored"]),
                                   ("W", telemetry.CAP_CONTROL, telemetry.READOUT)], "readout request", check=check)
        capture = self.model.capture
        if not capture.reading:
            return lines
        if action.get("arm_during"):
            lines += self.net.accesses([("W", telemetry.CAP_CONTROL, telemetry.ARM),
                                        ("R", telemetry.CAP_STATUS, 0xFFFF_FFFF)], "arm during readout", check=check)
        frames = [self.net.stack.send_readout(payload) for payload in capture.readout()]
        capture.readout_done()

        # After a reset or an optional frame the model's numbers are not the
        # design's, so the testbench moves a known number by the difference
        # that it found at the stored frame's own packet.
        camera = None
        if capture.numbers[capture.reading_frame] is not None:
            camera = self.stored_cameras[capture.reading_frame]
        timeout_us = action.get("timeout_us", 2000)
        if all(frame is None for frame in frames):
            # nothing leaves, the readout runs to its end in about 240 us
            lines.append(self.net.none_line("readout", action.get("quiet_us", 600), "readout without a destination",
                                            check))
            return lines
        for index, frame in enumerate(frames):
            if frame is None:
                continue
            lines.append(self.net.expect_line("readout", frame, label=f"readout line {index}", timeout_us=timeout_us,
                                              check=check, camera=camera))
            if index == 0 and "apply_during" in action:
                during = self.staged_telemetry(action["apply_during"]) + [("W", network.NET_APPLY, 2)]
                lines += self.net.accesses(during, "telemetry settings applied during the readout", check=check)
                lines.append(self.net.ports_line())
        return lines

    # setup before the camera starts
    def setup(self):
        setup = self.definition.get("setup", {})
        lines = self.net.power_up() + self.net.status()
        accesses = self.telemetry_accesses(setup.get("telemetry", True))
        if "uart_divisor" in setup:
            accesses.append(("W", registers.UART_DIVISOR, setup["uart_divisor"]))
        accesses += [("W", registers.CAM_TRIM, setup.get("trim", 36) * 0x01010101),
                     ("W", registers.WATCHDOG, setup.get("watchdog", 625)),
                     ("W", registers.SLOPE_SCALE, setup.get("scale", 16384) & 0x3FFFF)]
        mask = self.pupil(setup.get("subapertures", 112))
        matrix = self.matrix(setup.get("density", 1.0), setup.get("matrix_seed", 5))
        accesses += self.set_accesses(mask, matrix)
        accesses.append(("W", registers.REC_CONTROL, 1))

        # reference from the central window of an unshifted subaperture
        raw = scene.expose(self.scene.frame(np.zeros((pipeline.SUBAPERTURES, 2))), self.exposure,
                           self.response, self.rng, noise=False)
        reference = pipeline.build_reference([raw], 54, 0)
        accesses.append(("W", registers.REF_ADDR, 0))
        for row in reference:
            for value in row:
                accesses.append(("W", registers.REF_DATA, int(value) & 0x3FFF))
        accesses.append(("W", registers.REF_CONTROL, 1))
        accesses += self.gain_accesses(setup.get("leak", 131072), setup.get("gain", 0))

        # dark and flat table of the camera, a unity table, or the power-up table
        if self.table in ("measured", "unity"):
            if self.table == "measured":
                words = scene.calibration(self.exposure, self.response).reshape(-1)
            else:
                words = np.full(FRAME * FRAME, registers.UNITY_CALIBRATION)
            accesses.append(("W", registers.CAL_ADDR, 0))
            for word in words:
                accesses.append(("W", registers.CAL_DATA, int(word)))
            accesses.append(("W", registers.CAL_ADDR, 0))
        accesses.append(("R", registers.ID_VERSION, 0xFFFF_FFFF))
        lines += self.net.accesses(accesses, "setup")
        self.add_lines("setup", lines)
        self.model.capture.sdram_initialized()
        self.setup_us = self.net.duration_us(lines)

    # expected entries
    def entry(self, camera, kind, result, slopes=True):
        tlm = b""
        if result.packet is not None:
            frame = self.net.stack.send_telemetry(telemetry.frame_telemetry(result))
            tlm = wire(frame) if frame is not None else b""
        self.expected.append({
            "camera": camera, "kind": kind, "number": result.number, "set": result.set,
            "flags": result.flags, "renumber": 1 if self.after_uncertain else 0,
            "slopes": [] if not slopes else result.slopes, "compare": slopes,
            "commands": result.commands, "payload": payload_of(result.packet), "telemetry": tlm,
            "telemetry_check": self.telemetry_check, "telemetry_optional": self.link_down > 0,
        })
        self.link_down = max(0, self.link_down - 1)
        if kind in ("required", "bad"):
            self.after_uncertain = False

    def watchdog_entry(self, low, high):
        probe = copy.deepcopy(self.model)
        if not probe.lost:
            probe.camera_lost("pll")
        packet = probe.watchdog_packet()
        words = payload_of(packet)
        self.expected.append({
            "watchdog": (low, high), "number": words[0], "flags": words[1],
            "renumber": 1 if self.after_uncertain else 0, "payload": words,
            "commands": [(w ^ 0x8000) - 0x8000 for w in words[2:98]],
        })

    def frame_ps(self, lines=240):
        return self.word_ps * (lines * WORDS_PER_LINE + (lines - 1) * self.hblank + self.vblank)

    def line_ps(self):
        return self.word_ps * (WORDS_PER_LINE + self.hblank)

    # timeline
    def timeline(self):
        watchdog_us = self.definition.get("setup", {}).get("watchdog", 625)
        self.items.append("item wait_setup")
        self.items.append("item idle 400")
        self.duration_ps += 400 * self.word_ps
        self.watchdog_entry(0, 50)
        for block in self.definition.get("timeline", []):
            if "skew_bits" in block:
                self.items.append(f"item skew {block['skew_bits']}")
                continue
            if "position" in block:
                self.items.append(f"item position {block['position']}")
                self.duration_ps += 30e6
                continue
            if "stop_us" in block:
                idle = block.get("idle_before", IDLE_BEFORE_STOP)
                self.items.append(f"item idle {idle}")
                self.duration_ps += idle * self.word_ps
                self.items.append(f"item stop {block['stop_us']}")
                self.duration_ps += block["stop_us"] * 1e6
                if not self.model.lost or self.tail_loss:
                    self.tail_loss = False
                    if self.last_good is not None and self.model.loop_closed:
                        self.loop_open_checks.append(self.last_good)
                    if not self.model.lost:
                        self.model.camera_lost("pll")
                    stop = block["stop_us"]
                    low = max(0, int(stop // watchdog_us) - 1)
                    # the loss lasts until a good frame ends, after up to six slips of 819 us
                    high = int((stop + 6 * 820 + 4 * self.frame_ps() / 1e6) // watchdog_us) + 2
                    self.watchdog_entry(low, high)
                self.after_uncertain = True
                continue
            if block.get("align"):
                image, _ = self.image(block.get("image", "granulation"))
                self.items.append(f"item align {image} {ALIGN_VBLANK}")
                self.duration_ps += 6 * self.frame_ps()
                self.after_uncertain = True
                continue
            if "idle_words" in block:
                self.items.append(f"item idle {block['idle_words']}")
                self.duration_ps += block["idle_words"] * self.word_ps
                continue

            count = block.get("ci_frames", block["frames"]) if self.ci else block["frames"]
            role = block.get("role", "required")
            self.compare_optional = block.get("slopes", True)
            fault = block.get("fault", "none")
            fault_line = block.get("fault_line", 0)
            content = block.get("image", "granulation")
            actions = block.get("actions", [])
            self.telemetry_check = block.get("telemetry_check")
            vblank = block.get("vblank", self.vblank)
            for index in range(count):
                camera = self.camera_frames
                self.camera_frames += 1
                image, raw = self.image(content)
                self.frame_raw[camera] = raw
                self.items.append(f"item frame {image} {self.hblank} {vblank} {fault} {fault_line}")
                lines = fault_line if fault == "short_frame" else 241 if fault == "extra_line" else 240
                self.duration_ps += self.frame_ps(lines) + (vblank - self.vblank) * self.word_ps
                mine = [a for a in actions if a.get("frame", 0) == index or a.get("frame") == "each"
                        or (a.get("frame") == "last" and index == count - 1)]
                loss = block.get("tail_loss") if index == count - 1 else None
                stall = block.get("stall")
                if stall and stall.get("frame", 0) == index:
                    self.stalls.append(f"stall {camera} {stall['line']} {stall['us']} {stall.get('side', 'pixel')}")
                self.frame(camera, raw, role, mine, watchdog_us, loss)

    def scheduled(self, camera, action, lines):
        """Line actions run one after another at the pins, so an action must
        not be due while another one still runs."""
        start = (camera, action["line"])
        took = self.net.duration_us(lines) * 1.3 + 2
        end_lines = action["line"] + int(took * 1e6 / self.line_ps()) + 1
        frame_lines = 240 + int(self.vblank / (WORDS_PER_LINE + self.hblank)) + 1
        end = (camera + end_lines // frame_lines, end_lines % frame_lines)
        for other_start, other_end, name in self.busy:
            if other_start <= start < other_end or start <= other_start < end:
                raise SystemExit(f"{self.definition['name']}: action {action['do']} at frame {camera} line "
                                 f"{action['line']} meets action {name} running from frame {other_start[0]} line "
                                 f"{other_start[1]} to frame {other_end[0]} line {other_end[1]}")
        self.busy.append((start, end, action["do"]))

    def place_action(self, camera, action, joined=()):
        """One action, and those at the same line that follow it, in one go."""
        when = f"line {camera} {action['line']}"
        if action.get("trigger") == "record_full":
            # sent when the bench sees the reconstructor's record memory full
            when = "record_full"
        if action["do"] == "readout":
            lines = self.readout_lines(action)
            self.add_lines(when, lines)
        elif action["do"] == "resync":
            # the addresses, the telemetry settings and TLM_CONTROL outlive the reset, and the counters restart
            reads = [("R", address, 0xFFFF_FFFF) for address in RESYNC_READS]
            lines = self.net.status() + self.net.accesses(reads, "resync", check=action.get("check"))
            self.add_lines(when, lines)
        else:
            accesses = self.action_accesses(action)
            for other in joined:
                accesses += self.action_accesses(other)
            lines = self.add_action(when, accesses, "+".join([action["do"]] + [o["do"] for o in joined]),
                                    check=action.get("check"))
        if "trigger" not in action:
            self.scheduled(camera, action, lines)
        if any(done["do"] == "reset_ethernet" for done in (action, *joined)):
            # datagrams offered while the PHY is held in reset are lost, the current frame's too
            if self.expected and "camera" in self.expected[-1]:
                self.expected[-1]["telemetry_optional"] = True
            self.link_down = int(PHY_RESET_US * 1e6 / self.frame_ps()) + 2
        return lines

    def place_group(self, camera, actions):
        index = 0
        while index < len(actions):
            action = actions[index]
            joined = []
            while (action["do"] != "readout" and index + 1 < len(actions)
                   and actions[index + 1]["line"] == action["line"] and actions[index + 1]["do"] != "readout"
                   and "after_reset" not in action):
                index += 1
                joined.append(actions[index])
            self.place_action(camera, action, joined)
            after = actions[index].get("after_reset") if not joined else None
            if after is not None:
                trigger = {"reset_pixel": "after_pixel_reset", "reset_processing": "after_proc_reset",
                           "reset_sdram": "after_sdram_reset"}[action["do"]]
                accesses = []
                for item in after:
                    accesses += self.action_accesses(item)
                check = next((item["check"] for item in after if "check" in item), None)
                self.add_action(trigger, accesses, "after reset", check=check)
            for done in [action] + joined:
                if done["do"].startswith("reset") and done["do"] != "reset_sdram":
                    self.after_uncertain = True
            index += 1

    def frame(self, camera, raw, role, actions, watchdog_us, loss=None):
        self.place_group(camera, [a for a in actions if placement(a) == "before"])

        calibration = any(a["do"] == "calibration" for a in actions)
        stored = self.model.capture.complete
        if role == "optional":
            probe = copy.deepcopy(self.model)
            result = probe.frame(raw)
            self.entry(camera, "optional", result, slopes=self.compare_optional)
            if any(a["do"] in ("reset_processing", "reset_pixel") for a in actions):
                # the receiver cuts the frame at its capture port without an abort
                self.model.capture.frame(raw, None, complete=False)
            else:
                self.model.capture = probe.capture
            self.after_uncertain = True
        elif role == "aborted":
            self.expected.append({"camera": camera, "kind": "aborted"})
            self.model.abort(malformed=True)
            if not self.lost_by_watchdog and self.last_good is not None:
                # no good frame ends, so the watchdog opens the loop
                self.lost_by_watchdog = True
                self.loss_by_watchdog(watchdog_us)
            self.after_uncertain = True
        elif role == "fifo_overflow":
            # aborted in the processing domain, stored whole by a capture
            self.model.fifo_overflow(raw)
            self.expected.append({"camera": camera, "kind": "aborted"})
            self.after_uncertain = True
        elif role == "held":
            # its records wait in the reconstructor until a processing reset
            # drops them, so its launch never comes
            self.model.frame(raw)
            self.expected.append({"camera": camera, "kind": "aborted"})
            self.after_uncertain = True
        elif role == "cut":
            # a processing reset cuts it in its first lines
            self.model.capture.frame(raw, None, complete=False)
            self.expected.append({"camera": camera, "kind": "aborted"})
            self.after_uncertain = True
        elif role == "unseen":
            # the pixel FIFO dropped its start, so only a capture sees it
            self.model.unseen_frame(raw)
            self.expected.append({"camera": camera, "kind": "aborted"})
        elif calibration:
            result = self.model.bad_frame(raw, "calibration")
            self.entry(camera, "bad", result, slopes=False)
        elif loss:
            # the camera is lost between the frame's last pixel and its launch, so the frame holds
            closed = self.model.loop_closed
            result = self.model.frame(raw, loss=loss)
            self.entry(camera, "required", result)
            if closed:
                self.loop_open_checks.append(camera)
            self.tail_loss = True
        else:
            result = self.model.frame(raw, capture_overflow=role == "capture_overflow")
            self.entry(camera, "required", result)
            self.last_good = camera
            self.lost_by_watchdog = False
            if role == "late_abort":
                self.model.late_abort()
        if self.model.capture.complete > stored:
            self.stored_cameras[stored] = camera

        self.place_group(camera, [a for a in actions if placement(a) == "after"])

    def loss_by_watchdog(self, watchdog_us):
        if self.model.loop_closed:
            self.loop_open_checks.append(self.last_good)
        self.model.camera_lost("watchdog")
        blocks = self.definition["timeline"]
        malformed = sum((b.get("ci_frames", b["frames"]) if self.ci else b["frames"])
                        for b in blocks if b.get("role") == "aborted")
        span_us = (malformed + 3) * self.frame_ps() / 1e6
        self.watchdog_entry(0, int(span_us // watchdog_us) + 2)

    # closing actions once the camera has finished and the host is idle
    def closing(self):
        closing = self.definition.get("closing", [])
        if not closing:
            # the run may go on for the announcement after configuration, and the watchdog speaks meanwhile
            self.after_uncertain = True
            self.watchdog_entry(0, 100000)
            return
        # the readouts outlast the watchdog, so watchdog packets follow the last frame
        self.after_uncertain = True
        self.watchdog_entry(0, 100000)
        lines = []
        for item in closing:
            if item["do"] == "readout":
                lines += self.readout_lines(item)
            else:
                lines += self.net.accesses(self.action_accesses(item), item.get("label", item["do"]),
                                           check=item.get("check"))
            if "quiet_us" in item:
                lines.append(self.net.none_line(item.get("quiet", "readout"), item["quiet_us"],
                                                f"nothing after {item.get('label', item['do'])}", item.get("check")))
        self.add_lines("end", lines)

    # output
    def write(self, folder, extra_us=0.0):
        folder.mkdir(parents=True, exist_ok=True)
        if self.images:
            np.concatenate([image.reshape(-1) for image in self.images]).astype("<u2").tofile(folder / "frames.bin")
        else:
            np.zeros(0, dtype="<u2").tofile(folder / "frames.bin")
        camera = self.definition.get("camera", {})
        phy = self.definition.get("phy", {})
        margin_us = self.definition.get("end_margin_us", 40)
        # the PHY comes out of its 10 ms reset before the first frame from the host
        limit_us = (10400 + 400 + 60 + (self.duration_ps / 1e6) * 1.3 + margin_us + self.setup_us * 2
                    + sum(self.net.duration_us(lines) * 2 for when, lines in self.actions if when != "setup")
                    + extra_us)
        # the run waits for every awaited announcement
        laters = sum(1 for when, lines in self.actions for line in lines if line.startswith("  later"))
        limit_us = max(limit_us, ANNOUNCE_US * laters + 1000)
        out = [f"# generated by tests/cases/top/generate.py from {self.definition['source']}",
               f"name {self.definition['name']}",
               f"end_us {limit_us:.0f}",
               f"margin_us {margin_us}",
               f"osc_ppm {self.definition.get('osc_ppm', 20)}",
               f"rxc_ppm {phy.get('ppm', self.definition.get('rxc_ppm', -50))}",
               "camera period_ps 12500 ppm {} wander_ppm {} wander_us {} skew_bits {} dval_high {} "
               "random_fill {} seed {}".format(
                   camera.get("ppm", 0), camera.get("wander_ppm", 0), camera.get("wander_us", 1000),
                   camera.get("skew_bits", 0), 1 if camera.get("dval_high", False) else 0,
                   1 if camera.get("random_fill", False) else 0, self.definition.get("seed", 1)),
               "lane_delay_ps {} {} {} {}".format(*camera.get("lane_delay_ps", [0, 0, 0, 0])),
               "phy ppm {} wander_ppm {} wander_us {} link_us {} clock_in_reset {}".format(
                   phy.get("ppm", self.definition.get("rxc_ppm", -50)), phy.get("wander_ppm", 30),
                   phy.get("wander_us", 700), phy.get("link_us", 20), int(phy.get("clock_in_reset", True))),
               "net ports {} {} {} timeout_us {} cap_fifo_depth {}".format(
                   network.REGISTER_PORT, network.TELEMETRY_PORT, network.READOUT_PORT,
                   self.definition.get("timeout_us", 400), self.definition.get("cap_fifo_depth", 0)),
               f"images {len(self.images)}"]
        if not isinstance(self, RegbusRun):
            out.append("net renumber 1")
        if getattr(self, "uart_expected", None):
            out.append(f"uart_expect {bytes(self.uart_expected).hex()}")
            out.append(f"net uart_bit_ps {self.uart_bit_ps:.0f}")
        out += self.items
        out += self.stalls
        if "record_resets" in self.definition:
            out.append(f"record_resets {self.definition['record_resets']}")
        for number, (when, lines) in enumerate(self.actions):
            out.append(f"action {number} {when}")
            out += lines
            out.append("end")
        (folder / "scenario.txt").write_text("\n".join(out) + "\n")

        ex = [f"# generated by tests/cases/top/generate.py from {self.definition['source']}"]
        for entry in self.expected:
            if "watchdog" in entry:
                low, high = entry["watchdog"]
                ex.append(f"watchdog {low} {high} number {entry['number']} flags {entry['flags']} "
                          f"renumber {entry['renumber']}")
            elif entry["kind"] == "aborted":
                ex.append(f"frame {entry['camera']} aborted")
                continue
            else:
                ex.append(f"frame {entry['camera']} {entry['kind']} number {entry['number']} set {entry['set']} "
                          f"flags {entry['flags']} renumber {entry['renumber']} "
                          f"slopes {len(entry['slopes']) if entry['compare'] else -1}")
                for s in entry["slopes"]:
                    ex.append(f"s {s.pair} {s.subap} {s.x} {s.y} {s.fit_x} {s.fit_y} {int(s.edge)} {int(s.flat)}")
                if entry.get("telemetry"):
                    ex.append(f"t {hexed(entry['telemetry'])}")
                    if entry.get("telemetry_optional"):
                        ex.append("to")
                if entry.get("telemetry_check"):
                    ex.append(f"tc {entry['telemetry_check']}")
            ex.append("c " + " ".join(str(c) for c in entry["commands"]))
            ex.append("p " + " ".join(f"{w:04x}" for w in entry["payload"]))
        for camera in self.loop_open_checks:
            ex.append(f"loop_open_after {camera} 1000")
        if "telemetry_during_readout" in self.definition:
            ex.append(f"telemetry_during_readout {self.definition['telemetry_during_readout']}")
        (folder / "expected.txt").write_text("\n".join(ex) + "\n")


def placement(action):
    if "place" in action:
        return action["place"]
    if action["do"] == "read" and action["address"] in AFTER_START_READS:
        return "after"
    return "before" if action["do"] in BEFORE_FRAME else "after"


def payload_of(packet):
    lanes = packet
    return [lanes[k % 3][k // 3 + 1] for k in range(99)]


# scenarios of the network alone, with the camera idle
class NetworkRun(Run):
    uart_bit_ps = 12_500 * 1e6 / 120.0

    def network(self):
        self.uart_expected = []
        self.watchdog_entry(0, 1000000)
        lines = self.net.power_up()
        lines += self.net.status() if self.definition.get("status", True) else []
        stack = self.net.stack
        for step in self.definition.get("steps", []):
            kind = step["do"]
            label = step.get("label", kind)
            if kind == "arp":
                frame = network.arp_request_frame(HOST_MAC, HOST_IP,
                                                  network.ip_address(step["ip"]) if "ip" in step else stack.ip)
                lines.append(self.net.send_line(frame, label))
                answer = copy.deepcopy(stack).receive(frame)
                if answer.reply is not None:
                    lines.append(self.net.expect_line("arp", answer.reply, label=label))
                else:
                    lines.append(f"  none arp 50 {label}")
            elif kind == "icmp":
                data = bytes(self.rng.integers(0, 256, size=step["bytes"], dtype=np.uint8))
                fields = {}
                if step.get("fragment"):
                    fields = {"flags": network.IP_MORE_FRAGMENTS}
                destination = network.ip_address(step["ip"]) if "ip" in step else stack.ip
                frame = network.icmp_echo_frame(stack.mac, HOST_MAC, HOST_IP, destination, 0x1234,
                                                step.get("sequence", 1), data, **fields)
                if step.get("bad_ip_checksum"):
                    frame = bytearray(frame)
                    frame[24] ^= 0x01
                    frame = bytes(frame)
                answer = copy.deepcopy(stack).receive(frame)
                if step.get("bad_fcs") or step.get("receive_error"):
                    data = _bad_fcs(wire(frame)) if step.get("bad_fcs") else wire(frame)
                    extra = " error 20" if step.get("receive_error") else ""
                    lines.append(f"  send {hexed(data)}{extra} label {label}")
                    lines.append(f"  none icmp 50 {label}")
                    self.net.mac.counters[0x0C11] += 1
                    continue
                lines.append(self.net.send_line(frame, label))
                if answer.reply is not None:
                    lines.append(self.net.expect_line("icmp", answer.reply, label=label))
                else:
                    lines.append(f"  none icmp 50 {label}")
            elif kind == "read":
                lines += self.net.accesses([("R", address, step.get("mask", 0xFFFF_FFFF))
                                            for address in step["addresses"]], label, check=step.get("check"))
            elif kind == "write":
                lines += self.net.accesses([("W", step["address"], step["data"])], label, check=step.get("check"))
            elif kind == "drop":
                lines += self.drop_step(step, label)
            elif kind == "own_addresses":
                lines += self.own_addresses(step, label)
            elif kind == "telemetry_settings":
                accesses = self.staged_telemetry(step)
                if step.get("apply", True):
                    accesses.append(("W", network.NET_APPLY, 2))
                lines += self.net.accesses(accesses, label, check=step.get("check"))
                lines.append(self.net.ports_line())
            elif kind == "reset_ethernet":
                lines += self.net.accesses([("W", regbus.RESET_REQUEST, regbus.RESET_ETHERNET)], label,
                                           check=step.get("check"))
                lines += self.net.status(check=step.get("check"))
            elif kind == "mdio":
                op = 1 if step.get("write") else 2
                command = op << 30 | step.get("phy", 1) << 21 | step["register"] << 16 | step.get("data", 0)
                lines += self.net.accesses([("W", 0x0C02, command)], label)
                lines.append("  wait 60")
                if op == 2:
                    self.net.mac.mdio_data = step["expect"]
                    lines += self.net.accesses([("R", 0x0C03, 0x8000_FFFF)], label)
            elif kind == "wait":
                lines.append(f"  wait {step['us']}")
            elif kind == "cc":
                lines += self.net.accesses([("W", registers.CAM_CC, step["value"]),
                                            ("R", registers.CAM_CC, 0xFFFF_FFFF)], label)
                lines.append(f"  cc {step['value'] & 0xF}")
            elif kind == "uart_divisor":
                self.uart_bit_ps = step["value"] * 1e6 / 120.0
                lines += self.net.accesses([("W", registers.UART_DIVISOR, step["value"])], label)
            elif kind == "uart_send":
                lines += self.net.accesses([("W", registers.UART_TX, byte) for byte in step["bytes"]], label)
                self.uart_expected += step["bytes"]
                self.model.uart_sent(len(step["bytes"]))
                lines.append(f"  wait {len(step['bytes']) * 11 * self.uart_bit_ps / 1e6 + 5:.0f}")
            elif kind == "uart_receive":
                lines.append(f"  uart_send {bytes(step['bytes']).hex()}")
                lines.append(f"  wait {len(step['bytes']) * 11 * self.uart_bit_ps / 1e6 + 5:.0f}")
                for byte in step["bytes"]:
                    self.model.uart_received(byte)
                lines += self.net.accesses([("R", registers.UART_RX, 0xFFFF_FFFF) for _ in step["bytes"]]
                                           + [("R", registers.UART_RX, 0xFFFF_FFFF)], label)
            else:
                raise ValueError(f"unknown network step {kind}")
        self.add_lines("setup", lines)
        self.setup_us = self.net.duration_us(lines)

    def drop_step(self, step, label):
        """A frame that breaks the named receive rule, then the counters. The
        counter that the rule names is taken from the receive table of the
        specification, so a model that counts elsewhere is reported."""
        frame = drop_frame(step["rule"], self.net.stack)
        before = dict(self.net.stack.counters)
        lines = [self.net.send_line(frame, label)]
        moved = {name: value - before[name] for name, value in self.net.stack.counters.items() if value != before[name]}
        want = {step["counter"]: 1}
        if moved != want:
            print(f"model disagrees on {step['rule']}: it counts {moved}, the specification {want}")
            for name, change in moved.items():
                self.net.stack.counters[name] -= change
            self.net.stack.counters[step["counter"]] += 1
        lines += self.net.accesses([("R", address, 0xFFFF_FFFF) for address in range(0x0B10, 0x0B16)],
                                   f"counters after {label}", check=step.get("check"))
        return lines

    def own_addresses(self, step, label):
        """Staged own addresses: read back at once, idle until NET_APPLY bit 0,
        active once the response to the apply has left."""
        check = step.get("check")
        mac = network.mac_address(step["mac"])
        ip = network.ip_address(step["ip"])
        staged = [("W", network.NET_MAC_HIGH, int.from_bytes(mac[0:2], "big")),
                  ("W", network.NET_MAC_LOW, int.from_bytes(mac[2:6], "big")),
                  ("W", network.NET_IP, int.from_bytes(ip, "big")),
                  ("W", network.NET_REG_PORT, step["port"])]
        staged += [("R", address, 0xFFFF_FFFF) for address in range(network.NET_MAC_HIGH, network.NET_REG_PORT + 1)]
        lines = self.net.accesses(staged, f"{label}, staged", check=check)
        lines += self.echo(f"{label}, echo to the active address before the apply", check)
        lines += self.net.accesses([("W", network.NET_APPLY, 1)], f"{label}, apply", check=check)
        lines += self.echo(f"{label}, echo to the new address", check)
        lines += self.net.accesses([("R", network.NET_IP, 0xFFFF_FFFF)], f"{label}, read at the new address",
                                   check=check)
        return lines

    def echo(self, label, check):
        stack = self.net.stack
        frame = network.icmp_echo_frame(stack.mac, HOST_MAC, HOST_IP, stack.ip, 0x4321, 1, b"staged")
        answer = copy.deepcopy(stack).receive(frame)
        return [self.net.send_line(frame, label), self.net.expect_line("icmp", answer.reply, label=label, check=check)]


def drop_frame(rule, stack):
    """A frame to the image that breaks one rule of the receive table, and
    for the ordering cases a later rule as well."""
    own_mac, own_ip = stack.mac, stack.ip
    other_mac = network.mac_address("02:00:00:00:00:99")
    other_ip = network.ip_address("192.168.1.99")

    def echo(destination_mac=own_mac, destination_ip=own_ip, icmp_type=network.ICMP_ECHO_REQUEST, **fields):
        return bytearray(network.icmp_echo_frame(destination_mac, HOST_MAC, HOST_IP, destination_ip, 0x1234, 9,
                                                 bytes(range(32)), icmp_type=icmp_type, **fields))

    def udp(port=None, **fields):
        return bytearray(network.udp_frame(own_mac, HOST_MAC, HOST_IP, own_ip, HOST_PORT,
                                           port or stack.register_port, bytes(16), **fields))

    def seal(frame):
        # header checksum over the header as it now stands
        length = (frame[14] & 0xF) * 4
        frame[24:26] = b"\x00\x00"
        frame[24:26] = network.checksum(bytes(frame[14:14 + length])).to_bytes(2, "big")
        return frame

    def total(frame, value):
        frame[16:18] = value.to_bytes(2, "big")
        return seal(frame)

    if rule == "default_address":
        frame = echo(destination_mac=network.DEFAULT_MAC, destination_ip=network.DEFAULT_IP)
    elif rule == "foreign_mac":
        frame = echo(destination_mac=other_mac)
    elif rule == "foreign_mac_unknown_type":
        frame = echo(destination_mac=other_mac)
        frame[12:14] = b"\x86\xdd"
    elif rule == "ethertype":
        frame = echo()
        frame[12:14] = b"\x86\xdd"
    elif rule == "arp_reply":
        body = network.arp(network.ARP_REPLY, HOST_MAC, HOST_IP, own_mac, own_ip)
        frame = bytearray(network.ethernet(own_mac, HOST_MAC, network.ETHERTYPE_ARP, body))
    elif rule == "arp_other_target":
        frame = bytearray(network.arp_request_frame(HOST_MAC, HOST_IP, other_ip))
    elif rule == "foreign_ip_bad_checksum":
        frame = echo(destination_ip=other_ip)
        frame[24] ^= 0x01
    elif rule == "version":
        frame = echo()
        frame[14] = 0x65
        seal(frame)
    elif rule == "header_length":
        frame = echo()
        frame[14] = 0x46
        frame[16:18] = (int.from_bytes(frame[16:18], "big") + 4).to_bytes(2, "big")
        frame[34:34] = bytes(4)
        seal(frame)
    elif rule == "total_length_long":
        frame = total(echo(), 20 + 8 + 32 + 40)
    elif rule == "total_length_short":
        frame = total(echo(), 19)
    elif rule == "checksum":
        frame = echo()
        frame[24] ^= 0x01
    elif rule == "checksum_fragment":
        frame = echo(flags=network.IP_MORE_FRAGMENTS)
        frame[24] ^= 0x01
    elif rule == "fragment_more":
        frame = echo(flags=network.IP_MORE_FRAGMENTS)
    elif rule == "fragment_offset":
        frame = echo(fragment_offset=185)
    elif rule == "fragment_other_protocol":
        frame = echo(flags=network.IP_MORE_FRAGMENTS)
        frame[23] = 6
        seal(frame)
    elif rule == "protocol":
        frame = echo()
        frame[23] = 6
        seal(frame)
    elif rule == "icmp_not_request":
        frame = echo(icmp_type=network.ICMP_ECHO_REPLY)
    elif rule == "udp_port":
        frame = udp(port=50099)
    elif rule == "udp_header_outside":
        frame = total(udp(), 20 + 4)
    elif rule == "udp_length":
        frame = udp()
        frame[38:40] = (200).to_bytes(2, "big")
    elif rule == "udp_port_header_outside":
        frame = total(udp(port=50099), 20 + 4)
    elif rule == "icmp_header_outside":
        frame = total(echo(), 20 + 4)
    else:
        raise ValueError(f"unknown receive rule {rule}")
    return bytes(frame)


def _bad_fcs(data):
    data = bytearray(data)
    data[-1] ^= 0xFF
    return bytes(data)


# cases of tests/cases/regbus at the pins
class RegbusRun(Run):
    def network(self):
        self.watchdog_entry(0, 1000000)
        if "case_text" in self.definition:
            text = self.definition["case_text"]
        else:
            text = (ROOT / "tests" / "cases" / "regbus" / self.definition["case"]).read_text()
        steps = regbus.translate_case(text)
        check = None
        lines = self.net.power_up()
        quiet_us = self.definition.get("quiet_us", 30)
        during_delay_us = self.definition.get("during_delay_us")
        sent = {}
        delayed = set()
        pending = []
        pulse_announced = False
        for step in steps:
            if step.action == "deliver":
                frame = self.net.request_frame(regbus.from_bytes(step.datagram))
                self.net.stack.receive(frame)
                line = f"  send {hexed(wire(frame))} label {step.name} {step.detail or ''}".rstrip()
                detail = step.detail or ""
                executing = detail.removeprefix("during ") if detail.startswith("during ") else None
                if during_delay_us is not None and executing in sent and executing not in delayed:
                    # A wait runs from the moment the host queues the packet's frame, so it
                    # covers that frame on the wire as well as the delay after its last byte.
                    if lines[-1] != sent[executing][1]:
                        raise SystemExit(f"{self.definition['name']}: during_delay_us needs {step.name} "
                                         f"to follow {executing} directly")
                    lines.append(f"  wait {(len(wire(sent[executing][0])) + 8) * BYTE_US + during_delay_us:.3f}")
                    delayed.add(executing)
                sent[step.name] = (frame, line)
                delayed.discard(step.name)
                if step.detail == "during pulse":
                    check = self.definition.get("check")
                    # sent behind the packet that arms the pulse, it waits in the header stage
                    # and reaches the crossing as the pulse is issued
                    last = max(i for i, text in enumerate(lines) if text.startswith("  expect"))
                    lines.insert(last, line)
                else:
                    lines.append(line)
            elif step.action == "expect":
                lines.append(self.net.expect_line("register", self.net.response_frame(step.expected),
                                                  label="case response", timeout_us=12000, check=check))
            elif step.action == "expect_none":
                lines.append("  none register 100 case expects none")
            elif step.action == "quiet":
                lines.append("  flush")
                lines.append(f"  wait {quiet_us}")
            elif step.action == "wait_pulse":
                lines.append("  wait 5")
            elif step.action == "ethernet_pulse":
                # An Ethernet reset requested by a packet of the case. The cases
                # issue their pulses microseconds apart, inside one 10 ms PHY
                # reset, so the link comes up once and one announcement follows
                # the first of them.
                announcement = self.net.reset_ethernet()
                if not pulse_announced:
                    lines += announcement
                    pulse_announced = True
            elif step.action == "reset":
                if step.detail:
                    raise SystemExit(f"{self.definition['name']}: a reset during a register access is not "
                                     "reachable at the pins")
                bits = regbus.RESET_ETHERNET if step.name == "ethernet" else regbus.RESET_PROCESSING
                words = regbus.control_packet(0, [regbus.Transaction(regbus.WRITE, regbus.RESET_REQUEST, (bits,))])
                frame = self.net.request_frame(words)
                lines.append(f"  send {hexed(wire(frame))} label reset {step.name} by register")
                response = regbus.control_response(0, [regbus.Result(regbus.WRITE, 0, regbus.SUCCESS, 1)])
                lines.append(self.net.expect_line("register", self.net.response_frame(regbus.to_bytes(response)),
                                                  label=f"reset {step.name}"))
                lines.append("  wait 5")
                if bits == regbus.RESET_ETHERNET:
                    lines += self.net.reset_ethernet()
            pending.append(step)
        self.add_lines("setup", lines)
        # each Ethernet reset holds the PHY in reset for 10 ms, and a packet takes a few microseconds
        self.setup_us = 12000 * text.count("ethernet") + 5 * len(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scenario", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--ci", action="store_true", help="use the shorter frame counts")
    args = parser.parse_args()
    definition = tomllib.loads(args.scenario.read_text())
    definition["source"] = args.scenario.name
    kind = definition.get("kind", "camera")
    if kind == "network":
        run = NetworkRun(definition, args.ci)
        run.network()
        run.items.append("item wait_setup")
        run.write(args.output, extra_us=run.setup_us * 2)
    elif kind == "regbus":
        run = RegbusRun(definition, args.ci)
        run.network()
        run.items.append("item wait_setup")
        run.write(args.output, extra_us=run.setup_us + 20000)
    else:
        run = Run(definition, args.ci)
        run.setup()
        run.timeline()
        run.closing()
        run.write(args.output)
    print(f"{definition['name']}: {run.camera_frames} camera frames, {len(run.actions)} actions, "
          f"{run.net.packets} frames to the target, {run.net.access_count} register accesses, "
          f"{len(run.expected)} expectations, {run.statistics()}")


if __name__ == "__main__":
    main()
