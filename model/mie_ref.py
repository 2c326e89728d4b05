#!/usr/bin/env python3
# Denovo-MIE reference model

import io
import json
import os
import random
import sys

MASK64 = (1 << 64) - 1
MASK32 = (1 << 32) - 1
MASK56 = (1 << 56) - 1

SLOTS = 64
SLOT_POISON = 0xFF
DELTA_MAX = 15
CTR_REBASE_LIMIT = 0xFFFF_FFF0
LINES_PER_PAGE = 16
FULL_MASK = MASK32

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PRINCE_VECTORS = os.path.join(ROOT, "tests", "fixtures", "prince_vectors.txt")
RETURNS_CASE = os.path.join(ROOT, "tests", "cases", "partition_returns.jsonl")


# PRINCE tables
SBOX = [0xB, 0xF, 0x3, 0x2, 0xA, 0xC, 0x9, 0x1, 0x6, 0x7, 0x8, 0x0, 0xE, 0x5, 0xD, 0x4]
SBOX_INV = [SBOX.index(value) for value in range(16)]

ROUND_CONSTANTS = [
    0x0000000000000000, 0x13198A2E03707344, 0xA4093822299F31D0, 0x082EFA98EC4E6C89,
    0x452821E638D01377, 0xBE5466CF34E90C6C, 0x7EF84F78FD955CB1, 0x85840851F1AC43AA,
    0xC882D32F25323C54, 0x64A51195E0E3610D, 0xD3B5A399CA0C2399, 0xC0AC29B7C97C50DD,
]

# Nibble 0 is the most significant nibble of the state, as in the cipher's paper.
SHIFT_ROWS = [0, 5, 10, 15, 4, 9, 14, 3, 8, 13, 2, 7, 12, 1, 6, 11]
SHIFT_ROWS_INV = [SHIFT_ROWS.index(index) for index in range(16)]


def nibble(state, index):
    return (state >> (60 - 4 * index)) & 0xF


def substitute(state, box):
    result = 0
    for index in range(16):
        result = (result << 4) | box[nibble(state, index)]
    return result


def permute_nibbles(state, order):
    result = 0
    for index in range(16):
        result = (result << 4) | nibble(state, order[index])
    return result


def mhat_rows(first):
    # Build the 16x16 matrix from 4x4 identities with row k cleared.
    rows = []
    for block_row in range(4):
        for row in range(4):
            bits = 0
            for block_col in range(4):
                cleared = (first + block_row + block_col) % 4
                for col in range(4):
                    bit = 1 if (row == col and row != cleared) else 0
                    bits = (bits << 1) | bit
            rows.append(bits)
    return rows


MHAT = [mhat_rows(0), mhat_rows(1)]
MPRIME_ORDER = [0, 1, 1, 0]


def parity(value):
    return bin(value).count("1") & 1


def mprime(state):
    result = 0
    for chunk in range(4):
        shift = 48 - 16 * chunk
        word = (state >> shift) & 0xFFFF
        rows = MHAT[MPRIME_ORDER[chunk]]
        out = 0
        for row in rows:
            out = (out << 1) | parity(row & word)
        result |= out << shift
    return result


def prince_encrypt(block, k0, k1):
    k0_prime = (((k0 >> 1) | (k0 << 63)) & MASK64) ^ (k0 >> 63)
    state = block ^ k0 ^ k1 ^ ROUND_CONSTANTS[0]

    # forward rounds
    for index in range(1, 6):
        state = substitute(state, SBOX)
        state = permute_nibbles(mprime(state), SHIFT_ROWS)
        state ^= ROUND_CONSTANTS[index] ^ k1

    # middle reflection
    state = substitute(state, SBOX)
    state = mprime(state)
    state = substitute(state, SBOX_INV)

    # backward rounds
    for index in range(6, 11):
        state ^= ROUND_CONSTANTS[index] ^ k1
        state = mprime(permute_nibbles(state, SHIFT_ROWS_INV))
        state = substitute(state, SBOX_INV)

    state ^= ROUND_CONSTANTS[11] ^ k1
    return state ^ k0_prime


def prince_encrypt_key(block, key):
    return prince_encrypt(block, key >> 64, key & MASK64)


# GF(2^64) with x^64 + x^4 + x^3 + x + 1
GF_POLY_LOW = 0x1B


