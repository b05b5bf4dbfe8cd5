#!/usr/bin/env python3
# ==========================================================================
# pin_table.py: pin positions and layers from a final DEF
# ==========================================================================

import argparse
import csv
import os
import re
import sys
import textwrap
from collections import OrderedDict

EDGES = ("west", "east", "north", "south")

UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
PINS = re.compile(r"^PINS (\d+) ;")
PIN_START = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*)$")
DIRECTION = re.compile(r"\+ DIRECTION (INPUT|OUTPUT|INOUT)")
USE = re.compile(r"\+ USE (\w+)")
LAYER = re.compile(r"^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"^\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def stop(text):
    sys.exit(f"pin_table: {text}")


# --------------------------------------------------------------------------
# DEF reader
# --------------------------------------------------------------------------

def read_def(path):
    """Units, die box and the pins of the PINS section, in DEF order."""
    units = None
    die = None
    declared = None
    pins = []
    pin = None
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not inside:
                if units is None and (match := UNITS.match(line)):
                    units = int(match.group(1))
                elif die is None and (match := DIE.match(line)):
                    die = tuple(int(value) for value in match.groups())
                elif match := PINS.match(line):
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            if match := PIN_START.match(line):
                if pin is not None:
                    stop(f"line {number}: pin {match.group(1)} starts before {pin['name']} ends")
                rest = match.group(3)
                direction = DIRECTION.search(rest)
                use = USE.search(rest)
                pin = {"name": match.group(1), "direction": direction.group(1) if direction else None,
                       "use": use.group(1) if use else "SIGNAL", "shapes": [], "place": None}
                continue
            if pin is None:
                stop(f"line {number}: cannot read '{line.strip()}' outside a pin")
            if line.strip() == "+ PORT":
                continue
            if match := LAYER.match(line):
                layer = match.group(1)
                x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
                pin["shapes"].append((layer, x0, y0, x1, y1))
                continue
            if match := PLACE.match(line):
                if match.group(4) != "N":
                    stop(f"line {number}: pin {pin['name']} has orientation {match.group(4)}, only N is read")
                pin["place"] = (int(match.group(2)), int(match.group(3)))
                pins.append(pin)
                pin = None
                continue
            stop(f"line {number}: cannot read '{line.strip()}' in pin {pin['name']}")
    if units is None or die is None:
        stop(f"{path} has no UNITS or DIEAREA line")
    if declared is None:
        stop(f"{path} has no PINS section")
    if pin is not None:
        stop(f"pin {pin['name']} has no placement")
    if len(pins) != declared:
        stop(f"PINS declares {declared} pins and {len(pins)} were read")
    return units, die, pins


# --------------------------------------------------------------------------
# Pin geometry
# --------------------------------------------------------------------------

def locate(pin, units, die):
    """Edge, layer and centre in um of a signal pin with one shape."""
    if len(pin["shapes"]) != 1:
        stop(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes, one is expected")
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    px, py = pin["place"]
    centre_x = px + (x0 + x1) / 2
    centre_y = py + (y0 + y1) / 2
    distance = {
        "west": centre_x - die[0],
        "east": die[2] - centre_x,
        "south": centre_y - die[1],
        "north": die[3] - centre_y,
    }
    edge = min(distance, key=distance.get)
    if distance[edge] > max(abs(x1 - x0), abs(y1 - y0)):
        stop(f"pin {pin['name']} lies {distance[edge] / units:.3f} um inside the {edge} edge")
    return {
        "name": pin["name"],
        "direction": pin["direction"].lower(),
        "edge": edge,
        "layer": layer,
        "x": centre_x / units,
        "y": centre_y / units,
        "width": abs(x1 - x0) / units,
        "height": abs(y1 - y0) / units,
    }


def along(row):
    return row["y"] if row["edge"] in ("west", "east") else row["x"]


def groups_of(rows):
    """Buses and single pins, each on one edge, layer and direction."""
    groups = OrderedDict()
    for row in rows:
        match = BIT.match(row["name"])
        bus, index = (match.group(1), int(match.group(2))) if match else (row["name"], None)
        key = (bus, row["edge"], row["layer"], row["direction"])
        groups.setdefault(key, []).append((index, along(row)))
    summary = []
    for (bus, edge, layer, direction), members in groups.items():
        positions = [position for _, position in members]
        indices = [index for index, _ in members if index is not None]
        if indices and len(indices) != len(members):
            stop(f"{bus} mixes single and indexed pins on the {edge} edge")
        if indices:
            ordered = [index for index, _ in sorted(members, key=lambda item: item[1])]
            if ordered == sorted(ordered):
                order = "ascending"
            elif ordered == sorted(ordered, reverse=True):
                order = "descending"
            else:
                order = "mixed"
            name = f"{bus}[{max(indices)}:{min(indices)}]" if len(indices) > 1 else f"{bus}[{indices[0]}]"
        else:
            order = ""
            name = bus
        summary.append({"name": name, "edge": edge, "layer": layer, "direction": direction,
                        "count": len(members), "low": min(positions), "high": max(positions),
                        "order": order})
    return summary


# --------------------------------------------------------------------------
# Writers
# --------------------------------------------------------------------------

def write_csv(path, rows, header):
    with open(path, "w", newline="") as handle:
        handle.write(header + "\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um", "width_um", "height_um"])
        for row in rows:
            writer.writerow([row["name"], row["direction"], row["edge"], row["layer"], f"{row['x']:.3f}",
                             f"{row['y']:.3f}", f"{row['width']:.3f}", f"{row['height']:.3f}"])


def rst_table(columns, lines):
    widths = [max(len(title), *(len(line[index]) for line in lines)) for index, title in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(title.ljust(width) for title, width in zip(columns, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return text


def write_rst(path, summary, rows, supplies, die, units, header):
    text = [header, ""]

    edge_lines = []
    for edge in EDGES:
        members = [row for row in rows if row["edge"] == edge]
        layers = sorted({row["layer"] for row in members})
        sizes = sorted({f"{row['width']:.3f} x {row['height']:.3f}" for row in members})
        positions = sorted(along(row) for row in members)
        pitch = min(high - low for low, high in zip(positions, positions[1:]))
        side = (die[3] - die[1]) if edge in ("west", "east") else (die[2] - die[0])
        edge_lines.append([edge.capitalize(), str(len(members)), ", ".join(layers), ", ".join(sizes),
                           f"{pitch:.3f}", f"{side / units:.3f}"])
    text.append("The next table gives the signal pins of each edge.")
    text.append("")
    text += rst_table(["Edge", "Pins", "Layer", "Shape x by y (um)", "Least pitch (um)", "Edge length (um)"],
                      edge_lines)
    text.append("")

    text += textwrap.wrap("The next table gives each bus and single pin with the span that it takes "
                          "along its edge, measured from the die's lower-left corner: y on the west and "
                          "east edges, x on the north and south edges. Order is the bit order in the "
                          "direction of increasing coordinate.", 76)
    text.append("")
    bus_lines = []
    for edge in EDGES:
        for group in sorted((item for item in summary if item["edge"] == edge), key=lambda item: item["low"]):
            span = f"{group['low']:.3f}" if group["count"] == 1 else f"{group['low']:.3f} to {group['high']:.3f}"
            bus_lines.append([edge.capitalize(), f"``{group['name']}``", group["direction"], group["layer"],
                              str(group["count"]), span, group["order"] or "single"])
    text += rst_table(["Edge", "Pins", "Dir", "Layer", "Count", "Span (um)", "Order"], bus_lines)
    text.append("")

    supply_lines = []
    for pin in supplies:
        layers = sorted({shape[0] for shape in pin["shapes"]})
        xs = sorted(pin["place"][0] + (shape[1] + shape[3]) / 2 for shape in pin["shapes"])
        pitch = (xs[1] - xs[0]) / units if len(xs) > 1 else 0.0
        width = abs(pin["shapes"][0][3] - pin["shapes"][0][1]) / units
        supply_lines.append([pin["name"], pin["use"].lower(), ", ".join(layers), str(len(pin["shapes"])),
                             f"{width:.3f}", f"{pitch:.3f}", f"{xs[0] / units:.3f} to {xs[-1] / units:.3f}"])
    text += textwrap.wrap("The next table gives the supply pins, which are the straps of the top grid "
                          "layer across the whole die height.", 76)
    text.append("")
    text += rst_table(["Pin", "Use", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres x (um)"],
                      supply_lines)
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="pin table of a final DEF")
    parser.add_argument("def_file", help="final DEF, such as build/ctv/final/ctv.def")
    parser.add_argument("--run", required=True, help="run that made the DEF, such as route-14")
    parser.add_argument("--csv", default="handoff/ctv_pins.csv")
    parser.add_argument("--rst", default="doc/ctv_pins.rst")
    arguments = parser.parse_args()

    units, die, pins = read_def(arguments.def_file)
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    for pin in signals:
        if pin["direction"] is None:
            stop(f"signal pin {pin['name']} has no direction")
    if not signals or not supplies:
        stop(f"{arguments.def_file} has {len(signals)} signal and {len(supplies)} supply pins")

    rows = sorted((locate(pin, units, die) for pin in signals),
                  key=lambda row: (EDGES.index(row["edge"]), along(row)))
    source = f"the final DEF of {arguments.run} ({os.path.basename(arguments.def_file)})"
    write_csv(arguments.csv, rows, f"# generated by scripts/pin_table.py from {source}; do not edit")
    write_rst(arguments.rst, groups_of(rows), rows, supplies, die, units,
              f".. generated by scripts/pin_table.py from {source}; do not edit")
    print(f"pin_table: {len(rows)} signal and {len(supplies)} supply pins of {source}")


if __name__ == "__main__":
    main()
