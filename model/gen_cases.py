#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Directed lookup cases for the testbench
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tmu_model as tm  # noqa: E402

SEED = 20250
MAX_RECORDS = 2000

REC_END = 0x00
REC_WAY = 0x01
REC_DESC = 0x02
REC_HEADER = 0x03


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
def way_record(slice_index, way, bucket, entry):
    return (REC_WAY << 376) | (slice_index << 328) | (way << 320) | (bucket << 312) | entry


def desc_record(slice_index, desc, word):
    return (REC_DESC << 376) | (slice_index << 328) | (desc << 312) | word


def header_record(header, address, status, attr):
    return (REC_HEADER << 376) | (attr << 260) | (status << 256) | (address << 192) | header


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
class Tables:
    def __init__(self, rng):
        self.rng = rng
        self.ways = [[[0] * tm.BUCKETS for _ in range(tm.WAYS)] for _ in range(tm.SLICES)]
        self.descriptors = [[0] * tm.DESCRIPTORS for _ in range(tm.SLICES)]
        self.records = []
        self.next_desc = [0] * tm.SLICES
        self.used_keys = set()

    def key_for(self, slice_index, bucket):
        """A fresh key that hashes to the slice and bucket."""
        target = (bucket << 2) | slice_index
        while True:
            upper = self.rng.getrandbits(26)
            key = upper << 10
            low = target ^ tm.bits(key, 10, 10) ^ tm.bits(key, 20, 10) ^ tm.bits(key, 30, 6)
            key |= low
            if key not in self.used_keys:
                self.used_keys.add(key)
                return key

    def free_bucket(self, slice_index):
        while True:
            bucket = self.rng.randrange(tm.BUCKETS)
            if not any(self.ways[slice_index][w][bucket] for w in range(tm.WAYS)):
                return bucket

    def descriptor(self, slice_index, base, length, pkey, attr, get=True, put=True, valid=True):
        desc = self.next_desc[slice_index]
        self.next_desc[slice_index] += 1
        word = tm.make_descriptor(base, length, pkey, attr, get, put, valid)
        self.descriptors[slice_index][desc] = word
        self.records.append(desc_record(slice_index, desc, word))
        return desc

    def entry(self, slice_index, way, bucket, key, desc, valid=True):
        assert tm.key_slice(key) == slice_index and tm.key_bucket(key) == bucket
        entry = tm.make_entry(key, desc, valid)
        self.ways[slice_index][way][bucket] = entry
        self.records.append(way_record(slice_index, way, bucket, entry))

    def bind(self, slice_index, desc, way=0, valid=True):
        """Loads a fresh key for the descriptor and returns it."""
        bucket = self.free_bucket(slice_index)
        key = self.key_for(slice_index, bucket)
        self.entry(slice_index, way, bucket, key, desc, valid)
        return key


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def build(rng):
    tables = Tables(rng)
    headers = []
    tag = [0]

    def header(kind, key, pkey, offset, length):
        tag[0] += 1
        headers.append(tm.make_header(tag[0], kind, key, pkey, offset & tm.MASK64, length))

    window = 0x1_0000
    pkey = 0x5A_C3E1

    # Descriptors of every right and attr pattern, one per slice each
    plain = []
    for s in range(tm.SLICES):
        desc = tables.descriptor(s, 0x4000_0000_0000 + (s << 32), window, pkey, attr=0xA)
        plain.append((s, desc, tables.bind(s, desc)))

    # OK with every attr value, gets and puts
    for attr in range(16):
        s = attr % tm.SLICES
        desc = tables.descriptor(s, rng.getrandbits(48) << 12, window, pkey, attr)
        key = tables.bind(s, desc)
        header(tm.KIND_GET if attr & 1 else tm.KIND_PUT, key, pkey, 0x100 * attr, 0x40)

    # KIND: every code other than get and put, also on a key that misses
    s, desc, key = plain[0]
    for kind in [0] + list(range(3, 16)):
        header(kind, key, pkey, 0, 0x40)
    header(0, tables.key_for(1, tables.free_bucket(1)), pkey, 0, 0x40)

    # Priority: each test fails together with every later one
    for s in range(tm.SLICES):
        bad_pkey = pkey ^ 0x1
        invalid = tables.descriptor(s, 0x1000, window, pkey, 0x3, get=False, put=False, valid=False)
        key_invalid = tables.bind(s, invalid)
        no_get = tables.descriptor(s, 0x2000, window, pkey, 0x5, get=False, put=True)
        key_no_get = tables.bind(s, no_get)
        no_put = tables.descriptor(s, 0x3000, window, pkey, 0x6, get=True, put=False)
        key_no_put = tables.bind(s, no_put)
        _, _, key_ok = plain[s]
        missing = tables.key_for(s, tables.free_bucket(s))
        tables.used_keys.add(missing)

        header(7, missing, bad_pkey, window, 1)                      # KIND over MISS
        header(tm.KIND_GET, missing, bad_pkey, window, 1)            # MISS over the rest
        header(tm.KIND_GET, key_invalid, bad_pkey, window, 1)        # INVALID over RIGHTS
        header(tm.KIND_GET, key_no_get, bad_pkey, window, 1)         # RIGHTS over KEY
        header(tm.KIND_PUT, key_no_put, bad_pkey, window, 1)
        header(tm.KIND_PUT, key_no_get, bad_pkey, window, 1)         # KEY over BOUNDS
        header(tm.KIND_GET, key_no_put, pkey, window, 1)             # BOUNDS
        header(tm.KIND_PUT, key_no_get, pkey, 0, 1)                  # OK
        header(tm.KIND_GET, key_ok, pkey, window - 1, 1)

    # Entry valid bit clear, and keys one bit away from a loaded key
    s, desc, key = plain[2]
    stale = tables.bind(s, desc, way=1, valid=False)
    header(tm.KIND_GET, stale, pkey, 0, 1)
    for bit in (0, 9, 10, 19, 20, 29, 30, 35):
        near = key ^ (1 << bit)
        if tm.key_slice(near) == s and tm.key_bucket(near) == tm.key_bucket(key):
            continue
        header(tm.KIND_GET, near, pkey, 0, 1)

    # Bounds edges
    s, desc, key = plain[1]
    header(tm.KIND_GET, key, pkey, 0, window)                        # sum equals length
    header(tm.KIND_GET, key, pkey, window, 0)
    header(tm.KIND_GET, key, pkey, window - 0x40, 0x40)
    header(tm.KIND_GET, key, pkey, 0, window + 1)                    # one over
    header(tm.KIND_GET, key, pkey, window - 0x40, 0x41)
    header(tm.KIND_GET, key, pkey, window + 1, 0)
    header(tm.KIND_GET, key, pkey, tm.MASK64, 1)                     # 65-bit sum, low half 0
    header(tm.KIND_GET, key, pkey, tm.MASK64 - 0xFFFE, 0xFFFF)
    header(tm.KIND_GET, key, pkey, 1 << 63, 0)
    header(tm.KIND_GET, key, pkey, 1 << 32, 0)
    full = tables.descriptor(s, 0x8000_0000_0000, 0xFFFF_FFFF, pkey, 0x9)
    key_full = tables.bind(s, full)
    header(tm.KIND_PUT, key_full, pkey, 0, 0xFFFF_FFFF)
    header(tm.KIND_PUT, key_full, pkey, 1, 0xFFFF_FFFF)
    header(tm.KIND_PUT, key_full, pkey, 0xFFFF_FFFF, 0)
    header(tm.KIND_PUT, key_full, pkey, tm.MASK64 - 0xFFFF_FFFE, 0xFFFF_FFFF)
    empty = tables.descriptor(s, 0x9000, 0, pkey, 0x1)
    key_empty = tables.bind(s, empty)
    header(tm.KIND_GET, key_empty, pkey, 0, 0)
    header(tm.KIND_GET, key_empty, pkey, 0, 1)

    # Address wrap past 2^64
    for s in range(tm.SLICES):
        high = tables.descriptor(s, tm.MASK64 - 0x0FFF, window, pkey, 0xC)
        key_high = tables.bind(s, high)
        header(tm.KIND_GET, key_high, pkey, 0x0FFF, 1)
        header(tm.KIND_PUT, key_high, pkey, 0x1000, 1)
        header(tm.KIND_GET, key_high, pkey, window - 1, 1)

    # Hits in every way of one bucket
    for s in range(tm.SLICES):
        bucket = tables.free_bucket(s)
        for way in range(tm.WAYS):
            desc = tables.descriptor(s, (way + 1) << 40, window, pkey, way + 4)
            key = tables.key_for(s, bucket)
            tables.entry(s, way, bucket, key, desc)
            header(tm.KIND_GET, key, pkey, way * 0x10, 0x10)
            header(tm.KIND_PUT, key, pkey ^ 0x80_0000, 0, 0x10)

    # One key in two ways: the lower way decides
    for s in range(tm.SLICES):
        for low, high in ((0, 1), (1, 3), (0, 3), (2, 3)):
            bucket = tables.free_bucket(s)
            key = tables.key_for(s, bucket)
            first = tables.descriptor(s, 0x10_0000 * (low + 1), window, pkey, 0x1, get=True, put=False)
            second = tables.descriptor(s, 0x20_0000 * (high + 1), window, pkey, 0x2, get=False, put=True)
            tables.entry(s, high, bucket, key, second)
            tables.entry(s, low, bucket, key, first)
            header(tm.KIND_GET, key, pkey, 0, 0x10)
            header(tm.KIND_PUT, key, pkey, 0, 0x10)

    # Random headers over the loaded keys
    loaded = []
    for s in range(tm.SLICES):
        for way in range(tm.WAYS):
            for bucket in range(tm.BUCKETS):
                entry = tables.ways[s][way][bucket]
                if entry:
                    loaded.append(tm.bits(entry, 0, 36))
    for _ in range(300):
        key = rng.choice(loaded) if rng.random() < 0.85 else rng.getrandbits(36)
        kind = rng.choice([tm.KIND_GET, tm.KIND_PUT, tm.KIND_GET, tm.KIND_PUT, rng.randrange(16)])
        offset = rng.choice([rng.randrange(window), rng.getrandbits(64), window - rng.randrange(64)])
        length = rng.choice([rng.randrange(0x100), rng.getrandbits(32), 0])
        header(kind, key, pkey if rng.random() < 0.9 else rng.getrandbits(24), offset, length)

    return tables, headers


