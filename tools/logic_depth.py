#!/usr/bin/env python3
import argparse
import json
import re
import signal
import sys
from collections import defaultdict

# A LUT4 with its local route is about one nanosecond at speed grade 8, and that
# is one level. Entering a carry chain on A to D costs one level, and every
# further CCU2C rippled through an eighth, which rounds the carry delay of one
# cell (about a tenth of a LUT with its route) up. A multiplier without
# registers costs its 3.07 ns as three levels.
CARRY_STEP = 0.125
MULT_LEVELS = 3.0

LUT_INPUTS = ("A", "B", "C", "D")
CARRY_LOW = ("A0", "B0", "C0", "D0")
CARRY_HIGH = ("A1", "B1", "C1", "D1")
IGNORED = {"VHI", "VLO", "$scopeinfo", "DCCA", "TRELLIS_IO"}
# I/O and clock cells: their outputs start paths and their inputs end them
BOUNDARY = {"CLKDIVF", "DELAYF", "ECLKSYNCB", "EHXPLLL", "IDDR71B", "IDDRX1F", "ODDRX1F", "ODDRX2F"}
KNOWN = BOUNDARY | {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "PDPW16KD",
         "MULT18X18D"} | IGNORED


class NetlistError(Exception):
    pass


def short(name):
    name = name.lstrip("\\")
    return re.sub(r"_(TRELLIS_FF|LUT4|CCU2C|TRELLIS_DPR16X4|DP16KD|MULT18X18D|PFUMX|L6MUX21)\b.*$", "", name)


def group_of(name, depth):
    name = re.sub(r"\.\d+\.\d+$", "", name.lstrip("\\"))
    parts = name.split(".")[:-1]
    if not parts:
        return "(top)"
    return ".".join(parts[:depth])


def registered(parameters, key):
    return str(parameters.get(key, "NONE")).strip() not in ("NONE", "")


