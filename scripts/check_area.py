#!/usr/bin/env python3
"""SLVT share of a stage's netlist, and the floorplan's starting utilization and outline."""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import OUTLINE_RATIO, OUTLINE_TOLERANCE, ROW_HEIGHT_DBU, CheckError, read_lef  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

NAME = "area"
SLVT_LIMIT = 28.0
START_UTILIZATION = 53.0
START_TOLERANCE = 0.25
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")


def flavour_counts(netlist):
    counts = {}
    for master, _ in netlist.instances.values():
        if PHYSICAL_ONLY.match(master):
            continue
        match = FLAVOUR.search(master)
        if match:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def read_floorplan(path):
    """Die, rows and component masters of the floorplan's DEF, whose standard cells are not placed yet."""
    if not path.is_file():
        raise CheckError(f"missing DEF {path}")
    layout = {"components": [], "rows": []}
    section = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if section == "COMPONENTS":
            if words[0] == "END":
                section = None
            elif words[0] == "-":
                layout["components"].append(words[2])
            elif words[0] != "+":
                raise CheckError(f"{path}:{number}: unparsed component line")
        elif words[0] == "UNITS":
            layout["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            if len(numbers) != 4:
                raise CheckError(f"{path}:{number}: die is not a rectangle")
            layout["die"] = numbers
        elif words[0] == "ROW":
            if len(words) < 12 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                raise CheckError(f"{path}:{number}: unparsed row")
            left, bottom, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            layout["rows"].append((left, bottom, left + count * step))
        elif words[0] == "COMPONENTS":
            section = "COMPONENTS"
    for key in ("dbu", "die"):
        if key not in layout:
            raise CheckError(f"{path}: no {key}")
    if not layout["rows"] or not layout["components"]:
        raise CheckError(f"{path}: no rows or no components")
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--floorplan", required=True, type=Path, help="DEF of the floorplan stage")
    parser.add_argument("--lef", action="append", required=True, type=Path)
    parser.add_argument("--outline-ratio", type=float, default=OUTLINE_RATIO,
                        help="height over width of the die (the square derivative's is 1)")
    args = parser.parse_args()

    failures = []
    try:
        # SLVT share of the cells, taps, fill and decaps left out
        netlist = Netlist(args.netlist)
        counts = flavour_counts(netlist)
        total = sum(counts.values())
        if total == 0:
            raise CheckError(f"{args.netlist}: no standard cells")
        share = 100.0 * counts.get("SL", 0) / total
        print(f"netlist {args.netlist}: {total} standard cells, " +
              ", ".join(f"{flavour} {count}" for flavour, count in sorted(counts.items())))
        print(f"SLVT share {share:.1f}% of instances (limit {SLVT_LIMIT:.0f}%)")
        if share > SLVT_LIMIT:
            failures.append(f"SLVT share {share:.1f}%")

        # Starting utilization: cells after the scan swap and macros over the rows
        macros = {}
        for path in args.lef:
            read_lef(path, macros)
        layout = read_floorplan(args.floorplan)
        dbu = layout["dbu"]
        cell_area = 0.0
        macro_area = 0.0
        for master in layout["components"]:
            twin = re.sub(r"^DFFHQNx(\d+)_", r"SDFHx\1_", master)
            view = macros.get(twin)
            if view is None:
                raise CheckError(f"no LEF view of {twin}")
            area = view["size"][0] * view["size"][1]
            if view["class"] == "BLOCK":
                macro_area += area
            elif view["class"] != "CORE WELLTAP":
                cell_area += area
        left = min(row[0] for row in layout["rows"])
        right = max(row[2] for row in layout["rows"])
        bottom = min(row[1] for row in layout["rows"])
        top = max(row[1] for row in layout["rows"]) + ROW_HEIGHT_DBU
        core_width = (right - left) / dbu
        core_height = (top - bottom) / dbu
        utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
        print(f"floorplan {args.floorplan}: cells after scan {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
              f"core {core_width:.3f} x {core_height:.3f} um")
        print(f"starting utilization {utilization:.2f}% (target {START_UTILIZATION:.0f}% within "
              f"{START_TOLERANCE} points)")
        if abs(utilization - START_UTILIZATION) > START_TOLERANCE:
            failures.append(f"starting utilization {utilization:.2f}%")

        die = layout["die"]
        width = (die[2] - die[0]) / dbu
        height = (die[3] - die[1]) / dbu
        ratio = height / width
        print(f"die {width:.3f} x {height:.3f} um, height over width {ratio:.4f} (target {args.outline_ratio:g} within "
              f"{100 * OUTLINE_TOLERANCE:.1f}%)")
        if abs(ratio - args.outline_ratio) > args.outline_ratio * OUTLINE_TOLERANCE:
            failures.append(f"outline {ratio:.4f}")
    except (CheckError, NetlistError, OSError, ValueError, IndexError) as error:
        print(f"FAIL {NAME}: {error}")
        return 1
    if failures:
        print(f"FAIL {NAME}: {'; '.join(failures)}")
        return 1
    print(f"PASS {NAME}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
