#!/usr/bin/env python3
# ==========================================================================
# check_scan_wiring.py: scan wiring share of routed ctv
# ==========================================================================

import argparse
import math
import os
import re
import sys

SCAN_WIRING_LIMIT = 0.06

# A scan hop may pass through repeaters (A to Y), such as hold buffers, and
# the last hop of a chain through the gate that holds scan_out at 0
REPEATERS = re.compile(r"^(BUF|HB|INV|CKINV)")
PORT_GATES = re.compile(r"^AND2x")

WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_KEYWORDS = ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "ORIGINAL", "PATTERN",
                "ESTCAP", "FIXEDBUMP", "FREQUENCY", "XTALK", "SHIELDNET")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class ReadError(Exception):
    pass


# --------------------------------------------------------------------------
# DEF statements
# --------------------------------------------------------------------------

def split_line(line):
    if '"' not in line and "#" not in line:
        return line.split()
    words = []
    for match in re.finditer(r'"[^"]*"|\S+', line):
        word = match.group(0)
        if word.startswith("#"):
            break
        words.append(word)
    return words


def statements(path):
    words = []
    for number, line in enumerate(open(path), 1):
        parts = split_line(line)
        if not parts:
            continue
        if not words and parts[0] == "END":
            yield number, parts
            continue
        if parts[-1] == ";" and parts.count(";") == 1:
            words.extend(parts[:-1])
            yield number, words
            words = []
            continue
        for part in parts:
            if part == ";":
                yield number, words
                words = []
            else:
                words.append(part)
    if words:
        raise ReadError(f"{path} ends inside a statement")


# --------------------------------------------------------------------------
# Routed length of a net
# --------------------------------------------------------------------------

def read_point(words, i, previous):
    if words[i] != "(":
        raise ValueError
    end = words.index(")", i)
    values = words[i + 1:end]
    if len(values) not in (2, 3) or (previous is None and "*" in values[:2]):
        raise ValueError
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return (x, y), end + 1


# Length in database units of the wiring from its keyword at words[i] to the
# next '+', and the index there. Vias, RECT patches and VIRTUAL steps add none.
def read_wiring(words, i):
    length = 0.0
    n = len(words)
    while True:
        i += 2
        while i < n and words[i] in ("TAPER", "TAPERRULE", "STYLE"):
            i += 1 if words[i] == "TAPER" else 2
        point, i = read_point(words, i, None)
        while i < n and words[i] not in ("NEW", "+"):
            word = words[i]
            if word == "MASK":
                i += 2
            elif word == "(":
                following, i = read_point(words, i, point)
                length += math.hypot(following[0] - point[0], following[1] - point[1])
                point = following
            elif word == "RECT":
                if words[i + 1] != "(" or words[i + 6] != ")":
                    raise ValueError
                i += 7
            elif word == "VIRTUAL":
                point, i = read_point(words, i + 1, point)
            else:
                i += 1
                if i < n and words[i] in ORIENTS:
                    i += 1
        if i >= n or words[i] == "+":
            return length, i


def read_net(words):
    name = words[1].replace("\\", "")
    i = 2
    pins = []
    while i < len(words) and words[i] == "(":
        end = words.index(")", i)
        if end - i < 3 or (end - i > 3 and words[i + 3:end] != ["+", "SYNTHESIZED"]):
            raise ValueError
        pins.append((words[i + 1].replace("\\", ""), words[i + 2]))
        i = end + 1
    length = 0.0
    routed = False
    while i < len(words):
        if words[i] != "+" or i + 1 >= len(words):
            raise ValueError
        keyword = words[i + 1]
        if keyword in WIRING:
            part, i = read_wiring(words, i + 1)
            length += part
            routed = True
        elif keyword in NET_KEYWORDS:
            i += 2
            while i < len(words) and words[i] != "+":
                i += 1
        else:
            raise ValueError
    return name, pins, length, routed


