#!/usr/bin/env python3
# ============================================================================
# tmu_model.py
# Reference model of the port behaviour
# ============================================================================

import argparse
import random
from collections import deque

# ----------------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------------
WAYS = 4
SLICES = 4
BUCKETS = 256
DESCRIPTORS = 256
TRACKER_DEPTH = 2048
POSITIONS = 4096
EVENT_DEPTH = 256
MARKER_QUEUE = 4
COUNT_MASK = 0xFFFF

KIND_GET = 1
KIND_PUT = 2

ST_OK = 0
ST_MISS = 1
ST_INVALID = 2
ST_RIGHTS = 3
ST_KEY = 4
ST_BOUNDS = 5
ST_KIND = 6

EV_RETIRED = 1
EV_BUSY = 2
EV_UNDERFLOW = 3

MASK64 = (1 << 64) - 1


def bits(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


# ----------------------------------------------------------------------------
# Key hash
# ----------------------------------------------------------------------------
def key_hash(key):
    return (bits(key, 0, 10) ^ bits(key, 10, 10) ^ bits(key, 20, 10) ^ bits(key, 30, 6)) & 0x3FF


def key_slice(key):
    return key_hash(key) & 0x3


def key_bucket(key):
    return key_hash(key) >> 2


# ----------------------------------------------------------------------------
# Field packing
# ----------------------------------------------------------------------------
def make_key(job, vnet, endpoint):
    return (job << 20) | (vnet << 16) | endpoint


def make_header(tag, kind, key, pkey, offset, length):
    return ((tag << 160) | (kind << 156) | (key << 120) | (pkey << 96)
            | (offset << 32) | length)


def header_fields(header):
    return {
        "tag": bits(header, 160, 32),
        "kind": bits(header, 156, 4),
        "key": bits(header, 120, 36),
        "pkey": bits(header, 96, 24),
        "offset": bits(header, 32, 64),
        "length": bits(header, 0, 32),
    }


def make_entry(key, desc, valid=True):
    return (int(valid) << 63) | (desc << 36) | key


def make_descriptor(base, length, pkey, attr, get, put, valid=True):
    return ((base << 64) | (length << 32) | (pkey << 8) | (attr << 4)
            | (int(get) << 3) | (int(put) << 2) | (int(valid) << 1))


def make_result(tag, status, attr=0, handle=0, address=0):
    return (tag << 96) | (status << 92) | (attr << 88) | (handle << 64) | address


def result_fields(result):
    return {
        "tag": bits(result, 96, 32),
        "status": bits(result, 92, 4),
        "attr": bits(result, 88, 4),
        "handle": bits(result, 64, 24),
        "address": bits(result, 0, 64),
    }


def parity(value):
    return bin(value).count("1") & 1


def make_handle(position, slice_index, desc, kind):
    handle = (position << 12) | (slice_index << 10) | (desc << 2) | ((kind == KIND_PUT) << 1)
    return handle | parity(handle)


def handle_fields(handle):
    return {
        "position": bits(handle, 12, 12),
        "slice": bits(handle, 10, 2),
        "desc": bits(handle, 2, 8),
        "kind": bits(handle, 1, 1),
        "parity_ok": parity(handle) == 0,
    }


def make_event(code, slice_index, desc, position, sequence):
    return ((code << 60) | (slice_index << 58) | (desc << 50) | (position << 38)
            | (sequence & 0xFFFFFFFF))


# ----------------------------------------------------------------------------
# Lookup
# ----------------------------------------------------------------------------
def check_header(header, ways, descriptors):
    """Status, attr and address of a header against one slice's tables."""
    fields = header_fields(header)
    if fields["kind"] not in (KIND_GET, KIND_PUT):
        return ST_KIND, None, 0, 0

    bucket = key_bucket(fields["key"])
    desc = None
    for way in range(WAYS):
        entry = ways[way][bucket]
        if bits(entry, 63, 1) and bits(entry, 0, 36) == fields["key"]:
            desc = bits(entry, 36, 8)
            break
    if desc is None:
        return ST_MISS, None, 0, 0

    word = descriptors[desc]
    if not bits(word, 1, 1):
        return ST_INVALID, desc, 0, 0
    right = bits(word, 3, 1) if fields["kind"] == KIND_GET else bits(word, 2, 1)
    if not right:
        return ST_RIGHTS, desc, 0, 0
    if fields["pkey"] != bits(word, 8, 24):
        return ST_KEY, desc, 0, 0
    if fields["offset"] + fields["length"] > bits(word, 32, 32):
        return ST_BOUNDS, desc, 0, 0
    address = (bits(word, 64, 64) + fields["offset"]) & MASK64
    return ST_OK, desc, bits(word, 4, 4), address


# ----------------------------------------------------------------------------
# Block, transaction level
# ----------------------------------------------------------------------------
class Tmu:
    """Results are produced in the order lookup() is called, which is one
    legal result order. Events are returned by pop_events()."""

    def __init__(self):
        self.reset_core()

    def reset_core(self):
        self.ways = [[[0] * BUCKETS for _ in range(WAYS)] for _ in range(SLICES)]
        self.descriptors = [[0] * DESCRIPTORS for _ in range(SLICES)]
        self.counts = [[0] * DESCRIPTORS for _ in range(SLICES)]
        self.enable = False
        self.head = 0
        self.tail = 0
        self.done = [False] * TRACKER_DEPTH
        self.records = [None] * TRACKER_DEPTH
        self.markers = deque()
        self.events = deque()
        self.event_count = 0
        self.rejected = 0
        self.dropped = 0
        self.underflow = [0] * SLICES

    # Tables
    def way_write(self, slice_index, way, bucket, entry):
        self.ways[slice_index][way][bucket] = entry & MASK64

    def desc_write(self, slice_index, desc, word):
        self.descriptors[slice_index][desc] = word & ((1 << 128) - 1)

    def count_read(self, slice_index, desc):
        return self.counts[slice_index][desc]

    # Positions
    def occupancy(self):
        return (self.tail - self.head) % POSITIONS

    def outstanding(self, position):
        return (position - self.head) % POSITIONS < self.occupancy()

    def full(self):
        return self.occupancy() >= TRACKER_DEPTH

    # Headers
    def lookup(self, header):
        assert not self.full(), "hdr_ready is low while every position is taken"
        fields = header_fields(header)
        slice_index = key_slice(fields["key"])
        status, desc, attr, address = check_header(
            header, self.ways[slice_index], self.descriptors[slice_index])
        if status != ST_OK:
            return make_result(fields["tag"], status)

        self.counts[slice_index][desc] = (self.counts[slice_index][desc] + 1) & COUNT_MASK
        position = self.tail
        index = position % TRACKER_DEPTH
        self.done[index] = False
        self.records[index] = ((fields["tag"] & 0xFFFFFFF) << 11
                               | ((fields["kind"] == KIND_PUT) << 10)
                               | (slice_index << 8) | desc)
        self.tail = (self.tail + 1) % POSITIONS
        handle = make_handle(position, slice_index, desc, fields["kind"])
        return make_result(fields["tag"], ST_OK, attr, handle, address)

    # Completions
    def accepts(self, handle):
        fields = handle_fields(handle)
        return (fields["parity_ok"] and self.outstanding(fields["position"])
                and not self.done[fields["position"] % TRACKER_DEPTH])

    def complete(self, handle):
        """Returns True when the completion is accepted."""
        if not self.enable:
            self.dropped = (self.dropped + 1) & 0xFFFFFFFF
            return False
        if not self.accepts(handle):
            self.rejected = (self.rejected + 1) & 0xFFFFFFFF
            return False

        fields = handle_fields(handle)
        self.done[fields["position"] % TRACKER_DEPTH] = True
        slice_index, desc = fields["slice"], fields["desc"]
        if self.counts[slice_index][desc] == 0:
            self.underflow[slice_index] = (self.underflow[slice_index] + 1) & 0xFF
            self._event(EV_UNDERFLOW, slice_index, desc, 0)
        else:
            self.counts[slice_index][desc] -= 1
        self._advance()
        return True

    force_complete = complete

    # Retirement. A call stands for the retire request reaching the merge,
    # so calls must come in merge order, which for two slices can differ
    # from the order of the RETIRE writes.
    def retire(self, slice_index, desc):
        """Returns False, changing nothing, when every marker place is taken
        (the ERROR response)."""
        if len(self.markers) >= MARKER_QUEUE:
            return False
        self.descriptors[slice_index][desc] &= ~(1 << 1)
        self.markers.append((slice_index, desc, self.tail))
        self._advance()
        return True

    def _advance(self):
        while True:
            if self.markers and self.markers[0][2] == self.head:
                slice_index, desc, position = self.markers.popleft()
                code = EV_RETIRED if self.counts[slice_index][desc] == 0 else EV_BUSY
                self._event(code, slice_index, desc, position)
                continue
            if self.head == self.tail or not self.done[self.head % TRACKER_DEPTH]:
                return
            self.done[self.head % TRACKER_DEPTH] = False
            self.head = (self.head + 1) % POSITIONS

    def _event(self, code, slice_index, desc, position):
        self.events.append(make_event(code, slice_index, desc, position, self.event_count))
        self.event_count = (self.event_count + 1) & 0xFFFFFFFF

    def pop_events(self):
        events = list(self.events)
        self.events.clear()
        return events

    # Registers
    def tracker_read(self, position):
        index = position % TRACKER_DEPTH
        record = self.records[index] or 0
        return record | (int(self.done[index]) << 40) | (int(self.outstanding(position)) << 41)

    def position_register(self):
        return (self.tail << 16) | self.head

    def underflow_register(self):
        return sum(count << (8 * s) for s, count in enumerate(self.underflow))


# ----------------------------------------------------------------------------
# Dispatch, cycle level
# ----------------------------------------------------------------------------
def dispatch_stalls(depth, headers, seed, credit_delay=3, start_interval=2, queue_delay=3):
    """In-order dispatch of one header a cycle to uniformly random slices.

    A header dispatched in cycle t can start in its slice from cycle
    t + queue_delay, after the slice bus register, the T3 register and the
    slice's input register. A slice starts at most one lookup every
    start_interval cycles, and a lookup that leaves the queue in cycle t
    gives back a credit that dispatch can use in cycle t + credit_delay.
    Returns (cycles, stalls), where a stall is a cycle in which the next
    header had no credit."""
    rng = random.Random(seed)
    credits = [depth] * SLICES
    queues = [deque() for _ in range(SLICES)]
    next_start = [0] * SLICES
    returns = deque()
    cycle = 0
    stalls = 0
    sent = 0
    target = rng.randrange(SLICES)

    while sent < headers:
        while returns and returns[0][0] == cycle:
            credits[returns.popleft()[1]] += 1

        for s in range(SLICES):
            queue = queues[s]
            if queue and queue[0] <= cycle and next_start[s] <= cycle:
                queue.popleft()
                next_start[s] = cycle + start_interval
                returns.append((cycle + credit_delay, s))

        if credits[target]:
            credits[target] -= 1
            queues[target].append(cycle + queue_delay)
            sent += 1
            target = rng.randrange(SLICES)
        else:
            stalls += 1
        cycle += 1

    return cycle, stalls


def sizing_table(depths, headers, seed, credit_delay=3, queue_delay=3):
    rows = []
    for depth in depths:
        cycles, stalls = dispatch_stalls(depth, headers, seed, credit_delay,
                                         queue_delay=queue_delay)
        rows.append((depth, cycles, stalls))
    return rows


# ----------------------------------------------------------------------------
# Directed retirement checks
# ----------------------------------------------------------------------------
def event_fields(event):
    return {"code": bits(event, 60, 4), "slice": bits(event, 58, 2),
            "desc": bits(event, 50, 8), "position": bits(event, 38, 12)}


def loaded_block(keys):
    """A block with descriptor d of slice s valid and one key naming it, for
    every (s, d) in keys; returns the block and a header maker."""
    tmu = Tmu()
    tmu.enable = True
    made = {}
    for slice_index, desc in keys:
        key = next(k for k in range(1 << 20) if key_slice(k) == slice_index
                   and all(key_bucket(k) != key_bucket(o) for o in made.values()))
        tmu.desc_write(slice_index, desc, make_descriptor(0x1000 * (desc + 1), 0x1000, desc, 1, True, True))
        tmu.way_write(slice_index, 0, key_bucket(key), make_entry(key, desc))
        made[(slice_index, desc)] = key
    tags = iter(range(1, 1 << 20))

    def header(slice_index, desc, pkey=None):
        return make_header(next(tags), KIND_GET, made[(slice_index, desc)],
                           desc if pkey is None else pkey, 0, 16)
    return tmu, header


def check_retire_order():
    """RETIRE A of slice 0 waits behind three OK results of its slice while
    RETIRE B of slice 1, written later, reaches the merge first."""
    tmu, header = loaded_block([(0, 20), (1, 21), (0, 22)])
    tail = tmu.tail
    assert tmu.retire(1, 21)
    events = [event_fields(e) for e in tmu.pop_events()]
    assert [(e["code"], e["slice"], e["position"]) for e in events] == [(EV_RETIRED, 1, tail)], events

    handles = [result_fields(tmu.lookup(header(0, 22)))["handle"] for _ in range(3)]
    assert tmu.retire(0, 20)
    assert tmu.pop_events() == []
    for handle in handles[:2]:
        assert tmu.complete(handle)
        assert tmu.pop_events() == []
    assert tmu.complete(handles[2])
    events = [event_fields(e) for e in tmu.pop_events()]
    assert [(e["code"], e["slice"], e["position"]) for e in events] == [(EV_RETIRED, 0, (tail + 3) % POSITIONS)], events


def check_retire_refused():
    """A lost completion stops the head, four RETIREs take every marker place
    and the fifth is refused with no effect until FORCE_COMPLETE frees them."""
    tmu, header = loaded_block([(0, d) for d in range(1, 6)])
    lost = result_fields(tmu.lookup(header(0, 1)))["handle"]
    for desc in range(1, 5):
        assert tmu.retire(0, desc)
    assert not tmu.retire(0, 5)
    assert result_fields(tmu.lookup(header(0, 5)))["status"] == ST_OK
    assert tmu.pop_events() == []
    assert tmu.force_complete(lost)
    assert [event_fields(e)["desc"] for e in tmu.pop_events()] == [1, 2, 3, 4]
    assert tmu.retire(0, 5)
    assert result_fields(tmu.lookup(header(0, 5)))["status"] == ST_INVALID


def run_checks():
    for check in (check_retire_order, check_retire_refused):
        check()
        print(f"{check.__name__}: pass")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Lookup queue sizing by the dispatch model")
    parser.add_argument("--check", action="store_true", help="run the directed retirement checks")
    parser.add_argument("--headers", type=int, default=1_000_000)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--depths", type=str, default="4-16")
    parser.add_argument("--credit-delay", type=int, default=3)
    parser.add_argument("--queue-delay", type=int, default=3)
    args = parser.parse_args()
    if args.check:
        run_checks()
        return

    first, last = (int(x) for x in args.depths.split("-"))
    print(f"{'depth':>5}  {'headers':>9}  {'cycles':>9}  {'stall cycles':>12}  "
          f"{'stall fraction':>14}  {'per 1000 headers':>16}")
    for depth, cycles, stalls in sizing_table(range(first, last + 1), args.headers, args.seed,
                                               args.credit_delay, args.queue_delay):
        print(f"{depth:>5}  {args.headers:>9}  {cycles:>9}  {stalls:>12}  "
              f"{stalls / cycles:>14.2e}  {1000 * stalls / args.headers:>16.4f}")


if __name__ == "__main__":
    main()
