#!/usr/bin/env python3
"""Transaction-level reference model of the Sumbing-TFE engine.

A tick is applied whole and a pop happens when the caller drains a partition, so the model fixes
outcomes and orders, not cycles.
"""

import argparse
import os
import random
import sys
from collections import deque

PARTITIONS = 8
INSTRUMENTS = 2048
INDEX_BITS = 11
LIST_DEPTH = 256
STASH_ENTRIES = 8
TYPE_UPDATE = 0x55
TYPE_IMAGE = 0x49

OP_SUBSCRIBE = 0
OP_UNSUBSCRIBE = 1
OP_QUERY = 2
OP_FLUSH = 3

# Hsiao (39,32) check bit j covers the data bits set in its mask
HSIAO_MASKS = (0x01392CB7, 0x124A555B, 0x24949A6D, 0x48E0E38E, 0x8F0703F0, 0xF007FC00, 0xFFF80000)
DATA_COLUMNS = tuple(sum(((mask >> bit) & 1) << j for j, mask in enumerate(HSIAO_MASKS)) for bit in range(32))


def parity(value):
    return bin(value).count("1") & 1


def reset_hash_rows(way):
    rows = []
    for i in range(INDEX_BITS):
        if way == 0:
            rows.append((1 << i) | ((1 << (11 + i)) if i < 5 else 0))
        else:
            rows.append((1 << (10 - i)) | (1 << (11 + i % 5)))
    return rows


def hash_row(rows, code):
    return sum(parity(code & row) << i for i, row in enumerate(rows))


def check_bits(data):
    return sum(parity(data & mask) << j for j, mask in enumerate(HSIAO_MASKS))


def entry_word(valid, locate, index):
    return (int(valid) << 27) | (locate << 11) | index


def decode(data, check):
    """Return (corrected data, 'none' | 'single' | 'double')."""
    syndrome = check ^ check_bits(data)
    if syndrome == 0:
        return data, "none"
    if syndrome in DATA_COLUMNS:
        return data ^ (1 << DATA_COLUMNS.index(syndrome)), "single"
    if bin(syndrome).count("1") == 1:
        return data, "single"
    return data, "double"


class Directory:
    """Two hashed ways of 2048 SEC-DED words and an eight-entry stash."""

    def __init__(self):
        self.rows = [reset_hash_rows(0), reset_hash_rows(1)]
        self.stash = [(False, 0, 0)] * STASH_ENTRIES
        self.clear_ways()

    def clear_ways(self):
        self.ways = [[(0, 0)] * INSTRUMENTS for _ in range(2)]

    def write(self, way, locate, index, valid=True, invert=0):
        row = hash_row(self.rows[way], locate)
        data = entry_word(valid, locate, index)
        self.ways[way][row] = (data, check_bits(data) ^ invert)
        return row

    def read(self, way, row):
        data, check = self.ways[way][row]
        corrected, state = decode(data, check)
        return corrected, check, state

    def lookup(self, locate):
        """Return (index or None, corrected words, uncorrectable words) for one lookup."""
        index = None
        corrected = 0
        uncorrectable = 0
        for way in range(2):
            data, _, state = self.read(way, hash_row(self.rows[way], locate))
            if state == "single":
                corrected += 1
            if state == "double":
                uncorrectable += 1
                continue
            if index is None and (data >> 27) & 1 and (data >> 11) & 0xFFFF == locate:
                index = data & 0x7FF
        for valid, code, entry_index in self.stash:
            if index is None and valid and code == locate:
                index = entry_index
        return index, corrected, uncorrectable


def place(codes, rows, rng, max_kicks=500):
    """Cuckoo insertion of codes into two ways; returns {code: place} or None.

    Place 0 and 1 are the ways, 8 + i stash entry i. A code that cannot be placed after max_kicks
    displacements goes to the stash.
    """
    table = [dict(), dict()]
    placement = {}
    stash = []
    for code in codes:
        current = code
        way = 0
        for _ in range(max_kicks):
            free = [w for w in (way, 1 - way) if hash_row(rows[w], current) not in table[w]]
            if free:
                table[free[0]][hash_row(rows[free[0]], current)] = current
                placement[current] = free[0]
                current = None
                break
            # both rows taken: displace one of the two at random, which then tries its other way
            way = rng.randrange(2)
            row = hash_row(rows[way], current)
            evicted = table[way][row]
            table[way][row] = current
            placement[current] = way
            del placement[evicted]
            current = evicted
            way = 1 - way
        if current is not None:
            if len(stash) == STASH_ENTRIES:
                return None
            stash.append(current)
            placement[current] = 8 + len(stash) - 1
    return placement