def gf_mul(a, b):
    product = 0
    for bit in range(64):
        if (b >> bit) & 1:
            product ^= a << bit
    for bit in range(126, 63, -1):
        if (product >> bit) & 1:
            product ^= (GF_POLY_LOW << (bit - 64)) | (1 << bit)
    return product


def gf_pow(h, exponent):
    result = 1
    for _ in range(exponent):
        result = gf_mul(result, h)
    return result


def make_hpow(h):
    # Pack H, H^2, H^3, H^4 as software loads them.
    words = [gf_pow(h, power) for power in range(1, 5)]
    return words[0] | (words[1] << 64) | (words[2] << 128) | (words[3] << 192)


def hpow_word(hpow, power):
    return (hpow >> (64 * (power - 1))) & MASK64


def sector_sum(data, hpow):
    total = 0
    for index in range(4):
        block = (data >> (64 * index)) & MASK64
        total ^= gf_mul(block, hpow_word(hpow, 4 - index))
    return total


def line_hash(sector0, sector1, hpow):
    return gf_mul(sector_sum(sector0, hpow), hpow_word(hpow, 4)) ^ sector_sum(sector1, hpow)


def cipher_input(line, version, slot):
    return ((line & ((1 << 26) - 1)) << 38) | ((version & MASK32) << 6) | (slot & 0x3F)


def pad(line, version, slot, cipher_key, pc_id):
    key = cipher_key ^ (pc_id & 0x3)
    return prince_encrypt_key(cipher_input(line, version, slot), key)


def mac(sector0, sector1, line, version, slot, hpow, cipher_key, pc_id):
    tag = line_hash(sector0, sector1, hpow)
    return (tag ^ pad(line, version, slot, cipher_key, pc_id)) & MASK56


def pack_sideband(mac_value, slot_field):
    band0 = mac_value & MASK32
    band1 = ((slot_field & 0xFF) << 24) | ((mac_value >> 32) & 0xFFFFFF)
    return band0, band1


def unpack_sideband(band0, band1):
    mac_value = (band0 & MASK32) | ((band1 & 0xFFFFFF) << 32)
    return mac_value, (band1 >> 24) & 0xFF


def merge_sector(old, new, mask):
    result = old
    for byte in range(32):
        if (mask >> byte) & 1:
            lane = 0xFF << (8 * byte)
            result = (result & ~lane) | (new & lane)
    return result


class StoredLine:
    def __init__(self, data0=0, data1=0, band0=0, band1=0):
        self.data = [data0, data1]
        self.band = [band0, band1]


