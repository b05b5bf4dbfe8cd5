#!/usr/bin/env python3
# ==========================================================================
# sram_power.py: SRAM power figures of a sign-off run
# ==========================================================================

import argparse
import csv
import json
import os
import re
import sys
import tomllib

LIMITS = "signoff/ctv.limits.toml"
MACRO = re.compile(r"fakeram")
IR_ENTRY = re.compile(r'"([^"]*u_macro)" "([0-9.eE+-]+)"')
LIBRARY = re.compile(r"^\s*library\s*\(\s*(\S+?)\s*\)")
NOMINAL = re.compile(r"^\s*nom_(voltage|temperature)\s*:\s*([0-9.]+)")

# Each instance name holds the wrapper that says what the macro stores
USES = (
    (re.compile(r"^lane\[(\d)\]\.u_lane\.u_stage_(lo|hi)\."), "lane {0} staging, {1} half"),
    (re.compile(r"^u_node_cache\.bank\[(\d)\]\.u_tag\."), "cache tags and state, bank {0}"),
    (re.compile(r"^u_node_cache\.bank\[(\d)\]\.u_data_(lo|hi)\."), "cache data, bank {0}, {1} half"),
    (re.compile(r"^u_localizer\.u_queue\."), "verdict queue"),
)
HALVES = {"lo": "low", "hi": "high"}

# Sign-off adds the configured figure to each macro's own power
TOLERANCE_MW = 0.001


def stop(text):
    sys.exit(f"sram_power: {text}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


def use_of(instance):
    """Sort key in MBIST order and the text of what the macro stores."""
    for order, (pattern, text) in enumerate(USES):
        match = pattern.match(instance)
        if match:
            key = (order, *(0 if group == "lo" else 1 if group == "hi" else int(group) for group in match.groups()))
            return key, text.format(*(HALVES.get(group, group) for group in match.groups()))
    stop(f"instance {instance} matches no known SRAM wrapper")


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------

def read_figures():
    limits = tomllib.loads(read_text(LIMITS))
    figures = limits.get("power", {}).get("macro_mw")
    if not figures:
        stop(f"{LIMITS} has no [power] macro_mw table")
    return {name: float(value) for name, value in figures.items()}


def read_instances(run):
    path = os.path.join(run, "power", "instances.tsv")
    rows = {}
    reader = csv.reader(read_text(path).splitlines(), delimiter="\t")
    header = next(reader, None)
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        stop(f"{path} has the header {header}")
    for number, row in enumerate(reader, start=2):
        if len(row) != 6:
            stop(f"{path} line {number} has {len(row)} fields")
        if not MACRO.search(row[1]):
            continue
        internal, switching, leakage, total = (float(value) * 1e3 for value in row[2:])
        if abs(internal + switching + leakage - total) > TOLERANCE_MW:
            stop(f"{path} line {number}: parts of {row[0]} do not add up to its total")
        rows[row[0]] = {"macro": row[1], "internal": internal, "switching": switching,
                        "leakage": leakage, "total": total}
    return rows


def read_ir_power(run, rail):
    """Power in mW that the IR analysis of one rail gave each macro instance."""
    path = os.path.join(run, "ir", f"{rail}.tcl")
    text = read_text(path)
    found = {name.replace("\\", ""): float(value) * 1e3 for name, value in IR_ENTRY.findall(text)}
    if not found:
        stop(f"{path} gives no macro instance a power")
    return found


def read_corners(run):
    """Liberty name, voltage and temperature of each macro view used for power."""
    corners = {}
    folder = os.path.join(run, "power")
    if not os.path.isdir(folder):
        stop(f"{folder} is missing")
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".lib"):
            continue
        library = None
        nominal = {}
        for line in read_text(os.path.join(folder, name)).splitlines():
            if library is None and (match := LIBRARY.match(line)):
                library = match.group(1)
            elif match := NOMINAL.match(line):
                nominal[match.group(1)] = float(match.group(2))
            if library and len(nominal) == 2:
                break
        if library is None or len(nominal) != 2:
            stop(f"{name} in {folder} gives no library name, voltage and temperature")
        corners[library] = f"{nominal['voltage']:g} V, {nominal['temperature']:g} C"
    return corners


def read_report(run):
    path = os.path.join(run, "report.json")
    report = json.loads(read_text(path))
    power = report.get("checks", {}).get("power")
    ir = report.get("checks", {}).get("ir")
    if power is None or ir is None:
        stop(f"{path} has no power or ir check")
    if power.get("status") != "pass" or ir.get("status") != "pass":
        stop(f"{path}: power is {power.get('status')} and ir is {ir.get('status')}")
    workload = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), None)
    if workload is None:
        stop(f"{path}: the power check has no total item")
    macro_mw = report.get("figures", {}).get("macro_power_mw")
    if macro_mw is None:
        stop(f"{path} has no macro_power_mw figure")
    return workload, macro_mw, power.get("notes", [])


