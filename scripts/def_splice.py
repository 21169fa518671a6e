#!/usr/bin/env python3
"""Splice the routes of a revision's nets into its patched layout"""

import argparse
import re
import sys


def net_statements(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path} has no NETS section")
    statements = {}
    order = []
    for statement in re.findall(r"^ *- .*?;\n", match.group(2), re.S | re.M):
        name = statement.split()[1]
        statements[name] = statement
        order.append(name)
    if len(order) != int(match.group(1)):
        raise ValueError(f"{path} declares {match.group(1)} nets and holds {len(order)}")
    return match, statements, order


def connections(statement):
    head = re.split(r"\+\s+(?:ROUTED|USE|SOURCE|WEIGHT|FIXED|COVER|NOSHIELD)", statement)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description="Take the routes of the changed nets from the routed scratch layout")
    parser.add_argument("patched", help="DEF with the revision's netlist and the base layout's other wiring")
    parser.add_argument("routed", help="DEF of the routing session, in which the other nets are held")
    parser.add_argument("--nets", required=True, help="list of the nets that the revision joins or cuts")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    try:
        patched_text = open(args.patched).read()
        routed_text = open(args.routed).read()
        section, patched, order = net_statements(patched_text, args.patched)
        _, routed, _ = net_statements(routed_text, args.routed)
    except (OSError, ValueError) as error:
        print(f"def_splice: FAIL: {error}")
        return 1

    # Escape names as the DEF writer does
    problems = []
    spliced = dict(patched)
    unrouted = 0
    for name in changed:
        key = re.sub(r"([\[\]])", r"\\\1", name)
        if key not in patched or key not in routed:
            problems.append(f"net {name} is missing from the {'patched' if key not in patched else 'routed'} layout")
            continue
        if connections(patched[key]) != connections(routed[key]):
            problems.append(f"net {name} joins other pins in the routed layout")
            continue
        if "ROUTED" not in routed[key] and len(connections(routed[key])) > 1:
            unrouted += 1
            problems.append(f"net {name} has no wiring in the routed layout")
        spliced[key] = routed[key]
    if problems:
        for problem in problems:
            print(f"def_splice: FAIL: {problem}")
        return 1

    body = "".join(spliced[name] for name in order)
    text = patched_text[:section.start(2)] + body + patched_text[section.end(2):]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"def_splice: {len(changed)} nets taken from {args.routed}, {len(order) - len(changed)} kept")
    print("def_splice: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
