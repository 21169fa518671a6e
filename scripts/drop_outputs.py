#!/usr/bin/env python3
"""Drop output ports from the top module of a netlist."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_outputs.py NETLIST TOP PORT...")
    netlist, top, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(netlist) as handle:
        text = handle.read()

    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"drop_outputs: no module {top} in {netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_outputs: {top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Keep each dropped port as a wire, so that what drives it still reads
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port),
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_outputs: {port} is no output of {top}")
        print(f"drop_outputs: {port} dropped", file=sys.stderr)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
