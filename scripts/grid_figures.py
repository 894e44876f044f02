#!/usr/bin/env python3
"""Strap widths and pitches per layer, the share of M2 to M7 tracks under straps over the core and in the port
band, and the bump array against the supply target."""

import argparse
import os
import shlex
import subprocess
import sys
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import MACROS, MINIMUM_HALO_UM  # noqa: E402

NAME = "grid"
TRACK_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
STRAP_LAYERS = ("M1", "M2", "M5", "M6", "M7", "M8", "M9")
STRAP_MINIMUM_UM = 2.0
STRAP_ASPECT = 4
LANES = (0, 1)
INNER_COLUMN = ("l2", "l3", "l4", "bitmap")
BUMP_LAYER = "M9"
BUMP_PITCH_UM = 50.0
PAD_UM = 16.0
TOLERANCE_UM = 0.01

# The power grid stage puts the array's first bump on the 0.08 um grid, so the array may sit that far off centre
CENTRE_TOLERANCE_UM = 0.1


class CheckError(Exception):
    pass


def read_grid(args):
    command = shlex.split(args.pnr) + [str(Path(__file__).resolve().parent / "grid_figures.tcl")]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout,
                             env=dict(os.environ, GRID_DB=str(args.db)))
    except subprocess.TimeoutExpired:
        raise CheckError(f"reading the grid did not end in {args.timeout} s")
    (args.work / "grid.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        tail = (run.stdout + run.stderr).strip().splitlines()[-3:]
        raise CheckError(f"exit {run.returncode}: {' | '.join(tail)}")

    grid = {"macros": {}, "blocks": {}, "macro_pins": [], "layers": {}, "tracks": {}, "straps": [], "pins": []}
    done = False
    for line in run.stdout.splitlines():
        if not line.startswith("GRID "):
            continue
        words = line.split()
        kind = words[1]
        if kind == "dbu" and len(words) == 3:
            grid["dbu"] = int(words[2])
        elif kind in ("die", "core") and len(words) == 6:
            grid[kind] = tuple(map(int, words[2:]))
        elif kind == "macro" and len(words) == 8:
            grid["macros"][words[2]] = (words[3], tuple(map(int, words[4:])))
        elif kind == "blocks" and len(words) >= 3:
            grid["blocks"][words[2]] = set(words[3:])
        elif kind == "macro_pin" and len(words) == 9:
            grid["macro_pins"].append((words[2], words[3], words[4], *map(int, words[5:])))
        elif kind == "layer" and len(words) == 6:
            grid["layers"][words[2]] = (words[3], int(words[4]))
        elif kind == "tracks" and len(words) >= 3:
            grid["tracks"][words[2]] = sorted(int(word) for word in words[3:])
        elif kind == "strap" and len(words) == 8:
            grid["straps"].append((words[2], words[3], *map(int, words[4:])))
        elif kind == "pin" and len(words) == 9:
            grid["pins"].append((words[2], words[3], words[4], *map(int, words[5:])))
        elif kind == "done" and len(words) == 2:
            done = True
        else:
            raise CheckError(f"unparsed line: {line}")
    if not done or not all(key in grid for key in ("dbu", "die", "core")):
        raise CheckError("the grid run ended early")
    return grid


def straps_of(grid, layer):
    """Long boxes of a layer as (net, horizontal, low edge, high edge, start, end) across and along the strap."""
    found = []
    minimum = STRAP_MINIMUM_UM * grid["dbu"]
    for net, name, x0, y0, x1, y1 in grid["straps"]:
        if name != layer:
            continue
        width, height = x1 - x0, y1 - y0
        if max(width, height) < minimum or max(width, height) < STRAP_ASPECT * min(width, height):
            continue
        if width > height:
            found.append((net, True, y0, y1, x0, x1))
        else:
            found.append((net, False, x0, x1, y0, y1))
    return found


def distances(values):
    values = sorted(set(values))
    return Counter(round(b - a) for a, b in zip(values, values[1:]))


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        elif high > low:
            merged.append([low, high])
    return merged


def subtract(intervals, holes):
    result = []
    holes = merge(holes)
    for low, high in intervals:
        for hole_low, hole_high in holes:
            if hole_high <= low or hole_low >= high:
                continue
            if hole_low > low:
                result.append([low, hole_low])
            low = max(low, hole_high)
        if high > low:
            result.append([low, high])
    return result


def overlap(first, second):
    total = 0
    for low, high in first:
        for other_low, other_high in second:
            total += max(0, min(high, other_high) - max(low, other_low))
    return total


def lane_macros(grid, roles):
    found = {}
    for lane in LANES:
        for role in roles:
            instance, master = MACROS[role]
            names = [name for name, (macro_master, _) in grid["macros"].items()
                     if name.startswith(f"u_lane{lane}.{instance}.") and macro_master == master]
            if len(names) != 1:
                raise CheckError(f"lane {lane} {role}: {len(names)} instances of {master} named "
                                 f"u_lane{lane}.{instance}.*")
            found[lane, role] = names[0]
    return found


def south_band(grid):
    """Release 1.0's port band as disjoint rectangles: the centre strip between both lanes' inner columns, from the
    core's south edge to the top of the bitmap memories' keep-out, and the area under each bitmap memory."""
    found = {key: grid["macros"][name][1] for key, name in lane_macros(grid, INNER_COLUMN).items()}
    core = grid["core"]
    halo = round(MINIMUM_HALO_UM * grid["dbu"])
    west = max(found[0, role][2] for role in INNER_COLUMN)
    east = min(found[1, role][0] for role in INNER_COLUMN)
    if east <= west:
        raise CheckError("lane 1's inner column does not lie east of lane 0's")
    top = max(found[lane, "bitmap"][3] for lane in LANES) + halo
    band = [(west, core[1], east, top)]
    for lane in LANES:
        bitmap = found[lane, "bitmap"]
        band.append((bitmap[0], core[1], bitmap[2], bitmap[1]))
    return band


def west_band(grid):
    """The square derivative's port band: the core's full height from its west edge to the keep-out west of lane
    0's root. It holds only for the square's arrangement, lane 0 in the north half and lane 1 in the south with the
    roots side by side west of every other macro, so another arrangement stops the check."""
    names = lane_macros(grid, MACROS)
    found = {key: grid["macros"][name][1] for key, name in names.items()}
    dbu = grid["dbu"]
    core = grid["core"]
    halo = round(MINIMUM_HALO_UM * dbu)
    middle = (core[1] + core[3]) / 2

    # Lanes by half
    for (lane, role), box in sorted(found.items()):
        if role == "root":
            continue
        if lane == 0 and box[1] < middle:
            raise CheckError(f"{names[lane, role]} reaches down to {box[1] / dbu:.3f} um, south of the core's "
                             f"middle line at {middle / dbu:.3f} um: lane 0 must stand in the north half")
        if lane == 1 and box[3] > middle:
            raise CheckError(f"{names[lane, role]} reaches up to {box[3] / dbu:.3f} um, north of the core's "
                             f"middle line at {middle / dbu:.3f} um: lane 1 must stand in the south half")

    # Roots side by side east of the band
    west_root = found[0, "root"]
    east_root = found[1, "root"]
    if west_root[2] > east_root[0]:
        raise CheckError("lane 0's root does not stand west of lane 1's")
    if west_root[1] >= east_root[3] or east_root[1] >= west_root[3]:
        raise CheckError("the roots do not stand side by side: they share no height")
    roots = {names[0, "root"], names[1, "root"]}
    others = [name for name, (_, box) in grid["macros"].items() if name not in roots and box[0] < east_root[2] + halo]
    if others:
        raise CheckError(f"the roots must stand west of every other macro, but {', '.join(sorted(others))} "
                         f"reaches west of {(east_root[2] + halo) / dbu:.3f} um")
    band = (core[0], core[1], west_root[0] - halo, core[3])
    if band[2] <= band[0]:
        raise CheckError("lane 0's root leaves no band at the core's west edge")
    return [band]


def track_share(grid, layer, region, blocked):
    """Tracks of the layer that cross the region, their length inside it, and the part of that length that a
    strap along the layer, widened by the layer's spacing, covers. Rectangles in blocked are taken out."""
    direction, spacing = grid["layers"][layer]
    vertical = direction == "vertical"
    tracks = grid["tracks"].get(layer, [])
    covers = {track: [] for track in tracks}
    for net, horizontal, edge_low, edge_high, start, end in straps_of(grid, layer):
        if horizontal == vertical:
            continue
        for track in tracks:
            if edge_low - spacing <= track <= edge_high + spacing:
                covers[track].append((start, end))

    crossing = length = taken = 0
    for track in tracks:
        inside = []
        for x0, y0, x1, y1 in region:
            low, high, across_low, across_high = (y0, y1, x0, x1) if vertical else (x0, x1, y0, y1)
            if across_low <= track <= across_high:
                inside.append((low, high))
        holes = []
        for x0, y0, x1, y1 in blocked:
            low, high, across_low, across_high = (y0, y1, x0, x1) if vertical else (x0, x1, y0, y1)
            if across_low < track < across_high:
                holes.append((low, high))
        inside = subtract(merge(inside), holes)
        if not inside:
            continue
        crossing += 1
        length += sum(high - low for low, high in inside)
        taken += overlap(inside, merge(covers[track]))
    return crossing, length, taken


def bump_array(grid, report):
    """Bumps as (x, y, net), one for each pad, from the supply nets' M9 block pins away from the die's edge. A pad
    centres on its group of M9 straps (the straps that hold a bump pin, at their closest spacing), and each of its
    pins must lie on a strap of the pin's own net."""
    dbu = grid["dbu"]
    die = grid["die"]
    straps = [strap for strap in straps_of(grid, BUMP_LAYER) if not strap[1]]
    if not straps:
        raise CheckError(f"no vertical straps on {BUMP_LAYER}")
    # A group is formed of the straps under the pads, those that hold a bump pin: M9 straps between the bump columns
    # carry no pin and belong to no group. Straps of one group stand at their closest spacing, and groups lie
    # further apart than that.
    inner_pins = [pin for pin in grid["pins"]
                  if pin[2] == BUMP_LAYER and not (pin[3] <= die[0] or pin[4] <= die[1] or pin[5] >= die[2] or pin[6] >= die[3])]
    landing = [strap for strap in straps
               if any(strap[2] <= pin[3] and pin[5] <= strap[3] and strap[4] <= pin[4] and pin[6] <= strap[5]
                      for pin in inner_pins)]
    if landing:
        straps = landing
    straps = sorted(straps, key=lambda strap: strap[2])
    gaps = [right[2] - left[3] for left, right in zip(straps, straps[1:])]
    closest = min(gaps) if gaps else 0
    groups = []
    for strap in straps:
        if groups and strap[2] - groups[-1][-1][3] <= 1.5 * closest:
            groups[-1].append(strap)
        else:
            groups.append([strap])

    bumps = {}
    for net, name, layer, x0, y0, x1, y1 in grid["pins"]:
        if x0 <= die[0] or y0 <= die[1] or x1 >= die[2] or y1 >= die[3]:
            continue
        if layer != BUMP_LAYER:
            report.append(f"pin {name} on {layer}")
            continue
        group = [index for index, members in enumerate(groups)
                 if any(s[2] <= x0 and x1 <= s[3] and s[4] <= y0 and y1 <= s[5] for s in members)]
        if len(group) != 1:
            report.append(f"pin {name} lies on no {BUMP_LAYER} strap")
            continue
        if not any(s[0] == net and s[2] <= x0 and x1 <= s[3] for s in groups[group[0]]):
            report.append(f"pin {name} of {net} lies on a strap of the other net")
        members = groups[group[0]]
        centre_x = (members[0][2] + members[-1][3]) / 2
        centre_y = (y0 + y1) / 2
        bumps.setdefault((group[0], round(centre_y)), (centre_x, centre_y, set()))[2].add(net)
    if not bumps:
        raise CheckError("no bump pins")
    for (group, _), (x, y, nets) in sorted(bumps.items()):
        if len(nets) != 1:
            report.append(f"bump at {x / dbu:.3f}, {y / dbu:.3f} um has pins of both nets")
    return [(x, y, min(nets)) for x, y, nets in bumps.values()]


def check_bumps(grid, bumps, report):
    """Bump sites on a 50 um lattice filling the die, with VDD and VSS alternating along every row and column."""
    dbu = grid["dbu"]
    die = grid["die"]
    columns = sorted({round(x) for x, _, _ in bumps})
    rows = sorted({round(y) for _, y, _ in bumps})
    pitch = BUMP_PITCH_UM * dbu
    tolerance = TOLERANCE_UM * dbu
    for name, values in (("columns", columns), ("rows", rows)):
        steps = [b - a for a, b in zip(values, values[1:])]
        if any(abs(step - pitch) > tolerance for step in steps):
            report.append(f"bump {name} {', '.join(f'{step / dbu:g}' for step in steps)} um apart")
    for name, values, low, high in (("columns", columns, die[0], die[2]), ("rows", rows, die[1], die[3])):
        margins = (values[0] - low, high - values[-1])
        if max(margins) >= pitch or abs(margins[0] - margins[1]) > CENTRE_TOLERANCE_UM * dbu:
            report.append(f"bump {name} leave {margins[0] / dbu:g} and {margins[1] / dbu:g} um to the die's edges")
    sites = {(columns.index(round(x)), rows.index(round(y))): net for x, y, net in bumps}
    if len(sites) != len(columns) * len(rows):
        report.append(f"{len(sites)} bumps on a lattice of {len(columns)} by {len(rows)}")
    for (column, row), net in sites.items():
        for neighbour in ((column + 1, row), (column, row + 1)):
            if sites.get(neighbour) == net:
                report.append(f"bumps at column {column}, row {row} and column {neighbour[0]}, row {neighbour[1]} "
                              f"are both {net}")
    return columns, rows, sites


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script in the place-and-route shell")
    parser.add_argument("--db", required=True, type=Path, help="checkpoint of the power grid stage")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--square", action="store_true",
                        help="take the square derivative's west port band instead of release 1.0's south band")
    args = parser.parse_args()

    try:
        if not args.db.is_file():
            raise CheckError(f"missing {args.db}")
        args.work.mkdir(parents=True, exist_ok=True)
        grid = read_grid(args)
        dbu = grid["dbu"]
        core = grid["core"]
        print(f"database {args.db}: core {core[0] / dbu:.3f} to {core[2] / dbu:.3f} um wide, "
              f"{core[1] / dbu:.3f} to {core[3] / dbu:.3f} um tall")
        print()

        # Straps by layer
        print("Straps (um); pitch is the distance between neighbouring straps of one net, most frequent first.")
        print(f"{'layer':5s}  {'runs':10s}  {'VDD':>4s}  {'VSS':>4s}  {'width':>12s}  {'VDD to VSS':>10s}  pitch")
        for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"):
            straps = straps_of(grid, layer)
            if not straps:
                if layer in STRAP_LAYERS:
                    raise CheckError(f"no straps on {layer}")
                print(f"{layer:5s}  {'none':10s}")
                continue
            horizontal = Counter(strap[1] for strap in straps).most_common(1)[0][0]
            straps = [strap for strap in straps if strap[1] == horizontal]
            widths = sorted({(strap[3] - strap[2]) / dbu for strap in straps})
            centres = {net: [(strap[2] + strap[3]) / 2 for strap in straps if strap[0] == net] for net in ("VDD", "VSS")}
            pitches = distances(centres["VDD"]) + distances(centres["VSS"])
            gaps = []
            vss = sorted({(strap[2], strap[3]) for strap in straps if strap[0] == "VSS"})
            for net, _, low, high, _, _ in straps:
                if net == "VDD":
                    following = [edge for edge, _ in vss if edge >= high]
                    if following:
                        gaps.append(min(following) - high)
            gap = Counter(gaps).most_common(1)[0][0] / dbu if gaps else None
            pitch_text = ", ".join(f"{value / dbu:g}" for value, _ in pitches.most_common(3)) or "single"
            print(f"{layer:5s}  {'horizontal' if horizontal else 'vertical':10s}  "
                  f"{len(set(centres['VDD'])):4d}  {len(set(centres['VSS'])):4d}  "
                  f"{', '.join(f'{width:g}' for width in widths):>12s}  "
                  f"{'' if gap is None else f'{gap:g}':>10s}  {pitch_text}")
        print()

        # Macro supply pins, which the M5 straps cross
        print("Macro supply pins (um, in the macro's own frame), crossed by the core grid's straps.")
        print(f"{'master':18s}  {'layer':5s}  {'VDD':>4s}  {'VSS':>4s}  {'width':>6s}  {'VDD to VSS':>10s}  pitch")
        for master in sorted({master for master, _ in grid["macros"].values()}):
            pins = [pin for pin in grid["macro_pins"] if pin[0] == master]
            if not pins:
                raise CheckError(f"{master} has no supply pins")
            layers = sorted({pin[2] for pin in pins})
            centres = {net: sorted((pin[4] + pin[6]) / 2 for pin in pins if pin[1] == net) for net in ("VDD", "VSS")}
            widths = sorted({(pin[6] - pin[4]) / dbu for pin in pins})
            pitches = distances(centres["VDD"]) + distances(centres["VSS"])
            gap = (min(abs(a - b) for a in centres["VDD"] for b in centres["VSS"]) - max(widths) * dbu) / dbu
            print(f"{master:18s}  {','.join(layers):5s}  {len(centres['VDD']):4d}  {len(centres['VSS']):4d}  "
                  f"{', '.join(f'{width:g}' for width in widths):>6s}  {gap:10g}  "
                  f"{', '.join(f'{value / dbu:g}' for value, _ in pitches.most_common(2))}")
        print()

        # Track share over the core and in the port band
        if args.square:
            band = west_band(grid)
            print("West band (um): the core's full height from its west edge to the keep-out west of lane 0's root.")
        else:
            band = south_band(grid)
            print("South band (um): the centre strip between the inner columns up to the bitmap memories' keep-out, "
                  "and the area under each bitmap memory.")
        macros = [box for _, box in grid["macros"].values()]
        for x0, y0, x1, y1 in band:
            print(f"  x {x0 / dbu:.3f} to {x1 / dbu:.3f}, y {y0 / dbu:.3f} to {y1 / dbu:.3f}")
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in band) / dbu ** 2
        print(f"  {area:.0f} um2")
        print()
        print("Share of track length under straps. A track is taken where a strap along its layer, widened by the "
              "layer's spacing, covers its centre line. Over the core, the macros' area is left out on the layers "
              "they obstruct.")
        print(f"{'layer':5s}  {'core tracks':>11s}  {'um':>9s}  {'taken':>9s}  {'share':>6s}  "
              f"{'band tracks':>11s}  {'um':>8s}  {'taken':>8s}  {'share':>6s}")
        totals = [0, 0, 0, 0]
        for layer in TRACK_LAYERS:
            if layer not in grid["layers"] or not grid["tracks"].get(layer):
                raise CheckError(f"no tracks on {layer}")
            blocked = [box for master, box in grid["macros"].values() if layer in grid["blocks"].get(master, ())]
            core_tracks, core_length, core_taken = track_share(grid, layer, [core], blocked)
            band_tracks, band_length, band_taken = track_share(grid, layer, band, macros)
            if not core_length or not band_length:
                raise CheckError(f"no {layer} track length in the core or the band")
            for index, value in enumerate((core_length, core_taken, band_length, band_taken)):
                totals[index] += value
            print(f"{layer:5s}  {core_tracks:11d}  {core_length / dbu:9.0f}  {core_taken / dbu:9.0f}  "
                  f"{100 * core_taken / core_length:5.1f}%  {band_tracks:11d}  {band_length / dbu:8.0f}  "
                  f"{band_taken / dbu:8.0f}  {100 * band_taken / band_length:5.1f}%")
        print(f"{'M2-M7':5s}  {'':11s}  {totals[0] / dbu:9.0f}  {totals[1] / dbu:9.0f}  "
              f"{100 * totals[1] / totals[0]:5.1f}%  {'':11s}  {totals[2] / dbu:8.0f}  {totals[3] / dbu:8.0f}  "
              f"{100 * totals[3] / totals[2]:5.1f}%")
        print()

        # Bump array
        problems = []
        bumps = bump_array(grid, problems)
        columns, rows, sites = check_bumps(grid, bumps, problems)
        print(f"Bumps: {len(columns)} columns at x = {', '.join(f'{x / dbu:.2f}' for x in columns)} um, "
              f"{len(rows)} rows at y = {', '.join(f'{y / dbu:.2f}' for y in rows)} um.")
        for row in reversed(range(len(rows))):
            print(f"  row {row}:  " + "  ".join(sites.get((column, row), "----") for column in range(len(columns))))
        if problems:
            for problem in problems:
                print(f"  {problem}")
            print(f"FAIL {NAME}: the bump array breaks the supply target in {len(problems)} places")
            return 1
        print(f"  {BUMP_PITCH_UM:g} um pitch, VDD and VSS alternating along every row and column, filling the die")
    except (CheckError, OSError, ValueError, ZeroDivisionError) as error:
        print(f"FAIL {NAME}: {error}")
        return 1
    print(f"PASS {NAME}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
