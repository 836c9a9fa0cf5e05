#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "HI", "LO")


def swap_drivers(text, first, second):
    """Exchange the cell outputs that drive two nets, and nothing that reads them."""
    found = {first: 0, second: 0}

    def exchange(match):
        net = match.group(2)
        found[net] += 1
        other = second if net == first else first
        return f".{match.group(1)}({other})"

    pins = "|".join(OUTPUT_PINS)
    nets = "|".join(re.escape(net) for net in (first, second))
    text = re.sub(rf"\.({pins})\(\s*({nets})\s*\)", exchange, text)
    if found[first] != 1 or found[second] != 1:
        sys.exit(f"FAIL: expected one driver each of {first} and {second}, found {found}")
    return text


def tie_scan_input(text, index):
    """Tie the scan input of the index-th scan register low, which cuts its chain there."""
    matches = list(re.finditer(r"\.SCD\(([^()]*)\)", text))
    if index >= len(matches):
        sys.exit(f"FAIL: only {len(matches)} scan inputs in the netlist")
    match = matches[index]
    return text[:match.start()] + ".SCD(1'b0)" + text[match.end():]


def swap_mux_inputs(text, select, data):
    """Exchange the data inputs of the one two-input multiplexer that a net selects and another net feeds."""
    cell = re.compile(r"sky130_fd_sc_hd__mux2i?_\d+\s+(\S+)\s*\(\s*\.A0\(([^()]*)\)\s*,\s*\.A1\(([^()]*)\)\s*,"
                      rf"\s*\.S\(\s*\\?{re.escape(select)}\s*\)")
    matches = [match for match in cell.finditer(text)
               if data in (match.group(2).strip().lstrip("\\"), match.group(3).strip().lstrip("\\"))]
    if len(matches) != 1:
        sys.exit(f"FAIL: expected one multiplexer selected by {select} and fed by {data}, found {len(matches)}")
    match = matches[0]
    (first_start, first_end), (second_start, second_end) = match.span(2), match.span(3)
    text = (text[:first_start] + match.group(3) + text[first_end:second_start] + match.group(2)
            + text[second_end:])
    print(f"planted: {match.group(1)} takes {match.group(3).strip()} on A0 and {match.group(2).strip()} on A1")
    return text


def scan_input_span(text, name):
    """Where the scan input connection of one register lies in the netlist text."""
    instance = re.search(rf"\s\\?{re.escape(name)}\s+\(", text)
    if instance is None:
        sys.exit(f"FAIL: no register {name} in the netlist")
    end = text.index(");", instance.end())
    connection = re.compile(r"\.SCD\(([^()]*)\)").search(text, instance.end(), end)
    if connection is None:
        sys.exit(f"FAIL: register {name} has no scan input")
    return connection.start(1), connection.end(1)


def swap_scan_registers(text, order_path, chain, first, second):
    """Exchange the places of two registers of one chain, which keeps its length and shifts the same bits."""
    names = []
    with open(order_path) as order:
        for line in order:
            words = line.split()
            if words and int(words[0]) == chain:
                names.append(words[2].replace("\\", ""))
    if not first + 2 <= second < len(names) - 1:
        sys.exit(f"FAIL: positions {first} and {second} cannot be exchanged in chain {chain} of {len(names)}")

    # Each register takes the other's scan input, and the registers after them take each other's.
    pairs = [(names[first], names[second]), (names[first + 1], names[second + 1])]
    edits = []
    for one, other in pairs:
        one_span = scan_input_span(text, one)
        other_span = scan_input_span(text, other)
        edits.append((one_span, text[other_span[0]:other_span[1]]))
        edits.append((other_span, text[one_span[0]:one_span[1]]))
    for (start, end), net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    print(f"planted: {names[first]} and {names[second]} exchanged at positions {first} and {second} of chain {chain}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Plants one fault in a copy of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--swap-drivers", nargs=2, metavar="NET")
    parser.add_argument("--tie-scan-input", type=int, metavar="INDEX")
    parser.add_argument("--swap-scan-registers", nargs=4, metavar=("ORDER", "CHAIN", "FIRST", "SECOND"))
    parser.add_argument("--swap-mux-inputs", nargs=2, metavar=("SELECT", "DATA"))
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    if arguments.swap_drivers:
        text = swap_drivers(text, *arguments.swap_drivers)
    if arguments.tie_scan_input is not None:
        text = tie_scan_input(text, arguments.tie_scan_input)
    if arguments.swap_mux_inputs:
        text = swap_mux_inputs(text, *arguments.swap_mux_inputs)
    if arguments.swap_scan_registers:
        order_path, *positions = arguments.swap_scan_registers
        text = swap_scan_registers(text, order_path, *(int(value) for value in positions))
    with open(arguments.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
