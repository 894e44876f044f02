diff --git a/model/urpf_model.py b/model/urpf_model.py
index c2efc2e..7410143 100755
--- a/model/urpf_model.py
+++ b/model/urpf_model.py
@@ -9,10 +9,12 @@ from dataclasses import dataclass
 LATENCY = 24
 MAX_QUEUE_WAIT = 4
 
-TARGET_NAMES = ("root", "l1", "l2", "l3", "l4", "result", "bitmap")
-TARGET_DEPTHS = (2048, 256, 256, 256, 256, 256, 128)
-TARGET_WIDTHS = (39, 128, 128, 128, 128, 64, 64)
-ROOT, L1, L2, L3, L4, RESULT, BITMAP = range(7)
+TARGET_NAMES = ("root", "l1", "l2", "l3", "l4", "result", "bitmap", "default")
+TARGET_DEPTHS = (2048, 256, 256, 256, 256, 256, 128, 1)
+TARGET_WIDTHS = (39, 128, 128, 128, 128, 64, 64, 12)
+ROOT, L1, L2, L3, L4, RESULT, BITMAP, DEFAULT = range(8)
+OP_WRITE, OP_FILL, OP_READ = 1, 2, 3
+MODE_NONE, MODE_LOOSE, MODE_STRICT, MODE_NO_DEFAULT = range(4)
 
 ROOT_BITS = 11
 LEVEL_STARTS = (11, 16, 21, 26)
@@ -20,6 +22,10 @@ LEVEL_STRIDES = (5, 5, 5, 6)
 NODE_DEPTH = 256
 LEAF_COUNT = 2048
 
+# The default route keeps leaf 1 for itself in every image, so its register never changes between images
+DEFAULT_LEAF = 1
+DEFAULT_ENABLE = 1 << 11
+
 
 class TableOverflow(ValueError):
     pass
@@ -81,9 +87,17 @@ def l4_word(leaf_bitmap, leaf_base):
     return leaf_bitmap | leaf_base << 64
 
 
+def default_word(leaf, enable=1):
+    return enable << 11 | leaf
+
+
 class Tables:
+    """One lane's copy: the seven memories and the default-route register (None until written)."""
+
     def __init__(self, memories, leaves_used=0):
         self.memories = [list(memory) for memory in memories]
+        if len(self.memories) == DEFAULT:
+            self.memories.append([None])
         self.leaves_used = leaves_used
 
     def copy(self):
@@ -128,11 +142,13 @@ def check_bitmaps(bitmaps):
 
 
 def place_run(leaves, run):
-    # Nodes with the same leaf sequence share one run of indices.
-    found = leaves.find(run, 1)
-    if found > 0:
+    # Nodes with the same leaf sequence share one run of indices. Leaves 0 (no result) and DEFAULT_LEAF are
+    # never shared, so that a walk ends on the default leaf only where the default route is its match.
+    first = DEFAULT_LEAF + 1
+    found = leaves.find(run, first)
+    if found >= first:
         return found
-    overlap = min(len(run) - 1, len(leaves) - 1)
+    overlap = min(len(run) - 1, len(leaves) - first)
     while overlap and not leaves.endswith(run[:overlap]):
         overlap -= 1
     base = len(leaves) - overlap
@@ -155,7 +171,11 @@ def encode(prefixes, bitmaps=()):
         levels.append(keys)
     positions = [{key: number for number, key in enumerate(keys)} for keys in levels]
 
-    leaves = bytearray(1)
+    leaves = bytearray(DEFAULT_LEAF + 1)
+    for prefix in prefixes:
+        if prefix.length == 0:
+            leaves[DEFAULT_LEAF] = prefix.result
+    memories[DEFAULT][0] = default_word(DEFAULT_LEAF)
 
     # node levels
     for level, (start, stride) in enumerate(zip(LEVEL_STARTS, LEVEL_STRIDES)):
@@ -191,15 +211,18 @@ def encode(prefixes, bitmaps=()):
                 child_bitmap |= 1 << slot
             memories[L1 + level][number] = node_word(child_bitmap, leaf_bitmap, child_base, leaf_base)
 
-    # root defaults, longest prefix of length 0..11 pushed to every entry it covers
-    defaults = [0] * TARGET_DEPTHS[ROOT]
+    # root defaults, longest prefix of length 1..11 pushed to every entry it covers, the default leaf elsewhere
+    defaults = [None] * TARGET_DEPTHS[ROOT]
     for prefix in prefixes:
