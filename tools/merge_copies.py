#!/usr/bin/env python3
"""Keep one cell of each group of flops or clock gates that share cell family and every input net.

Such flops take the same value at every edge, so from their first common edge they hold one state, and such clock
gates pass the same pulses. The proof reads the netlist with the copies taken out and their outputs driven by the
cell they copy. A copy is an instance whose name matches the given pattern, and every copy must find exactly one
cell to keep."""
import re
import sys

CELL = re.compile(r"^\s*((?:SDFH|DFFHQN|ICG)\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
SIZE = re.compile(r"x\d+(?:p\d+)?(?:DC)?_")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: merge_copies.py NETLIST COPY PATTERN")
    source, copy, pattern = sys.argv[1:]
    copies = re.compile(pattern)
    text = open(source).read()

    flops = []
    for match in CELL.finditer(text):
        master, name, body = match.group(1), match.group(2), match.group(3)
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(body))
        output = pins.pop("QN", None) or pins.pop("Q", None) or pins.pop("GCLK", None)
        if output is None:
            sys.exit(f"merge_copies.py: {name} has no output in {source}")
        key = (SIZE.sub("_", master), tuple(sorted(pins.items())))
        flops.append((match, name, key, output))

    kept_output = {}
    for match, name, key, output in flops:
        if not copies.match(name.lstrip("\\")):
            kept_output.setdefault(key, []).append((name, output))

    removals = []
    assigns = []
    for match, name, key, output in flops:
        if not copies.match(name.lstrip("\\")):
            continue
        originals = kept_output.get(key, [])
        if len(originals) != 1:
            sys.exit(f"merge_copies.py: {name} copies {len(originals)} cells, not one")
        original, original_output = originals[0]
        removals.append(match.span())
        assigns.append(f" assign {output} = {original_output} ;\n")
        print(f"merged {name} into {original}")
    if not removals:
        sys.exit(f"merge_copies.py: no cell matches {pattern} in {source}")

    for start, end in sorted(removals, reverse=True):
        text = text[:start] + text[end:]
    end = text.rfind("endmodule")
    text = text[:end] + "".join(assigns) + text[end:]
    open(copy, "w").write(text)


if __name__ == "__main__":
    main()
