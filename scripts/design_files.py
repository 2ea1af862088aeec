#!/usr/bin/env python3
"""Prints the RTL files and include folders of design.json, or rtl/*.sv before it exists."""
import glob
import json
import os
import sys

if os.path.exists("design.json"):
    with open("design.json") as handle:
        design = json.load(handle)
    key = sys.argv[1] if len(sys.argv) > 1 else "files"
    print(" ".join(design.get(key) or []))
elif len(sys.argv) < 2 or sys.argv[1] == "files":
    print(" ".join(sorted(glob.glob("rtl/*.sv"))))
