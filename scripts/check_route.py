#!/usr/bin/env python3
# ==========================================================================
# check_route.py: router, wiring and slack gate of the final layout
# ==========================================================================

import argparse
import os
import re
import sys

# --------------------------------------------------------------------------
# Reports of the flow
# --------------------------------------------------------------------------

# Router reports in the order the flow writes them. The ECO's last pass
# writes eco.drc.rpt in every run, while the port buffer pass, the hold
# repair at FF and the reroute write theirs only when they route, so an
# older copy of any of them is left from an earlier run.
ROUTER_REPORTS = ("eco.drc.rpt", "eco_ports.drc.rpt", "hold.drc.rpt", "reroute.drc.rpt")
ROUTE_REPORT = "final.route.rpt"

# Corner, check and what the corner is called in the kit
SLACK_REPORTS = (
    ("slow", "setup", "SS"),
    ("slow", "hold", "SS"),
    ("fast", "hold", "FF"),
)
DELAY_KIND = {"setup": "max_delay/setup", "hold": "min_delay/hold"}
LISTED = 5


class ReadError(Exception):
    pass


# --------------------------------------------------------------------------
# Pending list
# --------------------------------------------------------------------------

# Rows of this check are keyed route:ITEM, where * stands for any text and
# every other character for itself, since net and pin names hold brackets.
def read_pending(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#") or not words[0].startswith("route:"):
            continue
        if len(words) < 2:
            raise ReadError(f"{path}:{number}: the row {words[0]} gives no reason")
        item = words[0][len("route:"):]
        pattern = re.compile(".*".join(re.escape(part) for part in item.split("*")))
        rows.append({"key": words[0], "pattern": pattern, "used": False})
    return rows


def listed(rows, item):
    found = False
    for row in rows:
        if row["pattern"].fullmatch(item):
            row["used"] = True
            found = True
    return found


def verdict(rows, items, passed, failed, listed_text, detail=None):
    """PASS with no items, OPEN when every item is listed, else FAIL."""
    if not items:
        return f"PASS route: {passed}"
    open_items = [item for item in items if listed(rows, item)]
    missed = [item for item in items if item not in open_items]
    if not missed:
        return f"OPEN route: {failed}, every one listed as pending ({listed_text})"
    shown = [f"{item} ({detail[item]})" if detail else item for item in missed[:LISTED]]
    shown = ", ".join(shown) + (", ..." if len(missed) > LISTED else "")
    return f"FAIL route: {failed}; not pending: {shown}"


# --------------------------------------------------------------------------
# Router violations
# --------------------------------------------------------------------------

def last_router_report(folder):
    first = os.path.join(folder, ROUTER_REPORTS[0])
    if not os.path.isfile(first):
        raise ReadError(f"{first} is missing")
    start = os.stat(first).st_mtime_ns
    last = first
    for name in ROUTER_REPORTS[1:]:
        path = os.path.join(folder, name)
        if os.path.isfile(path) and os.stat(path).st_mtime_ns >= start:
            last = path
    return last


def read_router_report(path):
    counts = {}
    expected = None
    for number, line in enumerate(open(path), 1):
        text = line.rstrip("\n")
        if not text.strip():
            continue
        match = re.fullmatch(r"violation type: (.+)", text)
        if match and expected is None:
            kind = match.group(1).strip()
            counts[kind] = counts.get(kind, 0) + 1
            expected = "srcs"
        elif expected == "srcs" and re.fullmatch(r"\tsrcs:.*", text):
            expected = "bbox"
        elif expected == "bbox" and re.fullmatch(r"\tbbox = \(.*\) - \(.*\) on Layer \S+", text):
            expected = None
        else:
            raise ReadError(f"{path}:{number}: cannot read the line: {text.strip()}")
    if expected is not None:
        raise ReadError(f"{path} ends inside a violation")
    return counts


def read_route_report(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path} is missing")
    markers = None
    kinds = {}
    connected = None
    unrouted_count = None
    unrouted = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            continue
        if match := re.fullmatch(r"router markers in the database: (\d+|none stored)", text):
            markers = None if match.group(1) == "none stored" else int(match.group(1))
            if markers is None:
                raise ReadError(f"{path}: the database holds no router markers")
        elif match := re.fullmatch(r"router markers of type (.+): (\d+)", text):
            kinds[match.group(1)] = int(match.group(2))
        elif match := re.fullmatch(r"signal nets with two or more pins: (\d+)", text):
            connected = int(match.group(1))
        elif match := re.fullmatch(r"signal nets without wire: (\d+)", text):
            unrouted_count = int(match.group(1))
        elif match := re.fullmatch(r"unrouted: (\S+)", text):
            unrouted.append(match.group(1))
        else:
            raise ReadError(f"{path}:{number}: cannot read the line: {text}")
    if markers is None or connected is None or unrouted_count is None:
        raise ReadError(f"{path} lacks the marker or net counts")
    if sum(kinds.values()) != markers:
        raise ReadError(f"{path}: the marker types add up to {sum(kinds.values())}, not {markers}")
    if len(unrouted) != unrouted_count:
        raise ReadError(f"{path} counts {unrouted_count} unrouted nets and lists {len(unrouted)}")
    if connected == 0:
        raise ReadError(f"{path} counts no signal nets")
    kinds = {kind: count for kind, count in kinds.items() if count}
    return kinds, connected, unrouted


def check_router(folder, rows, pending):
    report = last_router_report(folder)
    counts = read_router_report(report)
    kinds, _, _ = read_route_report(os.path.join(folder, ROUTE_REPORT))
    name = os.path.basename(report)
    if counts != kinds:
        return (f"FAIL route: router violations not measured, {name} (the last router report) gives "
                f"{describe(counts)} and the database's markers {describe(kinds)}")
    total = sum(counts.values())
    items = [f"drc/{kind.replace(' ', '_')}" for kind in sorted(counts)]
    return verdict(rows, items,
                   f"0 violations left by the detailed router ({name}, the last router report, and "
                   f"the database's markers agree)",
                   f"{plural(total, 'violation')} left by the detailed router in {name}: {describe(counts)}",
                   pending)


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def describe(counts):
    if not counts:
        return "none"
    return ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))


