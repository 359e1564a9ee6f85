# ----------------------------------------------------------------------------
# sim_verdict.py -- shared verdict of the simulation-based checks
# ----------------------------------------------------------------------------

import argparse


class CheckFailed(Exception):
    pass


def add_verdict_parser(commands):
    judge = commands.add_parser("verdict")
    judge.add_argument("--log", required=True)
    judge.add_argument("--status", required=True)
    judge.add_argument("--label", required=True)
    judge.add_argument("--seconds", default="?")
    return judge


# The one result line that the simulation printed, with the simulator's exit
# status and the place of the run for the summary
def read_result(arguments, prefix, pattern):
    with open(arguments.status) as stream:
        status = int(stream.read().strip() or -1)
    with open(arguments.log) as stream:
        results = [pattern.match(line) for line in stream if line.startswith(prefix)]
    results = [match for match in results if match]
    where = "%s, %s s" % (arguments.label, arguments.seconds)
    if len(results) != 1:
        raise CheckFailed("no result line in %s, simulator exit %d (%s)" % (arguments.log, status, where))
    return results[0].groups(), status, where


# Runs one command of a check. A command other than the verdict returns None;
# a file that can't be read or a bad input fails the check.
def run(name, parser, commands):
    arguments = parser.parse_args()
    try:
        outcome = commands[arguments.command](arguments)
        if outcome is None:
            return 0
        passed, figure = outcome
    except (CheckFailed, OSError, ValueError) as error:
        print("CHECK %s FAIL %s" % (name, error))
        return 1
    print("CHECK %s %s %s" % (name, "PASS" if passed else "FAIL", figure))
    return 0 if passed else 1


def new_parser():
    parser = argparse.ArgumentParser()
    return parser, parser.add_subparsers(dest="command", required=True)
