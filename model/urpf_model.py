#!/usr/bin/env python3
"""Reference model of the Cetus-URPF prefix table: encoding, lookup walk, verdict and update visibility."""

import argparse
import random
import sys
from dataclasses import dataclass

LATENCY = 24
MAX_QUEUE_WAIT = 4

TARGET_NAMES = ("root", "l1", "l2", "l3", "l4", "result", "bitmap")
TARGET_DEPTHS = (2048, 256, 256, 256, 256, 256, 128)
TARGET_WIDTHS = (39, 128, 128, 128, 128, 64, 64)
ROOT, L1, L2, L3, L4, RESULT, BITMAP = range(7)

ROOT_BITS = 11
LEVEL_STARTS = (11, 16, 21, 26)
LEVEL_STRIDES = (5, 5, 5, 6)
NODE_DEPTH = 256
LEAF_COUNT = 2048


class TableOverflow(ValueError):
    pass


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def below(value, count):
    return value & ((1 << count) - 1)


def format_addr(addr):
    return ".".join(str(addr >> shift & 0xFF) for shift in (24, 16, 8, 0))


def parse_addr(text):
    parts = [int(part) for part in text.split(".")]
    if len(parts) != 4 or any(not 0 <= part <= 255 for part in parts):
        raise ValueError(f"bad IPv4 address {text!r}")
    return parts[0] << 24 | parts[1] << 16 | parts[2] << 8 | parts[3]


@dataclass(frozen=True)
class Prefix:
    addr: int
    length: int
    valid: int = 1
    index: int = 0

    @property
    def result(self):
        return self.valid << 7 | self.index

    def covers(self, addr):
        return (addr ^ self.addr) >> (32 - self.length) == 0

    def __str__(self):
        return f"{format_addr(self.addr)}/{self.length}"


def parse_prefix(text, valid=1, index=0):
    addr, length = text.split("/")
    return Prefix(parse_addr(addr), int(length), valid, index)


# Word layouts

def root_word(pointer, leaf, child_valid):
    return pointer | leaf << 8 | child_valid << 19


def node_word(child_bitmap, leaf_bitmap, child_base, leaf_base):
    return child_bitmap | leaf_bitmap << 32 | child_base << 64 | leaf_base << 72


def l4_word(leaf_bitmap, leaf_base):
    return leaf_bitmap | leaf_base << 64


class Tables:
    def __init__(self, memories, leaves_used=0):
        self.memories = [list(memory) for memory in memories]
        self.leaves_used = leaves_used

    def copy(self):
        return Tables(self.memories, self.leaves_used)

    def __getattr__(self, name):
        if name in TARGET_NAMES:
            return self.memories[TARGET_NAMES.index(name)]
        raise AttributeError(name)

    def __eq__(self, other):
        return self.memories == other.memories


# Encoding

def check_prefixes(prefixes):
    seen = set()
    for prefix in prefixes:
        if not 0 <= prefix.length <= 32:
            raise ValueError(f"prefix {prefix}: length out of 0..32")
        if not 0 <= prefix.addr < 1 << 32:
            raise ValueError(f"prefix {prefix}: address out of range")
        if below(prefix.addr, 32 - prefix.length):
            raise ValueError(f"prefix {prefix}: host bits set")
        if prefix.valid not in (0, 1) or not 0 <= prefix.index < 128:
            raise ValueError(f"prefix {prefix}: bad result (valid {prefix.valid}, index {prefix.index})")
        if (prefix.addr, prefix.length) in seen:
            raise ValueError(f"prefix {prefix}: listed twice")
        seen.add((prefix.addr, prefix.length))
    return sorted(prefixes, key=lambda prefix: (prefix.length, prefix.addr))


def check_bitmaps(bitmaps):
    bitmaps = list(bitmaps)
    if len(bitmaps) > TARGET_DEPTHS[BITMAP]:
        raise TableOverflow(f"bitmap: {len(bitmaps)} ingress bitmaps, memory holds {TARGET_DEPTHS[BITMAP]}")
    for number, bitmap in enumerate(bitmaps):
        if not 0 <= bitmap < 1 << 64:
            raise ValueError(f"ingress bitmap {number} does not fit 64 bits")
    return bitmaps + [0] * (TARGET_DEPTHS[BITMAP] - len(bitmaps))


