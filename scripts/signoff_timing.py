#!/usr/bin/env python3
"""Setup and hold figures by mode and corner from a sign-off run's timing folder.

usage: signoff_timing.py SIGNOFF_OUT [FLOW_TIMING_RPT]

Reads the endpoint slacks that sign-off writes (timing/MODE/CORNER/sta.tsv)
and prints a reStructuredText table: WNS and TNS of setup, the worst hold
slack and the start and end of each worst path. A missing mode or corner, a
file without slack rows or a line that does not parse stops the script with
an error, so a table is never written from part of a run.
"""

import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def read_slacks(path):
    setup = []
    hold = []
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                sys.exit(f"{path}:{number}: unexpected slack line")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                sys.exit(f"{path}:{number}: slack is not a number")
            row = (slack, fields[6], fields[5])
            (setup if fields[1] == "max" else hold).append(row)
    if not setup or not hold:
        sys.exit(f"{path}: no setup or no hold slacks")
    return setup, hold


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__.strip().splitlines()[2])
    timing = Path(sys.argv[1]) / "timing"
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            path = timing / mode / corner / "sta.tsv"
            if not path.is_file():
                sys.exit(f"missing {path}")
            setup, hold = read_slacks(path)
            worst_setup = min(setup)
            worst_hold = min(hold)
            tns = sum(slack for slack, _, _ in setup if slack < 0)
            rows.append((mode, corner, worst_setup, tns, worst_hold))

    header = ("Mode", "Corner", "WNS (ps)", "TNS (ps)", "Hold (ps)", "Worst setup path", "Worst hold path")
    table = []
    for mode, corner, setup, tns, hold in rows:
        table.append((mode, corner, f"{setup[0]:+.1f}", f"{tns:.1f}", f"{hold[0]:+.1f}",
                      f"{setup[1]} to {setup[2]}", f"{hold[1]} to {hold[2]}"))
    widths = [max(len(str(item)) for item in column) for column in zip(header, *table)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip())
    print(rule)
    for line in table:
        print("  ".join(item.ljust(width) for item, width in zip(line, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
