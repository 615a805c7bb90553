#!/usr/bin/env python3
"""Checks the LPF against the clock table of the specification and the ports of wfs_top."""
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LPF = ROOT / "constraints" / "wfs.lpf"
TOP = ROOT / "rtl" / "wfs_top.sv"

# clock targets in MHz, from the specification's clock table
CLOCKS = {
    ("PORT", "osc_clk"): 25.0,
    ("NET", "clk_osc"): 25.0,
    ("PORT", "cl_xclk"): 80.0,
    ("PORT", "eth_rxc"): 138.889,
    ("NET", "clk_camera_edge"): 280.0,
    ("NET", "clk_pixel"): 80.0,
    ("NET", "clk_command_edge"): 240.0,
    ("NET", "clk_proc"): 120.0,
    ("NET", "clk_rgmii_tx"): 125.0,
    ("NET", "clk_sdram"): 133.333,
    ("NET", "clk_sdram_forward"): 133.333,
}


def top_ports():
    text = TOP.read_text()
    header = text[text.index("module wfs_top"):text.index(");")]
    ports = []
    for match in re.finditer(r"\b(input|output|inout)\s+wire\s*(\[(\d+):(\d+)\])?\s*(\w+)", header):
        name = match.group(5)
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            ports += [f"{name}[{i}]" for i in range(low, high + 1)]
        else:
            ports.append(name)
    return ports


def main():
    errors = []
    text = LPF.read_text()
    frequencies = {}
    for line in text.splitlines():
        match = re.match(r'\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHz\s*;', line)
        if match:
            frequencies[(match.group(1), match.group(2))] = float(match.group(3))
        elif line.strip().startswith("FREQUENCY"):
            errors.append(f"unparsed line: {line.strip()}")
    for key, target in CLOCKS.items():
        if key not in frequencies:
            errors.append(f"no FREQUENCY for {key[0]} {key[1]}")
        elif abs(frequencies[key] - target) > 0.001:
            errors.append(f"FREQUENCY {key[0]} {key[1]} is {frequencies[key]} MHz, the specification gives {target}")
    for key in frequencies:
        if key not in CLOCKS:
            errors.append(f"FREQUENCY for {key[0]} {key[1]} is not in the clock table")

    located = set(re.findall(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE', text))
    typed = set(re.findall(r'IOBUF\s+PORT\s+"([^"]+)"\s+IO_TYPE=', text))
    ports = top_ports()
    if not ports:
        errors.append("no port found in wfs_top")
    for port in ports:
        if port not in located:
            errors.append(f"port {port} has no LOCATE")
        if port not in typed:
            errors.append(f"port {port} has no IO_TYPE")

    plan = subprocess.run([sys.executable, str(ROOT / "tools" / "pinplan.py")], capture_output=True, text=True)
    if plan.returncode != 0:
        errors.append("pin plan check failed:\n" + plan.stderr.strip())

    for error in errors:
        print(f"error: {error}", file=sys.stderr)
    if errors:
        return 1
    print(f"constraints: {len(CLOCKS)} clocks at their targets, {len(ports)} ports with pin and I/O type")
    return 0


if __name__ == "__main__":
    sys.exit(main())
