--- a/model/decoder.py
+++ b/model/decoder.py
@@ -25,14 +25,16 @@
     strong_cost: int = 8
     absent_cost: int = 24
     kappa_offset: int = 2
+    threshold: int = 15
 
     def word(self):
         return (self.max_iter | self.strong_cost << 4 | self.absent_cost << 10
-                | self.kappa_offset << 16)
+                | self.kappa_offset << 16 | self.threshold << 28)
 
     @classmethod
     def from_word(cls, word):
-        return cls(word & 0xF, word >> 4 & 0x3F, word >> 10 & 0x3F, word >> 16 & 0x3)
+        return cls(word & 0xF, word >> 4 & 0x3F, word >> 10 & 0x3F, word >> 16 & 0x3,
+                   word >> 28 & 0xF)
 
 
 # ---------------------------------------------------------------- results
@@ -67,7 +69,8 @@
                 incoming = previous.get((other, row), ems.EMPTY_MESSAGE)
                 lists.append(ems.variable_to_check(check, row, candidates[row], incoming,
                                                    other, config.absent_cost))
-            messages, decisions = ems.check_node(lists, config.kappa_offset)
+            messages, decisions = ems.check_node(lists, config.kappa_offset,
+                                                  config.threshold)
             if trace is not None:
                 trace.append((iteration, check, lists, messages, decisions))
             for k, row in enumerate(rows):
--- a/model/ems.py
+++ b/model/ems.py
@@ -61,7 +61,8 @@
     return Message(symbols, relative, word >> 58 & 0x3F)
 
 
-def format_message(entries, kappa_offset):
+def format_message(entries, kappa_offset, threshold):
+    """Message of an output list; entries above the threshold are written invalid."""
     count = sum(1 for _, cost in entries if cost != INVALID_COST)
     if count == 0:
         return EMPTY_MESSAGE
@@ -69,6 +70,7 @@
     symbols = [entries[m][0] if m < count else 0 for m in range(MESSAGE_ENTRIES)]
     relative = [entries[m][1] - base if m < count else INVALID_COST
                 for m in range(1, MESSAGE_ENTRIES)]
+    relative = [cost if cost <= threshold else INVALID_COST for cost in relative]
     kappa = min(MAX_COST, entries[count - 1][1] - base + kappa_offset)
     return Message(tuple(symbols), tuple(relative), kappa)
 
@@ -178,9 +180,9 @@
     return message.symbols[0]
 
 
-def check_node(lists, kappa_offset):
+def check_node(lists, kappa_offset, threshold):
     """Messages and decisions of the eight edges of one check."""
     _, _, outputs = check_node_lists(lists)
-    messages = [format_message(outputs[k], kappa_offset) for k in range(8)]
+    messages = [format_message(outputs[k], kappa_offset, threshold) for k in range(8)]
     decisions = [decision(lists[k], messages[k]) for k in range(8)]
     return messages, decisions
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -5,19 +5,24 @@
 import argparse
 import sys
 import textwrap
-from dataclasses import dataclass
+from dataclasses import dataclass, replace
 from pathlib import Path
 from unittest import mock
 
 import numpy as np
 
-from model import channel, decoder, field, outercode, rowcode, rowdecoder, schedule, vectors
+from model import channel, decoder, ems, field, outercode, rowcode, rowdecoder, schedule, vectors
 from model.decoder import (BEATS_PER_CODEWORD, STATUS_OUTER_USED, STATUS_UNCORRECTABLE,
                            Config)
 from model.ems import INTERMEDIATE_ENTRIES, MESSAGE_ENTRIES, ecs, ecs_steps
-from model.rowdecoder import INVALID_COST, INVALID_ENTRY, LIST_SIZE
+from model.rowdecoder import INVALID_COST, INVALID_ENTRY, LIST_SIZE, MAX_COST
 
 DEFAULT = Config()
+
+# No relative cost exceeds 62, so a threshold of 62 forces no entry: the
+# decoding of revision A, which the generator uses for comparison only.
+REVISION_A = MAX_COST
+
 CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"
 
 
@@ -185,6 +190,29 @@
     return result.status, result.data.tobytes()
 
 
