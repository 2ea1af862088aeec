#!/usr/bin/env python3
"""Timing at the ports of the block's timing models, as reStructuredText."""

import argparse
import bisect
import re
import sys
import textwrap

CORNERS = ("SS", "TT", "FF")
BEGIN = ".. begin generated port timing"
END = ".. end generated port timing"
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse_liberty(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1]
        if following == ":":
            end = tokens.index(";", position + 2)
            stack[-1].attributes[name] = unquote(" ".join(tokens[position + 2:end]))
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position + 2)
            args = [unquote(token) for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes[name] = args
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise ValueError(f"{path}: cannot read the Liberty near token {position} ({token!r})")
    return root.groups[0]


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


class Table:
    """A lookup table with its template's variables, read at a given point."""

    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar")
        self.variables = []
        self.indices = []
        for number in (1, 2):
            variable = template.attributes.get(f"variable_{number}") if template else None
            if variable is None:
                break
            index = group.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
            self.variables.append(variable)
            self.indices.append(numbers(index[0]))
        self.values = [numbers(row) for row in group.attributes["values"]]

    def at(self, point):
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            row = self.values[0]
            return interpolate(self.indices[0], row, point[self.variables[0]])
        column = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indices[0], column, point[self.variables[0]])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[position], index[position + 1]
    return values[position] + (values[position + 1] - values[position]) * (x - x0) / (x1 - x0)


def port_group(name):
    base = name.split("[")[0]
    axi = re.match(r"([sm]_axi)_(aw|ar|w|b|r)", base)
    if axi:
        return f"{axi.group(1)}_{axi.group(2)}*"
    if base.startswith("ring_in_"):
        return "ring_in_*"
    if base.startswith("ring_out_"):
        return "ring_out_*"
    return base


