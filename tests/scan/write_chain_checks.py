#!/usr/bin/env python3
# Scan testbench include from the chain list

import argparse
import json
import re
import sys

PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"scan_shift: {message}")
    sys.exit(1)


def escaped(name):
    return f"\\{name} "


parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--header", required=True)
parser.add_argument("--stubs", required=True)
arguments = parser.parse_args()

# read the chain list
with open(arguments.chains) as handle:
    chain_list = json.load(handle)
chains = sorted(chain_list["chains"], key=lambda chain: chain["index"])
if [chain["index"] for chain in chains] != list(range(16)):
    fail(f"{arguments.chains} does not hold chains 0 to 15")
for chain in chains:
    if chain["length"] != len(chain["flops"]) or not chain["flops"]:
        fail(f"chain {chain['index']} lists {len(chain['flops'])} flops for length {chain['length']}")
    print(f"scan_shift: chain {chain['index']:2d} in the list: {chain['length']} flops, "
          f"{len(chain['lockups'])} lockup latches")

# check that every instance named in the list is in the netlist
with open(arguments.netlist) as handle:
    netlist = handle.read()
instances = {}
for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", netlist, re.MULTILINE):
    cell, instance = match.groups()
    instances[instance.lstrip("\\")] = cell
cells = set(instances.values())
for chain in chains:
    for item in chain["flops"] + chain["lockups"]:
        if item["name"] not in instances:
            fail(f"chain {chain['index']}: {item['name']} is not in {arguments.netlist}")

# find cells without a model: physical cells get an empty one, any other stops the run
defined = set()
for path in arguments.models:
    with open(path) as handle:
        defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE))
missing = sorted(cells - defined - {"module", "input", "output", "inout", "wire", "assign"})
physical = [cell for cell in missing if PHYSICAL_CELLS.match(cell)]
unknown = [cell for cell in missing if not PHYSICAL_CELLS.match(cell)]
if unknown:
    fail(f"no simulation model for {', '.join(unknown)}")
with open(arguments.stubs, "w") as handle:
    for cell in physical:
        handle.write(f"module {cell};\nendmodule\n\n")

# chain constants and per-flop checks
lines = [f"localparam int MAX_LENGTH = {max(chain['length'] for chain in chains)};", ""]
for function, kind, values in (
    ("chain_length", "int", [chain["length"] for chain in chains]),
    ("chain_parity", "logic", [sum(flop["inverts"] for flop in chain["flops"]) % 2 for chain in chains]),
    ("chain_lockups", "int", [len(chain["lockups"]) for chain in chains]),
):
    lines.append(f"function automatic {kind} {function}(input int chain);")
    lines.append("  case (chain)")
    for index, value in enumerate(values):
        lines.append(f"    {index}: return {value};")
    lines.append("    default: return 0;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")

lines.append("task automatic check_flops;")
for chain in chains:
    parity = 0
    parity_at = []
    for position, flop in enumerate(chain["flops"]):
        parity ^= int(flop["inverts"])
        parity_at.append(parity)
        pin = "QN" if flop["inverts"] else "Q"
        lines.append(f"  check_flop({chain['index']}, {position}, 1'b{parity}, dut.{escaped(flop['name'])}.{pin}, "
                     f"\"{flop['name']}\");")

    # A lockup latch is open while the clock is low, so it shows the flop before it.
    for lockup in chain["lockups"]:
        before = lockup["before"]
        if not 0 < before < chain["length"]:
            fail(f"chain {chain['index']}: lockup {lockup['name']} stands at {before}")
        lines.append(f"  check_lockup({chain['index']}, {before - 1}, 1'b{parity_at[before - 1]}, "
                     f"dut.{escaped(lockup['name'])}.Q, \"{lockup['name']}\");")
lines.append("endtask")

with open(arguments.header, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"scan_shift: {sum(chain['length'] for chain in chains)} flop checks written to {arguments.header}")