+def slower_than_revision_a(result, drawn):
+    """Corrected, and corrected by revision A's decoding in fewer iterations."""
+    if not outer_corrected(result, drawn):
+        return False
+    config = replace(DEFAULT, threshold=REVISION_A)
+    earlier = decoder.decode_codeword(drawn.hard, drawn.flags, config)
+    return outer_corrected(earlier, drawn) and earlier.iterations < result.iterations
+
+
+def forced_entries(segment):
+    """C2V entries that the threshold writes invalid while the codeword is decoded."""
+    trace = []
+    decoder.decode_codeword(segment.hard, segment.flags, segment.config, trace)
+    forced = 0
+    for _, _, lists, _, _ in trace:
+        _, _, outputs = ems.check_node_lists(lists)
+        for entries in outputs.values():
+            base = entries[0][1]
+            forced += sum(1 for _, cost in entries[1:ems.MESSAGE_ENTRIES]
+                          if cost != INVALID_COST and cost - base > segment.config.threshold)
+    return forced
+
+
 def make_segment(rng, tag, note, special=None, base=LIGHT, zero=False, config=DEFAULT,
                  want=clean, tries=400):
     special = special or {}
@@ -224,6 +252,7 @@
     beats: int
     note: str
     redecoded: str
+    forced: int
 
 
 def assemble(segments):
@@ -243,7 +272,9 @@
             result.strong_flips, len(item.hard_words)))
         summaries.append(Summary(item.tag, segment.config.word(), result.status,
                                  result.iterations, result.weak_flips, result.strong_flips,
-                                 len(item.hard_words), segment.note, redecoded(result)))
+                                 len(item.hard_words), segment.note, redecoded(result),
+                                 forced_entries(segment)
+                                 if result.status & STATUS_OUTER_USED else 0))
     counts = [f"{len(beats):x}", f"{len(expect_lines):x}", f"{len(segments):x}"]
     files = {"counts.hex": counts,
              "beats.hex": [vectors.beat_line(*beat) for beat in beats],
@@ -342,9 +373,43 @@
         make_segment(rng, 0x48, "rows 3, 6, 26, 33 and 59 are miscorrected",
                      rows_with(MISCORRECTED, 3, 6, 26, 33, 59),
                      want=iterations_at_least(3)),
+        slower_segment(rng, 0x49, rows_with(MISCORRECTED, 10, 31, 47)),
+        boundary_segment(0x4A, rows_with(MISCORRECTED, 10, 31, 47)),
     ]
 
 
