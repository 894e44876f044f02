#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a gate-level netlist in the four-state simulator."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError  # noqa: E402

CHAINS = 16
LEAD = 32
KIT_MODELS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("L", "SL")
PERIOD_NS = 10


class CheckError(Exception):
    pass


def read_chains(path):
    if not path.is_file():
        raise CheckError(f"missing chain list {path}")
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if line.startswith("#"):
            continue
        if line.startswith("chain ") and len(words) == 6:
            current = int(words[1])
            if current in chains:
                raise CheckError(f"{path}:{number}: chain {current} twice")
            chains[current] = {"clock": words[2], "length": int(words[3]), "flops": []}
        elif line.startswith("  ") and len(words) == 1 and current is not None:
            chains[current]["flops"].append(words[0].replace("\\", ""))
        else:
            raise CheckError(f"{path}:{number}: unparsed line")
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for chain, entry in chains.items():
        if entry["length"] != len(entry["flops"]):
            raise CheckError(f"{path}: chain {chain} says {entry['length']} flops and lists {len(entry['flops'])}")
    return chains


# Polarity

def feeder(netlist, net):
    """Walk back from a net through buffers and inverters to the flop or port that feeds it.

    Returns the source, the number of inversions on the way, and the cells passed.
    """
    inversions = 0
    cells = []
    for _ in range(64):
        source, pin = netlist.driver(net)
        if source == "PORT":
            return ("PORT", pin), inversions, cells
        master = netlist.instances[source][0]
        if master.startswith("SDFH") and pin == "QN":
            return (source, pin), inversions, cells
        if re.match(r"(BUF|HB)\w*_ASAP7", master):
            pass
        elif re.match(r"INV\w*_ASAP7", master):
            inversions += 1
        else:
            raise CheckError(f"scan path through {master} {source}")
        cells.append(source)
        net = netlist.net_of(source, "A")
    raise CheckError(f"scan path from {net} longer than 64 cells")


def predict(netlist, chains):
    """Each flop's inversion count from its chain's scan input, in the list's order, and the output's.

    The flop that the netlist puts ahead of each listed flop is compared with the list, and each disagreement
    is returned for the report. The polarity still comes from the netlist alone.
    """
    plan = {}
    disagreements = []
    for chain, entry in chains.items():
        parity = []
        running = 0
        previous = ("PORT", f"scan_in[{chain}]")
        for flop in entry["flops"]:
            if flop not in netlist.instances:
                raise CheckError(f"chain {chain}: {flop} is not in the netlist")
            master = netlist.instances[flop][0]
            if not master.startswith("SDFH"):
                raise CheckError(f"chain {chain}: {flop} is a {master}, not a scan flop")
            source, inversions, _ = feeder(netlist, netlist.net_of(flop, "SI"))
            if source[0] != previous[0]:
                disagreements.append(f"chain {chain}: {flop} shifts from {source[0]}, the list has {previous[0]}")
            running += inversions + 1
            parity.append(running % 2)
            previous = (flop, "QN")
        out_net = netlist.resolve(f"scan_out[{chain}]")
        source, inversions, _ = feeder(netlist, out_net)
        if source[0] != previous[0]:
            disagreements.append(f"chain {chain}: scan_out[{chain}] comes from {source[0]}, the list ends on {previous[0]}")
        plan[chain] = {
            "flops": entry["flops"],
            "parity": parity,
            "states": [netlist.net_of(flop, "QN") for flop in entry["flops"]],
            "output_parity": (running + inversions) % 2,
        }
    return plan, disagreements


# Testbench

def pattern(chain, length):
    """A walking one, then a maximal-length 16-bit LFSR sequence seeded by the chain number."""
    bits = [1] + [0] * (LEAD - 1)
    state = 0xACE1 ^ (chain * 0x1F35 + 1)
    while len(bits) < length:
        bit = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(bit)
    return bits


def vector(bits):
    return f"{len(bits)}'b" + "".join(str(bit) for bit in reversed(bits))


