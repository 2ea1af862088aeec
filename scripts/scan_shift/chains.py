#!/usr/bin/env python3
"""Reads the chain report and the placed netlist, and writes the bench's plusargs."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", help="scan_chains.rpt of the flow")
parser.add_argument("netlist", help="placed netlist in Verilog")
parser.add_argument("models", help="cell models the simulator reads")
parser.add_argument("out_dir", help="folder for plusargs.f and stubs.v")
parser.add_argument("--compared", type=int, default=4096, help="bits compared on each chain")
args = parser.parse_args()

problems = []

# Chains of the report
header = re.compile(r"^chain (\d+) (\S+) (\d+) (\S+)$")
member = re.compile(r"^(\d+) (\S+) ([01])$")
chains = {}
members = {}
with open(args.report) as report:
    for number, line in enumerate(report, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if match := header.match(line):
            chain, clock, length, end_cell = match.groups()
            chains[int(chain)] = (clock, int(length), end_cell)
        elif match := member.match(line):
            chain, _, polarity = match.groups()
            count, last_polarity = members.get(int(chain), (0, None))
            if last_polarity is not None and int(polarity) == last_polarity:
                problems.append(f"report line {number}: polarity does not alternate on chain {chain}")
            members[int(chain)] = (count + 1, int(polarity))
        else:
            problems.append(f"report line {number}: not understood: {line[:80]}")

if not chains:
    problems.append("report lists no chains")
if sorted(chains) != list(range(len(chains))):
    problems.append(f"report chains are not numbered from 0: {sorted(chains)}")
for chain, (clock, length, end_cell) in sorted(chains.items()):
    listed = members.get(chain, (0, None))[0]
    if listed != length:
        problems.append(f"chain {chain}: header length {length}, {listed} flops listed")
    if clock not in ("clk", "ring_clk"):
        problems.append(f"chain {chain}: unknown clock {clock}")
    if not re.match(r"^(INV|BUF)x", end_cell):
        problems.append(f"chain {chain}: end cell {end_cell} is neither an inverter nor a buffer")

# Netlist: scan port width, scan flops and the cells that need a model
instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
scan_width = None
scan_flops = 0
cell_types = {}
with open(args.netlist) as netlist:
    for line in netlist:
        if scan_width is None and (match := re.match(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", line)):
            scan_width = int(match.group(1)) + 1
            continue
        match = instance.match(line)
        if not match or match.group(1) in keywords:
            continue
        cell, _, rest = match.groups()
        has_pins = not rest.strip().startswith(")")
        cell_types[cell] = cell_types.get(cell, False) or has_pins
        if cell.startswith("SDF"):
            scan_flops += 1

if scan_width != len(chains):
    problems.append(f"netlist has {scan_width} scan inputs, report {len(chains)} chains")
total = sum(length for _, length, _ in chains.values())
if scan_flops != total:
    problems.append(f"netlist has {scan_flops} scan flops, the chains hold {total}")

# Cells without a model: those without pins get an empty one, others fail
with open(args.models) as models:
    modelled = set(re.findall(r"^\s*module\s+([A-Za-z0-9_]+)", models.read(), re.M))
modelled.update({"fakeram7_64x256", "fakeram_256x64", "fakeram7_256x32"})
stubs = []
for cell, has_pins in sorted(cell_types.items()):
    if cell in modelled:
        continue
    if has_pins:
        problems.append(f"no model for {cell}")
    else:
        stubs.append(cell)

if problems:
    for problem in problems:
        print(f"chains: {problem}")
    sys.exit(1)

with open(f"{args.out_dir}/stubs.v", "w") as out:
    for cell in stubs:
        out.write(f"module {cell}();\nendmodule\n")

with open(f"{args.out_dir}/plusargs.f", "w") as out:
    out.write(f"+compared={args.compared}\n")
    for chain, (clock, length, end_cell) in sorted(chains.items()):
        # Every flop inverts, and an inverter at the end undoes an odd count
        invert = (length % 2) ^ end_cell.startswith("INV")
        out.write(f"+length{chain}={length} +ring{chain}={int(clock == 'ring_clk')} +invert{chain}={invert}\n")

print(f"chains: {len(chains)} chains, {total} scan flops, {len(stubs)} empty models ({' '.join(stubs)})")
