diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-21 21:20:26.360360267 +0000
+++ b/model/README.rst	2026-12-21 22:36:54.137628197 +0000
@@ -58,7 +58,8 @@
 build machine).
 
 A block's trace shows its configuration, map count, raw candidates with the rule that dropped each, the
-scores of the list and the refinement points, the winners and the history before and after::
+scores of the list entries with their raw positions and of the refinement points with their places, the
+winners, the origin and the history before and after::
 
     python3 model/ibc_model.py tests/cases/edges --block 17 --store
     python3 model/ibc_model.py tests/cases/edges --summary
@@ -90,6 +91,7 @@
 abort         126     4    32     26    34     60     21     71
 wide          216     4    48     137   132    36     50     150
 corner        196     4    8      119   61     127    54     167
+origin        64      4    8      35    51     5      42     23
 ============  ======  ===  =====  ====  =====  =====  =====  =====
 
 The findings of the design review (R1 to R15) that each case covers:
@@ -140,6 +142,23 @@
 ``corner``
   Picture of 2 x 2 CTUs stopped in CTU (1,1). DEFAULT0 is set for block (7,7) alone, and block (8,8)
   reaches its match only through the corner register.
+``origin``
+  The origin field of release 1.1. A picture of one CTU by 8 block rows, built block by block beside the
+  model, so that a block planned for a class of origin is made a copy of the reference that the class
+  needs. Each class wins at least once: the four neighbors, history entry 0 and history entry 12, both
+  defaults, a tie in cost16 between two list entries that the earlier one wins, and an empty list. Every
+  refinement place wins, the diagonals both at d = 1 and at d = 3. At block (0,4) every vector that points
+  left breaks the area rule, and of the twelve newest history entries eleven point left and one repeats
+  the above neighbor, so history entry 12 is the second list entry. Block (4,0) has a list whose eight
+  points all fail the rules. Block (0,6) has no left neighbor and is won by the above neighbor, whose
+  position stays 1. At blocks (0,7) and (1,7) V0 points at the CTU's top row, so point 0 leaves the area
+  and point 1 wins. Blocks (0,6) to (3,7) are built from the origin that each must give.
+
+  The expected origin of every directed block is typed in the generator from the origin table of the
+  interface, with its reason, and the generator and the self-check both compare the model with it. The
+  case's ``README.txt`` lists the blocks of each class, and the self-check compares that list with the
+  trace. The ``edges`` run of the testbench runs this case after a core reset, once ``edges`` is done, so
+  its first register writes set the whole configuration.
 
 Fault models
 ------------
diff -ruN a/model/ibc_model.py b/model/ibc_model.py
--- a/model/ibc_model.py	2026-12-21 21:20:26.360445376 +0000
+++ b/model/ibc_model.py	2026-12-21 21:55:56.279247155 +0000
@@ -12,6 +12,7 @@
 HISTORY_DEPTH = 16
 EMPTY_COST16 = 0x1FFFF
 EMPTY_COSTQ = 0x7FFF
+EMPTY_ORIGIN = 0x1FF
 UNIT_VALID = 1 << 31
 
 REG_PICTURE = 0x04
@@ -83,6 +84,34 @@
     return (vector[0] & 0x1FF) | ((vector[1] & 0xFF) << 16)
 
 
+FIXED_POSITIONS = {"left": 0, "above": 1, "above_right": 2, "above_left": 3, "default0": 20, "default1": 21}
+
+
+# position of a raw candidate in the raw list of 22, as the origin field gives it
+def raw_position(name):
+    if name.startswith("history"):
+        return 4 + int(name[len("history"):])
+    return FIXED_POSITIONS[name]
+
+
+def position_name(position):
+    if 4 <= position < 4 + HISTORY_DEPTH:
+        return "history%d" % (position - 4)
+    for name, fixed in FIXED_POSITIONS.items():
+        if fixed == position:
+            return name
+    return "none"
+
+
+def describe_origin(origin):
+    if origin == EMPTY_ORIGIN:
+        return "none"
+    text = position_name(origin >> 4)
+    if origin & 8:
+        text += " point %d" % (origin & 7)
+    return text
+
+
 def encode_unit(valid, vector):
     word = (vector[0] & 0x1FF) << 8 | (vector[1] & 0xFF)
     return word | UNIT_VALID if valid else word
@@ -413,14 +442,14 @@
             if reason is None and len(candidates) >= list_depth:
                 reason = "list full"
             if reason is None:
-                candidates.append(vector)
+                candidates.append((vector, raw_position(name)))
             raw_trace.append((name, vector, reason))
         trace["raw"] = raw_trace
         trace["history_before"] = list(self.history)
 
         if not candidates:
             result = {"no_vector": True, "map_count": map_count, "list_length": 0,
-                      "cost16": EMPTY_COST16, "vector16": (0, 0),
+                      "cost16": EMPTY_COST16, "vector16": (0, 0), "origin": EMPTY_ORIGIN,
                       "quadrants": [(EMPTY_COSTQ, (0, 0))] * 4}
             valid_empty = "empty_writes_valid" in self.faults and self.last_winner
             fill = self.last_winner if valid_empty else (0, 0)
@@ -434,7 +463,11 @@
             trace["history_after"] = list(self.history)
             return result, trace
 
-        scored = [self.score(source, command, vector, config) for vector in candidates]
+        scored = []
+        for vector, position in candidates:
+            entry = self.score(source, command, vector, config)
+            entry["position"] = position
+            scored.append(entry)
         best = 0
         for index, entry in enumerate(scored):
             if entry["cost16"] < scored[best]["cost16"]:
@@ -450,13 +483,14 @@
         offsets = [(0, -1), (-1, 0), (1, 0), (0, 1),
                    (-step, -step), (step, -step), (-step, step), (step, step)]
         points = []
-        for offset in offsets:
+        for place, offset in enumerate(offsets):
             vector = (v0["vector"][0] + offset[0], v0["vector"][1] + offset[1])
             reason = self.check_rules(command, config, snapshot, vector)
             points.append((vector, reason))
             if reason is None:
                 entry = self.score(source, command, vector, config)
                 entry["point"] = True
+                entry["place"] = place
                 scored.append(entry)
         trace["points"] = points
         trace["scored"] = scored
@@ -476,6 +510,12 @@
         trace["block_winner"] = block_index
         trace["quadrant_winners"] = quadrant_index
 
+        # a point that wins keeps the raw position of V0
+        if scored[block_index].get("point"):
+            origin = v0["position"] << 4 | 8 | scored[block_index]["place"]
+        else:
+            origin = scored[block_index]["position"] << 4
+
         winner = scored[block_index]["vector"]
         self.insert_history(winner)
         self.write_block_units(command, [(True, scored[i]["vector"]) for i in quadrant_index])
@@ -483,7 +523,7 @@
         self.last_winner = winner
 
         result = {"no_vector": False, "map_count": map_count, "list_length": len(candidates),
-                  "cost16": scored[block_index]["cost16"], "vector16": winner,
+                  "cost16": scored[block_index]["cost16"], "vector16": winner, "origin": origin,
                   "quadrants": [(scored[i]["costq"][q], scored[i]["vector"])
                                 for q, i in enumerate(quadrant_index)]}
         trace["result"] = result
@@ -502,7 +542,7 @@
     vx, vy = result["vector16"]
     beat0 = (tag << 56 | int(result["no_vector"]) << 55 | result["map_count"] << 47
              | result["list_length"] << 43 | result["cost16"] << 26
-             | (vx & 0x1FF) << 17 | (vy & 0xFF) << 9)
+             | (vx & 0x1FF) << 17 | (vy & 0xFF) << 9 | result["origin"])
     fields = [cost << 17 | (vector[0] & 0x1FF) << 8 | (vector[1] & 0xFF)
               for cost, vector in result["quadrants"]]
     return [beat0, fields[0] | fields[1] << 32, fields[2] | fields[3] << 32]
@@ -517,6 +557,7 @@
         "list_length": (beat0 >> 43) & 0xF,
         "cost16": (beat0 >> 26) & 0x1FFFF,
         "vector16": (signed(beat0 >> 17, 9), signed(beat0 >> 9, 8)),
+        "origin": beat0 & 0x1FF,
         "quadrants": [],
     }
     for beat in beats[1:]:
@@ -676,8 +717,9 @@
     for name, vector, reason in trace["raw"]:
         out.write("raw  %-12s %-11s %s\n" % (name, format_vector(vector), reason or "kept"))
     for index, entry in enumerate(trace["scored"]):