def random_rows(rng):
    """Eleven random hash rows of full rank, so every row of a way can be reached."""
    while True:
        rows = [rng.getrandbits(16) for _ in range(INDEX_BITS)]
        basis = []
        for row in rows:
            for vector in basis:
                row = min(row, row ^ vector)
            if row:
                basis.append(row)
        if len(basis) == INDEX_BITS:
            return rows


def place_with_reseed(codes, rng, attempts=50):
    for _ in range(attempts):
        rows = [random_rows(rng), random_rows(rng)]
        placement = place(codes, rows, rng)
        if placement is not None:
            return rows, placement
    raise RuntimeError("no placement after reseeding")


def structured_set():
    """Eight codes that map to two rows of way 0 and four of way 1 with the reset hashes.

    The codes form x + span(a, b, c) with a and b in the kernel of h0 and c in the kernel of h1,
    so eight codes meet six rows and at least two of them need the stash.
    """
    rows = [reset_hash_rows(0), reset_hash_rows(1)]
    kernel0 = [v for v in range(1, 1 << 16) if hash_row(rows[0], v) == 0]
    kernel1 = [v for v in range(1, 1 << 16) if hash_row(rows[1], v) == 0]
    a = kernel0[0]
    b = next(v for v in kernel0 if hash_row(rows[1], v) not in (0, hash_row(rows[1], a)))
    c = next(v for v in kernel1 if hash_row(rows[0], v) != 0)
    x = 0x1234
    codes = sorted({x ^ (a * i) ^ (b * j) ^ (c * k) for i in (0, 1) for j in (0, 1) for k in (0, 1)})
    return codes


class Partition:
    """Last-value store, subscriptions, pending bits and order lists of one partition."""

    def __init__(self, clients):
        self.clients = clients
        self.lvs = [0] * INSTRUMENTS
        self.initialize()

    def initialize(self):
        self.subscribed = [set() for _ in range(self.clients)]
        self.pending = [set() for _ in range(self.clients)]
        self.lists = [deque() for _ in range(self.clients)]
        self.sequence = [0] * self.clients
        self.overflow = 0
        self.pointer = 0

    def tick(self, index, payload, kind):
        if kind not in (TYPE_UPDATE, TYPE_IMAGE):
            return
        self.lvs[index] = payload
        for client in range(self.clients):
            if index in self.subscribed[client] and index not in self.pending[client]:
                if len(self.lists[client]) == LIST_DEPTH:
                    self.overflow += 1
                    continue
                self.pending[client].add(index)
                self.lists[client].append(index)

    def configure(self, op, client, index):
        """Return (error, subscribed, pending) as SUB_ACCESS and SUB_RESULT give them."""
        if client >= self.clients:
            return True, False, False
        if op == OP_SUBSCRIBE:
            self.subscribed[client].add(index)
        elif op == OP_UNSUBSCRIBE:
            self.subscribed[client].discard(index)
        elif op == OP_FLUSH:
            while self.lists[client]:
                self.pending[client].discard(self.lists[client].popleft())
        return False, index in self.subscribed[client], index in self.pending[client]

    def pop(self, client):
        index = self.lists[client].popleft()
        self.pending[client].discard(index)
        word = pack_update(self.sequence[client], client, index, self.lvs[index])
        self.sequence[client] = (self.sequence[client] + 1) & 0xFFFF
        return word

    def drain(self, ready, limit=None):
        """Pop round robin among ready clients with entries; returns the update words."""
        words = []
        while limit is None or len(words) < limit:
            candidates = [(self.pointer + n) % self.clients for n in range(self.clients)]
            chosen = next((c for c in candidates if ready[c] and self.lists[c]), None)
            if chosen is None:
                break
            words.append(self.pop(chosen))
            self.pointer = (chosen + 1) % self.clients
        return words


def pack_update(sequence, client, index, payload):
    return (sequence << 80) | (client << 75) | (index << 64) | payload


def unpack_update(word):
    return (word >> 80) & 0xFFFF, (word >> 75) & 0x1F, (word >> 64) & 0x7FF, word & ((1 << 64) - 1)


def pack_beat(kind, locate, payload):
    return kind | (locate << 16) | (payload << 64)


class Engine:
    """The whole engine: feed, directory, counters and eight partitions."""

    def __init__(self, clients=16):
        self.clients = clients
        self.reset()

    def reset(self):
        self.directory = Directory()
        self.partitions = [Partition(self.clients) for _ in range(PARTITIONS)]
        self.enable = False
        self.counts = dict(feed=0, miss=0, type_drop=0, ecc_drop=0, ecc_corrected=0)

    def bist(self):
        """BIST drops everything pending and empties the ways and subscriptions."""
        self.directory.clear_ways()
        for partition in self.partitions:
            partition.initialize()

    def feed(self, beat):
        """Take one beat; returns the outcome ('hit', 'type', 'ecc' or 'miss') and the index."""
        kind = beat & 0xFF
        locate = (beat >> 16) & 0xFFFF
        payload = (beat >> 64) & ((1 << 64) - 1)
        self.counts["feed"] += 1
        index, corrected, uncorrectable = self.directory.lookup(locate)
        self.counts["ecc_corrected"] += corrected
        if kind not in (TYPE_UPDATE, TYPE_IMAGE):
            self.counts["type_drop"] += 1
            return "type", None
        if index is not None:
            for partition in self.partitions:
                partition.tick(index, payload, kind)
            return "hit", index
        if uncorrectable:
            self.counts["ecc_drop"] += 1
            return "ecc", None
        self.counts["miss"] += 1
        return "miss", None

    def sub_access(self, partition, op, client, index):
        return self.partitions[partition].configure(op, client, index)

    def overflow(self, partition):
        return self.partitions[partition].overflow


