#!/usr/bin/env python3
# Pin table of the abstract
import argparse
import collections
import json
import re
import shlex
import sys
import textwrap
from pathlib import Path

CHANNELS = 32
CHANNELS_PER_NOTCH_EDGE = 16
NOTCH_CORNER_PIN = "clk_hit"
SUPPLY_USES = ("POWER", "GROUND")
TOLERANCE_UM = 0.001
EDGE_NAMES = {
    "notch_top": "notch top",
    "notch_right": "notch right",
    "top": "top",
    "right": "right",
    "bottom": "bottom",
    "left": "left",
}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "OUTPUT TRISTATE": "out"}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []
        self.edge = None

    def box(self):
        return (
            min(shape[1] for shape in self.shapes),
            min(shape[2] for shape in self.shapes),
            max(shape[3] for shape in self.shapes),
            max(shape[4] for shape in self.shapes),
        )

    def centre(self):
        left, bottom, right, top = self.box()
        return (left + right) / 2.0, (bottom + top) / 2.0

    def layers(self):
        return sorted({shape[0] for shape in self.shapes})


def progress(text):
    print(f"pin-table: {text}", flush=True)


def near(a, b):
    return abs(a - b) <= TOLERANCE_UM


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def matching_parenthesis(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


def read_rtl_ports(design_path):
    """Return the top module's name, its source and its port bits in declaration order."""
    design = json.loads(Path(design_path).read_text())
    top = design["top"]
    root = Path(design_path).parent
    for name in design["files"]:
        source = strip_comments((root / name).read_text())
        found = re.search(rf"\bmodule\s+{re.escape(top)}\b", source)
        if found:
            break
    else:
        raise SystemExit(f"FAIL module {top} is in none of the files of {design_path}")

    # skip the parameter list, then take the port list
    position = found.end()
    parameters = re.match(r"\s*#\s*\(", source[position:])
    if parameters:
        position = matching_parenthesis(source, position + parameters.end() - 1) + 1
    opening = source.index("(", position)
    port_list = source[opening + 1:matching_parenthesis(source, opening)]

    declaration = re.compile(
        r"^(?:(input|output|inout)\s+)?(?:(?:wire|logic|reg|var)\s+)?(?:(?:signed|unsigned)\s+)?"
        r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)$"
    )
    bits = []
    direction = None
    width = None
    for item in port_list.split(","):
        item = " ".join(item.split())
        parsed = declaration.match(item)
        if not parsed:
            raise SystemExit(f"FAIL cannot read port declaration '{item}' of {top} in {name}")
        if parsed.group(1):
            direction = parsed.group(1)
            width = (int(parsed.group(2)), int(parsed.group(3))) if parsed.group(2) else None
        port = parsed.group(4)
        if width is None:
            bits.append((port, direction))
        else:
            low, high = min(width), max(width)
            bits.extend((f"{port}[{index}]", direction) for index in range(low, high + 1))
    return top, name, bits


def numbers(words):
    values = []
    for word in words:
        try:
            values.append(float(word))
        except ValueError:
            continue
    return values


