#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

AREA_WIDTH = 256
AREA_HEIGHT = 128
CTU = 128
LIST_DEPTH = 8
HISTORY_DEPTH = 16
EMPTY_COST16 = 0x1FFFF
EMPTY_COSTQ = 0x7FFF
EMPTY_ORIGIN = 0x1FF
UNIT_VALID = 1 << 31

REG_PICTURE = 0x04
REG_LAMBDA = 0x08
REG_THRESHOLD = 0x0C
REG_DEFAULT0 = 0x10
REG_DEFAULT1 = 0x14
REG_SENSOR_CONTROL = 0x24

REGISTER_RESET = {
    REG_PICTURE: (135 << 16) | 30,
    REG_LAMBDA: 4,
    REG_THRESHOLD: 2048,
    REG_DEFAULT0: 0x1F0,
    REG_DEFAULT1: 0xF0 << 16,
    REG_SENSOR_CONTROL: 0x20 << 8,
}

REGISTER_MASK = {
    REG_PICTURE: 0x00FF001F,
    REG_LAMBDA: 0xFF,
    REG_THRESHOLD: 0x1FFFF,
    REG_DEFAULT0: 0x00FF01FF,
    REG_DEFAULT1: 0x00FF01FF,
    REG_SENSOR_CONTROL: 0x3F01,
}

FAULTS = (
    "no_half_clear",
    "keep_all_west",
    "bypass_block_winner",
    "no_corner_register",
    "no_history_clear",
    "threshold_at_equal",
    "ties_to_later",
    "above_right_at_ctu_edge",
    "empty_writes_valid",
    "list_depth_9",
    "config_one_block_late",
    "clear_on_ctu_change_only",
    "empty_inserts_history",
    "defaults_not_paired",
    "defaults_not_in_history",
    "keep_old_picture",
    "old_wait_never_ends",
    "no_picture_hold",
    "old_ctu_ignored",
    "above_right_width_bit3_low",
    "above_store_bit5_low",
    "odd_store_always_enabled",
)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def se_code(value):
    return 2 * value - 1 if value > 0 else -2 * value


def ue_length(code):
    return 2 * ((code + 1).bit_length() - 1) + 1


def vector_bits(vector):
    return ue_length(se_code(vector[0])) + ue_length(se_code(vector[1]))


def decode_default(word):
    return (signed(word & 0x1FF, 9), signed((word >> 16) & 0xFF, 8))


def encode_default(vector):
    return (vector[0] & 0x1FF) | ((vector[1] & 0xFF) << 16)


FIXED_POSITIONS = {"left": 0, "above": 1, "above_right": 2, "above_left": 3, "default0": 20, "default1": 21}


# position of a raw candidate in the raw list of 22, as the origin field gives it
def raw_position(name):
    if name.startswith("history"):
        return 4 + int(name[len("history"):])
    return FIXED_POSITIONS[name]


def position_name(position):
    if 4 <= position < 4 + HISTORY_DEPTH:
        return "history%d" % (position - 4)
    for name, fixed in FIXED_POSITIONS.items():
        if fixed == position:
            return name
    return "none"


def describe_origin(origin):
    if origin == EMPTY_ORIGIN:
        return "none"
    text = position_name(origin >> 4)
    if origin & 8:
        text += " point %d" % (origin & 7)
    return text


def encode_unit(valid, vector):
    word = (vector[0] & 0x1FF) << 8 | (vector[1] & 0xFF)
    return word | UNIT_VALID if valid else word


def decode_unit(word):
    return bool(word >> 31), (signed(word >> 8, 9), signed(word, 8))


def slices(lanes):
    rows = lanes // 16
    result = []
    for half in (0, 8):
        first = 0
        while first < 8:
            count = min(rows, 8 - first)
            result.append((half + first, count))
            first += count
    return result


def bank_of(column, row):
    return (column + 3 * row) % 16, ((row & 0x7F) << 1) | ((column >> 4) & 1)


def quadrant_units(ix, iy, quadrant):
    base_x = 4 * ix + 2 * (quadrant & 1)
    base_y = 4 * iy + 2 * (quadrant >> 1)
    return [(base_x + i, base_y + j) for j in range(2) for i in range(2)]


