"""Flat gate-level Verilog netlists as the layout stages write them."""

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out"}


class NetlistError(Exception):
    pass


class Netlist:
    """One flat module: ports, instances with their pin connections, and assigned aliases.

    A net is kept as it is written in Verilog, so an escaped name keeps its backslash and closing space and
    can be put after a hierarchical prefix as it stands.
    """

    def __init__(self, path):
        self.path = Path(path)
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self._parse()
        self._index()

    def _parse(self):
        if not self.path.is_file():
            raise NetlistError(f"missing netlist {self.path}")
        tokens = [token for token in TOKEN.findall(self.path.read_text()) if not token.startswith(("//", "/*"))]
        position = 0
        modules = 0

        def statement():
            nonlocal position
            try:
                end = tokens.index(";", position)
            except ValueError:
                raise NetlistError(f"{self.path}: statement without ';' at token {position}")
            words = tokens[position:end]
            position = end + 1
            return words

        while position < len(tokens):
            word = tokens[position]
            if word == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError(f"{self.path}: more than one module, the netlist is not flat")
                words = statement()
                self.name = words[1]
            elif word == "endmodule":
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                words = statement()
                width = 1
                names = words[1:]
                if names and names[0] == "[":
                    if len(names) < 5 or names[2] != ":" or names[4] != "]":
                        raise NetlistError(f"{self.path}: unparsed declaration {' '.join(words)}")
                    high, low = int(names[1]), int(names[3])
                    width = (high, low)
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    if not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", name):
                        raise NetlistError(f"{self.path}: unparsed declaration {' '.join(words)}")
                    if word != "wire":
                        self.ports[name] = (word, width)
            elif word == "assign":
                words = statement()
                if "=" not in words:
                    raise NetlistError(f"{self.path}: unparsed assign {' '.join(words)}")
                split = words.index("=")
                left = self._net(words[1:split])
                right = self._net(words[split + 1:])
                self.aliases[left] = right
            elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", word) and position + 2 < len(tokens):
                words = statement()
                self._instance(words)
            else:
                raise NetlistError(f"{self.path}: unparsed statement at {word}")
        if modules != 1:
            raise NetlistError(f"{self.path}: no module")

    @staticmethod
    def _spell(name):
        return name + " " if name.startswith("\\") else name

    def _net(self, words):
        if len(words) == 1:
            if re.fullmatch(r"\d+'[bB][01xXzZ]", words[0]):
                return words[0]
            return self._spell(words[0])
        if len(words) == 4 and words[1] == "[" and words[3] == "]" and words[2].isdigit():
            return f"{self._spell(words[0])}[{words[2]}]"
        raise NetlistError(f"{self.path}: unparsed net {' '.join(words)}")

    def _instance(self, words):
        master = words[0]
        name = words[1]
        if words[2] != "(" or words[-1] != ")":
            raise NetlistError(f"{self.path}: unparsed statement {' '.join(words[:6])}")
        pins = {}
        body = words[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise NetlistError(f"{self.path}: unparsed connection in {name}: {' '.join(body[index:index + 6])}")
            pin = body[index + 1]
            depth = 0
            end = index + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            inside = body[index + 3:end]
            if inside and inside[0] == "{":
                nets = []
                current = []
                for word in inside[1:-1]:
                    if word == ",":
                        nets.append(self._net(current))
                        current = []
                    else:
                        current.append(word)
                nets.append(self._net(current))
                pins[pin] = nets
            elif inside:
                pins[pin] = self._net(inside)
            index = end + 1
        key = name[1:] if name.startswith("\\") else name
        if key in self.instances:
            raise NetlistError(f"{self.path}: instance {key} twice")
        self.instances[key] = (master, pins)

    def _index(self):
        self.connections = {}
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets if isinstance(nets, list) else [nets]:
                    self.connections.setdefault(self.resolve(net), []).append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise NetlistError(f"{self.path}: assign loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net

    def driver(self, net):
        """The (instance, pin) or ('PORT', name) that drives a net."""
        net = self.resolve(net)
        base = re.sub(r"\[\d+\]$", "", net)
        if base in self.ports and self.ports[base][0] == "input":
            return ("PORT", net)
        drivers = [(name, pin) for name, pin in self.connections.get(net, []) if pin in OUTPUT_PINS]
        if len(drivers) != 1:
            raise NetlistError(f"net {net.strip()} has {len(drivers)} drivers")
        return drivers[0]

    def net_of(self, instance, pin):
        master, pins = self.instances[instance]
        net = pins.get(pin)
        if net is None or isinstance(net, list):
            raise NetlistError(f"{instance} has no single net on {pin}")
        return self.resolve(net)
