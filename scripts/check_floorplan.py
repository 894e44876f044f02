#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import itertools
import re
import statistics
import sys
from pathlib import Path

OUTLINE_RATIO = 2.0
OUTLINE_TOLERANCE = 0.005
UTILIZATION_RANGE = (52.0, 56.0)
MINIMUM_HALO_UM = 2.0
MINIMUM_CHANNEL_UM = 20.0
CORE_CHAINS = 15
CHAIN_SPREAD = 1.05
TOP_SIGNAL_LAYER = 7
POWER_LAYERS = {"M8", "M9"}
SYNCHRONIZER_FIRST_STAGE = "sync_stage1"
ROW_HEIGHT_DBU = 270
PIN_EDGE_UM = 0.2

OUTER_COLUMN = ("result", "root", "l1")
INNER_COLUMN = ("bitmap", "l4", "l3", "l2")

# Square derivative
SQUARE_RATIO = 1.0
SQUARE_SETTINGS = ("utilization", "margin", "halo", "band_width", "channel_width")
SQUARE_PIN_LAYER = "M4"
WIDTH_TOLERANCE_UM = 0.1

# Macro placement puts a macro's pins on their tracks, so a macro may stand less than an M4 track pitch off its
# place across the tracks and a few dbu off along them
ACROSS_SNAP_UM = 0.048
ALONG_SNAP_UM = 0.005

# Columns from west to east
SQUARE_COLUMNS = (
    ("root 0", ((0, "root"),), "keep-out"),
    ("root 1", ((1, "root"),), "channel"),
    ("L1", ((0, "l1"), (1, "l1")), "keep-out"),
    ("L2", ((0, "l2"), (1, "l2")), "channel"),
    ("L3", ((0, "l3"), (1, "l3")), "keep-out"),
    ("L4", ((0, "l4"), (1, "l4")), "channel"),
    ("result and bitmap", ((0, "result"), (1, "result"), (0, "bitmap"), (1, "bitmap")), "edge"),
)
SQUARE_PIN_EDGES = {"root": ("W", "E"), "l1": ("W", "W"), "l2": ("E", "E"), "l3": ("W", "W"), "l4": ("E", "E"),
                    "result": ("W", "W"), "bitmap": ("W", "W")}

APB_FIELDS = (("psel", 1), ("penable", 1), ("pwrite", 1), ("paddr", 12), ("pwdata", 32), ("pstrb", 4),
              ("prdata", 32), ("pready", 1), ("pslverr", 1))

MACROS = {
    "root": ("u_root_ram", "fakeram7_2048x39"),
    "l1": ("u_l1_ram", "fakeram_256x128"),
    "l2": ("u_l2_ram", "fakeram_256x128"),
    "l3": ("u_l3_ram", "fakeram_256x128"),
    "l4": ("u_l4_ram", "fakeram_256x128"),
    "result": ("u_result_ram", "fakeram_256x64"),
    "bitmap": ("u_bitmap_ram", "fakeram7_128x64"),
}


class CheckError(Exception):
    pass


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CheckError(f"unknown routing layer {name}")
    return int(match.group(1))


# LEF views

def read_lef(path, macros):
    if not path.is_file():
        raise CheckError(f"missing LEF {path}")
    text = "\n".join(line.split("#", 1)[0] for line in path.read_text().splitlines())
    tokens = text.split()
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    def skip_block(name):
        nonlocal position
        while position < len(tokens):
            if tokens[position] == "END" and position + 1 < len(tokens) and tokens[position + 1] == name:
                position += 2
                return
            position += 1
        raise CheckError(f"{path}: no END {name}")

    while position < len(tokens):
        word = tokens[position]
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID", "NAMESCASESENSITIVE"):
            statement()
        elif word in ("PROPERTYDEFINITIONS", "UNITS"):
            position += 1
            skip_block(word)
        elif word == "SITE":
            name = tokens[position + 1]
            position += 2
            skip_block(name)
        elif word == "END" and tokens[position + 1] == "LIBRARY":
            position += 2
        elif word == "MACRO":
            name = tokens[position + 1]
            position += 2
            macro = {"class": None, "size": None, "pins": {}}
            while True:
                word = tokens[position]
                if word == "END" and tokens[position + 1] == name:
                    position += 2
                    break
                if word == "CLASS":
                    macro["class"] = " ".join(statement()[1:])
                elif word == "SIZE":
                    words = statement()
                    macro["size"] = (float(words[1]), float(words[3]))
                elif word in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                    statement()
                elif word == "OBS":
                    position += 1
                    while tokens[position] != "END":
                        statement()
                    position += 1
                elif word == "PIN":
                    pin_name = tokens[position + 1]
                    position += 2
                    pin = {"direction": None, "use": "SIGNAL", "rects": []}
                    while True:
                        word = tokens[position]
                        if word == "END" and tokens[position + 1] == pin_name:
                            position += 2
                            break
                        if word == "DIRECTION":
                            pin["direction"] = statement()[1]
                        elif word == "USE":
                            pin["use"] = statement()[1]
                        elif word in ("SHAPE", "TAPERRULE") or word.startswith("ANTENNA"):
                            statement()
                        elif word == "PORT":
                            position += 1
                            while tokens[position] != "END":
                                words = statement()
                                if words[0] == "LAYER":
                                    layer = words[1]
                                elif words[0] == "RECT":
                                    pin["rects"].append((layer, *map(float, words[1:5])))
                                else:
                                    raise CheckError(f"{path}: unparsed port statement {' '.join(words)}")
                            position += 1
                        else:
                            raise CheckError(f"{path}: unparsed pin statement at {word} in {name}/{pin_name}")
                    macro["pins"][pin_name] = pin
                else:
                    raise CheckError(f"{path}: unparsed macro statement at {word} in {name}")
            if macro["size"] is None:
                raise CheckError(f"{path}: {name} has no SIZE")
            macros[name] = macro
        else:
            raise CheckError(f"{path}: unparsed statement at {word}")