# -------------------------------------------------------------------------------------------------
# Self-test
# -------------------------------------------------------------------------------------------------

def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def test_hash_and_code():
    rows = [reset_hash_rows(0), reset_hash_rows(1)]
    expect(hash_row(rows[0], 0x1234) == 0x236 and hash_row(rows[1], 0x1234) == 0x120, "hash of 1234")
    expect(hash_row(rows[0], 0x8000) == 0x010 and hash_row(rows[1], 0x8000) == 0x210, "hash of 8000")
    expect([hex(r) for r in rows[0][:5]] == ["0x801", "0x1002", "0x2004", "0x4008", "0x8010"], "way 0 rows")
    expect(check_bits(0) == 0 and check_bits(1) == 0x07 and check_bits(0x08000000) == 0x58, "check bits")
    expect(check_bits(entry_word(True, 0x1234, 0x7FF)) == 0x46, "check bits of an entry")
    expect(len(set(DATA_COLUMNS)) == 32 and all(bin(c).count("1") == 3 for c in DATA_COLUMNS), "columns")
    data = entry_word(True, 0xBEEF, 0x123)
    for bit in range(32):
        expect(decode(data ^ (1 << bit), check_bits(data)) == (data, "single"), "data bit corrected")
    for bit in range(7):
        expect(decode(data, check_bits(data) ^ (1 << bit)) == (data, "single"), "check bit corrected")
    expect(decode(data, check_bits(data) ^ 0x03)[1] == "double", "two check bits")
    expect(decode(data ^ 0x11, check_bits(data))[1] == "double", "two data bits")


def test_directory():
    engine = Engine()
    directory = engine.directory
    directory.write(0, 0x1234, 7)
    directory.write(1, 0x8000, 9)
    directory.stash[3] = (True, 0x4444, 11)
    expect(directory.lookup(0x1234) == (7, 0, 0), "way 0 hit")
    expect(directory.lookup(0x8000) == (9, 0, 0), "way 1 hit")
    expect(directory.lookup(0x4444)[0] == 11, "stash hit")
    expect(engine.feed(pack_beat(TYPE_UPDATE, 0x5555, 1))[0] == "miss", "miss")
    expect(engine.feed(pack_beat(0x58, 0x1234, 1))[0] == "type", "type drop before lookup")
    directory.write(0, 0x1234, 7, invert=0x01)
    expect(engine.feed(pack_beat(TYPE_UPDATE, 0x1234, 2)) == ("hit", 7), "corrected hit")
    directory.write(0, 0x1234, 7, invert=0x03)
    expect(engine.feed(pack_beat(TYPE_UPDATE, 0x1234, 3))[0] == "ecc", "uncorrectable drop")
    expect(engine.counts == dict(feed=4, miss=1, type_drop=1, ecc_drop=1, ecc_corrected=1), str(engine.counts))


def test_conflation_and_order():
    engine = Engine()
    codes = {index: 0x100 + index for index in range(8)}
    for index, code in codes.items():
        engine.directory.write(0 if hash_row(engine.directory.rows[0], code) % 2 else 1, code, index)
    for index in range(8):
        engine.sub_access(2, OP_SUBSCRIBE, 5, index)
    for payload, index in enumerate([3, 1, 3, 3, 6, 1]):
        engine.feed(pack_beat(TYPE_UPDATE if payload % 2 else TYPE_IMAGE, codes[index], payload))
    ready = [False] * 16
    expect(engine.partitions[2].drain(ready) == [], "stopped client gets nothing")
    expect(engine.sub_access(2, OP_QUERY, 5, 3) == (False, True, True), "pending query")
    ready[5] = True
    updates = [unpack_update(w) for w in engine.partitions[2].drain(ready)]
    expect([(s, i, p) for s, _, i, p in updates] == [(0, 3, 3), (1, 1, 5), (2, 6, 4)], str(updates))
    engine.feed(pack_beat(TYPE_UPDATE, codes[3], 9))
    expect([unpack_update(w)[0] for w in engine.partitions[2].drain(ready)] == [3], "sequence counts on")


