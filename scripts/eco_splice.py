#!/usr/bin/env python3
"""Splice the wiring of the stitched nets, routed in a scratch session, into the patched DEF.

Every other section and net must be the start layout's, text for text, and each stitched net must keep the pins
that the patched DEF gives it."""
import argparse
import re
import sys

ENTRY = re.compile(r"^    - (\S+) ")
VIA = re.compile(r"\) (\S+)(?: \d+)?(?= ;|\n)")


def split(path):
    """Text before the NETS section, the section's lines and the text after it."""
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if match is None:
        sys.exit(f"eco_splice.py: no NETS section in {path}")
    return text[:match.start()], match.group(0).splitlines(keepends=True), text[match.end():]


def vias(text):
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    return set(re.findall(r"^    - (\S+) ", match.group(1), re.M)) if match else set()


def entries(lines):
    """Net name to its entry text, from a NETS section."""
    found, name = {}, None
    for line in lines[1:-1]:
        match = ENTRY.match(line)
        if match:
            name = match.group(1)
            found[name] = ""
        if name is None:
            sys.exit(f"eco_splice.py: unparsed line in NETS: {line.rstrip()}")
        found[name] += line
    return found


def pins(entry):
    return entry.split("+", 1)[0].split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stitched = [line.split("\t")[0] for line in open(args.nets) if line.strip() and not line.startswith("#")]
    if not stitched:
        sys.exit(f"eco_splice.py: no nets in {args.nets}")
    start_before, start_section, start_after = split(args.start)
    before, section, after = split(args.patched)
    _, routed_section, _ = split(args.routed)
    routed_before = open(args.routed).read().split("\nNETS ", 1)[0]

    # Start layout everywhere but the stitched nets
    if before != start_before or after != start_after:
        sys.exit("eco_splice.py: the patched DEF differs from the start layout outside its nets")
    start_nets = entries(start_section)
    patched_nets = entries(section)
    routed_nets = entries(routed_section)
    if set(start_nets) != set(patched_nets):
        sys.exit("eco_splice.py: the patched DEF has other nets than the start layout")
    changed = sorted(name for name in patched_nets if patched_nets[name] != start_nets[name])
    unrouted = [name for name in changed if name not in stitched]
    if unrouted:
        sys.exit(f"eco_splice.py: nets changed but not stitched: {' '.join(unrouted)}")

    # Stitched nets from the scratch session, with their pins as patched
    defined_vias = vias(before)
    routed_vias = vias(routed_before)
    for name in stitched:
        entry = routed_nets.get(name)
        if entry is None or "+ ROUTED" not in entry:
            sys.exit(f"eco_splice.py: {name} is not routed in {args.routed}")
        if pins(entry) != pins(patched_nets[name]):
            sys.exit(f"eco_splice.py: {name} has other pins in {args.routed} than in {args.patched}")
        new_vias = {via for via in VIA.findall(entry) if via in routed_vias and via not in defined_vias}
        if new_vias:
            sys.exit(f"eco_splice.py: {name} uses vias that the start layout does not define: {' '.join(new_vias)}")
        patched_nets[name] = entry

    with open(args.out, "w") as out:
        out.write(before)
        out.write(section[0])
        out.writelines(patched_nets.values())
        out.write(section[-1])
        out.write(after)
    print(f"spliced {len(stitched)} nets; {len(changed)} nets differ from the start layout")


if __name__ == "__main__":
    main()
