--- a/model/svb_model.py
+++ b/model/svb_model.py
@@ -274,7 +274,10 @@
     accepted[0] = True
     for node in range(1, config.node_count):
         parent = config.parent[node]
-        if accepted[parent] and config.draft[node] == argmax_keys[parent]:
+
+        # Verify no draft token, 0xFFFFF included, against a parent that saw only pads
+        verified = argmax_keys[parent] != KEY_NONE
+        if accepted[parent] and verified and config.draft[node] == argmax_keys[parent]:
             accepted[node] = True
             depth[node] = depth[parent] + 1
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1168,6 +1168,71 @@
     run.command(OP_WAIT_IDLE, run.timeout(idle=True), note="wait until every transfer is checked")
 
 
+def spec_record(bonus, depth, deepest, path, accepted):
+    """A record put together field by field, as the interface guide lays it out."""
+    record = bonus | (depth << 20) | (deepest << 25)
+    record |= sum(1 << node for node in path) << 32
+    record |= sum(1 << node for node in accepted) << 64
+    return record
+
+
+def expect_record(run, setting, beats, expected, note):
+    """Offer an LM head pass whose record is known beforehand, and hold the model to it."""
+    record = run.preview(setting, beats).record
+    if record != expected:
+        raise ValueError(f"{run.name}: {note}: the model gives record {record:024x}, expected {expected:024x}")
+    run.submit(setting, beats, note=note)
+
+
+def scored_pass(run, k, key_limit, keys, table):
+    """An LM head pass over unit vectors; each row of table is a node's parent, draft kind, best output and the
+    pad output above it."""
+    rng = run.rng
+    outputs = [key for block in keys for key in block]
+    winners = [winner for _, _, winner, _ in table]
+    pads = [pad for _, _, _, pad in table]
+
+    # Score the best output 100, the pad above it 120, the rest at most 90
+    def row(block, output):
+        index = 8 * block + output
+        weights = []
+        for node in range(NODES):
+            if winners[node] == index:
+                weights.append(100)
+            elif pads[node] == index:
+                weights.append(120)
+            else:
+                weights.append(rng.randint(-128, 90))
+        return weights
+
+    beats = weight_beats(rng, k, MODE_LM_HEAD, keys, row)
+    parents = [parent or 0 for parent, _, _, _ in table]
+    setting = config(k, key_limit, NODES, parents)
+
+    # Check the chosen outputs
+    argmax_keys = [key for _, key in run.preview(setting, beats).argmax]
+    for node in range(NODES):
+        if argmax_keys[node] != outputs[winners[node]]:
+            raise ValueError(f"{run.name}: node {node} has argmax {argmax_keys[node]:05x}, "
+                             f"not output {winners[node]}")
+        if pads[node] is not None and outputs[pads[node]] < key_limit:
+            raise ValueError(f"{run.name}: output {pads[node]} above node {node} is not a pad")
+
+    # Draw the draft tokens
+    drafts = [0]
+    for parent, kind, _, _ in table[1:]:
+        if kind == "match":
+            drafts.append(argmax_keys[parent])
+        elif kind == "pad":
+            drafts.append(outputs[pads[parent]])
+        elif kind == "none":
+            drafts.append(KEY_NONE)
+        else:
+            drafts.append(argmax_keys[parent] ^ (1 << rng.randrange(20)))
+    setting.draft = drafts
+    return setting, beats
+
+
 def tree():
     run = Run("tree", 11)
     rng = run.rng
@@ -1221,6 +1286,79 @@
     parents = [0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7]
     run.submit(config(k, 13, 9, parents), weight_beats(rng, k, MODE_ATTENTION, keys),
                note="tree attention, binary tree")