class Netlist:
    def __init__(self, path, top, carry_step, mult_levels):
        try:
            data = json.load(open(path))
        except (OSError, ValueError) as error:
            raise NetlistError(f"{path}: cannot read netlist ({error})")
        modules = data.get("modules")
        if not isinstance(modules, dict) or not modules:
            raise NetlistError(f"{path}: no modules in the netlist")
        if top is None:
            tops = [name for name, module in modules.items()
                    if str(module.get("attributes", {}).get("top", "0")).lstrip("0") not in ("", ".")]
            if len(tops) != 1:
                raise NetlistError(f"{path}: {len(tops)} top modules, name one with --top")
            top = tops[0]
        if top not in modules:
            raise NetlistError(f"{path}: no module {top}")
        self.name = top
        self.module = modules[top]
        self.carry_step = carry_step
        self.mult_levels = mult_levels
        self.arcs = defaultdict(list)
        self.starts = {}
        self.ends = []
        self.cells = defaultdict(lambda: defaultdict(int))
        self.enables = defaultdict(int)
        self.enable_group = {}
        self.loads = defaultdict(lambda: defaultdict(int))
        self.build()

    def build(self):
        for port, item in self.module.get("ports", {}).items():
            for bit in item["bits"]:
                if isinstance(bit, str):
                    continue
                if item["direction"] == "input":
                    self.starts[bit] = 0.0
                else:
                    self.ends.append((bit, f"output {port}", "(top)"))

        for name, cell in self.module.get("cells", {}).items():
            kind = cell["type"]
            if kind not in KNOWN:
                raise NetlistError(f"{self.name}: cell {name} of type {kind} is not handled"
                                   " (flatten the netlist, or add the type)")
            if kind in IGNORED:
                continue
            pins = cell["connections"]
            group = group_of(name, 99)
            self.cells[group][kind] += 1
            for pin, connected in pins.items():
                if cell["port_directions"].get(pin) == "input":
                    for bit in connected:
                        if not isinstance(bit, str):
                            self.loads[bit][f"{kind}.{re.sub(r'[0-9]+$', '', pin)}"] += 1

            def bits(pin):
                return [bit for bit in pins.get(pin, []) if not isinstance(bit, str)]

            def arc(inputs, outputs, weight):
                for pin_in in inputs:
                    for bit_in in bits(pin_in):
                        for pin_out in outputs:
                            for bit_out in bits(pin_out):
                                self.arcs[bit_in].append((bit_out, weight, name))

            def end(pin_list):
                for pin in pin_list:
                    for bit in bits(pin):
                        self.ends.append((bit, name, group))

            def start(pin_list, depth=0.0):
                for pin in pin_list:
                    for bit in bits(pin):
                        self.starts[bit] = max(self.starts.get(bit, 0.0), depth)

            if kind == "LUT4":
                arc(LUT_INPUTS, ("Z",), 1.0)
            elif kind in ("PFUMX", "L6MUX21"):
                arc(("ALUT", "BLUT", "D0", "D1", "C0", "SD"), ("Z",), 1.0)
            elif kind == "CCU2C":
                arc(CARRY_LOW, ("S0", "S1", "COUT"), 1.0)
                arc(CARRY_HIGH, ("S1", "COUT"), 1.0)
                arc(("CIN",), ("S0", "S1", "COUT"), self.carry_step)
            elif kind == "TRELLIS_FF":
                start(("Q",))
                end(("DI", "M", "CE", "LSR"))
                for bit in bits("CE"):
                    self.enables[bit] += 1
                    self.enable_group.setdefault(bit, group)
            elif kind == "TRELLIS_DPR16X4":
                reads = [f"RAD{i}" for i in range(4)]
                outputs = [f"DO{i}" for i in range(4)]
                arc(reads, outputs, 1.0)
                start(outputs)
                end([f"WAD{i}" for i in range(4)] + [f"DI{i}" for i in range(4)] + ["WRE"])
            elif kind in BOUNDARY:
                for pin, direction in cell["port_directions"].items():
                    if direction == "output":
                        start((pin,))
                    else:
                        end((pin,))
            elif kind in ("DP16KD", "PDPW16KD"):
                for pin, direction in cell["port_directions"].items():
                    if direction == "output":
                        start((pin,))
                    elif pin not in ("CLKA", "CLKB", "CLKW", "CLKR"):
                        end((pin,))
            elif kind == "MULT18X18D":
                parameters = cell.get("parameters", {})
                a_reg = registered(parameters, "REG_INPUTA_CLK")
                b_reg = registered(parameters, "REG_INPUTB_CLK")
                out_reg = registered(parameters, "REG_OUTPUT_CLK") or registered(parameters, "REG_PIPELINE_CLK")
                a_pins = [f"A{i}" for i in range(18)] + ["SIGNEDA"]
                b_pins = [f"B{i}" for i in range(18)] + ["SIGNEDB"]
                products = [f"P{i}" for i in range(36)]
                end([pin for pin in ("CE0", "RST0") if pin in pins])
                if out_reg:
                    start(products)
                    end(a_pins + b_pins)
                    continue
                if a_reg or b_reg:
                    start(products, self.mult_levels)
                for pins_in, is_reg in ((a_pins, a_reg), (b_pins, b_reg)):
                    if is_reg:
                        end(pins_in)
                    else:
                        arc(pins_in, products, self.mult_levels)

    def depths(self):
        indegree = defaultdict(int)
        for source, targets in self.arcs.items():
            for target, _, _ in targets:
                indegree[target] += 1
        ready = [bit for bit in set(self.arcs) | set(self.starts) if indegree[bit] == 0]
        depth = defaultdict(float, self.starts)
        previous = {}
        while ready:
            bit = ready.pop()
            for target, weight, cell in self.arcs.get(bit, ()):
                candidate = depth[bit] + weight
                if candidate > depth[target] or (target not in previous and target not in self.starts):
                    depth[target] = candidate
                    previous[target] = (bit, cell)
                indegree[target] -= 1
                if indegree[target] == 0:
                    ready.append(target)
        if any(count > 0 for count in indegree.values()):
            raise NetlistError(f"{self.name}: combinational loop in the netlist")
        self.depth = depth
        self.previous = previous

    def crossings(self, depth, driver_group, end_group_of=None):
        """Deepest path between each pair of units: for every endpoint, the most
        levels from a start point in another unit, with the start point."""
        indegree = defaultdict(int)
        for source, targets in self.arcs.items():
            for target, _, _ in targets:
                indegree[target] += 1
        reach = defaultdict(dict)
        self.cross_previous = {}
        for bit in self.starts:
            group = driver_group.get(bit)
            if group is not None:
                reach[bit][group] = (self.starts[bit], bit)
        ready = [bit for bit in set(self.arcs) | set(self.starts) if indegree[bit] == 0]
        while ready:
            bit = ready.pop()
            here = reach.get(bit, {})
            for target, weight, cell in self.arcs.get(bit, ()):
                there = reach[target]
                for group, (value, source) in here.items():
                    if group not in there or value + weight > there[group][0]:
                        there[group] = (value + weight, source)
                        self.cross_previous[(target, group)] = (bit, cell)
                indegree[target] -= 1
                if indegree[target] == 0:
                    ready.append(target)
        pairs = {}
        for bit, endpoint, group in self.ends:
            if group == "(top)" and endpoint.startswith("output"):
                continue
            end_group = end_group_of(endpoint) if end_group_of else group_of(endpoint, depth)
            for start_group, (value, source) in reach.get(bit, {}).items():
                if start_group == end_group:
                    continue
                key = (start_group, end_group)
                if key not in pairs or value > pairs[key][0]:
                    pairs[key] = (value, source, endpoint, bit)
        return pairs

    def cross_path(self, bit, group):
        cells = []
        while (bit, group) in self.cross_previous:
            bit, cell = self.cross_previous[(bit, group)]
            cells.append(cell)
        return cells[::-1]

    def path(self, bit):
        cells = []
        while bit in self.previous:
            bit, cell = self.previous[bit]
            cells.append(cell)
        return bit, cells[::-1]

    def driver_names(self):
        names = {}
        for name, cell in self.module.get("cells", {}).items():
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"].get(pin, []):
                        if not isinstance(bit, str):
                            names[bit] = name
        for port, item in self.module.get("ports", {}).items():
            if item["direction"] == "input":
                for bit in item["bits"]:
                    names[bit] = f"input {port}"
        return names