# --------------------------------------------------------------------------
# DEF reader
# --------------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise ReadError(f"{path} does not exist")
        self.dbu = None
        self.masters = {}
        self.places = {}
        self.nets = {}
        self.pin_net = {}
        section = None
        declared = {}
        counts = {"COMPONENTS": 0, "NETS": 0}
        for number, words in statements(path):
            if section is None:
                if words[0] == "UNITS":
                    if len(words) != 4 or words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                        raise ReadError(f"{path}:{number}: cannot read the UNITS statement")
                    self.dbu = float(words[3])
                elif len(words) == 2 and words[1].isdigit() and words[0] != "END":
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END":
                if words[1:2] != [section]:
                    raise ReadError(f"{path}:{number}: {section} ends with {' '.join(words)}")
                section = None
                continue
            if section not in counts:
                continue
            if words[0] != "-" or len(words) < 2:
                raise ReadError(f"{path}:{number}: cannot read the {section} statement ending here")
            counts[section] += 1
            if section == "COMPONENTS":
                if len(words) < 3:
                    raise ReadError(f"{path}:{number}: cannot read the component statement ending here")
                name = words[1].replace("\\", "")
                self.masters[name] = words[2]
                for keyword in ("PLACED", "FIXED"):
                    if keyword in words:
                        at = words.index(keyword)
                        if words[at + 1] != "(" or words[at + 4] != ")":
                            raise ReadError(f"{path}:{number}: cannot read the place of {name}")
                        self.places[name] = (float(words[at + 2]), float(words[at + 3]))
                continue
            try:
                name, pins, length, routed = read_net(words)
            except (ValueError, IndexError):
                raise ReadError(f"{path}:{number}: cannot read the net statement ending here")
            self.nets[name] = {"pins": pins, "length": length, "routed": routed}
            for pin in pins:
                self.pin_net[pin] = name
        if self.dbu is None:
            raise ReadError(f"{path} gives no UNITS DISTANCE MICRONS")
        for kind in counts:
            if kind not in declared:
                raise ReadError(f"{path} has no {kind} section")
            if declared[kind] != counts[kind]:
                raise ReadError(f"{path} declares {declared[kind]} {kind.lower()} and lists {counts[kind]}")
        if section is not None:
            raise ReadError(f"{path}: the {section} section does not end")

    def microns(self, net):
        return self.nets[net]["length"] / self.dbu


# --------------------------------------------------------------------------
# Chain file
# --------------------------------------------------------------------------

def read_chains(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path} does not exist")
    chains = []
    chain = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if chain is None:
            if (len(words) != 12 or words[0] != "chain" or words[2] != "scan_in" or words[4] != "scan_out"
                    or words[6:11:2] != ["length", "lockups", "inversions"]):
                raise ReadError(f"{where}: expected a chain line")
            try:
                chain = {"index": int(words[1]), "scan_in": words[3], "scan_out": words[5],
                         "length": int(words[7]), "lockups": int(words[9]), "elements": []}
                int(words[11])
            except ValueError:
                raise ReadError(f"{where}: cannot read the chain line")
        elif words == ["end"]:
            flops = sum(1 for kind, _ in chain["elements"] if kind == "flop")
            lockups = len(chain["elements"]) - flops
            if flops != chain["length"] or lockups != chain["lockups"] or not flops:
                raise ReadError(f"{where}: chain {chain['index']} lists {flops} flops and {lockups} lockups, "
                                f"its header {chain['length']} and {chain['lockups']}")
            chains.append(chain)
            chain = None
        else:
            if len(words) != 4 or words[1] not in ("flop", "lockup") or words[0] != str(len(chain["elements"])):
                raise ReadError(f"{where}: expected element {len(chain['elements'])} of chain {chain['index']}")
            chain["elements"].append((words[1], words[2].replace("\\", "")))
    if chain is not None:
        raise ReadError(f"{path}: chain {chain['index']} has no end line")
    if not chains:
        raise ReadError(f"{path} lists no chains")
    return chains


# --------------------------------------------------------------------------
# Scan hops
# --------------------------------------------------------------------------

def output_pin(layout, kind, name):
    if kind == "lockup":
        return (name, "Q")
    return (name, "QN") if (name, "QN") in layout.pin_net else (name, "Q")


# Nets of one hop from a driving pin to a load pin, as (net, driver, onward
# pin), breadth first so that the shortest path through repeaters is found
def trace(layout, source, target, allow_gate, depth=8):
    net = layout.pin_net.get(source)
    if net is None:
        return None
    came_from = {net: None}
    level = [(net, source)]
    for _ in range(depth + 1):
        following = []
        for net, driver in level:
            if target in layout.nets[net]["pins"]:
                path = [(net, driver, target)]
                while came_from[path[0][0]] is not None:
                    path.insert(0, came_from[path[0][0]])
                return path
            for load in layout.nets[net]["pins"]:
                if load == driver or load[0] == "PIN":
                    continue
                master = layout.masters.get(load[0], "")
                through = REPEATERS.match(master) and load[1] == "A"
                gate = allow_gate and PORT_GATES.match(master) and load[1] in ("A", "B")
                onward = layout.pin_net.get((load[0], "Y"))
                if (through or gate) and onward is not None and onward not in came_from:
                    came_from[onward] = (net, driver, load)
                    following.append((onward, (load[0], "Y")))
        level = following
    return None


