#!/usr/bin/env python3
"""Run the reset testbench on the RTL from an unknown start and require known control outputs."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

MINIMUM_CORE_CYCLES = 200
NAME = "reset_x"


class CheckError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command that takes the top's name, then the files")
    parser.add_argument("--top", default="reset_x_tb")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("files", nargs="+", type=Path)
    args = parser.parse_args()

    try:
        for path in args.files:
            if not path.is_file():
                raise CheckError(f"missing source {path}")
        args.work.mkdir(parents=True, exist_ok=True)
        command = shlex.split(args.simulator) + [args.top, *map(str, args.files)]
        (args.work / "command.txt").write_text(shlex.join(command) + "\n")
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation did not end in {args.timeout} s")
        (args.work / "sim.log").write_text(run.stdout + run.stderr)

        summary = None
        status = None
        command_reply = None
        unknown_lines = []
        for line in run.stdout.splitlines():
            if not line.startswith("RESETX "):
                continue
            print(line[7:])
            if match := re.fullmatch(r"RESETX done core_cycles (\d+) core_released (\d+) apb_cycles (\d+) unknown (\d+)", line):
                summary = tuple(int(value) for value in match.groups())
            elif match := re.fullmatch(r"RESETX status prdata (\S+) pslverr (\S) pready (\S)", line):
                status = match.groups()
            elif match := re.fullmatch(r"RESETX command pslverr (\S) pready (\S)", line):
                command_reply = match.groups()
            elif line.startswith("RESETX unknown "):
                unknown_lines.append(line)
            else:
                raise CheckError(f"unparsed simulation line: {line}")
        if run.returncode != 0:
            tail = (run.stdout + run.stderr).strip().splitlines()[-5:]
            raise CheckError(f"simulator exit {run.returncode}: {' | '.join(tail)}")
        if summary is None or status is None or command_reply is None:
            raise CheckError("simulation ended before its summary")

        core_cycles, released, apb_cycles, unknown = summary
        known = lambda text: re.fullmatch(r"[0-9a-fA-F]+", text) is not None
        reasons = []
        if unknown or unknown_lines:
            reasons.append(f"{max(unknown, len(unknown_lines))} unknown samples")
        if not all(known(value) for value in status):
            reasons.append("STATUS read unknown")
        if not all(known(value) for value in command_reply):
            reasons.append("COMMAND reply unknown")
        if released < MINIMUM_CORE_CYCLES:
            reasons.append(f"only {released} core cycles after reset")
        print(f"{core_cycles} core cycles and {apb_cycles} APB cycles watched, {released} core cycles after reset")
        if reasons:
            print(f"FAIL {NAME}: {'; '.join(reasons)}")
            return 1
        print(f"PASS {NAME}")
        return 0
    except (CheckError, OSError) as error:
        print(f"FAIL {NAME}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