def report(netlist, arguments):
    netlist.depths()
    drivers = netlist.driver_names()
    kinds = {name: cell["type"] for name, cell in netlist.module["cells"].items()}
    worst = {}
    for bit, endpoint, group in netlist.ends:
        key = group_of(endpoint, arguments.group_depth) if group != "(top)" else group
        value = netlist.depth.get(bit, 0.0)
        if key not in worst or value > worst[key][0]:
            worst[key] = (value, bit, endpoint)

    totals = defaultdict(int)
    grouped = defaultdict(lambda: defaultdict(int))
    for group, counts in netlist.cells.items():
        key = ".".join(group.split(".")[:arguments.group_depth]) if group != "(top)" else group
        for kind, count in counts.items():
            totals[kind] += count
            grouped[key][kind] += count

    widest = defaultdict(int)
    for bit, count in netlist.enables.items():
        group = netlist.enable_group[bit]
        key = ".".join(group.split(".")[:arguments.group_depth]) if group != "(top)" else group
        widest[key] = max(widest[key], count)

    deepest = max((entry[0] for entry in worst.values()), default=0.0)
    print(f"unit {netlist.name}: {totals['TRELLIS_FF']} FF, {totals['LUT4']} LUT4, {totals['CCU2C']} CCU2C, "
          f"{totals['TRELLIS_DPR16X4']} DPR16X4, {totals['DP16KD'] + totals['PDPW16KD']} DP16KD, "
          f"{totals['MULT18X18D']} MULT18X18D, deepest {deepest:.2f} levels")
    print(f"  {'group':<28} {'FF':>7} {'DPR16X4':>8} {'levels':>7} {'widest CE':>10}")
    for key in sorted(set(grouped) | set(worst), key=natural):
        counts = grouped.get(key, {})
        level = worst[key][0] if key in worst else 0.0
        print(f"  {key:<28} {counts.get('TRELLIS_FF', 0):>7} {counts.get('TRELLIS_DPR16X4', 0):>8} {level:>7.2f}"
              f" {widest.get(key, 0):>10}")

    if netlist.enables:
        bit, count = max(netlist.enables.items(), key=lambda item: item[1])
        print(f"  widest clock enable: {count} FF on {short(drivers.get(bit, '?'))}")
    for port in arguments.net or ():
        item = netlist.module.get("ports", {}).get(port)
        if item is None:
            raise NetlistError(f"{netlist.name}: no port {port}")
        counts = defaultdict(int)
        for bit in item["bits"]:
            if not isinstance(bit, str):
                for pin, count in netlist.loads.get(bit, {}).items():
                    counts[pin] += count
        listed = ", ".join(f"{count} {pin}" for pin, count in sorted(counts.items(), key=lambda x: -x[1]))
        print(f"  loads of {port}: {listed or 'none'}")

    ends = sorted(netlist.ends, key=lambda entry: -netlist.depth.get(entry[0], 0.0))
    shown = set()
    listed = 0
    for bit, endpoint, _ in ends:
        if listed >= arguments.paths:
            break
        source, cells = netlist.path(bit)
        key = (short(drivers.get(source, "?")), short(endpoint))
        if key in shown:
            continue
        shown.add(key)
        listed += 1
        luts = sum(1 for cell in cells if kinds[cell] == "LUT4")
        carries = sum(1 for cell in cells if kinds[cell] == "CCU2C")
        print(f"  {netlist.depth.get(bit, 0.0):6.2f}  {key[0]} -> {key[1]}  ({luts} LUT4, {carries} CCU2C)")
        if arguments.verbose:
            for cell in cells:
                print(f"            {kinds[cell]:<10} {cell}")

    failures = []
    if arguments.bound is not None and deepest > arguments.bound:
        failures.append(f"{netlist.name}: {deepest:.2f} levels, above the bound of {arguments.bound:g}")
    if arguments.enable_bound is not None:
        for key, count in sorted(widest.items()):
            if re.fullmatch(arguments.enable_groups, key) and count > arguments.enable_bound:
                failures.append(f"{netlist.name}: a clock enable in {key} drives {count} FF,"
                                f" above {arguments.enable_bound}")
    return failures


