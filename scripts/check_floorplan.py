#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py: floorplan, pin, macro and bump rules of ctv
# ==========================================================================

import argparse
import glob
import math
import os
import re
import sys
import tomllib

# --------------------------------------------------------------------------
# Targets of the specification
# --------------------------------------------------------------------------

UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.05
TOP_SIGNAL_LAYER = 7
TOP_SUPPLY_LAYER = 9
BUMP_PITCH = 50.0
TAP_ROW_WIDTH = 14.0

# Pin edges, each as shares of the edge from its lower or left end
PIN_RULES = [
    ("s_axis_*", "left", 0.0, 1.0),
    ("m_axis_*", "right", 0.0, 1.0),
    ("m_axi_*", "top", 0.25, 0.65),
    ("upd_*", "top", 0.5, 1.0),
    ("vrd_*", "top", 0.5, 1.0),
    ("apb_*", "bottom", 0.0, 1.0),
    ("core_clk", "bottom", 0.0, 1.0),
    ("core_rst_n", "bottom", 0.0, 1.0),
    ("pclk", "bottom", 0.0, 1.0),
    ("presetn", "bottom", 0.0, 1.0),
    ("tck", "bottom", 0.0, 1.0),
    ("trst_n", "bottom", 0.0, 1.0),
    ("tms", "bottom", 0.0, 1.0),
    ("tdi", "bottom", 0.0, 1.0),
    ("tdo", "bottom", 0.0, 1.0),
    ("tdo_en", "bottom", 0.0, 1.0),
    ("test_mode", "bottom", 0.0, 1.0),
    ("scan_en", "bottom", 0.0, 1.0),
    ("scan_in*", "bottom", 0.0, 1.0),
    ("scan_out*", "bottom", 0.0, 1.0),
]

failures = []


def fail(rule, text):
    failures.append(f"FAIL {rule}: {text}")


def passed(rule, text):
    print(f"pass {rule}: {text}")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------

def read_setup(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+|\{[^}]*\})\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS",
            "NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS")


class Def:
    def __init__(self, path):
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.components = []
        self.pins = {}
        self.blockages = []
        self.special = {}
        self.routed_layers = set()
        section = None
        statement = ""
        for line in open(path):
            stripped = line.strip()
            if not statement:
                words = stripped.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "END":
                    section = None
                    continue
                if section is None and (words[0] in SECTIONS or len(words) == 1):
                    section = words[0]
                    continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            self.read_statement(section, statement.strip())
            statement = ""

    def read_statement(self, section, statement):
        words = statement.split()
        if section is None:
            if words[0] == "UNITS":
                self.dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in re.findall(r"-?\d+", statement)]
                self.die = [n / self.dbu for n in numbers[:4]]
            elif words[0] == "ROW":
                self.read_row(words)
        elif words[0] != "-":
            return
        elif section == "COMPONENTS":
            self.read_component(statement)
        elif section == "PINS":
            self.read_pin(statement)
        elif section == "BLOCKAGES":
            self.read_blockage(statement)
        elif section == "SPECIALNETS":
            self.read_special(statement)
        elif section == "NETS":
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement):
                self.routed_layers.add(layer)

    def read_row(self, words):
        x, y = float(words[3]) / self.dbu, float(words[4]) / self.dbu
        count_x, count_y = int(words[7]), int(words[9])
        step_x = float(words[11]) / self.dbu
        self.rows.append((x, y, x + count_x * step_x, count_y))

    def read_component(self, statement):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not match:
            return
        name = match.group(1).replace("\\", "")
        entry = {"name": name, "master": match.group(2), "placed": bool(place)}
        if place:
            entry["x"] = int(place.group(2)) / self.dbu
            entry["y"] = int(place.group(3)) / self.dbu
            entry["orient"] = place.group(4)
        self.components.append(entry)

    def read_pin(self, statement):
        name = re.match(r"\s*-\s+(\S+)", statement).group(1).replace("\\", "")
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        self.pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / self.dbu if place else None,
            "y": int(place.group(3)) / self.dbu if place else None,
        }

    def read_blockage(self, statement):
        if "PLACEMENT" not in statement:
            return
        for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            self.blockages.append([int(v) / self.dbu for v in rect])

    def read_special(self, statement):
        net = re.match(r"\s*-\s+(\S+)", statement).group(1)
        straps = self.special.setdefault(net, [])
        pattern = r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)[^()]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)"
        for layer, width, x0, y0, x1, y1 in re.findall(pattern, statement):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            straps.append((layer, int(width) / self.dbu, int(x0) / self.dbu, int(y0) / self.dbu,
                           int(x1) / self.dbu, int(y1) / self.dbu))
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement):
            straps.append((layer, 0, 0, 0, 0, 0))

    def core(self):
        if not self.rows:
            return None
        x0 = min(r[0] for r in self.rows)
        y0 = min(r[1] for r in self.rows)
        x1 = max(r[2] for r in self.rows)
        heights = sorted({r[1] for r in self.rows})
        pitch = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0.27
        y1 = max(r[1] for r in self.rows) + pitch
        return x0, y0, x1, y1


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

