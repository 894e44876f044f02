#!/usr/bin/env python3
"""Map the static drop of each supply rail over the die from a sign-off run's voltage files."""

import argparse
import csv
import json
import math
import re
import subprocess
import sys
import tomllib
from pathlib import Path

RAILS = {"VDD": "power", "VSS": "ground"}
COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
PIXELS_PER_UM = 2
FILL_PASSES = 6
MATCH_MV = 0.01

# Blue through green and yellow to red, over the scale's range
RAMP = ((0.0, (25, 35, 110)), (0.25, (30, 110, 200)), (0.5, (50, 170, 90)), (0.75, (235, 205, 45)),
        (1.0, (200, 30, 30)))
EMPTY = (200, 200, 200)
BACKGROUND = (255, 255, 255)
BLACK = (0, 0, 0)
WHITE = (255, 255, 255)
OTHER_RAIL = (90, 90, 90)

# 5 by 7 glyphs for the legend
GLYPHS = {
    "0": ".###.|#...#|#..##|#.#.#|##..#|#...#|.###.",
    "1": "..#..|.##..|..#..|..#..|..#..|..#..|.###.",
    "2": ".###.|#...#|....#|...#.|..#..|.#...|#####",
    "3": "#####|...#.|..#..|...#.|....#|#...#|.###.",
    "4": "...#.|..##.|.#.#.|#..#.|#####|...#.|...#.",
    "5": "#####|#....|####.|....#|....#|#...#|.###.",
    "6": "..##.|.#...|#....|####.|#...#|#...#|.###.",
    "7": "#####|....#|...#.|..#..|.#...|.#...|.#...",
    "8": ".###.|#...#|#...#|.###.|#...#|#...#|.###.",
    "9": ".###.|#...#|#...#|.####|....#|...#.|.##..",
    ".": ".....|.....|.....|.....|.....|.##..|.##..",
    "%": "##...|##..#|...#.|..#..|.#...|#..##|...##",
    "(": "...#.|..#..|.#...|.#...|.#...|..#..|...#.",
    ")": ".#...|..#..|...#.|...#.|...#.|..#..|.#...",
    "m": ".....|.....|##.#.|#.#.#|#.#.#|#...#|#...#",
    "V": "#...#|#...#|#...#|#...#|#...#|.#.#.|..#..",
    "D": "###..|#..#.|#...#|#...#|#...#|#..#.|###..",
    "S": ".####|#....|#....|.###.|....#|....#|####.",
    " ": ".....|.....|.....|.....|.....|.....|.....",
}
GLYPH_SCALE = 2


class MapError(Exception):
    pass


def read_report(path):
    """Supply voltage from the run's worst drop, given both in mV and in percent of the supply."""
    if not path.is_file():
        raise MapError(f"missing {path}")
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        drop_mv = float(figures["ir_drop_mv"])
        drop_pct = float(figures["ir_drop_pct"])
    except (ValueError, KeyError, TypeError) as error:
        raise MapError(f"{path}: no ir_drop_mv and ir_drop_pct figures ({error})")
    if drop_pct <= 0:
        raise MapError(f"{path}: ir_drop_pct is {drop_pct}")
    return drop_mv, 100 * drop_mv / drop_pct, report.get("verdict", "none")


def read_limit(path):
    if not path.is_file():
        raise MapError(f"missing {path}")
    try:
        return float(tomllib.loads(path.read_text())["limits"]["ir_drop_pct"])
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise MapError(f"{path}: no [limits] ir_drop_pct ({error})")


def read_sources(path):
    if not path.is_file():
        raise MapError(f"missing {path}")
    try:
        sources = tomllib.loads(path.read_text())["power"]["sources"]
        return {net: [(float(x), float(y)) for _, x, y in sources[net]] for net in RAILS}
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise MapError(f"{path}: no [power] sources for {' and '.join(RAILS)} ({error})")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not path.is_file():
            raise MapError(f"missing {path}")
        text = path.read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise MapError(f"{path}: {name} has no SIZE")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise MapError("no macro in the LEF files")
    return sizes


def read_layout(path, sizes):
    """Die size and the outlines of the macros whose masters the LEF files hold, in um."""
    if not path.is_file():
        raise MapError(f"missing {path}")
    dbu = die = None
    macros = {}
    in_components = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise MapError(f"{path}: unparsed DIEAREA: {line.strip()}")
                die = numbers
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and words[0] == "-" and len(words) > 2 and words[2] in sizes:
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    raise MapError(f"{path}: unparsed macro {words[1]}")
                width, height = sizes[words[2]]
                if match.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(1)) / dbu, int(match.group(2)) / dbu
                macros[words[1]] = (x, y, x + width, y + height)
    if dbu is None or die is None:
        raise MapError(f"{path}: no UNITS or DIEAREA")
    if not macros:
        raise MapError(f"{path}: no placed macro of {', '.join(sorted(sizes))}")
    return tuple(value / dbu for value in die), macros