+# A threshold of 16 cannot be written. The generator uses it to stand for a
+# compare that also keeps the entries one above the threshold.
+BOUNDARY_SEED = 11
+
+
+def boundary_segment(tag, special):
+    """A codeword whose result changes with the threshold one below or one above."""
+    rng = np.random.default_rng(BOUNDARY_SEED)
+    others = [replace(DEFAULT, threshold=DEFAULT.threshold + step) for step in (-1, 1)]
+
+    def want(result, drawn):
+        if not result.status & STATUS_OUTER_USED:
+            return False
+        return all(outcome(decoder.decode_codeword(drawn.hard, drawn.flags, other))
+                   != outcome(result) for other in others)
+
+    rows = sorted(special)
+    note = (f"rows {', '.join(map(str, rows[:-1]))} and {rows[-1]} are miscorrected, "
+            f"thresholds {DEFAULT.threshold - 1} and {DEFAULT.threshold + 1} give other results")
+    return make_segment(rng, tag, note, special, want=want)
+
+
+def slower_segment(rng, tag, special):
+    segment = make_segment(rng, tag, "", special, want=slower_than_revision_a)
+    config = replace(DEFAULT, threshold=REVISION_A)
+    earlier = decoder.decode_codeword(segment.hard, segment.flags, config)
+    rows = sorted(special)
+    segment.note = (f"rows {', '.join(map(str, rows[:-1]))} and {rows[-1]} are miscorrected, "
+                    f"revision A corrects it in {earlier.iterations} iterations")
+    return segment
+
+
 def uncorrectable_case(rng):
     return [
         make_segment(rng, 0x60, "rows 9, 14, 49 and 54 have empty lists",
@@ -369,6 +434,16 @@
     segments.insert(3, extra)
     segments[5].note = "in_first missing on its first beat"
     segments[5].marked = False
+
+    # Slots alternate, so the last codeword reuses the slot of the codeword
+    # two before it. That one has a correction record in every row, and none
+    # of it may reach the uncorrected codeword.
+    segments.append(make_segment(rng, 0x87, "clean, one strong error in every row", base=STRONG))
+    segments.append(make_segment(rng, 0x88, "clean, row decoder corrects"))
+    raw = make_segment(rng, 0x89, "in_first missing on its first beat, slot of a codeword "
+                       "corrected in every row")
+    raw.marked = False
+    segments.append(raw)
     return segments
 
 
@@ -382,6 +457,8 @@
     "strong_cost": Config(strong_cost=2),
     "absent_cost": Config(absent_cost=4),
     "kappa_offset": Config(kappa_offset=0),
+    "threshold_zero": Config(threshold=0),
+    "threshold_six": Config(threshold=6),
 }
 
 
@@ -397,6 +474,11 @@
         segment = make_segment(rng, 0xA2 + 2 * n, "rows 2, 19 and 44 are miscorrected",
                                miscorrected, want=differs_under(other))
         pairs.append((segment, other))
+    for n, name in enumerate(("threshold_zero", "threshold_six")):
+        other = REGISTER_CONFIGS[name]
+        segment = make_segment(rng, 0xB0 + 2 * n, "rows 2, 19 and 44 are miscorrected",
+                               miscorrected, want=differs_under(other))
+        pairs.append((segment, other))
 
     # each codeword is sent under CTRL at reset value, then again under the changed CTRL
     segments = []
@@ -770,15 +852,15 @@
 def cnu_checks(rng):
     checks = []
 
-    def add(check, offset, lists, note):
-        checks.append((check, offset, lists, note))
+    def add(check, offset, lists, note, threshold=DEFAULT.threshold):
+        checks.append((check, offset, threshold, lists, note))
 
     # random lists of the variable node's shape
     for n in range(10):
         lengths = [int(length) for length in rng.integers(1, 9, 8)]
         add(int(rng.integers(0, 16)), int(rng.integers(0, 4)),
             random_lists(rng, lengths, high=int(rng.choice([8, 30, 62]))),
-            "random lengths and costs")
+            "random lengths and costs", int(rng.integers(0, 16)))
     for item in decoder_lists(rng):
         add(*item)
 
@@ -815,9 +897,30 @@
         "symbols 0 to 3, every cost 0")
     add(13, 2, random_lists(rng, [3, 4, 3, 4, 3, 4, 3, 4], pool=16, high=6),
         "symbols 0 to 15, costs to 6")
+
+    # threshold
+    for threshold in (0, 7, 15):
+        lists = around_threshold(rng, threshold, int(rng.integers(0, 8)))
+        side = "at" if threshold == 0 else "below, at"
+        add(int(rng.integers(0, 16)), 2, lists,
+            f"relative costs {side} and above threshold {threshold}", threshold)
+    lists = random_lists(rng, [8] * 8, high=40)
+    for threshold in (0, 15, 4, 9):
+        add(8, 1, lists, f"same lists, threshold {threshold}", threshold)
     return checks
 
 
+def around_threshold(rng, threshold, edge):
+    """Lists of one entry each but list edge, which gives the messages of the other
+    edges the relative costs threshold - 1 (0 for threshold 0), threshold and
+    threshold + 1."""
+    lists = random_lists(rng, [1] * 8)
+    costs = [0, max(0, threshold - 1), threshold, threshold + 1, threshold + 2]
+    symbols = [int(s) for s in rng.choice(1024, len(costs), replace=False)]
+    lists[edge] = list(zip(symbols, costs)) + [INVALID_ENTRY] * (LIST_SIZE - len(costs))
+    return lists
+
+
 def decoder_iterations(rng, count):
     """Every check of the first iterations of a real outer decoding, in issue order."""
     for _ in range(400):
@@ -827,7 +930,8 @@
         result = decoder.decode_codeword(drawn.hard, drawn.flags, DEFAULT, trace)
         if result.iterations < count:
             continue