def place_run(leaves, run):
    # Nodes with the same leaf sequence share one run of indices.
    found = leaves.find(run, 1)
    if found > 0:
        return found
    overlap = min(len(run) - 1, len(leaves) - 1)
    while overlap and not leaves.endswith(run[:overlap]):
        overlap -= 1
    base = len(leaves) - overlap
    leaves += run[overlap:]
    return base


def encode(prefixes, bitmaps=()):
    """Build the seven memory images for a prefix list; raise TableOverflow if any memory is too small."""
    prefixes = check_prefixes(prefixes)
    memories = [[0] * depth for depth in TARGET_DEPTHS]
    memories[BITMAP] = check_bitmaps(bitmaps)

    # node keys per level, sorted so that every node's children are contiguous in slot order
    levels = []
    for level, start in enumerate(LEVEL_STARTS):
        keys = sorted({prefix.addr >> (32 - start) for prefix in prefixes if prefix.length > start})
        if len(keys) > NODE_DEPTH:
            raise TableOverflow(f"{TARGET_NAMES[level + 1]}: {len(keys)} nodes needed, memory holds {NODE_DEPTH}")
        levels.append(keys)
    positions = [{key: number for number, key in enumerate(keys)} for keys in levels]

    leaves = bytearray(1)

    # node levels
    for level, (start, stride) in enumerate(zip(LEVEL_STARTS, LEVEL_STRIDES)):
        end = start + stride
        owned = {}
        for prefix in prefixes:
            if start < prefix.length <= end:
                owned.setdefault(prefix.addr >> (32 - start), []).append(prefix)

        for number, key in enumerate(levels[level]):
            slots = [None] * (1 << stride)
            for prefix in owned.get(key, ()):
                first = below(prefix.addr >> (32 - end), stride)
                for slot in range(first, first + (1 << (end - prefix.length))):
                    slots[slot] = prefix.result
            leaf_bitmap = sum(1 << slot for slot, result in enumerate(slots) if result is not None)
            run = bytes(result for result in slots if result is not None)
            leaf_base = place_run(leaves, run) if run else 0

            if level == 3:
                memories[L4][number] = l4_word(leaf_bitmap, leaf_base)
                continue
            child_bitmap = 0
            child_base = 0
            for slot in range(1 << stride):
                child = positions[level + 1].get(key << stride | slot)
                if child is None:
                    continue
                if not child_bitmap:
                    child_base = child
                if child != child_base + child_bitmap.bit_count():
                    raise AssertionError(f"{TARGET_NAMES[level + 2]} children of node {number} are not contiguous")
                child_bitmap |= 1 << slot
            memories[L1 + level][number] = node_word(child_bitmap, leaf_bitmap, child_base, leaf_base)

    # root defaults, longest prefix of length 0..11 pushed to every entry it covers
    defaults = [0] * TARGET_DEPTHS[ROOT]
    for prefix in prefixes:
        if prefix.length <= ROOT_BITS:
            first = prefix.addr >> (32 - ROOT_BITS)
            for entry in range(first, first + (1 << (ROOT_BITS - prefix.length))):
                defaults[entry] = prefix.result
    for entry, result in enumerate(defaults):
        leaf = place_run(leaves, bytes([result])) if result else 0
        pointer = positions[0].get(entry)
        memories[ROOT][entry] = root_word(pointer or 0, leaf, int(pointer is not None))

    if len(leaves) > LEAF_COUNT:
        raise TableOverflow(f"result: {len(leaves)} leaf indices needed, memory holds {LEAF_COUNT}")
    for word in range(TARGET_DEPTHS[RESULT]):
        memories[RESULT][word] = int.from_bytes(leaves[8 * word:8 * word + 8].ljust(8, b"\0"), "little")
    return Tables(memories, len(leaves))


# Lookup walk

@dataclass(frozen=True)
class Walk:
    leaf: int
    result: int
    hit: int
    level: int


@dataclass(frozen=True)
class Verdict:
    hit: int
    passed: int
    leaf: int
    result: int