-        if prefix.length <= ROOT_BITS:
+        if 0 < prefix.length <= ROOT_BITS:
             first = prefix.addr >> (32 - ROOT_BITS)
             for entry in range(first, first + (1 << (ROOT_BITS - prefix.length))):
                 defaults[entry] = prefix.result
     for entry, result in enumerate(defaults):
-        leaf = place_run(leaves, bytes([result])) if result else 0
+        if result is None:
+            leaf = DEFAULT_LEAF
+        else:
+            leaf = place_run(leaves, bytes([result])) if result else 0
         pointer = positions[0].get(entry)
         memories[ROOT][entry] = root_word(pointer or 0, leaf, int(pointer is not None))
 
@@ -262,18 +285,31 @@ def walk(tables, addr):
     return Walk(best, result, field(result, 7, 7), level)
 
 
-def verdict(mode, hit, bit):
-    if mode == 0:
+def verdict(mode, hit, bit, default_match=0):
+    """The pass bit of a request, or None where it rests on a default-route register that was never written."""
+    if mode == MODE_NONE:
         return 1
-    if mode == 1:
+    if mode == MODE_LOOSE:
         return hit
-    return hit & bit
+    if mode == MODE_STRICT:
+        return hit & bit
+    if not hit:
+        return 0
+    return None if default_match is None else 1 - default_match
+
+
+def default_only(tables, leaf):
+    """1 when the register is enabled and names this leaf, None while it is unknown."""
+    register = tables.default[0]
+    if register is None:
+        return None
+    return int(bool(register & DEFAULT_ENABLE) and field(register, 10, 0) == leaf)
 
 
 def lookup(tables, addr, port, mode):
     found = walk(tables, addr)
     bit = tables.bitmap[field(found.result, 6, 0)] >> port & 1
-    return Verdict(found.hit, verdict(mode, found.hit, bit), found.leaf, found.result)
+    return Verdict(found.hit, verdict(mode, found.hit, bit, default_only(tables, found.leaf)), found.leaf, found.result)
 
 
 # Plain longest-prefix match
@@ -291,7 +327,7 @@ def reference_lookup(prefixes, bitmaps, addr, port, mode):
     match = longest_match(prefixes, addr)
     hit = match.valid if match else 0
     bit = bitmaps[match.index] >> port & 1 if match and match.index < len(bitmaps) else 0
-    return hit, verdict(mode, hit, bit)
+    return hit, verdict(mode, hit, bit, int(match is not None and match.length == 0))
 
 
 # Update visibility
@@ -301,6 +337,7 @@ class Lookup:
     addr: int
     port: int = 0
     mode: int = 0
+    lane: int = 0
 
 
 @dataclass(frozen=True)
@@ -309,6 +346,30 @@ class Token:
     index: int
     data: int = 0
     write: bool = True
+    lane: int = 0
+
+
+def command_error(op, target, index, last=0):
+    """What refuses a COMMAND write of these staged values (busy and pstrb aside), or None."""
+    if op not in (OP_WRITE, OP_FILL, OP_READ):
+        return "op"
+    if not 0 <= target < len(TARGET_NAMES):
+        return "target"
+    if not 0 <= index < TARGET_DEPTHS[target]:
+        return "index"
+    if op == OP_FILL and not index <= last < TARGET_DEPTHS[target]:
+        return "last"
+    return None
+
+
+def command_tokens(op, target, index, last=0, data=0, lane=0):
+    """Tokens of an accepted command, one per index; LAST counts only for a fill."""
+    error = command_error(op, target, index, last)
+    if error:
+        raise ValueError(f"command op {op} target {target} index {index} last {last} refused ({error})")
+    if op == OP_READ:
+        return [Token(target, index, write=False, lane=lane)]
+    return [Token(target, number, data) for number in range(index, (last if op == OP_FILL else index) + 1)]
 
 
 def lane_entry_edge(accept_cycle, wait):
@@ -324,39 +385,52 @@ def response_cycle(accept_cycle, wait):
 
 
 def order_events(timed_events):