+
+    # Offer only pads against draft tokens 0xFFFFF, which accepts the root alone
+    root_alone = spec_record(KEY_NONE, 0, 0, {0}, {0})
+    drafts = [0, KEY_NONE, KEY_NONE]
+    beats = weight_beats(rng, k, MODE_LM_HEAD, random_keys(rng, 1, 1 << 20))
+    expect_record(run, config(k, 0, 3, [0, 0, 1], drafts), beats, root_alone,
+                  "LM head, KEY_LIMIT 0, draft tokens 0xFFFFF")
+    keys = random_keys(rng, 2, 1 << 20, 0x40000)
+    keys[0][0] = 0x40000
+    keys[1][5] = KEY_NONE
+    beats = weight_beats(rng, k, MODE_LM_HEAD, keys)
+    expect_record(run, config(k, 0x40000, 3, [0, 0, 1], drafts), beats, root_alone,
+                  "LM head, every key a pad, draft tokens 0xFFFFF")
+    keys = random_keys(rng, 1, 1 << 20, 1)
+    keys[0][3] = 1
+    beats = weight_beats(rng, k, MODE_LM_HEAD, keys)
+    expect_record(run, config(k, 1, 16, chain(), [0] + [KEY_NONE] * 15), beats, root_alone,
+                  "LM head, every key a pad, chain of draft tokens 0xFFFFF")
+    run.wait_idle()
+
+    # Load unit vectors, so that output o scores node n with its weight n
+    k = 16
+    run.load(load_beats(rng, all_words(k), lambda node, index: 1 if index == node else 0), "unit vectors")
+
+    # Mix keys and pads at KEY_LIMIT 0x80000
+    keys = [[0x7FFFF, 0x80000, 0x00000, 0xFFFFF, 0x00311, 0xFFFFE, 0x4A2C7, 0x80001],
+            [0x00020, 0xFFFFF, 0x6D0B4, 0x9C3A1, 0x00001, 0x80000, 0x1F2E3, 0xFFFFF]]
+    table = [
+        (None, None, 0, 3),
+        (0, "match", 2, 1),
+        (0, "none", 6, None),
+        (1, "match", 4, 9),
+        (1, "pad", 8, None),
+        (3, "match", 10, 15),
+        (3, "none", 12, None),
+        (5, "match", 12, None),
+        (5, "match", 14, 5),
+        (2, "match", 0, None),
+        (8, "none", 2, None),
+        (7, "miss", 4, None),
+        (8, "match", 0, 13),
+        (12, "pad", 6, None),
+        (12, "none", 8, None),
+        (0, "match", 10, None),
+    ]
+    setting, beats = scored_pass(run, k, 0x80000, keys, table)
+    expected = spec_record(0x7FFFF, 5, 12, {0, 1, 3, 5, 8, 12}, {0, 1, 3, 5, 7, 8, 12, 15})
+    expect_record(run, setting, beats, expected, "LM head, pads and keys mixed, KEY_LIMIT 0x80000")
+
+    # Mix keys and pads at KEY_LIMIT 0xFFFFF
+    keys = [[0xFFFFE, 0xFFFFF, 0x00007, 0x3C5A9, 0xFFFFF, 0x00000, 0xFFFFD, 0xFFFFF],
+            [0x12345, 0xFFFFF, 0xFFFFE, 0x0F0F0, 0xFFFFF, 0x7FFFF, 0x00002, 0xFFFFF]]
+    table = [
+        (None, None, 0, 1),
+        (0, "match", 10, 4),
+        (0, "none", 3, None),
+        (1, "match", 6, 7),
+        (1, "none", 2, None),
+        (3, "match", 5, None),
+        (3, "none", 8, None),
+        (5, "match", 13, 9),
+        (5, "miss", 11, None),
+        (7, "match", 0, None),
+        (9, "match", 0, 15),
+        (10, "none", 14, None),
+        (2, "match", 2, None),
+        (0, "miss", 3, None),
+        (6, "match", 5, None),
+        (9, "none", 8, 12),
+    ]
+    setting, beats = scored_pass(run, k, KEY_NONE, keys, table)
+    expected = spec_record(0xFFFFE, 6, 10, {0, 1, 3, 5, 7, 9, 10}, {0, 1, 3, 5, 7, 9, 10})
+    expect_record(run, setting, beats, expected, "LM head, pads and keys mixed, KEY_LIMIT 0xFFFFF")
     run.end()
     return run
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -43,7 +43,8 @@
      - Short last blocks and pads in every mode, keys on both sides of
        KEY_LIMIT, an all-pad last block and a KEY_LIMIT of 0 in projection, an
        LM head pass with only negative logits, one with only pads (every node
-       reports the initial value and draft tokens of ``0xFFFFF`` match it),
+       reports the initial value, and draft tokens of ``0xFFFFF`` are not
+       accepted against it),
        K = 16, and extreme INT8 values.
    * - ``rate``
      - The weight beat rate at K = 128 (100%), projection at K = 64 (50%),
@@ -84,7 +85,14 @@
    * - ``tree``
      - Deep, broken, bushy and binary trees, node counts below 16, accepted
        siblings tied on depth, argmax ties (the lower key wins, wherever it
-       comes in the stream) and a tied key at KEY_LIMIT.
+       comes in the stream) and a tied key at KEY_LIMIT. Three LM head passes
+       with only pads (KEY_LIMIT 0, every key at or above KEY_LIMIT, a chain
+       of 16) and draft tokens of ``0xFFFFF``, which accept the root alone.
+       Two passes over unit vectors that mix keys and pads, with a pad above
+       the argmax of most nodes, at KEY_LIMIT ``0x80000`` and ``0xFFFFF``:
+       draft tokens that equal the argmax are accepted (``0``,
+       ``KEY_LIMIT − 1``, ``0xFFFFE``), and those of ``0xFFFFF``, of a pad's
+       key or one bit off are not.
    * - ``random``
      - Sixteen passes of random mode, K, blocks, KEY_LIMIT and tree, with
        partial reloads and random stalls on all four streams.