class Command:
    def __init__(self, word):
        self.word = word
        self.bx = word & 0xFF
        self.by = (word >> 8) & 0xFF
        self.tag = (word >> 16) & 0xFF
        self.new_ctu_row = bool((word >> 24) & 1)
        self.new_picture = bool((word >> 25) & 1)

    @property
    def ctu(self):
        return (self.bx >> 3, self.by >> 3)

    @staticmethod
    def pack(bx, by, tag, new_ctu_row=False, new_picture=False):
        return bx | by << 8 | (tag & 0xFF) << 16 | int(new_ctu_row) << 24 | int(new_picture) << 25


class Config:
    def __init__(self, registers):
        picture = registers[REG_PICTURE]
        self.width_ctus = picture & 0x1F
        self.height_blocks = (picture >> 16) & 0xFF
        self.lambda_ = registers[REG_LAMBDA]
        self.threshold = registers[REG_THRESHOLD]
        self.default0 = decode_default(registers[REG_DEFAULT0])
        self.default1 = decode_default(registers[REG_DEFAULT1])


# block after this one in block order, and (0, 0) after the last block of the picture
def next_position(command, config):
    ix = command.bx & 7
    iy = command.by & 7
    rows_in_ctu = min(8, config.height_blocks - (command.by & ~7))
    if ix != 7:
        return command.bx + 1, command.by
    if iy + 1 < rows_in_ctu:
        return command.bx - 7, command.by + 1
    if (command.bx >> 3) + 1 < config.width_ctus:
        return command.bx + 1, command.by - iy
    if (command.by & ~7) + 8 < config.height_blocks:
        return 0, (command.by & ~7) + 8
    return 0, 0


# the CTU itself or the one left of it in the same CTU row
def current_or_left(ctu, current):
    return current is not None and (ctu == current or (ctu[1] == current[1] and ctu[0] == current[0] - 1))


def map_index(bx, by):
    return (by % 8) * 16 + bx % 16


