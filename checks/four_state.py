#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# four_state.py -- reset-less RTL copy and verdict of the run
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import sys

NAME = "four-state"
RESULT_LINE = re.compile(r"^FOUR STATE (PASS|FAIL) outputs (\d+) bits (\d+) cycles (\d+)(?: unknown((?: \S+)+))?\s*$")

# The write address flag of the register interface loses its reset, which
# leaves s_axil_awready unknown until the first write.
MUTATED_FILE = "rtl/ptu_csr.sv"
MUTATION = re.compile(r"(if \(arst\) begin\n)[ \t]*address_held <= 1'b0;\n")


class CheckFailed(Exception):
    pass


def mutate(arguments):
    if MUTATED_FILE not in arguments.files:
        raise CheckFailed("%s is not among the sources" % MUTATED_FILE)
    for path in arguments.files:
        target = os.path.join(arguments.output, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(path, target)
    target = os.path.join(arguments.output, MUTATED_FILE)
    with open(target) as stream:
        text, count = MUTATION.subn(r"\1", stream.read())
    if count != 1:
        raise CheckFailed("%s: found %d resets of address_held, expected 1" % (MUTATED_FILE, count))
    with open(target, "w") as stream:
        stream.write(text)
    print("%s: reset of address_held removed" % target)


def verdict(arguments):
    with open(arguments.status) as stream:
        status = int(stream.read().strip() or -1)
    with open(arguments.log) as stream:
        results = [RESULT_LINE.match(line) for line in stream if line.startswith("FOUR STATE")]
    results = [match for match in results if match]
    where = "%s, %s s" % (arguments.label, arguments.seconds)
    if len(results) != 1:
        return False, "no result line in %s, simulator exit %d (%s)" % (arguments.log, status, where)
    outcome, outputs, bits, cycles, unknown = results[0].groups()
    figure = "%s outputs (%s bits) over %s cycles" % (outputs, bits, cycles)
    if outcome == "PASS" and status == 0:
        return True, "%s known (%s)" % (figure, where)
    if outcome == "PASS":
        return False, "%s but simulator exit %d (%s)" % (figure, status, where)
    return False, "%s, unknown:%s (%s)" % (figure, unknown or " none named", where)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    copy = commands.add_parser("mutate")
    copy.add_argument("-o", dest="output", required=True)
    copy.add_argument("files", nargs="+")

    judge = commands.add_parser("verdict")
    judge.add_argument("--log", required=True)
    judge.add_argument("--status", required=True)
    judge.add_argument("--label", required=True)
    judge.add_argument("--seconds", default="?")

    arguments = parser.parse_args()
    try:
        if arguments.command == "mutate":
            mutate(arguments)
            return 0
        passed, figure = verdict(arguments)
    except (CheckFailed, OSError, ValueError) as error:
        print("CHECK %s FAIL %s" % (NAME, error))
        return 1
    print("CHECK %s %s %s" % (NAME, "PASS" if passed else "FAIL", figure))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
