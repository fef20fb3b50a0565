#!/usr/bin/env python3
"""Cell counts of a mapped netlist by function.

Every register belongs to the first group whose pattern matches its name. A logic cell belongs
to the group of the registers, clock gates and outputs that it drives; a cell that drives more
than one group counts as shared. With --by-unit the group is the register's instance path up to
its first dot (the unit of exc_core).
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

CANCELLER_GROUPS = [
    (r"_gate\.", "clock gates"),
    (r"^u_fir_mult\.(ii|qq|iq|qi)_(low|high)", "fir multiplier, partial products"),
    (r"^addend_", "fir multiplier, recombination"),
    (r"^u_update_mult\.(ii|qq|iq|qi)_(low|high)", "update multiplier, partial products"),
    (r"^u_update_mult\.product", "update multiplier, recombination"),
    (r"^accumulator_", "accumulators"),
    (r"^u_coef\.coef_", "coefficient bank and its write data"),
    (r"^coef_", "coefficient read multiplexers"),
    (r"^(fir_x_|u_history\.update_[iq])", "history read multiplexers"),
    (r"^u_history\.entry", "history bank"),
    (r"^(err_|scaled_|receive_)", "error and step"),
    (r".", "control"),
]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
INSTANCE = re.compile(r"^\s*(sky130_\w+|\\?\S+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def kind_of(master):
    cell = master.split("__")[-1]
    if re.match(r"(s?df|s?edf)", cell):
        return "register"
    if re.match(r"s?dlclkp", cell):
        return "gate"
    if re.match(r"(conb|tap|fill|decap|diode)", cell):
        return "other"
    return "logic"


def read_netlist(path):
    cells = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = INSTANCE.match(line)
                if match and not line.lstrip().startswith(("module", "input", "output", "wire")):
                    current = (match.group(1), match.group(2).lstrip("\\"), {})
                continue
            if line.strip() == ");":
                cells[current[1]] = (current[0], current[2])
                current = None
                continue
            match = PIN.match(line)
            if match:
                current[2][match.group(1)] = match.group(2).strip()
    return cells


def group_of(name, by_unit):
    name = re.sub(r"\\", "", name)
    if by_unit:
        head = name.split(".")[0] if "." in name else "exc_core (own logic)"
        return re.sub(r"\[\d+\]", "", head)
    for pattern, group in CANCELLER_GROUPS:
        if re.search(pattern, name):
            return group
    return "control"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--by-unit", action="store_true")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    if not cells:
        sys.exit("no cells read from " + args.netlist)
    sinks = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                sinks[net].append(name)

    reached = {}

    def groups_reached(name):
        if name in reached:
            return reached[name]
        reached[name] = frozenset()
        master, pins = cells[name]
        found = set()
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for sink in sinks.get(net, []):
                if kind_of(cells[sink][0]) == "logic":
                    found |= groups_reached(sink)
                else:
                    found.add(group_of(sink, args.by_unit))
        reached[name] = frozenset(found)
        return reached[name]

    sys.setrecursionlimit(1000000)
    counts = Counter()
    registers = Counter()
    for name, (master, pins) in cells.items():
        kind = kind_of(master)
        if kind == "logic":
            groups = groups_reached(name)
            group = next(iter(groups)) if len(groups) == 1 else ("shared" if groups else "outputs only")
        else:
            group = group_of(name, args.by_unit)
        counts[group] += 1
        if kind in ("register", "gate"):
            registers[group] += 1

    print(f"{'group':45s} {'cells':>7s} {'of which registers and gates':>30s}")
    for group, count in counts.most_common():
        print(f"{group:45s} {count:7d} {registers[group]:30d}")
    print(f"{'total':45s} {sum(counts.values()):7d} {sum(registers.values()):30d}")


if __name__ == "__main__":
    main()
