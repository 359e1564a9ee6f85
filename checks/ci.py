#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ci.py -- run the continuous integration steps and count them
# ----------------------------------------------------------------------------

import argparse
import subprocess
import sys
import time
from pathlib import Path

SIGNOFF = "signoff run signoff/koheru_ptu.toml"
SIGNOFF_1V2 = "signoff run signoff/koheru_ptu_1v2.toml"
SIGNOFF_1V5 = "signoff run signoff/koheru_ptu_1v5.toml"
RESPIN = "BUILD=build/v15"
EARLY_DEF = "build/v15/scan_stitch/koheru_ptu.def"

# name, command, time-out in seconds, verdict rule. The coverage and mutants
# of the earlier revisions ran in their sign-off runs, and their RTL and
# testbenches no longer change, so CI runs them on the revision 1.5 sources
# alone. The model tests and function checks of release 1.0 and revisions
# 1.1, 1.3 and 1.4 ran in their sign-off runs. The function checks of release
# 1.0 and revision 1.2 stay, since every later revision patches their
# sources. The flow and its proofs run on revision 1.5.
STEPS = [
    ("function", f"{SIGNOFF} --only lock,design,bench --out build/signoff/ci-function -j 8",
     3600, "signoff"),
    ("source-1.2", "make eco2-src", 300, "exit"),
    ("function-1.2", f"{SIGNOFF_1V2} --only lock,design,bench --out build/signoff/ci-function-1v2 -j 8",
     3600, "signoff"),
    ("source-1.5", "make respin5-src", 300, "exit"),
    ("model-1.5", "cd build/v15/src && python3 -m pytest -q tests", 600, "exit"),
    ("farrow-carry", f"make farrow-carry {RESPIN}", 300, "exit"),
    ("function-1.5", f"{SIGNOFF_1V5} --only lock,design,bench,coverage,mutants --out build/signoff/ci-function-1v5 -j 8",
     3600, "signoff"),
    ("flow", f"make ci-flow {RESPIN}", 3600, "exit"),
    ("equivalence", f"make equivalence {RESPIN}", 3600, "exit"),
    ("floorplan", f"make check-floorplan check-floorplan-selftest {RESPIN}", 600, "exit"),
    ("own-checks", f"make checks-selftest macro-drc-selftest four-state vt-share {RESPIN} "
     "FOUR_STATE_RTL=\"$(make -s respin5-rtl-list)\"", 900, "exit"),
    ("early", f"{SIGNOFF_1V5} --early {EARLY_DEF} --out build/signoff/ci-early -j 8", 3600, "signoff"),
]

# The verdicts that a partial sign-off run may end with.  OPEN means that
# every failure stands in signoff/pending with its reason.
ACCEPTED = ("SIGNOFF PARTIAL", "SIGNOFF OPEN", "SIGNOFF PASS")


def judge(rule, status, output):
    if status != 0:
        return False, f"exit {status}"
    if rule == "exit":
        return True, "exit 0"
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    if not lines:
        return False, "no output"
    last = lines[-1]
    if last.startswith(ACCEPTED):
        return True, last.split(" (")[0]
    return False, f"unread verdict: {last[:80]}"


def run_step(name, command, limit, rule, logs):
    log = logs / f"{name}.log"
    start = time.time()
    try:
        result = subprocess.run(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=limit)
        status, output = result.returncode, result.stdout
    except subprocess.TimeoutExpired as expired:
        status = 124
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        output += f"\ntime-out after {limit} s\n"
    log.write_text(output)
    passed, reason = judge(rule, status, output)
    seconds = time.time() - start
    print(f"STEP {name:<12} {'PASS' if passed else 'FAIL'}  {seconds:7.1f} s  {reason}  ({command})",
          flush=True)
    if not passed:
        print("\n".join(output.splitlines()[-25:]), flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", nargs="*", help="steps to run, by name")
    parser.add_argument("--logs", default="build/ci")
    arguments = parser.parse_args()

    names = [step[0] for step in STEPS]
    chosen = arguments.only or names
    unknown = [name for name in chosen if name not in names]
    if unknown:
        print(f"unknown steps: {' '.join(unknown)}")
        return 2

    logs = Path(arguments.logs)
    logs.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    for name, command, limit, rule in STEPS:
        if name not in chosen:
            continue
        if run_step(name, command, limit, rule, logs):
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
