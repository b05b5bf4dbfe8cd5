#!/usr/bin/env python3
# ==========================================================================
# check_netlist.py: threshold mix and hold buffer rules of ctv
# ==========================================================================

import argparse
import glob
import os
import sys

# --------------------------------------------------------------------------
# Targets of the specification
# --------------------------------------------------------------------------

SLVT_LIMIT = 0.32
HOLD_LIMIT = 0.07
HOLD_PREFIX = "hold"
CELL_LEFS = [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
FLAVOURS = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT"}

# Tap, fill and decap cells carry these LEF classes
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER")


class ReadError(Exception):
    pass


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

def read_lef(path, masters):
    macro = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) >= 2:
            macro = {"class": None, "size": None}
            masters[words[1]] = macro
            name = words[1]
        elif macro is None:
            continue
        elif words[0] == "CLASS" and macro["class"] is None:
            macro["class"] = " ".join(w for w in words[1:] if w != ";")
        elif words[0] == "SIZE" and macro["size"] is None:
            try:
                macro["size"] = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                raise ReadError(f"{path}:{number}: cannot read the size of {name}")
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            if macro["class"] is None or macro["size"] is None:
                raise ReadError(f"{path}: {name} has no CLASS or SIZE")
            macro = None


def read_lefs(lef_dir):
    masters = {}
    for name in CELL_LEFS:
        path = os.path.join(lef_dir, name)
        if not os.path.isfile(path):
            raise ReadError(f"standard-cell LEF {path} is missing")
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        read_lef(path, masters)
    return masters


# --------------------------------------------------------------------------
# DEF components
# --------------------------------------------------------------------------

def read_components(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path} does not exist")
    components = []
    declared = None
    words = []
    closed = False
    for number, line in enumerate(open(path), 1):
        parts = line.split()
        if not parts:
            continue
        if declared is None:
            if parts[0] == "COMPONENTS":
                if len(parts) != 3 or parts[2] != ";" or not parts[1].isdigit():
                    raise ReadError(f"{path}:{number}: cannot read the COMPONENTS header")
                declared = int(parts[1])
            continue
        if not words and parts[:2] == ["END", "COMPONENTS"]:
            closed = True
            break
        words.extend(parts)
        if words[-1] != ";":
            continue
        if words[0] != "-" or len(words) < 4 or words.count(";") != 1:
            raise ReadError(f"{path}:{number}: cannot read the component statement ending here")
        components.append((words[1].replace("\\", ""), words[2]))
        words = []
    if declared is None:
        raise ReadError(f"{path} has no COMPONENTS section")
    if not closed:
        raise ReadError(f"{path}: the COMPONENTS section does not end")
    if len(components) != declared:
        raise ReadError(f"{path} declares {declared} components and lists {len(components)}")
    return components


# --------------------------------------------------------------------------
# Logic cells
# --------------------------------------------------------------------------

def sort_components(components, masters):
    logic = []
    physical = 0
    macros = 0
    unknown = {}
    for name, master in components:
        cell = masters.get(master)
        if cell is None:
            unknown[master] = unknown.get(master, 0) + 1
        elif not cell["class"].startswith("CORE"):
            macros += 1
        elif cell["class"].startswith(PHYSICAL_CLASSES):
            physical += 1
        else:
            logic.append((name, master, cell["size"][0] * cell["size"][1]))
    if unknown:
        listed = ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items())[:5])
        raise ReadError(f"{sum(unknown.values())} components have masters in no LEF: {listed}")
    if not logic:
        raise ReadError("the design has no logic cells")
    return logic, physical, macros


def check_slvt(logic, physical):
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    other = 0
    for _, master, _ in logic:
        flavour = next((f for suffix, f in FLAVOURS.items() if master.endswith(suffix)), None)
        if flavour is None:
            other += 1
        else:
            counts[flavour] += 1
    share = counts["SLVT"] / len(logic)
    figure = (f"{counts['SLVT']:,} SLVT of {len(logic):,} logic instances ({100 * share:.2f}%, limit "
              f"{100 * SLVT_LIMIT:.0f}%), {counts['LVT']:,} LVT, {counts['RVT']:,} RVT, {other:,} other; "
              f"{physical:,} tap, fill and decap cells and all macros not counted")
    if share > SLVT_LIMIT:
        return f"FAIL slvt: {figure}, over the limit"
    return f"PASS slvt: {figure}"


def check_hold(logic):
    total = sum(area for _, _, area in logic)
    buffers = [(name, area) for name, _, area in logic if name.startswith(HOLD_PREFIX)]
    area = sum(a for _, a in buffers)
    share = area / total
    figure = (f"{len(buffers):,} hold buffers ({HOLD_PREFIX}*) of {area:,.2f} um2 in {total:,.2f} um2 "
              f"of logic cells ({100 * share:.3f}%, limit under {100 * HOLD_LIMIT:.0f}%); tap, fill and "
              f"decap cells and macros not in the total")
    if share >= HOLD_LIMIT:
        return f"FAIL hold: {figure}, at or over the limit"
    return f"PASS hold: {figure}"


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser = argparse.ArgumentParser(description="Holds a ctv netlist to its SLVT and hold buffer limits.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the final layout")
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"), help="folder of the kit's LEF views")
    parser.add_argument("--pending", help="pending list; a failed rule listed there as RULE_share is open, not failed")
    args = parser.parse_args()

    listed = set()
    if args.pending:
        for line in open(args.pending):
            words = line.split()
            if words and ":" not in words[0]:
                listed.add(words[0])

    try:
        masters = read_lefs(args.lef_dir)
        logic, physical, macros = sort_components(read_components(args.def_file), masters)
    except (OSError, ReadError) as error:
        for rule in ("slvt", "hold"):
            print(f"FAIL {rule}: not measured, {error}")
        return 1

    lines = [check_slvt(logic, physical), check_hold(logic)]
    failed = False
    for line in lines:
        rule = line.split()[1].rstrip(":")
        if line.startswith("FAIL") and f"{rule}_share" in listed:
            line = "OPEN" + line[4:] + f" (listed as {rule}_share in {args.pending})"
        elif line.startswith("FAIL"):
            failed = True
        print(line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
