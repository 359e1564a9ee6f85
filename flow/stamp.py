#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stamp.py -- content hash of a stage's inputs, rewritten only on change
# ----------------------------------------------------------------------------

import hashlib
import os
import sys


def digest(paths):
    lines = []
    for path in paths:
        if not os.path.isfile(path):
            raise SystemExit("stamp: missing input %s" % path)
        with open(path, "rb") as stream:
            lines.append("%s  %s\n" % (hashlib.sha256(stream.read()).hexdigest(), path))
    return "".join(lines)


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: stamp.py STAMP INPUT...")
    stamp, inputs = sys.argv[1], sys.argv[2:]
    text = digest(inputs)
    if os.path.isfile(stamp):
        with open(stamp) as stream:
            if stream.read() == text:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".new", "w") as stream:
        stream.write(text)
    os.replace(stamp + ".new", stamp)
    print("stamp: inputs of %s changed" % os.path.dirname(stamp))


if __name__ == "__main__":
    main()
