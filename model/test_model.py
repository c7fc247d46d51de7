import copy
import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ibc_model as model
from ibc_model import Command, Config, Engine

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def model_block_order(width_ctus, height_blocks):
    for cy in range((height_blocks + 7) // 8):
        for cx in range(width_ctus):
            for iy in range(min(8, height_blocks - 8 * cy)):
                for ix in range(8):
                    yield 8 * cx + ix, 8 * cy + iy


def engine_at(bx, by, width_ctus=2, height_blocks=16):
    engine = Engine()
    engine.write_register(model.REG_PICTURE, width_ctus | height_blocks << 16)
    command = Command(Command.pack(bx, by, 0))
    return engine, command, Config(engine.registers)


class ExpGolomb(unittest.TestCase):
    def test_lengths(self):
        table = {0: 1, 1: 3, -1: 3, 2: 5, -2: 5, 3: 5, -3: 5, 4: 7, -4: 7, 8: 9, -8: 9,
                 16: 11, -16: 11, 127: 15, -127: 15, -128: 17, -255: 17}
        for value, length in table.items():
            self.assertEqual(model.ue_length(model.se_code(value)), length, value)

    def test_vector_bits(self):
        self.assertEqual(model.vector_bits((-16, 0)), 12)
        self.assertEqual(model.vector_bits((0, -16)), 12)
        self.assertEqual(model.vector_bits((-255, -127)), 32)


class BankMap(unittest.TestCase):
    def test_slices_hit_distinct_banks(self):
        for row in range(128):
            for column in range(32):
                for rows in range(1, 6):
                    banks = set()
                    for r in range(row, row + rows):
                        for c in range(column, column + 3):
                            banks.add(model.bank_of(c % 32, r % 128)[0])
                    self.assertEqual(len(banks), 3 * rows, (row, column, rows))

    def test_address(self):
        self.assertEqual(model.bank_of(0, 0), (0, 0))
        self.assertEqual(model.bank_of(17, 1), (4, 3))
        self.assertEqual(model.bank_of(31, 127), ((31 + 381) % 16, 255))

    def test_slice_rows(self):
        self.assertEqual(model.slices(64), [(0, 4), (4, 4), (8, 4), (12, 4)])
        self.assertEqual(model.slices(48), [(0, 3), (3, 3), (6, 2), (8, 3), (11, 3), (14, 2)])
        self.assertEqual(model.slices(80), [(0, 5), (5, 3), (8, 5), (13, 3)])


class Rules(unittest.TestCase):
    def full_map(self):
        return [True] * 128

    def test_area_edges(self):
        engine, command, config = engine_at(8, 1)
        snapshot = self.full_map()
        self.assertIsNone(engine.check_rules(command, config, snapshot, (-128, 0)))
        self.assertEqual(engine.check_rules(command, config, snapshot, (-129, 0)), "area")
        self.assertEqual(engine.check_rules(command, config, snapshot, (0, -17)), "area")
        self.assertIsNone(engine.check_rules(command, config, snapshot, (0, -16)))
        self.assertIsNone(engine.check_rules(command, config, snapshot, (112, 96)))
        self.assertEqual(engine.check_rules(command, config, snapshot, (113, 0)), "area")
        self.assertEqual(engine.check_rules(command, config, snapshot, (0, 97)), "area")

    def test_first_ctu_has_no_left(self):
        engine, command, config = engine_at(0, 3)
        self.assertEqual(engine.check_rules(command, config, self.full_map(), (-1, -16)), "area")

    def test_picture_bottom(self):
        engine, command, config = engine_at(3, 12, height_blocks=15)
        snapshot = self.full_map()
        self.assertIsNone(engine.check_rules(command, config, snapshot, (16, 32)))
        self.assertEqual(engine.check_rules(command, config, snapshot, (16, 33)), "area")

    def test_overlap(self):
        engine, command, config = engine_at(3, 3)
        snapshot = self.full_map()
        self.assertEqual(engine.check_rules(command, config, snapshot, (15, -15)), "overlap")
        self.assertEqual(engine.check_rules(command, config, snapshot, (-15, 15)), "overlap")
        self.assertIsNone(engine.check_rules(command, config, snapshot, (-16, 15)))
        self.assertIsNone(engine.check_rules(command, config, snapshot, (15, -16)))

    def test_every_touched_block_counts(self):
        engine, command, config = engine_at(3, 3)
        snapshot = self.full_map()
        snapshot[4 * 16 + 1] = False
        self.assertEqual(engine.check_rules(command, config, snapshot, (-31, 17)), "not reconstructed")
        self.assertIsNone(engine.check_rules(command, config, snapshot, (-48, 16)))
        self.assertIsNone(engine.check_rules(command, config, snapshot, (-16, 1)))
        self.assertEqual(engine.check_rules(command, config, snapshot, (-17, 1)), "not reconstructed")

    def test_area_wraps_into_other_half(self):
        engine, command, config = engine_at(16, 0, width_ctus=3)
        snapshot = [False] * 128
        snapshot[15] = True
        self.assertIsNone(engine.check_rules(command, config, snapshot, (-16, 0)))
        self.assertEqual(engine.check_rules(command, config, snapshot, (-17, 0)), "not reconstructed")


class History(unittest.TestCase):
    def test_insert(self):
        engine = Engine()
        for index in range(18):
            engine.insert_history((-16 - index, 0))
        self.assertEqual(len(engine.history), 16)
        self.assertEqual(engine.history[0], (-33, 0))
        self.assertEqual(engine.history[15], (-18, 0))
        engine.insert_history((-20, 0))
        self.assertEqual(engine.history[:3], [(-20, 0), (-33, 0), (-32, 0)])
        self.assertEqual(engine.history[15], (-18, 0))
        self.assertEqual(len(set(engine.history)), 16)

    def test_cleared_by_flags(self):
        for flags in ((True, False), (False, True)):
            engine = Engine()
            engine.vec_above = [0] * 1024
            engine.insert_history((-16, 0))
            engine.search(Command(Command.pack(0, 8, 0, *flags)), np.zeros((16, 16), dtype=np.int32))
            self.assertEqual(engine.history, [])


class Decision(unittest.TestCase):
    def test_empty_list(self):
        engine = Engine()
        engine.insert_history((-16, 0))
        command = Command(Command.pack(0, 0, 0x5A))
        result, _ = engine.search(command, np.zeros((16, 16), dtype=np.int32))
        self.assertEqual(engine.history, [(-16, 0)])
        beats = model.pack_result(0x5A, result)
        self.assertEqual(beats[0], 0x5A << 56 | 1 << 55 | 0x1FFFF << 26 | 0x1FF)
        self.assertEqual(beats[1], (0x7FFF << 17) << 32 | 0x7FFF << 17)
        self.assertEqual(beats[2], beats[1])
        self.assertTrue(all(word == 0 for word in engine.vec_ctu[0][:4]))

    def test_ties_go_to_lower_index(self):
        engine = Engine()
        engine.write_register(model.REG_PICTURE, 2 | 16 << 16)
        engine.write_register(model.REG_DEFAULT0, model.encode_default((-32, 0)))
        engine.write_register(model.REG_DEFAULT1, model.encode_default((0, -32)))
        engine.write_register(model.REG_LAMBDA, 0)
        engine.vec_ctu = [[0] * 1024, [0] * 1024]
        engine.current_ctu = (0, 0)
        for by in range(3):
            for bx in range(8):
                for row in range(16):
                    engine.west_beat(16 * bx, 16 * by + row, [7] * 16)
        engine.previous_command = Command(Command.pack(1, 2, 0))
        result, trace = engine.search(Command(Command.pack(2, 2, 0)), np.full((16, 16), 7, dtype=np.int32))
        self.assertEqual([entry["vector"] for entry in trace["scored"][:2]], [(-32, 0), (0, -32)])
        self.assertEqual(result["vector16"], (-32, 0))
        self.assertEqual(result["cost16"], 0)
        self.assertEqual(trace["step"], 1)
        self.assertEqual(result["origin"], 20 << 4)

    def test_pack_round_trip(self):
        result = {"no_vector": False, "map_count": 128, "list_length": 8, "cost16": 0x1234F,
                  "vector16": (-255, -127), "origin": 0x15D,
                  "quadrants": [(0x7FFE, (127, 127)), (1, (-1, -1)), (0, (0, -16)), (300, (-16, 0))]}
        beats = model.pack_result(0xC3, result)
        back = model.unpack_result(beats)
        self.assertEqual(back["tag"], 0xC3)
        for key in result:
            self.assertEqual(back[key], result[key], key)


POINT_OFFSETS = ((0, -1), (-1, 0), (1, 0), (0, 1), (-1, -1), (1, -1), (-1, 1), (1, 1))

ORIGIN_CLASSES = ("no_vector", "left", "above", "above_right", "above_left", "history_new", "history_old",
                  "default0", "default1", "tie", "above_first_column", "no_point_passes", "point0", "point1",
                  "point1_after_point0_fails", "point2", "point3", "point4_step1", "point4_step3", "point5_step1",
                  "point5_step3", "point6_step1", "point6_step3", "point7_step1", "point7_step3")


# classes of origin from the beat and the trace alone, without the model's own origin
def origin_classes(beats, trace):
    beat0 = beats[0]
    origin = beat0 & 0x1FF
    if (beat0 >> 55) & 1:
        return {"no_vector"} if origin == 0x1FF else set()
    position = origin >> 4
    scored = trace["scored"]
    listed = [entry for entry in scored if not entry.get("point")]
    winner = scored[trace["block_winner"]]
    names = {0: "left", 1: "above", 2: "above_right", 3: "above_left", 20: "default0", 21: "default1"}
    classes = set()
    if origin & 8:
        place = origin & 7
        classes.add("point%d_step%d" % (place, trace["step"]) if place >= 4 else "point%d" % place)
        if place == 1 and trace["points"][0][1] is not None:
            classes.add("point1_after_point0_fails")
        return classes
    if position in names:
        classes.add(names[position])
    elif 4 <= position < 8:
        classes.add("history_new")
    elif 16 <= position < 20:
        classes.add("history_old")
    lowest = [entry for entry in listed if entry["cost16"] == winner["cost16"]]
    if len(lowest) > 1 and lowest[0] is winner:
        classes.add("tie")
    if position == 1 and trace["command"].bx == 0:
        classes.add("above_first_column")
    if all(reason is not None for _, reason in trace["points"]):
        classes.add("no_point_passes")
    return classes


class Origin(unittest.TestCase):
    def test_raw_positions(self):
        names = ["left", "above", "above_right", "above_left"] + ["history%d" % entry for entry in range(16)]
        names += ["default0", "default1"]
        self.assertEqual([model.raw_position(name) for name in names], list(range(22)))

    def test_point_keeps_position_of_v0(self):
        engine = Engine()
        engine.write_register(model.REG_PICTURE, 1 | 8 << 16)
        engine.write_register(model.REG_DEFAULT0, model.encode_default((-48, 0)))
        engine.write_register(model.REG_DEFAULT1, model.encode_default((0, -32)))
        engine.write_register(model.REG_THRESHOLD, 0x1FFFF)
        engine.vec_ctu = [[0] * 1024, [0] * 1024]
        engine.current_ctu = (0, 0)
        ramp = np.arange(48)[:, None] * 2 + np.arange(128)[None, :]
        for y in range(48):
            for bx in range(8):
                engine.west_beat(16 * bx, y, list(ramp[y, 16 * bx:16 * bx + 16]))
        engine.previous_command = Command(Command.pack(3, 2, 0))
        source = ramp[31:47, 15:31].astype(np.int32)
        result, trace = engine.search(Command(Command.pack(4, 2, 0)), source)
        self.assertEqual(trace["scored"][trace["v0"]]["vector"], (-48, 0))
        self.assertEqual(result["vector16"], (-49, -1))
        self.assertEqual(result["origin"], 20 << 4 | 8 | 4)

    # the origin field of every committed result, against the rules of the specification
    def test_cases_follow_origin_rules(self):
        for name in sorted(os.listdir(CASES)):
            case, expected = model.load_case(os.path.join(CASES, name))
            _, traces = model.run_case(case, keep_traces=True)
            for number, (beats, trace) in enumerate(zip(expected, traces)):
                origin = beats[0] & 0x1FF
                where = (name, number)
                if trace["result"]["no_vector"]:
                    self.assertEqual(origin, 0x1FF, where)
                    continue
                scored = trace["scored"]
                listed = [entry for entry in scored if not entry.get("point")]
                lowest = min(entry["cost16"] for entry in listed)
                v0 = next(entry for entry in listed if entry["cost16"] == lowest)
                kept = [raw for raw, vector, reason in trace["raw"] if reason is None]
                self.assertEqual(kept[listed.index(v0)], model.position_name(origin >> 4), where)
                winner = model.unpack_result(beats)["vector16"]
                if origin & 8:
                    step = trace["step"] if origin & 4 else 1
                    offset = POINT_OFFSETS[origin & 7]
                    wanted = (v0["vector"][0] + step * offset[0], v0["vector"][1] + step * offset[1])
                    self.assertEqual(winner, wanted, where)
                    self.assertLess(model.unpack_result(beats)["cost16"], lowest, where)
                else:
                    self.assertEqual(origin & 7, 0, where)
                    self.assertEqual(winner, v0["vector"], where)
                    self.assertEqual(model.unpack_result(beats)["cost16"], lowest, where)

    # the table of the origin case's README, against the trace
    def test_origin_case_lists_every_class(self):
        folder = os.path.join(CASES, "origin")
        case, expected = model.load_case(folder)
        _, traces = model.run_case(case, keep_traces=True)
        with open(os.path.join(folder, "README.txt")) as handle:
            text = handle.read()
        listed = {}
        for line in text.splitlines():
            fields = line.split()
            if fields and fields[0] in ORIGIN_CLASSES:
                listed[fields[0]] = [int(number) for number in fields[1:]]
        self.assertEqual(sorted(listed), sorted(ORIGIN_CLASSES))
        for name, numbers in listed.items():
            self.assertTrue(numbers, name)
            for number in numbers:
                self.assertIn(name, origin_classes(expected[number], traces[number]), (name, number))
        for number, (beats, trace) in enumerate(zip(expected, traces)):
            for name in origin_classes(beats, trace):
                self.assertIn(number, listed[name], (name, number))

    # the typed origins of the directed blocks, against the case files and the model, and every class of
    # origin given by at least one of those blocks
    def test_origin_case_directed_blocks(self):
        import make_cases
        folder = os.path.join(CASES, "origin")
        case, expected = model.load_case(folder)
        results, traces = model.run_case(case, keep_traces=True)
        given = set()
        for number, (origin, reason) in make_cases.ORIGIN_EXPECTED.items():
            self.assertEqual(expected[number][0] & 0x1FF, origin, (number, reason))
            self.assertEqual(results[number][0] & 0x1FF, origin, (number, reason))
            given |= origin_classes(expected[number], traces[number])
        self.assertEqual(sorted(set(ORIGIN_CLASSES) - given), [])


class OldPicture(unittest.TestCase):
    def send_block(self, engine, bx, by, value):
        return [engine.west_beat(16 * bx, 16 * by + row, [value] * 16) for row in range(16)]

    # commands in block order under lag 4, the West beats of block n-4 before command n
    def run_picture(self, engine, positions, value, first=True):
        source = np.zeros((16, 16), dtype=np.int32)
        for number, (bx, by) in enumerate(positions):
            if number >= 4:
                self.send_block(engine, *positions[number - 4], value)
            engine.search(Command(Command.pack(bx, by, 0, new_picture=number == 0 and first)), source)

    # picture A of 13 blocks, then picture B: the beats of A's last three blocks come after B has started, are
    # dropped, and the row 15 of each ends the wait for it, so B's own beats of the same block are kept
    def test_late_beats_are_dropped(self):
        engine = Engine()
        engine.write_register(model.REG_PICTURE, 1 | 8 << 16)
        order = list(model_block_order(1, 8))
        self.run_picture(engine, order[:13], 1)
        self.send_block(engine, *order[9], 1)
        self.run_picture(engine, order[:1], 2)
        late = [model.map_index(bx, by) for bx, by in order[10:13]]
        self.assertEqual([index for index in range(128) if engine.old_pending[index]], late)
        self.assertEqual(self.send_block(engine, 2, 1, 1), [False] * 16)
        self.assertFalse(engine.recon_map[late[0]])
        self.assertFalse(engine.old_pending[late[0]])
        self.assertEqual(self.send_block(engine, 2, 1, 2), [True] * 16)
        self.assertTrue(engine.recon_map[late[0]])
        self.assertTrue(all(self.send_block(engine, 0, 0, 2)))
        self.assertEqual(sum(engine.old_pending), 2)

    # a picture two CTUs wide cut after 10 blocks leaves blocks late in CTU 1 and in CTU 0, left of it
    def test_late_beats_of_the_left_ctu(self):
        engine = Engine()
        engine.write_register(model.REG_PICTURE, 2 | 1 << 16)
        order = list(model_block_order(2, 1))
        self.run_picture(engine, order[:10], 1)
        self.send_block(engine, *order[6], 1)
        self.run_picture(engine, order[:1], 2)
        self.assertEqual(engine.old_ctu, (1, 0))
        self.assertEqual(self.send_block(engine, 7, 0, 1), [False] * 16)
        self.assertEqual(self.send_block(engine, 8, 0, 1), [False] * 16)
        self.assertEqual(self.send_block(engine, 7, 0, 2), [True] * 16)
        self.assertEqual(sum(engine.old_pending), 1)

    # a picture whose beats all went in before the next one leaves nothing to wait for
    def test_whole_picture_leaves_nothing(self):
        engine = Engine()
        engine.write_register(model.REG_PICTURE, 1 | 1 << 16)
        order = list(model_block_order(1, 1))
        self.run_picture(engine, order, 1)
        for position in order[4:]:
            self.send_block(engine, *position, 1)
        self.run_picture(engine, order[:1], 2)
        self.assertEqual(sum(engine.old_pending), 0)
        self.assertTrue(all(self.send_block(engine, 5, 0, 2)))


class Snapshot(unittest.TestCase):
    def test_map_holds_lagged_blocks_of_current_and_left(self):
        import make_cases
        builder, _ = make_cases.case_wide()
        case = builder.case()
        _, traces = model.run_case(case, keep_traces=True)
        commands = [Command(word) for word in case.commands]
        for number, trace in enumerate(traces):
            cx, cy = commands[number].ctu
            expected = set()
            for m in range(number - case.lag + 1):
                holder = commands[m + case.lag - 1].ctu
                block = commands[m]
                keep = block.ctu == holder or (block.ctu[1] == holder[1] and block.ctu[0] == holder[0] - 1)
                if keep and block.ctu in ((cx, cy), (cx - 1, cy)):
                    expected.add(block.by % 8 * 16 + block.bx % 16)
            halves = {cx & 1} | ({(cx - 1) & 1} if cx > 0 else set())
            seen = set()
            for index in range(128):
                if (index % 16) // 8 in halves and trace["snapshot"][index]:
                    seen.add(index)
            self.assertEqual(seen, expected, number)


FAULTS = {
    "no_half_clear": "edges",
    "keep_all_west": "edges",
    "clear_on_ctu_change_only": "abort",
    "bypass_block_winner": "edges",
    "no_corner_register": "corner",
    "no_history_clear": "edges",
    "empty_inserts_history": "edges",
    "empty_writes_valid": "lag1",
    "above_right_at_ctu_edge": "edges",
    "threshold_at_equal": "config",
    "config_one_block_late": "config",
    "ties_to_later": "short",
    "list_depth_9": "reset_values",
    "defaults_not_paired": "config",
    "defaults_not_in_history": "config",
    "keep_old_picture": "late_west",
    "old_wait_never_ends": "late_west",
    "no_picture_hold": "picture_hold",
    "old_ctu_ignored": "late_west",
    "above_right_width_bit3_low": "config",
    "above_store_bit5_low": "wide",
    "odd_store_always_enabled": "wide",
}


class VectorStore(unittest.TestCase):
    def test_neighbors_match_picture_of_units(self):
        for name in ("workload", "edges", "wide", "corner", "abort"):
            case, _ = model.load_case(os.path.join(CASES, name))
            results, traces = model.run_case(case, keep_traces=True)
            units = {}
            for trace, beats in zip(traces, results):
                command = trace["command"]
                config = trace["config"]
                if command.new_picture:
                    units = {}
                x, y = 16 * command.bx, 16 * command.by
                ix, iy = command.bx & 7, command.by & 7
                wanted = []
                if command.bx > 0:
                    wanted.append(("left", (x - 1, y + 15)))
                if command.by > 0:
                    wanted.append(("above", (x + 15, y - 1)))
                    if command.bx + 1 < 8 * config.width_ctus and not (iy > 0 and ix == 7):
                        wanted.append(("above_right", (x + 16, y - 1)))
                    if command.bx > 0:
                        wanted.append(("above_left", (x - 1, y - 1)))
                expected = [(which, units[(px >> 2, py >> 2)]) for which, (px, py) in wanted]
                self.assertEqual(trace["neighbors"], expected, (name, command.bx, command.by))

                result = model.unpack_result(beats)
                for quadrant, (_, vector) in enumerate(result["quadrants"]):
                    word = model.encode_unit(not result["no_vector"], vector)
                    for ux, uy in model.quadrant_units(ix, iy, quadrant):
                        units[(4 * command.bx + ux - 4 * ix, 4 * command.by + uy - 4 * iy)] = word


class LatencyRule(unittest.TestCase):
    def test_next_position(self):
        config = Config({**model.REGISTER_RESET, model.REG_PICTURE: 2 | 12 << 16})
        steps = {(3, 2): (4, 2), (7, 2): (0, 3), (7, 7): (8, 0), (15, 7): (0, 8), (7, 11): (8, 8),
                 (15, 11): (0, 0)}
        for (bx, by), wanted in steps.items():
            self.assertEqual(model.next_position(Command(Command.pack(bx, by, 0)), config), wanted, (bx, by))

    def test_counted_blocks(self):
        for name, skipped in (("paced", [0, 85]), ("abort", [0, 21, 96]), ("workload", [0]), ("edges", [0])):
            folder = os.path.join(CASES, name)
            case, _ = model.load_case(folder)
            _, traces = model.run_case(case, keep_traces=True)
            flags = [int(trace["counted"]) for trace in traces]
            self.assertEqual([number for number, flag in enumerate(flags) if not flag], skipped, name)
            self.assertEqual(model.read_hex(os.path.join(folder, "counted.hex"), 1), flags, name)


class CommittedCases(unittest.TestCase):
    def test_faults_change_results(self):
        loaded = {}
        for fault, name in FAULTS.items():
            if name not in loaded:
                loaded[name] = model.load_case(os.path.join(CASES, name))
            case, expected = loaded[name]
            results, _ = model.run_case(case, faults=[fault])
            self.assertTrue(results != expected, "%s does not show in %s" % (fault, name))


    # a row 15 of an old block ends the wait at its map position; for every position where late_west ends a
    # wait, a wait kept there must change a result, except where no later picture rebuilds the position
    # before the next picture start: the late blocks (2,2) to (4,2) of the second picture, which the third
    # picture of 16 blocks does not reach, (5,6) to (7,6) of the seventh and (5,4) to (7,4) of CTU 1 in the
    # whole picture of 2 CTUs by 5 block rows, both followed by pictures one block row high
    OLD_WAITS_UNTOLD = {34, 35, 36, 77, 78, 79, 101, 102, 103}

    @staticmethod
    def old_waits(name):
        case, expected = model.load_case(os.path.join(CASES, name))
        ended = set()
        west_beat = Engine.west_beat

        def recording(engine, x, y, pixels):
            index = model.map_index(x >> 4, y >> 4)
            if (model.current_or_left((x >> 7, y >> 7), engine.old_ctu) and engine.old_pending[index]
                    and y % 16 == 15):
                ended.add(index)
            return west_beat(engine, x, y, pixels)

        Engine.west_beat = recording
        try:
            model.run_case(case)
        finally:
            Engine.west_beat = west_beat
        told = {index for index in ended
                if model.run_case(case, faults=["old_wait_never_ends_at_%d" % index])[0] != expected}
        return ended, told

    def test_old_waits_told(self):
        ended, told = self.old_waits("late_west")
        self.assertEqual(len(ended), 36)
        self.assertEqual(ended - told, self.OLD_WAITS_UNTOLD)

    # a start of CTU 0 must clear the searched bits of its own half; stale_halves tells each such bit but that
    # of block (0,0), which the middle picture searches again, and that of block (5,7), which no later block
    # reads. A bit of the odd half cleared by the start of CTU 2 shows only where late beats of CTU 1 come
    # after the next picture has reached CTU 1, which no case has
    SEARCHED_UNTOLD = {0, 117}

    def test_searched_halves_told(self):
        case, expected = model.load_case(os.path.join(CASES, "stale_halves"))
        even = {index for index in range(128) if not index & 8}
        told = {index for index in even
                if model.run_case(case, faults=["searched_clear_inverted_at_%d" % index])[0] != expected}
        self.assertEqual(even - told, self.SEARCHED_UNTOLD)

    # the design keeps the old-block record bit by bit, so every map position needs a case that tells it
    def test_old_waits_told_by_all_cases(self):
        told = set()
        for name in sorted(os.listdir(CASES)):
            told |= self.old_waits(name)[1]
        self.assertEqual(told, set(range(128)))

    def test_history_points_into_stale_half(self):
        checker = Engine()
        for name in ("edges", "wide"):
            case, _ = model.load_case(os.path.join(CASES, name))
            _, traces = model.run_case(case, keep_traces=True)
            _, stale = model.run_case(case, faults=["no_half_clear"], keep_traces=True)
            count = 0
            for number, trace in enumerate(traces):
                for source, vector, reason in trace["raw"]:
                    if source.startswith("history") and reason == "not reconstructed":
                        snapshot = stale[number]["snapshot"]
                        if checker.check_rules(trace["command"], trace["config"], snapshot, vector) is None:
                            count += 1
            self.assertGreater(count, 0, name)

    # the testbench makes a marked group of writes while the block before its command is searched, so that
    # block may take them or not, and every result must be the same either way
    def test_writes_during_a_block(self):
        groups = 0
        for name in sorted(os.listdir(CASES)):
            case, expected = model.load_case(os.path.join(CASES, name))
            for number in sorted(case.during):
                moved = copy.copy(case)
                moved.registers = [(before - 1 if before == number else before, address, data)
                                   for before, address, data in case.registers]
                results, _ = model.run_case(moved)
                self.assertEqual(results, expected, "%s, writes before command %d" % (name, number))
                groups += 1
        self.assertGreater(groups, 0)

    def test_cases_match_model(self):
        names = sorted(os.listdir(CASES)) if os.path.isdir(CASES) else []
        self.assertTrue(names, "no cases in tests/cases")
        for name in names:
            folder = os.path.join(CASES, name)
            with open(os.path.join(folder, "README.txt")) as handle:
                self.assertTrue(handle.readline().startswith("Generated by model/make_cases.py"), name)
            case, expected = model.load_case(folder)
            results, _ = model.run_case(case)
            self.assertEqual(results, expected, name)


if __name__ == "__main__":
    unittest.main()
