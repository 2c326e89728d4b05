#!/usr/bin/env python3
"""Route check test"""

import subprocess
import sys
from pathlib import Path


def main():
    checker, cases = sys.argv[1], Path(sys.argv[2])
    passed = failed = 0
    for line in (cases / "cases.txt").read_text().splitlines():
        name, pending, expected = line.split()
        result = subprocess.run([sys.executable, checker, "--pending", str(cases / pending),
                                 f"mie_pc={cases / name}"], capture_output=True, text=True)
        verdict = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "no output"
        if result.returncode == int(expected):
            passed += 1
            print(f"test: {name} with {pending}: exit {result.returncode} as expected ({verdict})")
        else:
            failed += 1
            print(f"test: {name} with {pending}: exit {result.returncode}, expected {expected} ({verdict})")
            print(result.stdout + result.stderr)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
