#!/usr/bin/env python3
# usage: scan_bad_netlist.py swap|break GOOD_NETLIST BAD_NETLIST
"""Copies a stitched netlist with one fault that scripts/sim/scan_sim.sh must
reject: two neighbouring scan flops swapped in their chain (swap), or one
scan input tied low in the middle of a chain (break)."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "sim"))
import netlist  # noqa: E402


def statement(text, name):
    """Span of the instance statement called name."""
    escaped = re.escape(name)
    match = re.search(r"(?m)^\s*\w+\s+(\\" + escaped + r"\s|" + escaped + r"\b)\s*\(", text)
    if not match:
        raise SystemExit(f"instance {name} not found in the text")
    end = text.index(");", match.end())
    return match.start(), end + 2


def connection(text, name, pin):
    start, end = statement(text, name)
    match = re.search(r"\." + pin + r"\s*\(\s*(.*?)\s*\)\s*[,)]", text[start:end], re.DOTALL)
    if not match:
        raise SystemExit(f"{name} has no {pin} connection")
    return match.group(1)


def reconnect(text, name, pin, expression):
    start, end = statement(text, name)
    block = text[start:end]
    block = re.sub(r"(\." + pin + r"\s*\()\s*.*?\s*(\)\s*[,)])", lambda m: m.group(1) + expression + " " + m.group(2),
                   block, count=1, flags=re.DOTALL)
    return text[:start] + block + text[end:]


def main():
    mode, good, bad = sys.argv[1:4]
    text = Path(good).read_text()
    modules = netlist.read_netlist(good)
    module = next(m for m in modules.values() if m.name in ("vbc_slice", "vbc_top"))
    flops = {n: i for n, i in module.instances.items() if re.match(r"SDF[HL]x", i.master)}
    by_output = {i.pins["QN"][0]: n for n, i in flops.items() if i.pins.get("QN")}

    # a run of three flops joined directly: first, second, third
    chain = None
    for name in sorted(flops):
        second = flops[name]
        first = by_output.get(second.pins["SI"][0])
        if first is None:
            continue
        third = next((n for n, i in flops.items() if i.pins["SI"][0] == second.pins["QN"][0]), None)
        if third is not None:
            chain = (first, name, third)
            break
    if chain is None:
        raise SystemExit("no three scan flops joined directly")
    first, second, third = chain

    if mode == "swap":
        before = connection(text, first, "SI")
        first_out = connection(text, first, "QN")
        second_out = connection(text, second, "QN")
        text = reconnect(text, second, "SI", before)
        text = reconnect(text, first, "SI", second_out)
        text = reconnect(text, third, "SI", first_out)
        print(f"swapped {first} and {second}")
    elif mode == "break":
        text = reconnect(text, second, "SI", "1'b0")
        print(f"tied the scan input of {second} low")
    else:
        raise SystemExit(f"unknown mode {mode}")
    Path(bad).write_text(text)


if __name__ == "__main__":
    main()
