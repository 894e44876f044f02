#!/usr/bin/env python3
"""Plan a functional ECO: the logic cones that a new netlist changes, built into a routed layout's netlist.

Every input of a register, clock gate and macro, and every output port, is an endpoint. Cones are bounded by
the outputs of registers, clock gates and macros and by the input ports, which keep their names from netlist to
netlist. An endpoint is changed if the old netlist lacks it, or if its cone computes another function in the new
netlist. Random simulation finds most differences. An endpoint that simulation can't tell apart is proved equal
by combinational equivalence (ABC's fraiging on a miter), and one whose proof does not close counts as changed.

Each changed cone is then built from the layout's own nets wherever one of them is proved to compute a node of
the cone, and from new cells of the new netlist otherwise. The plan is written as a Tcl file of lists for the
layout's ECO stage.
"""

import argparse
import gzip
import hashlib
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError, OUTPUT_PINS  # noqa: E402

WIDTH = 4096
MASK = (1 << WIDTH) - 1
CELL_NAME = re.compile(r"^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(L|SL|R)$")
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SE", "SI"}
SCAN_PORTS = re.compile(r"^(scan_in|scan_out|scan_en)\b")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class PlanError(Exception):
    pass


# Cell functions from Liberty
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        token = peek()
        if token is None or (expected and token != expected):
            raise PlanError(f"unparsed function {text!r}")
        position += 1
        return token

    def sum_of():
        terms = [product()]
        while peek() == "+":
            take("+")
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def product():
        factors = [factor()]
        while peek() == "*":
            take("*")
            factors.append(factor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            inner = sum_of()
            take(")")
            return inner
        if token in "*+)":
            raise PlanError(f"unparsed function {text!r}")
        if token in "01":
            return ("constant", int(token))
        return ("pin", token)

    tree = sum_of()
    if position != len(tokens):
        raise PlanError(f"unparsed function {text!r}")
    return tree


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = parse_function(match.group(1))
    if not functions:
        raise PlanError("no cell functions in the Liberty files")
    return functions


def python_of(tree):
    kind = tree[0]
    if kind == "pin":
        return f"p[{tree[1]!r}]"
    if kind == "constant":
        return str(MASK if tree[1] else 0)
    if kind == "not":
        return f"~{python_of(tree[1])}"
    joiner = " & " if kind == "and" else " | "
    return "(" + joiner.join(python_of(part) for part in tree[1]) + ")"


def kind_of(master, functions):
    if master.startswith("fakeram"):
        return "macro"
    if PHYSICAL.match(master):
        return "physical"
    match = CELL_NAME.match(master)
    if not match:
        raise PlanError(f"unknown cell {master}")
    function = match.group(1)
    if function.startswith(("DFF", "SDF")):
        return "flop"
    if function.startswith("ICG"):
        return "gate"
    if function.startswith("TIEHI"):
        return "one"
    if function.startswith("TIELO"):
        return "zero"
    if master not in functions:
        raise PlanError(f"no Liberty function for {master}")
    return "logic"


def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "big")
    return random.Random(seed).getrandbits(WIDTH)