# DEF layout

def parse_def(path):
    if not path.is_file():
        raise CheckError(f"missing DEF {path}")
    tokens = path.read_text().split()
    layout = {"components": {}, "pins": {}, "nets": {}, "special_layers": {}, "routed_layers": set(), "rows": 0}
    position = 0

    def statement():
        nonlocal position
        try:
            end = tokens.index(";", position)
        except ValueError:
            raise CheckError(f"{path}: statement without ';' at token {position}")
        words = tokens[position:end]
        position = end + 1
        return words

    def groups(words):
        """Split a statement's '+' attributes into (keyword, values) pairs."""
        found = []
        for word in words:
            if word == "+":
                found.append([])
            elif found:
                found[-1].append(word)
        return [(group[0], group[1:]) for group in found if group]

    def routed_layers(words):
        layers = set()
        for index, word in enumerate(words[:-1]):
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "RECT", "POLYGON") and re.fullmatch(r"M\d+", words[index + 1]):
                layers.add(words[index + 1])
        return layers

    while position < len(tokens):
        word = tokens[position]
        if word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TRACKS", "GCELLGRID"):
            statement()
        elif word == "DESIGN":
            layout["design"] = statement()[1]
        elif word == "UNITS":
            layout["dbu"] = float(statement()[3])
        elif word == "DIEAREA":
            numbers = [int(value) for value in statement()[1:] if value not in "()"]
            layout["die"] = tuple(numbers[:4])
        elif word == "ROW":
            words = statement()
            layout["rows"] += 1
            count = int(words[7])
            step = int(words[11])
            left = int(words[3])
            bottom = int(words[4])
            box = (left, bottom, left + count * step, bottom + ROW_HEIGHT_DBU)
            layout.setdefault("row_box", box)
            old = layout["row_box"]
            layout["row_box"] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
        elif word in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "PROPERTYDEFINITIONS",
                      "NONDEFAULTRULES", "REGIONS", "GROUPS"):
            section = word
            statement()
            while not (tokens[position] == "END" and tokens[position + 1] == section):
                words = statement()
                if section == "COMPONENTS":
                    if words[0] != "-":
                        raise CheckError(f"{path}: unparsed component {' '.join(words[:4])}")
                    component = {"master": words[2], "place": None}
                    for keyword, values in groups(words):
                        if keyword in ("PLACED", "FIXED", "COVER"):
                            component["place"] = (int(values[1]), int(values[2]), values[4])
                        elif keyword in ("SOURCE", "WEIGHT", "HALO"):
                            pass
                        else:
                            raise CheckError(f"{path}: unparsed component attribute {keyword} of {words[1]}")
                    if component["place"] is None:
                        raise CheckError(f"{path}: {words[1]} is not placed")
                    layout["components"][words[1]] = component
                elif section == "PINS":
                    pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "place": None}
                    for keyword, values in groups(words):
                        if keyword == "NET":
                            pin["net"] = values[0]
                        elif keyword == "DIRECTION":
                            pin["direction"] = values[0]
                        elif keyword == "USE":
                            pin["use"] = values[0]
                        elif keyword == "LAYER":
                            numbers = [int(value) for value in values[1:] if value not in "()"]
                            pin["layers"].append((values[0], *numbers[:4]))
                        elif keyword in ("PLACED", "FIXED", "COVER"):
                            pin["place"] = (int(values[1]), int(values[2]), values[4])
                        elif keyword in ("PORT", "SPECIAL"):
                            pass
                        else:
                            raise CheckError(f"{path}: unparsed pin attribute {keyword} of {words[1]}")
                    if pin["place"] is None or not pin["layers"]:
                        raise CheckError(f"{path}: pin {words[1]} is not placed")
                    layout["pins"][words[1]] = pin
                elif section in ("NETS", "SPECIALNETS"):
                    if words[0] != "-":
                        raise CheckError(f"{path}: unparsed net {' '.join(words[:4])}")
                    name = words[1]
                    connections = []
                    index = 2
                    while index < len(words) and words[index] == "(":
                        connections.append((words[index + 1], words[index + 2]))
                        index += 4
                        if words[index - 1] != ")":
                            raise CheckError(f"{path}: unparsed connection in net {name}")
                    use = "SIGNAL"
                    layers = routed_layers(words[index:])
                    for keyword, values in groups(words[index:]):
                        if keyword == "USE":
                            use = values[0]
                        elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "RECT", "POLYGON", "SOURCE", "WEIGHT",
                                         "NONDEFAULTRULE", "SHAPE", "VOLTAGE", "ORIGINAL", "PATTERN"):
                            pass
                        else:
                            raise CheckError(f"{path}: unparsed net attribute {keyword} of {name}")
                    if section == "NETS":
                        layout["nets"][name] = connections
                        layout["routed_layers"] |= layers
                    else:
                        layout["special_layers"][name] = (use, layers)
            position += 2
        elif word == "END" and tokens[position + 1] == "DESIGN":
            position += 2
            if position != len(tokens):
                raise CheckError(f"{path}: text after END DESIGN")
        else:
            raise CheckError(f"{path}: unparsed statement at {word}")
    for key in ("dbu", "die", "row_box"):
        if key not in layout:
            raise CheckError(f"{path}: no {key}")
    return layout