def check_settings(settings):
    utilization = float(settings["utilization"])
    if abs(utilization - UTILIZATION) > 1e-9:
        fail("settings", f"utilization {utilization} is not the target {UTILIZATION}")
    aspect = float(settings["aspect_ratio"])
    if abs(aspect - ASPECT_RATIO) > 1e-9:
        fail("settings", f"aspect ratio {aspect} is not {ASPECT_RATIO}")
    top = layer_number(settings["max_signal_layer"])
    signal_top = layer_number(settings["signal_layers"].split("-")[-1])
    clock_top = layer_number(settings["clock_layers"].split("-")[-1])
    pin_layers = [layer_number(layer) for key in ("pin_hor_layers", "pin_ver_layers")
                  for layer in settings[key].split()]
    if None in pin_layers:
        fail("layers", f"pin layers {settings['pin_hor_layers']} and {settings['pin_ver_layers']} are not all metal layers")
    if max([top, signal_top, clock_top] + pin_layers) > TOP_SIGNAL_LAYER:
        fail("layers", f"signal routing reaches above M{TOP_SIGNAL_LAYER} in the flow settings")
    if layer_number(settings["top_grid_layer"]) != TOP_SUPPLY_LAYER:
        fail("layers", f"the grid does not end on M{TOP_SUPPLY_LAYER}")
    if abs(float(settings["bump_pitch"]) - BUMP_PITCH) > 1e-9:
        fail("settings", f"bump pitch {settings['bump_pitch']} is not {BUMP_PITCH} um")
    passed("settings", f"utilization {utilization}, aspect {aspect}, signals to M{top}, grid to "
                       f"{settings['top_grid_layer']}, bumps at {settings['bump_pitch']} um")


# --------------------------------------------------------------------------
# Core, utilization and aspect
# --------------------------------------------------------------------------

def check_core(layout, sizes, label, check_utilization):
    core = layout.core()
    if core is None:
        fail("core", f"{label} has no rows")
        return
    x0, y0, x1, y1 = core
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    if abs(aspect - ASPECT_RATIO) > ASPECT_TOLERANCE:
        fail("aspect", f"{label} core is {width:.1f} x {height:.1f} um, ratio {aspect:.3f}")
    else:
        passed("aspect", f"{label} core {width:.1f} x {height:.1f} um, ratio {aspect:.3f}, long side west to east")
    area = 0.0
    for component in layout.components:
        if component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        w, h = sizes[component["master"]]
        area += w * h
    used = area / (width * height)
    if check_utilization:
        if abs(used - UTILIZATION) > UTILIZATION_TOLERANCE:
            fail("utilization", f"starting utilization {100 * used:.2f}% is outside "
                                f"{100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%")
        else:
            passed("utilization", f"starting utilization {100 * used:.2f}% "
                                  f"(target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%)")
    else:
        print(f"note utilization: {label} cells and macros fill {100 * used:.2f}% of the core")


# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

def pin_edge_strip(box, orient, depth):
    x0, y0, x1, y1 = box
    if orient in ("N", "FS"):
        return (x0 - depth, y0, x0, y1)
    return (x1, y0, x1 + depth, y1)


