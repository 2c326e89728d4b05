#!/usr/bin/env python3
"""Partition smoke-bench vectors.

Writes the key material, the line data and the expected side-band of the
bench's checked writes into a hex file, using the project's reference model.
The output is generated into the build folder and is never committed.
"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import mie_ref  # noqa: E402

PC_ID = 2
SLOT = 1
BASE_COUNT = 0x100


def main(argv):
    out = Path(argv[1]) if len(argv) > 1 else ROOT / "build" / "pc_rtl" / "pc_vectors.hex"
    out.parent.mkdir(parents=True, exist_ok=True)
    rng = random.Random(7)
    h = rng.getrandbits(64) | 1
    hpow = mie_ref.make_hpow(h)
    cipher = rng.getrandbits(128)

    # lines written once at delta 0, then once after a rebase of their page
    cases = [
        (0x123, BASE_COUNT + 1),
        (0x156, BASE_COUNT + 1),
        (0x233, BASE_COUNT + 16 + 1),
    ]
    words = [hpow, cipher]
    for line, version in cases:
        sector0 = rng.getrandbits(256)
        sector1 = rng.getrandbits(256)
        value = mie_ref.mac(sector0, sector1, line, version, SLOT, hpow, cipher, PC_ID)
        band0, band1 = mie_ref.pack_sideband(value, SLOT)
        words += [line, version, sector0, sector1, band0, band1]
    with out.open("w") as handle:
        for word in words:
            handle.write(f"{word:064x}\n")
    print(f"wrote {len(cases)} cases to {out}")


if __name__ == "__main__":
    main(sys.argv)