# Geometry

def placed_box(component, macros, dbu):
    master = macros.get(component["master"])
    if master is None:
        raise CheckError(f"no LEF view of {component['master']}")
    width, height = (round(value * dbu) for value in master["size"])
    x, y, orient = component["place"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def transform(point, size, orient):
    """A point of the LEF view, relative to the placed lower left corner."""
    x, y = point
    width, height = size
    table = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orient not in table:
        raise CheckError(f"unknown orientation {orient}")
    return table[orient]


def pin_edge(component, macro, dbu):
    """The macro edge that holds every signal pin, and the side of its address group."""
    box = placed_box(component, {component["master"]: macro}, dbu)
    orient = component["place"][2]
    points = []
    address = []
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, x1, y1, x2, y2 in pin["rects"]:
            for point in ((x1, y1), (x2, y2)):
                px, py = transform(point, macro["size"], orient)
                points.append((box[0] + px * dbu, box[1] + py * dbu))
                if name.startswith("addr_in"):
                    address.append(points[-1])
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    margin = 0.1 * dbu
    edges = []
    if max(xs) <= box[0] + margin:
        edges.append("W")
    if min(xs) >= box[2] - margin:
        edges.append("E")
    if max(ys) <= box[1] + margin:
        edges.append("S")
    if min(ys) >= box[3] - margin:
        edges.append("N")
    if len(edges) != 1:
        raise CheckError(f"signal pins of {component['master']} lie on no single edge")
    center_x = sum(point[0] for point in address) / len(address) - (box[0] + box[2]) / 2
    center_y = sum(point[1] for point in address) / len(address) - (box[1] + box[3]) / 2
    if abs(center_x) > abs(center_y):
        end = "W" if center_x < 0 else "E"
    else:
        end = "S" if center_y < 0 else "N"
    return edges[0], end


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# Checks

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def pipe_order():
    def pipe(index):
        pins = [f"req{index}_valid", f"req{index}_ready"]
        pins += [f"req{index}_addr[{bit}]" for bit in range(32)]
        pins += [f"req{index}_port[{bit}]" for bit in range(6)]
        pins += [f"req{index}_mode[{bit}]" for bit in range(2)]
        pins += [f"req{index}_tag[{bit}]" for bit in range(8)]
        pins += [f"rsp{index}_valid"]
        pins += [f"rsp{index}_tag[{bit}]" for bit in range(8)]
        pins += [f"rsp{index}_pass", f"rsp{index}_hit"]
        return pins
    return pipe(0) + pipe(1) + ["core_clk"] + pipe(2) + pipe(3)


def east_order():
    def scan(chains):
        return [f"scan_{kind}[{chain}]" for chain in chains for kind in ("in", "out")]
    apb = []
    for field, width in APB_FIELDS:
        apb += [f"apb_{field}"] if width == 1 else [f"apb_{field}[{bit}]" for bit in range(width)]
    return scan(range(7)) + ["core_rst_n", "scan_en", "apb_clk", "apb_rst_n"] + apb + scan([15, *range(7, 15)])


def first_difference(order, expected):
    for index, (found, wanted) in enumerate(itertools.zip_longest(order, expected, fillvalue="nothing")):
        if found != wanted:
            return f", first difference at position {index}: {found} where {wanted} belongs"
    return ""


def def_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def square_settings(script):
    if not script.is_file():
        raise CheckError(f"missing floorplan script {script}")
    settings = {}
    pattern = re.compile(rf"set ({'|'.join(SQUARE_SETTINGS)})\s+(.+)")
    for number, line in enumerate(script.read_text().splitlines(), 1):
        match = pattern.fullmatch(line.strip())
        if not match:
            continue
        name, value = match.groups()
        if not re.fullmatch(r"[0-9]+(\.[0-9]*)?", value):
            raise CheckError(f"{script}:{number}: unparsed value of {name}: {value}")
        if name in settings:
            raise CheckError(f"{script}:{number}: {name} is set twice")
        settings[name] = float(value)
    for name in SQUARE_SETTINGS:
        if name not in settings:
            raise CheckError(f"{script} sets no {name}")
    return settings


def check_flow(flow_dir, report, square=None):
    settings = {}
    scripts = sorted(flow_dir.glob("*.tcl"))
    if not scripts:
        raise CheckError(f"no flow scripts in {flow_dir}")
    routing = []
    for script in scripts:
        for line in script.read_text().splitlines():
            words = line.split()
            if words[:1] == ["set_routing_layers"]:
                ranges = dict(zip(words[1::2], words[2::2]))
                for kind in ("-signal", "-clock"):
                    if kind not in ranges:
                        raise CheckError(f"{script.name}: set_routing_layers has no {kind}")
                    low, high = ranges[kind].split("-")
                    routing.append((script.name, kind, layer_index(low), layer_index(high)))
            match = re.fullmatch(r"set (utilization|margin|halo|channel_width) ([0-9.]+)", line.strip())
            if match:
                settings[match.group(1)] = float(match.group(2))
    if not routing:
        raise CheckError("no set_routing_layers in the flow")
    report.check("routing layers", all(1 <= low and high <= TOP_SIGNAL_LAYER for _, _, low, high in routing),
                 ", ".join(f"{name} {kind} M{low}-M{high}" for name, kind, low, high in routing))
    source = ""
    if square is not None:
        settings = square_settings(square)
        source = f" in {square}"
    for key in ("utilization", "margin", "halo", "channel_width"):
        if key not in settings:
            raise CheckError(f"the floorplan script sets no {key}")
    report.check("flow utilization", abs(settings["utilization"] - 0.53) < 1e-9, f"{settings['utilization']}{source}")
    report.check("flow halo", settings["halo"] >= MINIMUM_HALO_UM, f"{settings['halo']} um{source}")
    pdn = (flow_dir / "pdn.tcl").read_text()
    for layer in sorted(POWER_LAYERS):
        report.check(f"{layer} straps", re.search(rf"add_pdn_stripe .*-layer {layer}\b", pdn) is not None,
                     "power grid script")
    return settings


def check_layout(layout, macros, settings, report, square=False):
    dbu = layout["dbu"]
    die = layout["die"]
    inset = round(settings["margin"] * dbu)
    core = (die[0] + inset, die[1] + inset, die[2] - inset, die[3] - inset)
    rows = layout["row_box"]
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    ratio = height / width
    target = SQUARE_RATIO if square else OUTLINE_RATIO
    report.check("outline", abs(ratio - target) <= target * OUTLINE_TOLERANCE,
                 f"{width:.3f} x {height:.3f} um, height/width {ratio:.4f}")

    # A DEF gives the core only through its rows, so they must reach all four edges of it
    report.check("row extent", rows == core, f"rows {' '.join(f'{value / dbu:.3f}' for value in rows)} um, core inset "
                 f"{settings['margin']} um from the die")

    # Utilization over the core, taps left out
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    cell_area = 0.0
    macro_area = 0.0
    for component in layout["components"].values():
        master = macros.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF view of {component['master']}")
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        elif master["class"] != "CORE WELLTAP":
            cell_area += area
    utilization = 100 * (cell_area + macro_area) / core_area
    low, high = UTILIZATION_RANGE
    report.check("utilization", low <= utilization <= high,
                 f"{utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")

    # Macros by lane and wrapper
    placed = {}
    for lane in (0, 1):
        for role, (wrapper, master) in MACROS.items():
            name = f"u_lane{lane}.{wrapper}.u_macro"
            component = layout["components"].get(name)
            if component is None or component["master"] != master:
                raise CheckError(f"no {master} named {name}")
            box = placed_box(component, macros, dbu)
            edge, end = pin_edge(component, macros[master], dbu)
            placed[lane, role] = (name, box, edge, end)
    blocks = [name for name, component in layout["components"].items()
              if macros[component["master"]]["class"] == "BLOCK"]
    report.check("macro count", len(blocks) == 2 * len(MACROS), f"{len(blocks)} macros")

    inside = all(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3]
                 for _, box, _, _ in placed.values())
    report.check("macros inside the core", inside, "all 14")
    if square:
        check_square_halves(placed, core, dbu, report)
    else:
        middle = (die[0] + die[2]) / 2
        halves = all((box[2] <= middle) if lane == 0 else (box[0] >= middle)
                     for (lane, _), (_, box, _, _) in placed.items())
        report.check("lane halves", halves, "lane 0 west of the centre line, lane 1 east")

    boxes = [entry[1] for entry in placed.values()]
    halo = round(settings["halo"] * dbu)
    clash = [(a, b) for index, a in enumerate(boxes) for b in boxes[index + 1:]
             if overlaps((a[0] - halo + 1, a[1] - halo + 1, a[2] + halo - 1, a[3] + halo - 1), b)]
    report.check("macro spacing", not clash, f"{len(clash)} pairs closer than the {settings['halo']} um halo")

    upright = {"N", "FN", "S", "FS"}
    turned = [f"{name} {layout['components'][name]['place'][2]}" for name, _, _, _ in placed.values()
              if layout["components"][name]["place"][2] not in upright]
    report.check("upright macros", not turned, "; ".join(turned) or "all 14 in N, FN, S or FS")

    # Pin edges and columns
    if square:
        check_square_columns(placed, core, settings, dbu, report)
    else:
        check_lane_columns(placed, die, dbu, report)

    # Keep-outs
    near = []
    for name, component in layout["components"].items():
        if macros[component["master"]]["class"] == "BLOCK":
            continue
        box = placed_box(component, macros, dbu)
        for macro_name, macro_box, _, _ in placed.values():
            if overlaps(box, (macro_box[0] - halo + 1, macro_box[1] - halo + 1, macro_box[2] + halo - 1, macro_box[3] + halo - 1)):
                near.append(name)
                break
    report.check("keep-outs", not near, f"{len(near)} cells inside a macro's {settings['halo']} um halo" +
                 (f", such as {near[0]}" if near else ""))

    # Pins
    if square:
        check_side_pins(layout, die, dbu, report)
    else:
        check_edge_pins(layout, die, dbu, report)

    # Layers
    wrong = [name for name, (use, layers) in layout["special_layers"].items()
             if layers & POWER_LAYERS and use not in ("POWER", "GROUND")]
    report.check("power-only layers", not wrong and not (layout["routed_layers"] & POWER_LAYERS),
                 f"M8 and M9 carry {', '.join(name for name, (_, layers) in layout['special_layers'].items() if layers & POWER_LAYERS)}")
    report.check("signal layers", all(layer_index(layer) <= TOP_SIGNAL_LAYER for layer in layout["routed_layers"]),
                 f"{len(layout['routed_layers'])} routed layers on signal nets")