def hops(chain):
    elements = chain["elements"]
    first_input = (elements[0][1], "SI" if elements[0][0] == "flop" else "D")
    yield "scan_in", ("PIN", chain["scan_in"]), first_input, False
    for position in range(len(elements) - 1):
        kind, name = elements[position + 1]
        target = (name, "SI" if kind == "flop" else "D")
        yield f"position {position}", elements[position], target, False
    yield "scan_out", elements[-1], ("PIN", chain["scan_out"]), True


def classify(layout, chains):
    scan_only = set()
    shared = set()
    branches = []
    broken = []
    for chain in chains:
        for label, source, target, allow_gate in hops(chain):
            if source[0] != "PIN":
                source = output_pin(layout, *source)
            path = trace(layout, source, target, allow_gate)
            if path is None:
                broken.append(f"chain {chain['index']} {label} ({source[0]} to {target[0]} {target[1]})")
                continue

            # A net with loads off the hop also carries function, as does every net before it
            last_shared = -1
            for i, (net, driver, onward) in enumerate(path):
                if any(pin not in (driver, onward) for pin in layout.nets[net]["pins"]):
                    last_shared = i
            for i, (net, _, onward) in enumerate(path):
                (shared if i <= last_shared else scan_only).add(net)
                if i <= last_shared:
                    branches.append((net, onward))
    return scan_only - shared, shared, branches, broken


# The scan branch of a net that also carries function is taken as the
# Manhattan distance from its scan load to the nearest other cell on the
# net, which is what a Steiner tree adds for that load.
def branch_length(layout, net, load):
    if load[0] not in layout.places:
        raise ReadError(f"{load[0]} on net {net} has no place")
    x, y = layout.places[load[0]]
    distances = [abs(x - layout.places[pin[0]][0]) + abs(y - layout.places[pin[0]][1])
                 for pin in layout.nets[net]["pins"]
                 if pin[0] != load[0] and pin[0] in layout.places]
    if not distances:
        raise ReadError(f"net {net} has no placed cell besides {load[0]}")
    return min(distances) / layout.dbu


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def measure(def_file, chains_file):
    try:
        chains = read_chains(chains_file)
        chain_error = None
    except (OSError, ReadError) as error:
        chains, chain_error = None, error
    layout = Layout(def_file)
    routed = [net for net, data in layout.nets.items() if data["routed"]]
    if not routed:
        reason = (f"no routed wiring, none of the {len(layout.nets):,} nets has ROUTED, FIXED or COVER "
                  f"wiring, so the share is not measured")
        return False, reason + (f"; {chain_error}" if chain_error else "")
    if chain_error:
        raise chain_error
    scan_only, shared, branches, broken = classify(layout, chains)
    if broken:
        return False, f"{len(broken)} scan hops cannot be traced in the DEF, first {'; '.join(broken[:3])}"
    unrouted = [net for net in scan_only | shared
                if not layout.nets[net]["routed"] and len(layout.nets[net]["pins"]) > 1]
    if unrouted:
        return False, f"{len(unrouted)} scan nets have no routed wiring, first {', '.join(sorted(unrouted)[:3])}"
    others = sum(1 for data in layout.nets.values() if not data["routed"] and len(data["pins"]) > 1)

    total = sum(layout.microns(net) for net in routed)
    if total <= 0:
        return False, f"the wiring of the {len(routed):,} routed nets has no length, so the share is not measured"
    alone = sum(layout.microns(net) for net in scan_only)
    branch = sum(branch_length(layout, net, load) for net, load in branches)
    common = sum(layout.microns(net) for net in shared)
    scan = alone + branch
    share = scan / total
    figure = (f"scan wiring {scan:,.1f} um of {total:,.1f} um routed ({100 * share:.2f}%, limit "
              f"{100 * SCAN_WIRING_LIMIT:.0f}%): scan-only nets {alone:,.1f} um routed and the scan "
              f"branches of {len(branches):,} shared hops {branch:,.1f} um by placement; chains {len(chains)}, "
              f"scan-only nets {len(scan_only):,}, shared nets {len(shared):,} ({common:,.1f} um routed "
              f"in all, {100 * common / total:.2f}%), unrouted nets of two or more pins {others:,}")
    if share > SCAN_WIRING_LIMIT:
        return False, figure + ", over the limit"
    return True, figure


def main():
    parser = argparse.ArgumentParser(description="Measures the share of routed wire that only serves scan.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--chains", required=True, help="chain file written by the scan stitching")
    args = parser.parse_args()

    try:
        passed, figure = measure(args.def_file, args.chains)
    except (OSError, ReadError) as error:
        passed, figure = False, f"not measured, {error}"
    print(f"{'PASS' if passed else 'FAIL'} scan_wiring: {figure}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