-    """Sort (entry edge, event) pairs into lane order; a token shares its edge with no lookup."""
-    token_edges = {edge for edge, event in timed_events if isinstance(event, Token)}
-    edges = [edge for edge, _ in timed_events]
-    for edge in token_edges:
-        if edges.count(edge) > 1:
-            raise ValueError(f"edge {edge}: a token and another entry enter the lane together")
+    """Sort (entry edge, event) pairs into lane order.
+
+    A token enters both lanes, so it shares its edge with no lookup. Two lookups share an edge only in different
+    lanes."""
+    taken = set()
+    for edge, event in timed_events:
+        for lane in (0, 1) if isinstance(event, Token) else (event.lane,):
+            if (edge, lane) in taken:
+                raise ValueError(f"edge {edge}: two entries in lane {lane}")
+            taken.add((edge, lane))
     return [event for _, event in sorted(timed_events, key=lambda pair: pair[0])]
 
 
-def run_events(tables, events):
-    """Apply lane entries in order. A lookup sees exactly the writes whose token entered before it.
+def run_lanes(lanes, events):
+    """Apply lane entries in order to both lanes' copies.
 
-    Returns the outputs (a Verdict per lookup, the word per read token) and the final tables."""
-    state = tables.copy()
+    A write token changes both copies at the same point, a read token returns the word of the lane that it names,
+    and a lookup reads its own lane. A lookup therefore sees exactly the writes whose token entered before it,
+    the default-route register included. Returns the outputs (a Verdict per lookup, the word per read token) and
+    the final copies."""
+    states = [lane.copy() for lane in lanes]
     outputs = []
     for event in events:
         if isinstance(event, Lookup):
-            outputs.append(lookup(state, event.addr, event.port, event.mode))
+            outputs.append(lookup(states[event.lane], event.addr, event.port, event.mode))
             continue
         if not 0 <= event.target < len(TARGET_NAMES) or not 0 <= event.index < TARGET_DEPTHS[event.target]:
             raise ValueError(f"token target {event.target} index {event.index} out of range")
-        memory = state.memories[event.target]
         if event.write:
-            memory[event.index] = below(event.data, TARGET_WIDTHS[event.target])
+            for state in states:
+                state.memories[event.target][event.index] = below(event.data, TARGET_WIDTHS[event.target])
         else:
-            outputs.append(memory[event.index])
-    return outputs, state
+            outputs.append(states[event.lane].memories[event.target][event.index])
+    return outputs, states
+
+
+def run_events(tables, events):
+    """run_lanes with one copy in both lanes; returns the outputs and lane 0's final copy."""
+    outputs, states = run_lanes([tables, tables], events)
+    return outputs, states[0]
 
 
 def table_writes(old, new):
-    """Write tokens turning one image into another, leaves first and root last."""
+    """Write tokens turning one image into another: the default-route register, then leaves first and root last."""
     tokens = []
-    for target in (BITMAP, RESULT, L4, L3, L2, L1, ROOT):
+    for target in (DEFAULT, BITMAP, RESULT, L4, L3, L2, L1, ROOT):
         for index, (before, after) in enumerate(zip(old.memories[target], new.memories[target])):
             if before != after:
                 tokens.append(Token(target, index, after))
@@ -428,6 +502,79 @@ def expect_error(kind, action, words):
     return 1
 
 