# --------------------------------------------------------------------------
# Summary by macro type
# --------------------------------------------------------------------------

def write_rst(path, rows, header):
    types = {}
    for row in rows:
        types.setdefault(row[1], []).append(row)
    lines = []
    for macro, members in sorted(types.items(), key=lambda item: float(item[1][0][3])):
        measured = [float(row[7]) for row in members]
        spread = f"{min(measured):.3f}" if max(measured) - min(measured) < 0.0005 else \
            f"{min(measured):.3f} to {max(measured):.3f}"
        lines.append([f"``{macro}``", str(len(members)), members[0][3],
                      f"{sum(float(row[3]) for row in members):.1f}", spread,
                      f"{sum(measured):.2f}", f"{sum(float(row[8]) for row in members):.2f}"])
    lines.append(["Total", str(len(rows)), "", f"{sum(float(row[3]) for row in rows):.1f}", "",
                  f"{sum(float(row[7]) for row in rows):.2f}", f"{sum(float(row[8]) for row in rows):.2f}"])
    columns = ["Macro", "Count", "Figure each (mW)", "Figures (mW)", "Workload each (mW)",
               "Workload (mW)", "IR analysis (mW)"]
    widths = [max(len(title), *(len(line[index]) for line in lines)) for index, title in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    text = [header, "", rule, "  ".join(title.ljust(width) for title, width in zip(columns, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    text.append(rule)
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="SRAM power figures of a sign-off run folder")
    parser.add_argument("run_folder", help="output folder of a whole sign-off run")
    parser.add_argument("--run", required=True, help="name of the run, such as signoff-5")
    parser.add_argument("--layout", required=True, help="layout it judged, such as route-13")
    parser.add_argument("--csv", default="handoff/ctv_sram_power.csv")
    parser.add_argument("--rst", default="doc/ctv_sram_power.rst")
    arguments = parser.parse_args()

    figures = read_figures()
    instances = read_instances(arguments.run_folder)
    corners = read_corners(arguments.run_folder)
    workload, macro_mw, notes = read_report(arguments.run_folder)
    ir_power = {rail: read_ir_power(arguments.run_folder, rail) for rail in ("VDD", "VSS")}

    if len(instances) != 21:
        stop(f"{len(instances)} macro instances in the power table, 21 expected")
    rows = []
    for instance in sorted(instances, key=lambda name: use_of(name)[0]):
        row = instances[instance]
        macro = row["macro"]
        if macro not in figures:
            stop(f"{instance} is a {macro}, which has no figure in {LIMITS}")
        if macro not in corners:
            stop(f"no Liberty view of {macro} in the power folder")
        expected = row["total"] + figures[macro]
        for rail, table in ir_power.items():
            if instance not in table:
                stop(f"the {rail} analysis gives {instance} no power")
            if abs(table[instance] - expected) > TOLERANCE_MW:
                stop(f"the {rail} analysis gives {instance} {table[instance]:.3f} mW, not "
                     f"{row['total']:.3f} + {figures[macro]:.3f} mW")
        estimated = any(macro in note and "estimate" in note for note in notes)
        rows.append([instance, macro, use_of(instance)[1], f"{figures[macro]:.3f}", f"{row['internal']:.3f}",
                     f"{row['switching']:.3f}", f"{row['leakage']:.3f}", f"{row['total']:.3f}",
                     f"{ir_power['VDD'][instance]:.3f}", corners[macro],
                     "estimate" if estimated else "measured"])

    total = sum(float(row[8]) for row in rows)
    if abs(total - macro_mw) > 21 * TOLERANCE_MW:
        stop(f"the instances add up to {total:.3f} mW, the run's macro_power_mw is {macro_mw:.3f}")

    source = f"{arguments.run} on {arguments.layout} ({workload})"
    with open(arguments.csv, "w", newline="") as handle:
        handle.write(f"# generated by scripts/sram_power.py from {source}; do not edit\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "macro", "use", "ir_figure_mw", "internal_mw", "switching_mw",
                         "leakage_mw", "liberty_total_mw", "ir_analysis_mw", "liberty_corner", "basis"])
        writer.writerows(rows)
    write_rst(arguments.rst, rows, f".. generated by scripts/sram_power.py from {source}; do not edit")
    print(f"sram_power: {len(rows)} instances, {total:.3f} mW in the IR analysis of {arguments.run}")


if __name__ == "__main__":
    main()