def read_voltages(path, kind, supply_mv):
    """Drop in mV at each instance terminal, as (name, x, y, drop)."""
    if not path.is_file():
        raise MapError(f"missing {path}")
    points = []
    with open(path, newline="") as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header is None or tuple(header) != COLUMNS:
            raise MapError(f"{path}: header {header} is not {','.join(COLUMNS)}")
        for number, row in enumerate(rows, 2):
            try:
                name, _, _, x, y, volts = row
                drop = supply_mv - 1000 * float(volts) if kind == "power" else 1000 * float(volts)
                points.append((name.replace("\\", ""), float(x), float(y), drop))
            except ValueError:
                raise MapError(f"{path}:{number}: unparsed line")
    if not points:
        raise MapError(f"{path}: no voltages")
    return points


def colour(value, top):
    share = min(max(value / top, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if share <= high:
            step = (share - low) / (high - low)
            return tuple(round(a + (b - a) * step) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def text_width(text):
    return len(text) * 6 * GLYPH_SCALE


def draw_text(image, width, x, y, text, ink):
    for index, character in enumerate(text):
        rows = GLYPHS[character].split("|")
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit != "#":
                    continue
                for dy in range(GLYPH_SCALE):
                    for dx in range(GLYPH_SCALE):
                        px = x + (index * 6 + column) * GLYPH_SCALE + dx
                        py = y + row * GLYPH_SCALE + dy
                        if 0 <= px < width and 0 <= py < len(image) // width:
                            image[py * width + px] = ink


def draw_map(rail, points, die, macros, sources, worst, limit_mv, top_mv):
    """Pixels of the map and its legend, the map's top row at the die's north edge."""
    scale = PIXELS_PER_UM
    width = math.ceil((die[2] - die[0]) * scale)
    height = math.ceil((die[3] - die[1]) * scale)

    def pixel(x, y):
        column = min(max(int((x - die[0]) * scale), 0), width - 1)
        row = min(max(height - 1 - int((y - die[1]) * scale), 0), height - 1)
        return column, row

    # Worst drop in each pixel; a macro's own figure covers its footprint
    drops = [None] * (width * height)
    names = {name for name, *_ in points}
    for name, x, y, drop in points:
        if name in macros:
            x0, y0 = pixel(macros[name][0], macros[name][3])
            x1, y1 = pixel(macros[name][2], macros[name][1])
            for row in range(y0, y1 + 1):
                for column in range(x0, x1 + 1):
                    drops[row * width + column] = max(drop, drops[row * width + column] or drop)
        else:
            column, row = pixel(x, y)
            index = row * width + column
            drops[index] = drop if drops[index] is None else max(drops[index], drop)
    missing = sorted(set(macros) - names)
    if missing:
        raise MapError(f"{rail}: no voltage for the macros {', '.join(missing)}")

    # Keep-outs hold no cells, so they take the worst of their neighbours
    for _ in range(FILL_PASSES):
        filled = list(drops)
        for index, value in enumerate(drops):
            if value is not None:
                continue
            row, column = divmod(index, width)
            near = [drops[r * width + c] for r in range(row - 1, row + 2) for c in range(column - 1, column + 2)
                    if 0 <= r < height and 0 <= c < width and drops[r * width + c] is not None]
            if near:
                filled[index] = max(near)
        drops = filled

    over = sum(1 for value in drops if value is not None and value > limit_mv) / (width * height)
    legend = 6 + 14 + 6 + 12 + 4 + 14 + 6
    image = [BACKGROUND] * (width * (height + legend))
    for index, value in enumerate(drops):
        image[index] = EMPTY if value is None else colour(value, top_mv)

    # Limit contour
    for index, value in enumerate(drops):
        if value is None or value < limit_mv:
            continue
        row, column = divmod(index, width)
        for r, c in ((row - 1, column), (row + 1, column), (row, column - 1), (row, column + 1)):
            if 0 <= r < height and 0 <= c < width and (drops[r * width + c] or 0) < limit_mv:
                image[index] = BLACK
                break

    # Macro outlines and feed points
    for x0, y0, x1, y1 in macros.values():
        left, top = pixel(x0, y1)
        right, bottom = pixel(x1, y0)
        for column in range(left, right + 1):
            image[top * width + column] = image[bottom * width + column] = BLACK
        for row in range(top, bottom + 1):
            image[row * width + left] = image[row * width + right] = BLACK
    for net, feeds in sources.items():
        for x, y in feeds:
            column, row = pixel(x, y)
            for r in range(row - 1, row + 2):
                for c in range(column - 1, column + 2):
                    if 0 <= r < height and 0 <= c < width:
                        image[r * width + c] = WHITE if net == rail else OTHER_RAIL

    # Worst place
    column, row = pixel(worst[1], worst[2])
    for offset in range(-4, 5):
        for r, c in ((row + offset, column), (row, column + offset)):
            if 0 <= r < height and 0 <= c < width:
                image[r * width + c] = WHITE if abs(offset) > 1 else BLACK

    # Legend: title, colour bar with the limit marked, scale
    y = height + 6
    draw_text(image, width, 4, y, f"{rail} {worst[3]:.1f} mV ({worst[4]:.2f}%)", BLACK)
    y += 14 + 6
    for column in range(width):
        ink = colour(top_mv * column / (width - 1), top_mv)
        for r in range(y, y + 12):
            image[r * width + column] = ink
    limit_column = round((width - 1) * min(limit_mv / top_mv, 1.0))
    for r in range(y - 3, y + 15):
        image[r * width + limit_column] = BLACK
    y += 12 + 4
    draw_text(image, width, 0, y, "0", BLACK)
    label = f"{limit_mv:.1f}"
    draw_text(image, width, max(0, min(limit_column - text_width(label) // 2, width - text_width(label))), y, label,
              BLACK)
    label = f"{top_mv:.1f}"
    if limit_column < width - 2 * text_width(label):
        draw_text(image, width, width - text_width(label), y, label, BLACK)
    return width, height + legend, image, over


def write_png(path, work, width, height, image):
    ppm = work / (path.stem + ".ppm")
    with open(ppm, "wb") as output:
        output.write(f"P6 {width} {height} 255\n".encode())
        output.write(bytes(channel for rgb in image for channel in rgb))
    path.unlink(missing_ok=True)
    try:
        run = subprocess.run(["convert", str(ppm), str(path)], capture_output=True, text=True)
    except OSError as error:
        raise MapError(f"convert: {error}")
    if run.returncode != 0 or not path.is_file():
        raise MapError(f"convert {ppm}: exit {run.returncode} {run.stderr.strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=Path, help="folder of the sign-off run")
    parser.add_argument("--def", dest="layout", required=True, type=Path, help="the layout that the run read")
    parser.add_argument("--lef", required=True, type=Path, action="append", help="LEF of a macro master")
    parser.add_argument("--sources", required=True, type=Path, help="TOML file with the run's [power] sources")
    parser.add_argument("--limits", required=True, type=Path, help="TOML file with [limits] ir_drop_pct")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        run_mv, supply_mv, verdict = read_report(args.signoff / "report.json")
        limit_pct = read_limit(args.limits)
        limit_mv = limit_pct * supply_mv / 100
        sources = read_sources(args.sources)
        die, macros = read_layout(args.layout, read_sizes(args.lef))
        drops = {}
        worst = {}
        for rail, kind in RAILS.items():
            drops[rail] = read_voltages(args.signoff / "ir" / f"{rail}.voltage.csv", kind, supply_mv)
            name, x, y, drop = max(drops[rail], key=lambda point: point[3])
            worst[rail] = (name, x, y, drop, 100 * drop / supply_mv)
        largest = max(value[3] for value in worst.values())
        if abs(largest - run_mv) > MATCH_MV:
            raise MapError(f"the voltage files' worst drop, {largest:.3f} mV, is not the run's {run_mv:.3f} mV")

        print(f"sign-off run {args.signoff} (verdict {verdict}): supply {supply_mv:.1f} mV, "
              f"limit {limit_pct:g}% ({limit_mv:.2f} mV)")
        top_mv = max(largest, 1.25 * limit_mv)
        work = args.out / "work" / "drop_map"
        work.mkdir(parents=True, exist_ok=True)
        for rail in RAILS:
            name, x, y, drop, percent = worst[rail]
            width, height, image, over = draw_map(rail, drops[rail], die, macros, sources, worst[rail], limit_mv,
                                                  top_mv)
            picture = args.out / f"drop_{rail}.png"
            write_png(picture, work, width, height, image)
            print(f"{rail}: worst {drop:.2f} mV ({percent:.2f}%) at {name} ({x:.3f}, {y:.3f}) um; "
                  f"{100 * over:.1f}% of the die above the limit; {picture}")
    except (MapError, OSError) as error:
        print(f"drop map failed: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
