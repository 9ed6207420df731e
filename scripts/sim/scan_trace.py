#!/usr/bin/env python3
# usage: scan_trace.py --top TOP.v --slice SLICE.v --cells MODEL.v... --top-chains FILE --slice-chains FILE --out TRACE.txt
"""Traces the 36 scan chains back from scan_out and compares them with the flow's chain lists."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

TOP_CHAINS = 4
SLICE_CHAINS = 4
SLICES = 8
SLICE_MODULE = "vbc_slice"

BUFFER = re.compile(r"^(BUFx|HB\dx|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^(DLL|DHL)x")
CLOCK_GATE = re.compile(r"^ICGx")
KIT_CELL = re.compile(r"^(?P<function>[A-Z][A-Za-z0-9]*?)x(?:\d+|p\d+)(?:p\d+)?[a-z]?_ASAP7_75t_(?:L|R|SL|SRAM)$")


class TraceError(Exception):
    pass


class Level:
    """One netlist module with its drivers, for backward tracing."""

    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.driver = {}
        for name in module.ports:
            if module.directions.get(name) == "input":
                for position, bit in enumerate(reversed(module.bits(name))):
                    self.driver[bit] = ("port", name, position)
        for instance in module.instances.values():
            pins = directions.get(instance.master)
            if pins is None and not any(instance.pins.values()):
                continue
            if pins is None:
                raise TraceError(f"{module.name}: no model for cell {instance.master} ({instance.name})")
            for pin, bits in instance.pins.items():
                if pin not in pins:
                    raise TraceError(f"{module.name}: {instance.master} has no pin {pin} ({instance.name})")
                if pins[pin] != "output":
                    continue
                for position, bit in enumerate(reversed(bits)):
                    if bit[0] == "const":
                        continue
                    if bit in self.driver:
                        raise TraceError(f"{module.name}: net {show(bit)} has two drivers")
                    self.driver[bit] = ("pin", instance, pin, position)
        for left, right in module.assigns:
            if left in self.driver:
                raise TraceError(f"{module.name}: net {show(left)} has two drivers")
            self.driver[left] = ("assign", right)
        self.clock_roots = {}

    def source(self, bit):
        """Driver of a bit, with assigns followed."""
        seen = 0
        while True:
            if bit[0] == "const":
                return ("const", bit[1])
            driver = self.driver.get(bit)
            if driver is None:
                return ("undriven", bit)
            if driver[0] != "assign":
                return driver
            bit = driver[1]
            seen += 1
            if seen > 1000:
                raise TraceError(f"{self.module.name}: assign loop at {show(bit)}")

    def pin_bit(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1:
            raise TraceError(f"{self.module.name}: {instance.name} pin {pin} is not connected to one net")
        return bits[0]

    def through_buffers(self, bit):
        """Follows buffers and inverters back, returning (driver, inversions)."""
        inversions = 0
        while True:
            driver = self.source(bit)
            if driver[0] == "pin":
                master = driver[1].master
                if BUFFER.match(master) or INVERTER.match(master):
                    if INVERTER.match(master):
                        inversions += 1
                    bit = self.pin_bit(driver[1], "A")
                    continue
            return driver, inversions

    def clock_root(self, bit):
        """Port that clocks a pin, through buffers, inverters and clock gates."""
        if bit in self.clock_roots:
            return self.clock_roots[bit]
        start = bit
        for _ in range(200):
            driver, _ = self.through_buffers(bit)
            if driver[0] == "pin" and CLOCK_GATE.match(driver[1].master):
                bit = self.pin_bit(driver[1], "CLK")
                continue
            if driver[0] == "port":
                root = driver[1]
            elif driver[0] == "pin" and driver[1].master == SLICE_MODULE:
                root = f"{driver[1].name}/{driver[2]}"
            else:
                root = "?"
            self.clock_roots[start] = root
            return root
        raise TraceError(f"{self.module.name}: clock of {show(start)} not found")


def cell_function(master):
    """A kit cell without its drive strength and threshold voltage (DLL for DLLx3_ASAP7_75t_R)."""
    match = KIT_CELL.match(master)
    return match.group("function") if match else master


def show(bit):
    if bit[0] == "const":
        return f"constant {bit[1]}"
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def trace_segment(level, bit, stop_at_slice):
    """Walks back from a net to a scan input port or a slice's scan output.

    Returns the elements in shift order (last first while walking) and where
    the walk ended: ("port", name, index) or ("slice", instance, chain).
    """
    elements = []
    inversions = 0
    for _ in range(100000):
        driver, through = level.through_buffers(bit)
        inversions += through
        kind = driver[0]
        if kind == "port":
            elements.reverse()
            return elements, inversions, driver
        if kind == "const":
            raise TraceError(f"{level.module.name}: chain tied to {driver[1]} "
                             f"{len(elements)} elements before its scan output")
        if kind == "undriven":
            raise TraceError(f"{level.module.name}: chain net {show(driver[1])} has no driver")
        instance, pin = driver[1], driver[2]
        master = instance.master
        if SCAN_FLOP.match(master) and pin in ("QN", "Q"):
            if pin == "QN":
                inversions += 1
            clock = level.clock_root(level.pin_bit(instance, "CLK"))
            elements.append(("flop", instance.name, master, clock))
            bit = level.pin_bit(instance, "SI")
            continue
        if LATCH.match(master) and pin == "Q":
            clock = level.clock_root(level.pin_bit(instance, "CLK"))
            elements.append(("latch", instance.name, master, clock))
            bit = level.pin_bit(instance, "D")
            continue
        if master == SLICE_MODULE and stop_at_slice:
            position = driver[3]
            elements.reverse()
            return elements, inversions, ("slice", instance, pin, position)
        raise TraceError(f"{level.module.name}: chain reaches {master} {instance.name} pin {pin} "
                         f"{len(elements)} elements before its scan output")
    raise TraceError(f"{level.module.name}: chain longer than 100000 elements")



def read_chain_file(path):
    """The chain list that flow/scan_stitch.tcl writes: a 'chain' line with
    the counts, one line per element in shift order, and 'end'."""
    chains = {}
    current = None
    header = re.compile(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+) lockups (\d+) inversions (\d+)")
    element = re.compile(r"(\d+) (\S+) (\S+) (\S+) (inverts|keeps)")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = header.fullmatch(text)
        if match and current is None:
            index, first, last, length, lockups, inversions = (int(field) for field in match.groups())
            if first != index or last != index:
                raise TraceError(f"{path}:{number}: chain {index} runs from scan_in[{first}] to scan_out[{last}]")
            current = {"length": length, "lockups": lockups, "inversions": inversions, "elements": []}
            chains[index] = current
            continue
        match = element.fullmatch(text)
        if match and current is not None:
            position, name, master, _, inverts = match.groups()
            if int(position) != len(current["elements"]) + 1:
                raise TraceError(f"{path}:{number}: element {position} out of order")
            current["elements"].append((name.replace("\\", ""), master, inverts == "inverts"))
            continue
        if text == "end" and current is not None:
            current = None
            continue
        raise TraceError(f"{path}:{number}: cannot read {line!r}")
    if current is not None:
        raise TraceError(f"{path}: the last chain has no end line")
    if not chains:
        raise TraceError(f"{path}: no chain found")
    return chains


def compare_chain_file(label, listed, traced, problems, resized):
    """traced: {index: (elements, inversions)} of one level's own chains.

    Repair after stitching may resize a chain element or change its threshold
    voltage, so an element passes when its name and its cell's function match.
    """
    for index in sorted(set(listed) | set(traced)):
        if index not in traced:
            problems.append(f"{label} chain {index}: in the chain file but not in the netlist")
            continue
        if index not in listed:
            problems.append(f"{label} chain {index}: in the netlist but not in the chain file")
            continue
        elements, inversions = traced[index]
        chain = listed[index]
        flops = sum(1 for element in elements if element[0] == "flop")
        counts = (("flops", flops, chain["length"]),
                  ("lockup latches", len(elements) - flops, chain["lockups"]),
                  ("inversions", inversions, chain["inversions"]),
                  ("listed elements", len(elements), len(chain["elements"])))
        for what, netlist_count, file_count in counts:
            if netlist_count != file_count:
                problems.append(f"{label} chain {index}: {netlist_count} {what} in the netlist, "
                                f"{file_count} in the chain file")
        for position, (found, expected) in enumerate(zip(elements, chain["elements"]), 1):
            if found[1] != expected[0] or cell_function(found[2]) != cell_function(expected[1]):
                problems.append(f"{label} chain {index}: element {position} is {found[1]} ({found[2]}) in the "
                                f"netlist and {expected[0]} ({expected[1]}) in the chain file")
                break
            if found[2] != expected[1]:
                resized.append(f"{label} chain {index}: element {position} {found[1]} is {found[2]} in the "
                               f"netlist, {expected[1]} in the chain file")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--cells", required=True, nargs="+")
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = {}
    for path in args.cells:
        directions.update(dict(netlist.read_netlist_headers(path)))
    slice_module = netlist.read_netlist(args.slice).get(SLICE_MODULE)
    top_module = netlist.read_netlist(args.top).get("vbc_top")
    if slice_module is None or top_module is None:
        raise TraceError("vbc_slice or vbc_top missing from the netlists")
    directions[SLICE_MODULE] = {name: slice_module.directions[name] for name in slice_module.ports}
    slice_level = Level(slice_module, directions)
    top_level = Level(top_module, directions)
    problems = []

    # slice chains, once for all eight copies
    slice_chains = {}
    for chain in range(SLICE_CHAINS):
        try:
            elements, inversions, end = trace_segment(slice_level, ("scan_out", chain), stop_at_slice=False)
        except TraceError as error:
            problems.append(f"slice chain {chain}: {error}")
            continue
        if end[1] != "scan_in" or end[2] != chain:
            problems.append(f"slice chain {chain} starts at {end[1]}[{end[2]}], not scan_in[{chain}]")
        slice_chains[chain] = (elements, inversions)

    # every chain from the top's ports, through a slice where it passes one
    rows = []
    top_chains = {}
    for chain in range(TOP_CHAINS + SLICES * SLICE_CHAINS):
        elements = []
        inversions = 0
        bit = ("scan_out", chain)
        try:
            while True:
                segment, through, end = trace_segment(top_level, bit, stop_at_slice=True)
                elements[0:0] = segment
                inversions += through
                if end[0] == "port":
                    break
                instance, pin, position = end[1], end[2], end[3]
                if pin != "scan_out":
                    raise TraceError(f"reaches {instance.name} pin {pin}")
                if position not in slice_chains:
                    raise TraceError(f"passes the broken slice chain {position}")
                inner, inner_inversions = slice_chains[position]
                elements[0:0] = [(kind, f"{instance.name}/{name}", master, clock)
                                 for kind, name, master, clock in inner]
                inversions += inner_inversions
                bit = instance.pins["scan_in"][len(instance.pins["scan_in"]) - 1 - position]
        except TraceError as error:
            problems.append(f"chain {chain}: {error}")
            continue
        if end[1] != "scan_in" or end[2] != chain:
            problems.append(f"chain {chain} starts at {end[1]}[{end[2]}], not scan_in[{chain}]")
        flops = sum(1 for element in elements if element[0] == "flop")
        latches = len(elements) - flops
        clocks = sorted({element[3] for element in elements if element[0] == "flop"})
        rows.append((chain, flops, latches, inversions % 2, " ".join(clocks)))
        if chain < TOP_CHAINS:
            top_chains[chain] = (elements, inversions)

    # the chain lists from the flow
    resized = []
    compare_chain_file("slice", read_chain_file(args.slice_chains), slice_chains, problems, resized)
    compare_chain_file("top", read_chain_file(args.top_chains), top_chains, problems, resized)

    with open(args.out, "w") as handle:
        handle.write("# chain flops latches inverted clocks, written by scripts/sim/scan_trace.py\n")
        for row in rows:
            handle.write(" ".join(str(field) for field in row) + "\n")
    for row in rows:
        print(f"chain {row[0]:2d}: {row[1]} flops, {row[2]} lockup latches, inverted {row[3]}, clocks {row[4]}")
    for element in resized:
        print(f"resized: {element}")
    for problem in problems:
        print(f"problem: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TraceError, netlist.NetlistError) as error:
        print(f"problem: {error}")
        sys.exit(1)
