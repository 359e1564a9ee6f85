#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_bench.py -- build the testbench in Verilator and run every run
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FAILURE = re.compile(r"BENCH FAIL|%Error|%Fatal|Assertion failed|\bERROR\b")
RUN_END = re.compile(r"run ended after (\d+) cycles")


def load_design():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)


def build(design, build_dir, jobs):
    bench = design["bench"]
    models = sorted(os.path.join("tb", "models", name)
                    for name in os.listdir(os.path.join(ROOT, "tb", "models")) if name.endswith(".v"))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench.get("timescale", "1ns/1ps"), "-j", str(jobs),
               "--top-module", bench["top"], "-Mdir", os.path.join(build_dir, "obj"), "-o", bench["top"]]
    command += models + design["files"] + bench["files"]
    log_path = os.path.join(build_dir, "build.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"build failed, see {log_path}")
        return None
    return os.path.join(build_dir, "obj", bench["top"])


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def run_one(binary, plusargs, period_ns, build_dir, timeout_s):
    name = run_name(plusargs)
    log_path = os.path.join(build_dir, f"{name.replace('=', '_').replace(',', '__')}.log")
    command = [binary] + plusargs.split() + [f"+period_ns={period_ns}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout_s)
        output = result.stdout + result.stderr
        crashed = result.returncode != 0
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\ntime-out\n"
        crashed = True
    seconds = time.monotonic() - start
    with open(log_path, "w") as log:
        log.write(output)

    # Verilator's closing report follows the bench's last line
    lines = [line for line in output.splitlines()
             if line.strip() and not line.startswith("- ") and not line.startswith("%Warning")]
    passed = (not crashed and bool(lines) and lines[-1].strip() == "BENCH PASS"
              and not any(FAILURE.search(line) for line in lines))
    figures = [line for line in lines if line.startswith("FIGURE ")]
    cycles = sum(int(match.group(1)) for match in map(RUN_END.search, lines) if match)
    return name, passed, seconds, cycles, figures, log_path


def main():
    parser = argparse.ArgumentParser(description="Build the testbench in Verilator and run its runs.")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "bench"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*",
                        help="plusargs entries to run, by run name, or single runs as test=NAME")
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--timeout", type=float, default=120.0)
    args = parser.parse_args()

    design = load_design()
    plusargs = design["bench"]["plusargs"]
    if args.only:
        plusargs = [entry for entry in plusargs if run_name(entry) in args.only]
        # a run that shares its entry with others may be named alone
        for entry in design["bench"]["plusargs"]:
            for word in entry.split():
                if word.startswith("+test=") and "," in word:
                    plusargs += [f"+test={run}" for run in word[len("+test="):].split(",")
                                 if f"test={run}" in args.only]
    if not plusargs:
        print("no bench run selected")
        print("0 passed, 1 failed")
        return 1
    period_ns = design["clocks"][0]["period_ns"]

    os.makedirs(args.build, exist_ok=True)
    binary = os.path.join(args.build, "obj", design["bench"]["top"])
    if not args.no_build:
        binary = build(design, args.build, args.jobs)
    if binary is None or not os.path.exists(binary):
        print("0 passed, 1 failed")
        return 1

    passed_count = 0
    total_seconds = 0.0
    total_cycles = 0
    for entry in plusargs:
        name, passed, seconds, cycles, figures, log_path = run_one(binary, entry, period_ns, args.build,
                                                                   args.timeout)
        total_seconds += seconds
        total_cycles += cycles
        passed_count += passed
        print(f"{name:24s} {'pass' if passed else 'FAIL':5s} {seconds:6.2f} s {cycles:8d} cycles  {log_path}")
        for figure in figures:
            print(f"{'':24s} {figure}")
    print(f"{'total':24s} {'':5s} {total_seconds:6.2f} s {total_cycles:8d} cycles")
    failed_count = len(plusargs) - passed_count
    print(f"{passed_count} passed, {failed_count} failed")
    return 0 if failed_count == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