class Engine:
    def __init__(self, lanes=64, faults=()):
        # old_wait_never_ends_at_N keeps the wait at map index N alone, and searched_clear_inverted_at_N clears
        # the searched bit at index N when a CTU of the other half starts instead of its own
        self.old_waits_kept = set()
        self.searched_clears_inverted = set()
        for name in faults:
            if name.startswith("old_wait_never_ends_at_") and name[23:].isdigit() and int(name[23:]) < 128:
                self.old_waits_kept.add(int(name[23:]))
            elif (name.startswith("searched_clear_inverted_at_") and name[27:].isdigit()
                  and int(name[27:]) < 128):
                self.searched_clears_inverted.add(int(name[27:]))
            elif name not in FAULTS:
                raise ValueError("unknown fault " + name)
        self.lanes = lanes
        self.faults = set(faults)
        self.registers = dict(REGISTER_RESET)
        self.reset_core()

    def reset_core(self):
        self.area = np.zeros((AREA_HEIGHT, AREA_WIDTH), dtype=np.int32)
        self.area_written = np.zeros((AREA_HEIGHT, AREA_WIDTH), dtype=bool)
        self.recon_map = [False] * 128
        self.searched = [False] * 128
        self.old_pending = [False] * 128
        self.old_ctu = None
        self.history = []
        self.vec_ctu = [[None] * 1024 for _ in range(2)]
        self.vec_above = [None] * 1024
        self.corner = None
        self.odd_store_writes = []
        self.current_ctu = None
        self.previous_command = None
        self.previous_block_winner = None
        self.last_winner = None
        self.latched = None

    def write_register(self, address, data):
        if address in REGISTER_MASK:
            self.registers[address] = data & REGISTER_MASK[address]

    # reconstruction

    # a beat of a block that the previous picture searched and had not reconstructed when the next picture
    # started is dropped, and that block's row 15 ends the wait for it
    def west_beat(self, x, y, pixels):
        ctu = (x >> 7, y >> 7)
        ax = x % AREA_WIDTH
        ay = y % AREA_HEIGHT
        index = map_index(x >> 4, y >> 4)
        old = False
        if current_or_left(ctu, self.old_ctu) or "old_ctu_ignored" in self.faults:
            old = self.old_pending[index]
            ends = ay % 16 == 15 and "old_wait_never_ends" not in self.faults
            if ends and index not in self.old_waits_kept:
                self.old_pending[index] = False
        keep = current_or_left(ctu, self.current_ctu) and not old
        if "keep_all_west" in self.faults:
            keep = True
        if not keep:
            return False
        self.area[ay, ax:ax + 16] = pixels
        self.area_written[ay, ax:ax + 16] = True
        if ay % 16 == 15:
            self.recon_map[(ay >> 4) * 16 + (ax >> 4)] = True
        return True

    def clear_half(self, half):
        for row in range(8):
            for column in range(8):
                self.recon_map[row * 16 + half * 8 + column] = False

    # vector store

    def ctu_unit(self, ctu_x, ux, uy):
        return self.vec_ctu[ctu_x & 1][(uy * 8 + (ux >> 2)) * 4 + (ux & 3)]

    def above_unit(self, global_ux):
        return self.vec_above[global_ux]

    def read_neighbors(self, command, config):
        bx, by = command.bx, command.by
        ix, iy = bx & 7, by & 7
        cx = bx >> 3
        neighbors = []

        def stored(name, word):
            if word is None:
                if self.faults:
                    word = 0
                else:
                    raise RuntimeError("block (%d,%d) reads an unwritten %s unit" % (bx, by, name))
            neighbors.append((name, word))

        # left
        if bx > 0:
            if ix > 0:
                word = self.ctu_unit(cx, 4 * ix - 1, 4 * iy + 3)
                previous = self.previous_command
                bypass = (previous is not None and previous.bx == bx - 1 and previous.by == by
                          and not command.new_picture)
                if bypass and "bypass_block_winner" in self.faults and self.previous_block_winner:
                    word = encode_unit(True, self.previous_block_winner)
            else:
                word = self.ctu_unit(cx - 1, 31, 4 * iy + 3)
            stored("left", word)

        # above
        if by > 0:
            if iy > 0:
                word = self.ctu_unit(cx, 4 * ix + 3, 4 * iy - 1)
            else:
                word = self.above_unit(4 * bx + 3)
                if ix == 7:
                    self.corner = word
            stored("above", word)

        # above-right
        edge_ok = not (iy > 0 and ix == 7) or "above_right_at_ctu_edge" in self.faults
        width_ctus = config.width_ctus
        if "above_right_width_bit3_low" in self.faults:
            width_ctus &= ~8
        if by > 0 and bx + 1 < 8 * width_ctus and edge_ok:
            if iy > 0:
                if ix == 7:
                    word = self.ctu_unit(cx + 1, 0, 4 * iy - 1)
                else:
                    word = self.ctu_unit(cx, 4 * ix + 4, 4 * iy - 1)
            elif "above_store_bit5_low" in self.faults:
                word = self.above_unit(4 * ((bx + 1) & ~32))
            else:
                word = self.above_unit(4 * bx + 4)
            stored("above_right", word)

        # above-left
        if bx > 0 and by > 0:
            if iy > 0:
                if ix > 0:
                    word = self.ctu_unit(cx, 4 * ix - 1, 4 * iy - 1)
                else:
                    word = self.ctu_unit(cx - 1, 31, 4 * iy - 1)
            elif ix > 0:
                word = self.above_unit(4 * bx - 1)
            elif "no_corner_register" in self.faults:
                word = self.above_unit(4 * bx - 1)
            else:
                word = self.corner
            stored("above_left", word)

        # the reads are made while the previous block is searched, so its extra writes land only after them
        for index, word in self.odd_store_writes:
            self.vec_ctu[1][index] = word
        self.odd_store_writes = []
        return neighbors

    def write_block_units(self, command, quadrant_winners):
        bx, by = command.bx, command.by
        ix, iy = bx & 7, by & 7
        cx = bx >> 3
        for quadrant in range(4):
            valid, vector = quadrant_winners[quadrant]
            word = encode_unit(valid, vector)
            for ux, uy in quadrant_units(ix, iy, quadrant):
                index = (uy * 8 + (ux >> 2)) * 4 + (ux & 3)
                self.vec_ctu[cx & 1][index] = word
                if "odd_store_always_enabled" in self.faults and cx % 2 == 0:
                    self.odd_store_writes.append((index, word))
                if iy == 7 and uy == 31:
                    self.vec_above[4 * bx + (ux & 3)] = word
                    if "odd_store_always_enabled" in self.faults:
                        self.odd_store_writes.append((4 * bx + (ux & 3), word))

    # candidate rules

    def check_rules(self, command, config, snapshot, vector):
        x = 16 * command.bx
        y = 16 * command.by
        cx, cy = command.ctu
        rx = x + vector[0]
        ry = y + vector[1]
        left_edge = CTU * (cx - 1) if cx > 0 else CTU * cx
        bottom = min(CTU * cy + 127, 16 * config.height_blocks - 1)
        if rx < left_edge or rx + 15 > CTU * cx + 127 or ry < CTU * cy or ry + 15 > bottom:
            return "area"
        for by in range(ry >> 4, ((ry + 15) >> 4) + 1):
            for bx in range(rx >> 4, ((rx + 15) >> 4) + 1):
                if not snapshot[((by % 8) * 16) + (bx % 16)]:
                    return "not reconstructed"
        if abs(vector[0]) < 16 and abs(vector[1]) < 16:
            return "overlap"
        return None

    # scoring

    def score(self, source, command, vector, config):
        x = 16 * command.bx + vector[0]
        y = 16 * command.by + vector[1]
        columns = (x + np.arange(16)) % AREA_WIDTH
        rows = (y + np.arange(16)) % AREA_HEIGHT
        if not self.area_written[np.ix_(rows, columns)].all():
            raise RuntimeError("reference at %r reads unwritten area" % (vector,))
        reference = self.area[np.ix_(rows, columns)]
        difference = np.abs(source - reference)
        quadrant_sad = [0, 0, 0, 0]
        for first, count in slices(self.lanes):
            part = difference[first:first + count]
            top = 0 if first < 8 else 2
            quadrant_sad[top] += int(part[:, :8].sum())
            quadrant_sad[top + 1] += int(part[:, 8:].sum())
        sad16 = sum(quadrant_sad)
        penalty = config.lambda_ * vector_bits(vector)
        return {
            "vector": vector,
            "sad16": sad16,
            "sadq": quadrant_sad,
            "bits": vector_bits(vector),
            "cost16": sad16 + penalty,
            "costq": [sad + penalty for sad in quadrant_sad],
        }

    # one block

    def search(self, command, source):
        trace = {"command": command}

        # the winner latency counts only a block at the position predicted from the previous one
        trace["counted"] = (self.previous_command is not None and self.latched is not None
                            and (command.bx, command.by) == next_position(self.previous_command, self.latched))

        if command.new_ctu_row or command.new_picture:
            if "no_history_clear" not in self.faults:
                self.history = []
            trace["history_cleared"] = True

        new_ctu = (self.previous_command is None or command.new_picture
                   or command.ctu != self.previous_command.ctu)
        if command.new_picture and "keep_old_picture" not in self.faults:
            self.old_pending = [searched and not built for searched, built in zip(self.searched, self.recon_map)]
            self.old_ctu = self.current_ctu
            trace["old_pending"] = sum(self.old_pending)
        if new_ctu:
            kept = {index: self.searched[index] for index in self.searched_clears_inverted}
            for row in range(8):
                for column in range(8):
                    self.searched[row * 16 + (command.ctu[0] & 1) * 8 + column] = False
            for index, value in kept.items():
                self.searched[index] = value and (index >> 3 & 1) == (command.ctu[0] & 1)
        self.searched[map_index(command.bx, command.by)] = True
        if "clear_on_ctu_change_only" in self.faults and self.previous_command is not None:
            new_ctu = command.ctu != self.previous_command.ctu
        if new_ctu:
            if "no_half_clear" not in self.faults:
                self.clear_half(command.ctu[0] & 1)
            trace["cleared_half"] = command.ctu[0] & 1
        self.current_ctu = command.ctu

        if "config_one_block_late" in self.faults and self.latched is not None:
            config = self.latched
            self.latched = Config(self.registers)
        else:
            config = Config(self.registers)
            self.latched = config
        trace["config"] = config

        snapshot = list(self.recon_map)
        map_count = sum(snapshot)
        trace["map_count"] = map_count
        trace["snapshot"] = snapshot

        neighbors = self.read_neighbors(command, config)
        trace["neighbors"] = neighbors
        raw = []
        for name, word in neighbors:
            valid, vector = decode_unit(word)
            if valid:
                raw.append((name, vector))
            else:
                trace.setdefault("invalid_neighbors", []).append(name)
        for index, vector in enumerate(self.history):
            raw.append(("history%d" % index, vector))
        raw.append(("default0", config.default0))
        raw.append(("default1", config.default1))

        list_depth = 9 if "list_depth_9" in self.faults else LIST_DEPTH
        candidates = []
        raw_trace = []
        seen = []
        for name, vector in raw:
            reason = self.check_rules(command, config, snapshot, vector)
            earlier = seen
            if name == "default1" and "defaults_not_paired" in self.faults:
                earlier = [(other, value) for other, value in earlier if other != "default0"]
            if name.startswith("default") and "defaults_not_in_history" in self.faults:
                earlier = [(other, value) for other, value in earlier if not other.startswith("history")]
            if reason is None and vector in [value for _, value in earlier]:
                reason = "repeat"
            seen.append((name, vector))
            if reason is None and len(candidates) >= list_depth:
                reason = "list full"
            if reason is None:
                candidates.append((vector, raw_position(name)))
            raw_trace.append((name, vector, reason))
        trace["raw"] = raw_trace
        trace["history_before"] = list(self.history)

        if not candidates:
            result = {"no_vector": True, "map_count": map_count, "list_length": 0,
                      "cost16": EMPTY_COST16, "vector16": (0, 0), "origin": EMPTY_ORIGIN,
                      "quadrants": [(EMPTY_COSTQ, (0, 0))] * 4}
            valid_empty = "empty_writes_valid" in self.faults and self.last_winner
            fill = self.last_winner if valid_empty else (0, 0)
            self.write_block_units(command, [(bool(valid_empty), fill)] * 4)
            if "empty_inserts_history" in self.faults and self.last_winner:
                self.insert_history(self.last_winner)
            self.previous_block_winner = None
            trace["scored"] = []
            trace["result"] = result
            self.previous_command = command
            trace["history_after"] = list(self.history)
            return result, trace

        scored = []
        for vector, position in candidates:
            entry = self.score(source, command, vector, config)
            entry["position"] = position
            scored.append(entry)
        best = 0
        for index, entry in enumerate(scored):
            if entry["cost16"] < scored[best]["cost16"]:
                best = index
        v0 = scored[best]
        if "threshold_at_equal" in self.faults:
            step = 3 if v0["cost16"] >= config.threshold else 1
        else:
            step = 3 if v0["cost16"] > config.threshold else 1
        trace["v0"] = best
        trace["step"] = step

        offsets = [(0, -1), (-1, 0), (1, 0), (0, 1),
                   (-step, -step), (step, -step), (-step, step), (step, step)]
        points = []
        for place, offset in enumerate(offsets):
            vector = (v0["vector"][0] + offset[0], v0["vector"][1] + offset[1])
            reason = self.check_rules(command, config, snapshot, vector)
            points.append((vector, reason))
            if reason is None:
                entry = self.score(source, command, vector, config)
                entry["point"] = True
                entry["place"] = place
                scored.append(entry)
        trace["points"] = points
        trace["scored"] = scored

        def pick(key):
            chosen = 0
            for index, entry in enumerate(scored):
                if "ties_to_later" in self.faults:
                    if key(entry) <= key(scored[chosen]):
                        chosen = index
                elif key(entry) < key(scored[chosen]):
                    chosen = index
            return chosen

        block_index = pick(lambda entry: entry["cost16"])
        quadrant_index = [pick(lambda entry, q=q: entry["costq"][q]) for q in range(4)]
        trace["block_winner"] = block_index
        trace["quadrant_winners"] = quadrant_index

        # a point that wins keeps the raw position of V0
        if scored[block_index].get("point"):
            origin = v0["position"] << 4 | 8 | scored[block_index]["place"]
        else:
            origin = scored[block_index]["position"] << 4

        winner = scored[block_index]["vector"]
        self.insert_history(winner)
        self.write_block_units(command, [(True, scored[i]["vector"]) for i in quadrant_index])
        self.previous_block_winner = winner
        self.last_winner = winner

        result = {"no_vector": False, "map_count": map_count, "list_length": len(candidates),
                  "cost16": scored[block_index]["cost16"], "vector16": winner, "origin": origin,
                  "quadrants": [(scored[i]["costq"][q], scored[i]["vector"])
                                for q, i in enumerate(quadrant_index)]}
        trace["result"] = result
        trace["history_after"] = list(self.history)
        self.previous_command = command
        return result, trace

    def insert_history(self, vector):
        if vector in self.history:
            self.history.remove(vector)
        self.history.insert(0, vector)
        del self.history[HISTORY_DEPTH:]


