#!/usr/bin/env python3
"""Routed layout check"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

KEY = re.compile(r"^([A-Za-z0-9_.*-]+):([a-z_]+)(?::(\S+))?$")
# The project's own checks have keys without a colon, which no routed report answers to.
OWN_KEY = re.compile(r"^[a-z][a-z0-9_]*$")
LAYOUT_FIELDS = ("drc", "unrouted", "wiring", "antennas", "overflow", "cells", "area", "slvt")
TIMING_LINE = re.compile(r"^(setup|hold) (\w+) (\w+) (-?[0-9.]+) (-?[0-9.]+)$")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")


class CheckError(Exception):
    pass


def read_pending(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        parts = line.split(None, 1)
        if OWN_KEY.match(parts[0]) and len(parts) == 2 and parts[1].strip():
            continue
        match = KEY.match(parts[0])
        if not match or len(parts) < 2 or not parts[1].strip():
            raise CheckError(f"{path}:{number}: cannot read the open item: {line!r}")
        rows.append(match.groups())
    return rows


def pending_covers(rows, level, check, item):
    for name, row_check, row_item in rows:
        if row_check != check:
            continue
        if not (fnmatch.fnmatchcase(level, name) or fnmatch.fnmatchcase(level.split("-")[0], name)):
            continue
        if row_item is None or fnmatch.fnmatchcase(item, row_item):
            return f"{name}:{row_check}" + (f":{row_item}" if row_item else "")
    return None


def read_layout(path):
    figures = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) != 2 or parts[0] not in LAYOUT_FIELDS:
            raise CheckError(f"{path}: cannot read the line {line!r}")
        try:
            figures[parts[0]] = float(parts[1])
        except ValueError:
            raise CheckError(f"{path}: no number in the line {line!r}") from None
    missing = [field for field in LAYOUT_FIELDS if field not in figures]
    if missing:
        raise CheckError(f"{path}: no figure for {', '.join(missing)}")
    return figures


def read_drc_items(path):
    items = []
    kind = None
    for line in path.read_text().splitlines():
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip().replace(" ", "_")
        match = re.search(r"on Layer (\S+)", line)
        if match and kind:
            items.append(f"rules/{kind}/{match.group(1)}")
            kind = None
    return items


def read_timing(path, mode):
    slacks = {}
    for line in path.read_text().splitlines():
        match = TIMING_LINE.match(line)
        if not match or match.group(2) != mode:
            raise CheckError(f"{path}: cannot read the line {line!r}")
        check, _, corner, worst, total = match.groups()
        slacks[(check, corner)] = (float(worst), float(total))
    missing = [f"{check}/{corner}" for check in ("setup", "hold") for corner in CORNERS
               if (check, corner) not in slacks]
    if missing:
        raise CheckError(f"{path}: no slack for {', '.join(missing)}")
    return slacks


def check_level(level, reports, rows):
    misses = []
    listed = []

    def judge(check, item, text):
        row = pending_covers(rows, level, check, item)
        if row:
            listed.append(f"{level}:{check}:{item} {text} (open item {row})")
        else:
            misses.append(f"{level}:{check}:{item} {text}")

    layout = read_layout(reports / "final_layout.txt")
    print(f"route check: {level}: {int(layout['drc'])} router violations, {int(layout['unrouted'])} unrouted nets, "
          f"{int(layout['antennas'])} antenna violations, {int(layout['overflow'])} gcell edges over capacity, "
          f"{int(layout['cells'])} cells, {layout['area']:.1f} um2, {layout['slvt']:.2f}% SLVT")
    if layout["drc"] > 0:
        items = read_drc_items(reports / "final_drc.rpt")
        if len(items) != int(layout["drc"]):
            raise CheckError(f"{level}: {int(layout['drc'])} router violations counted but {len(items)} read "
                             f"from {reports / 'final_drc.rpt'}")
        for item in sorted(set(items)):
            judge("routing", item, f"{items.count(item)} router violations")
    if layout["unrouted"] > 0:
        judge("routing", "opens", f"{int(layout['unrouted'])} unrouted nets")
    if layout["antennas"] > 0:
        judge("antenna", "nets", f"{int(layout['antennas'])} antenna violations")

    for mode in MODES:
        slacks = read_timing(reports / f"timing_{mode}.txt", mode)
        for (check, corner), (worst, total) in sorted(slacks.items()):
            print(f"route check: {level}: {check} {mode} {corner} worst {worst:.1f} ps, total {total:.1f} ps")
            if worst < 0:
                judge("slack", f"{check}/{mode}/{corner}", f"worst slack {worst:.1f} ps")
    return misses, listed


def main():
    parser = argparse.ArgumentParser(description="Check the routed layouts' final reports")
    parser.add_argument("--pending", required=True)
    parser.add_argument("levels", nargs="+", metavar="LEVEL=REPORTS")
    arguments = parser.parse_args()
    try:
        rows = read_pending(arguments.pending)
        misses = []
        for entry in arguments.levels:
            level, _, folder = entry.partition("=")
            if not folder:
                raise CheckError(f"cannot read the level {entry!r}, expected LEVEL=REPORTS")
            level_misses, listed = check_level(level, Path(folder), rows)
            misses += level_misses
            for line in listed:
                print(f"route check: listed: {line}")
    except (CheckError, OSError) as error:
        print(f"route check: ERROR: {error}")
        return 2
    for line in misses:
        print(f"route check: FAIL: {line}")
    if misses:
        print(f"route check: FAIL, {len(misses)} unlisted misses")
        return 1
    print("route check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