class Partition:
    """One pseudo-channel: its lines in DRAM, its deltas and keys, and the page counters of all four."""

    def __init__(self, pc_id, meta_base, counters=None):
        self.pc_id = pc_id
        self.meta_base = meta_base
        self.counters = counters if counters is not None else {}
        self.deltas = {}
        self.lines = {}
        self.keys = {}
        self.peers = [self]
        self.pending = None
        self.returns = []
        self.meta_refused = 0
        self.poison_stored = 0
        self.rebases = 0
        self.rebase_refused = False
        self.refused_page = 0

    # setup
    def load_key(self, slot, hpow, cipher_key):
        self.keys[slot] = (hpow, cipher_key)

    def core_reset(self):
        # Drop keys and metadata, and rerun the initialization walk; DRAM data stays.
        self.keys = {}
        self.counters.clear()
        self.deltas = {}
        self.pending = None

    def counter(self, page):
        return self.counters.get(page, 0)

    def delta(self, line):
        return self.deltas.get(line, 0)

    def stored(self, line):
        return self.lines.setdefault(line, StoredLine())

    def version(self, line):
        return (self.counter(line >> 4) + self.delta(line)) & MASK32

    def in_meta_region(self, addr):
        return (addr >> 5) >= self.meta_base

    # check
    def line_passes(self, line, slot, version):
        entry = self.stored(line)
        stored_mac, slot_field = unpack_sideband(entry.band[0], entry.band[1])
        if slot_field >= SLOTS or slot_field != slot or slot not in self.keys:
            return False
        hpow, cipher_key = self.keys[slot]
        expected = mac(entry.data[0], entry.data[1], line, version, slot, hpow, cipher_key, self.pc_id)
        return expected == stored_mac

    def store(self, line, data0, data1, slot_field, version):
        entry = self.stored(line)
        entry.data = [data0, data1]
        if slot_field < SLOTS:
            hpow, cipher_key = self.keys[slot_field]
            mac_value = mac(data0, data1, line, version, slot_field, hpow, cipher_key, self.pc_id)
        else:
            # A poisoned line gets no fresh MAC, so keep the old MAC bits.
            mac_value, _ = unpack_sideband(entry.band[0], entry.band[1])
            self.poison_stored += 1
        entry.band = list(pack_sideband(mac_value, slot_field))

    # transfers
    def transfer(self, write, line_flag, addr, slot, wdata=0, mask=0):
        if self.pending is not None:
            first = self.pending
            self.pending = None
            if not (line_flag and addr == (first["addr"] | 1) and write == first["write"] and slot == first["slot"]):
                raise ValueError("line command broken at address 0x%07x" % addr)
            self.command(write, first["addr"] >> 1, [0, 1], slot, [first["wdata"], wdata], [first["mask"], mask])
            return
        if line_flag and (addr & 1) == 0:
            self.pending = {"write": write, "addr": addr, "slot": slot, "wdata": wdata, "mask": mask}
            return
        sector = addr & 1
        wdatas = [0, 0]
        masks = [0, 0]
        wdatas[sector] = wdata
        masks[sector] = mask
        self.command(write, addr >> 1, [sector], slot, wdatas, masks)

    def command(self, write, line, sectors, slot, wdatas, masks):
        addr = line << 1
        if self.in_meta_region(addr):
            self.meta_refused += len(sectors)
            if not write:
                for _ in sectors:
                    self.returns.append((0, True))
            return
        if write:
            self.write_line(line, sectors, slot, wdatas, masks)
        else:
            self.read_line(line, sectors, slot)

    def read_line(self, line, sectors, slot):
        passes = self.line_passes(line, slot, self.version(line))
        entry = self.stored(line)
        for sector in sectors:
            if passes:
                self.returns.append((entry.data[sector], False))
            else:
                self.returns.append((0, True))

    def write_line(self, line, sectors, slot, wdatas, masks):
        entry = self.stored(line)
        full = sectors == [0, 1] and masks[0] == FULL_MASK and masks[1] == FULL_MASK
        old_ok = True
        if full:
            data = list(wdatas)
        else:
            old_ok = self.line_passes(line, slot, self.version(line))
            data = [merge_sector(entry.data[index], wdatas[index], masks[index]) for index in range(2)]

        # rebase on delta overflow
        page = line >> 4
        if self.delta(line) == DELTA_MAX:
            if not self.rebase(page):
                self.store(line, data[0], data[1], SLOT_POISON, 0)
                return

        delta = self.delta(line) + 1
        self.deltas[line] = delta
        version = (self.counter(page) + delta) & MASK32
        good = old_ok and slot in self.keys
        self.store(line, data[0], data[1], slot if good else SLOT_POISON, version)

    # rebase
    def rebase(self, page):
        count = self.counter(page)
        if count >= CTR_REBASE_LIMIT:
            for member in self.peers:
                member.rebase_refused = True
                member.refused_page = page
            return False
        for member in self.peers:
            member.rewrite_page(page, count)
        self.counters[page] = count + LINES_PER_PAGE
        self.rebases += 1
        return True

    def rewrite_page(self, page, count):
        for index in range(LINES_PER_PAGE):
            line = page * LINES_PER_PAGE + index
            if line not in self.lines:
                self.deltas.pop(line, None)
                continue
            entry = self.lines[line]
            _, slot_field = unpack_sideband(entry.band[0], entry.band[1])
            old_version = (count + self.delta(line)) & MASK32
            if slot_field < SLOTS and self.line_passes(line, slot_field, old_version):
                hpow, cipher_key = self.keys[slot_field]
                new_version = (count + LINES_PER_PAGE) & MASK32
                mac_value = mac(entry.data[0], entry.data[1], line, new_version, slot_field, hpow, cipher_key, self.pc_id)
                entry.band = list(pack_sideband(mac_value, slot_field))
            self.deltas.pop(line, None)

    # DRAM tampering for tests
    def tamper(self, line, sector, bit):
        entry = self.stored(line)
        entry.data[sector] ^= 1 << bit


