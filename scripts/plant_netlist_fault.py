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

    # A port may be driven by an assignment from the net of its driver instead.
    if found[first] == 0 and found[second] == 0:
        def exchange_assignment(match):
            net = match.group(1)
            found[net] += 1
            other = second if net == first else first
            return f"assign {other} = {match.group(2)};"
        text = re.sub(rf"assign\s+({nets})\s*=\s*([^;]+);", exchange_assignment, text)
    if found[first] != 1 or found[second] != 1:
        sys.exit(f"FAIL: expected one driver each of {first} and {second}, found {found}")
    return text


def chain_registers(order_path, chain):
    """Registers of one chain of a stitched order, from its scan input."""
    names = []
    with open(order_path) as order:
        for line in order:
            words = line.split()
            if words and int(words[0]) == chain and words[1] == "register":
                names.append(words[2].replace("\\", ""))
    return names


def tie_scan_register(text, order_path, chain, position):
    """Tie the scan input of the register at one position of a chain low, which cuts the chain there."""
    names = chain_registers(order_path, chain)
    if position >= len(names):
        sys.exit(f"FAIL: chain {chain} has only {len(names)} registers")
    start, end = scan_input_span(text, names[position])
    print(f"planted: the scan input of {names[position]}, position {position} of chain {chain}, tied low")
    return text[:start] + "1'b0" + text[end:]


def bypass_latch(text, name):
    """Turn a lockup latch into a buffer from its data input, so that the chain passes it unlatched."""
    cell = re.compile(rf"sky130_fd_sc_hd__dlxtn_\d+\s+\\?{re.escape(name)}\s+\(([^;]*)\);")
    matches = list(cell.finditer(text))
    if len(matches) != 1:
        sys.exit(f"FAIL: expected one lockup latch {name}, found {len(matches)}")
    match = matches[0]
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)))
    if "D" not in pins or "Q" not in pins:
        sys.exit(f"FAIL: lockup latch {name} has no D or Q")
    supplies = "".join(f", .{pin}({pins[pin]})" for pin in ("VGND", "VNB", "VPB", "VPWR") if pin in pins)
    buffer = f"sky130_fd_sc_hd__buf_1 {name} (.A({pins['D']}), .X({pins['Q']}){supplies});"
    print(f"planted: lockup latch {name} bypassed by a buffer from {pins['D'].strip()} to {pins['Q'].strip()}")
    return text[:match.start()] + buffer + text[match.end():]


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
    names = chain_registers(order_path, chain)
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
    parser.add_argument("--tie-scan-register", nargs=3, metavar=("ORDER", "CHAIN", "POSITION"))
    parser.add_argument("--bypass-latch", metavar="NAME")
    parser.add_argument("--swap-scan-registers", nargs=4, metavar=("ORDER", "CHAIN", "FIRST", "SECOND"))
    parser.add_argument("--swap-mux-inputs", nargs=2, metavar=("SELECT", "DATA"))
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    if arguments.swap_drivers:
        text = swap_drivers(text, *arguments.swap_drivers)
    if arguments.tie_scan_register:
        order_path, chain, position = arguments.tie_scan_register
        text = tie_scan_register(text, order_path, int(chain), int(position))
    if arguments.bypass_latch:
        text = bypass_latch(text, arguments.bypass_latch)
    if arguments.swap_mux_inputs:
        text = swap_mux_inputs(text, *arguments.swap_mux_inputs)
    if arguments.swap_scan_registers:
        order_path, *positions = arguments.swap_scan_registers
        text = swap_scan_registers(text, order_path, *(int(value) for value in positions))
    with open(arguments.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
