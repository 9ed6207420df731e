#!/usr/bin/env python3
# usage: scan_chains_mismatch.py GOOD_CHAIN_FILE BAD_CHAIN_FILE
"""Copies the top's chain list with faults that scripts/sim/scan_sim.sh must
report against the final netlist: a lockup latch listed as the other latch
type (chain 0), a scan flop listed with the other clock edge (chain 1) and
two neighbouring flops listed in swapped order (chain 2). Chain 3 only gets
a resized flop of another threshold voltage, which the check must accept."""

import re
import sys
from pathlib import Path

ELEMENT = re.compile(r"^(\s*\d+ )(\S+) (\S+)( .*)$")


def main():
    good, bad = sys.argv[1:3]
    lines = Path(good).read_text().splitlines()
    chains = {}
    chain = None
    for number, line in enumerate(lines):
        if line.startswith("chain "):
            chain = int(line.split()[1])
            chains[chain] = []
        elif ELEMENT.match(line) and chain is not None:
            chains[chain].append(number)

    def first(chain, prefix):
        for number in chains[chain]:
            if ELEMENT.match(lines[number]).group(3).startswith(prefix):
                return number
        raise SystemExit(f"no {prefix} cell in chain {chain}")

    def change_cell(number, old, new):
        start, name, master, rest = ELEMENT.match(lines[number]).groups()
        lines[number] = f"{start}{name} {master.replace(old, new)}{rest}"
        print(f"{name}: {master} listed as {master.replace(old, new)}")

    change_cell(first(0, "DLLx"), "DLLx", "DHLx")
    change_cell(first(1, "SDFHx"), "SDFHx", "SDFLx")

    second, third = chains[2][1], chains[2][2]
    one, two = ELEMENT.match(lines[second]), ELEMENT.match(lines[third])
    lines[second] = one.group(1) + two.group(2) + " " + one.group(3) + one.group(4)
    lines[third] = two.group(1) + one.group(2) + " " + two.group(3) + two.group(4)
    print(f"chain 2: elements 2 and 3 swapped ({one.group(2)}, {two.group(2)})")

    change_cell(first(3, "SDFHx1_ASAP7_75t_L"), "SDFHx1_ASAP7_75t_L", "SDFHx2_ASAP7_75t_R")

    Path(bad).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
