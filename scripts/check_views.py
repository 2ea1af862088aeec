#!/usr/bin/env python3
"""Consistency of the hand-off views with each other and with their manifest."""

import hashlib
import os
import re
import sys
import tempfile

CORNERS = ("SS", "TT", "FF")
SOURCE_KEYS = ("database", "stage", "run", "commit", "status")


class Checks:
    def __init__(self, quiet=False):
        self.failures = []
        self.quiet = quiet

    def verdict(self, name, ok, detail):
        if not self.quiet:
            print(f"{'PASS' if ok else 'FAIL'} {name:<20} {detail}")
        if not ok:
            self.failures.append(f"{name} {detail}")


def read(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def lef_ports(text):
    ports = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
        body = match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        ports[match.group(1)] = direction.group(1).lower() if direction else "none"
    return ports


def liberty_ports(text):
    ports = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text):
        ports[match.group(1)] = match.group(2)
    return ports


def liberty_buses(text):
    """Declared range of every bus of the cell, from its bus type."""
    types = {}
    for match in re.finditer(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        start = re.search(r"bit_from\s*:\s*(\d+)", match.group(2))
        end = re.search(r"bit_to\s*:\s*(\d+)", match.group(2))
        if start and end:
            types[match.group(1)] = (int(start.group(1)), int(end.group(1)))
    buses = {}
    for match in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?', text):
        buses[match.group(1)] = types.get(match.group(2), (None, None))
    return buses


def liberty_header(text):
    header = {}
    for key in ("nom_voltage", "nom_temperature", "nom_process"):
        match = re.search(rf"\b{key}\s*:\s*([-\d.eE+]+)", text)
        header[key] = float(match.group(1)) if match else None
    name = re.search(r"\blibrary\s*\(\s*\"?([^\")\s]+)", text)
    cell = re.search(r"\bcell\s*\(\s*\"?([^\")\s]+)", text)
    header["library"] = name.group(1) if name else None
    header["cell"] = cell.group(1) if cell else None
    return header


def verilog_module(text, design):
    module = re.search(rf"\bmodule\s+{design}\b(.*?)\bendmodule\b", text, re.S)
    return module.group(1) if module else ""


def verilog_ports(text, design):
    ports = {}
    for direction, name, bits in verilog_declarations(text, design):
        for bit in bits:
            ports[bit] = direction
    return ports


def verilog_declarations(text, design):
    declarations = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;",
                             verilog_module(text, design), re.M):
        direction, high, low, name = match.groups()
        name = name.lstrip("\\")
        if high is None:
            declarations.append((direction, name, [name]))
        else:
            step = 1 if int(high) >= int(low) else -1
            declarations.append((direction, name, [f"{name}[{index}]" for index in range(int(high), int(low) - step, -step)]))
    return declarations


def verilog_buses(text, design):
    buses = {}
    for match in re.finditer(r"^\s*(?:input|output|inout)\s+\[(\d+):(\d+)\]\s+\\?(\S+?)\s*;",
                             verilog_module(text, design), re.M):
        buses[match.group(3)] = (int(match.group(1)), int(match.group(2)))
    return buses


def bit_buses(ports):
    """Range of every bus as its bits give it: (highest, lowest), or None where bits are missing."""
    indices = {}
    for port in ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        if match:
            indices.setdefault(match.group(1), set()).add(int(match.group(2)))
    buses = {}
    for name, found in indices.items():
        whole = found == set(range(min(found), max(found) + 1))
        buses[name] = (max(found), min(found)) if whole else None
    return buses


def compare(checks, name, reference, other):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(port for port in set(reference) & set(other) if reference[port] != other[port])
    detail = f"{len(other)} ports"
    if missing:
        detail += f", {len(missing)} missing (e.g. {missing[0]})"
    if extra:
        detail += f", {len(extra)} extra (e.g. {extra[0]})"
    if turned:
        detail += f", {len(turned)} of another direction (e.g. {turned[0]})"
    checks.verdict(name, bool(other) and not (missing or extra or turned), detail)


def compare_buses(checks, name, reference, other):
    differ = sorted(bus for bus in set(reference) | set(other) if reference.get(bus) != other.get(bus))
    detail = f"{len(other)} buses"
    if differ:
        bus = differ[0]
        shown = [f"[{view[bus][0]}:{view[bus][1]}]" if view.get(bus) else "none or gapped" for view in (other, reference)]
        detail += f", {len(differ)} differ from the abstract (e.g. {bus} {shown[0]} against {shown[1]})"
    checks.verdict(name, bool(other) and not differ, detail)


