#!/usr/bin/env python3
"""Reference model of the CAMBRILS-CLU connection context locator."""

import argparse
import random
import sys

# CONSTANTS
KEY_BITS = 24
BUCKET_BITS = 22
SLOTS = 4
BUCKET_MASK = (1 << BUCKET_BITS) - 1
KEY_MASK = (1 << KEY_BITS) - 1
SLOT_VALID = 1 << 31

OP_INSERT = 0
OP_DELETE = 1
OP_MOVE = 2
OP_RESERVED = 3
OP_NAMES = {"insert": OP_INSERT, "delete": OP_DELETE, "move": OP_MOVE, "reserved": OP_RESERVED}

MISS = ("miss", 0)


# FIELDS
def h3(key, rows):
    value = 0
    for bit in range(KEY_BITS):
        if (key >> bit) & 1:
            value ^= rows[bit]
    return value & BUCKET_MASK


def handle(bucket, slot):
    return ((bucket & BUCKET_MASK) << 2) | (slot & 3)


def split_handle(value):
    return (value >> 2) & BUCKET_MASK, value & 3


def bank_of(bucket):
    return bucket & 3


def set_of(bucket):
    return (bucket >> 2) & 0xFF


def tag_of(bucket):
    return (bucket >> 10) & 0xFFF


def slot_word(key):
    return SLOT_VALID | (key & KEY_MASK)


def slot_matches(word, key):
    return bool(word & SLOT_VALID) and (word & KEY_MASK) == (key & KEY_MASK)


def host_address(base, bucket):
    return (base + bucket * 16) & ((1 << 48) - 1)


def write_beat(slot, value):
    """AXI W beat of a slot write: the word in every lane, strobes on its slot."""
    data = 0
    for lane in range(SLOTS):
        data |= (value & 0xFFFFFFFF) << (32 * lane)
    return data, 0xF << (4 * slot)


def arid(channel, entry, select):
    return (channel << 7) | (entry << 1) | select


def awid(tag):
    return 0x200 | (tag & 0xFF)


# TABLE
class Table:
    """Host cuckoo table, sparse: buckets never written read as zero."""

    def __init__(self):
        self.buckets = {}

    def copy(self):
        other = Table()
        other.buckets = {bucket: list(words) for bucket, words in self.buckets.items()}
        return other

    def read(self, bucket):
        return list(self.buckets.get(bucket & BUCKET_MASK, [0] * SLOTS))

    def write(self, bucket, slot, word):
        words = self.read(bucket)
        words[slot] = word & 0xFFFFFFFF
        self.buckets[bucket & BUCKET_MASK] = words

    def slots_holding(self, bucket, key):
        return [slot for slot, word in enumerate(self.read(bucket)) if slot_matches(word, key)]


class Locator:
    def __init__(self, seed_a=None, seed_b=None):
        self.seed_a = list(seed_a or [0] * KEY_BITS)
        self.seed_b = list(seed_b or [0] * KEY_BITS)
        self.table = Table()

    def buckets(self, key):
        return h3(key, self.seed_a), h3(key, self.seed_b)

    def results(self, key, table=None):
        """Results allowed for a lookup that sees one table state.

        Inside a bucket the lowest matching slot is reported.  When the
        key lies in both buckets, either bucket's hit may be reported,
        because the two responses can return in either order."""
        table = table or self.table
        found = []
        for bucket in self.buckets(key):
            slots = table.slots_holding(bucket, key)
            if slots:
                found.append(("hit", handle(bucket, slots[0])))
        return set(found) if found else {MISS}

    def lookup(self, key):
        """Result with no command in flight, bucket A taken first."""
        bucket_a, bucket_b = self.buckets(key)
        for bucket in (bucket_a, bucket_b):
            slots = self.table.slots_holding(bucket, key)
            if slots:
                return ("hit", handle(bucket, slots[0]))
        return MISS

    def command_writes(self, op, key, src, dst):
        """Slot writes of one command, in the order the engine sends them."""
        dst_bucket, dst_slot = split_handle(dst)
        src_bucket, src_slot = split_handle(src)
        if op == OP_INSERT:
            return [(dst_bucket, dst_slot, slot_word(key))]
        if op == OP_DELETE:
            return [(src_bucket, src_slot, 0)]
        if op == OP_MOVE:
            return [(dst_bucket, dst_slot, slot_word(key)), (src_bucket, src_slot, 0)]
        return []

    def run(self, op, key, src, dst, failing_write=None):
        """Apply a command and return (states, done_err).

        states lists the table after each slot write, starting with the
        state before the command.  A write whose BRESP is an error
        (failing_write, counted from 0) skips the rest of the command.  The
        failed write itself may or may not have reached memory, so both
        states are kept."""
        states = [self.table.copy()]
        if op == OP_RESERVED:
            return states, True
        for index, (bucket, slot, word) in enumerate(self.command_writes(op, key, src, dst)):
            if index == failing_write:
                written = self.table.copy()
                written.write(bucket, slot, word)
                states.append(written)
                return states, True
            self.table.write(bucket, slot, word)
            states.append(self.table.copy())
        return states, False

    def overlap_results(self, key, states):
        """Results allowed for a lookup whose life overlaps the given table
        states.  A relocated key is present in every state of a MOVE, so the
        rule that a moved key is never missed needs no special case here."""
        allowed = set()
        for state in states:
            allowed |= self.results(key, state)
        return allowed


# CASE FILES
def parse_int(text):
    return int(text, 0)