-        return [(check, DEFAULT.kappa_offset, lists, f"iteration {iteration} of a decoding")
+        return [(check, DEFAULT.kappa_offset, DEFAULT.threshold, lists,
+                 f"iteration {iteration} of a decoding")
                 for iteration, check, lists, _, _ in trace if iteration <= count]
     raise RuntimeError(f"no outer decoding ran {count} iterations")
 
@@ -869,7 +973,7 @@
     first_iteration = len(checks)
     iterations = decoder_iterations(np.random.default_rng([7, CNU_ITERATIONS]), CNU_ITERATIONS)
     checks += iterations
-    for n, (check, offset, lists, _) in enumerate(iterations):
+    for n, (check, _, _, _, _) in enumerate(iterations):
         if check != n % outercode.CHECKS:
             raise RuntimeError("decoding trace out of issue order")
     sequence = cnu_sequence(rng, len(checks), first_iteration)
@@ -877,10 +981,11 @@
     check_lines = []
     list_lines = []
     write_lines = []
-    for check, offset, lists, _ in checks:
-        check_lines.append(vectors.check_line(check, offset))
+    for check, offset, threshold, lists, _ in checks:
+        check_lines.append(vectors.check_line(check, offset, threshold))
         list_lines += [vectors.list_line(entries) for entries in lists]
-        for cycle, address, word, decision in schedule.check_writes(check, lists, offset):
+        for cycle, address, word, decision in schedule.check_writes(check, lists, offset,
+                                                                   threshold):
             write_lines.append(vectors.write_line(cycle, address, word, decision))
     files = {"counts.hex": [f"{len(checks):x}", f"{len(sequence):x}"],
              "checks.hex": check_lines,
@@ -932,7 +1037,10 @@
     "framing": "A clean codeword, one with beat 300 dropped (575 beats, cut short by the "
                "next first beat), a clean codeword followed by one extra beat without "
                "``in_first`` (a codeword of one beat), a clean codeword, 576 beats without "
-               "``in_first`` on the first, then clean codewords.",
+               "``in_first`` on the first, two clean codewords, a codeword with one strong "
+               "error in every row, a clean codeword, and 576 beats without ``in_first`` on "
+               "the first. The last codeword shares its slot with the one that has a "
+               "correction in every row and must still leave uncorrected.",
     "backpressure": "The first eight codewords of the workload case. The bench adds random "
                     "stalls on both ports.",
     "lists": "Outer decoding over rich candidate lists, run by the bench after the "
@@ -942,14 +1050,16 @@
              "from 2 to 31. In the next four, a first-iteration decision is settled by a "
              "late list entry: the true candidate in entry 6 or 7, and for entry 7 a "
              "message whose second entry, at a relative cost of 32 or more, meets entry 6. "
+             "That entry lies above the threshold and is written invalid. "
              "In the last two, a row has seven wrong candidates and its pattern 7 fails "
              "only because a decoded position lies past the row, where the unshortened "
              "solution would have given the true symbol.",
     "registers": "Each codeword is sent twice, first under CTRL at its reset value and then "
                  "under a CTRL with one field changed, and the first codeword is sent a third "
-                 "time, last, with max_iter 0, which acts as 1. Each CTRL change is meant to "
-                 "be written while the codeword before it is still arriving, where it must "
-                 "not act yet.",
+                 "time, last, with max_iter 0, which acts as 1. The threshold pairs change it "
+                 "to 0 and to 6, and the codeword after each pair is decoded at 15 again. "
+                 "Each CTRL change is meant to be written while the codeword before it is "
+                 "still arriving, where it must not act yet.",
 }
 
 
@@ -1022,7 +1132,8 @@
         ("counts.hex", "1", "", "number of checks N"),
         ("", "2", "", "number of checks started S"),
         ("checks.hex", "per check", "15:8", "check index c"),
-        ("", "", "7:0", "kappa_offset"),
+        ("", "", "7:4", "threshold"),
+        ("", "", "3:0", "kappa_offset"),
         ("lists.hex", "8n + k", "16j+15:16j", "entry j of the V2C list of edge k of check n"),
         ("", "", "16j+9:16j", "symbol, check domain"),
         ("", "", "16j+15:16j+10", "cost, 63 when invalid"),
@@ -1042,7 +1153,8 @@
 
     lines += heading("3 Top-level cases", "=")
     lines += ["Every table below gives the codewords of a case in output order. CTRL",
-              f"0x{DEFAULT.word():08x} is the reset value.", ""]
+              f"0x{DEFAULT.word():08x} is the reset value. Forced counts the C2V entries that",
+              "the threshold writes invalid over the codeword's iterations.", ""]
     for number, (name, summaries) in enumerate(top.items(), start=1):
         lines += heading(f"3.{number} {name}", "-")
         lines += textwrap.wrap(CASE_TEXT[name], 78) + [""]