def pack_result(tag, result):
    vx, vy = result["vector16"]
    beat0 = (tag << 56 | int(result["no_vector"]) << 55 | result["map_count"] << 47
             | result["list_length"] << 43 | result["cost16"] << 26
             | (vx & 0x1FF) << 17 | (vy & 0xFF) << 9 | result["origin"])
    fields = [cost << 17 | (vector[0] & 0x1FF) << 8 | (vector[1] & 0xFF)
              for cost, vector in result["quadrants"]]
    return [beat0, fields[0] | fields[1] << 32, fields[2] | fields[3] << 32]


def unpack_result(beats):
    beat0 = beats[0]
    result = {
        "tag": beat0 >> 56,
        "no_vector": bool((beat0 >> 55) & 1),
        "map_count": (beat0 >> 47) & 0xFF,
        "list_length": (beat0 >> 43) & 0xF,
        "cost16": (beat0 >> 26) & 0x1FFFF,
        "vector16": (signed(beat0 >> 17, 9), signed(beat0 >> 9, 8)),
        "origin": beat0 & 0x1FF,
        "quadrants": [],
    }
    for beat in beats[1:]:
        for field in (beat & 0xFFFFFFFF, beat >> 32):
            result["quadrants"].append((field >> 17, (signed(field >> 8, 9), signed(field, 8))))
    return result


