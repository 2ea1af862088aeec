#!/usr/bin/env python3
"""Consistency of the hand-off views with each other and with their manifest."""

import hashlib
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
failures = 0


def verdict(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name:<20} {detail}")
    if not ok:
        failures += 1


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


def verilog_ports(text, design):
    module = re.search(rf"\bmodule\s+{design}\b(.*?)\bendmodule\b", text, re.S)
    ports = {}
    if not module:
        return ports
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", module.group(1), re.M):
        direction, high, low, name = match.groups()
        name = name.lstrip("\\")
        if high is None:
            ports[name] = direction
        else:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{index}]"] = direction
    return ports


def compare(name, reference, other):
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
    verdict(name, bool(other) and not (missing or extra or turned), detail)


def main():
    if len(sys.argv) != 3:
        print("usage: check_views.py VIEW_DIR DESIGN", file=sys.stderr)
        return 2
    view_dir, design = sys.argv[1], sys.argv[2]

    # Files against the manifest
    manifest = os.path.join(view_dir, "manifest.txt")
    listed = {}
    if os.path.exists(manifest):
        for line in read(manifest).splitlines():
            if line and not line.startswith("#"):
                digest, name = line.split(maxsplit=1)
                listed[name.lstrip("*")] = digest
    for name in ("lef", "v", "spef", "_SS.lib", "_TT.lib", "_FF.lib", "_func.sdc", "_shift.sdc"):
        file_name = design + ("." + name if not name.startswith("_") else name)
        listed.setdefault(file_name, None)
    for file_name, digest in sorted(listed.items()):
        path = os.path.join(view_dir, file_name)
        if not os.path.exists(path) or os.path.getsize(path) == 0:
            verdict("file", False, f"{file_name} missing or empty")
            continue
        with open(path, "rb") as handle:
            actual = hashlib.sha256(handle.read()).hexdigest()
        verdict("file", digest == actual, f"{file_name} {'matches the manifest' if digest == actual else 'differs from the manifest' if digest else 'not in the manifest'}")
    if failures:
        print(f"views check: {failures} failures")
        return 1

    # Ports and directions, with the abstract as reference
    reference = lef_ports(read(os.path.join(view_dir, f"{design}.lef")))
    verdict("abstract", bool(reference), f"{len(reference)} signal pins")
    compare("netlist", reference, verilog_ports(read(os.path.join(view_dir, f"{design}.v")), design))
    pin_order = {}
    for line in read(os.path.join(view_dir, "pin_order.txt")).splitlines():
        if line.strip() and not line.startswith("#"):
            pin_order[line.split()[0]] = reference.get(line.split()[0], "none")
    compare("pin_order", reference, pin_order)

    # Timing models, each with its own corner's operating point
    library_dir = os.environ.get("LIBRARY_DIR", "")
    for corner in CORNERS:
        text = read(os.path.join(view_dir, f"{design}_{corner}.lib"))
        compare(f"model_{corner}", reference, liberty_ports(text))
        header = liberty_header(text)
        sources = []
        if os.path.exists(os.path.join(library_dir, f"liberty_{corner}.list")):
            sources = read(os.path.join(library_dir, f"liberty_{corner}.list")).split()
        kit = liberty_header(read(sources[0])) if sources else {}
        same_point = bool(kit) and all(header[key] == kit[key] for key in ("nom_voltage", "nom_temperature"))
        verdict(f"corner_{corner}", same_point and header["library"] == f"{design}_{corner}" and header["cell"] == design,
                f"library {header['library']}, cell {header['cell']}, {header['nom_voltage']} V, {header['nom_temperature']} C"
                + ("" if kit else f" (no {corner} library list in '{library_dir}')")
                + ("" if not kit or same_point else f" against {kit['nom_voltage']} V, {kit['nom_temperature']} C"))

    # Parasitics, constraints and layout
    spef = read(os.path.join(view_dir, f"{design}.spef"))
    verdict("spef", f'*DESIGN "{design}"' in spef[:4000], f"{spef.count('*D_NET')} nets")
    for mode in ("func", "shift"):
        sdc = read(os.path.join(view_dir, f"{design}_{mode}.sdc"))
        clocks = re.findall(r"create_clock -name (\S+)", sdc)
        verdict(f"sdc_{mode}", sorted(clocks) == ["clk", "ring_clk"], f"clocks {', '.join(clocks) or 'none'}")
    gds = os.path.join(view_dir, f"{design}.gds")
    if f"{design}.gds" in listed:
        with open(gds, "rb") as handle:
            verdict("gds", handle.read(4) == b"\x00\x06\x00\x02", f"{os.path.getsize(gds)} bytes")

    if failures:
        print(f"views check: {failures} failures")
        return 1
    print("views check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