def manifest_entries(view_dir):
    listed, source = {}, {}
    manifest = os.path.join(view_dir, "manifest.txt")
    if os.path.exists(manifest):
        for line in read(manifest).splitlines():
            if line.startswith("#"):
                match = re.match(r"#\s*([\w ]+?):\s*(.*)", line)
                if match:
                    source[match.group(1)] = match.group(2).strip()
            elif line.strip():
                digest, name = line.split(maxsplit=1)
                listed[name.lstrip("*")] = digest
    return listed, source


def run_checks(view_dir, design, checks):
    # Files against the manifest, and the layout that the views came from
    listed, source = manifest_entries(view_dir)
    missing_keys = [key for key in SOURCE_KEYS if not source.get(key)]
    checks.verdict("source", not missing_keys,
                   f"{source.get('stage', '?')} stage of {source.get('database', '?')}, {source.get('run', '?')}, "
                   f"commit {source.get('commit', '?')}, {source.get('status', '?')}"
                   + (f"; manifest names no {', '.join(missing_keys)}" if missing_keys else ""))
    required = [f"{design}{suffix}" for suffix in
                (".lef", ".v", ".spef", "_SS.lib", "_TT.lib", "_FF.lib", "_func.sdc", "_shift.sdc")]
    required += ["pin_order.txt", "scan_chains.txt", "make_library.tcl", "cells.txt", "port_timing.rst"]
    for file_name in required:
        listed.setdefault(file_name, None)
    for file_name, digest in sorted(listed.items()):
        path = os.path.join(view_dir, file_name)
        if not os.path.exists(path) or os.path.getsize(path) == 0:
            checks.verdict("file", False, f"{file_name} missing or empty")
            continue
        with open(path, "rb") as handle:
            actual = hashlib.file_digest(handle, "sha256").hexdigest()
        checks.verdict("file", digest == actual, f"{file_name} {'matches the manifest' if digest == actual else 'differs from the manifest' if digest else 'not in the manifest'}")
    if checks.failures:
        return

    # Ports, directions and bus ranges, with the abstract as reference
    reference = lef_ports(read(os.path.join(view_dir, f"{design}.lef")))
    buses = bit_buses(reference)
    gapped = sorted(bus for bus, width in buses.items() if width is None)
    checks.verdict("abstract", bool(reference) and not gapped,
                   f"{len(reference)} signal pins, {len(buses)} buses"
                   + (f", {len(gapped)} with bits missing (e.g. {gapped[0]})" if gapped else ""))
    netlist = read(os.path.join(view_dir, f"{design}.v"))
    compare(checks, "netlist", reference, verilog_ports(netlist, design))
    compare_buses(checks, "netlist_buses", buses, verilog_buses(netlist, design))
    pin_order = {}
    for line in read(os.path.join(view_dir, "pin_order.txt")).splitlines():
        if line.strip() and not line.startswith("#"):
            pin_order[line.split()[0]] = reference.get(line.split()[0], "none")
    compare(checks, "pin_order", reference, pin_order)
    compare_buses(checks, "pin_order_buses", buses, bit_buses(pin_order))

    # Timing models, each with its own corner's operating point
    library_dir = os.environ.get("LIBRARY_DIR", "")
    for corner in CORNERS:
        text = read(os.path.join(view_dir, f"{design}_{corner}.lib"))
        ports = liberty_ports(text)
        compare(checks, f"model_{corner}", reference, ports)
        # A bus must hold every bit that its type declares
        declared = liberty_buses(text)
        held = bit_buses(ports)
        compare_buses(checks, f"model_{corner}_buses", buses,
                      {bus: declared[bus] if held.get(bus) == declared[bus] else None for bus in declared})
        header = liberty_header(text)
        sources = []
        if os.path.exists(os.path.join(library_dir, f"liberty_{corner}.list")):
            sources = read(os.path.join(library_dir, f"liberty_{corner}.list")).split()
        kit = liberty_header(read(sources[0])) if sources else {}
        same_point = bool(kit) and all(header[key] == kit[key] for key in ("nom_voltage", "nom_temperature"))
        checks.verdict(f"corner_{corner}", same_point and header["library"] == f"{design}_{corner}" and header["cell"] == design,
                       f"library {header['library']}, cell {header['cell']}, {header['nom_voltage']} V, {header['nom_temperature']} C"
                       + ("" if kit else f" (no {corner} library list in '{library_dir}')")
                       + ("" if not kit or same_point else f" against {kit['nom_voltage']} V, {kit['nom_temperature']} C"))

    # Parasitics, constraints and layout
    with open(os.path.join(view_dir, f"{design}.spef"), encoding="utf-8", errors="replace") as handle:
        head = handle.read(4000)
    checks.verdict("spef", f'*DESIGN "{design}"' in head, "design named in the header")
    for mode in ("func", "shift"):
        sdc = read(os.path.join(view_dir, f"{design}_{mode}.sdc"))
        clocks = re.findall(r"create_clock -name (\S+)", sdc)
        checks.verdict(f"sdc_{mode}", sorted(clocks) == ["clk", "ring_clk"], f"clocks {', '.join(clocks) or 'none'}")
    gds = os.path.join(view_dir, f"{design}.gds")
    if f"{design}.gds" in listed:
        with open(gds, "rb") as handle:
            checks.verdict("gds", handle.read(4) == b"\x00\x06\x00\x02", f"{os.path.getsize(gds)} bytes")


