#!/usr/bin/env python3
# ==========================================================================
# gate_sim.py: gate-level scan and MBIST runs of a netlist
# ==========================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
BENCH = REPOSITORY / "tb" / "gate" / "ctv_gate_tb.sv"
BENCH_TOP = "ctv_gate_tb"
SEQUENTIAL_MODELS = REPOSITORY / "tb" / "gate" / "asap7_seq_two_state.v"
MACRO_MODELS = [REPOSITORY / "tb" / "models" / f"{name}.v"
                for name in ("fakeram_256x64", "fakeram_256x128", "fakeram7_64x256")]
CASES = REPOSITORY / "tests" / "cases"
CHAINS = 16
THREADS = 4

VERILATOR = ["verilator", "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
             "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "--top-module", BENCH_TOP,
             "-j", str(THREADS), "--build-jobs", str(THREADS)]
RUN_OPTIONS = ["+verilator+rand+reset+2"]


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------

def cell_model_files():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    folder = Path(platform) / "verilog" / "stdcell"
    files = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if not found:
            fail(f"setup: no {group} cell model in {folder}")
        files.append(found[-1])
    files.append(folder / "empty.v")
    return files


def model_ports(files):
    ports = {}
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for name in declaration.group(2).split(","):
                    directions[name.strip()] = declaration.group(1)
            order = [name.strip() for name in (match.group(2) or "").split(",") if name.strip()]
            ports[match.group(1)] = [(directions.get(name, "input"), name) for name in order]
    return ports


# The kit has models for the RVT cells only. LVT and SLVT cells have the same
# function, so each is written as a shell around its RVT twin.
def write_vt_shells(netlist, model_files, path):
    used = set()
    with open(netlist) as stream:
        for line in stream:
            match = re.match(r"\s*(\w+_ASAP7_75t_(?:L|SL))\s", line)
            if match:
                used.add(match.group(1))
    ports = model_ports(model_files)
    lines = []
    for cell in sorted(used):
        twin = re.sub(r"_(L|SL)$", "_R", cell)
        if twin not in ports:
            fail(f"setup: no model of {twin} for {cell}")
        names = [name for _, name in ports[twin]]
        if not names:
            lines.append(f"module {cell};")
            lines.append("endmodule")
            continue
        lines.append(f"module {cell} ({', '.join(names)});")
        for direction, name in ports[twin]:
            lines.append(f"  {direction} {name};")
        connections = ", ".join(f".{name}({name})" for name in names)
        lines.append(f"  {twin} rvt ({connections});")
        lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return len(used)


def used_cells(netlist):
    cells = set()
    with open(netlist) as stream:
        for line in stream:
            match = re.match(r"\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", line)
            if match:
                cells.add(re.sub(r"_(L|SL)$", "_R", match.group(1)))
    return cells


# Two-state builds take the sequential cells from the bench's own models and
# every other cell from the kit
def source_files(netlist, work, two_state=False):
    models = cell_model_files()
    if two_state:
        kit_sequential = set(model_ports([m for m in models if "_SEQ_" in m.name]))
        own_sequential = set(model_ports([SEQUENTIAL_MODELS]))
        missing = sorted((used_cells(netlist) & kit_sequential) - own_sequential)
        if missing:
            fail(f"setup: no two-state model of {', '.join(missing)}")
        models = [m for m in models if "_SEQ_" not in m.name] + [SEQUENTIAL_MODELS]
    shells = work / "vt_shells.v"
    count = write_vt_shells(netlist, models, shells)
    if count:
        print(f"setup: {count} LVT and SLVT cell types mapped to their RVT models")
    return [BENCH, Path(netlist), shells] + models + MACRO_MODELS


def write_file_list(netlist, work):
    work.mkdir(parents=True, exist_ok=True)
    files = source_files(netlist, work)
    listing = work / "files.f"
    listing.write_text("".join(f"{Path(f).resolve()}\n" for f in files))
    return listing


# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------

def build(netlist, work):
    work.mkdir(parents=True, exist_ok=True)
    files = source_files(netlist, work, two_state=True)
    binary = work / "obj" / BENCH_TOP
    digest = hashlib.sha256(" ".join(VERILATOR).encode())
    for path in files:
        digest.update(Path(path).read_bytes())
    stamp = work / "build.sha256"
    if binary.exists() and stamp.exists() and stamp.read_text().strip() == digest.hexdigest():
        print(f"build: {binary} is up to date")
        return binary

    command = VERILATOR + ["--Mdir", str(work / "obj"), "-o", BENCH_TOP] + [str(f) for f in files]
    log = work / "build.log"
    start = time.time()
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        print("".join(log.read_text().splitlines(keepends=True)[-20:]))
        fail(f"build: simulator build failed, see {log}")
    stamp.write_text(digest.hexdigest() + "\n")
    print(f"build: {binary} in {time.time() - start:.0f} s")
    return binary