def seed_rows(kind, value=0):
    if kind == "identity":
        return [1 << (row % BUCKET_BITS) for row in range(KEY_BITS)]
    if kind == "ones":
        return [BUCKET_MASK] * KEY_BITS
    if kind == "zero":
        return [0] * KEY_BITS
    if kind == "random":
        generator = random.Random(value)
        return [generator.getrandbits(BUCKET_BITS) for _ in range(KEY_BITS)]
    raise ValueError("unknown seed kind " + kind)


def run_cases(path):
    """Run a case file and return the list of failures (empty on success)."""
    failures = []
    checks = 0
    locator = Locator()
    pending = None
    with open(path) as handle_file:
        lines = handle_file.readlines()
    for number, raw in enumerate(lines, 1):
        words = raw.split("#")[0].split()
        if not words:
            continue
        where = "{}:{}".format(path, number)
        verb = words[0]
        checks += verb in ("hash", "fields", "beat", "command", "lookup", "overlap")
        try:
            if verb in ("seed_a", "seed_b"):
                rows = seed_rows(words[1], parse_int(words[2]) if len(words) > 2 else 0)
                if verb == "seed_a":
                    locator.seed_a = rows
                else:
                    locator.seed_b = rows
            elif verb == "row":
                rows = locator.seed_a if words[1] == "a" else locator.seed_b
                rows[parse_int(words[2])] = parse_int(words[3]) & BUCKET_MASK
            elif verb == "hash":
                key = parse_int(words[1])
                expected = (parse_int(words[2]), parse_int(words[3]))
                got = locator.buckets(key)
                if got != expected:
                    failures.append("{} hash {:#08x}: got {:#08x} {:#08x}, expected {:#08x} {:#08x}".format(
                        where, key, got[0], got[1], expected[0], expected[1]))
            elif verb == "fields":
                bucket = parse_int(words[1])
                expected = tuple(parse_int(word) for word in words[2:5])
                got = (bank_of(bucket), set_of(bucket), tag_of(bucket))
                if got != expected:
                    failures.append("{} fields {:#08x}: got {}, expected {}".format(where, bucket, got, expected))
            elif verb == "beat":
                slot, value = parse_int(words[1]), parse_int(words[2])
                expected = (parse_int(words[3]), parse_int(words[4]))
                got = write_beat(slot, value)
                if got != expected:
                    failures.append("{} beat: got {:#x} {:#x}".format(where, got[0], got[1]))
            elif verb == "command":
                op = OP_NAMES[words[1]]
                key, src, dst = (parse_int(word) for word in words[2:5])
                failing = parse_int(words[6]) if len(words) > 6 and words[5] == "fail" else None
                states, error = locator.run(op, key, src, dst, failing)
                pending = states
                expected_error = words[-1] == "err"
                if error != expected_error:
                    failures.append("{} command {}: done_err {}".format(where, words[1], int(error)))
            elif verb in ("lookup", "overlap"):
                key = parse_int(words[1])
                expected = set()
                index = 2
                while index < len(words):
                    if words[index] == "miss":
                        expected.add(MISS)
                        index += 1
                    else:
                        expected.add(("hit", parse_int(words[index + 1])))
                        index += 2
                if verb == "lookup":
                    got = locator.results(key)
                else:
                    got = locator.overlap_results(key, pending or [locator.table])
                if got != expected:
                    failures.append("{} {} {:#08x}: got {}, expected {}".format(
                        where, verb, key, sorted(got), sorted(expected)))
            else:
                failures.append("{} unknown verb {}".format(where, verb))
        except (IndexError, ValueError, KeyError) as error:
            failures.append("{} bad line: {}".format(where, error))
    return checks, failures


# BUILT-IN CHECKS
def built_in_checks():
    failures = []
    generator = random.Random(7)
    rows = seed_rows("random", 11)
    for _ in range(200):
        first = generator.getrandbits(KEY_BITS)
        second = generator.getrandbits(KEY_BITS)
        if h3(first ^ second, rows) != h3(first, rows) ^ h3(second, rows):
            failures.append("h3 is not linear for {:#x} {:#x}".format(first, second))
            break
    if h3(0, rows) != 0:
        failures.append("h3 of key 0 is not 0")

    locator = Locator(seed_rows("random", 1), seed_rows("random", 2))
    key = 0x123456
    bucket_a, bucket_b = locator.buckets(key)
    locator.run(OP_INSERT, key, 0, handle(bucket_a, 2))
    if locator.lookup(key) != ("hit", handle(bucket_a, 2)):
        failures.append("insert then lookup")
    states, error = locator.run(OP_MOVE, key, handle(bucket_a, 2), handle(bucket_b, 1))
    if error or locator.lookup(key) != ("hit", handle(bucket_b, 1)):
        failures.append("move then lookup")
    if MISS in locator.overlap_results(key, states):
        failures.append("a lookup overlapping a move may miss")
    states, error = locator.run(OP_DELETE, key, handle(bucket_b, 1), 0)
    if locator.lookup(key) != MISS or locator.overlap_results(key, states) != {MISS, ("hit", handle(bucket_b, 1))}:
        failures.append("delete outcomes")
    return 6, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--self-test", action="store_true", help="run the built-in checks and the case files")
    parser.add_argument("--cases", action="append", default=[], help="case file (default tests/cases/clu_model_*.txt)")
    arguments = parser.parse_args()
    if not arguments.self_test:
        parser.print_help()
        return 2

    import glob
    import os
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    paths = arguments.cases or sorted(glob.glob(os.path.join(root, "tests", "cases", "clu_model_good_*.txt")))
    if not paths:
        print("FAIL no case files found")
        return 1

    checks, failures = built_in_checks()
    for path in paths:
        count, found = run_cases(path)
        checks += count
        failures += found
    for failure in failures:
        print("FAIL " + failure)
    print("{} passed, {} failed".format(checks - len(failures), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