def check_unrouted(folder, rows, pending):
    _, connected, unrouted = read_route_report(os.path.join(folder, ROUTE_REPORT))
    items = [f"unrouted/{name}" for name in unrouted]
    return verdict(rows, items,
                   f"0 unrouted nets among {connected:,} signal nets with two or more pins",
                   f"{len(unrouted)} of {connected:,} signal nets with two or more pins without wire",
                   pending)


# --------------------------------------------------------------------------
# Slack on extracted wires
# --------------------------------------------------------------------------

ROW = re.compile(r"(\S+) \((\S+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)")


def read_slack_report(path, check):
    if not os.path.isfile(path):
        raise ReadError(f"{path} is missing")
    header = re.compile(re.escape(DELAY_KIND[check]) + r" group .+")
    worst = None
    below = {}
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if (not text or header.fullmatch(text) or re.fullmatch(r"-+", text)
                or re.fullmatch(r"Required\s+Actual", text) or re.fullmatch(r"Endpoint\s+Delay\s+Delay\s+Slack", text)
                or text == "No paths found."):
            continue
        match = ROW.fullmatch(text)
        if not match:
            raise ReadError(f"{path}:{number}: cannot read the line: {text}")
        endpoint, slack, state = match.group(1), float(match.group(5)), match.group(6)
        if (slack < 0) != (state == "VIOLATED"):
            raise ReadError(f"{path}:{number}: slack {slack} marked {state}")
        worst = slack if worst is None else min(worst, slack)
        if slack < 0:
            below[endpoint] = min(slack, below.get(endpoint, slack))
    if worst is None:
        raise ReadError(f"{path} holds no path")
    return worst, below


def check_slack(folder, corner, check, kit_corner, rows, pending):
    path = os.path.join(folder, f"final.{corner}.{check}.rpt")
    worst, below = read_slack_report(path, check)
    where = f"{check} at {kit_corner} ({corner}) on extracted wires"
    ranked = sorted(below, key=lambda endpoint: below[endpoint])
    detail = {f"{check}/{corner}/{endpoint}": f"{below[endpoint]:+.3f} ps" for endpoint in ranked}
    return verdict(rows, list(detail),
                   f"{where}, worst slack {worst:+.3f} ps, no endpoint below zero",
                   f"{where}, worst slack {worst:+.3f} ps, {plural(len(below), 'endpoint')} below zero",
                   pending, detail)


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Fails the final ctv layout on router violations, unrouted "
                                                 "nets and negative slack that the pending list does not hold.")
    parser.add_argument("--reports", required=True, help="report folder of the build")
    parser.add_argument("--pending", required=True, help="pending list; route:ITEM rows hold open items")
    args = parser.parse_args()

    try:
        rows = read_pending(args.pending)
    except (OSError, ReadError) as error:
        print(f"FAIL route: not measured, {error}")
        return 1

    steps = [("router violations", lambda: check_router(args.reports, rows, args.pending)),
             ("unrouted nets", lambda: check_unrouted(args.reports, rows, args.pending))]
    for corner, check, kit_corner in SLACK_REPORTS:
        steps.append((f"{check} at {kit_corner}",
                      lambda c=corner, k=check, n=kit_corner: check_slack(args.reports, c, k, n, rows, args.pending)))

    lines = []
    measured = True
    for what, step in steps:
        try:
            lines.append(step())
        except (OSError, ReadError) as error:
            lines.append(f"FAIL route: {what} not measured, {error}")
            measured = False

    # A row is stale only if every report was read.
    for row in rows:
        if measured and not row["used"]:
            lines.append(f"FAIL route: the pending row {row['key']} matches nothing that fails, so it must go")

    for line in lines:
        print(line)
    return 1 if any(line.startswith("FAIL") for line in lines) else 0


if __name__ == "__main__":
    sys.exit(main())