def run(binary, plusargs, log, seed):
    command = [str(binary)] + RUN_OPTIONS + [f"+verilator+seed+{seed}", f"+seed={seed}"] + plusargs
    start = time.time()
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    output = log.read_text()
    print(f"run: {plusargs[0]} in {time.time() - start:.1f} s, log {log}")
    return result.returncode, output


def verdict(output, mode):
    lines = [line for line in output.splitlines() if re.match(rf"(PASS|FAIL) {mode}:", line)]
    return lines[-1] if lines else f"FAIL {mode}: the run ended without a result"


# --------------------------------------------------------------------------
# Chain definition
# --------------------------------------------------------------------------

HEADER = re.compile(r"chain (\d+) scan_in (\S+) scan_out (\S+) length (\d+) lockups (\d+) inversions (\d+)$")
ELEMENT = re.compile(r"(\d+) (flop|lockup) (\S+) (\S+)$")


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        where = f"{path}:{number}"
        if current is None:
            match = HEADER.match(line)
            if not match:
                fail(f"scan: {where}: expected a chain line")
            index = int(match.group(1))
            if index in chains or not 0 <= index < CHAINS:
                fail(f"scan: {where}: chain {index} is repeated or out of range")
            if match.group(2) != f"scan_in[{index}]" or match.group(3) != f"scan_out[{index}]":
                fail(f"scan: {where}: chain {index} names {match.group(2)} and {match.group(3)}")
            current = {"index": index, "length": int(match.group(4)), "lockups": int(match.group(5)),
                       "inversions": int(match.group(6)), "elements": []}
        elif line == "end":
            flops = sum(1 for kind, _ in current["elements"] if kind == "flop")
            lockups = len(current["elements"]) - flops
            index = current["index"]
            if flops != current["length"] or lockups != current["lockups"]:
                fail(f"scan: {where}: chain {index} lists {flops} flops and {lockups} lockups, "
                     f"its header {current['length']} and {current['lockups']}")
            # Every flop inverts and the lockup latches do not
            if current["inversions"] != flops:
                fail(f"scan: {where}: chain {index} has {current['inversions']} inversions for {flops} flops")
            chains[index] = current
            current = None
        else:
            match = ELEMENT.match(line)
            if not match or int(match.group(1)) != len(current["elements"]):
                fail(f"scan: {where}: expected element {len(current['elements'])} of chain {current['index']}")
            current["elements"].append((match.group(2), match.group(3)))
    if current is not None:
        fail(f"scan: {path}: chain {current['index']} has no end line")
    missing = [index for index in range(CHAINS) if index not in chains]
    if missing:
        fail(f"scan: {path}: no chain {', '.join(map(str, missing))}")
    return chains


def chain_plusargs(chains):
    plusargs = []
    for index in range(CHAINS):
        plusargs += [f"+length{index}={chains[index]['length']}",
                     f"+inversions{index}={chains[index]['inversions']}"]
    return plusargs


def failing_chains(output):
    return sorted({int(m.group(1)) for m in re.finditer(r"ERROR chain (\d+):", output)})


def scan_run(netlist, chain_file, work, seed):
    chains = read_chains(chain_file)
    lengths = [chains[index]["length"] for index in range(CHAINS)]
    lockups = sum(chains[index]["lockups"] for index in range(CHAINS))
    print(f"scan: {chain_file}: 16 chains, length {min(lengths)} to {max(lengths)}, {lockups} lockups")
    binary = build(netlist, work)
    log = work / f"{Path(chain_file).stem}.log"
    code, output = run(binary, ["+mode=scan"] + chain_plusargs(chains), log, seed)
    return code, output


# --------------------------------------------------------------------------
# Commands
# --------------------------------------------------------------------------

# One build for each netlist, shared by its scan and MBIST runs
def netlist_work(arguments):
    return Path(arguments.work) / Path(arguments.netlist).stem


def command_files(arguments):
    work = Path(arguments.work)
    listing = write_file_list(arguments.netlist, work)
    print(f"files: {listing}")
    if arguments.chains:
        chains = read_chains(arguments.chains)
        options = work / "scan.f"
        options.write_text("\n".join(chain_plusargs(chains)) + "\n")
        print(f"files: {options}")