def walk(tables, addr):
    root = tables.root[field(addr, 31, 21)]
    best = field(root, 18, 8)
    active = field(root, 19, 19)
    pointer = field(root, 7, 0)
    level = 0

    for stage, slot in enumerate((field(addr, 20, 16), field(addr, 15, 11), field(addr, 10, 6)), start=1):
        if not active:
            break
        node = tables.memories[stage][pointer]
        child_bitmap = field(node, 31, 0)
        leaf_bitmap = field(node, 63, 32)
        if leaf_bitmap >> slot & 1:
            best = (field(node, 82, 72) + below(leaf_bitmap, slot).bit_count()) % LEAF_COUNT
            level = stage
        if child_bitmap >> slot & 1:
            pointer = (field(node, 71, 64) + below(child_bitmap, slot).bit_count()) % NODE_DEPTH
        else:
            active = 0

    if active:
        node = tables.l4[pointer]
        slot = field(addr, 5, 0)
        leaf_bitmap = field(node, 63, 0)
        if leaf_bitmap >> slot & 1:
            best = (field(node, 74, 64) + below(leaf_bitmap, slot).bit_count()) % LEAF_COUNT
            level = 4

    offset = 8 * field(best, 2, 0)
    result = field(tables.result[field(best, 10, 3)], offset + 7, offset)
    return Walk(best, result, field(result, 7, 7), level)


def verdict(mode, hit, bit):
    if mode == 0:
        return 1
    if mode == 1:
        return hit
    return hit & bit


def lookup(tables, addr, port, mode):
    found = walk(tables, addr)
    bit = tables.bitmap[field(found.result, 6, 0)] >> port & 1
    return Verdict(found.hit, verdict(mode, found.hit, bit), found.leaf, found.result)


# Plain longest-prefix match

def longest_match(prefixes, addr):
    best = None
    for prefix in prefixes:
        if prefix.covers(addr) and (best is None or prefix.length > best.length):
            best = prefix
    return best


def reference_lookup(prefixes, bitmaps, addr, port, mode):
    """Hit and pass straight from the prefix list, without any memory image."""
    match = longest_match(prefixes, addr)
    hit = match.valid if match else 0
    bit = bitmaps[match.index] >> port & 1 if match and match.index < len(bitmaps) else 0
    return hit, verdict(mode, hit, bit)


# Update visibility

@dataclass(frozen=True)
class Lookup:
    addr: int
    port: int = 0
    mode: int = 0


@dataclass(frozen=True)
class Token:
    target: int
    index: int
    data: int = 0
    write: bool = True


def lane_entry_edge(accept_cycle, wait):
    """Edge (numbered by the cycle it ends) at which a lookup enters its lane."""
    if not 0 <= wait <= MAX_QUEUE_WAIT:
        raise ValueError(f"queue wait {wait} outside 0..{MAX_QUEUE_WAIT}")
    return accept_cycle + 1 + wait


def response_cycle(accept_cycle, wait):
    lane_entry_edge(accept_cycle, wait)
    return accept_cycle + LATENCY


def order_events(timed_events):
    """Sort (entry edge, event) pairs into lane order; a token shares its edge with no lookup."""
    token_edges = {edge for edge, event in timed_events if isinstance(event, Token)}
    edges = [edge for edge, _ in timed_events]
    for edge in token_edges:
        if edges.count(edge) > 1:
            raise ValueError(f"edge {edge}: a token and another entry enter the lane together")
    return [event for _, event in sorted(timed_events, key=lambda pair: pair[0])]


def run_events(tables, events):
    """Apply lane entries in order. A lookup sees exactly the writes whose token entered before it.

    Returns the outputs (a Verdict per lookup, the word per read token) and the final tables."""
    state = tables.copy()
    outputs = []
    for event in events:
        if isinstance(event, Lookup):
            outputs.append(lookup(state, event.addr, event.port, event.mode))
            continue
        if not 0 <= event.target < len(TARGET_NAMES) or not 0 <= event.index < TARGET_DEPTHS[event.target]:
            raise ValueError(f"token target {event.target} index {event.index} out of range")
        memory = state.memories[event.target]
        if event.write:
            memory[event.index] = below(event.data, TARGET_WIDTHS[event.target])
        else:
            outputs.append(memory[event.index])
    return outputs, state