class Case:
    def __init__(self, registers, commands, source, recon, lag=4, drain=256, during=()):
        self.registers = registers
        self.commands = commands
        self.source = source
        self.recon = recon
        self.lag = lag
        self.drain = drain
        # commands whose writes the testbench makes while the block before is searched
        self.during = set(during)


# first and last command of each run in one CTU; a new picture starts a new run
def ctu_runs(commands):
    visits = []
    for number, command in enumerate(commands):
        if visits and not command.new_picture and command.ctu == commands[visits[-1][0]].ctu:
            visits[-1][1] = number
        else:
            visits.append([number, number])
    return visits


# the last block whose West beats the lag schedule's hold requires before each new_picture command: every
# block of the pictures before the previous one (rule 3 of the interface's section West beats), and every
# block of the previous picture outside its last CTU and the CTU left of it in the same CTU row (rule 2);
# -1 where no block is required
def picture_holds(commands):
    holds = [-1] * len(commands)
    previous = 0
    for number, command in enumerate(commands):
        if number == 0 or not command.new_picture:
            continue
        required = previous - 1
        last = commands[number - 1].ctu
        for block in range(previous, number):
            if not current_or_left(commands[block].ctu, last):
                required = max(required, block)
        holds[number] = required
        previous = number
    return holds


