#!/usr/bin/env python3
"""Map a placed layout's global route usage over the die."""

import argparse
import math
import os
import shlex
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from drop_map import BACKGROUND, BLACK, MapError, colour, draw_text, text_width, write_png  # noqa: E402

PIXELS_PER_UM = 3
TOP_SHARE = 1.2
HOT_SPOTS = 5


def read_usage(args):
    command = shlex.split(args.pnr) + [str(Path(__file__).resolve().parent / "congestion_map.tcl")]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout,
                             env=dict(os.environ, CONGESTION_DB=str(args.db)))
    except subprocess.TimeoutExpired:
        raise MapError(f"global route did not end in {args.timeout} s")
    (args.out / "congestion.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        tail = (run.stdout + run.stderr).strip().splitlines()[-3:]
        raise MapError(f"exit {run.returncode}: {' | '.join(tail)}")

    layout = {"macros": {}, "cells": []}
    ended = False
    for line in run.stdout.splitlines():
        if not line.startswith("GCELL "):
            continue
        words = line.split()
        if words[1] == "dbu" and len(words) == 3:
            layout["dbu"] = int(words[2])
        elif words[1] in ("die", "core") and len(words) == 6:
            layout[words[1]] = tuple(int(word) for word in words[2:])
        elif words[1] == "macro" and len(words) == 7:
            layout["macros"][words[2]] = tuple(int(word) for word in words[3:])
        elif words[1] == "cell" and len(words) == 9:
            box = tuple(int(word) for word in words[2:6])
            layout["cells"].append((box, float(words[6]), float(words[7]), float(words[8])))
        elif words[1] == "end" and len(words) == 2:
            ended = True
        else:
            raise MapError(f"unparsed line: {line}")
    if not ended or not {"dbu", "die", "core"} <= set(layout) or not layout["cells"]:
        raise MapError("the usage listing is incomplete")
    return layout


def draw(layout):
    dbu = layout["dbu"]
    die = [value / dbu for value in layout["die"]]
    width = math.ceil((die[2] - die[0]) * PIXELS_PER_UM)
    height = math.ceil((die[3] - die[1]) * PIXELS_PER_UM)
    legend = 6 + 12 + 4 + 14 + 6
    image = [BACKGROUND] * (width * (height + legend))

    def pixel(x, y):
        column = min(max(int((x - die[0]) * PIXELS_PER_UM), 0), width - 1)
        row = min(max(height - 1 - int((y - die[1]) * PIXELS_PER_UM), 0), height - 1)
        return column, row

    # Share of the signal layers' tracks in use in each gcell
    for box, used, tracks, _ in layout["cells"]:
        left, top = pixel(box[0] / dbu, box[3] / dbu)
        right, bottom = pixel(box[2] / dbu - 1e-6, box[1] / dbu + 1e-6)
        ink = colour(used / tracks if tracks else TOP_SHARE, TOP_SHARE)
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                image[row * width + column] = ink

    # Macro outlines
    for x0, y0, x1, y1 in layout["macros"].values():
        left, top = pixel(x0 / dbu, y1 / dbu)
        right, bottom = pixel(x1 / dbu, y0 / dbu)
        for column in range(left, right + 1):
            image[top * width + column] = image[bottom * width + column] = BLACK
        for row in range(top, bottom + 1):
            image[row * width + left] = image[row * width + right] = BLACK

    # Legend: colour bar from empty to 120% of capacity, 100% marked
    y = height + 6
    for column in range(width):
        ink = colour(TOP_SHARE * column / (width - 1), TOP_SHARE)
        for row in range(y, y + 12):
            image[row * width + column] = ink
    full = round((width - 1) / TOP_SHARE)
    for row in range(y - 3, y + 15):
        image[row * width + full] = BLACK
    y += 12 + 4
    draw_text(image, width, 0, y, "0", BLACK)
    draw_text(image, width, max(0, full - text_width("100") // 2), y, "100", BLACK)
    draw_text(image, width, width - text_width("120"), y, "120", BLACK)
    return width, height + legend, image


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script in the place-and-route shell")
    parser.add_argument("--db", required=True, type=Path, help="placed checkpoint")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    try:
        if not args.db.is_file():
            raise MapError(f"missing checkpoint {args.db}")
        args.out.mkdir(parents=True, exist_ok=True)
        layout = read_usage(args)
        width, height, image = draw(layout)
        write_png(args.out / "congestion.png", args.out, width, height, image)
    except (MapError, OSError, ValueError) as error:
        print(f"congestion map failed: {error}")
        return 1

    dbu = layout["dbu"]
    core = layout["core"]
    cells = [cell for cell in layout["cells"] if core[0] <= cell[0][0] and cell[0][2] <= core[2]
             and core[1] <= cell[0][1] and cell[0][3] <= core[3]]
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for box, *_ in cells)
    for share in (0.5, 0.7, 0.9):
        over = sum((box[2] - box[0]) * (box[3] - box[1]) for box, used, tracks, _ in cells
                   if not tracks or used / tracks > share)
        print(f"core area with over {share:.0%} of its tracks in use: {100 * over / area:.2f}%")
    usage = sum(used for _, used, _, _ in cells)
    capacity = sum(tracks for _, _, tracks, _ in cells)
    print(f"signal layers M2 to M7 in the core: {usage:.0f} of {capacity:.0f} gcell tracks in use "
          f"({100 * usage / capacity:.1f}%)")
    print("fullest gcells (tracks in use, fullest layer, centre in um):")
    for box, used, tracks, fullest in sorted(cells, key=lambda cell: -(cell[1] / cell[2] if cell[2] else 9))[:HOT_SPOTS]:
        print(f"  {100 * used / tracks:.0f}% {100 * fullest:.0f}% at {(box[0] + box[2]) / 2 / dbu:.1f}, "
              f"{(box[1] + box[3]) / 2 / dbu:.1f}")
    print(f"map: {args.out / 'congestion.png'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