@@ -1051,9 +1163,10 @@
         rows = []
         for summary in summaries:
             rows.append((f"0x{summary.tag:02x}", f"0x{summary.ctrl:08x}",
-                         f"0x{summary.status:02x}", summary.iterations, summary.weak_flips,
-                         summary.strong_flips, summary.beats, summary.redecoded))
-        lines += table(("Tag", "CTRL", "Status", "Iter.", "Weak", "Strong", "Beats",
+                         f"0x{summary.status:02x}", summary.iterations, summary.forced,
+                         summary.weak_flips, summary.strong_flips, summary.beats,
+                         summary.redecoded))
+        lines += table(("Tag", "CTRL", "Status", "Iter.", "Forced", "Weak", "Strong", "Beats",
                         "Re-decoded rows"), rows)
         lines += [""]
         lines += table(("Tag", "Content"),
@@ -1076,9 +1189,9 @@
             "mismatch, ``python3 -m model.schedule N`` prints the lists of check N, every "
             "elementary step in its cycle and the writes with their decisions.")
     lines += textwrap.wrap(text, 78) + [""]
-    rows = [(n, check, offset, note) for n, (check, offset, _, note)
+    rows = [(n, check, offset, threshold, note) for n, (check, offset, threshold, _, note)
             in enumerate(cnu_checks_used)]
-    lines += table(("Check", "c", "kappa_offset", "Lists"), rows)
+    lines += table(("Check", "c", "kappa_offset", "Threshold", "Lists"), rows)
     lines += [""]
     gaps = ", ".join(str(gap) for gap in CNU_SPACINGS)
     iteration_gaps = ", ".join(str(gap) for gap in ITERATION_GAPS)
--- a/model/schedule.py
+++ b/model/schedule.py
@@ -60,9 +60,9 @@
 
 
 # ---------------------------------------------------------------- one check
-def check_writes(check, lists, kappa_offset):
+def check_writes(check, lists, kappa_offset, threshold):
     """(cycle, address, message word, decision) per write, in write order."""
-    messages, decisions = ems.check_node(lists, kappa_offset)
+    messages, decisions = ems.check_node(lists, kappa_offset, threshold)
     writes = []
     for edge, cycle in WRITE_SCHEDULE:
         writes.append((cycle, 8 * check + edge, messages[edge].word(), decisions[edge]))
@@ -145,10 +145,10 @@
     arguments = parser.parse_args()
 
     header = int((arguments.case / "checks.hex").read_text().split()[arguments.index], 16)
-    check, offset = header >> 8, header & 0xFF
+    check, threshold, offset = header >> 8, header >> 4 & 0xF, header & 0xF
     lines = (arguments.case / "lists.hex").read_text().split()
     lists = [parse_list(line) for line in lines[8 * arguments.index:8 * arguments.index + 8]]
-    print(f"check {check}, kappa_offset {offset}")
+    print(f"check {check}, kappa_offset {offset}, threshold {threshold}")
     for k, entries in enumerate(lists):
         print(f"  cycle {k:2}  list {k}: {entries}")
     for cycle, unit, work, outcome in cycle_trace(lists):
@@ -159,7 +159,7 @@
         kept = "kept" if appended else "dropped"
         print(f"  cycle {cycle:2}  E{unit} {work}: bubble {bubble} column {column} "
               f"symbol {symbol} sum {total} {kept}")
-    for cycle, address, word, decision in check_writes(check, lists, offset):
+    for cycle, address, word, decision in check_writes(check, lists, offset, threshold):
         shown = "none" if decision is None else decision
         print(f"  cycle {cycle:2}  write address {address} word {word:016x}, "
               f"decision {shown} in cycle {cycle + 1}")
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -271,7 +271,8 @@
     failures = []
     for n in range(300):
         lists = [random_list(rng, int(rng.integers(1, 9))) for _ in range(8)]
-        messages, decisions = ems.check_node(lists, int(rng.integers(0, 4)))
+        messages, decisions = ems.check_node(lists, int(rng.integers(0, 4)),
+                                             int(rng.integers(0, 16)))
         for k in range(8):
             expected = int(inject)
             for other in range(8):
@@ -284,6 +285,75 @@
     report("check node entry 0 and message packing", failures, "300 checks")
 
 
+# ---------------------------------------------------------------- threshold forcing
+def brute_message(entries, kappa_offset, threshold):
+    """(symbols, relative costs, kappa) of an output list, from the field rules."""
+    valid = [entry for entry in entries if entry[1] != 63]
+    if not valid:
+        return (0, 0, 0, 0), (63, 63, 63), 63
+    base = valid[0][1]
+    symbols = tuple(valid[m][0] if m < len(valid) else 0 for m in range(4))
+    relative = []
+    for m in range(1, 4):
+        kept = m < len(valid) and valid[m][1] - base <= threshold
+        relative.append(valid[m][1] - base if kept else 63)
+    kappa = min(62, valid[-1][1] - base + kappa_offset)
+    return symbols, tuple(relative), kappa
+
+
+def brute_decision(entries, message):
+    costs = {}
+    if message[2] != 63:
+        costs[message[0][0]] = 0
+        for m in range(1, 4):
+            if message[1][m - 1] != 63:
+                costs[message[0][m]] = message[1][m - 1]
+    best = None
+    for symbol, cost in entries:
+        if cost == 63:
+            continue
+        extrinsic = 0 if message[2] == 63 else costs.get(symbol, message[2])
+        if best is None or cost + extrinsic < best[0]:
+            best = (cost + extrinsic, symbol)
+    if best is not None:
+        return best[1]
+    return None if message[2] == 63 else message[0][0]
+
+
+def forcing_failures(rng, shift):
+    failures = []
+    forced = kept_at = 0
+    for n in range(400):
+        lists = [random_list(rng, int(rng.integers(1, 9))) for _ in range(8)]
+        offset = int(rng.integers(0, 4))
+        threshold = int(rng.choice([0, 15, int(rng.integers(0, 16))]))
+        _, _, outputs = ems.check_node_lists(lists)
+        messages, decisions = ems.check_node(lists, offset, threshold + shift)
+        for k in range(8):
+            expected = brute_message(outputs[k], offset, threshold)
+            written = (messages[k].symbols, messages[k].relative, messages[k].kappa)
+            if written != expected:
+                failures.append((n, k, "message", written, expected))
+            if decisions[k] != brute_decision(lists[k], expected):
+                failures.append((n, k, "decision"))
+            base = outputs[k][0][1]
+            for m in range(1, 4):
+                if outputs[k][m][1] != 63:
+                    forced += outputs[k][m][1] - base > threshold
+                    kept_at += outputs[k][m][1] - base == threshold
+    return failures, forced, kept_at
+
+
+def check_forcing(inject):
+    rng = np.random.default_rng(8)
+    failures, forced, kept_at = forcing_failures(rng, int(inject))
+    if forced == 0 or kept_at == 0:
+        failures.append(("too few entries above or at the threshold", forced, kept_at))
+    report("threshold forcing of C2V entries and decisions", failures,
+           f"400 checks, {forced} entries forced, {kept_at} kept at the threshold")
+    expect_failure("threshold forcing check", forcing_failures(rng, 1)[0])
+
+
 def check_schedule(inject):
     failures = []
     table = [(3, 33), (4, 34), (2, 39), (5, 40), (0, 45), (1, 46), (6, 47), (7, 48)]
@@ -439,6 +509,7 @@
     check_row_decoder(arguments.inject, table)
     check_ecs(arguments.inject)
     check_check_node(arguments.inject)
+    check_forcing(arguments.inject)
     check_schedule(arguments.inject)
     check_decoder(arguments.inject)
     check_cases(arguments.inject)
--- a/model/vectors.py
+++ b/model/vectors.py
@@ -18,8 +18,8 @@
 
 
 # ---------------------------------------------------------------- check-node lines
-def check_line(check, kappa_offset):
-    return f"{check << 8 | kappa_offset:04x}"
+def check_line(check, kappa_offset, threshold):
+    return f"{check << 8 | threshold << 4 | kappa_offset:04x}"
 
 
 def list_line(entries):
