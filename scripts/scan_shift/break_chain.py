#!/usr/bin/env python3
"""Writes a copy of a placed netlist with one chain broken, to see the shift check fail."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", help="scan_chains.rpt that belongs to the netlist")
parser.add_argument("netlist", help="placed netlist in Verilog")
parser.add_argument("output", help="broken copy")
fault = parser.add_mutually_exclusive_group(required=True)
fault.add_argument("--drop", type=int, metavar="CHAIN", help="bypass the middle flop of CHAIN")
fault.add_argument("--swap", type=int, nargs=2, metavar="CHAIN", help="swap the SI nets of the middle flops")
args = parser.parse_args()

# Flops of each chain in shift order
order = {}
with open(args.report) as report:
    for line in report:
        if match := re.match(r"^(\d+) (\S+) [01]$", line.strip()):
            order.setdefault(int(match.group(1)), []).append(match.group(2))

text = open(args.netlist).read()


def block(name):
    """Span of an instance's connection list."""
    escaped = re.escape("\\" + name) if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else re.escape(name)
    match = re.search(r"^\s*SDF\w+\s+" + escaped + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"break_chain: flop {name} not found")
    return match.span(1)


def pin_net(name, pin):
    start, end = block(name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"break_chain: {name} has no {pin} connection")
    return match.group(1)


def set_pin(name, pin, net):
    global text
    start, end = block(name)
    body = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end], count=1)
    text = text[:start] + body + text[end:]


if args.drop is not None:
    flops = order[args.drop]
    middle = len(flops) // 2
    victim, follower = flops[middle], flops[middle + 1]
    set_pin(follower, "SI", pin_net(victim, "SI"))
    print(f"break_chain: chain {args.drop} bypasses {victim}")
else:
    first, second = (order[chain][len(order[chain]) // 2] for chain in args.swap)
    first_net, second_net = pin_net(first, "SI"), pin_net(second, "SI")
    set_pin(first, "SI", second_net)
    set_pin(second, "SI", first_net)
    print(f"break_chain: SI of {first} and {second} swapped")

with open(args.output, "w") as out:
    out.write(text)
