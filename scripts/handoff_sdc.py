"""Write a hand-off SDC for one corner that reads alone, from a source SDC and the reference pins chosen on the routed
block at that corner."""

import argparse
import hashlib
import os
import re
import sys

ARRIVAL_HELPER = "/opt/signoff/sdc.tcl"
TREE_TEST = "if {[info exists ::clock_tree_built] && $::clock_tree_built} {"
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "group_path", "set_case_analysis", "set_clock_gating_check",
    "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition", "set_clock_uncertainty",
    "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_ideal_network",
    "set_input_delay", "set_input_transition", "set_load", "set_max_capacitance", "set_max_delay",
    "set_max_fanout", "set_max_transition", "set_min_delay", "set_multicycle_path", "set_output_delay",
    "set_propagated_clock", "set_sense", "set_timing_derate",
}
COLLECTION = re.compile(r"set (\w+) (\[(get_ports|get_pins|get_cells|get_clocks|get_nets|all_inputs|all_outputs)"
                        r"\b[^$]*\])$")
EDGE = re.compile(r"set (\w+) \[at_mean_arrival (\w+)\]$")
CORNERS = ("SS", "TT", "FF")


class SdcError(Exception):
    pass


def balanced(text):
    depth = {"{": 0, "[": 0}
    closing = {"}": "{", "]": "["}
    for char in text:
        if char in depth:
            depth[char] += 1
        elif char in closing:
            depth[closing[char]] -= 1
            if depth[closing[char]] < 0:
                return False
    return not any(depth.values())


def read_references(path, corner):
    references = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SdcError(f"{path}:{number}: expected variable, clock, corner and pin: {line.strip()}")
            variable, clock, found_corner, pin = fields
            if found_corner != corner:
                raise SdcError(f"{path}:{number}: ${variable} was resolved at {found_corner}, not at {corner}")
            if variable in references:
                raise SdcError(f"{path}:{number}: ${variable} is given twice")
            references[variable] = (clock, pin)
    return references


def edge_words(variable, clock, references, corner):
    if variable not in references:
        raise SdcError(f"no reference pin was written for ${variable} ({clock}) at {corner}")
    found_clock, pin = references[variable]
    if found_clock != clock:
        raise SdcError(f"${variable} is an edge of {clock} in the SDC, but of {found_clock} on the layout")
    if not pin:
        raise SdcError(f"{clock} has no reference pin on the layout: its clock tree is not built or not propagated")
    if re.search(r"[\s{}\\]", pin):
        raise SdcError(f"reference pin {pin!r} of {clock} cannot be written inside braces")
    return f"-clock {clock} -reference_pin [get_pins {{{pin}}}]"


def convert(source_path, lines, references, corner):
    collections = {}
    edges = {}
    output = []
    in_tree_test = False

    for number, raw in enumerate(lines, 1):
        line = raw.rstrip("\n")
        text = line.strip()
        where = f"{source_path}:{number}"

        # Comments and spacing
        if not text or text.startswith("#"):
            output.append(line)
            continue

        # Propagated clocks, once the tree is built
        if text == TREE_TEST:
            if in_tree_test:
                raise SdcError(f"{where}: nested clock tree test")
            in_tree_test = True
            continue
        if text == "}" and in_tree_test:
            in_tree_test = False
            continue
        if in_tree_test:
            line = text

        # Variables
        if text == f"source {ARRIVAL_HELPER}":
            output.append(f"# Each clock's reference pin is the register clock pin nearest that mean on the routed "
                          f"tree at {corner}, so this file serves the {corner} corner alone")
            continue
        match = EDGE.match(text)
        if match:
            edges[match.group(1)] = edge_words(match.group(1), match.group(2), references, corner)
            continue
        match = COLLECTION.match(text)
        if match:
            if not balanced(match.group(2)):
                raise SdcError(f"{where}: unbalanced collection: {text}")
            collections[match.group(1)] = match.group(2)
            continue

        # Constraints
        command = text.split()[0]
        if command not in SDC_COMMANDS:
            raise SdcError(f"{where}: not understood: {text}")
        if text.endswith("\\") or not balanced(text):
            raise SdcError(f"{where}: a command must stand on one line: {text}")
        line = re.sub(r"(?<!\{\*\})\$(\w+)\b",
                      lambda found: collections.get(found.group(1), found.group(0)), line)
        line = re.sub(r"\{\*\}\$(\w+)\b", lambda found: f"@edge:{found.group(1)}@", line)
        if "$" in line or "{*}" in line:
            raise SdcError(f"{where}: unknown variable left after expansion: {line.strip()}")
        if re.search(r"\bsource\b", line):
            raise SdcError(f"{where}: source left after expansion: {line.strip()}")

        def edge(found):
            if found.group(1) not in edges:
                raise SdcError(f"{where}: ${found.group(1)} is not an edge from at_mean_arrival")
            return edges[found.group(1)]

        line = re.sub(r"@edge:(\w+)@", edge, line)
        if command in {"set_input_delay", "set_output_delay"} and not re.search(
                r"-clock \S+ -reference_pin \[get_pins \{[^}]+\}\]", line):
            raise SdcError(f"{where}: port delay without a clock and reference pin: {line.strip()}")
        output.append(line)

    if in_tree_test:
        raise SdcError(f"{source_path}: clock tree test not closed")
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True, choices=CORNERS, help="corner the reference pins were resolved at")
    parser.add_argument("--netlist", required=True, help="netlist the pins were resolved on")
    parser.add_argument("--spef", required=True, help="parasitics the pins were resolved with")
    parser.add_argument("source", help="source SDC")
    parser.add_argument("references", help="variable, clock, corner and reference pin, a line each, tab separated")
    parser.add_argument("output", help="hand-off SDC")
    args = parser.parse_args()

    if os.path.exists(args.output):
        os.remove(args.output)
    try:
        with open(args.source) as file:
            lines = file.readlines()
        body = convert(args.source, lines, read_references(args.references, args.corner), args.corner)
        digests = []
        for path in (args.netlist, args.spef):
            with open(path, "rb") as file:
                digests.append(f"{path} (sha256 {hashlib.file_digest(file, 'sha256').hexdigest()[:16]})")
    except (OSError, SdcError) as error:
        sys.exit(f"handoff_sdc: {error}")

    header = [f"# Generated by make handoff with flow/handoff_sdc.tcl and scripts/handoff_sdc.py from {args.source}",
              f"# at the {args.corner} corner, on {' and '.join(digests)}"]
    with open(args.output + ".new", "w") as file:
        file.write("\n".join(header + body) + "\n")
    os.replace(args.output + ".new", args.output)


if __name__ == "__main__":
    main()