class Design:
    """One flat netlist: drivers, simulated values and the cone of every net."""

    def __init__(self, path, functions, tag):
        self.netlist = Netlist(path)
        self.functions = functions
        self.tag = tag
        self.kinds = {name: kind_of(master, functions) for name, (master, pins) in self.netlist.instances.items()}
        self.drivers = {}
        for name, (master, pins) in self.netlist.instances.items():
            if self.kinds[name] == "physical":
                continue
            for pin, nets in pins.items():
                if pin not in OUTPUT_PINS:
                    continue
                nets = nets if isinstance(nets, list) else [nets]
                for position, net in enumerate(nets):
                    net = self.netlist.resolve(net)
                    if net in self.drivers:
                        raise PlanError(f"{path}: net {net.strip()} has two drivers")
                    pin_name = f"{pin}[{len(nets) - 1 - position}]" if isinstance(pins[pin], list) else pin
                    self.drivers[net] = (name, pin_name, pin)
        self.values = {}
        self.compiled = {}

    def inputs(self, instance):
        master, pins = self.netlist.instances[instance]
        for pin in sorted(pins):
            if pin in OUTPUT_PINS:
                continue
            nets = pins[pin]
            if isinstance(nets, list):
                for position, net in enumerate(nets):
                    yield f"{pin}[{len(nets) - 1 - position}]", self.netlist.resolve(net)
            else:
                yield pin, self.netlist.resolve(nets)

    def leaf(self, net):
        """The name of the register, gate, macro, port or constant that bounds a cone at this net, or None."""
        net = self.netlist.resolve(net)
        if re.fullmatch(r"1'b[01]", net):
            return "constant:" + net[-1]
        if net in self.drivers:
            instance, pin, bus_pin = self.drivers[net]
            kind = self.kinds[instance]
            if kind in ("flop", "gate", "macro"):
                return f"{instance}/{pin}"
            if kind in ("one", "zero"):
                return "constant:" + ("1" if kind == "one" else "0")
            return None
        base = re.sub(r"\[\d+\]$", "", net.strip())
        port = self.netlist.ports.get(base)
        if port is None or port[0] != "input":
            raise PlanError(f"{self.netlist.path}: net {net.strip()} has no driver")
        return "port:" + net.strip()

    def value(self, net):
        net = self.netlist.resolve(net)
        found = self.values.get(net)
        if found is not None:
            return found
        leaf = self.leaf(net)
        if leaf is not None:
            if leaf.startswith("constant:"):
                found = MASK if leaf.endswith("1") else 0
            else:
                found = leaf_value(leaf)
        else:
            instance, pin, bus_pin = self.drivers[net]
            master = self.netlist.instances[instance][0]
            key = (master, pin)
            if key not in self.compiled:
                tree = self.functions[master].get(pin)
                if tree is None:
                    raise PlanError(f"{master} has no function on {pin}")
                self.compiled[key] = eval(f"lambda p: ({python_of(tree)}) & {MASK}")
            values = {input_pin: self.value(source) for input_pin, source in self.inputs(instance)}
            found = self.compiled[key](values)
        self.values[net] = found
        return found

    def endpoints(self):
        found = {}
        for name in self.netlist.instances:
            if self.kinds[name] not in ("flop", "gate", "macro"):
                continue
            for pin, net in self.inputs(name):
                if pin in CLOCK_PINS or pin in SCAN_PINS:
                    continue
                found[("pin", name, pin)] = net
        for port, (direction, width) in self.netlist.ports.items():
            if direction != "output" or SCAN_PORTS.match(port.strip()):
                continue
            if width == 1:
                found[("port", port.strip())] = self.netlist.resolve(port)
            else:
                for bit in range(min(width), max(width) + 1):
                    name = f"{port.strip()}[{bit}]"
                    found[("port", name)] = self.netlist.resolve(name)
        return found

    def clock_source(self, instance):
        net = self.netlist.resolve(self.netlist.instances[instance][1]["CLK"])
        while net in self.drivers:
            driver, pin, bus_pin = self.drivers[net]
            master = self.netlist.instances[driver][0]
            if self.kinds[driver] == "logic" and CELL_NAME.match(master).group(1) == "BUF":
                net = self.netlist.resolve(self.netlist.instances[driver][1]["A"])
                continue
            return ("gate", driver)
        return ("port", net.strip())