+def check_default_route(rng):
+    """Mode 3 against the register: unknown, enabled, disabled, written per lane in entry order, and refusals."""
+    failures = 0
+
+    def expect(label, got, want):
+        nonlocal failures
+        if got != want:
+            print(f"FAIL default route, {label}: got {got}, expected {want}")
+            failures += 1
+
+    prefixes = [parse_prefix("0.0.0.0/0", 1, 1), parse_prefix("10.0.0.0/8", 1, 1), parse_prefix("10.1.0.0/16", 0, 2),
+                parse_prefix("10.2.3.0/24", 1, 1), parse_prefix("128.0.0.0/2", 1, 1)]
+    bitmaps = [0, (1 << 64) - 1, 0]
+    image = encode(prefixes, bitmaps)
+    only_default = parse_addr("192.168.1.1")
+    routed = [parse_addr(text) for text in ("10.9.9.9", "10.2.3.4", "130.0.0.1")]
+    missed = parse_addr("10.1.2.3")
+    expect("register of the image", image.default[0], DEFAULT_ENABLE | DEFAULT_LEAF)
+    expect("leaf of a default-only source", walk(image, only_default).leaf, DEFAULT_LEAF)
+    expect("mode 2 of a default-only source", lookup(image, only_default, 5, MODE_STRICT).passed, 1)
+    expect("mode 3 of a default-only source", lookup(image, only_default, 5, MODE_NO_DEFAULT).passed, 0)
+    for addr in routed:
+        expect(f"mode 3 of {format_addr(addr)}", lookup(image, addr, 5, MODE_NO_DEFAULT).passed, 1)
+    expect("mode 3 of an invalid result", lookup(image, missed, 5, MODE_NO_DEFAULT), Verdict(0, 0, walk(image, missed).leaf, 2))
+
+    unknown = image.copy()
+    unknown.default[0] = None
+    expect("mode 3 hit with the register unknown", lookup(unknown, only_default, 5, MODE_NO_DEFAULT).passed, None)
+    expect("mode 3 miss with the register unknown", lookup(unknown, missed, 5, MODE_NO_DEFAULT).passed, 0)
+    expect("mode 1 with the register unknown", lookup(unknown, only_default, 5, MODE_LOOSE).passed, 1)
+    disabled = image.copy()
+    disabled.default[0] = DEFAULT_LEAF
+    expect("mode 3 with the register disabled", lookup(disabled, only_default, 5, MODE_NO_DEFAULT).passed, 1)
+    other = image.copy()
+    for bit in range(11):
+        other.default[0] = DEFAULT_ENABLE | DEFAULT_LEAF ^ 1 << bit
+        expect(f"mode 3 with leaf bit {bit} of the register flipped",
+               lookup(other, only_default, 5, MODE_NO_DEFAULT).passed, 1)
+
+    # Bring-up: both copies unknown, a write at edge 31, a disabling fill at edge 63, reads of each lane
+    timed = [(30, Lookup(only_default, 5, MODE_NO_DEFAULT, 0)), (30, Lookup(only_default, 5, MODE_NO_DEFAULT, 1))]
+    timed += [(31, token) for token in command_tokens(OP_WRITE, DEFAULT, 0, 5, 0xFFFFF000 | image.default[0])]
+    timed += [(32, Lookup(only_default, 5, MODE_NO_DEFAULT, 1)), (62, Lookup(only_default, 5, MODE_NO_DEFAULT, 0))]
+    timed += [(63, token) for token in command_tokens(OP_FILL, DEFAULT, 0, 0, DEFAULT_LEAF)]
+    timed += [(64, Lookup(only_default, 5, MODE_NO_DEFAULT, 0)), (64, Lookup(only_default, 5, MODE_NO_DEFAULT, 1))]
+    timed += [(95, token) for token in command_tokens(OP_READ, DEFAULT, 0, lane=1)]
+    outputs, lanes = run_lanes([unknown, unknown], order_events(timed))
+    expect("mode 3 by entry order", [getattr(out, "passed", out) for out in outputs], [None, None, 0, 0, 1, 1, DEFAULT_LEAF])
+    expect("both copies after the fill", [lane.default[0] for lane in lanes], [DEFAULT_LEAF] * 2)
+    failures += expect_error(ValueError, lambda: order_events([(31, Lookup(1, lane=1)), (31, Lookup(2, lane=1))]),
+                             ["lane 1"])
+
+    # Refusals: index range 0 to 0, LAST counted only for a fill
+    expect("write of index 1", command_error(OP_WRITE, DEFAULT, 1), "index")
+    expect("read of index 1", command_error(OP_READ, DEFAULT, 1), "index")
+    expect("fill to LAST 1", command_error(OP_FILL, DEFAULT, 0, 1), "last")
+    expect("write with LAST 5", command_error(OP_WRITE, DEFAULT, 0, 5), None)
+    expect("fill of 0 to 0", command_error(OP_FILL, DEFAULT, 0, 0), None)
+    expect("op 0", command_error(0, DEFAULT, 0), "op")
+
+    # No other leaf is placed on the default leaf, whatever its result byte
+    for _ in range(20):
+        prefixes = random_prefixes(rng, 120)
+        tables = encode(prefixes, [rng.getrandbits(64) for _ in range(128)])
+        for addr in probe_addresses(rng, prefixes, 0):
+            match = longest_match(prefixes, addr)
+            if (walk(tables, addr).leaf == DEFAULT_LEAF) != (match is None or match.length == 0):
+                print(f"FAIL default route: {format_addr(addr)} (match {match}) ends on leaf {walk(tables, addr).leaf}")
+                failures += 1
+                break
+    return failures
+
+
 def self_test(seed, table_count, lookup_count):
     rng = random.Random(seed)
     failures = 0