# Release 1.0's arrangement

def check_lane_columns(placed, die, dbu, report):
    for lane in (0, 1):
        inward, outward = ("E", "W") if lane == 0 else ("W", "E")
        expected = {"result": (inward, "N"), "root": (inward, "S"), "l1": (inward, "S"), "l2": (outward, "N"),
                    "l3": (outward, "N"), "l4": (outward, "N"), "bitmap": (outward, "S")}
        wrong = [f"{role} pins {placed[lane, role][2]} address {placed[lane, role][3]}"
                 for role, want in expected.items() if placed[lane, role][2:] != want]
        report.check(f"lane {lane} pin edges", not wrong, "; ".join(wrong) or
                     f"outer column faces {inward} and inner column {outward}, into the channel")

        # Columns from south to north, the outer one flush with the lane's side and the inner one in line
        outer = [placed[lane, role][1] for role in OUTER_COLUMN]
        inner = [placed[lane, role][1] for role in INNER_COLUMN]
        order = all(lower[3] <= upper[1] for column in (outer, inner) for lower, upper in zip(column, column[1:]))
        side = 0 if lane == 0 else 2
        order = order and len({box[side] for box in outer}) == 1 and len({(box[0], box[2]) for box in inner}) == 1
        report.check(f"lane {lane} column order", order,
                     "outer column result, root, L1 and inner column bitmap, L4, L3, L2 from south to north")

        outer_edge = placed[lane, "root"][1][2] if lane == 0 else placed[lane, "root"][1][0]
        inner_edge = inner[0][0] if lane == 0 else inner[0][2]
        channel = abs(inner_edge - outer_edge) / dbu
        low_x, high_x = sorted((outer_edge, inner_edge))
        channel_box = (low_x, die[1], high_x, die[3])
        blocked = [name for name, box, _, _ in placed.values() if overlaps(box, channel_box)]
        report.check(f"lane {lane} channel", channel >= MINIMUM_CHANNEL_UM and not blocked,
                     f"{channel:.2f} um between the column pin edges, {len(blocked)} macros inside")