def check_macros(layout, sizes, halo):
    macros = [c for c in layout.components if c["master"].startswith("fakeram")]
    if len(macros) != 21:
        fail("macros", f"found {len(macros)} macros, expected 21")
    core = layout.core()
    boxes = {}
    for macro in macros:
        if not macro["placed"]:
            fail("macros", f"{macro['name']} is not placed")
            continue
        boxes[macro["name"]] = box_of(macro, sizes)
        box = boxes[macro["name"]]
        if core and (box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6
                     or box[3] > core[3] + 0.3):
            fail("macros", f"{macro['name']} lies outside the core")
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            if overlap(boxes[a], boxes[b]):
                fail("macros", f"{a} overlaps {b}")

    # Pin edge facing open core: 10 um in front of every pin edge
    for macro in macros:
        if macro["name"] not in boxes:
            continue
        strip = pin_edge_strip(boxes[macro["name"]], macro["orient"], 10.0)
        if core and (strip[0] < core[0] - 1e-6 or strip[2] > core[2] + 1e-6):
            fail("orientation", f"{macro['name']} ({macro['orient']}) turns its pins to the core edge")
        for other, box in boxes.items():
            if other != macro["name"] and overlap(strip, box):
                fail("orientation", f"{macro['name']} ({macro['orient']}) turns its pins to {other}")

    # Staging pairs face their lane
    lanes = {}
    for macro in macros:
        match = re.search(r"lane\D*(\d+).*u_stage_(lo|hi)", macro["name"])
        if match and macro["name"] in boxes:
            lanes.setdefault(int(match.group(1)), {})[match.group(2)] = macro
    if len(lanes) != 4:
        fail("orientation", f"found staging macros of {len(lanes)} lanes, expected 4")
    for lane, pair in sorted(lanes.items()):
        if set(pair) != {"lo", "hi"}:
            fail("orientation", f"lane {lane} lacks a staging macro")
            continue
        low, high = pair["lo"], pair["hi"]
        low_box, high_box = boxes[low["name"]], boxes[high["name"]]
        if low["orient"] != "FN" or high["orient"] != "N" or low_box[2] >= high_box[0]:
            fail("orientation", f"lane {lane} staging macros do not face the lane between them "
                                f"({low['orient']} at {low_box[0]:.1f}, {high['orient']} at {high_box[0]:.1f})")
        elif high_box[0] - low_box[2] < TAP_ROW_WIDTH + 2 * halo:
            fail("orientation", f"lane {lane} channel is {high_box[0] - low_box[2]:.1f} um wide")
    if lanes:
        passed("orientation", f"{len(boxes)} macros checked for the side of their pins")

    # Halos and keep-outs
    intruders = 0
    for component in layout.components:
        if component["master"].startswith("fakeram") or not component["placed"]:
            continue
        if component["master"].startswith("TAPCELL"):
            continue
        box = box_of(component, sizes)
        for name, macro_box in boxes.items():
            grown = (macro_box[0] - halo + 1e-3, macro_box[1] - halo + 1e-3,
                     macro_box[2] + halo - 1e-3, macro_box[3] + halo - 1e-3)
            if overlap(box, grown):
                intruders += 1
                if intruders <= 5:
                    fail("halo", f"{component['name']} lies within {halo} um of {name}")
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            left, right = sorted((boxes[a], boxes[b]))
            gap = right[0] - left[2]
            if not 0 < gap < TAP_ROW_WIDTH + 2 * halo:
                continue
            if min(left[3], right[3]) <= max(left[1], right[1]):
                continue
            covered = any(k[0] <= left[2] + 1e-3 and k[2] >= right[0] - 1e-3 for k in layout.blockages)
            if not covered:
                fail("keep-out", f"the {gap:.1f} um gap between {a} and {b} has no blockage")
    if intruders == 0 and boxes:
        passed("halo", f"no cell within {halo} um of a macro, {len(layout.blockages)} keep-outs")


# --------------------------------------------------------------------------
# Pins and layers
# --------------------------------------------------------------------------

def check_pins(layout):
    die_x0, die_y0, die_x1, die_y1 = layout.die
    width, height = die_x1 - die_x0, die_y1 - die_y0
    checked = 0
    for name, pin in sorted(layout.pins.items()):
        if name in ("VDD", "VSS"):
            continue
        rule = next((r for r in PIN_RULES if re.fullmatch(r[0].replace("*", ".*"), name.split("[")[0])
                     or re.fullmatch(r[0].replace("*", r".*"), name)), None)
        if rule is None:
            fail("pins", f"{name} has no edge rule")
            continue
        if pin["x"] is None:
            fail("pins", f"{name} is not placed")
            continue
        distances = {"left": pin["x"] - die_x0, "right": die_x1 - pin["x"],
                     "bottom": pin["y"] - die_y0, "top": die_y1 - pin["y"]}
        edge = min(distances, key=distances.get)
        along = (pin["y"] - die_y0) / height if edge in ("left", "right") else (pin["x"] - die_x0) / width
        if edge != rule[1] or not rule[2] <= along <= rule[3]:
            fail("pins", f"{name} is on the {edge} edge at {100 * along:.0f}%, "
                         f"expected {rule[1]} {100 * rule[2]:.0f}-{100 * rule[3]:.0f}%")
        number = layer_number(pin["layer"] or "")
        if number is None or number > TOP_SIGNAL_LAYER:
            fail("layers", f"pin {name} is on {pin['layer']}")
        checked += 1
    passed("pins", f"{checked} pins checked for their edge and layer")