-        out.write("cand %2d %-11s %s sad16 %5d bits %2d cost16 %5d  costq %s\n" % (
-            index, format_vector(entry["vector"]), "point" if entry.get("point") else "list ",
+        where = "point %d" % entry["place"] if entry.get("point") else position_name(entry["position"])
+        out.write("cand %2d %-11s %-11s sad16 %5d bits %2d cost16 %5d  costq %s\n" % (
+            index, format_vector(entry["vector"]), where,
             entry["sad16"], entry["bits"], entry["cost16"], " ".join("%5d" % c for c in entry["costq"])))
     if "v0" in trace:
         out.write("v0 %d  step %d\n" % (trace["v0"], trace["step"]))
@@ -686,8 +728,9 @@
         out.write("winner block %d  quadrants %s\n" % (
             trace["block_winner"], " ".join(str(i) for i in trace["quadrant_winners"])))
     result = trace["result"]
-    out.write("result no_vector %d list %d cost16 %d vector %s\n" % (
-        result["no_vector"], result["list_length"], result["cost16"], format_vector(result["vector16"])))
+    out.write("result no_vector %d list %d cost16 %d vector %s origin %03x (%s)\n" % (
+        result["no_vector"], result["list_length"], result["cost16"], format_vector(result["vector16"]),
+        result["origin"], describe_origin(result["origin"])))
     for quadrant, (cost, vector) in enumerate(result["quadrants"]):
         out.write("  quadrant %d cost %d vector %s\n" % (quadrant, cost, format_vector(vector)))
     out.write("history after   %s\n" % " ".join(format_vector(v) for v in trace["history_after"]))
@@ -728,9 +771,9 @@
         for number, trace in enumerate(traces):
             command = trace["command"]
             result = trace["result"]
-            print("%4d (%3d,%3d) tag %3d list %d map %3d step %s cost16 %6d vector %-11s quadrants %s%s" % (
+            print("%4d (%3d,%3d) tag %3d list %d map %3d step %s cost16 %6d vector %-11s origin %03x quadrants %s%s" % (
                 number, command.bx, command.by, command.tag, result["list_length"], result["map_count"],
-                trace.get("step", "-"), result["cost16"], format_vector(result["vector16"]),
+                trace.get("step", "-"), result["cost16"], format_vector(result["vector16"]), result["origin"],
                 " ".join(format_vector(vector) for _, vector in result["quadrants"]),
                 "" if trace["counted"] else " not counted"))
     for number in arguments.block:
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-21 21:20:26.360520738 +0000
+++ b/model/make_cases.py	2026-12-21 22:32:00.723395436 +0000
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
 import argparse
+import copy
 import os
 import random
 import shutil
@@ -376,6 +377,330 @@
                      "match through the corner register.")
 
 
+# a picture that varies slowly, so that a reference one or three pixels off a match still scores far
+# better than an unrelated one; bilinear between random values every 16 pixels
+def make_smooth_picture(seed, width_ctus, height_blocks):
+    rng = np.random.default_rng(seed)
+    height = 16 * height_blocks
+    width = 128 * width_ctus
+    grid = rng.integers(0, 256, size=(height // 16 + 2, width // 16 + 2)).astype(float)
+    ys = np.arange(height) / 16.0
+    xs = np.arange(width) / 16.0
+    y0 = ys.astype(int)
+    x0 = xs.astype(int)
+    wy = (ys - y0)[:, None]
+    wx = (xs - x0)[None, :]
+    top = grid[np.ix_(y0, x0)] * (1 - wx) + grid[np.ix_(y0, x0 + 1)] * wx
+    bottom = grid[np.ix_(y0 + 1, x0)] * (1 - wx) + grid[np.ix_(y0 + 1, x0 + 1)] * wx
+    return np.rint(top * (1 - wy) + bottom * wy).astype(np.int32)
+
+
+POINT_OFFSETS = ((0, -1), (-1, 0), (1, 0), (0, 1), (-1, -1), (1, -1), (-1, 1), (1, 1))
+
+ORIGIN_CLASSES = ("no_vector", "left", "above", "above_right", "above_left", "history_new", "history_old",
+                  "default0", "default1", "tie", "above_first_column", "no_point_passes", "point0", "point1",
+                  "point1_after_point0_fails", "point2", "point3", "point4_step1", "point4_step3", "point5_step1",
+                  "point5_step3", "point6_step1", "point6_step3", "point7_step1", "point7_step3")
+
+
+# the classes of origin that a block's trace shows, with a line for the case's README
+def origin_classes(number, trace):
+    command = trace["command"]
+    where = "block %d (%d,%d)" % (number, command.bx, command.by)
+    result = trace["result"]
+    if result["no_vector"]:
+        return ["no_vector"], "%s: no_vector, origin 1ff" % where
+    origin = result["origin"]
+    scored = trace["scored"]
+    winner = scored[trace["block_winner"]]
+    listed = [entry for entry in scored if not entry.get("point")]
+    name = model.position_name(origin >> 4)
+    classes = []
+    if winner.get("point"):
+        place = origin & 7
+        if place >= 4:
+            classes.append("point%d_step%d" % (place, trace["step"]))
+            text = "refinement point %d at d = %d around V0 from %s" % (place, trace["step"], name)
+        else:
+            classes.append("point%d" % place)
+            text = "refinement point %d around V0 from %s" % (place, name)
+        if place == 1 and trace["points"][0][1] is not None:
+            classes.append("point1_after_point0_fails")
+            text += ", point 0 fails (%s)" % trace["points"][0][1]
+    else:
+        if name.startswith("history"):
+            entry = int(name[len("history"):])
+            if entry < 4:
+                classes.append("history_new")
+            elif entry >= 12:
+                classes.append("history_old")
+            text = "history entry %d" % entry
+        else:
+            classes.append(name)
+            text = name
+        lowest = [entry for entry in listed if entry["cost16"] == winner["cost16"]]
+        if len(lowest) > 1:
+            classes.append("tie")
+            text += ", tied in cost16 with %s" % " and ".join(
+                model.position_name(entry["position"]) for entry in lowest if entry is not winner)
+        if name == "above" and command.bx == 0:
+            classes.append("above_first_column")
+            text += ", no left neighbor"
+        if all(reason is not None for _, reason in trace["points"]):
+            classes.append("no_point_passes")
+            text += ", every point fails"
+    return classes, "%s: %s, origin %03x" % (where, text, origin)
+
+
+# the model run block by block beside a builder, in the order of model.run_case, so that a block's content
+# can be chosen from the candidates that it will see
+class Replay:
+    def __init__(self, builder):
+        self.builder = builder
+        self.engine = model.Engine()
+
+    def step(self, engine, number):
+        builder = self.builder
+        if builder.lag and number >= builder.lag:
+            for row in range(16):
+                position, pixels = builder.recon[16 * (number - builder.lag) + row]
+                engine.west_beat(position & 0xFFF, position >> 12, pixels)
+        for before, address, data in builder.registers:
+            if before == number:
+                engine.write_register(address, data)
+        source = np.array(builder.source[16 * number:16 * number + 16], dtype=np.int32)
+        return engine.search(Command(builder.commands[number]), source)
+
+    def trial(self, number):
+        return self.step(copy.deepcopy(self.engine), number)
+
+    def commit(self, number):
+        return self.step(self.engine, number)
+
+
+def copy_block(builder, number, vector):
+    bx, by = builder.order[number]
+    x, y = 16 * bx, 16 * by
+    builder.picture[y:y + 16, x:x + 16] = builder.picture[y + vector[1]:y + vector[1] + 16,
+                                                          x + vector[0]:x + vector[0] + 16]
+    for row in range(16):
+        builder.source[16 * number + row] = list(builder.picture[y + row, x:x + 16])
+        builder.recon[16 * number + row] = ((y + row) << 12 | x, list(builder.picture[y + row, x:x + 16]))
+
+
+# vectors that the block can use and that no raw candidate holds, nearest first
+def fresh_vectors(engine, trace, sign):
+    taken = {vector for _, vector, _ in trace["raw"]} | set(engine.history)
+    found = []
+    for vy in range(0, -129, -8):
+        for vx in range(-128, 129, 8):
+            vector = (vx, vy)
+            if vector in taken or (sign < 0 and vx >= 0) or (sign > 0 and vx < 0):
+                continue
+            if engine.check_rules(trace["command"], trace["config"], trace["snapshot"], vector) is None:
+                found.append(vector)
+    return sorted(found, key=lambda vector: (abs(vector[0]) + abs(vector[1]), vector))
+
+
+# the block's content is copied from the reference that the wanted class needs, and the model must then
+# give that class; a target that fails is replaced by the next one. With a sign, the winner must also be
+# new to the history and point left (-1) or not (+1).
+def realize(replay, number, wanted, sign=0):
+    builder = replay.builder
+    _, peek = replay.trial(number)
+    targets = []
+    listed = [entry for entry in peek["scored"] if not entry.get("point")]
+    if wanted in ("left", "above", "above_right", "above_left", "default0", "default1"):
+        targets = [entry["vector"] for entry in listed if model.position_name(entry["position"]) == wanted]
+    elif wanted in ("history_new", "history_old"):
+        low, high = (4, 8) if wanted == "history_new" else (16, 20)
+        targets = [entry["vector"] for entry in listed if low <= entry["position"] < high]
+    elif wanted in ("point", "point_step1", "point_step3"):
+        step = 3 if wanted == "point_step3" else 1
+        for entry in listed:
+            for place in range(0 if wanted == "point" else 4, 8):
+                offset = POINT_OFFSETS[place]
+                targets.append((entry["vector"][0] + step * offset[0], entry["vector"][1] + step * offset[1]))
+    elif wanted == "tie":
+        targets = [entry["vector"] for entry in listed]
+    for target in targets:
+        if replay.engine.check_rules(peek["command"], peek["config"], peek["snapshot"], target):
+            continue
+        copy_block(builder, number, target)
+        result, trace = replay.trial(number)
+        classes, _ = origin_classes(number, trace)
+        winner = result["vector16"]
+        chosen = trace["scored"][trace["block_winner"]]
+        if chosen.get("point"):
+            classes.append("point")
+            if chosen["place"] >= 4:
+                classes.append("point_step%d" % trace["step"])
+        if wanted not in classes:
+            continue
+        if sign and (winner in replay.engine.history or (sign < 0) != (winner[0] < 0)):
+            continue
+        return True
+    return False
+
+
+# the block's content is copied from the list entry at the raw position of the wanted origin, or from the
+# refinement point of that entry at the wanted place, and the model must then give exactly that origin
+def realize_origin(replay, number, origin, check=None):
+    builder = replay.builder
+    _, peek = replay.trial(number)
+
+    # the case writes a threshold of 0 or 0x1FFFF around these blocks, so d follows from the threshold alone
+    step = 3 if peek["config"].threshold == 0 else 1
+    targets = []
+    for entry in peek["scored"]:
+        if entry.get("point") or entry["position"] != origin >> 4:
+            continue
+        vector = entry["vector"]
+        if origin & 8:
+            scale = step if origin & 4 else 1
+            offset = POINT_OFFSETS[origin & 7]
+            vector = (vector[0] + scale * offset[0], vector[1] + scale * offset[1])
+        targets.append(vector)
+    for target in targets:
+        if replay.engine.check_rules(peek["command"], peek["config"], peek["snapshot"], target):
+            continue
+        copy_block(builder, number, target)
+        result, trace = replay.trial(number)
+        if result["origin"] == origin and (origin & 8 == 0 or trace["step"] == step):
+            if check is None or check(trace):
+                return True
+    return False
+
+
+# expected origin of each directed block, typed from the origin table of the interface: raw position 0 to 3
+# the neighbors, 4 + k history entry k, 20 and 21 the defaults, then bit 3 and the place of a winning point.
+# The other blocks of the case are held only to the rules by the model's self-check.
+ORIGIN_EXPECTED = {
+    0: (0x1FF, "no list entry, both defaults leave the picture or are not reconstructed"),
+    1: (0x1FF, "no list entry, both defaults leave the picture or are not reconstructed"),
+    2: (0x1FF, "no list entry, both defaults leave the picture or are not reconstructed"),
+    3: (0x1FF, "no list entry, both defaults leave the picture or are not reconstructed"),
+    4: (0x140, "default 0 unrefined, every point fails"),
+    5: (0x150, "default 1 unrefined"),
+    6: (0x000, "left neighbor unrefined"),
+    8: (0x1FF, "no list entry, every valid candidate points left of the picture"),
+    9: (0x1FF, "no list entry, every valid candidate points left of the picture"),
+    10: (0x1FF, "no list entry, every valid candidate points left of the picture"),
+    11: (0x1FF, "no list entry, every valid candidate points left of the picture"),
+    12: (0x010, "above neighbor unrefined, tied with default 1 later in the list"),
+    13: (0x010, "above neighbor unrefined"),
+    14: (0x020, "above-right neighbor unrefined"),
+    15: (0x030, "above-left neighbor unrefined"),
+    17: (0x040, "history entry 0 unrefined"),
+    19: (0x140, "default 0 unrefined"),
+    22: (0x0BC, "point 4 at d = 1 around history entry 7"),
+    27: (0x00C, "point 4 at d = 3 around the left neighbor"),
+    32: (0x100, "history entry 12 unrefined"),
+    42: (0x07C, "point 4 at d = 3 around history entry 3"),
+    48: (0x010, "above neighbor unrefined in the first column, where no left neighbor exists"),
+    49: (0x01B, "point 3 around the above neighbor"),
+    50: (0x07F, "point 7 at d = 1 around history entry 3"),
+    51: (0x03D, "point 5 at d = 3 around the above-left neighbor"),
+    52: (0x02E, "point 6 at d = 3 around the above-right neighbor"),
+    53: (0x05F, "point 7 at d = 3 around history entry 1"),
+    54: (0x028, "point 0 around the above-right neighbor"),
+    55: (0x03A, "point 2 around the above-left neighbor"),
+    56: (0x149, "point 1 around default 0, whose reference is on the top row, so point 0 leaves the area"),
+    57: (0x009, "point 1 around the left neighbor, on the top row like block 56, so point 0 leaves the area"),
+    58: (0x08D, "point 5 at d = 1 around history entry 4"),
+    59: (0x03E, "point 6 at d = 1 around the above-left neighbor"),
+}
+
+
+# every block that has a class planned is a copy of the reference that the class needs. Blocks 20 to 31
+# win vectors that no earlier block won, all pointing left but that of (0,3), so that at block (0,4), where
+# no vector may point left, history entry 12 is the winner (16,-32) of block (3,2). Block (0,1) is made a
+# copy of (4,0), which block (4,1) sees at (-64,0) and (0,-16), and lambda 0 makes those two tie.
+# Blocks 48 to 59 are built from their expected origin. DEFAULT0 of block (0,7) points at the top row,
+# and so does its winner one pixel to the left, which block (1,7) takes as its left neighbor.
+def case_origin():
+    builder = Builder(salt=12)
+    builder.configure(1, 8, 4, 0x1FFFF, (-64, 0), (-48, 0))
+    builder.width_ctus = 1
+    builder.height_blocks = 8
+    builder.picture = make_smooth_picture(1201, 1, 8)
+    builder.recon_picture = builder.picture
+    builder.order = list(block_order(1, 8))
+    builder.position = 0
+    replay = Replay(builder)
+
+    def give(number, wanted, sign=0):
+        if not realize(replay, number, wanted, sign):
+            raise RuntimeError("origin: block %d cannot be given the class %s" % (number, wanted))
+
+    def point_zero_leaves_area(trace):
+        return trace["points"][0][1] == "area"
+
+    plan = {4: "default0", 5: "default1", 6: "left", 12: "tie", 19: "default0", 22: "point_step1",
+            27: "point_step3", 32: "history_old", 42: "point_step3"}
+    settings = {5: {"default0": (-80, 0), "default1": (-72, 0)},
+                12: {"lambda_": 0, "default0": (-64, 0), "default1": (0, -16)}, 13: {"lambda_": 4},
+                19: {"default0": (16, -32)}, 27: {"threshold": 0}, 28: {"threshold": 0x1FFFF},
+                42: {"threshold": 0}, 43: {"threshold": 0x1FFFF}, 51: {"threshold": 0},
+                54: {"threshold": 0x1FFFF}, 56: {"default0": (40, -112)}}
+    checks = {56: point_zero_leaves_area, 57: point_zero_leaves_area}
+    fresh_window = range(20, 32)
+    missing = ["above", "above_right", "above_left", "history_new"]
+    for number in range(64):
+        if number in settings:
+            builder.configure(**settings[number])
+        builder.blocks(1)
+        if number == 8:
+            copy_block(builder, number, (64, -16))
+        wanted = plan.get(number)
+        if number in fresh_window:
+            sign = 1 if builder.order[number][0] == 0 else -1
+            wanted = wanted or "point"
+            if not realize(replay, number, wanted, sign):
+                _, peek = replay.trial(number)
+                fresh = fresh_vectors(replay.engine, peek, sign)
+                if not fresh:
+                    raise RuntimeError("origin: block %d has no vector left to win" % number)
+                builder.registers.append((number, REG_DEFAULT0, encode_default(fresh[0])))
+                give(number, "default0" if wanted == "point" else wanted, sign)
+        elif wanted:
+            give(number, wanted)
+        elif number >= 48 and number in ORIGIN_EXPECTED:
+            origin = ORIGIN_EXPECTED[number][0]
+            if not realize_origin(replay, number, origin, checks.get(number)):
+                raise RuntimeError("origin: block %d cannot be given the origin %03x" % (number, origin))
+        elif number > 8 and missing:
+            for wanted in list(missing):
+                if realize(replay, number, wanted):
+                    missing.remove(wanted)
+                    break
+        replay.commit(number)
+
+    _, traces = model.run_case(builder.case(), keep_traces=True)
+    lines = []
+    shown = {name: [] for name in ORIGIN_CLASSES}
+    for number, trace in enumerate(traces):
+        classes, line = origin_classes(number, trace)
+        lines.append(line)
+        for name in classes:
+            shown[name].append(str(number))
+    absent = [name for name in ORIGIN_CLASSES if not shown[name]]
+    if absent:
+        raise RuntimeError("origin: no block gives the classes %s" % ", ".join(absent))
+    for number, (origin, reason) in sorted(ORIGIN_EXPECTED.items()):
+        if traces[number]["result"]["origin"] != origin:
+            raise RuntimeError("origin: block %d gives %03x, expected %03x (%s)" % (
+                number, traces[number]["result"]["origin"], origin, reason))
+    table = "\n".join("%-26s %s" % (name, " ".join(shown[name])) for name in ORIGIN_CLASSES)
+    expected = "\n".join("block %d: %03x, %s" % (number, origin, reason)
+                         for number, (origin, reason) in sorted(ORIGIN_EXPECTED.items()))
+    return builder, ("Origin of the block winner. A picture of one CTU by 8 block rows whose blocks are copies "
+                     "of the reference that each class of origin needs, with the defaults, lambda and threshold "
+                     "written between blocks. Each class and the blocks that give it:\n\n%s\n\n"
+                     "Expected origin of the directed blocks, from the interface's origin table:\n\n%s\n\n"
+                     "Every block:\n\n%s" % (table, expected, "\n".join(lines)))
+
+
 CASES = {
     "workload": case_workload,
     "edges": case_edges,
@@ -388,6 +713,7 @@
     "abort": case_abort,
     "wide": case_wide,
     "corner": case_corner,
+    "origin": case_origin,
 }
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-21 21:20:26.360628590 +0000
+++ b/model/test_model.py	2026-12-21 22:32:11.590641116 +0000
@@ -133,7 +133,7 @@
         result, _ = engine.search(command, np.zeros((16, 16), dtype=np.int32))
         self.assertEqual(engine.history, [(-16, 0)])
         beats = model.pack_result(0x5A, result)
-        self.assertEqual(beats[0], 0x5A << 56 | 1 << 55 | 0x1FFFF << 26)
+        self.assertEqual(beats[0], 0x5A << 56 | 1 << 55 | 0x1FFFF << 26 | 0x1FF)
         self.assertEqual(beats[1], (0x7FFF << 17) << 32 | 0x7FFF << 17)
         self.assertEqual(beats[2], beats[1])
         self.assertTrue(all(word == 0 for word in engine.vec_ctu[0][:4]))
@@ -156,10 +156,11 @@
         self.assertEqual(result["vector16"], (-32, 0))
         self.assertEqual(result["cost16"], 0)
         self.assertEqual(trace["step"], 1)
+        self.assertEqual(result["origin"], 20 << 4)
 
     def test_pack_round_trip(self):
         result = {"no_vector": False, "map_count": 128, "list_length": 8, "cost16": 0x1234F,
-                  "vector16": (-255, -127),
+                  "vector16": (-255, -127), "origin": 0x15D,
                   "quadrants": [(0x7FFE, (127, 127)), (1, (-1, -1)), (0, (0, -16)), (300, (-16, 0))]}
         beats = model.pack_result(0xC3, result)
         back = model.unpack_result(beats)
@@ -168,6 +169,138 @@
             self.assertEqual(back[key], result[key], key)
 
 
+POINT_OFFSETS = ((0, -1), (-1, 0), (1, 0), (0, 1), (-1, -1), (1, -1), (-1, 1), (1, 1))
+
+ORIGIN_CLASSES = ("no_vector", "left", "above", "above_right", "above_left", "history_new", "history_old",
+                  "default0", "default1", "tie", "above_first_column", "no_point_passes", "point0", "point1",
+                  "point1_after_point0_fails", "point2", "point3", "point4_step1", "point4_step3", "point5_step1",
+                  "point5_step3", "point6_step1", "point6_step3", "point7_step1", "point7_step3")
+
+
+# classes of origin from the beat and the trace alone, without the model's own origin
+def origin_classes(beats, trace):
+    beat0 = beats[0]
+    origin = beat0 & 0x1FF
+    if (beat0 >> 55) & 1:
+        return {"no_vector"} if origin == 0x1FF else set()
+    position = origin >> 4
+    scored = trace["scored"]
+    listed = [entry for entry in scored if not entry.get("point")]
+    winner = scored[trace["block_winner"]]
+    names = {0: "left", 1: "above", 2: "above_right", 3: "above_left", 20: "default0", 21: "default1"}
+    classes = set()
+    if origin & 8:
+        place = origin & 7
+        classes.add("point%d_step%d" % (place, trace["step"]) if place >= 4 else "point%d" % place)
+        if place == 1 and trace["points"][0][1] is not None:
+            classes.add("point1_after_point0_fails")
+        return classes
+    if position in names:
+        classes.add(names[position])
+    elif 4 <= position < 8:
+        classes.add("history_new")
+    elif 16 <= position < 20:
+        classes.add("history_old")
+    lowest = [entry for entry in listed if entry["cost16"] == winner["cost16"]]
+    if len(lowest) > 1 and lowest[0] is winner:
+        classes.add("tie")
+    if position == 1 and trace["command"].bx == 0:
+        classes.add("above_first_column")
+    if all(reason is not None for _, reason in trace["points"]):
+        classes.add("no_point_passes")
+    return classes
+
+
+class Origin(unittest.TestCase):
+    def test_raw_positions(self):
+        names = ["left", "above", "above_right", "above_left"] + ["history%d" % entry for entry in range(16)]
+        names += ["default0", "default1"]
+        self.assertEqual([model.raw_position(name) for name in names], list(range(22)))
+
+    def test_point_keeps_position_of_v0(self):
+        engine = Engine()
+        engine.write_register(model.REG_PICTURE, 1 | 8 << 16)
+        engine.write_register(model.REG_DEFAULT0, model.encode_default((-48, 0)))
+        engine.write_register(model.REG_DEFAULT1, model.encode_default((0, -32)))
+        engine.write_register(model.REG_THRESHOLD, 0x1FFFF)
+        engine.vec_ctu = [[0] * 1024, [0] * 1024]
+        engine.current_ctu = (0, 0)
+        ramp = np.arange(48)[:, None] * 2 + np.arange(128)[None, :]
+        for y in range(48):
+            for bx in range(8):
+                engine.west_beat(16 * bx, y, list(ramp[y, 16 * bx:16 * bx + 16]))
+        engine.previous_command = Command(Command.pack(3, 2, 0))
+        source = ramp[31:47, 15:31].astype(np.int32)
+        result, trace = engine.search(Command(Command.pack(4, 2, 0)), source)
+        self.assertEqual(trace["scored"][trace["v0"]]["vector"], (-48, 0))
+        self.assertEqual(result["vector16"], (-49, -1))
+        self.assertEqual(result["origin"], 20 << 4 | 8 | 4)
+
+    # the origin field of every committed result, against the rules of the specification
+    def test_cases_follow_origin_rules(self):
+        for name in sorted(os.listdir(CASES)):
+            case, expected = model.load_case(os.path.join(CASES, name))
+            _, traces = model.run_case(case, keep_traces=True)
+            for number, (beats, trace) in enumerate(zip(expected, traces)):
+                origin = beats[0] & 0x1FF
+                where = (name, number)
+                if trace["result"]["no_vector"]:
+                    self.assertEqual(origin, 0x1FF, where)
+                    continue
+                scored = trace["scored"]
+                listed = [entry for entry in scored if not entry.get("point")]
+                lowest = min(entry["cost16"] for entry in listed)
+                v0 = next(entry for entry in listed if entry["cost16"] == lowest)
+                kept = [raw for raw, vector, reason in trace["raw"] if reason is None]
+                self.assertEqual(kept[listed.index(v0)], model.position_name(origin >> 4), where)
+                winner = model.unpack_result(beats)["vector16"]
+                if origin & 8:
+                    step = trace["step"] if origin & 4 else 1
+                    offset = POINT_OFFSETS[origin & 7]
+                    wanted = (v0["vector"][0] + step * offset[0], v0["vector"][1] + step * offset[1])
+                    self.assertEqual(winner, wanted, where)
+                    self.assertLess(model.unpack_result(beats)["cost16"], lowest, where)
+                else:
+                    self.assertEqual(origin & 7, 0, where)
+                    self.assertEqual(winner, v0["vector"], where)
+                    self.assertEqual(model.unpack_result(beats)["cost16"], lowest, where)
+
+    # the table of the origin case's README, against the trace
+    def test_origin_case_lists_every_class(self):
+        folder = os.path.join(CASES, "origin")
+        case, expected = model.load_case(folder)
+        _, traces = model.run_case(case, keep_traces=True)
+        with open(os.path.join(folder, "README.txt")) as handle:
+            text = handle.read()
+        listed = {}
+        for line in text.splitlines():
+            fields = line.split()
+            if fields and fields[0] in ORIGIN_CLASSES:
+                listed[fields[0]] = [int(number) for number in fields[1:]]
+        self.assertEqual(sorted(listed), sorted(ORIGIN_CLASSES))
+        for name, numbers in listed.items():
+            self.assertTrue(numbers, name)
+            for number in numbers:
+                self.assertIn(name, origin_classes(expected[number], traces[number]), (name, number))
+        for number, (beats, trace) in enumerate(zip(expected, traces)):
+            for name in origin_classes(beats, trace):
+                self.assertIn(number, listed[name], (name, number))
+
+    # the typed origins of the directed blocks, against the case files and the model, and every class of
+    # origin given by at least one of those blocks
+    def test_origin_case_directed_blocks(self):
+        import make_cases
+        folder = os.path.join(CASES, "origin")
+        case, expected = model.load_case(folder)
+        results, traces = model.run_case(case, keep_traces=True)
+        given = set()
+        for number, (origin, reason) in make_cases.ORIGIN_EXPECTED.items():
+            self.assertEqual(expected[number][0] & 0x1FF, origin, (number, reason))
+            self.assertEqual(results[number][0] & 0x1FF, origin, (number, reason))
+            given |= origin_classes(expected[number], traces[number])
+        self.assertEqual(sorted(set(ORIGIN_CLASSES) - given), [])
+
+
 class Snapshot(unittest.TestCase):
     def test_map_holds_lagged_blocks_of_current_and_left(self):
         import make_cases
