#!/usr/bin/env python3
"""Keep one cell of each group of flops or clock gates that share cell family and every input net.

Such flops take the same value at every edge, so from their first common edge they hold one state, and such clock
gates pass the same pulses. The proof reads the netlist with the copies taken out and their outputs driven by the
cell they copy. A copy is an instance whose name matches the given pattern, and every copy must find exactly one
cell to keep.

A scan flop whose scan enable is 0 in the proof loads only its data pin, so its scan input is left out of the match.
The nets that the proof holds at 0 are named on the command line and must be inputs of the netlist. A scan enable
counts as held only if it is one of them or is driven from one through buffers and an even number of inverters,
traced in the netlist itself, since the layout's scan enable tree gives most flops a buffered copy of the port. The
scan enable net itself still has to be the same for a copy and its cell."""
import re
import sys

CELL = re.compile(r"^\s*((?:SDFH|DFFHQN|ICG)\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
BUFFER = re.compile(r"^\s*((?:BUF|HB|INV)\w+)\s+(?:\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
SIZE = re.compile(r"x\d+(?:p\d+)?(?:DC)?_")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def pins_of(body):
    return dict((pin, net.strip()) for pin, net in PIN.findall(body))


def held_low(net, drivers, held):
    inverted = False
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        net, inverting = drivers[net]
        inverted ^= inverting
    return net in held and net not in drivers and not inverted


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: merge_copies.py NETLIST COPY PATTERN [HELD_LOW..]")
    source, copy, pattern = sys.argv[1:4]
    held = set(sys.argv[4:])
    copies = re.compile(pattern)
    text = open(source).read()

    # Held nets
    for net in held:
        if not re.search(r"^\s*input\s+%s\s*;" % re.escape(net), text, re.M):
            sys.exit(f"merge_copies.py: held net {net} is not an input of {source}")
    drivers = {}
    for match in BUFFER.finditer(text):
        pins = pins_of(match.group(2))
        if set(pins) == {"A", "Y"}:
            drivers[pins["Y"]] = (pins["A"], match.group(1).startswith("INV"))

    # Keys
    flops = []
    for match in CELL.finditer(text):
        master, name, body = match.group(1), match.group(2), match.group(3)
        pins = pins_of(body)
        output = pins.pop("QN", None) or pins.pop("Q", None) or pins.pop("GCLK", None)
        if output is None:
            sys.exit(f"merge_copies.py: {name} has no output in {source}")
        scan_input = None
        if master.startswith("SDFH") and held_low(pins.get("SE"), drivers, held):
            scan_input = pins.pop("SI", None)
        key = (SIZE.sub("_", master), tuple(sorted(pins.items())))
        flops.append((match, name, key, output, scan_input))

    kept_output = {}
    for match, name, key, output, scan_input in flops:
        if not copies.match(name.lstrip("\\")):
            kept_output.setdefault(key, []).append((name, output, scan_input))

    # Merge
    removals = []
    assigns = []
    for match, name, key, output, scan_input in flops:
        if not copies.match(name.lstrip("\\")):
            continue
        originals = kept_output.get(key, [])
        if len(originals) != 1:
            sys.exit(f"merge_copies.py: {name} copies {len(originals)} cells, not one")
        original, original_output, original_scan_input = originals[0]
        removals.append(match.span())
        assigns.append(f" assign {output} = {original_output} ;\n")
        note = ""
        if scan_input != original_scan_input:
            note = f" (scan inputs {scan_input} and {original_scan_input} differ, scan enable held at 0)"
        print(f"merged {name} into {original}{note}")
    if not removals:
        sys.exit(f"merge_copies.py: no cell matches {pattern} in {source}")

    for start, end in sorted(removals, reverse=True):
        text = text[:start] + text[end:]
    end = text.rfind("endmodule")
    text = text[:end] + "".join(assigns) + text[end:]
    open(copy, "w").write(text)


if __name__ == "__main__":
    main()