def check_edge_pins(layout, die, dbu, report):
    south = []
    north = []
    elsewhere = []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if any(layer not in POWER_LAYERS for layer, *_ in pin["layers"]):
                elsewhere.append(name)
            continue
        x, y, _ = pin["place"]
        layer = pin["layers"][0][0]
        if layer_index(layer) > TOP_SIGNAL_LAYER:
            elsewhere.append(name)
        if y - die[1] <= PIN_EDGE_UM * dbu:
            south.append((x, def_name(name)))
        elif die[3] - y <= PIN_EDGE_UM * dbu:
            north.append((x, def_name(name)))
        else:
            elsewhere.append(name)
    order = [name for _, name in sorted(south)]
    expected = pipe_order()
    report.check("south pins", order == expected,
                 f"{len(order)} pins" + ("" if order == expected else
                                         f", first difference at {next((a, b) for a, b in zip(order + [''] * len(expected), expected) if a != b)}"))
    north_names = {name for _, name in north}
    apb = {name for name in north_names if name.startswith("apb_")}
    wanted = {"apb_clk", "apb_rst_n", "core_rst_n", "scan_en"} | {f"scan_in[{i}]" for i in range(16)} | \
             {f"scan_out[{i}]" for i in range(16)}
    report.check("north pins", wanted <= north_names and not (north_names - wanted - apb) and len(apb) > 80,
                 f"{len(north_names)} pins: APB, resets, scan")
    report.check("pins on edges", not elsewhere, f"{len(elsewhere)} pins off the north and south edges" +
                 (f", such as {elsewhere[0]}" if elsewhere else ""))