def command_build(arguments):
    build(arguments.netlist, netlist_work(arguments))


def command_scan(arguments):
    code, output = scan_run(arguments.netlist, arguments.chains, netlist_work(arguments), arguments.seed)
    print("\n".join(line for line in output.splitlines() if line.startswith(("chain", "[", "ERROR"))))
    result = verdict(output, "scan")
    print(result)
    sys.exit(0 if code == 0 and result.startswith("PASS") else 1)


def command_mbist(arguments):
    work = netlist_work(arguments)
    binary = build(arguments.netlist, work)
    plusargs = ["+mode=mbist"]
    if arguments.fault:
        plusargs += [f"+sram_fault={arguments.fault}", f"+sram_fault_addr={arguments.fault_address}"]
    log = work / ("mbist_fault.log" if arguments.fault else "mbist.log")
    code, output = run(binary, plusargs, log, arguments.seed)
    print("\n".join(line for line in output.splitlines() if line.startswith(("[", "FIGURE"))))
    result = verdict(output, "mbist")

    if arguments.expect_macro is None:
        print(result)
        sys.exit(0 if code == 0 and result.startswith("PASS") else 1)

    # A fault run passes only when the bench fails on the expected macro
    expected = f"macro {arguments.expect_macro} ("
    if code != 0 and result.startswith("FAIL") and expected in output:
        line = next(line for line in output.splitlines() if expected in line)
        print(f"mbist: fault in {arguments.fault} fails as it must: {line.split('ERROR ')[-1]}")
        sys.exit(0)
    print(result)
    fail(f"mbist: fault in {arguments.fault} was not reported as macro {arguments.expect_macro}")


# Each scan case pairs a small netlist with a chain file, and names the
# chains that must fail (none for the good pair)
SCAN_CASES = [
    ("scan_good.v",  "scan_good.chains",   []),
    ("scan_stuck.v", "scan_good.chains",   [6]),
    ("scan_swap.v",  "scan_good.chains",   [3, 4]),
    ("scan_good.v",  "scan_length.chains", [9]),
]


def command_scan_cases(arguments):
    work = Path(arguments.work)
    failures = 0
    for netlist, chain_file, expected in SCAN_CASES:
        stem = Path(netlist).stem
        code, output = scan_run(CASES / netlist, CASES / chain_file, work / stem, arguments.seed)
        found = failing_chains(output)
        name = f"{netlist} with {chain_file}"
        if not expected and code == 0 and verdict(output, "scan").startswith("PASS"):
            print(f"{name}: passes")
        elif expected and code != 0 and found == expected:
            print(f"{name}: fails as it must on chain {', '.join(map(str, found))}")
        else:
            print(f"{name}: expected failing chains {expected or 'none'}, found {found or 'none'}")
            failures += 1
    if failures:
        fail(f"scan cases: {failures} of {len(SCAN_CASES)} did not behave as expected")
    print(f"PASS scan cases: {len(SCAN_CASES)} of {len(SCAN_CASES)}")


def main():
    parser = argparse.ArgumentParser(description="Gate-level simulation of a ctv netlist")
    parser.add_argument("--work", default="build/ctv/gate/verilator", help="build and log folder")
    parser.add_argument("--seed", type=int, default=1)
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files", help="write the source list and scan options of a run")
    files.add_argument("--netlist", required=True)
    files.add_argument("--chains", help="chain definition file")
    files.set_defaults(handler=command_files)

    build_parser = commands.add_parser("build", help="build the testbench with a netlist")
    build_parser.add_argument("--netlist", required=True)
    build_parser.set_defaults(handler=command_build)

    scan = commands.add_parser("scan", help="shift patterns through every chain")
    scan.add_argument("--netlist", required=True)
    scan.add_argument("--chains", required=True, help="chain definition file")
    scan.set_defaults(handler=command_scan)

    mbist = commands.add_parser("mbist", help="run March C- through the TAP")
    mbist.add_argument("--netlist", required=True)
    mbist.add_argument("--fault", help="instance name text of a macro with a stuck bit")
    mbist.add_argument("--fault-address", type=int, default=0)
    mbist.add_argument("--expect-macro", type=int, help="macro number the fault run must report")
    mbist.set_defaults(handler=command_mbist)

    cases = commands.add_parser("scan-cases", help="run the small scan cases")
    cases.set_defaults(handler=command_scan_cases)

    arguments = parser.parse_args()
    arguments.handler(arguments)


if __name__ == "__main__":
    main()
