#!/usr/bin/env python3
"""Strap widths and pitches per layer, and the share of M2 to M7 tracks under straps, overall and in the south band."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import MINIMUM_HALO_UM  # noqa: E402

NAME = "grid"
TRACK_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
STRAP_MINIMUM_UM = 2.0
STRAP_ASPECT = 4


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

    grid = {"macros": [], "layers": {}, "tracks": {}, "straps": []}
    done = False
    for line in run.stdout.splitlines():
        if not line.startswith("GRID "):
            continue
        words = line.split()
        kind = words[1]
        if kind == "dbu" and len(words) == 3:
            grid["dbu"] = int(words[2])
        elif kind == "core" and len(words) == 6:
            grid["core"] = tuple(map(int, words[2:]))
        elif kind == "macro" and len(words) == 7:
            grid["macros"].append(tuple(map(int, words[3:])))
        elif kind == "layer" and len(words) == 6:
            grid["layers"][words[2]] = (words[3], int(words[4]))
        elif kind == "tracks" and len(words) >= 3:
            grid["tracks"][words[2]] = [int(word) for word in words[3:]]
        elif kind == "strap" and len(words) == 8:
            grid["straps"].append((words[2], words[3], *map(int, words[4:])))
        elif kind == "done" and len(words) == 2:
            done = True
        else:
            raise CheckError(f"unparsed line: {line}")
    if not done or "core" not in grid or "dbu" not in grid:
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


def track_share(grid, layer, y_low, y_high):
    """Tracks of the layer inside the core (horizontal ones between y_low and y_high), and those that a strap
    along the layer, widened by the layer's spacing, covers within that range."""
    direction, spacing = grid["layers"][layer]
    vertical = direction == "vertical"
    core = grid["core"]
    low, high = (core[0], core[2]) if vertical else (y_low, y_high)
    covers = []
    for net, horizontal, edge_low, edge_high, start, end in straps_of(grid, layer):
        if horizontal == vertical:
            continue
        if vertical and (end <= y_low or start >= y_high):
            continue
        covers.append((edge_low - spacing, edge_high + spacing))
    tracks = [track for track in grid["tracks"].get(layer, []) if low <= track <= high]
    taken = sum(1 for track in tracks if any(a <= track <= b for a, b in covers))
    return len(tracks), taken


def read_band_file(path):
    if not path.is_file():
        raise CheckError(f"missing {path}")
    lines = path.read_text().splitlines()
    match = re.search(r"south band y ([\d.]+) um and below", lines[0]) if lines else None
    if not match:
        raise CheckError(f"{path}: no band in the header")
    figures = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 5 or words[0] not in TRACK_LAYERS:
            raise CheckError(f"{path}:{number}: unparsed line")
        figures[words[0]] = (int(words[2]), int(words[3]))
    return float(match.group(1)), figures


def distances(values):
    values = sorted(set(values))
    return Counter(round(b - a) for a, b in zip(values, values[1:]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script in the place-and-route shell")
    parser.add_argument("--db", required=True, type=Path, help="checkpoint of the power grid stage")
    parser.add_argument("--band", required=True, type=Path, help="band figures that the power grid stage wrote")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        if not args.db.is_file():
            raise CheckError(f"missing {args.db}")
        args.work.mkdir(parents=True, exist_ok=True)
        grid = read_grid(args)
        dbu = grid["dbu"]
        core = grid["core"]
        if not grid["macros"]:
            raise CheckError("no macros, so no south band")
        band_top = min(box[1] for box in grid["macros"]) - round(MINIMUM_HALO_UM * dbu)
        print(f"database {args.db}: core {core[0] / dbu:.3f} to {core[2] / dbu:.3f} um wide, "
              f"{core[1] / dbu:.3f} to {core[3] / dbu:.3f} um tall")
        print()

        # Straps by layer
        print("Straps (um); pitch is the distance between neighbouring straps of one net, most frequent first.")
        print(f"{'layer':5s}  {'runs':10s}  {'VDD':>4s}  {'VSS':>4s}  {'width':>12s}  {'VDD to VSS':>10s}  pitch")
        for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"):
            straps = straps_of(grid, layer)
            if not straps:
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

        # Track share, overall and in the south band
        band_file_top, band_file = read_band_file(args.band)
        print(f"Share of tracks under straps; the south band runs from the core's bottom edge ({core[1] / dbu:.3f} um) "
              f"to a keep-out under the lowest macro ({band_top / dbu:.3f} um).")
        print(f"{'layer':5s}  {'tracks':>7s}  {'taken':>6s}  {'share':>6s}  {'band':>6s}  {'taken':>6s}  {'share':>6s}")
        totals = [0, 0, 0, 0]
        differ = []
        for layer in TRACK_LAYERS:
            if layer not in grid["layers"] or not grid["tracks"].get(layer):
                raise CheckError(f"no tracks on {layer}")
            tracks, taken = track_share(grid, layer, core[1], core[3])
            band_tracks, band_taken = track_share(grid, layer, core[1], band_top)
            for index, value in enumerate((tracks, taken, band_tracks, band_taken)):
                totals[index] += value
            print(f"{layer:5s}  {tracks:7d}  {taken:6d}  {100 * taken / tracks:5.1f}%  {band_tracks:6d}  "
                  f"{band_taken:6d}  {100 * band_taken / band_tracks:5.1f}%")
            if band_file.get(layer) != (band_tracks, band_taken):
                differ.append(f"{layer} {band_file.get(layer)}")
        print(f"{'M2-M7':5s}  {totals[0]:7d}  {totals[1]:6d}  {100 * totals[1] / totals[0]:5.1f}%  {totals[2]:6d}  "
              f"{totals[3]:6d}  {100 * totals[3] / totals[2]:5.1f}%")
        if abs(band_file_top - band_top / dbu) > 0.0005:
            differ.append(f"band top {band_file_top} um")
        if differ:
            print(f"FAIL {NAME}: the power grid stage's band figures differ: {', '.join(differ)}")
            return 1
        print(f"The power grid stage's band figures ({args.band.name}) agree.")
    except (CheckError, OSError, ValueError, ZeroDivisionError) as error:
        print(f"FAIL {NAME}: {error}")
        return 1
    print(f"PASS {NAME}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