class Units:
    """The unit instance of each register. Mapped cells are named after a
    neighbouring net, which can lie in another unit, so the RTL file of a
    register's always block decides: its unit is the instance of that file on
    the path of its name, else the only instance of that file. Cells without
    an RTL file keep the instance path of their name."""

    def __init__(self, module, depth):
        self.depth = depth
        self.instances = defaultdict(list)
        self.file_of = {}
        for name, cell in module.get("cells", {}).items():
            if cell["type"] == "$scopeinfo":
                source = str(cell.get("attributes", {}).get("module_src", "")).split(":")[0]
                path = str(cell.get("attributes", {}).get("hdlname", name)).replace(" ", ".")
                self.instances[source].append(path)
                self.file_of[path] = source

    def __call__(self, cell, name):
        source = str(cell.get("attributes", {}).get("src", "")).split("|")[0].split(":")[0]
        path = group_of(name, 99)
        if source.startswith("rtl/") and source in self.instances:
            parts = path.split(".") if path != "(top)" else []
            found = None
            for length in range(len(parts), 0, -1):
                prefix = ".".join(parts[:length])
                if self.file_of.get(prefix) == source:
                    found = prefix
                    break
            if found is None and len(self.instances[source]) == 1:
                found = self.instances[source][0]
            if found is not None:
                path = found
        if path == "(top)":
            return path
        return ".".join(re.sub(r"\[\d+\]", "[]", part) for part in path.split(".")[:self.depth])