# blocks whose West beats go in before each command: block n-D under a lag D, and under D = 0 every
# block of a CTU run before the second command of that run. Under a lag, a new_picture command that the
# hold requires a later block for takes that block's beats, sent after the result of the block before it
def west_blocks_before(case, commands, hold=True):
    before = {}
    if case.lag == 0:
        for first, last in ctu_runs(commands):
            if first + 1 < len(commands):
                before[first + 1] = list(range(first, last + 1))
    else:
        target = [block + case.lag for block in range(len(commands))]
        for number, required in enumerate(picture_holds(commands) if hold else []):
            for block in range(max(0, number - case.lag + 1), required + 1):
                target[block] = min(target[block], number)
        for block, number in enumerate(target):
            if number < len(commands):
                before.setdefault(number, []).append(block)
    return before


def run_case(case, lanes=64, faults=(), keep_traces=False, inspect=None):
    engine = Engine(lanes, faults)
    writes = {}
    for before, address, data in case.registers:
        writes.setdefault(before, []).append((address, data))
    results = []
    traces = []
    commands = [Command(word) for word in case.commands]
    west_before = west_blocks_before(case, commands, "no_picture_hold" not in faults)
    for number, command in enumerate(commands):
        for west in west_before.get(number, []):
            for row in range(16):
                position, pixels = case.recon[16 * west + row]
                engine.west_beat(position & 0xFFF, position >> 12, pixels)
        for address, data in writes.get(number, []):
            engine.write_register(address, data)
        source = np.array([case.source[16 * number + row] for row in range(16)], dtype=np.int32)
        if inspect is not None:
            inspect(number, engine, command, source)
        result, trace = engine.search(command, source)
        results.append(pack_result(command.tag, result))
        if keep_traces:
            trace["vec_ctu"] = [list(half) for half in engine.vec_ctu]
            trace["vec_above"] = list(engine.vec_above)
            trace["corner"] = engine.corner
            traces.append(trace)
    return results, traces


