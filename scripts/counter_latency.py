#!/usr/bin/env python3
# Counter-hit latency from a simulation log

import argparse
import re
import sys

LINE = re.compile(r"CTR_LATENCY pc=(\d) bank=(\d) entry=(\d+) page=0x([0-9a-f]+) cycles=(\d+) hit=([01]) uncontended=([01])$")


def main():
    parser = argparse.ArgumentParser(description="Measure counter lookup latency from CTR_LATENCY lines of a simulation log.")
    parser.add_argument("log", help="simulation log")
    parser.add_argument("--limit", type=int, default=7, help="longest allowed uncontended hit, in cycles")
    args = parser.parse_args()

    # read the log
    print(f"reading {args.log}")
    try:
        with open(args.log, encoding="utf-8", errors="replace") as handle:
            text = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL cannot read the log: {error}")
        return 1

    # parse every latency line, and fail on one that does not parse
    lookups = []
    for number, line in enumerate(text, 1):
        line = line.strip()
        if "CTR_LATENCY" not in line:
            continue
        match = LINE.search(line)
        if not match:
            print(f"FAIL line {number} does not parse: {line}")
            return 1
        pc, bank, entry, page, cycles, hit, uncontended = match.groups()
        if uncontended == "1" and hit != "1":
            print(f"FAIL line {number} is uncontended but not a hit: {line}")
            return 1
        lookups.append((int(cycles), uncontended == "1", int(pc), int(bank), int(entry), int(page, 16), number, hit == "1"))
    print(f"{len(lookups)} lookups found")
    if not lookups:
        print("FAIL no CTR_LATENCY lines in the log")
        return 1

    # longest over all lookups, over hits and over uncontended hits
    hits = [item for item in lookups if item[7]]
    quiet = [item for item in lookups if item[1]]
    longest = max(lookups)
    print(f"longest lookup of all: {longest[0]} cycles (partition {longest[2]}, bank {longest[3]}, page 0x{longest[5]:06x}, log line {longest[6]})")
    if hits:
        worst_hit = max(hits)
        print(f"hits: {len(hits)}, longest {worst_hit[0]} cycles (log line {worst_hit[6]})")
        print(f"FIGURE counter_hit_cycles_any {worst_hit[0]}")
    if not quiet:
        print("FAIL no uncontended hit in the log, so the limit cannot be checked")
        return 1
    worst = max(quiet)
    print(f"uncontended hits: {len(quiet)}, shortest {min(quiet)[0]} cycles, longest {worst[0]} cycles (log line {worst[6]})")
    print(f"FIGURE counter_hit_cycles {worst[0]}")
    if worst[0] > args.limit:
        print(f"FAIL an uncontended hit took {worst[0]} cycles, over the limit of {args.limit}")
        return 1
    print(f"PASS every uncontended hit within {args.limit} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
