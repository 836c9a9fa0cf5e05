#!/usr/bin/env python3
"""Workload power of the design by group, from the sign-off power tables of the top and the partition."""

import argparse
import re
import sys
from collections import defaultdict

CELL_PREFIX = "sky130_fd_sc_hd__"
REGISTER = re.compile(r"^sky130_fd_sc_hd__((sedf|sdf|edf|df)[a-z]+|dl[rx][a-z]+)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
REPEATER = re.compile(r"^sky130_fd_sc_hd__(clk)?(buf|inv|bufinv|bufbuf)_\d+$")
PHYSICAL = re.compile(r"^sky130_fd_sc_hd__(fill|tap|decap|lpflow_decapkapwr)[a-z0-9]*_\d+$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the power table {path}: {error.strerror}")
    if not text.endswith("\n"):
        fail(f"{path} ends within a line, so it was cut short")
    lines = text.splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} does not start with the sign-off power table's header")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path} line {number} has {len(fields)} fields, not 6")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path} line {number} has a field that is not a number")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{path} line {number}: total_w is not the sum of its parts")
        rows.append((fields[0], fields[1], total * 1e3))
    if not rows:
        fail(f"{path} holds no instance")
    return rows


# The clock tree is found in the netlist: every repeater and clock gate reached from a clock port through
# repeaters and clock gates.
def clock_tree(path, clock_ports):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the netlist {path}: {error.strerror}")
    body = text.split(");", 1)[-1]
    loads = defaultdict(list)
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement.startswith(CELL_PREFIX):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            fail(f"{path}: cannot read the instance {statement[:80]!r}")
        cell, name, connections = match.group(1), match.group(2).strip(), match.group(3)
        pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
        cells[name] = (cell, pins)
        for pin in ("A", "CLK"):
            if pin in pins:
                loads[pins[pin]].append(name)
    if not cells:
        fail(f"{path} holds no cell of the library")
    tree = set()
    nets = list(clock_ports)
    while nets:
        net = nets.pop()
        for name in loads.get(net, []):
            cell, pins = cells[name]
            if name in tree:
                continue
            if CLOCK_GATE.match(cell) and pins.get("CLK") == net:
                tree.add(name)
                nets.append(pins["GCLK"])
            elif REPEATER.match(cell) and pins.get("A") == net:
                tree.add(name)
                nets.append(pins.get("X", pins.get("Y")))
    if not tree:
        fail(f"{path}: no clock buffer is reached from {', '.join(clock_ports)}")
    return tree


# Placed cells are counted as sign-off's placement check counts them: standard cells without fill, taps and
# decaps, antenna diodes included. Macros and partitions are no placed cells.
def groups(rows, tree, macros):
    sums = defaultdict(float)
    counts = defaultdict(int)
    for instance, cell, milliwatts in rows:
        name = instance.replace("\\", "")
        if cell.startswith(CELL_PREFIX):
            if name in tree:
                group = "clock tree"
            elif REGISTER.match(cell):
                group = "registers"
            else:
                group = "other standard cells"
        elif cell in macros:
            group = f"{macros[cell]} {instance}"
        else:
            fail(f"the power table has a cell of no known kind: {cell} ({instance})")
        sums[group] += milliwatts
        if cell.startswith(CELL_PREFIX) and not PHYSICAL.match(cell):
            counts[group] += 1
    return sums, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's power/instances.tsv")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition", required=True, help="the partition's power/instances.tsv")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-cell", default="tsp_quadrant")
    parser.add_argument("--sram", action="append", default=[], help="an SRAM master")
    parser.add_argument("--ignore", action="append", default=[], help="a macro left out of the total")
    parser.add_argument("--clock", action="append", default=[], help="a clock port")
    parser.add_argument("--srams", type=int, required=True, help="SRAM instances that the top must hold")
    parser.add_argument("--limit", type=float, help="most power in mW that the design may draw")
    options = parser.parse_args()
    if not options.clock or not options.sram:
        fail("give the clock ports and the SRAM masters")

    partition_rows = read_table(options.partition)
    partition, partition_counts = groups(partition_rows, clock_tree(options.partition_netlist, options.clock), {})
    partition_total = sum(partition.values())

    macros = {sram: "SRAM" for sram in options.sram}
    macros[options.partition_cell] = "partition"
    macros.update({name: "left out" for name in options.ignore})
    top_rows = read_table(options.top)
    top, top_counts = groups(top_rows, clock_tree(options.top_netlist, options.clock), macros)

    sram_rows = sorted(group for group in top if group.startswith("SRAM "))
    partition_rows = sorted(group for group in top if group.startswith("partition "))
    if len(sram_rows) != options.srams:
        fail(f"the top's table holds {len(sram_rows)} SRAMs, not {options.srams}")
    if not partition_rows:
        fail(f"the top's table holds no {options.partition_cell}")

    cell_groups = ("clock tree", "registers", "other standard cells")
    print(f"{'group':44} {'placed':>7} {'mW':>8}")
    cells_total = 0.0
    for group in cell_groups:
        print(f"{'top ' + group:44} {top_counts[group]:7d} {top[group]:8.3f}")
        cells_total += top[group]
    top_placed = sum(top_counts[group] for group in cell_groups)
    print(f"{'top standard cells':44} {top_placed:7d} {cells_total:8.3f}")
    srams = 0.0
    for group in sram_rows:
        print(f"{group:44} {'':7} {top[group]:8.3f}")
        srams += top[group]
    print(f"{'SRAMs':44} {'':7} {srams:8.3f}")
    for group in cell_groups:
        print(f"{'partition ' + group:44} {partition_counts[group]:7d} {partition[group]:8.3f}")
    partition_placed = sum(partition_counts[group] for group in cell_groups)
    print(f"{'partition':44} {partition_placed:7d} {partition_total:8.3f}")
    partitions = partition_total * len(partition_rows)
    print(f"{f'{len(partition_rows)} partitions':44} {'':7} {partitions:8.3f}")
    total = cells_total + srams + partitions
    print(f"{'total that the design controls':44} {'':7} {total:8.3f}")
    left_out = sum(value for group, value in top.items() if group.startswith("left out "))
    print(f"{'left out (' + ', '.join(options.ignore) + ')':44} {'':7} {left_out:8.3f}")
    if options.limit is not None:
        if total > options.limit:
            print(f"FAIL: {total:.2f} mW is over the limit of {options.limit:.2f} mW")
            sys.exit(1)
        print(f"PASS: {total:.2f} mW is within the limit of {options.limit:.2f} mW")


if __name__ == "__main__":
    main()
