#!/usr/bin/env python3
"""Write the design description of a patched copy of the sources, with its paths counted from the project root."""

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py COPY_DIR OUT_JSON")
    copy, out = Path(sys.argv[1]), Path(sys.argv[2])
    design = json.loads((copy / "design.json").read_text())

    def moved(path):
        if not (copy / path).is_file():
            sys.exit(f"eco_design.py: {path} is not in {copy}")
        return str(copy / path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [str(copy / path) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [str(copy / path) for path in bench.get("inc", [])]
    bench["data"] = [moved(path) for path in bench.get("data", [])]
    design["model"] = moved(design["model"])
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
    out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