def table_writes(old, new):
    """Write tokens turning one image into another, leaves first and root last."""
    tokens = []
    for target in (BITMAP, RESULT, L4, L3, L2, L1, ROOT):
        for index, (before, after) in enumerate(zip(old.memories[target], new.memories[target])):
            if before != after:
                tokens.append(Token(target, index, after))
    return tokens


# Self-test

def random_prefixes(rng, count, lengths=range(0, 33)):
    """Clustered random prefixes with every length in lengths present at least once."""
    anchors = [rng.choice(REGIONS) << 24 | rng.getrandbits(24) for _ in range(12)]
    chosen = {}
    wanted = list(lengths) + [rng.choice(lengths) for _ in range(count - len(lengths))]
    for length in wanted:
        for _ in range(100):
            addr = rng.choice(anchors)
            if length > 8 and rng.random() < 0.5:
                addr ^= 1 << (32 - length + rng.randrange(min(length - 8, 4)))
            addr &= ~((1 << (32 - length)) - 1) & 0xFFFFFFFF
            if (addr, length) not in chosen:
                valid = int(rng.random() < 0.85)
                chosen[addr, length] = Prefix(addr, length, valid, rng.randrange(128))
                break
    return list(chosen.values())


REGIONS = (10, 100, 172, 192, 203)


def probe_addresses(rng, prefixes, count):
    addrs = []
    for prefix in prefixes:
        last = prefix.addr | below(0xFFFFFFFF, 32 - prefix.length)
        addrs += [prefix.addr, last, (last + 1) & 0xFFFFFFFF, (prefix.addr - 1) & 0xFFFFFFFF,
                  prefix.addr | below(rng.getrandbits(32), 32 - prefix.length)]
    while len(addrs) < count:
        addrs.append(rng.getrandbits(32))
    return addrs


def check_table(rng, prefixes, bitmaps, tables, addrs, levels, label):
    failures = 0
    for addr in addrs:
        port = rng.randrange(64)
        mode = rng.randrange(4)
        got = lookup(tables, addr, port, mode)
        want = reference_lookup(prefixes, bitmaps, addr, port, mode)
        match = longest_match(prefixes, addr)
        want_result = match.result if match else 0
        if (got.hit, got.passed) != want or got.result != want_result:
            failures += 1
            if failures <= 5:
                print(f"FAIL {label}: {format_addr(addr)} port {port} mode {mode}: walk hit {got.hit} pass "
                      f"{got.passed} result {got.result:#04x}, expected hit {want[0]} pass {want[1]} "
                      f"result {want_result:#04x} (match {match})")
        levels[walk(tables, addr).level] += 1
    return failures


def expect_error(kind, action, words):
    try:
        action()
    except kind as error:
        if all(word in str(error) for word in words):
            return 0
        print(f"FAIL wrong message for {kind.__name__}: {error}")
        return 1
    print(f"FAIL expected {kind.__name__} mentioning {words}")
    return 1