def make_engine(meta_base):
    counters = {}
    partitions = [Partition(pc_id, meta_base, counters) for pc_id in range(4)]
    for member in partitions:
        member.peers = partitions
    return partitions


# transaction files
def run_file(path, out=sys.stdout):
    partition = None
    reported = 0
    mismatches = 0
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            item = json.loads(text)
            op = item["op"]
            if op == "config":
                partition = Partition(int(item.get("pc_id", 0)), int(str(item["meta_base"]), 0))
            elif partition is None:
                raise ValueError("line %d: config must come first" % number)
            elif op == "load":
                partition.load_key(int(item["slot"]), int(item["hpow"], 16), int(item["cipher"], 16))
            elif op == "counter":
                partition.counters[int(str(item["page"]), 0)] = int(str(item["value"]), 0)
            elif op == "delta":
                partition.deltas[int(str(item["line"]), 0)] = int(str(item["value"]), 0)
            elif op == "reset":
                partition.core_reset()
            elif op == "req":
                partition.transfer(int(item["write"]), int(item["line"]), int(str(item["addr"]), 0),
                                   int(item["slot"]), int(item.get("wdata", "0"), 16),
                                   int(item.get("mask", "0"), 16))
            elif op == "expect":
                index = int(item["index"])
                wanted = (int(item["rdata"], 16), bool(item["poison"]))
                got = partition.returns[index] if index < len(partition.returns) else None
                if got != wanted:
                    mismatches += 1
                    print("MISMATCH line %d: return %d is %s, expected %s" % (number, index, got, wanted), file=out)
            elif op == "expect_stat":
                for name in ("meta_refused", "poison_stored", "rebases"):
                    if name in item and getattr(partition, name) != int(item[name]):
                        mismatches += 1
                        print("MISMATCH line %d: %s is %d, expected %s" %
                              (number, name, getattr(partition, name), item[name]), file=out)
            else:
                raise ValueError("line %d: unknown op %s" % (number, op))
            while reported < len(partition.returns):
                rdata, poison = partition.returns[reported]
                print("rsp %d %064x %d" % (reported, rdata, int(poison)), file=out)
                reported += 1
    if partition is None:
        raise ValueError("no config in %s" % path)
    print("stat meta_refused %d poison_stored %d rebases %d" %
          (partition.meta_refused, partition.poison_stored, partition.rebases), file=out)
    return mismatches


# self-test
def read_prince_vectors(path=PRINCE_VECTORS):
    vectors = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 4 or any(len(field) != 16 for field in fields):
                raise ValueError("%s:%d: expected four 64-bit hex words" % (path, number))
            vectors.append(tuple(int(field, 16) for field in fields))
    return vectors


def check_prince_vectors():
    vectors = read_prince_vectors()
    if len(vectors) < 5:
        return "only %d vectors in %s" % (len(vectors), PRINCE_VECTORS)
    for plain, k0, k1, cipher in vectors:
        got = prince_encrypt(plain, k0, k1)
        if got != cipher:
            return "%016x %016x %016x gave %016x, expected %016x" % (plain, k0, k1, got, cipher)
    return None


def check_gf_reduction():
    x63 = 1 << 63
    if gf_mul(2, x63) != GF_POLY_LOW:
        return "x * x^63 = %016x" % gf_mul(2, x63)
    if gf_mul(x63, x63) != gf_mul(gf_mul(2, x63), 1 << 62):
        return "x^126 differs from x^64 * x^62"
    if gf_mul(1, 0x0123456789ABCDEF) != 0x0123456789ABCDEF:
        return "1 is not the identity"
    return None


def check_gf_algebra():
    rng = random.Random(0x4D4945)
    for _ in range(200):
        a, b, c = (rng.getrandbits(64) for _ in range(3))
        if gf_mul(a, b) != gf_mul(b, a):
            return "not commutative at %016x %016x" % (a, b)
        if gf_mul(a, b ^ c) != gf_mul(a, b) ^ gf_mul(a, c):
            return "not distributive at %016x %016x %016x" % (a, b, c)
        if gf_mul(gf_mul(a, b), c) != gf_mul(a, gf_mul(b, c)):
            return "not associative at %016x %016x %016x" % (a, b, c)
    return None


