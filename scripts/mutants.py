#!/usr/bin/env python3
# ==========================================================================
# mutants.py: hand-written RTL mutants against every testbench run
# ==========================================================================

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STANDARD_CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
FIELDS = ("name", "file", "original", "mutated", "reason")

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(text, flush=True)


# --------------------------------------------------------------------------
# Mutant list
# --------------------------------------------------------------------------

def read_mutants(path):
    """Mutants as dicts, and the format faults of the list."""
    mutants = []
    faults = []
    entry = {}
    start = 0

    def close():
        if not entry:
            return
        missing = [field for field in FIELDS if field not in entry]
        if missing:
            faults.append(f"{path}:{start}: entry lacks {', '.join(missing)}")
        else:
            mutants.append(dict(entry, line=start))
        entry.clear()

    for number, text in enumerate(path.read_text().splitlines(), start=1):
        stripped = text.strip()
        if not stripped:
            close()
            continue
        if stripped.startswith("#"):
            continue
        key, colon, value = stripped.partition(":")
        key = key.strip()
        if not colon or key not in FIELDS:
            faults.append(f"{path}:{number}: cannot read '{stripped}'")
            continue
        if not entry:
            start = number
        if key in entry:
            faults.append(f"{path}:{number}: {key} given twice in one entry")
        entry[key] = value.strip()
    close()

    names = [mutant["name"] for mutant in mutants]
    for name in sorted(set(names)):
        if names.count(name) > 1:
            faults.append(f"{path}: mutant {name} appears {names.count(name)} times")
    return mutants, faults


def check_mutant(mutant, design_files):
    """Fault text of one mutant against the RTL in the repository, or None."""
    if mutant["file"] not in design_files:
        return f"{mutant['name']}: {mutant['file']} is not an RTL file of design.json"
    if mutant["original"] == mutant["mutated"]:
        return f"{mutant['name']}: the mutated line equals the original"
    lines = (ROOT / mutant["file"]).read_text().splitlines()
    count = sum(1 for line in lines if line.strip() == mutant["original"])
    if count != 1:
        return (f"{mutant['name']}: original line found {count} times in {mutant['file']}, "
                f"must be exactly once: {mutant['original']}")
    return None


# --------------------------------------------------------------------------
# Build and runs
# --------------------------------------------------------------------------

def bench_files(design):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("FLOW_HOME is not set, and the cell models of the clock gates come from it")
    files = sorted((ROOT / "tb" / "models").glob("*.v"))
    files += [ROOT / name for name in design["bench"]["files"] if ROOT / name not in files]
    return files + [Path(flow_home) / STANDARD_CELLS]


def prepare(folder, design, mutant):
    """Copy of the RTL in folder, with the mutant's line replaced."""
    if folder.exists():
        shutil.rmtree(folder)
    for name in design["files"]:
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, target)

    if mutant is not None:
        target = folder / mutant["file"]
        lines = target.read_text().splitlines(keepends=True)
        for index, line in enumerate(lines):
            if line.strip() == mutant["original"]:
                indent = line[:len(line) - len(line.lstrip())]
                ending = "\n" if line.endswith("\n") else ""
                lines[index] = indent + mutant["mutated"] + ending
        target.write_text("".join(lines))


def build(folder, design, bench, threads):
    rtl = [folder / name for name in design["files"]]
    (folder / "files.f").write_text("".join(f"{path}\n" for path in rtl + bench))
    includes = [f"-I{ROOT / name}" for name in design["bench"].get("inc", [])]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", design["bench"]["top"], *includes, "-f", str(folder / "files.f"),
               "-j", str(threads), "--Mdir", str(folder / "obj"), "-o", "sim"]
    with open(folder / "build.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder).returncode
    return status == 0 and (folder / "obj" / "sim").exists()


def run_name(plusargs):
    for word in plusargs.split():
        if word.startswith("+test="):
            return word[len("+test="):]
    return plusargs.split()[0].lstrip("+")


def bench_ending(text):
    """Last line the testbench printed, without the simulator's report."""
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    return lines[-1].strip() if lines else ""


def run_bench(folder, plusargs, period, timeout):
    """(passed, note) of one run of the built bench."""
    name = run_name(plusargs)
    log = folder / "logs" / f"{name}.log"
    log.parent.mkdir(exist_ok=True)
    command = [str(folder / "obj" / "sim"), *plusargs.split(), f"+period_ns={period}"]

    # The bench reads its vectors below the project root
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=timeout)
        output = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log.write_text(output)
        return False, f"no end after {timeout:.0f} s"
    log.write_text(output)

    ending = bench_ending(output)
    if status == 0 and ending == "BENCH PASS":
        return True, ""
    # The first error the bench names says more than its closing line
    failure = next((line.strip() for line in output.splitlines()
                    if "] ERROR " in line or "BENCH FAIL" in line), "")
    failure = failure.split("] ", 1)[-1] if failure.startswith("[") else failure
    return False, failure or ending or f"exit {status} with no output"


