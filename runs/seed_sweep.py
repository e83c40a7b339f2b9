#!/usr/bin/env python3
"""Run every top testbench case over many random seeds and both clock grades, on RTL."""

import argparse
import concurrent.futures
import csv
import json
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

VERILATOR_FLAGS = [
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--x-initial", "unique", "--x-assign", "unique",
]
LIMITS = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000"]
ERROR_LINE = re.compile(r"^(ERROR|MISMATCH|AHB PROTOCOL ERROR|BENCH FAIL|%Error|%Fatal)|Assertion failed")


def fail(text):
    print(f"seed_sweep: {text}", file=sys.stderr)
    sys.exit(2)


def bench_sources(root, design_path, signoff_path, cell_models):
    design = json.loads(design_path.read_text())
    bench = design["bench"]

    # Memory models as sign-off takes them, then the kit cells that the RTL instantiates
    models = []
    if not signoff_path.is_file():
        fail(f"no sign-off configuration {signoff_path}")
    for macro in tomllib.loads(signoff_path.read_text()).get("macro", []):
        models += macro.get("model", [])
    models += cell_models

    files = models + design["files"] + bench["files"]
    missing = [name for name in files if not (root / name).is_file()]
    if missing:
        fail("missing source files: " + " ".join(missing))
    if not bench.get("plusargs"):
        fail(f"{design_path} lists no bench runs")

    folders = sorted({str(Path(name).parent) for name in files if Path(name).parent != Path(".")})
    includes = [f"-I{root / folder}" for folder in folders + design.get("inc", []) + bench.get("inc", [])] + [f"-I{root}"]
    defines = [f"-D{name}" for name in design.get("defines", []) + bench.get("defines", [])]
    return bench, [str(root / name) for name in files], includes, defines


def build(root, folder, top, timescale, files, includes, defines, jobs):
    command = ["verilator", "--binary", "--timing", "--timescale", timescale, *VERILATOR_FLAGS, *defines,
               "--Mdir", str(folder / "obj"), "--prefix", "Vbench", "--top-module", top, "-o", "bench",
               "-j", str(jobs), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=",
               *includes, *files]
    (folder / "build.log.cmd").write_text(f"cd {shlex.quote(str(root))} && {shlex.join(command)}\n")
    with open(folder / "build.log", "w") as log:
        try:
            result = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"cannot start the build: {error}")
    binary = folder / "obj" / "bench"
    if result.returncode != 0 or not binary.is_file():
        fail(f"build failed (exit {result.returncode}), see {folder / 'build.log'}")
    return binary


def starts(seeds):
    # Sign-off's own bench start, its three random gate-level starts and the all-ones start
    yield "bench", lambda args: ["+verilator+seed+1", *args]
    for seed in (1, 2, 3):
        yield f"gate.seed{seed}", lambda args, seed=seed: ["+verilator+seed+1", *args, "+verilator+rand+reset+2",
                                                           f"+verilator+seed+{seed}"]
    yield "gate.ones", lambda args: ["+verilator+seed+1", *args, "+verilator+rand+reset+1"]

    for seed in seeds:
        yield f"seed{seed}", lambda args, seed=seed: [f"+verilator+seed+{seed}", "+verilator+rand+reset+2", *args]


def judge(text, returncode):
    lines = [line for line in text.splitlines() if line.strip()]
    bench_lines = [line for line in lines if not line.startswith("- ") and not line.startswith("SIGNOFF ")]
    last = bench_lines[-1] if bench_lines else ""
    first_error = next((line for line in lines if ERROR_LINE.search(line)), "")
    broken = any(line.startswith(("%Error", "%Fatal", "BENCH FAIL")) or "Assertion failed" in line for line in lines)
    if returncode == 0 and last == "BENCH PASS" and not broken:
        return "PASS", ""
    if returncode < 0:
        return "CRASH", first_error or f"killed by signal {-returncode}"
    return "FAIL", first_error or f"exit {returncode}, last line: {last}"