# case files

def read_hex(path, width):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            for token in line.split():
                if token.startswith("@"):
                    raise ValueError("address marks are not used in %s" % path)
                value = int(token, 16)
                if value >> width:
                    raise ValueError("%s: word %s wider than %d bits" % (path, token, width))
                words.append(value)
    return words


def write_hex(path, words, width, comment=None):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        if comment:
            handle.write("// %s\n" % comment)
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def pixels_to_word(pixels):
    word = 0
    for index, value in enumerate(pixels):
        word |= int(value) << (8 * index)
    return word


def word_to_pixels(word):
    return [(word >> (8 * index)) & 0xFF for index in range(16)]


def load_case(folder):
    counts = read_hex(os.path.join(folder, "counts.hex"), 32)
    if len(counts) != 7:
        raise ValueError("counts.hex holds %d words, 7 expected" % len(counts))
    register_words = read_hex(os.path.join(folder, "registers.hex"), 48)
    commands = read_hex(os.path.join(folder, "commands.hex"), 32)
    source_words = read_hex(os.path.join(folder, "source.hex"), 128)
    recon_words = read_hex(os.path.join(folder, "recon.hex"), 152)
    expected = read_hex(os.path.join(folder, "expected.hex"), 64)
    sizes = [len(register_words), len(commands), len(source_words), len(recon_words), len(expected)]
    if sizes != counts[:5]:
        raise ValueError("counts.hex says %r, files hold %r" % (counts[:5], sizes))

    registers = []
    during = set()
    before = 0
    for word in register_words:
        address = word >> 32
        data = word & 0xFFFFFFFF
        if address & 0x8000:
            before = data
            if address & 0x4000:
                during.add(data)
        else:
            registers.append((before, address, data))
    source = [word_to_pixels(word) for word in source_words]
    recon = [(word >> 128, word_to_pixels(word & ((1 << 128) - 1))) for word in recon_words]
    case = Case(registers, commands, source, recon, counts[5], counts[6], during)
    beats = [expected[i:i + 3] for i in range(0, len(expected), 3)]
    return case, beats


def format_vector(vector):
    return "(%d,%d)" % vector