@@ -507,6 +654,8 @@ def self_test(seed, table_count, lookup_count):
         failures += 1
     failures += expect_error(ValueError, lambda: response_cycle(100, 5), ["wait"])
 
+    failures += check_default_route(rng)
+
     print(f"self-test: {table_count + 1} tables, {lookups} lookups, leaves used at most {most_leaves}, "
           f"walk end levels {dict(zip(TARGET_NAMES, levels))}, {failures} failures")
     return failures
diff --git a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
index 34452a0..ad335b1 100755
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -44,6 +44,8 @@ def make_prefixes(rng):
             raise SystemExit(f"no new /{length} prefix found")
         valid = int(rng.random() < 0.9)
         chosen[addr, length] = model.Prefix(addr, length, valid, rng.randrange(128))
+    # The default route allows every port, so that a source matched by it alone passes strict and fails mode 3
+    chosen[0, 0] = model.Prefix(0, 0, 1, 1)
     return sorted(chosen.values(), key=lambda prefix: (prefix.addr, prefix.length))
 
 
@@ -65,7 +67,10 @@ def generate(folder):
 
     for target, name in enumerate(model.TARGET_NAMES):
         digits = HEX_DIGITS[target]
-        lines = [HEADER, f"// {name} memory, one word per line from index 0"]
+        what = f"{name} memory, one word per line from index 0"
+        if target == model.DEFAULT:
+            what = "default-route register, bit 11 enable and bits 10:0 the default leaf"
+        lines = [HEADER, f"// {what}"]
         lines += [f"{word:0{digits}x}" for word in tables.memories[target]]
         (folder / f"{name}.hex").write_text("\n".join(lines) + "\n")
 
@@ -76,6 +81,7 @@ def generate(folder):
     # expected verdicts, cross-checked against plain LPM
     levels = [0] * 5
     outcomes = set()
+    default_only = 0
     lines = [HEADER, "// addr(hex) port mode hit pass leaf(hex)"]
     for addr, port, mode in lookups:
         got = model.lookup(tables, addr, port, mode)
@@ -84,15 +90,18 @@ def generate(folder):
             raise SystemExit(f"walk and LPM disagree at {model.format_addr(addr)}: {got} vs {want}")
         levels[model.walk(tables, addr).level] += 1
         outcomes.add((mode, got.hit, got.passed))
+        default_only += got.leaf == model.DEFAULT_LEAF and mode == model.MODE_NO_DEFAULT
         lines.append(f"{addr:08x} {port} {mode} {got.hit} {got.passed} {got.leaf:03x}")
     (folder / "lookups.txt").write_text("\n".join(lines) + "\n")
 
     # coverage of the vectors
     missing = [model.TARGET_NAMES[level] for level, count in enumerate(levels) if not count]
     wanted = {(0, 0, 1), (0, 1, 1), (1, 0, 0), (1, 1, 1), (2, 0, 0), (2, 1, 0), (2, 1, 1), (3, 0, 0), (3, 1, 0), (3, 1, 1)}
-    if missing or wanted - outcomes:
-        raise SystemExit(f"vectors miss walk levels {missing} or outcomes {sorted(wanted - outcomes)}")
-    return (f"{len(prefixes)} prefixes, {len(lookups)} lookups, {tables.leaves_used} leaf indices, "
+    if missing or wanted - outcomes or not default_only:
+        raise SystemExit(f"vectors miss walk levels {missing}, outcomes {sorted(wanted - outcomes)} "
+                         f"or mode-3 lookups of default-only sources ({default_only})")
+    return (f"{len(prefixes)} prefixes, {len(lookups)} lookups ({default_only} in mode 3 from default-only sources), "
+            f"{tables.leaves_used} leaf indices, "
             f"nodes {[sum(1 for word in tables.memories[t] if word) for t in range(1, 5)]}, "
             f"walk end levels {levels}")
 
