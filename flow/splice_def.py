import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


def net_entries(lines):
    """Each net of the NETS section as name -> (first line, last line) indices."""
    entries = {}
    inside = False
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = NET_START.match(line)
        if match and name is None:
            name = match.group(1)
            first = index
        if name is not None and line.rstrip().endswith(";"):
            entries[name] = (first, index)
            name = None
    return entries


def connections(text):
    head = text.split("+ ROUTED")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = []
    for line in open(args.nets):
        fields = line.split(maxsplit=1)
        if fields and fields[0] == "net":
            names.append(fields[1].strip().strip("{}"))
    if not names:
        sys.exit(f"ERROR: {args.nets} lists no net")

    edited = open(args.edited).read().split("\n")
    routed = open(args.routed).read().split("\n")
    edited_nets = net_entries(edited)
    routed_nets = net_entries(routed)

    replacements = {}
    for name in names:
        if name not in edited_nets or name not in routed_nets:
            sys.exit(f"ERROR: net {name} is missing from {args.edited if name not in edited_nets else args.routed}")
        first, last = edited_nets[name]
        old = "\n".join(edited[first:last + 1])
        first_routed, last_routed = routed_nets[name]
        new = "\n".join(routed[first_routed:last_routed + 1])
        if connections(old) != connections(new):
            sys.exit(f"ERROR: net {name} connects other pins in {args.routed}")
        if "+ ROUTED" in old:
            sys.exit(f"ERROR: net {name} still has wires in {args.edited}")
        replacements[first] = (last, new)

    output = []
    index = 0
    while index < len(edited):
        if index in replacements:
            last, new = replacements[index]
            output.append(new)
            index = last + 1
        else:
            output.append(edited[index])
            index += 1
    with open(args.output, "w") as out:
        out.write("\n".join(output))
    print(f"splice: {len(replacements)} nets routed into {args.output}")


if __name__ == "__main__":
    main()