def check_line_hash():
    rng = random.Random(7)
    for _ in range(20):
        h = rng.getrandbits(64)
        hpow = make_hpow(h)
        sector0 = rng.getrandbits(256)
        sector1 = rng.getrandbits(256)
        blocks = [(sector0 >> (64 * index)) & MASK64 for index in range(4)]
        blocks += [(sector1 >> (64 * index)) & MASK64 for index in range(4)]
        direct = 0
        for index, block in enumerate(blocks):
            direct ^= gf_mul(block, gf_pow(h, 8 - index))
        if direct != line_hash(sector0, sector1, hpow):
            return "line hash differs from the polynomial over eight blocks"
        if sector0 != sector1 and line_hash(sector1, sector0, hpow) == direct:
            return "swapping sectors left the hash unchanged"
    return None


def check_sideband():
    value = 0x00ABCDEF12345678
    band0, band1 = pack_sideband(value, 0x2A)
    if (band0, band1) != (0x12345678, 0x2AABCDEF):
        return "packing gave %08x %08x" % (band0, band1)
    if unpack_sideband(band0, band1) != (value, 0x2A):
        return "unpacking does not invert packing"
    return None


def test_keys(rng):
    return make_hpow(rng.getrandbits(64)), rng.getrandbits(128)


def check_partition_returns():
    rng = random.Random(11)
    meta_base = 0x100
    part = Partition(1, meta_base)
    hpow, cipher_key = test_keys(rng)
    part.load_key(3, hpow, cipher_key)

    # full-line write then line read
    data0, data1 = rng.getrandbits(256), rng.getrandbits(256)
    addr = (0x42 << 5) | (5 << 1)
    part.transfer(1, 1, addr, 3, data0, FULL_MASK)
    part.transfer(1, 1, addr | 1, 3, data1, FULL_MASK)
    part.transfer(0, 1, addr, 3)
    part.transfer(0, 1, addr | 1, 3)
    if part.returns != [(data0, False), (data1, False)]:
        return "line read after a full-line write"
    if part.version(addr >> 1) != 1:
        return "first write did not take version 1"

    # wrong slot and unloaded slot
    part.transfer(0, 0, addr | 1, 4)
    if part.returns[-1] != (0, True):
        return "read with another slot was not poisoned"

    # masked single-sector write merges bytes
    new = rng.getrandbits(256)
    mask = 0x0000FFFF
    part.transfer(1, 0, addr | 1, 3, new, mask)
    part.transfer(0, 0, addr | 1, 3)
    if part.returns[-1] != (merge_sector(data1, new, mask), False):
        return "masked write did not merge"
    part.transfer(0, 0, addr, 3)
    if part.returns[-1] != (data0, False):
        return "masked write changed the other sector"

    # tampered DRAM data
    part.tamper(addr >> 1, 0, 17)
    part.transfer(0, 0, addr | 1, 3)
    if part.returns[-1] != (0, True):
        return "tampered line was not poisoned"

    # RMW over a failing line stores poison
    before = part.poison_stored
    part.transfer(1, 0, addr, 3, new, 0x1)
    part.transfer(0, 0, addr, 3)
    if part.returns[-1] != (0, True) or part.poison_stored != before + 1:
        return "RMW over a failing line was not stored poisoned"

    # write on an unloaded slot
    other = (0x43 << 5)
    part.transfer(1, 1, other, 9, data0, FULL_MASK)
    part.transfer(1, 1, other | 1, 9, data1, FULL_MASK)
    part.load_key(9, hpow, cipher_key)
    part.transfer(0, 0, other, 9)
    if part.returns[-1] != (0, True):
        return "write on an unloaded slot read back clean"

    # core reset drops keys and metadata
    part.core_reset()
    part.load_key(3, hpow, cipher_key)
    part.transfer(1, 1, other, 3, data0, FULL_MASK)
    part.transfer(1, 1, other | 1, 3, data1, FULL_MASK)
    part.transfer(0, 0, other | 1, 3)
    if part.returns[-1] != (data1, False) or part.version(other >> 1) != 1:
        return "line written after a core reset did not read back under version 1"

    # metadata region
    count = len(part.returns)
    meta = (meta_base << 5) | 2
    part.transfer(1, 0, meta, 3, data0, FULL_MASK)
    part.transfer(0, 1, meta, 3)
    part.transfer(0, 1, meta | 1, 3)
    if part.returns[count:] != [(0, True), (0, True)] or part.meta_refused != 3:
        return "metadata region access was not refused"
    return None