def expected(tables, header):
    key = tm.header_fields(header)["key"]
    s = tm.key_slice(key)
    status, _, attr, address = tm.check_header(header, tables.ways[s], tables.descriptors[s])
    return status, attr, address


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Writes the directed lookup cases")
    parser.add_argument("--output", type=Path,
                        default=Path(__file__).resolve().parent.parent / "tests" / "cases" / "lookups.hex")
    args = parser.parse_args()

    rng = random.Random(SEED)
    tables, headers = build(rng)

    records = list(tables.records)
    statuses = {}
    for header in headers:
        status, attr, address = expected(tables, header)
        statuses[status] = statuses.get(status, 0) + 1
        records.append(header_record(header, address, status, attr))
    records.append(REC_END << 376)
    assert len(records) <= MAX_RECORDS, len(records)
    assert sorted(statuses) == list(range(7)), statuses

    lines = [f"// generated by model/gen_cases.py (seed {SEED}); do not edit"]
    lines += [f"{record:096x}" for record in records]
    args.output.write_text("\n".join(lines) + "\n")

    summary = ", ".join(f"{code}: {statuses[code]}" for code in sorted(statuses))
    print(f"{args.output}: {len(records)} records, {len(headers)} headers (status {summary})")


if __name__ == "__main__":
    main()
