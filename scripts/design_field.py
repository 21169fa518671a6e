#!/usr/bin/env python3
"""Print a field of the design file: a list as words, a missing field as nothing."""

import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: design_field.py DESIGN KEY...")
    value = json.load(open(sys.argv[1]))
    for key in sys.argv[2:]:
        value = value.get(key, "") if isinstance(value, dict) else ""
    if isinstance(value, list):
        # Words inside one entry are joined by commas, so that entries stay apart
        value = " ".join(str(entry).replace(" ", ",") for entry in value)
    print(value if value is not None else "")


if __name__ == "__main__":
    main()