def check_rebase():
    rng = random.Random(13)
    engine = make_engine(0x200)
    hpow, cipher_key = test_keys(rng)
    for member in engine:
        member.load_key(0, hpow, cipher_key)
    page = 0x11
    hammer = (page << 5) | (2 << 1)
    neighbour = (page << 5) | (9 << 1)

    # neighbour lines in two partitions
    data = [rng.getrandbits(256) for _ in range(4)]
    for member in engine[:2]:
        member.transfer(1, 1, neighbour, 0, data[0], FULL_MASK)
        member.transfer(1, 1, neighbour | 1, 0, data[1], FULL_MASK)

    # overflow one delta
    for _ in range(DELTA_MAX + 1):
        engine[0].transfer(1, 1, hammer, 0, data[2], FULL_MASK)
        engine[0].transfer(1, 1, hammer | 1, 0, data[3], FULL_MASK)
    if engine[0].counter(page) != LINES_PER_PAGE or engine[0].delta(hammer >> 1) != 1:
        return "rebase did not move the counter to 16 and the delta to 1"
    for member in engine[:2]:
        member.transfer(0, 1, neighbour, 0)
        member.transfer(0, 1, neighbour | 1, 0)
        if member.returns[-2:] != [(data[0], False), (data[1], False)]:
            return "line rewritten by the rebase failed its check"
    engine[0].transfer(0, 0, hammer | 1, 0)
    if engine[0].returns[-1] != (data[3], False):
        return "parked write did not land under the new counter"

    # refused rebase near the counter limit
    engine[0].counters[page] = CTR_REBASE_LIMIT
    engine[0].deltas[hammer >> 1] = DELTA_MAX
    before = engine[0].poison_stored
    engine[0].transfer(1, 1, hammer, 0, data[0], FULL_MASK)
    engine[0].transfer(1, 1, hammer | 1, 0, data[1], FULL_MASK)
    engine[0].transfer(0, 0, hammer, 0)
    if engine[0].returns[-1] != (0, True) or engine[0].poison_stored != before + 1:
        return "write after a refused rebase was not stored poisoned"
    if not engine[3].rebase_refused or engine[3].refused_page != page:
        return "refused rebase did not set the sticky status"
    return None


def check_pc_pads_differ():
    rng = random.Random(17)
    hpow, cipher_key = test_keys(rng)
    pads = {pad(0x1230, 1, 5, cipher_key, pc_id) for pc_id in range(4)}
    if len(pads) != 4:
        return "two pseudo-channels share a pad"
    return None


def check_transaction_case():
    log = io.StringIO()
    mismatches = run_file(RETURNS_CASE, log)
    if mismatches:
        first = [text for text in log.getvalue().splitlines() if text.startswith("MISMATCH")][0]
        return "%d mismatches in %s, first: %s" % (mismatches, RETURNS_CASE, first)
    return None


SELFTESTS = [
    ("PRINCE vectors", check_prince_vectors),
    ("GF reduction", check_gf_reduction),
    ("GF algebra", check_gf_algebra),
    ("line hash", check_line_hash),
    ("side-band packing", check_sideband),
    ("pseudo-channel pads", check_pc_pads_differ),
    ("partition returns", check_partition_returns),
    ("rebase", check_rebase),
    ("transaction case", check_transaction_case),
]


def selftest():
    passed = 0
    failed = 0
    for name, check in SELFTESTS:
        try:
            problem = check()
        except Exception as error:
            problem = "%s: %s" % (type(error).__name__, error)
        if problem is None:
            passed += 1
            print("PASS %s" % name)
        else:
            failed += 1
            print("FAIL %s: %s" % (name, problem))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def main(argv):
    if len(argv) == 2 and argv[1] == "selftest":
        return selftest()
    if len(argv) == 5 and argv[1] == "prince":
        print("%016x" % prince_encrypt(int(argv[2], 16), int(argv[3], 16), int(argv[4], 16)))
        return 0
    if len(argv) == 3 and argv[1] == "run":
        return 1 if run_file(argv[2]) else 0
    print("usage: mie_ref.py selftest | prince PLAIN K0 K1 | run FILE", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
