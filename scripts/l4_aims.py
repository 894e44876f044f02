#!/usr/bin/env python3
"""Aims of release 1.2 on the L4 stage: address slack per lane, slew on the L4 output leaves, and block hold.

With --floor, only the given lanes' address slack is judged, against floors that a later release must keep.
Figures are compared as sign-off prints them, to 0.1 ps."""

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

NAME = "l4_aims"
ADDRESS_SETUP_PS = {"u_lane0": 54.2, "u_lane1": 43.6}
LEAF_SLEW_PS = 40.0
HOLD_PS = 9.2
GATES = ("u_out_gate", "u_best_gate")
RUNS = (("slow", "func"), ("fast", "func"), ("fast", "shift"), ("typical", "func"))


class CheckError(Exception):
    pass


def run(args, corner, mode):
    sdc = args.func_sdc if mode == "func" else args.shift_sdc
    environment = dict(os.environ, AIMS_CORNER=corner, AIMS_MODE=mode, AIMS_DB=str(args.db),
                       AIMS_SDC=str(sdc), AIMS_SPEF=str(args.spef))
    command = shlex.split(args.pnr) + [str(Path(__file__).resolve().parent / "l4_aims.tcl")]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout, env=environment)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{corner} {mode} did not end in {args.timeout} s")
    (args.work / f"{corner}_{mode}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        raise CheckError(f"{corner} {mode}: exit {result.returncode}: {' | '.join(tail)}")
    lines = [line.split() for line in result.stdout.splitlines() if line.startswith("AIMS ")]
    if ["AIMS", "done", corner, mode] not in lines:
        raise CheckError(f"{corner} {mode}: the session did not finish")
    return lines


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"no figure for {what}: {text}")


def judge_floors(address, floors, misses):
    print("L4 address setup at SS (ps)")
    for lane, floor in floors.items():
        if lane not in address:
            raise CheckError(f"no address paths of {lane}")
        slack, start = address[lane]
        verdict = "kept" if round(slack, 1) >= floor else "FELL BELOW"
        print(f"  {lane}  {slack:8.2f}  floor >= {floor:.1f}  {verdict}  from {start}")
        if round(slack, 1) < floor:
            misses.append(f"{lane} address setup {slack:.2f} ps < {floor} ps")


def judge_aims(address, holds, gates, leaves, misses):
    print("L4 address setup at SS (ps)")
    for lane, aim in ADDRESS_SETUP_PS.items():
        if lane not in address:
            raise CheckError(f"no address paths of {lane}")
        slack, start = address[lane]
        verdict = "met" if round(slack, 1) >= aim else "MISSED"
        print(f"  {lane}  {slack:8.2f}  aim >= {aim:.1f}  {verdict}  from {start}")
        if round(slack, 1) < aim:
            misses.append(f"{lane} address setup {slack:.2f} ps < {aim} ps")

    print("L4 output leaves, slew at TT (ps)")
    for lane in ADDRESS_SETUP_PS:
        for gate in GATES:
            name = f"{lane}.u_l4.{gate}.u_icg"
            if name not in gates:
                print(f"  {name}  missing")
                misses.append(f"no clock gate {name}")
                continue
            net, slew = gates[name]
            verdict = "met" if round(slew, 1) <= LEAF_SLEW_PS else "MISSED"
            print(f"  {name}  {net}  {slew:7.2f}  aim <= {LEAF_SLEW_PS:.0f}  {verdict}")
            if round(slew, 1) > LEAF_SLEW_PS:
                misses.append(f"{name} leaf slew {slew:.2f} ps > {LEAF_SLEW_PS} ps")

    print("Hold at FF (ps)")
    for mode in ("func", "shift"):
        if mode not in holds:
            raise CheckError(f"no hold figure in {mode} mode")
        slack, end = holds[mode]
        verdict = "met" if round(slack, 1) >= HOLD_PS else "MISSED"
        print(f"  {mode:5}  {slack:7.2f}  aim >= {HOLD_PS}  {verdict}  at {end}")
        if round(slack, 1) < HOLD_PS:
            misses.append(f"{mode} hold {slack:.2f} ps < {HOLD_PS} ps")

    if not leaves:
        raise CheckError("no clock leaf read at TT")
    over = sorted(((slew, net) for net, slew in leaves.items() if slew >= LEAF_SLEW_PS), reverse=True)
    print(f"Clock leaves at TT: {len(leaves)}, worst {max(leaves.values()):.2f} ps, {len(over)} at 40 ps or more")
    for slew, net in over:
        print(f"  {net}  {slew:.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--db", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--func-sdc", type=Path, required=True)
    parser.add_argument("--shift-sdc", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--floor", action="append", default=[], metavar="LANE=PS")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    name = "l4_floor" if args.floor else NAME
    try:
        floors = {lane: float(ps) for lane, ps in (item.split("=") for item in args.floor)}
    except ValueError:
        print(f"FAIL {name}: unparsed floor in {args.floor}")
        return 1

    misses = []
    try:
        for path in (args.db, args.spef, args.func_sdc, args.shift_sdc):
            if not path.is_file():
                raise CheckError(f"missing {path}")

        address = {}
        holds = {}
        gates = {}
        leaves = {}
        for corner, mode in RUNS[:1] if floors else RUNS:
            for words in run(args, corner, mode):
                if words[1] == "address" and len(words) == 5:
                    address[words[2]] = (number(words[3], f"{words[2]} address setup"), words[4])
                elif words[1] == "hold" and len(words) == 5:
                    holds[words[2]] = (number(words[3], f"{words[2]} hold"), words[4])
                elif words[1] == "gate" and len(words) == 5:
                    gates[words[2]] = (words[3], number(words[4], f"slew on {words[2]}"))
                elif words[1] == "leaf" and len(words) == 4:
                    leaves[words[2]] = number(words[3], f"slew on {words[2]}")
                elif words[1] != "done":
                    raise CheckError(f"{corner} {mode}: unparsed line: {' '.join(words)}")

        if floors:
            judge_floors(address, floors, misses)
        else:
            judge_aims(address, holds, gates, leaves, misses)
    except CheckError as error:
        print(f"FAIL {name}: {error}")
        return 1

    if misses:
        print(f"FAIL {name}: {'; '.join(misses)}")
        return 1
    print(f"PASS {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