def read_model(path, point):
    library = parse_liberty(path)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cell = library.find("cell")[0]
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.find("pin"))
    arcs = []
    for pin in pins:
        if not pin.find("timing"):
            arcs.append((pin.args[0], "", "none", False, []))
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            early = "sdf_cond" in timing.attributes
            values = [Table(table, templates).at(point) for table in timing.groups
                      if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if values:
                arcs.append((pin.args[0], timing.attributes.get("related_pin", ""), kind, early, values))
    return arcs


def summarize(models):
    """Worst figures by port group and clock: {(kind, group, clock): {corner: value}}."""
    rows = {}
    counts = {}
    for corner, arcs in models.items():
        for pin, related, kind, early, values in arcs:
            if kind == "none":
                counts.setdefault(("none", pin, ""), set()).add(corner)
                continue
            if kind == "setup_rising":
                key, value, pick = ("input", "setup"), max(values), max
            elif kind == "hold_rising":
                key, value, pick = ("input", "hold"), max(values), max
            elif kind == "rising_edge":
                key = ("output", "min" if early else "max")
                value, pick = (min(values), min) if early else (max(values), max)
            elif kind == "combinational":
                key = ("through", "min" if early else "max")
                value, pick = (min(values), min) if early else (max(values), max)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                key = ("clock", kind[:3])
                value, pick = (min(values), min) if kind.startswith("min") else (max(values), max)
                related = pin
            else:
                continue
            group = port_group(pin) if key[0] != "through" else f"{related} to {port_group(pin)[:5]}_*"
            row = rows.setdefault((key[0], group, related), {})
            cell = (corner, key[1])
            row[cell] = value if cell not in row else pick(row[cell], value)
            counts.setdefault((key[0], group, related), set()).add(pin)
    return rows, counts


def table(header, lines):
    widths = [max(len(str(line[column])) for line in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(f"{cell:<{width}}" for cell, width in zip(line, widths)).rstrip() for line in lines]
    return "\n".join(text + [rule])


def figure(value):
    return "\\-" if value is None else f"{value:,.1f}"


INTERFACES = ("clk", "s_axi", "m_axi", "link", "ring", "scan", "test", "rst")
CHANNELS = ("aw", "w", "b", "ar", "r")


def order(group):
    name = group.split(" to ")[-1]
    interface = next((number for number, prefix in enumerate(INTERFACES) if name.startswith(prefix)), len(INTERFACES))
    channel = re.match(r"[sm]_axi_(aw|ar|w|b|r)", name)
    return (group.split(" to ")[0] if " to " in group else "", interface,
            CHANNELS.index(channel.group(1)) if channel else 0, name)


def label(group, pins):
    """The group's pattern, or its only pin."""
    if len(pins) == 1:
        (pin,) = pins
        return f"``{pin}``"
    bits = [re.fullmatch(r"(\w+)\[(\d+)\]", pin) for pin in pins]
    if all(bits) and len({bit.group(1) for bit in bits}) == 1:
        indices = sorted(int(bit.group(2)) for bit in bits)
        if indices == list(range(indices[0], indices[-1] + 1)):
            return f"``{bits[0].group(1)}[{indices[-1]}:{indices[0]}]``"
    return f"``{group}``"


def section(kind, columns, rows, counts):
    keys = sorted((key for key in rows if key[0] == kind), key=lambda key: (order(key[1]), key[2]))
    header = [f"{corner} {column}" for corner in CORNERS for column in columns]
    lines = []
    for key in keys:
        row = rows[key]
        figures = [figure(row.get((corner, column))) for corner in CORNERS for column in columns]
        if kind == "through":
            start = key[1].split(" to ")[0]
            lines.append([f"``{start}`` to {label(key[1].split(' to ')[1], counts[key])}", len(counts[key])] + figures)
        elif kind == "clock":
            lines.append([f"``{key[2]}``"] + figures)
        else:
            lines.append([label(key[1], counts[key]), f"``{key[2]}``", len(counts[key])] + figures)
    if kind == "through":
        header = ["Path", "Pins"] + header
    elif kind == "clock":
        header = ["Clock"] + header
    else:
        header = ["Ports", "Clock", "Pins"] + header
    return table(header, lines)


def render(models, options):
    rows, counts = summarize(models)
    point = (f"{options.transition:g} ps of transition on the clock and data pins and "
             f"{options.load:g} fF on the outputs")
    source = f"the views of {options.run}"
    if options.commit:
        source += f" (commit {options.commit})"
    if options.status:
        source += f", the {options.status}"
    parts = [
        f"Generated by ``scripts/port_timing.py`` from {source}. Every figure is "
        f"in ps, read from the timing models at {point}, and is the worst of the "
        "group's pins and of rise and fall.",
        "Inputs: setup is the time that data must arrive before the clock edge at "
        "the clock port, and hold the time that it must stay after it. A negative "
        "setup means that data may arrive after the edge, because the block's own "
        "clock tree delays the capturing registers. The block's SDC bounds the "
        "paths of the resets, ``scan_in`` and ``scan_out`` with ``set_max_delay`` "
        "instead of timing them against a clock, and the models leave out the "
        "bounds given with ``-to`` or ``-through``, so the rows of those ports can "
        "be tighter than the block needs.",
        section("input", ("setup", "hold"), rows, counts),
        "Without any arc in the models: "
        + ", ".join(f"``{key[1]}``" for key in sorted(key for key in counts if key[0] == "none")) + ".",
        "Outputs: the latest (max) and earliest (min) clock-to-output delay from "
        "the clock edge at the clock port.",
        section("output", ("max", "min"), rows, counts),
        "Paths from the resets to outputs through gates alone (no register), "
        "max and min:",
        section("through", ("max", "min"), rows, counts),
        "Clock tree paths of the models, from the clock port to the registers, "
        "min and max:",
        section("clock", ("min", "max"), rows, counts),
    ]
    return "\n\n".join(part if part.startswith("=") else textwrap.fill(part, 76) for part in parts) + "\n"


def splice(document, generated):
    with open(document, encoding="utf-8") as handle:
        text = handle.read()
    with open(generated, encoding="utf-8") as handle:
        body = handle.read().strip("\n")
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        print(f"{document}: no single '{BEGIN}' ... '{END}' block", file=sys.stderr)
        return 1
    head, rest = text.split(BEGIN, 1)
    tail = rest.split(END, 1)[1]
    with open(document, "w", encoding="utf-8") as handle:
        handle.write(f"{head}{BEGIN}\n\n{body}\n\n{END}{tail}")
    print(f"{document}: port timing replaced from {generated}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="*", help="SS, TT and FF models, in that order")
    parser.add_argument("-o", "--output", help="reStructuredText file to write")
    parser.add_argument("--run", default="an unnamed layout run", help="layout run that the views come from")
    parser.add_argument("--commit", default="", help="commit of the flow that built the layout")
    parser.add_argument("--status", default="", help="whether the layout is signed off")
    parser.add_argument("--transition", type=float, default=20.0, help="clock and data transition, ps")
    parser.add_argument("--load", type=float, default=5.0, help="output load, fF")
    parser.add_argument("--splice", metavar="DOCUMENT",
                        help="replace the generated block of DOCUMENT with the one file given")
    options = parser.parse_args()

    if options.splice:
        if len(options.models) != 1:
            parser.error("--splice takes the generated file alone")
        return splice(options.splice, options.models[0])
    if len(options.models) != len(CORNERS):
        parser.error("give the SS, TT and FF models")

    point = {
        "related_pin_transition": options.transition,
        "constrained_pin_transition": options.transition,
        "input_net_transition": options.transition,
        "total_output_net_capacitance": options.load,
    }
    models = {corner: read_model(path, point) for corner, path in zip(CORNERS, options.models)}
    for corner, arcs in models.items():
        if not any(arc[2] in ("setup_rising", "rising_edge") for arc in arcs):
            print(f"{corner} model: no setup or clock-to-output arc", file=sys.stderr)
            return 1
    text = render(models, options)
    if options.output:
        with open(options.output, "w", encoding="utf-8") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