def write_testbench(path, netlist, plan, cycles, length):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "", "  logic clock = 1'b1;",
             "  logic [15:0] scan_in = '0;", "  wire [15:0] scan_out;", "  int cycle = 0;", "  int errors = 0;", ""]
    connections = []
    for port, (direction, width) in sorted(netlist.ports.items()):
        if port in ("core_clk", "apb_clk"):
            connections.append(f".{port}(clock)")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        elif direction == "output":
            connections.append(f".{port}()")
        else:
            raise CheckError(f"port {port} is {direction}")
    lines.append(f"  {netlist.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", "", f"  always #{PERIOD_NS // 2} clock = ~clock;", ""]

    for chain, entry in plan.items():
        size = len(entry["flops"])
        lines.append(f"  // Chain {chain}")
        lines.append(f"  localparam logic [{length - 1}:0] PATTERN_{chain} = {vector(pattern(chain, length))};")
        lines.append(f"  localparam logic [{size - 1}:0] PARITY_{chain} = {vector(entry['parity'])};")
        lines.append(f"  wire [{size - 1}:0] state_{chain};")
        for position, net in enumerate(entry["states"]):
            lines.append(f"  assign state_{chain}[{position}] = dut.{net};")
        lines.append("")

    lines += ["  // Drive on the falling edge, compare just before the next rising edge",
              "  always @(negedge clock) begin"]
    for chain in plan:
        lines.append(f"    scan_in[{chain}] <= cycle < {length} ? PATTERN_{chain}[cycle] : 1'b0;")
    lines += ["  end", "", "  always @(posedge clock) begin", "    cycle <= cycle + 1;", "  end", "",
              "  initial begin", f"    repeat ({cycles}) @(posedge clock);", "    #1;", "    $display(\"SCAN done\");",
              "    $finish;", "  end", ""]

    # Checks after each edge: position k holds the bit shifted in k + 1 edges ago
    lines += [f"  always @(negedge clock) if (cycle > 0) begin"]
    for chain, entry in plan.items():
        size = len(entry["flops"])
        lines += [
            f"    for (int k = 0; k < {size}; k++) begin",
            f"      if (cycle - 1 - k >= 0 && cycle - 1 - k < {length} &&",
            f"          state_{chain}[k] !== (PATTERN_{chain}[cycle - 1 - k] ^ PARITY_{chain}[k])) begin",
            f"        errors++;",
            f"        if (errors <= 40) $display(\"SCAN mismatch chain {chain} position %0d cycle %0d state %b\", k, cycle, state_{chain}[k]);",
            f"        state_errors[{chain}]++;",
            "      end",
            "    end",
            f"    if (cycle - {size} >= 0 && cycle - {size} < {length}) begin",
            f"      if (scan_out[{chain}] !== (PATTERN_{chain}[cycle - {size}] ^ {entry['output_parity']})) begin",
            f"        errors++;",
            f"        if (errors <= 40) $display(\"SCAN mismatch chain {chain} output cycle %0d value %b\", cycle, scan_out[{chain}]);",
            f"        output_errors[{chain}]++;",
            "      end",
            f"      else if (cycle - {size} == 0) first_output[{chain}] = cycle;",
            "    end",
        ]
    lines += ["  end", ""]
    lines[lines.index("  int errors = 0;") + 1:lines.index("  int errors = 0;") + 1] = [
        "  int state_errors [16] = '{default: 0};", "  int output_errors [16] = '{default: 0};",
        "  int first_output [16] = '{default: -1};"]
    lines += ["  final begin", "    for (int chain = 0; chain < 16; chain++)",
              "      $display(\"SCAN chain %0d first_output %0d state_errors %0d output_errors %0d\", chain, "
              "first_output[chain], state_errors[chain], output_errors[chain]);",
              "  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def write_cell_models(kit_dir, out_dir):
    """The kit ships its cell models for one flavour only, so each is renamed for the flavours in the netlist."""
    paths = []
    sources = [next(kit_dir.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"), None) for group in KIT_MODELS]
    sources.append(kit_dir / "empty.v")
    if None in sources or not all(path.is_file() for path in sources):
        raise CheckError(f"cell models missing in {kit_dir}")
    for flavour in FLAVOURS:
        text = "\n".join(path.read_text() for path in sources)
        path = out_dir / f"cells_{flavour}.v"
        path.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
        paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--kit-models", required=True, type=Path)
    parser.add_argument("--macro-models", required=True, nargs="+", type=Path)
    parser.add_argument("--simulator", required=True, help="command that takes the top's name, then the files")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    name = "scan_shift"
    try:
        args.work.mkdir(parents=True, exist_ok=True)
        chains = read_chains(args.chains)
        netlist = Netlist(args.netlist)
        plan, disagreements = predict(netlist, chains)
        longest = max(len(entry["flops"]) for entry in plan.values())
        length = longest + LEAD
        cycles = longest + length + 2
        print(f"netlist {args.netlist}, chain list {args.chains}")
        print(f"pattern: a walking one and {length - LEAD} LFSR bits ({length} bits), {cycles} shift cycles")
        for disagreement in disagreements:
            print(f"netlist and list differ: {disagreement}")

        testbench = args.work / "scan_shift_tb.sv"
        write_testbench(testbench, netlist, plan, cycles, length)
        models = write_cell_models(args.kit_models, args.work)
        for path in args.macro_models:
            if not path.is_file():
                raise CheckError(f"missing macro model {path}")
        command = shlex.split(args.simulator) + ["scan_shift_tb", str(testbench), *map(str, models),
                                                 *map(str, args.macro_models), str(args.netlist)]
        (args.work / "command.txt").write_text(shlex.join(command) + "\n")
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation did not end in {args.timeout} s")
        (args.work / "sim.log").write_text(run.stdout + run.stderr)

        results = {}
        mismatches = []
        done = False
        for line in run.stdout.splitlines():
            if not line.startswith("SCAN "):
                continue
            match = re.fullmatch(r"SCAN chain (\d+) first_output (-?\d+) state_errors (\d+) output_errors (\d+)", line)
            if match:
                results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
            elif line.startswith("SCAN mismatch "):
                mismatches.append(line[5:])
            elif line == "SCAN done":
                done = True
            else:
                raise CheckError(f"unparsed simulation line: {line}")
        if run.returncode != 0:
            tail = (run.stdout + run.stderr).strip().splitlines()[-5:]
            raise CheckError(f"simulator exit {run.returncode}: {' | '.join(tail)}")
        if not done or sorted(results) != list(range(CHAINS)):
            raise CheckError(f"simulation ended early ({len(results)} chain summaries, done={done})")

        print()
        print("chain  flops  polarity   first out  state errors  output errors")
        failed = []
        for chain, entry in plan.items():
            first, state_errors, output_errors = results[chain]
            size = len(entry["flops"])
            polarity = "inverted" if entry["output_parity"] else "true"
            print(f"{chain:5d}  {size:5d}  {polarity:9s}  {first:9d}  {state_errors:12d}  {output_errors:13d}")
            if state_errors or output_errors or first != size:
                failed.append(chain)
        for mismatch in mismatches[:20]:
            print(mismatch)
        if failed or disagreements:
            reason = []
            if failed:
                reason.append(f"chains {', '.join(map(str, failed))} shift wrongly")
            if disagreements:
                reason.append(f"{len(disagreements)} links differ from the chain list")
            print(f"FAIL {name}: {'; '.join(reason)}")
            return 1
        print(f"PASS {name}")
        return 0
    except (CheckError, NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {name}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