# Square derivative's arrangement

def check_square_halves(placed, core, dbu, report):
    middle = (core[1] + core[3]) / 2
    crossing = []
    for (lane, role), (name, box, _, _) in placed.items():
        if role == "root":
            continue
        if lane == 0 and box[1] < middle:
            crossing.append(f"{name} reaches down to {box[1] / dbu:.3f} um")
        if lane == 1 and box[3] > middle:
            crossing.append(f"{name} reaches up to {box[3] / dbu:.3f} um")
    report.check("lane halves", not crossing, "; ".join(crossing) or
                 f"lane 0 north and lane 1 south of the core's middle line at {middle / dbu:.3f} um, roots aside")

    snap = ACROSS_SNAP_UM * dbu
    north_root = placed[0, "root"][1]
    south_root = placed[1, "root"][1]
    wrong = []
    if abs(core[3] - north_root[3]) >= snap:
        wrong.append(f"lane 0's top at {north_root[3] / dbu:.3f} um, off the north edge at {core[3] / dbu:.3f} um")
    if abs(south_root[1] - core[1]) >= snap:
        wrong.append(f"lane 1's bottom at {south_root[1] / dbu:.3f} um, off the south edge at {core[1] / dbu:.3f} um")
    if north_root[2] > south_root[0]:
        wrong.append("lane 0's is not west of lane 1's")
    report.check("roots", not wrong, "; ".join(wrong) or
                 "lane 0's hangs from the north edge, lane 1's stands on the south edge east of it")


def check_square_columns(placed, core, settings, dbu, report):
    for lane in (0, 1):
        end = "S" if lane == 0 else "N"
        wanted = {role: (edges[lane], end) for role, edges in SQUARE_PIN_EDGES.items()}
        wrong = [f"{role} pins {placed[lane, role][2]} address {placed[lane, role][3]}"
                 for role, want in wanted.items() if placed[lane, role][2:] != want]
        report.check(f"lane {lane} pin edges", not wrong, "; ".join(wrong) or
                     f"root {wanted['root'][0]}, L1 W, L2 E, L3 W, L4 E, result and bitmap W, address ends {end}")

    # Column order
    spans = []
    ragged = []
    for name, members, _ in SQUARE_COLUMNS:
        edges = {(placed[member][1][0], placed[member][1][2]) for member in members}
        if len(edges) != 1:
            ragged.append(f"{name} out of line")
        spans.append((min(west for west, _ in edges), max(east for _, east in edges)))
    unordered = [f"{west[0]} overlaps {east[0]}" for west, east, west_span, east_span
                 in zip(SQUARE_COLUMNS, SQUARE_COLUMNS[1:], spans, spans[1:]) if west_span[1] > east_span[0]]
    report.check("column order", not ragged and not unordered, "; ".join(ragged + unordered) or
                 ", ".join(name for name, _, _ in SQUARE_COLUMNS) + " from west to east")

    # Gaps between the columns
    gaps = [("port band", core[0], spans[0][0], settings["band_width"] + settings["halo"], WIDTH_TOLERANCE_UM)]
    channels = 0
    for index, (name, _, kind) in enumerate(SQUARE_COLUMNS):
        if kind == "edge":
            gaps.append(("east edge", spans[index][1], core[2], 0.0, ALONG_SNAP_UM))
            continue
        following = SQUARE_COLUMNS[index + 1][0]
        if kind == "channel":
            channels += 1
            gaps.append((f"channel {channels}", spans[index][1], spans[index + 1][0], settings["channel_width"],
                         WIDTH_TOLERANCE_UM))
        else:
            gaps.append((f"{name} to {following} keep-out", spans[index][1], spans[index + 1][0], settings["halo"],
                         ALONG_SNAP_UM))
    for name, west, east, target, tolerance in gaps:
        gap = (east - west) / dbu
        blocked = [macro for macro, box, _, _ in placed.values() if overlaps(box, (west, core[1], east, core[3]))]
        report.check(name, abs(gap - target) <= tolerance + 1e-9 and not blocked,
                     f"{gap:.3f} um against {target:g}, {len(blocked)} macros inside")


