import re
import socket
from pathlib import Path

import pytest

from wfsmodel import regbus

from target import Image

CASES = Path(__file__).resolve().parents[1] / "cases" / "regbus"
WRAPPING = {"id_wrap", "stale_retry_after_wrap"}


def case_names():
    names = sorted(path.stem for path in CASES.glob("*.txt"))
    return [pytest.param(name, marks=pytest.mark.slow) if name in WRAPPING else name for name in names]


def during_execution(step):
    """A status request delivered while a control packet executes."""
    detail = step.detail or ""
    if not detail.startswith("during ") or detail == "during pulse":
        return False
    return regbus.parse_packet_header(regbus.from_bytes(step.datagram)[0]).packet_type == regbus.STATUS


def replay(image, text):
    """Play a register-bus case through the stand-in's UDP port and compare every datagram with the model's."""
    steps = regbus.translate_case(text)
    faults = {}
    for step in steps:
        if step.action == "reset" and step.detail:
            name, word = re.fullmatch(r"during (\w+) word (\d+)", step.detail).groups()
            faults[name] = int(word)

    host = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
    host.bind(("127.0.0.1", 0))
    host.settimeout(1.0)
    local = []
    waiting = []
    compared = 0
    try:
        for step in steps:
            if step.action == "deliver":
                image.wait_idle()
                if step.name == "advance":
                    answer = image.local(step.datagram)
                    local.append(answer)
                    continue
                if step.name in faults:
                    image.reset_at_access(faults[step.name])
                if step.detail == "during pulse":
                    image.hold_in_reset()
                host.sendto(step.datagram, (image.address, image.port))
                if during_execution(step):
                    # The stand-in executes a packet whole, so its response leaves
                    # ahead of the reply to a status request sent during it, which
                    # the image sends first.
                    executed = host.recvfrom(2048)[0]
                    waiting += [host.recvfrom(2048)[0], executed]
            elif step.action == "expect":
                answer = local.pop(0) if local else waiting.pop(0) if waiting else host.recvfrom(2048)[0]
                assert answer == step.expected
                compared += 1
            elif step.action == "expect_none":
                image.wait_idle()
                host.settimeout(0.05)
                with pytest.raises(socket.timeout):
                    host.recvfrom(2048)
                host.settimeout(1.0)
            elif step.action == "reset" and not step.detail:
                image.wait_idle()
                image.reset(step.name)
    finally:
        host.close()
    return compared


def test_every_case_file_is_replayed():
    assert len(list(CASES.glob("*.txt"))) == 17


@pytest.mark.parametrize("name", case_names())
def test_case_replayed_through_the_stand_in(name):
    with Image() as image:
        assert replay(image, (CASES / f"{name}.txt").read_text()) > 0


def test_replay_fails_on_a_wrong_expectation():
    text = (CASES / "retry_replayed.txt").read_text()
    with Image() as image:
        image.registers.write_hooks[regbus.register_address("scratch")] = lambda data: data ^ 1
        with pytest.raises(AssertionError):
            replay(image, text)