def print_trace(number, trace, out=sys.stdout):
    command = trace["command"]
    config = trace["config"]
    out.write("block %d  command %08x  (bx %d, by %d) tag %d%s%s\n" % (
        number, command.word, command.bx, command.by, command.tag,
        "  new_ctu_row" if command.new_ctu_row else "",
        "  new_picture" if command.new_picture else ""))
    out.write("config  picture %dx%d  lambda %d  threshold %d  defaults %s %s\n" % (
        config.width_ctus, config.height_blocks, config.lambda_, config.threshold,
        format_vector(config.default0), format_vector(config.default1)))
    if "cleared_half" in trace:
        out.write("map half %d cleared\n" % trace["cleared_half"])
    if "old_pending" in trace:
        out.write("%d blocks of the previous picture still to come\n" % trace["old_pending"])
    out.write("map_count %d\n" % trace["map_count"])
    out.write("history before  %s\n" % " ".join(format_vector(v) for v in trace["history_before"]))
    for name in trace.get("invalid_neighbors", []):
        out.write("raw  %-12s invalid unit, skipped\n" % name)
    for name, vector, reason in trace["raw"]:
        out.write("raw  %-12s %-11s %s\n" % (name, format_vector(vector), reason or "kept"))
    for index, entry in enumerate(trace["scored"]):
        where = "point %d" % entry["place"] if entry.get("point") else position_name(entry["position"])
        out.write("cand %2d %-11s %-11s sad16 %5d bits %2d cost16 %5d  costq %s\n" % (
            index, format_vector(entry["vector"]), where,
            entry["sad16"], entry["bits"], entry["cost16"], " ".join("%5d" % c for c in entry["costq"])))
    if "v0" in trace:
        out.write("v0 %d  step %d\n" % (trace["v0"], trace["step"]))
        for vector, reason in trace["points"]:
            out.write("point %-11s %s\n" % (format_vector(vector), reason or "scored"))
        out.write("winner block %d  quadrants %s\n" % (
            trace["block_winner"], " ".join(str(i) for i in trace["quadrant_winners"])))
    result = trace["result"]
    out.write("result no_vector %d list %d cost16 %d vector %s origin %03x (%s)\n" % (
        result["no_vector"], result["list_length"], result["cost16"], format_vector(result["vector16"]),
        result["origin"], describe_origin(result["origin"])))
    for quadrant, (cost, vector) in enumerate(result["quadrants"]):
        out.write("  quadrant %d cost %d vector %s\n" % (quadrant, cost, format_vector(vector)))
    out.write("history after   %s\n" % " ".join(format_vector(v) for v in trace["history_after"]))


def print_store(trace, out=sys.stdout):
    def show(word):
        if word is None:
            return "    --    "
        valid, vector = decode_unit(word)
        return "%s%-9s" % ("v" if valid else ".", format_vector(vector))

    for half in range(2):
        out.write("u_vec_ctu[%d]\n" % half)
        for uy in range(32):
            out.write("  %2d " % uy + " ".join(show(trace["vec_ctu"][half][uy * 32 + ux]) for ux in range(32)) + "\n")
    used = [i for i, word in enumerate(trace["vec_above"]) if word is not None]
    out.write("u_vec_above units 0..%d\n" % (used[-1] if used else -1))
    for start in range(0, (used[-1] + 1) if used else 0, 32):
        out.write("  %3d " % start + " ".join(show(w) for w in trace["vec_above"][start:start + 32]) + "\n")
    out.write("corner %s\n" % show(trace["corner"]))


def main():
    parser = argparse.ArgumentParser(description="reference model of ibc_search")
    parser.add_argument("case", help="case folder (tests/cases/NAME)")
    parser.add_argument("--block", type=int, action="append", default=[], help="print the trace of this block")
    parser.add_argument("--store", action="store_true", help="with --block, dump the vector store after it")
    parser.add_argument("--summary", action="store_true", help="print one line for every block")
    parser.add_argument("--lanes", type=int, default=64, choices=(48, 64, 80))
    parser.add_argument("--fault", action="append", default=[], choices=FAULTS,
                        help="run with a known fault, to see which results it changes")
    arguments = parser.parse_args()

    case, expected = load_case(arguments.case)
    results, traces = run_case(case, arguments.lanes, arguments.fault, keep_traces=True)
    if arguments.summary:
        for number, trace in enumerate(traces):
            command = trace["command"]
            result = trace["result"]
            print("%4d (%3d,%3d) tag %3d list %d map %3d step %s cost16 %6d vector %-11s origin %03x quadrants %s%s" % (
                number, command.bx, command.by, command.tag, result["list_length"], result["map_count"],
                trace.get("step", "-"), result["cost16"], format_vector(result["vector16"]), result["origin"],
                " ".join(format_vector(vector) for _, vector in result["quadrants"]),
                "" if trace["counted"] else " not counted"))
    for number in arguments.block:
        print_trace(number, traces[number])
        if arguments.store:
            print_store(traces[number])

    mismatches = [n for n, beats in enumerate(results) if beats != expected[n]]
    for number in mismatches[:10]:
        print("block %d differs: model %s expected %s" % (
            number, " ".join("%016x" % b for b in results[number]),
            " ".join("%016x" % b for b in expected[number])))
    print("%s: %d blocks, %d differ from expected.hex" % (arguments.case, len(results), len(mismatches)))
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