def drop_group(text, kind, name):
    """Text of a Liberty file without one group, with its nested groups."""
    start = text.index(f'{kind}("{name}")')
    start = text.rindex("\n", 0, start) + 1
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[:start] + text[text.index("\n", position) + 1:]
    raise ValueError(f"{kind} {name} has no end")


def selftest(view_dir, design):
    """Each bad copy must fail the check on the item it breaks."""
    checks = Checks(quiet=True)
    run_checks(view_dir, design, checks)
    if checks.failures:
        print(f"FAIL selftest: the views as they are fail: {checks.failures[0]}")
        return 1
    print("PASS selftest  the views as they are pass")

    dropped = "ring_in_valid"
    netlist_bus = "link_in_data"
    cases = [
        (f"{design}_TT.lib", "model_TT ",
         lambda text: drop_group(text, "pin", dropped),
         f"TT model without pin {dropped}"),
        (f"{design}.v", "netlist_buses",
         lambda text: re.sub(rf"^(\s*input\s+)\[287:0\](\s+{netlist_bus}\s*;)", r"\1[286:0]\2", text, count=1, flags=re.M),
         f"netlist with {netlist_bus} declared [286:0]"),
        ("pin_order.txt", "pin_order_buses",
         lambda text: "".join(line for line in text.splitlines(True) if not line.startswith("scan_out[15] ")),
         "pin order without scan_out[15]"),
    ]
    status = 0
    for file_name, expected, change, description in cases:
        with tempfile.TemporaryDirectory(prefix="check_views_") as scratch:
            for entry in os.listdir(view_dir):
                os.symlink(os.path.abspath(os.path.join(view_dir, entry)), os.path.join(scratch, entry))
            changed = change(read(os.path.join(view_dir, file_name)))
            if changed == read(os.path.join(view_dir, file_name)):
                print(f"FAIL selftest  {description}: the copy could not be made")
                status = 1
                continue
            os.remove(os.path.join(scratch, file_name))
            with open(os.path.join(scratch, file_name), "w", encoding="utf-8") as handle:
                handle.write(changed)
            # The manifest is rewritten for the copy, so that only the ports
            # can fail
            digest = hashlib.sha256(changed.encode("utf-8")).hexdigest()
            manifest = os.path.join(scratch, "manifest.txt")
            lines = [re.sub(r"^\S+(\s+\*?)" + re.escape(file_name) + "$", digest + r"\g<1>" + file_name, line)
                     for line in read(manifest).splitlines()]
            os.remove(manifest)
            with open(manifest, "w", encoding="utf-8") as handle:
                handle.write("\n".join(lines) + "\n")
            checks = Checks(quiet=True)
            run_checks(scratch, design, checks)
            caught = [failure for failure in checks.failures if failure.startswith(expected)]
            if caught:
                print(f"PASS selftest  {description} fails: {caught[0]}")
            else:
                print(f"FAIL selftest  {description} was not caught (failures: {checks.failures or 'none'})")
                status = 1
    print("views selftest: " + ("all passed" if status == 0 else "failed"))
    return status


def main():
    arguments = sys.argv[1:]
    mode_selftest = arguments[:1] == ["--selftest"]
    if mode_selftest:
        arguments = arguments[1:]
    if len(arguments) != 2:
        print("usage: check_views.py [--selftest] VIEW_DIR DESIGN", file=sys.stderr)
        return 2
    view_dir, design = arguments
    if mode_selftest:
        return selftest(view_dir, design)
    checks = Checks()
    run_checks(view_dir, design, checks)
    if checks.failures:
        print(f"views check: {len(checks.failures)} failures")
        return 1
    print("views check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