def read_lef(path):
    """Return the macro's name, size, pins and obstruction shapes."""
    macro = None
    size = None
    pins = {}
    obstructions = []
    pin = None
    section = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO" and macro is None:
            macro = words[1]
        elif keyword == "SIZE" and section is None:
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and section is None:
            pin = Pin(words[1])
            pins[pin.name] = pin
            section = "pin"
        elif keyword == "OBS" and section is None:
            section = "obs"
        elif keyword == "PORT" and section == "pin":
            section = "port"
        elif keyword == "END":
            if section == "pin" and len(words) > 1 and words[1] == pin.name:
                section = None
            elif section == "port":
                section = "pin"
            elif section == "obs":
                section = None
        elif keyword == "DIRECTION" and section == "pin":
            pin.direction = " ".join(word for word in words[1:] if word != ";")
        elif keyword == "USE" and section == "pin":
            pin.use = words[1]
        elif keyword == "LAYER" and section in ("port", "obs"):
            layer = words[1]
        elif keyword in ("RECT", "POLYGON") and section in ("port", "obs"):
            values = numbers(word for word in words[1:] if word != "MASK")
            if keyword == "RECT" and len(values) > 4:
                values = values[-4:]
            shape = (layer, min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            if section == "port":
                pin.shapes.append(shape)
            else:
                obstructions.append(shape)
    if macro is None or size is None:
        raise SystemExit(f"FAIL {path} holds no macro with a size")
    return macro, size, pins, obstructions


def find_notch(obstructions):
    """Take the notch as the rectangle at the origin that most layers obstruct."""
    corners = collections.Counter(
        (shape[3], shape[4]) for shape in obstructions if near(shape[1], 0.0) and near(shape[2], 0.0)
    )
    if not corners:
        return None
    corner, layers = corners.most_common(1)[0]
    return corner if layers >= 2 else None


def find_edge(pin, size, notch):
    """Name the outline edge that the pin's shape touches, or None."""
    width, height = size
    notch_width, notch_height = notch
    left, bottom, right, top = pin.box()
    if near(top, height):
        return "top"
    if near(right, width):
        return "right"
    if near(bottom, 0.0) and left >= notch_width - TOLERANCE_UM:
        return "bottom"
    if near(left, 0.0) and bottom >= notch_height - TOLERANCE_UM:
        return "left"
    if near(bottom, notch_height) and right <= notch_width + TOLERANCE_UM:
        return "notch_top"
    if near(left, notch_width) and top <= notch_height + TOLERANCE_UM:
        return "notch_right"
    return None


def notch_order():
    names = []
    for channel in range(CHANNELS):
        if channel == CHANNELS_PER_NOTCH_EDGE:
            names.append(NOTCH_CORNER_PIN)
        names.append(f"tdc_strobe[{channel}]")
        names.append(f"tdc_lead[{channel}]")
        names.extend(f"tdc_fine[{5 * channel + bit}]" for bit in range(5))
    return names


def position_along_notch(pin, notch):
    x, y = pin.centre()
    if pin.edge == "notch_top":
        return x
    return notch[0] + (notch[1] - y)


def position_along_edge(pin):
    x, y = pin.centre()
    return {"top": x, "bottom": x, "right": -y, "left": -y}[pin.edge]


def format_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def signal_row(pin):
    x, y = pin.centre()
    direction = DIRECTIONS.get(pin.direction, pin.direction.lower())
    return [f"``{pin.name}``", direction, ", ".join(pin.layers()), EDGE_NAMES[pin.edge], f"{x:.3f}", f"{y:.3f}"]


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of the block's abstract LEF.")
    parser.add_argument("lef", help="abstract LEF of the block")
    parser.add_argument("output", nargs="?", default="doc/pins.rst", help="table to write")
    parser.add_argument("--design", default="design.json", help="design file naming the top module and RTL")
    arguments = parser.parse_args()
    command = "python3 " + shlex.join(sys.argv)

    # read the RTL ports and the abstract
    top, source, port_bits = read_rtl_ports(arguments.design)
    progress(f"{len(port_bits)} port bits of {top} in {source}")
    macro, size, pins, obstructions = read_lef(arguments.lef)
    signals = [pin for pin in pins.values() if pin.use not in SUPPLY_USES]
    supplies = [pin for pin in pins.values() if pin.use in SUPPLY_USES]
    progress(f"{len(signals)} signal and {len(supplies)} supply pins of {macro} in {arguments.lef}")
    failures = []

    # check geometry and the port list
    for pin in pins.values():
        if not pin.shapes:
            failures.append(f"pin {pin.name} has no geometry")
    port_names = {name for name, _ in port_bits}
    for name, _ in port_bits:
        if name not in pins:
            failures.append(f"port {name} of {top} has no pin")
    for pin in signals:
        if pin.name not in port_names:
            failures.append(f"pin {pin.name} is no port of {top}")
    progress(f"checked {len(port_bits)} port bits against the pins")

    # place each pin on an edge of the L
    notch = find_notch(obstructions)
    if notch is None:
        failures.append(f"no notch obstruction at the origin in {arguments.lef}")
    else:
        for pin in signals:
            if pin.shapes:
                pin.edge = find_edge(pin, size, notch)
                if pin.edge is None:
                    left, bottom, right, top_edge = pin.box()
                    failures.append(
                        f"pin {pin.name} at ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {top_edge:.3f}) "
                        f"lies on no edge of the outline"
                    )

    # check the order along the notch
    notch_pins = sorted(
        (pin for pin in signals if pin.edge in ("notch_top", "notch_right")),
        key=lambda pin: position_along_notch(pin, notch),
    )
    if notch is not None:
        expected = notch_order()
        found = [pin.name for pin in notch_pins]
        for index, (name, wanted) in enumerate(zip(found, expected)):
            if name != wanted:
                failures.append(f"notch pin {index} along the notch is {name}, {wanted} expected")
                break
        else:
            if len(found) != len(expected):
                failures.append(f"{len(found)} pins on the notch, {len(expected)} expected")
        progress(f"checked the order of {len(found)} pins along the notch")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}", file=sys.stderr)
        plural = "" if len(failures) == 1 else "s"
        print(f"pin-table: {len(failures)} failure{plural}, {arguments.output} not written", file=sys.stderr)
        return 1

    # order the other pins by edge
    edge_rank = {"top": 0, "right": 1, "bottom": 2, "left": 3}
    other_pins = sorted(
        (pin for pin in signals if pin.edge in edge_rank),
        key=lambda pin: (edge_rank[pin.edge], position_along_edge(pin)),
    )
    counts = collections.Counter(pin.edge for pin in signals)

    # write the table
    edge_counts = [f"{counts[edge]} on the {EDGE_NAMES[edge]} edge" for edge in EDGE_NAMES if counts[edge]]
    edge_counts[0] = edge_counts[0].replace(" on ", " lie on ", 1)
    if len(edge_counts) > 1:
        edge_counts[-2:] = [f"{edge_counts[-2]} and {edge_counts[-1]}"]
    summary = (
        f"The abstract ``{Path(arguments.lef).name}`` gives the block as {size[0]:g} x {size[1]:g} um, with "
        f"a notch of {notch[0]:g} x {notch[1]:g} um at the lower-left corner. Positions are pin centres in "
        "um from that corner. The notch pins come first, from the notch's left end along its top edge to "
        "the inner corner and then down its right edge. The other pins follow by edge, each edge from left "
        f"to right or from top to bottom. Of the {len(signals)} signal pins, "
        + ", ".join(edge_counts) + "."
    )
    lines = [
        ".. Generated by scripts/pin_table.py from the block's abstract LEF with the command",
        f"   {command}",
        "   Write it again with make pin-table after a floorplan change, and do not edit it by hand.",
        "",
        "fretsaw-TRM pin table",
        "=====================",
        "",
        *textwrap.wrap(summary, width=100),
        "",
        "Signal pins",
        "-----------",
        "",
    ]
    rows = [signal_row(pin) for pin in notch_pins + other_pins]
    lines += format_table(["Pin", "Dir", "Layer", "Edge", "x (um)", "y (um)"], rows)
    lines += ["", "Supply pins", "-----------", ""]
    supply_rows = []
    for pin in supplies:
        left, bottom, right, top_edge = pin.box()
        supply_rows.append([
            f"``{pin.name}``", pin.use.lower(), ", ".join(pin.layers()), str(len(pin.shapes)),
            f"{left:.3f}, {bottom:.3f} to {right:.3f}, {top_edge:.3f}",
        ])
    lines += format_table(["Pin", "Use", "Layer", "Shapes", "Extent (um)"], supply_rows)
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    progress(f"wrote {len(rows)} signal and {len(supply_rows)} supply pins to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
