#!/usr/bin/env python3
"""Copy a gate netlist with some output ports turned into plain wires."""
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: equiv_netlist.py NETLIST COPY TOP PORT..")
    source, copy, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"equiv_netlist.py: module {top} not found in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equiv_netlist.py: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"equiv_netlist.py: no output declaration of {port} in {source}")

    open(copy, "w").write(text)


if __name__ == "__main__":
    main()