def check_side_pins(layout, die, dbu, report):
    west = []
    east = []
    layers = []
    elsewhere = []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if any(layer not in POWER_LAYERS for layer, *_ in pin["layers"]):
                elsewhere.append(name)
            continue
        x, y, _ = pin["place"]
        if {layer for layer, *_ in pin["layers"]} != {SQUARE_PIN_LAYER}:
            layers.append(name)
        if x - die[0] <= PIN_EDGE_UM * dbu:
            west.append((-y, def_name(name)))
        elif die[2] - x <= PIN_EDGE_UM * dbu:
            east.append((-y, def_name(name)))
        else:
            elsewhere.append(name)
    for edge, pins, expected in (("west", west, pipe_order()), ("east", east, east_order())):
        order = [name for _, name in sorted(pins)]
        report.check(f"{edge} pins", order == expected,
                     f"{len(order)} pins from north to south" + first_difference(order, expected))
    report.check("pin layer", not layers, f"{len(layers)} signal pins off {SQUARE_PIN_LAYER}" +
                 (f", such as {def_name(layers[0])}" if layers else ""))
    report.check("pins on edges", not elsewhere, f"{len(elsewhere)} pins off the west and east edges" +
                 (f", such as {elsewhere[0]}" if elsewhere else ""))


def check_scan(layout, macros, chains_path, report, square=False):
    components = layout["components"]
    net_of = {}
    loads = {}
    for name, connections in layout["nets"].items():
        for owner, pin in connections:
            net_of[owner, pin] = name
        loads[name] = connections
    port_net = {def_name(name): pin["net"] for name, pin in layout["pins"].items()}

    def master(owner):
        return macros[components[owner]["master"]]

    def is_repeater(owner):
        cell = master(owner)
        signals = [pin for pin in cell["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
        name = components[owner]["master"]
        return (len(signals) == 2 and sorted(pin["direction"] for pin in signals) == ["INPUT", "OUTPUT"]
                and not re.match(r"(DFF|SDF|ICG|DHL|DLL)", name))

    def output_pin(owner):
        return next(name for name, pin in master(owner)["pins"].items() if pin["direction"] == "OUTPUT")

    def next_stage(net):
        found = []
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in loads.get(net, []):
                if owner == "PIN":
                    if def_name(pin).startswith("scan_out["):
                        found.append(("PIN", def_name(pin)))
                elif pin == "SI" and components[owner]["master"].startswith("SDFH"):
                    found.append((owner, "SI"))
                elif is_repeater(owner) and master(owner)["pins"][pin]["direction"] == "INPUT":
                    out = net_of.get((owner, output_pin(owner)))
                    if out:
                        stack.append(out)
        return found

    def clock_root(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = None
            for owner, pin in loads[net]:
                if owner == "PIN":
                    return def_name(pin)
                if master(owner)["pins"][pin]["direction"] == "OUTPUT":
                    driver = (owner, pin)
            if driver is None:
                return None
            owner, pin = driver
            if components[owner]["master"].startswith("ICG"):
                net = net_of.get((owner, "CLK"))
            elif is_repeater(owner):
                net = net_of.get((owner, next(name for name, p in master(owner)["pins"].items()
                                              if p["direction"] == "INPUT")))
            else:
                return None
        return None

    traced = {}
    for chain in range(CORE_CHAINS + 1):
        start = port_net.get(f"scan_in[{chain}]")
        if start is None:
            raise CheckError(f"scan_in[{chain}] has no net")
        order = []
        net = start
        while True:
            stages = next_stage(net)
            if len(stages) != 1:
                raise CheckError(f"chain {chain} branches or breaks after {order[-1] if order else 'its input'}: {stages[:3]}")
            owner, pin = stages[0]
            if owner == "PIN":
                if pin != f"scan_out[{chain}]":
                    raise CheckError(f"chain {chain} ends on {pin}")
                break
            order.append(owner)
            if len(order) > len(components):
                raise CheckError(f"chain {chain} loops")
            net = net_of.get((owner, "QN"))
            if net is None:
                raise CheckError(f"{owner} drives no net")
        traced[chain] = order

    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    plain = [name for name, component in components.items() if re.match(r"DFF", component["master"])]
    stitched = [flop for order in traced.values() for flop in order]
    report.check("scan flops", not plain and len(stitched) == len(set(stitched)) and set(stitched) == flops,
                 f"{len(flops)} scan flops, {len(stitched)} in chains, {len(plain)} flops without scan")

    lengths = [len(traced[chain]) for chain in range(CORE_CHAINS)]
    report.check("core chain lengths", max(lengths) <= CHAIN_SPREAD * min(lengths),
                 f"chains 0 to {CORE_CHAINS - 1}: {min(lengths)} to {max(lengths)} flops")
    for chain, order in traced.items():
        clocks = {clock_root(flop) for flop in order}
        want = "apb_clk" if chain == CORE_CHAINS else "core_clk"
        report.check(f"chain {chain} clock", clocks == {want}, f"{len(order)} flops on {', '.join(map(str, sorted(clocks, key=str)))}")
        report.check(f"chain {chain} end", SYNCHRONIZER_FIRST_STAGE not in order[-1], f"last flop {def_name(order[-1])}")
    if square:
        check_slices(layout, macros, traced, report)

    # The flow's own chain list must match what the netlist says
    if not chains_path.is_file():
        raise CheckError(f"missing chain list {chains_path}")
    listed = {}
    current = None
    for number, line in enumerate(chains_path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        words = line.split()
        if line.startswith("chain ") and len(words) == 6:
            current = int(words[1])
            listed[current] = {"clock": words[2], "length": int(words[3]), "flops": []}
        elif line.startswith("  ") and len(words) == 1 and current is not None:
            listed[current]["flops"].append(words[0])
        else:
            raise CheckError(f"{chains_path}:{number}: unparsed line")
    same = sorted(listed) == sorted(traced) and all(
        [def_name(flop) for flop in traced[chain]] == [def_name(flop) for flop in listed[chain]["flops"]]
        and listed[chain]["length"] == len(traced[chain]) for chain in traced)
    report.check("chain list", same, f"{chains_path.name} against the traced chains")


def check_slices(layout, macros, traced, report):
    """The core chains lie in horizontal slices from north to south, each starting at its east end."""
    dbu = layout["dbu"]
    centres = {}
    for chain in range(CORE_CHAINS):
        centres[chain] = []
        for flop in traced[chain]:
            box = placed_box(layout["components"][flop], macros, dbu)
            centres[chain].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    means = [statistics.mean(y for _, y in centres[chain]) for chain in range(CORE_CHAINS)]
    unordered = [f"chain {chain + 1} at {lower / dbu:.1f} um is not south of chain {chain} at {upper / dbu:.1f} um"
                 for chain, (upper, lower) in enumerate(zip(means, means[1:])) if lower >= upper]
    report.check("chain slices", not unordered, "; ".join(unordered) or
                 f"mean y from {means[0] / dbu:.1f} um for chain 0 down to {means[-1] / dbu:.1f} um for chain "
                 f"{CORE_CHAINS - 1}")

    western = []
    for chain in range(CORE_CHAINS):
        median = statistics.median(x for x, _ in centres[chain])
        first = centres[chain][0][0]
        if first <= median:
            western.append(f"chain {chain} starts at x {first / dbu:.1f} um, its median {median / dbu:.1f} um")
    report.check("chain starts", not western, "; ".join(western) or
                 f"chains 0 to {CORE_CHAINS - 1} start east of their slices' median x")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--lef", action="append", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--flow", required=True, type=Path)
    parser.add_argument("--square", type=Path, metavar="SCRIPT",
                        help="the square derivative's targets, with the settings of its floorplan script")
    parser.add_argument("--chains-only", action="store_true",
                        help="trace the chains and the flow's routing layers only, for a release on another's floorplan")
    args = parser.parse_args()
    square = args.square is not None

    report = Report()
    try:
        macros = {}
        for path in args.lef:
            read_lef(path, macros)
        settings = check_flow(args.flow, report, args.square)
        layout = parse_def(args.def_path)
        if not args.chains_only:
            check_layout(layout, macros, settings, report, square)
        check_scan(layout, macros, args.chains, report, square)
    except (CheckError, OSError, ValueError, IndexError, KeyError, StopIteration) as error:
        print(f"FAIL cannot check: {type(error).__name__}: {error}")
        return 1
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
