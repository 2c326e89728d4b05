#!/usr/bin/env python3
# Open-item lookup for the project's own checks

import argparse
import re
import sys

ROW = re.compile(r"^(\S+)\s+(\S.*)$")
KEY = re.compile(r"^[A-Za-z0-9_.*-]+(:[A-Za-z0-9_.*\[\]/-]+){0,2}$")


def main():
    parser = argparse.ArgumentParser(description="Tell whether the open-item list has a row for a check's key.")
    parser.add_argument("key", help="key of an own check, without a colon, such as flat_timing")
    parser.add_argument("--pending", default="signoff/pending", help="open-item list")
    args = parser.parse_args()

    # read every row, and refuse a line that is not one
    try:
        with open(args.pending, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"pending: cannot read {args.pending}: {error}")
        return 2
    rows = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = ROW.match(line)
        if not match or not KEY.match(match.group(1)):
            print(f"pending: {args.pending} line {number} is not a key and a reason: {line}")
            return 2
        rows[match.group(1)] = match.group(2).strip()

    # look the key up
    if args.key in rows:
        print(f"pending: {args.key} is listed: {rows[args.key]}")
        return 0
    print(f"pending: {args.key} is not listed in {args.pending} ({len(rows)} rows)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