def report_crossings(netlist, arguments):
    drivers = netlist.driver_names()
    cells = netlist.module["cells"]
    unit_of = Units(netlist.module, arguments.between_units)
    groups = {bit: unit_of(cells[name], name) for bit, name in drivers.items()
              if not name.startswith("input ")}
    for bit, name in drivers.items():
        if name.startswith("input "):
            groups[bit] = "(top)"
    pairs = netlist.crossings(arguments.between_units, groups,
                              lambda name: unit_of(cells[name], name))
    bound = arguments.between_bound
    ordered = sorted(pairs.items(), key=lambda item: (-item[1][0], item[0]))
    above = [item for item in ordered if bound is not None and item[1][0] > bound]
    print(f"unit {netlist.name}: {len(pairs)} pairs of units joined by a path,"
          f" deepest {ordered[0][1][0] if ordered else 0.0:.2f} levels"
          + (f", {len(above)} above the bound of {bound:g}" if bound is not None else ""))
    shown = above if bound is not None else ordered[:arguments.paths]
    kinds = {name: cell["type"] for name, cell in cells.items()}
    for (start_group, end_group), (value, source, endpoint, bit) in shown:
        print(f"  {value:6.2f}  {start_group} -> {end_group}:  {short(drivers.get(source, '?'))} -> {short(endpoint)}")
        if arguments.verbose:
            for cell in netlist.cross_path(bit, start_group):
                print(f"            {kinds[cell]:<10} {cell}")
    if above:
        return [f"{netlist.name}: {len(above)} paths between units above {bound:g} levels"]
    return []


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    parser = argparse.ArgumentParser(description="logic levels between registers of a synthesized ECP5 netlist")
    parser.add_argument("netlists", nargs="+", help="yosys JSON netlists after synth_ecp5, flattened")
    parser.add_argument("--top", help="module to analyse, default the top module of each netlist")
    parser.add_argument("--bound", type=float, help="fail if a path has more levels than this")
    parser.add_argument("--enable-bound", type=int, help="fail if one clock enable drives more FF than this")
    parser.add_argument("--enable-groups", default=".*", help="groups the enable bound applies to, a regex")
    parser.add_argument("--net", action="append", help="list the loads of this input port by cell pin")
    parser.add_argument("--paths", type=int, default=5, help="deepest paths listed per unit")
    parser.add_argument("--group-depth", type=int, default=1, help="hierarchy levels of a group")
    parser.add_argument("--carry-step", type=float, default=CARRY_STEP)
    parser.add_argument("--mult-levels", type=float, default=MULT_LEVELS)
    parser.add_argument("--between-units", type=int, metavar="DEPTH",
                        help="report the deepest path between each pair of units, a unit being"
                             " the first DEPTH levels of the hierarchy")
    parser.add_argument("--between-bound", type=float, help="fail if a path between units has more levels")
    parser.add_argument("--verbose", action="store_true", help="list the cells of every path shown")
    arguments = parser.parse_args()

    failures = []
    for path in arguments.netlists:
        try:
            netlist = Netlist(path, arguments.top, arguments.carry_step, arguments.mult_levels)
            if arguments.between_units:
                failures += report_crossings(netlist, arguments)
            else:
                failures += report(netlist, arguments)
        except NetlistError as error:
            print(f"error: {error}", file=sys.stderr)
            return 2
    for failure in failures:
        print(f"error: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