class Miter:
    """A combinational network in BLIF of several designs' cones over shared leaves, with one output a pair."""

    def __init__(self):
        self.lines = []
        self.inputs = {}
        self.names = {}
        self.count = 0
        self.pairs = []

    def fresh(self):
        self.count += 1
        return f"w{self.count}"

    def net(self, design, net):
        net = design.netlist.resolve(net)
        key = (design.tag, net)
        if key in self.names:
            return self.names[key]
        leaf = design.leaf(net)
        if leaf is not None:
            if leaf.startswith("constant:"):
                name = self.fresh()
                self.lines.append(f".names {name}" + ("\n1" if leaf.endswith("1") else ""))
            else:
                if leaf not in self.inputs:
                    self.inputs[leaf] = f"i{len(self.inputs)}"
                name = self.inputs[leaf]
            self.names[key] = name
            return name
        instance, pin, bus_pin = design.drivers[net]
        master = design.netlist.instances[instance][0]
        pins = {input_pin: self.net(design, source) for input_pin, source in design.inputs(instance)}
        name = self.tree(design.functions[master][pin], pins)
        self.names[key] = name
        return name

    def tree(self, tree, pins):
        kind = tree[0]
        if kind == "pin":
            return pins[tree[1]]
        output = self.fresh()
        if kind == "constant":
            self.lines.append(f".names {output}" + ("\n1" if tree[1] else ""))
            return output
        if kind == "not":
            self.lines.append(f".names {self.tree(tree[1], pins)} {output}\n0 1")
            return output
        parts = [self.tree(part, pins) for part in tree[1]]
        if kind == "and":
            self.lines.append(f".names {' '.join(parts)} {output}\n{'1' * len(parts)} 1")
        else:
            rows = "\n".join("-" * index + "1" + "-" * (len(parts) - index - 1) + " 1" for index in range(len(parts)))
            self.lines.append(f".names {' '.join(parts)} {output}\n{rows}")
        return output

    def gate(self, tree, pins):
        return self.tree(tree, pins)

    def pair(self, first, first_net, second, second_net, right=None):
        left = self.net(first, first_net)
        right = right if right is not None else self.net(second, second_net)
        output = f"o{len(self.pairs)}"
        self.lines.append(f".names {left} {right} {output}\n10 1\n01 1")
        self.pairs.append(output)
        return len(self.pairs) - 1

    def prove(self, work, conflicts):
        """Indexes of the pairs proved equal."""
        if not self.pairs:
            return set()
        work.mkdir(parents=True, exist_ok=True)
        source = work / "miter.blif"
        result = work / "fraiged.blif"
        text = [".model miter", ".inputs " + " ".join(self.inputs.values()), ".outputs " + " ".join(self.pairs)]
        source.write_text("\n".join(text + self.lines + [".end"]) + "\n")
        result.unlink(missing_ok=True)
        run = subprocess.run(["yosys-abc", "-c", f"read_blif {source}; strash; dfraig -C {conflicts}; "
                              f"write_blif {result}"], capture_output=True, text=True, timeout=1800)
        (work / "abc.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0 or not result.is_file():
            raise PlanError(f"the equivalence proof did not run, see {work / 'abc.log'}")
        proved = set()
        blocks = result.read_text().split(".names ")[1:]
        outputs = {name: index for index, name in enumerate(self.pairs)}
        for block in blocks:
            lines = block.strip().splitlines()
            signals = lines[0].split()
            if len(signals) == 1 and signals[0] in outputs and all(row.strip() in ("0", "") for row in lines[1:]):
                proved.add(outputs[signals[0]])
        return proved


def tcl_word(text):
    if re.search(r"[{}\s]", text) or text.endswith("\\"):
        raise PlanError(f"name {text!r} can't be written as a Tcl word")
    return "{" + text + "}"


def layout_name(name):
    """Instance names as the layout database spells them, with the brackets of a flattened name escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def plan(args):
    functions = read_functions(args.liberty)
    old = Design(args.old, functions, "old")
    new = Design(args.new, functions, "new")
    layout = Design(args.layout, functions, "layout")
    work = Path(args.work)

    # Registers and the clocks of the new netlist
    new_flops = sorted(name for name, kind in new.kinds.items() if kind == "flop" and name not in old.kinds)
    gone = sorted(name for name, kind in old.kinds.items() if kind in ("flop", "gate", "macro")
                  and name not in new.kinds)
    if gone:
        raise PlanError(f"registers, gates or macros removed by the change: {' '.join(gone[:10])}")
    for name, kind in new.kinds.items():
        if kind in ("gate", "macro") and name not in old.kinds:
            raise PlanError(f"new {kind} {name}: the ECO adds registers and logic only")
        if kind == "flop" and name in old.kinds and new.clock_source(name) != old.clock_source(name):
            raise PlanError(f"register {name} changes its clock")
    missing = sorted(name for name, kind in old.kinds.items() if kind in ("flop", "gate", "macro")
                     and name not in layout.kinds)
    if missing:
        raise PlanError(f"the layout lacks {' '.join(missing[:10])}")

    # Changed endpoints: simulation first, then a proof of every pair that simulation can't tell apart
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    changed = set()
    miter = Miter()
    undecided = {}
    for key, net in new_endpoints.items():
        if key not in old_endpoints:
            changed.add(key)
        elif new.value(net) != old.value(old_endpoints[key]):
            changed.add(key)
        elif new.leaf(net) is not None and new.leaf(net) == old.leaf(old_endpoints[key]):
            continue
        else:
            undecided[miter.pair(old, old_endpoints[key], new, net)] = key
    proved = miter.prove(work / "endpoints", args.conflicts)
    unproved = [key for index, key in undecided.items() if index not in proved]
    changed.update(unproved)
    dropped = [key for key in old_endpoints if key not in new_endpoints]

    # Layout nets by value: a register's or macro's own pin first, then logic, then buffers
    available = {}
    for net, (instance, pin, bus_pin) in layout.drivers.items():
        kind = layout.kinds[instance]
        if kind in ("physical", "one", "zero"):
            continue
        rank = 0 if kind in ("flop", "gate", "macro") else 1
        if kind == "logic" and CELL_NAME.match(layout.netlist.instances[instance][0]).group(1) in ("BUF", "HB1",
                                                                                                  "HB2", "HB3",
                                                                                                  "HB4"):
            rank = 2
        candidate = (rank, instance, pin, net)
        value = layout.value(net)
        if value not in available or candidate[:3] < available[value][:3]:
            available[value] = candidate

    # The nodes of the changed cones, and a proof for each one that a layout net may compute
    nodes = []
    seen = set()
    stack = [new_endpoints[key] for key in changed]
    while stack:
        net = new.netlist.resolve(stack.pop())
        if net in seen:
            continue
        seen.add(net)
        nodes.append(net)
        if new.leaf(net) is None:
            instance = new.drivers[net][0]
            stack.extend(source for pin, source in new.inputs(instance))
    reuse_miter = Miter()
    candidates = {}
    for net in nodes:
        leaf = new.leaf(net)
        if leaf is not None and not leaf.startswith("port:"):
            continue
        found = available.get(new.value(net))
        if found is not None:
            candidates[reuse_miter.pair(new, net, layout, found[3])] = (net, found)
    proved = reuse_miter.prove(work / "reuse", args.conflicts)
    reuse = {net: found for index, (net, found) in candidates.items() if index in proved}

    # Patches
    # A changed endpoint whose new function is its old one gated by a signal, or its old one with some cases
    # chosen from another signal, keeps its old cone and gets one new cell in front of it. Signals come from
    # its new cone, the cheapest to build first, and every patch is proved before it is taken.
    layout_endpoints = layout.endpoints()
    cost_memo = {}
    committed = set()

    def cost(net):
        net = new.netlist.resolve(net)
        if net in cost_memo:
            return cost_memo[net]
        cost_memo[net] = 0
        if net in reuse or net in committed or new.leaf(net) is not None:
            total = 0
        else:
            total = 1 + sum(cost(source) for pin, source in new.inputs(new.drivers[net][0]))
        cost_memo[net] = total
        return total

    def cone_of(net):
        found = []
        seen_here = set()
        stack = [net]
        while stack:
            net = new.netlist.resolve(stack.pop())
            if net in seen_here:
                continue
            seen_here.add(net)
            found.append(net)
            if new.leaf(net) is None:
                stack.extend(source for pin, source in new.inputs(new.drivers[net][0]))
        return found

    def find_patch(key):
        old_value = layout.value(layout_endpoints[key])
        new_value = new.value(new_endpoints[key])
        signals = sorted(((cost(net), net, new.value(net)) for net in cone_of(new_endpoints[key])),
                         key=lambda item: item[:2])
        inverse = lambda value: ~value & MASK
        best = None
        for price, net, value in signals:
            if best and price >= best[0]:
                break
            for form, inverted in (("and", False), ("or", False), ("and", True), ("or", True)):
                signal = inverse(value) if inverted else value
                result = old_value & signal if form == "and" else old_value | signal
                if result == new_value:
                    best = (price + inverted, (form, net, inverted))
                    break
        difference = old_value ^ new_value
        selects = sorted(((price, net, value, inverted) for price, net, value in signals for inverted in (False, True)
                          if ((inverse(value) if inverted else value) & difference) == difference),
                         key=lambda item: item[:2])
        for price, net, value, inverted in selects:
            if best and price + 1 >= best[0]:
                break
            select = inverse(value) if inverted else value
            for constant, constant_value in (("0", 0), ("1", MASK)):
                if (constant_value & select) == (new_value & select):
                    best = (price + 1, ("choose", net, inverted, "1'b" + constant))
            for data_price, data, data_value in signals:
                if best and price + data_price + 1 >= best[0]:
                    break
                if (data_value & select) == (new_value & select):
                    best = (price + data_price + 1, ("choose", net, inverted, data))
                    break
        if best is None or best[0] > cost(new_endpoints[key]) + 1:
            return None
        return best[1]

    def commit(net):
        """Count the cone of a signal that a patch will build as built, for the patches after it."""
        for node in cone_of(net):
            if node not in reuse and new.leaf(node) is None:
                committed.add(node)
        cost_memo.clear()

    patch_miter = Miter()
    tried = {}
    gates = {name: functions[master][pin] for name, master, pin in (
        ("and", "AND2x2_ASAP7_75t_L", "Y"), ("or", "OR2x2_ASAP7_75t_L", "Y"), ("not", "INVx1_ASAP7_75t_L", "Y"),
        ("choose", "AO22x1_ASAP7_75t_L", "Y"))}
    for key in sorted(changed):
        if key not in layout_endpoints or key[0] != "pin":
            continue
        patch = find_patch(key)
        if patch is None:
            continue
        commit(patch[1])
        if patch[0] == "choose" and not patch[3].startswith("1'b"):
            commit(patch[3])
        old_name = patch_miter.net(layout, layout_endpoints[key])
        signal = patch_miter.net(new, patch[1])
        if patch[2]:
            signal = patch_miter.gate(gates["not"], {"A": signal})
        if patch[0] == "choose":
            data = patch_miter.net(new, patch[3]) if not patch[3].startswith("1'b") else \
                patch_miter.gate(("constant", int(patch[3][-1])), {})
            keep = patch_miter.gate(gates["not"], {"A": signal})
            patched = patch_miter.gate(gates["choose"], {"A1": signal, "A2": data, "B1": keep, "B2": old_name})
        else:
            patched = patch_miter.gate(gates[patch[0]], {"A": old_name, "B": signal})
        tried[patch_miter.pair(new, new_endpoints[key], None, None, right=patched)] = (key, patch)
    proved = patch_miter.prove(work / "patches", args.conflicts)
    patches = {key: patch for index, (key, patch) in tried.items() if index in proved}

    # The changed cones in the layout
    cells = []
    built = {}
    prefix = args.prefix

    def reference(net):
        net = new.netlist.resolve(net)
        if net in built:
            return built[net]
        leaf = new.leaf(net)
        if net in reuse:
            rank, instance, pin, layout_net = reuse[net]
            result = ("pin", instance, pin)
        elif leaf is not None and leaf.startswith("constant:"):
            result = ("constant", leaf[-1])
        elif leaf is not None and leaf.startswith("port:"):
            result = ("port", leaf[len("port:"):])
        elif leaf is not None:
            instance, pin = leaf.rsplit("/", 1)
            if instance not in layout.kinds and instance not in new_flops:
                raise PlanError(f"{instance} is not in the layout")
            result = ("pin", instance, pin)
        else:
            instance, pin, bus_pin = new.drivers[net]
            master = new.netlist.instances[instance][0]
            name = prefix + instance.strip("_")
            result = ("pin", name, pin)
            built[net] = result
            connections = [(input_pin, reference(source)) for input_pin, source in new.inputs(instance)]
            cells.append((name, master, connections))
        built[net] = result
        return result

    flops = []
    for name in new_flops:
        master = new.netlist.instances[name][0]
        source = new.clock_source(name)
        module = name.split(".")[0]
        siblings = sorted(other for other, kind in new.kinds.items()
                          if kind == "flop" and other in layout.kinds and other.split(".")[0] == module
                          and new.clock_source(other) == source)
        if not siblings:
            raise PlanError(f"new register {name}: no register of its module shares its clock {source}")
        flops.append((name, master, siblings))

    # Patch cells, with one inverter for each signal that patches read inverted
    inverters = {}
    patch_masters = {"and": "AND2x2_ASAP7_75t_L", "or": "OR2x2_ASAP7_75t_L", "choose": "AO22x1_ASAP7_75t_L"}

    def inverted(net):
        net = new.netlist.resolve(net)
        if net not in inverters:
            name = f"{prefix}patch_inverter_{len(inverters)}"
            cells.append((name, "INVx1_ASAP7_75t_L", [("A", reference(net))]))
            inverters[net] = ("pin", name, "Y")
        return inverters[net]

    endpoints = []
    for key in sorted(changed):
        if key not in patches:
            endpoints.append((key, reference(new_endpoints[key])))
            continue
        form, net, invert = patches[key][:3]
        signal = inverted(net) if invert else reference(net)
        name = f"{prefix}patch_{len(endpoints)}"
        old_net = ("endpoint",) + key[1:]
        if form == "choose":
            data = reference(patches[key][3]) if not patches[key][3].startswith("1'b") else \
                ("constant", patches[key][3][-1])
            connections = [("A1", signal), ("A2", data), ("B1", inverted(net) if not invert else reference(net)),
                           ("B2", old_net)]
        else:
            connections = [("A", old_net), ("B", signal)]
        cells.append((name, patch_masters[form], connections))
        endpoints.append((key, ("pin", name, "Y")))
    # A layout net that many new cells read gets one new buffer in front of them, so that its own paths see a
    # single new load and the new loads can be buffered apart
    new_names = {name for name, master, connections in cells} | set(new_flops)
    readers = {}
    for name, master, connections in cells:
        for pin, reference in connections:
            if reference[0] in ("pin", "port") and (reference[0] == "port" or reference[1] not in new_names):
                readers.setdefault(reference, []).append(name)
    isolated = {}
    for reference, names in sorted(readers.items()):
        if len(names) > 2:
            name = f"{prefix}isolate_{len(isolated)}"
            isolated[reference] = ("pin", name, "Y")
            cells.insert(0, (name, "BUFx2_ASAP7_75t_L", [("A", reference)]))
    cells = [(name, master, [(pin, isolated.get(reference, reference) if name not in
                              [isolated_name[1] for isolated_name in isolated.values()] else reference)
                             for pin, reference in connections]) for name, master, connections in cells]

    return {
        "changed": sorted(changed),
        "unproved": sorted(unproved),
        "dropped": sorted(dropped),
        "flops": flops,
        "cells": cells,
        "endpoints": endpoints,
        "reused": len(reuse),
        "patched": len(patches),
        "nodes": len(nodes),
        "counts": (len(old.netlist.instances), len(new.netlist.instances), len(layout.netlist.instances)),
        "proved": len(undecided) - len(unproved),
    }


def write_tcl(result, path, sources):
    def ref(reference):
        kind = reference[0]
        if kind == "pin":
            return f"{{pin {tcl_word(layout_name(reference[1]))} {tcl_word(reference[2])}}}"
        if kind == "port":
            return f"{{port {tcl_word(reference[1])}}}"
        if kind == "endpoint":
            return f"{{endpoint {tcl_word(layout_name(reference[1]))} {tcl_word(reference[2])}}}"
        return f"{{constant {reference[1]}}}"

    lines = [f"# Functional ECO plan, generated by scripts/eco_cones.py from {' '.join(sources)}", ""]
    lines.append("# New registers: name, master, registers of the same module on the same clock")
    lines.append("set eco_flops {")
    for name, master, siblings in result["flops"]:
        lines.append(f"  {{{tcl_word(layout_name(name))} {master} {{"
                     + " ".join(tcl_word(layout_name(sibling)) for sibling in siblings) + "}}")
    lines.append("}")
    lines.append("")
    lines.append("# New cells: name, master, input pins and the nets they read")
    lines.append("set eco_cells {")
    for name, master, connections in result["cells"]:
        pins = " ".join(f"{tcl_word(pin)} {ref(reference)}" for pin, reference in connections)
        lines.append(f"  {{{tcl_word(layout_name(name))} {master} {{{pins}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("# Changed endpoints: a register, clock gate or macro pin, or an output port, and the net it reads")
    lines.append("set eco_endpoints {")
    for key, reference in result["endpoints"]:
        if key[0] == "pin":
            target = f"pin {tcl_word(layout_name(key[1]))} {tcl_word(key[2])}"
        else:
            target = f"port {tcl_word(key[1])}"
        lines.append(f"  {{{{{target}}} {ref(reference)}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the layout")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files with the cells' functions")
    parser.add_argument("--prefix", default="eco1_", help="prefix of the new cells' names")
    parser.add_argument("--conflicts", type=int, default=100000, help="conflict limit of each proof")
    parser.add_argument("--work", required=True, help="folder for the proofs")
    parser.add_argument("--out", required=True, help="Tcl file of the plan")
    parser.add_argument("--report", required=True, help="text summary")
    args = parser.parse_args()

    try:
        result = plan(args)
    except (PlanError, NetlistError, RecursionError, subprocess.TimeoutExpired) as error:
        print(f"FAIL eco plan: {error}")
        sys.exit(1)

    write_tcl(result, args.out, [args.old, args.new, args.layout])
    ports = sum(1 for key in result["changed"] if key[0] == "port")
    lines = [
        f"instances: old {result['counts'][0]}, new {result['counts'][1]}, layout {result['counts'][2]}",
        f"changed endpoints: {len(result['changed'])} ({len(result['changed']) - ports} pins, {ports} ports),"
        f" {len(result['unproved'])} of them only for want of a proof",
        f"endpoints proved unchanged where simulation could not tell: {result['proved']}",
        f"endpoints the new netlist no longer has: {len(result['dropped'])}",
        f"new registers: {len(result['flops'])}",
        f"nodes of the changed cones: {result['nodes']}, of which {result['reused']} taken from the layout",
        f"endpoints patched in front of their old cone: {result['patched']}",
        f"new cells: {len(result['cells'])}",
        "",
        "changed endpoints:",
    ]
    lines += [f"  {' '.join(key[1:])}" for key in result["changed"]]
    for title, keys in (("unproved", result["unproved"]), ("dropped", result["dropped"])):
        if keys:
            lines += ["", f"{title} endpoints:"] + [f"  {' '.join(key[1:])}" for key in keys]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))


if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    main()