# --------------------------------------------------------------------------
# One copy of the RTL through all runs
# --------------------------------------------------------------------------

def evaluate(name, mutant, options, design, bench):
    """Result dict: built, failed runs with their notes, and seconds used."""
    folder = options.work / name
    started = time.monotonic()
    prepare(folder, design, mutant)
    if not build(folder, design, bench, options.build_jobs):
        return {"built": False, "failed": [], "seconds": time.monotonic() - started,
                "log": folder / "build.log"}

    failed = []
    for plusargs in design["bench"]["plusargs"]:
        passed, note = run_bench(folder, plusargs, options.period, options.timeout)
        if not passed:
            failed.append((run_name(plusargs), note))

    # The model alone takes about 180 MB, so only the logs are kept
    shutil.rmtree(folder / "obj", ignore_errors=True)
    return {"built": True, "failed": failed, "seconds": time.monotonic() - started,
            "log": folder / "build.log"}


def core_period(design):
    for clock in design.get("clocks", []):
        if clock.get("port") == "core_clk":
            return clock["period_ns"]
    return design["clocks"][0]["period_ns"]


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Run hand-written RTL mutants against the testbench.")
    parser.add_argument("--list", type=Path, default=ROOT / "tests" / "cases" / "mutants.txt",
                        help="mutant list (default tests/cases/mutants.txt)")
    parser.add_argument("--only", action="append", metavar="NAME",
                        help="run this mutant alone; may be given more than once")
    parser.add_argument("--jobs", type=int, default=2, help="mutants built and run side by side (default 2)")
    parser.add_argument("--build-jobs", type=int, default=2, help="threads of each build (default 2)")
    parser.add_argument("--timeout", type=float, default=None,
                        help="seconds allowed for one run (default: bench seconds of design.json)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "mutants",
                        help="scratch folder for the RTL copies (default build/mutants)")
    options = parser.parse_args()

    started = time.monotonic()
    design = json.loads((ROOT / "design.json").read_text())
    options.period = core_period(design)
    if options.timeout is None:
        options.timeout = float(design["bench"].get("seconds", 60))
    options.work = options.work.resolve()

    # List and lines, checked before anything is built
    mutants, faults = read_mutants(options.list)
    if options.only:
        unknown = [name for name in options.only if name not in {mutant["name"] for mutant in mutants}]
        faults += [f"--only {name}: no such mutant in {options.list}" for name in unknown]
        mutants = [mutant for mutant in mutants if mutant["name"] in options.only]
    for mutant in mutants:
        fault = check_mutant(mutant, set(design["files"]))
        if fault:
            faults.append(fault)
    if not mutants and not faults:
        faults.append(f"{options.list}: no mutants")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        return 1

    bench = bench_files(design)
    options.work.mkdir(parents=True, exist_ok=True)

    # Unmutated copy
    runs = len(design["bench"]["plusargs"])
    say(f"original: building and running {runs} runs")
    original = evaluate("original", None, options, design, bench)
    if not original["built"]:
        print(f"FAIL the unmutated RTL does not build, see {original['log']}")
        return 1
    if original["failed"]:
        for run, note in original["failed"]:
            print(f"FAIL the unmutated RTL fails {run}: {note}")
        return 1
    say(f"original: all {runs} runs pass ({original['seconds']:.0f} s)")

    # Mutants side by side
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {pool.submit(evaluate, mutant["name"], mutant, options, design, bench): mutant
                   for mutant in mutants}
        for future in concurrent.futures.as_completed(futures):
            mutant = futures[future]
            result = future.result()
            results[mutant["name"]] = result
            if not result["built"]:
                say(f"{mutant['name']:36s} BUILD FAILED, see {result['log']}")
            elif result["failed"]:
                runs_text = ", ".join(run for run, _ in result["failed"])
                say(f"{mutant['name']:36s} killed by {runs_text} ({result['seconds']:.0f} s)")
            else:
                say(f"{mutant['name']:36s} SURVIVED ({result['seconds']:.0f} s)")

    # Summary in list order
    killed = 0
    broken = 0
    print()
    print(f"{'mutant':36s} {'result':9s} first catching run")
    for mutant in mutants:
        result = results[mutant["name"]]
        if not result["built"]:
            broken += 1
            print(f"{mutant['name']:36s} {'no build':9s} {result['log']}")
        elif result["failed"]:
            killed += 1
            run, note = result["failed"][0]
            print(f"{mutant['name']:36s} {'killed':9s} {run}: {note[:100]}")
        else:
            print(f"{mutant['name']:36s} {'SURVIVED':9s} {mutant['file']}: {mutant['reason']}")

    print(f"time: {time.monotonic() - started:.0f} s")
    print(f"mutants: {killed} of {len(mutants)} killed")
    if broken:
        print(f"FAIL {broken} mutants did not build")
    return 0 if killed == len(mutants) else 1


if __name__ == "__main__":
    sys.exit(main())