def check_layers(layout):
    high = [l for l in layout.routed_layers if layer_number(l) > TOP_SIGNAL_LAYER]
    if high:
        fail("layers", f"signal wires on {', '.join(sorted(high))}")
    supply = {s[0] for straps in layout.special.values() for s in straps}
    if any(layer_number(l) > TOP_SUPPLY_LAYER for l in supply):
        fail("layers", f"supply wires above M{TOP_SUPPLY_LAYER}")
    if f"M{TOP_SUPPLY_LAYER}" not in supply:
        fail("layers", f"the grid has no M{TOP_SUPPLY_LAYER} straps")
    else:
        passed("layers", f"grid on {', '.join(sorted(supply, key=layer_number))}")


# --------------------------------------------------------------------------
# Bumps
# --------------------------------------------------------------------------

def check_bumps(path, pad, layout):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    points = [(rail, float(x), float(y)) for rail in ("VDD", "VSS") for _, x, y in sources.get(rail, [])]
    if not sources.get("VDD") or not sources.get("VSS"):
        fail("bumps", f"{path} lacks VDD or VSS feed points")
        return

    # Lattice origin from the mean phase of all points
    def phase(values):
        angle = math.atan2(sum(math.sin(2 * math.pi * v / BUMP_PITCH) for v in values),
                           sum(math.cos(2 * math.pi * v / BUMP_PITCH) for v in values))
        return angle / (2 * math.pi) * BUMP_PITCH

    origin_x = phase([p[1] for p in points])
    origin_y = phase([p[2] for p in points])
    sites = {}
    for rail, x, y in points:
        column = round((x - origin_x) / BUMP_PITCH)
        row = round((y - origin_y) / BUMP_PITCH)
        off_x = x - (origin_x + column * BUMP_PITCH)
        off_y = y - (origin_y + row * BUMP_PITCH)
        if abs(off_x) > pad / 2 + 1.0 or abs(off_y) > pad / 2 + 1.0:
            fail("bumps", f"{rail} point ({x}, {y}) is under no pad of a {BUMP_PITCH:.0f} um array")
            continue
        sites.setdefault((column, row), set()).add(rail)
    if not sites:
        fail("bumps", f"no feed point lies under a pad of a {BUMP_PITCH:.0f} um array")
        return
    parities = set()
    for (column, row), rails in sorted(sites.items()):
        if len(rails) > 1:
            fail("bumps", f"the pad at column {column}, row {row} feeds both rails")
            continue
        parities.add(((column + row) % 2, next(iter(rails))))
    if len({p for p, _ in parities}) != len(parities) or len(parities) > 2:
        fail("bumps", "VDD and VSS pads do not alternate as a checkerboard")
    columns = sorted({c for c, _ in sites})
    rows = sorted({r for _, r in sites})
    missing = [(c, r) for c in range(columns[0], columns[-1] + 1) for r in range(rows[0], rows[-1] + 1)
               if (c, r) not in sites]
    if missing:
        fail("bumps", f"{len(missing)} sites of the array have no pad, such as {missing[0]}")
    if len(columns) < 2 or len(rows) < 2:
        fail("bumps", "the array has fewer than two pads in a direction")

    if layout is not None:
        off = 0
        for rail, x, y in points:
            straps = [s for s in layout.special.get(rail, []) if s[0] == f"M{TOP_SUPPLY_LAYER}"]
            if not any(abs(x - s[2]) <= s[1] / 2 + 1e-3 and min(s[3], s[5]) - 1e-3 <= y <= max(s[3], s[5]) + 1e-3
                       for s in straps):
                off += 1
                if off <= 3:
                    fail("bumps", f"{rail} point ({x}, {y}) is not on a {rail} M{TOP_SUPPLY_LAYER} strap")
    passed("bumps", f"{len(sites)} pads in {len(columns)} x {len(rows)} at {BUMP_PITCH:.0f} um, "
                    f"{len(points)} feed points")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds a ctv layout to its floorplan targets.")
    parser.add_argument("--setup", required=True, help="the flow's block settings")
    parser.add_argument("--floorplan", help="DEF after the floorplan, for the starting utilization")
    parser.add_argument("--placed", help="DEF after placement")
    parser.add_argument("--bumps", help="TOML fragment with the bump feed points")
    args = parser.parse_args()

    settings = read_setup(args.setup)
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    sizes = read_lef_sizes(platform)
    halo = float(settings["macro_halo"])
    check_settings(settings)

    if args.floorplan:
        check_core(Def(args.floorplan), sizes, "floorplan", True)
    placed = None
    if args.placed:
        placed = Def(args.placed)
        check_core(placed, sizes, "placed", False)
        check_macros(placed, sizes, halo)
        check_pins(placed)
        check_layers(placed)
    if args.bumps:
        check_bumps(args.bumps, float(settings["bump_pad"]), placed)

    for line in failures:
        print(line)
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