def test_overfill_churn_flush():
    partition = Partition(16)
    for index in range(LIST_DEPTH):
        partition.configure(OP_SUBSCRIBE, 3, index)
        partition.tick(index, index, TYPE_UPDATE)
    for index in range(4):
        expect(partition.configure(OP_UNSUBSCRIBE, 3, index) == (False, False, True), "unsubscribe keeps entry")
    for index in range(300, 304):
        partition.configure(OP_SUBSCRIBE, 3, index)
        partition.tick(index, index, TYPE_UPDATE)
    expect(partition.overflow == 4, "full list refuses")
    expect(partition.configure(OP_QUERY, 3, 300) == (False, True, False), "refused append leaves bit clear")
    partition.tick(0, 1000, TYPE_UPDATE)
    ready = [c == 3 for c in range(16)]
    updates = [unpack_update(w) for w in partition.drain(ready)]
    expect(len(updates) == LIST_DEPTH and updates[0][3] == 1000, "drain of a full list")
    partition.tick(0, 1001, TYPE_UPDATE)
    expect(partition.drain(ready) == [], "no update after unsubscribe")
    for index in range(8):
        partition.configure(OP_SUBSCRIBE, 7, index)
        partition.tick(index, index, TYPE_UPDATE)
        partition.configure(OP_UNSUBSCRIBE, 7, index)
    partition.configure(OP_FLUSH, 7, 0)
    expect(not partition.lists[7] and not partition.pending[7], "flush empties the list")
    expect(partition.sequence[7] == 0, "flush uses no sequence number")
    expect(partition.configure(OP_QUERY, 16, 0)[0], "client beyond CLIENTS refused")


def test_placement():
    rng = random.Random(5)
    rows = [reset_hash_rows(0), reset_hash_rows(1)]
    codes = structured_set()
    placement = place(codes, rows, rng)
    expect(placement is not None and sum(p >= 8 for p in placement.values()) == 2, "structured set needs the stash")
    codes = rng.sample(range(1 << 16), INSTRUMENTS)
    rows, placement = place_with_reseed(codes, rng)
    check_placement(codes, rows, placement)


def check_placement(codes, rows, placement):
    seen = set()
    for code in codes:
        where = placement[code]
        slot = (where, hash_row(rows[where], code)) if where < 2 else (where, 0)
        expect(slot not in seen, "slot used twice")
        seen.add(slot)


def self_test():
    for test in (test_hash_and_code, test_directory, test_conflation_and_order, test_overfill_churn_flush,
                 test_placement):
        test()
        print(f"{test.__name__}: pass")
    print("tfe_model self-test PASS")


# -------------------------------------------------------------------------------------------------
# Test vectors for the testbench
# -------------------------------------------------------------------------------------------------

def write_vectors(path, title, rows, codes, indexes, placement):
    """Word 0 the count, words 1 to 22 the hash rows, then {place[3:0], 1'b0, locate, index} per code."""
    lines = [f"// {title}", "// Generated by model/tfe_model.py --vectors; do not edit.", f"{len(codes):08x}"]
    lines += [f"{row:08x}" for row in rows[0] + rows[1]]
    lines += [f"{(placement[code] << 28) | (code << 11) | index:08x}" for code, index in zip(codes, indexes)]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def generate(directory):
    os.makedirs(directory, exist_ok=True)
    rng = random.Random(2026)
    rows = [reset_hash_rows(0), reset_hash_rows(1)]
    codes = structured_set()
    placement = place(codes, rows, rng)
    indexes = rng.sample(range(INSTRUMENTS), len(codes))
    check_placement(codes, rows, placement)
    write_vectors(f"{directory}/directory_structured.hex", "Structured code set for the reset hash rows", rows,
                  codes, indexes, placement)

    codes = rng.sample(range(1 << 16), INSTRUMENTS)
    rows, placement = place_with_reseed(codes, rng)
    indexes = rng.sample(range(INSTRUMENTS), INSTRUMENTS)
    check_placement(codes, rows, placement)
    engine = Engine()
    engine.directory.rows = rows
    for code, index in zip(codes, indexes):
        if placement[code] < 2:
            engine.directory.write(placement[code], code, index)
        else:
            engine.directory.stash[placement[code] - 8] = (True, code, index)
    for code, index in zip(codes, indexes):
        expect(engine.directory.lookup(code)[0] == index, "full set lookup")
    write_vectors(f"{directory}/directory_full.hex", "Full set of 2048 random codes with reseeded hash rows", rows,
                  codes, indexes, placement)
    print(f"stash entries used by the full set: {sum(p >= 8 for p in placement.values())}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vectors", metavar="DIR", help="write the directory vectors into DIR")
    args = parser.parse_args()
    self_test()
    if args.vectors:
        generate(args.vectors)
    return 0


if __name__ == "__main__":
    sys.exit(main())
