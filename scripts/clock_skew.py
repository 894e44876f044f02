#!/usr/bin/env python3
"""Clock insertion and skew per clock, group and corner, and the pipe-port registers' spread about their mean."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

NAME = "clock_skew"
CORNERS = ("slow", "fast")
PORT_SPREAD_PS = 30.0
EXPECTED_GROUPS = {("flops", "core_clk"), ("flops", "apb_clk"), ("macros", "core_clk"), ("macros", "apb_clk"),
                   ("pipe_ports", "core_clk")}
MACROS = 14


class CheckError(Exception):
    pass


def run_corner(args, corner):
    environment = dict(os.environ, SKEW_CORNER=corner, SKEW_DB=str(args.db), SKEW_SDC=str(args.sdc),
                       SKEW_SPEF=str(args.spef) if args.spef else "")
    command = shlex.split(args.pnr) + [str(Path(__file__).resolve().parent / "clock_skew.tcl")]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout, env=environment)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{corner} corner did not end in {args.timeout} s")
    (args.work / f"{corner}.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        tail = (run.stdout + run.stderr).strip().splitlines()[-3:]
        raise CheckError(f"{corner} corner: exit {run.returncode}: {' | '.join(tail)}")

    pins = {}
    counts = {}
    parasitics = None
    done = False
    for line in run.stdout.splitlines():
        if not line.startswith("SKEW "):
            continue
        words = line.split()
        if words[1] == "pin" and len(words) == 8 and words[2] == corner:
            try:
                early, late = float(words[6]), float(words[7])
            except ValueError:
                raise CheckError(f"{corner}: no arrival at {words[5]}: {words[6]} {words[7]}")
            if not (abs(early) < 1e6 and abs(late) < 1e6):
                raise CheckError(f"{corner}: no arrival at {words[5]}: {words[6]} {words[7]}")
            pins.setdefault((words[3], words[4]), []).append((words[5], early, late))
        elif words[1] == "group" and len(words) == 6 and words[2] == corner:
            counts[words[3], words[4]] = int(words[5])
        elif words[1] == "parasitics" and len(words) == 3:
            parasitics = words[2]
        elif words[1] == "done" and words[2:] == [corner]:
            done = True
        else:
            raise CheckError(f"{corner}: unparsed line: {line}")
    if not done:
        raise CheckError(f"{corner}: the timing run ended early")
    if set(counts) != EXPECTED_GROUPS:
        raise CheckError(f"{corner}: groups {sorted(counts)}")
    for group, count in counts.items():
        if len(pins.get(group, [])) != count:
            raise CheckError(f"{corner}: {group} lists {count} pins and gave {len(pins.get(group, []))}")
    if args.spef and parasitics != "spef":
        raise CheckError(f"{corner}: the SPEF was not read")
    return pins, parasitics


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script in the place-and-route shell")
    parser.add_argument("--db", required=True, type=Path)
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--spef", type=Path, help="parasitics of the routed design; placement estimates without it")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    try:
        for path in (args.db, args.sdc) + ((args.spef,) if args.spef else ()):
            if not path.is_file():
                raise CheckError(f"missing {path}")
        args.work.mkdir(parents=True, exist_ok=True)
        print(f"database {args.db}, parasitics {args.spef or 'estimated from placement (no SPEF given)'}")
        print("Arrival of the rising clock edge at each clock pin in ps, late and early (5% OCV), per corner.")
        print()
        print(f"{'corner':6s}  {'group':10s}  {'clock':8s}  {'pins':>5s}  {'late min':>8s}  {'mean':>7s}  {'max':>7s}  "
              f"{'skew':>6s}  {'early min':>9s}  {'mean':>7s}  {'max':>7s}  {'skew':>6s}")
        failures = []
        for corner in CORNERS:
            pins, _ = run_corner(args, corner)
            for group, clock in sorted(EXPECTED_GROUPS):
                found = pins.get((group, clock), [])
                if not found:
                    if group == "macros" and clock == "apb_clk":
                        continue
                    raise CheckError(f"{corner}: no {group} on {clock}")
                late = [pin[2] for pin in found]
                early = [pin[1] for pin in found]
                print(f"{corner:6s}  {group:10s}  {clock:8s}  {len(found):5d}  {min(late):8.1f}  "
                      f"{sum(late) / len(late):7.1f}  {max(late):7.1f}  {max(late) - min(late):6.1f}  "
                      f"{min(early):9.1f}  {sum(early) / len(early):7.1f}  {max(early):7.1f}  "
                      f"{max(early) - min(early):6.1f}")
            if len(pins[("macros", "core_clk")]) != MACROS:
                raise CheckError(f"{corner}: {len(pins[('macros', 'core_clk')])} macro clock pins, expected {MACROS}")

            # Pipe-port registers about their mean, late and early arrivals apart
            for index, edge in ((2, "late"), (1, "early")):
                ports = pins[("pipe_ports", "core_clk")]
                mean = sum(pin[index] for pin in ports) / len(ports)
                worst = max(ports, key=lambda pin: abs(pin[index] - mean))
                beyond = [pin for pin in ports if abs(pin[index] - mean) > PORT_SPREAD_PS]
                print(f"{corner:6s}  pipe-port registers, {edge}: mean {mean:.1f}, farthest {worst[0]} at "
                      f"{worst[index] - mean:+.1f}, {len(beyond)} beyond {PORT_SPREAD_PS:.0f} ps")
                if beyond:
                    failures.append(f"{len(beyond)} pipe-port registers beyond {PORT_SPREAD_PS:.0f} ps of the "
                                    f"{edge} mean at {corner}")
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {NAME}: {error}")
        return 1
    if failures:
        print(f"FAIL {NAME}: {'; '.join(failures)}")
        return 1
    print(f"PASS {NAME}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
