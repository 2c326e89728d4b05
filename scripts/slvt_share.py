#!/usr/bin/env python3
# SLVT share of a netlist's logic cells

import argparse
import re
import subprocess
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
# Physical-only cells carry no logic: taps, fillers and decaps.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def main():
    parser = argparse.ArgumentParser(description="Count SLVT cells as a share of a netlist's logic cells.")
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True, help="module to count, the level's own")
    parser.add_argument("--limit", type=float, default=0.28, help="largest allowed share")
    parser.add_argument("--pending", default="signoff/pending", help="open-item list, whose row slvt_share excuses a miss")
    args = parser.parse_args()

    # find the level's module
    print(f"slvt: reading {args.netlist}")
    try:
        text = open(args.netlist, encoding="utf-8").read()
    except OSError as error:
        print(f"slvt: FAIL cannot read the netlist: {error}")
        return 1
    start = re.search(rf"^module\s+{re.escape(args.module)}\b", text, re.M)
    if not start:
        print(f"slvt: FAIL no module {args.module} in the netlist")
        return 1
    body = text[start.end():text.find("endmodule", start.end())]

    # sort every instance by its master
    flavours = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    others = {}
    for master, _ in INSTANCE.findall(body):
        if master in KEYWORDS:
            continue
        kit = KIT_CELL.match(master)
        if kit and PHYSICAL.match(master):
            physical += 1
        elif kit:
            flavours[kit.group(2)] += 1
        else:
            others[master] = others.get(master, 0) + 1
    logic = sum(flavours.values())
    print(f"slvt: {logic} logic cells: {flavours['R']} RVT, {flavours['L']} LVT, {flavours['SL']} SLVT")
    print(f"slvt: left out {physical} taps, fillers and decaps, and {sum(others.values())} other instances: "
          + ", ".join(f"{count} {master}" for master, count in sorted(others.items())))
    if logic == 0:
        print("slvt: FAIL no logic cells found")
        return 1

    # compare the share with the limit
    share = flavours["SL"] / logic
    print(f"FIGURE slvt_share {100 * share:.2f}")
    if share > args.limit:
        verdict = f"{100 * share:.2f}% of the logic cells are SLVT, over the limit of {100 * args.limit:.0f}%"
        listed = subprocess.run([sys.executable, "scripts/pending_row.py", "slvt_share", "--pending", args.pending])
        if listed.returncode == 0:
            print(f"slvt: OPEN {verdict}, listed as open")
            return 0
        print(f"slvt: FAIL {verdict}")
        return 1
    print(f"slvt: PASS {100 * share:.2f}% of the logic cells are SLVT, within {100 * args.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