def run_one(root, binary, logs, timeout, job):
    test, period, start, arguments = job
    name = f"{test}.{period}.{start}"
    command = [*LIMITS, str(binary), *arguments]
    (logs / f"{name}.log.cmd").write_text(f"cd {shlex.quote(str(root))} && {shlex.join(command)}\n")
    began = time.monotonic()
    try:
        result = subprocess.run(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout, errors="replace")
        text = result.stdout
        verdict, first_error = judge(text, result.returncode)
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout.decode(errors="replace") if expired.stdout else ""
        verdict, first_error = "TIMEOUT", f"no verdict after {timeout} s"
    except OSError as error:
        text = ""
        verdict, first_error = "CRASH", f"cannot run: {error}"
    seconds = time.monotonic() - began
    (logs / f"{name}.log").write_text(text)
    return test, period, start, verdict, round(seconds, 2), first_error


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("root", type=Path, help="project checkout to sweep")
    parser.add_argument("build", type=Path, help="build and log folder, outside the checkout")
    parser.add_argument("--design", default="designs/cpr_top.json", help="design description, from the root")
    parser.add_argument("--signoff", help="sign-off configuration for the memory models (default signoff/TOP.toml)")
    parser.add_argument("--cell-model", action="append", default=None,
                        help="model of a kit cell in the RTL (default rtl/models/ICGx1_ASAP7_75t_R.v)")
    parser.add_argument("--periods", nargs="+", default=["1.25", "1.111"], help="dsp_clk periods in ns")
    parser.add_argument("--seeds", type=int, default=64, help="random seeds 1 to N")
    parser.add_argument("--tests", nargs="+", help="only the plusargs entries that contain one of these words")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=float, default=120, help="seconds for one run")
    parser.add_argument("--csv", type=Path, help="result table (default BUILD/seed_sweep.csv)")
    options = parser.parse_args()

    began = time.monotonic()
    root = options.root.resolve()
    folder = options.build.resolve()
    design_path = root / options.design
    if not design_path.is_file():
        fail(f"no design description {design_path}")
    top = json.loads(design_path.read_text())["top"]
    signoff_path = root / (options.signoff or f"signoff/{top}.toml")
    cell_models = options.cell_model or ["rtl/models/ICGx1_ASAP7_75t_R.v"]
    bench, files, includes, defines = bench_sources(root, design_path, signoff_path, cell_models)

    # Build once
    folder.mkdir(parents=True, exist_ok=True)
    logs = folder / "logs"
    logs.mkdir(exist_ok=True)
    for old in logs.glob("*.log*"):
        old.unlink()
    binary = build(root, folder, bench["top"], bench.get("timescale", "1ns/1ps"), files, includes, defines,
                   options.jobs)
    built = time.monotonic() - began
    print(f"built {binary} in {built:.0f} s")

    # Run list
    entries = bench["plusargs"]
    if options.tests:
        entries = [entry for entry in entries if any(word in entry for word in options.tests)]
        if not entries:
            fail("no plusargs entry matches --tests")
    jobs = []
    for entry in entries:
        test = ",".join(word.lstrip("+") for word in entry.split()).replace("test=", "")
        for period in options.periods:
            arguments = [*entry.split(), f"+period_ns={period}"]
            for start, make in starts(range(1, options.seeds + 1)):
                jobs.append((test, period, start, make(arguments)))

    # Runs
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_one, root, binary, logs, options.timeout, job) for job in jobs]
        for future in concurrent.futures.as_completed(futures):
            results.append(future.result())
    order = {job[:3]: index for index, job in enumerate(jobs)}
    results.sort(key=lambda row: order[row[:3]])

    csv_path = options.csv or folder / "seed_sweep.csv"
    with open(csv_path, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["test", "period_ns", "start", "verdict", "seconds", "first_error"])
        writer.writerows(results)

    # Summary per test and period
    print(f"\n{'test':<16} {'period':>7} {'runs':>5} {'failed':>6}  failing starts")
    failed_total = 0
    for entry in entries:
        test = ",".join(word.lstrip("+") for word in entry.split()).replace("test=", "")
        for period in options.periods:
            rows = [row for row in results if row[0] == test and row[1] == period]
            failed = [row for row in rows if row[3] != "PASS"]
            failed_total += len(failed)
            names = " ".join(row[2] if row[3] == "FAIL" else f"{row[2]}({row[3]})" for row in failed)
            print(f"{test:<16} {period:>7} {len(rows):>5} {len(failed):>6}  {names}")
    print(f"\n{len(results)} runs, {failed_total} failed, {time.monotonic() - began:.0f} s wall "
          f"({built:.0f} s build, {options.jobs} jobs); table in {csv_path}")
    return 1 if failed_total or len(results) != len(jobs) else 0


if __name__ == "__main__":
    sys.exit(main())
