#!/usr/bin/env python3
"""Copy a flat netlist with the named output ports turned into inner wires."""
import re
import sys

if len(sys.argv) < 4:
    sys.exit("usage: drop_output.py IN.v OUT.v PORT [PORT ...]")
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()

for port in ports:
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header or not re.search(rf"\b{port}\b", header.group(1)):
        sys.exit(f"drop_output.py: port {port} is not in the module header")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){port}\s*;", rf"wire\1{port};", text)
    if count != 1:
        sys.exit(f"drop_output.py: found {count} declarations of output {port}")

open(target, "w").write(text)
