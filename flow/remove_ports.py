#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# remove_ports.py -- turn output ports of a netlist into wires
# ----------------------------------------------------------------------------

import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        raise SystemExit("remove_ports: no module %s" % top)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit("remove_ports: %s has no port %s" % (top, ", ".join(missing)))
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
        if count != 1:
            raise SystemExit("remove_ports: no output declaration of %s" % port)
    return text


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: remove_ports.py NETLIST OUTPUT TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as stream:
        text = stream.read()
    with open(target, "w") as stream:
        stream.write(remove_ports(text, top, ports))


if __name__ == "__main__":
    main()
