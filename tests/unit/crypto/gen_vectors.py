#!/usr/bin/env python3
# Crypto unit test vectors

# The vectors are written into the folder given on the command line (the
# runner passes build/crypto) and are never committed.

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import mie_ref  # noqa: E402

MASK64 = (1 << 64) - 1
SEED = 0x4D4945
PRINCE_RANDOM = 600
HASH_RANDOM = 400
MUL_RANDOM = 1000


def prince_rows(rng):
    rows = []

    # take the published vectors first
    for plain, k0, k1, cipher in mie_ref.read_prince_vectors():
        rows.append((plain, (k0 << 64) | k1, cipher))

    # add single-bit and random blocks and keys
    for bit in range(64):
        rows.append((1 << bit, 0, None))
        rows.append((0, 1 << (2 * bit), None))
        rows.append((0, 1 << (2 * bit + 1), None))
    for _ in range(PRINCE_RANDOM):
        rows.append((rng.getrandbits(64), rng.getrandbits(128), None))

    done = []
    for plain, key, cipher in rows:
        got = mie_ref.prince_encrypt_key(plain, key)
        if cipher is not None and got != cipher:
            raise SystemExit("model disagrees with a published vector: %016x" % plain)
        done.append((plain, key, got))
    return done


def mul_rows(rng):
    rows = []

    # pair edge words with each other
    edges = [0, 1, 2, MASK64, 1 << 63, 1 << 32, (1 << 32) - 1, 0xAAAAAAAAAAAAAAAA, 0x5555555555555555]
    for a in edges:
        for b in edges:
            rows.append((a, b))

    # shift single bits through both operands
    for bit in range(64):
        rows.append((1 << bit, 1 << (63 - bit)))
        rows.append((1 << bit, MASK64))
    for _ in range(MUL_RANDOM):
        rows.append((rng.getrandbits(64), rng.getrandbits(64)))

    return [(a, b, mie_ref.gf_mul(a, b)) for a, b in rows]


def hash_rows(rng):
    rows = []

    # cover zero data, unit powers and single blocks
    hpow_one = mie_ref.make_hpow(1)
    rows.append((hpow_one, 0, 0))
    rows.append((hpow_one, (1 << 256) - 1, (1 << 256) - 1))
    for index in range(8):
        h = rng.getrandbits(64)
        data = rng.getrandbits(64) << (64 * (index % 4))
        if index < 4:
            rows.append((mie_ref.make_hpow(h), data, 0))
        else:
            rows.append((mie_ref.make_hpow(h), 0, data))

    # use loaded-style and unrelated power words
    for count in range(HASH_RANDOM):
        if count % 4 == 3:
            hpow = rng.getrandbits(256)
        else:
            hpow = mie_ref.make_hpow(rng.getrandbits(64))
        rows.append((hpow, rng.getrandbits(256), rng.getrandbits(256)))

    return [(hpow, s0, s1, mie_ref.line_hash(s0, s1, hpow)) for hpow, s0, s1 in rows]


def main(argv):
    if len(argv) != 2:
        print("usage: gen_vectors.py OUTPUT_FOLDER", file=sys.stderr)
        return 2
    folder = argv[1]
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(SEED)

    prince = prince_rows(rng)
    with open(os.path.join(folder, "prince_vectors.hex"), "w") as handle:
        for plain, key, cipher in prince:
            handle.write("%016x %032x %016x\n" % (plain, key, cipher))
    print("wrote %d PRINCE vectors" % len(prince))

    products = mul_rows(rng)
    with open(os.path.join(folder, "mul_vectors.hex"), "w") as handle:
        for a, b, product in products:
            handle.write("%016x %016x %016x\n" % (a, b, product))
    print("wrote %d products" % len(products))

    lines = hash_rows(rng)
    with open(os.path.join(folder, "hash_vectors.hex"), "w") as handle:
        for hpow, s0, s1, tag in lines:
            handle.write("%064x %064x %064x %016x\n" % (hpow, s0, s1, tag))
    print("wrote %d hash lines" % len(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
