#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# four_state.py -- reset-less RTL copy and verdict of the run
# ----------------------------------------------------------------------------

import os
import re
import shutil
import sys

from sim_verdict import CheckFailed, add_verdict_parser, new_parser, read_result, run

NAME = "four-state"
RESULT_LINE = re.compile(r"^FOUR STATE (PASS|FAIL) outputs (\d+) bits (\d+) cycles (\d+)(?: unknown((?: \S+)+))?\s*$")

# The write address flag of the register interface loses its reset, which
# leaves s_axil_awready unknown until the first write.
MUTATED_FILE = "rtl/ptu_csr.sv"
MUTATION = re.compile(r"(if \(arst\) begin\n)[ \t]*address_held <= 1'b0;\n")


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
    (outcome, outputs, bits, cycles, unknown), status, where = read_result(arguments, "FOUR STATE", RESULT_LINE)
    figure = "%s outputs (%s bits) over %s cycles" % (outputs, bits, cycles)
    if outcome == "PASS" and status == 0:
        return True, "%s known (%s)" % (figure, where)
    if outcome == "PASS":
        return False, "%s but simulator exit %d (%s)" % (figure, status, where)
    return False, "%s, unknown:%s (%s)" % (figure, unknown or " none named", where)


def main():
    parser, commands = new_parser()

    copy = commands.add_parser("mutate")
    copy.add_argument("-o", dest="output", required=True)
    copy.add_argument("files", nargs="+")

    add_verdict_parser(commands)

    return run(NAME, parser, {"mutate": mutate, "verdict": verdict})


if __name__ == "__main__":
    sys.exit(main())