def self_test(seed, table_count, lookup_count):
    rng = random.Random(seed)
    failures = 0
    lookups = 0
    levels = [0] * 5
    most_leaves = 0

    # directed table
    directed = [parse_prefix("0.0.0.0/0", 1, 1), parse_prefix("10.0.0.0/8", 1, 2), parse_prefix("10.1.0.0/16", 1, 3),
                parse_prefix("10.1.2.0/24", 1, 4), parse_prefix("10.1.2.128/25", 0, 5),
                parse_prefix("10.1.2.3/32", 1, 6), parse_prefix("10.1.2.255/32", 1, 7),
                parse_prefix("10.32.0.0/11", 0, 0), parse_prefix("10.32.64.0/27", 1, 8)]
    bitmaps = [rng.getrandbits(64) for _ in range(128)]
    tables = encode(directed, bitmaps)
    addrs = probe_addresses(rng, directed, 200)
    failures += check_table(rng, directed, bitmaps, tables, addrs, levels, "directed")
    lookups += len(addrs)

    # random clustered tables, every length 0..32 in each
    for number in range(table_count):
        prefixes = random_prefixes(rng, rng.randrange(60, 160))
        lengths = {prefix.length for prefix in prefixes}
        if lengths != set(range(33)):
            print(f"FAIL table {number}: lengths {sorted(set(range(33)) - lengths)} missing")
            failures += 1
        bitmaps = [rng.getrandbits(64) for _ in range(128)]
        tables = encode(prefixes, bitmaps)
        most_leaves = max(most_leaves, tables.leaves_used)
        addrs = probe_addresses(rng, prefixes, lookup_count)
        failures += check_table(rng, prefixes, bitmaps, tables, addrs, levels, f"table {number}")
        lookups += len(addrs)
    for level, count in enumerate(levels):
        if not count:
            print(f"FAIL no lookup ended at {TARGET_NAMES[level]}")
            failures += 1

    # overflow and bad input
    failures += expect_error(TableOverflow, lambda: encode(
        [Prefix(entry << 21, 12) for entry in range(257)]), ["l1", "257"])
    failures += expect_error(TableOverflow, lambda: encode(
        [Prefix(0x0A000000 | block << 6, 27) for block in range(257)]), ["l4", "257"])
    hosts = [Prefix(0x0A000000 | host, 32, 1, rng.randrange(128)) for host in range(64 * 40)]
    failures += expect_error(TableOverflow, lambda: encode(hosts), ["result", "leaf"])
    failures += expect_error(TableOverflow, lambda: encode([], [0] * 129), ["bitmap"])
    failures += expect_error(ValueError, lambda: encode([parse_prefix("10.0.0.1/8")]), ["host bits"])
    failures += expect_error(ValueError, lambda: encode([parse_prefix("10.0.0.0/8")] * 2), ["twice"])

    # update visibility
    prefixes = random_prefixes(rng, 80)
    bitmaps = [rng.getrandbits(64) for _ in range(128)]
    extra = [prefix for prefix in random_prefixes(rng, 40) if (prefix.addr, prefix.length) not in
             {(old.addr, old.length) for old in prefixes}]
    before = encode(prefixes, bitmaps)
    after = encode(prefixes + extra, bitmaps)
    tokens = table_writes(before, after)
    probes = [Lookup(addr, rng.randrange(64), rng.randrange(4)) for addr in probe_addresses(rng, extra, 0)]
    events = probes + tokens + [Token(tokens[0].target, tokens[0].index, write=False)] + probes
    outputs, state = run_events(before, events)
    if state != after or outputs[len(probes)] != tokens[0].data:
        print("FAIL update: final image or read token differs")
        failures += 1
    for phase, (prefix_list, verdicts) in enumerate(((prefixes, outputs[:len(probes)]),
                                                     (prefixes + extra, outputs[len(probes) + 1:]))):
        for probe, got in zip(probes, verdicts):
            want = reference_lookup(prefix_list, bitmaps, probe.addr, probe.port, probe.mode)
            if (got.hit, got.passed) != want:
                print(f"FAIL update phase {phase}: {format_addr(probe.addr)} got {got}, expected {want}")
                failures += 1
    lookups += 2 * len(probes)
    timed = [(lane_entry_edge(0, 0), Lookup(1)), (31, tokens[0]), (lane_entry_edge(29, 4), Lookup(2))]
    if order_events(timed) != [Lookup(1), tokens[0], Lookup(2)]:
        print("FAIL order_events")
        failures += 1
    failures += expect_error(ValueError, lambda: order_events([(31, tokens[0]), (31, Lookup(3))]), ["edge 31"])
    if [response_cycle(100, wait) for wait in range(5)] != [124] * 5:
        print("FAIL response_cycle")
        failures += 1
    failures += expect_error(ValueError, lambda: response_cycle(100, 5), ["wait"])

    print(f"self-test: {table_count + 1} tables, {lookups} lookups, leaves used at most {most_leaves}, "
          f"walk end levels {dict(zip(TARGET_NAMES, levels))}, {failures} failures")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="cross-check the walk against plain LPM")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tables", type=int, default=40)
    parser.add_argument("--lookups", type=int, default=2000)
    args = parser.parse_args()
    if not args.self_test:
        parser.print_help()
        return 2
    return 1 if self_test(args.seed, args.tables, args.lookups) else 0


if __name__ == "__main__":
    sys.exit(main())
