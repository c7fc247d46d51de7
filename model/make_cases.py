#!/usr/bin/env python3
import argparse
import copy
import os
import random
import shutil

import numpy as np

import ibc_model as model
from ibc_model import (Command, REG_PICTURE, REG_LAMBDA, REG_THRESHOLD, REG_DEFAULT0, REG_DEFAULT1,
                       REG_SENSOR_CONTROL, encode_default)

DRAIN = 256


# picture content

def make_glyphs(rng, count):
    glyphs = []
    for _ in range(count):
        glyph = np.zeros((8, 8), dtype=bool)
        for row in range(1, 7):
            for column in range(1, 7):
                glyph[row, column] = rng.random() < 0.4
        glyphs.append(glyph)
    return glyphs


def paint_text(picture, rng, top, height, glyphs, pitch):
    background = rng.randrange(150, 250)
    foreground = rng.randrange(0, 80)
    picture[top:top + height, :] = background
    words = [[rng.randrange(len(glyphs)) for _ in range(rng.randrange(2, 5))] for _ in range(3)]
    width = picture.shape[1]
    line_top = top + rng.randrange(0, 4)
    previous = None
    while line_top + 8 <= top + height:
        if previous is not None and rng.random() < 0.4:
            picture[line_top:line_top + 8] = picture[previous:previous + 8]
        else:
            x = rng.randrange(0, 12)
            while x + 8 <= width:
                for index in rng.choice(words):
                    if x + 8 > width:
                        break
                    picture[line_top:line_top + 8, x:x + 8] = np.where(glyphs[index], foreground, background)
                    x += 8
                x += 8
        previous = line_top
        line_top += pitch


def paint_icons(picture, rng, top, height, pitch_x, pitch_y):
    background = rng.randrange(40, 200)
    picture[top:top + height, :] = background
    icons = []
    for _ in range(3):
        icon = np.full((14, 14), background, dtype=np.int32)
        for _ in range(5):
            x0, y0 = rng.randrange(0, 10), rng.randrange(0, 10)
            icon[y0:y0 + rng.randrange(2, 6), x0:x0 + rng.randrange(2, 6)] = rng.randrange(0, 256)
        icons.append(icon)
    order = [rng.randrange(3) for _ in range(rng.randrange(1, 4))]
    width = picture.shape[1]
    row = 0
    y = top + rng.randrange(0, 3)
    while y + 14 <= top + height:
        x = rng.randrange(0, pitch_x)
        column = row
        while x + 14 <= width:
            picture[y:y + 14, x:x + 14] = icons[order[column % len(order)]]
            x += pitch_x
            column += 1
        y += pitch_y
        row += 1


def paint_noise(picture, rng, top, height):
    for y in range(top, top + height):
        for x in range(picture.shape[1]):
            picture[y, x] = rng.randrange(256)


def make_picture(seed, width_ctus, height_blocks):
    rng = random.Random(seed)
    height = 16 * height_blocks
    width = 128 * width_ctus
    picture = np.zeros((height, width), dtype=np.int32)
    glyphs = make_glyphs(rng, 10)
    top = 0
    while top < height:
        kind = rng.choice(["text", "text", "icons", "flat", "noise", "copy", "copy", "copy"])
        band = min(rng.choice([16, 24, 32, 40, 48]), height - top)
        if kind == "text":
            paint_text(picture, rng, top, band, glyphs, rng.choice([8, 10, 12, 16]))
        elif kind == "icons":
            paint_icons(picture, rng, top, band, rng.choice([16, 32, 64, 20]), rng.choice([16, 18, 32]))
        elif kind == "flat":
            picture[top:top + band, :] = rng.randrange(256)
        elif kind == "noise":
            paint_noise(picture, rng, top, band)
        elif top >= 16:
            shift_y = rng.choice([value for value in (16, 32, 48, 12, 20, 17) if value <= top])
            shift_x = rng.choice([0, 0, -64, 64, -3, 2, -1, 1, 5, -17, 40])
            for y in range(top, top + band):
                picture[y] = np.roll(picture[y - shift_y], shift_x)
        else:
            picture[top:top + band, :] = rng.randrange(256)
        top += band

    # columns of a second texture so quadrants disagree
    for _ in range(width_ctus * 2):
        x0 = rng.randrange(0, width - 24)
        x1 = x0 + rng.choice([8, 16, 24])
        stripe = rng.randrange(256)
        rows = slice(rng.randrange(0, height // 2), height)
        picture[rows, x0:x1] = np.where(picture[rows, x0:x1] < 128, stripe, picture[rows, x0:x1])
    return picture


def reconstruct(picture, seed):
    rng = np.random.default_rng(seed)
    noise = rng.integers(-1, 2, size=picture.shape) * (rng.random(picture.shape) < 0.3)
    return np.clip(picture + noise, 0, 255).astype(np.int32)


# case building

class Builder:
    def __init__(self, lag=4, salt=0):
        self.lag = lag
        self.salt = salt
        self.registers = []
        self.commands = []
        self.source = []
        self.recon = []
        self.during = set()
        self.picture = None

    def write(self, address, data):
        self.registers.append((len(self.commands), address, data))

    def configure(self, width_ctus=None, height_blocks=None, lambda_=None, threshold=None,
                  default0=None, default1=None, during=False):
        if during:
            self.during.add(len(self.commands))
        if width_ctus is not None:
            self.write(REG_PICTURE, width_ctus | height_blocks << 16)
        if lambda_ is not None:
            self.write(REG_LAMBDA, lambda_)
        if threshold is not None:
            self.write(REG_THRESHOLD, threshold)
        if default0 is not None:
            self.write(REG_DEFAULT0, encode_default(default0))
        if default1 is not None:
            self.write(REG_DEFAULT1, encode_default(default1))

    def new_picture(self, width_ctus, height_blocks, seed, painted=None):
        self.width_ctus = width_ctus
        self.height_blocks = height_blocks
        painted_ctus, painted_blocks = painted or (width_ctus, height_blocks)
        self.picture = make_picture(seed, painted_ctus, painted_blocks)
        self.recon_picture = reconstruct(self.picture, seed + 1)
        self.order = list(block_order(width_ctus, height_blocks))
        self.position = 0

    def blocks(self, count, picture_flags=(False, True)):
        for _ in range(count):
            bx, by = self.order[self.position]
            first = self.position == 0
            new_row = not first and bx == 0 and by % 8 == 0
            if first:
                new_row = picture_flags[0]
            self.add_block(bx, by, new_row, first and picture_flags[1])
            self.position += 1

    def add_block(self, bx, by, new_ctu_row, new_picture):
        tag = (len(self.commands) * 37 + self.salt) & 0xFF
        self.commands.append(Command.pack(bx, by, tag, new_ctu_row, new_picture))
        x, y = 16 * bx, 16 * by
        for row in range(16):
            self.source.append(list(self.picture[y + row, x:x + 16]))
        for row in range(16):
            self.recon.append(((y + row) << 12 | x, list(self.recon_picture[y + row, x:x + 16])))

    def case(self):
        return model.Case(self.registers, self.commands, self.source, self.recon, self.lag, DRAIN, self.during)


def block_order(width_ctus, height_blocks):
    for cy in range((height_blocks + 7) // 8):
        for cx in range(width_ctus):
            for iy in range(8):
                by = 8 * cy + iy
                if by >= height_blocks:
                    break
                for ix in range(8):
                    yield 8 * cx + ix, by


# cases

# the CTU schedule (lag 0) leaves the commands of a CTU free once its reconstruction is in, so the blocks
# after its second run back to back. The narrow second picture finds units of the first one in the above
# store beyond its right edge, which only a wrong picture width reads.
def case_workload():
    builder = Builder(lag=0, salt=1)
    builder.configure(2, 16, 4, 1200, (-32, 0), (0, -32))
    builder.new_picture(2, 16, 101)
    builder.blocks(256)
    builder.configure(1, 9, default0=(-16, 0), default1=(0, -48))
    builder.new_picture(1, 9, 102)
    builder.blocks(72, picture_flags=(False, True))
    return builder, ("Sustained run over a picture of 2 x 2 CTUs (256 x 256), then 72 blocks of a picture one CTU "
                     "wide after a marker that sets the picture size and the defaults. Lag 0: the West beats of "
                     "a CTU go in after its first result and before its second command.")


def case_edges():
    builder = Builder(salt=2)
    builder.configure(2, 15, 3, 900, (-48, 0), (0, -16))
    builder.new_picture(2, 15, 202)
    builder.blocks(240)
    builder.new_picture(2, 15, 203)
    builder.blocks(80, picture_flags=(True, True))
    return builder, ("Picture of 2 CTUs by 240 rows (the second CTU row has 7 block rows), "
                     "then 80 blocks of a second picture with new_picture and new_ctu_row both set.")


def case_config():
    builder = Builder(salt=3)
    builder.configure(1, 4, 4, 1000, (-16, 0), (0, -16))
    builder.write(REG_SENSOR_CONTROL, 0x2501)
    builder.write(REG_SENSOR_CONTROL, 0x1301)
    builder.new_picture(1, 4, 301)
    builder.blocks(8)
    builder.configure(lambda_=0)
    builder.blocks(4)
    builder.configure(lambda_=255, threshold=0)
    builder.blocks(4)
    builder.configure(lambda_=17, threshold=0x1FFFF, default0=(-48, -16), default1=(0x80, 0))
    builder.blocks(6)
    builder.configure(lambda_=1, threshold=300, default0=(-255, -127), default1=(16, 0))
    builder.blocks(10)
    builder.configure(2, 3, 6, 700, (-64, 0), (-8, -16))
    builder.new_picture(2, 3, 302)
    builder.blocks(20)
    builder.configure(default1=(0, -8))
    builder.blocks(4)
    builder.configure(default0=(-80, 0), default1=(-80, 0))
    builder.blocks(8)
    builder.configure(default0=(0, -16), default1=(-16, -16))
    builder.blocks(16)
    set_threshold_at_cost(builder, 50, 80)
    builder.configure(default0=(-16, -16), default1=(-16, -32))
    builder.new_picture(2, 3, 302)
    builder.blocks(20)
    builder.configure(default0=(0, 0), during=True)
    builder.blocks(3)
    check_during_writes(builder)

    # at a width of 8 CTUs the above-right neighbors inside CTU 0 rest on bit 3 of the width alone
    builder.configure(8, 3, 4, 1000, (-16, 0), (0, -16))
    builder.new_picture(8, 3, 303)
    builder.blocks(24)
    return builder, ("Lambda, threshold, defaults and picture size changed between blocks (markers in registers.hex). "
                     "One threshold write equals the cost of V0 of the next block, which must keep the step of 1. "
                     "Two equal defaults, then a default that the history already holds. Then the second picture "
                     "again, whose block (3,2) lists DEFAULT0 (-16,-16) as its eighth entry. DEFAULT0 (0,0) is "
                     "written while that block is searched (marker 0xC000), and the block's result is the same "
                     "with either default. The reference store still holds the picture's first pass at the "
                     "block's own position, so a core that read (0,0) at that list entry would return it. Last, "
                     "the first CTU of a picture 8 CTUs wide by 3 block rows.")



# A write made while the block before its command is searched may reach that block or not, so every result
# must be the same either way. A DEFAULT0 write there must also tell a core that reads the default when the
# list entry is scored rather than when the list is built: the block before lists the old default as its
# eighth and last entry, and the new default, scored in its place, beats every other entry.
def check_during_writes(builder):
    case = builder.case()
    results, traces = model.run_case(case, keep_traces=True)
    for number in sorted(case.during):
        moved = copy.copy(case)
        moved.registers = [(before - 1 if before == number else before, address, data)
                           for before, address, data in case.registers]
        if model.run_case(moved)[0] != results:
            raise RuntimeError("the writes before command %d change a result when block %d takes them"
                               % (number, number - 1))
        defaults = [data for before, address, data in case.registers if before == number and address == REG_DEFAULT0]
        if not defaults:
            continue
        vector = model.decode_default(defaults[-1])
        trace = traces[number - 1]
        kept = [name for name, _, reason in trace["raw"] if reason is None]
        if len(kept) != 8 or kept[-1] != "default0":
            raise RuntimeError("block %d does not list DEFAULT0 as its eighth entry" % (number - 1))
        late = {}

        def inspect(block, engine, command, source):
            if block == number - 1:
                late["cost16"] = engine.score(source, command, vector, trace["config"])["cost16"]

        model.run_case(case, inspect=inspect)
        others = [entry["cost16"] for entry in trace["scored"]
                  if not entry.get("point") and entry["position"] != model.raw_position("default0")]
        if late["cost16"] >= min(others):
            raise RuntimeError("DEFAULT0 %r scored in block %d costs %d, not below the other entries (%d)"
                               % (vector, number - 1, late["cost16"], min(others)))


def set_threshold_at_cost(builder, first, last):
    case = builder.case()
    _, traces = model.run_case(case, keep_traces=True)
    for number in range(first, last):
        trace = traces[number]
        if trace["result"]["no_vector"]:
            continue
        cost = trace["scored"][trace["v0"]]["cost16"]
        trial = sorted(builder.registers + [(number, REG_THRESHOLD, cost)], key=lambda write: write[0])
        case.registers = trial
        results, _ = model.run_case(case)
        changed, _ = model.run_case(case, faults=["threshold_at_equal"])
        if results != changed:
            builder.registers = trial
            return number
    raise RuntimeError("no block in %d..%d tells a threshold equal to the cost" % (first, last))


def case_short():
    builder = Builder(salt=4)
    builder.configure(1, 8, 4, 1500, (-32, 0), (0, -16))
    builder.new_picture(1, 8, 401)
    builder.blocks(40)
    return builder, "40 blocks of one CTU, replayed from the start after a core reset."


# a whole picture first, whose blocks the paced run sends at the pipe's rate from the core reset on, then a
# new_picture block at the predicted position (0, 0), a picture cut short after 21 blocks, and a third
# picture whose first block is not at the predicted position
def case_paced():
    builder = Builder(salt=11)
    builder.configure(1, 8, 4, 1500, (-32, 0), (0, -16))
    builder.new_picture(1, 8, 1101)
    builder.blocks(64)
    builder.new_picture(1, 8, 1102)
    builder.blocks(21)
    builder.new_picture(1, 8, 1103)
    builder.blocks(15)
    return builder, ("A whole picture of one CTU (64 blocks), a picture cut short after 21 blocks, and 15 blocks "
                     "of a third picture. Only blocks 0 and 85 are not at the predicted raster position.")


def case_reset_values():
    builder = Builder(salt=5)

    # only the first CTU is painted because the case stops inside it
    builder.new_picture(30, 135, 501, painted=(1, 8))
    builder.blocks(48)
    return builder, ("No register writes, so the configuration is the reset values "
                     "(picture 30 x 135 block rows, lambda 4, threshold 2048, defaults (-16,0) and (0,-16)). "
                     "48 blocks of the first CTU.")


def case_reg_reset():
    builder = Builder(salt=10)
    builder.configure(2, 16, 9, 700, (-48, 0), (0, -48))
    builder.new_picture(2, 16, 1001)
    builder.blocks(20)
    builder.configure(30, 135, 4, 2048, (-16, 0), (0, -16))
    builder.blocks(44)
    return builder, ("A configuration other than the reset values for 20 blocks, then a marker that writes the "
                     "reset values of all five configuration registers. The register reset run replaces "
                     "those writes with a reset of reg_clk alone.")


def case_lag1():
    builder = Builder(lag=1, salt=6)
    builder.configure(2, 16, 2, 600, (-32, 0), (0, -16))
    builder.new_picture(2, 16, 602)
    builder.blocks(200)
    return builder, ("Lag D = 1, so the previous block is reconstructed when the next list is built. "
                     "Stops after the first block rows of CTU (1,1).")


def case_abort():
    builder = Builder(salt=7)
    builder.configure(2, 8, 4, 1000, (0, -16), (16, 0))
    builder.new_picture(2, 8, 701)
    builder.blocks(21)
    builder.new_picture(2, 8, 702)
    builder.blocks(75)
    builder.new_picture(2, 8, 703)
    builder.blocks(30)
    return builder, ("Pictures cut short: a new_picture command after 21 blocks (inside CTU 0) and after 75 "
                     "blocks (inside CTU 1), so the next command is not the next raster position.")


# five CTUs, so that blocks (31,8) to (38,8) take their above-right units from block x 32 to 39 of the
# above store
def case_wide():
    builder = Builder(salt=8)
    builder.configure(5, 9, 4, 1100, (-64, 16), (0, -24))
    builder.new_picture(5, 9, 801)
    builder.blocks(360)
    copy_above_left(builder, 264)
    copy_above_right(builder, 351, 359)
    return builder, ("Picture of 5 CTUs by 9 block rows: halves taken over from the CTU two back, an odd width "
                     "at the row change, and a last CTU row of one block row. The first of blocks (31,8) to (38,8) "
                     "whose above-right candidate passes its rules is a copy of that reference, so that its "
                     "winner's origin names the above-right neighbor. Block (32,1) is a copy of its above-left "
                     "reference, whose unit shares its word address with the above store word that block (31,7) "
                     "writes.")


# block (32,1) reads the above-left unit from the unit row that block (31,7) also writes to the above store
# at word 31, so a copy of that reference fails when a write to another store lands in the odd CTU store
def copy_above_left(builder, number):
    _, traces = model.run_case(builder.case(), keep_traces=True)
    vector = [vector for name, vector, reason in traces[number]["raw"] if name == "above_left" and reason is None]
    if not vector:
        raise RuntimeError("wide: block %d does not list its above-left candidate" % number)
    copy_block(builder, number, vector[0])
    results, _ = model.run_case(builder.case())
    changed, _ = model.run_case(builder.case(), faults=["odd_store_always_enabled"])
    if results == changed:
        raise RuntimeError("wide: block %d does not tell its above-left unit" % number)


# the first block whose above-right candidate passes its rules is made a copy of that reference, so that it
# wins from the above-right neighbor. The history may hold the same vector, and then only the origin tells
# which unit the list took.
def copy_above_right(builder, first, last):
    _, traces = model.run_case(builder.case(), keep_traces=True)
    for number in range(first, last):
        for name, vector, reason in traces[number]["raw"]:
            if name == "above_right" and reason is None:
                copy_block(builder, number, vector)
                results, _ = model.run_case(builder.case())
                changed, _ = model.run_case(builder.case(), faults=["above_store_bit5_low"])
                if results == changed:
                    raise RuntimeError("wide: block %d does not tell its above-right unit" % number)
                return number
    raise RuntimeError("wide: no block in %d..%d lists its above-right candidate" % (first, last))


def case_corner():
    builder = Builder(salt=9)
    builder.configure(2, 16, 4, 1000, (-64, 0), (0, -16))
    builder.new_picture(2, 16, 901)

    # block (7,7) matches block (2,7) at (-80,0), which DEFAULT0 offers to that block alone. Block (8,8)
    # matches block (3,8) at the same vector and can only reach it through the corner register, so the
    # block row around it is noise and block (7,8) is given its own match at (-64,0).
    picture = builder.picture
    patch = np.array([[random.Random(902 + y).randrange(256) for _ in range(16)] for y in range(16)])
    picture[112:128, 112:128] = patch
    picture[112:128, 32:48] = patch
    paint_noise(picture, random.Random(904), 128, 16)
    picture[128:144, 112:128] = picture[128:144, 48:64]
    picture[128:144, 128:144] = picture[128:144, 48:64]
    builder.recon_picture = reconstruct(picture, 903)

    builder.blocks(63)
    builder.configure(default0=(-80, 0))
    builder.blocks(1)
    builder.configure(default0=(-64, 0))
    builder.blocks(132)
    return builder, ("Picture of 2 x 2 CTUs, stopped after the first blocks of CTU (1,1). Block (7,7) wins (-80,0) "
                     "through DEFAULT0, which is set for that block alone, and block (8,8) can only reach its "
                     "match through the corner register.")


# Pictures cut short inside CTU 0, each followed at once by the next, so that under lag 4 the West beats of
# the last three blocks of a picture arrive after the next picture has started. The pictures keep DEFAULT0
# (0,16), which points at the block row below, so that a block can list it only on map bits of the picture
# before, and each picture is the one before moved up by a block row, so that such references would also
# score well. DEFAULT1 is (-16,16) for the first picture and the first block of the second, as in the fault
# report, and (0,-16) from then on, which gives lists and winners. The second picture and those from the
# fourth on are at least eight blocks longer than the one before, so that they read again the positions of
# the late blocks before them, and the fourth reads again positions that the second searched and the third
# did not; the testbench starts the pictures from the third on while late beats are still on their way to
# the banks. Last, a picture of two CTUs by one block row, cut two blocks into CTU 1, leaves late blocks in
# CTU 1 and in CTU 0 left of it, and the whole picture after it reads those positions again through DEFAULT0
# (-64,0). Then a picture of two CTUs by five block rows, cut after block (3,4) of CTU 1, leaves late blocks
# (1,4) to (3,4) in CTU 1, the map positions of the odd half in block row 4; the whole picture after it
# rebuilds them once each late row 15 has ended the wait there, and reads them through DEFAULT0 (-64,0) from
# blocks (5,4) to (7,4), so a wait that a row 15 did not end there changes their results. Last, a picture of
# 2 CTUs by one block row cut after 10 blocks, a picture one CTU wide with 4 blocks, which leaves the odd half
# and its searched bits of CTU 1 alone, and a whole picture of 2 CTUs by one block row, whose beats in CTU 1
# lie outside the CTU of the picture before, must be kept at the positions that the cut picture left late,
# and are read through DEFAULT0 (-64,0).
LATE_WEST_BLOCKS = (13, 21, 16, 32, 40, 48, 56)


def case_late_west():
    builder = Builder(salt=13)
    builder.configure(1, 8, 4, 2048, (0, 16), (-16, 16))
    tall = make_picture(1301, 1, 8 + len(LATE_WEST_BLOCKS))
    for number, count in enumerate(LATE_WEST_BLOCKS):
        builder.width_ctus = 1
        builder.height_blocks = 8
        builder.picture = tall[16 * number:16 * number + 128].copy()
        builder.recon_picture = reconstruct(builder.picture, 1302 + number)
        builder.order = list(block_order(1, 8))
        builder.position = 0

        # the write waits for every result before it, so it goes after a picture's first block, whose
        # list is empty under either default
        if number == 1:
            builder.blocks(1)
            builder.configure(default1=(0, -16))
            count -= 1
        builder.blocks(count)
    builder.configure(2, 1, default0=(-64, 0), default1=(-48, 0))
    builder.new_picture(2, 1, 1310)
    builder.blocks(10)
    builder.new_picture(2, 1, 1311)
    builder.blocks(16)
    builder.configure(2, 5)
    builder.new_picture(2, 5, 1312)
    builder.blocks(76)
    builder.new_picture(2, 5, 1313)
    builder.blocks(80)
    builder.configure(2, 1)
    builder.new_picture(2, 1, 1314)
    builder.blocks(10)
    builder.configure(1, 1)
    builder.new_picture(1, 1, 1315)
    builder.blocks(4)
    builder.configure(2, 1)
    builder.new_picture(2, 1, 1316)
    builder.blocks(16)
    return builder, ("Seven pictures of one CTU by 8 block rows cut short after %s blocks, each followed at once "
                     "by the next, with DEFAULT0 (0,16) and DEFAULT1 (-16,16), and DEFAULT1 (0,-16) from the second "
                     "block of the second picture. Each picture is the one before moved up by a block row. Then a "
                     "picture of 2 CTUs by one block row cut after 10 blocks, whose late blocks lie in CTU 0 and "
                     "CTU 1, and a whole picture of that size with DEFAULT0 (-64,0) and DEFAULT1 (-48,0). Then a "
                     "picture of 2 CTUs by 5 block rows cut after 76 blocks, whose late blocks (1,4) to (3,4) lie in "
                     "CTU 1, and a whole picture of that size, whose blocks (5,4) to (7,4) of CTU 1 read its own "
                     "blocks at those positions through DEFAULT0. Then a picture of 2 CTUs by one block row cut "
                     "after 10 blocks, a picture of one CTU by one block row with 4 blocks, and a whole picture of 2 "
                     "CTUs by one block row, which rebuilds and reads the positions left late in CTU 1. Under lag "
                     "4 the West beats of the last three blocks of each picture arrive after the next picture has "
                     "started, and the design must drop them."
                     % ", ".join(str(count) for count in LATE_WEST_BLOCKS))


# Pictures that the lag schedule's hold must keep apart (the interface specification, sections West beats and
# Reconstructed map). Picture B has one block and C two, fewer than D-1, so the first commands of C and D
# wait for the late West beats of the picture two back (rule 3): A's blocks (2,1) and (3,1), and B's (0,0).
# D is cut after block (0,8), the first of CTU (0,1), so its late blocks (6,7) and (7,7) lie in the CTU
# above, which is not left of its last CTU, and E's first command waits for them (rule 2). DEFAULT1
# (16,16) lets C's block (1,0) list A's (2,1), and DEFAULT0 (0,80) from E on lets E's blocks (6,2) and
# (7,2) list D's (6,7) and (7,7): without the hold those beats would reach the map of the picture after,
# and the lists would take them.
def case_picture_hold():
    builder = Builder(salt=14)
    builder.configure(1, 9, 4, 1000, (0, -16), (16, 16))
    for seed, count in ((1401, 12), (1402, 1), (1403, 2), (1404, 65)):
        builder.new_picture(1, 9, seed)
        builder.blocks(count)
    builder.configure(default0=(0, 80))
    builder.new_picture(1, 9, 1405)
    builder.blocks(24)
    return builder, ("Five pictures of one CTU by 9 block rows with 12, 1, 2, 65 and 24 blocks, DEFAULT0 (0,-16) "
                     "and DEFAULT1 (16,16), and DEFAULT0 (0,80) from the fifth picture on. The first commands of the "
                     "third and fourth pictures wait for the late West beats of the picture two back, and the fifth "
                     "for those of the fourth picture's blocks (6,7) and (7,7), which lie in the CTU above its last "
                     "CTU (the lag schedule's hold).")


# Under a lag of 64 the last 63 blocks of a picture are late, so three whole pictures end a wait at every map
# position but the first of each half. The first picture, one CTU wide, leaves blocks 1 to 63 of CTU 0 late;
# the second, two CTUs wide, rebuilds them once each late row 15 has ended the wait there, reads each from
# the same place in CTU 1 through DEFAULT0 (-128,0), and leaves blocks 1 to 63 of CTU 1 late; the third,
# three CTUs wide, does the same for CTU 1 from CTU 2. A wait that a row 15 does not end at one of those
# positions changes results.
def case_old_waits():
    builder = Builder(lag=64, salt=15)
    builder.configure(1, 8, 4, 1000, (-128, 0), (0, -16))
    for seed, width in ((1501, 1), (1502, 2), (1503, 3)):
        if width > 1:
            builder.configure(width, 8)
        builder.new_picture(width, 8, seed)
        builder.blocks(64 * width)
    return builder, ("Three whole pictures of 8 block rows, 1, 2 and 3 CTUs wide, under a lag of 64, with DEFAULT0 "
                     "(-128,0) and DEFAULT1 (0,-16). The West beats of the last 63 blocks of the first two pictures "
                     "arrive after the next picture has started and must be dropped, and the next picture rebuilds "
                     "those positions and reads them from the CTU to their right.")


# A CTU's start clears the searched bits of its own half only, so each half must show a bit that a start of
# the other half has to leave alone and one that a start of its own half has to clear. A whole picture
# searches every block of CTU 0, a picture of one block starts CTU 0 again and searches only block (0,0),
# and a whole picture after it must keep its own beats at every other position, which the picture before
# did not search, and reads each one four blocks later through DEFAULT0 (-64,0) or DEFAULT1 (64,-16). The
# same three pictures two CTUs wide, the middle one cut after block (0,0) of CTU 1, do this for CTU 1.
def case_stale_halves():
    builder = Builder(salt=16)
    builder.configure(1, 8, 4, 1000, (-64, 0), (64, -16))
    for seed, count in ((1601, 64), (1602, 1), (1603, 64)):
        builder.new_picture(1, 8, seed)
        builder.blocks(count)
    builder.configure(2, 8)
    for seed, count in ((1604, 128), (1605, 65), (1606, 128)):
        builder.new_picture(2, 8, seed)
        builder.blocks(count)
    return builder, ("Three pictures of one CTU by 8 block rows with 64, 1 and 64 blocks, then three of 2 CTUs by 8 "
                     "block rows with 128, 65 and 128 blocks, with DEFAULT0 (-64,0) and DEFAULT1 (64,-16). The "
                     "middle picture of each three starts the CTU of the half again and searches only its first "
                     "block, so the last picture must keep its own beats at the positions that the first picture "
                     "searched, and reads each one four blocks later.")


# A picture of 17 block rows has a whole CTU row 0, so block (8,0) may take a reference in the block row below
# from the left CTU. Here it is a copy of block (7,1) at DEFAULT0 (-16,16), which a height read as 1 would
# drop. The picture of 33 block rows after it reaches block row 32, where the left neighbor of each block
# comes from the block just finished.
def case_tall():
    builder = Builder(salt=17)
    builder.configure(2, 17, 4, 1000, (-16, 16), (0, -16))
    builder.new_picture(2, 17, 1701)
    builder.blocks(65)
    copy_block(builder, 64, (-16, 16))
    builder.configure(1, 33, default0=(-80, 0))
    builder.new_picture(1, 33, 1702)
    builder.blocks(264)
    return builder, ("A picture of 2 CTUs by 17 block rows cut after block (8,0), which is a copy of block (7,1) at "
                     "DEFAULT0 (-16,16), then a whole picture of one CTU by 33 block rows with DEFAULT0 (-80,0).")


# A late block whose CTU the next picture searches while its rows come in. Under a lag of 12 a picture of one
# block row cut after block (0,0) of CTU 1 leaves all nine of its blocks late, and the rows of that block go in
# while the next picture searches CTU 1. Only its row 15 may end the wait there, so rows 1 to 15 must be dropped
# and its map bit stays clear until the next picture rebuilds the block.
def case_late_current():
    builder = Builder(lag=12, salt=17)
    builder.configure(2, 1, 4, 1000, (-48, 0), (0, -16))
    builder.new_picture(2, 1, 1701)
    builder.blocks(9)
    builder.new_picture(2, 1, 1702)
    builder.blocks(16)
    return builder, ("A picture of 2 CTUs by one block row cut after block (0,0) of CTU 1, then a whole one, under a "
                     "lag of 12, with DEFAULT0 (-48,0) and DEFAULT1 (0,-16). The late rows of block (0,0) of CTU 1 "
                     "arrive while the second picture searches CTU 1 and must be dropped up to their row 15.")


# a picture that varies slowly, so that a reference one or three pixels off a match still scores far
# better than an unrelated one; bilinear between random values every 16 pixels
def make_smooth_picture(seed, width_ctus, height_blocks):
    rng = np.random.default_rng(seed)
    height = 16 * height_blocks
    width = 128 * width_ctus
    grid = rng.integers(0, 256, size=(height // 16 + 2, width // 16 + 2)).astype(float)
    ys = np.arange(height) / 16.0
    xs = np.arange(width) / 16.0
    y0 = ys.astype(int)
    x0 = xs.astype(int)
    wy = (ys - y0)[:, None]
    wx = (xs - x0)[None, :]
    top = grid[np.ix_(y0, x0)] * (1 - wx) + grid[np.ix_(y0, x0 + 1)] * wx
    bottom = grid[np.ix_(y0 + 1, x0)] * (1 - wx) + grid[np.ix_(y0 + 1, x0 + 1)] * wx
    return np.rint(top * (1 - wy) + bottom * wy).astype(np.int32)


POINT_OFFSETS = ((0, -1), (-1, 0), (1, 0), (0, 1), (-1, -1), (1, -1), (-1, 1), (1, 1))

ORIGIN_CLASSES = ("no_vector", "left", "above", "above_right", "above_left", "history_new", "history_old",
                  "default0", "default1", "tie", "above_first_column", "no_point_passes", "point0", "point1",
                  "point1_after_point0_fails", "point2", "point3", "point4_step1", "point4_step3", "point5_step1",
                  "point5_step3", "point6_step1", "point6_step3", "point7_step1", "point7_step3")


# the classes of origin that a block's trace shows, with a line for the case's README
def origin_classes(number, trace):
    command = trace["command"]
    where = "block %d (%d,%d)" % (number, command.bx, command.by)
    result = trace["result"]
    if result["no_vector"]:
        return ["no_vector"], "%s: no_vector, origin 1ff" % where
    origin = result["origin"]
    scored = trace["scored"]
    winner = scored[trace["block_winner"]]
    listed = [entry for entry in scored if not entry.get("point")]
    name = model.position_name(origin >> 4)
    classes = []
    if winner.get("point"):
        place = origin & 7
        if place >= 4:
            classes.append("point%d_step%d" % (place, trace["step"]))
            text = "refinement point %d at d = %d around V0 from %s" % (place, trace["step"], name)
        else:
            classes.append("point%d" % place)
            text = "refinement point %d around V0 from %s" % (place, name)
        if place == 1 and trace["points"][0][1] is not None:
            classes.append("point1_after_point0_fails")
            text += ", point 0 fails (%s)" % trace["points"][0][1]
    else:
        if name.startswith("history"):
            entry = int(name[len("history"):])
            if entry < 4:
                classes.append("history_new")
            elif entry >= 12:
                classes.append("history_old")
            text = "history entry %d" % entry
        else:
            classes.append(name)
            text = name
        lowest = [entry for entry in listed if entry["cost16"] == winner["cost16"]]
        if len(lowest) > 1:
            classes.append("tie")
            text += ", tied in cost16 with %s" % " and ".join(
                model.position_name(entry["position"]) for entry in lowest if entry is not winner)
        if name == "above" and command.bx == 0:
            classes.append("above_first_column")
            text += ", no left neighbor"
        if all(reason is not None for _, reason in trace["points"]):
            classes.append("no_point_passes")
            text += ", every point fails"
    return classes, "%s: %s, origin %03x" % (where, text, origin)


# the model run block by block beside a builder, in the order of model.run_case, so that a block's content
# can be chosen from the candidates that it will see
class Replay:
    def __init__(self, builder):
        self.builder = builder
        self.engine = model.Engine()

    def step(self, engine, number):
        builder = self.builder
        if builder.lag and number >= builder.lag:
            for row in range(16):
                position, pixels = builder.recon[16 * (number - builder.lag) + row]
                engine.west_beat(position & 0xFFF, position >> 12, pixels)
        for before, address, data in builder.registers:
            if before == number:
                engine.write_register(address, data)
        source = np.array(builder.source[16 * number:16 * number + 16], dtype=np.int32)
        return engine.search(Command(builder.commands[number]), source)

    def trial(self, number):
        return self.step(copy.deepcopy(self.engine), number)

    def commit(self, number):
        return self.step(self.engine, number)


def copy_block(builder, number, vector):
    bx, by = builder.order[number]
    x, y = 16 * bx, 16 * by
    builder.picture[y:y + 16, x:x + 16] = builder.picture[y + vector[1]:y + vector[1] + 16,
                                                          x + vector[0]:x + vector[0] + 16]
    for row in range(16):
        builder.source[16 * number + row] = list(builder.picture[y + row, x:x + 16])
        builder.recon[16 * number + row] = ((y + row) << 12 | x, list(builder.picture[y + row, x:x + 16]))


# vectors that the block can use and that no raw candidate holds, nearest first
def fresh_vectors(engine, trace, sign):
    taken = {vector for _, vector, _ in trace["raw"]} | set(engine.history)
    found = []
    for vy in range(0, -129, -8):
        for vx in range(-128, 129, 8):
            vector = (vx, vy)
            if vector in taken or (sign < 0 and vx >= 0) or (sign > 0 and vx < 0):
                continue
            if engine.check_rules(trace["command"], trace["config"], trace["snapshot"], vector) is None:
                found.append(vector)
    return sorted(found, key=lambda vector: (abs(vector[0]) + abs(vector[1]), vector))


# the block's content is copied from the reference that the wanted class needs, and the model must then
# give that class; a target that fails is replaced by the next one. With a sign, the winner must also be
# new to the history and point left (-1) or not (+1).
def realize(replay, number, wanted, sign=0):
    builder = replay.builder
    _, peek = replay.trial(number)
    targets = []
    listed = [entry for entry in peek["scored"] if not entry.get("point")]
    if wanted in ("left", "above", "above_right", "above_left", "default0", "default1"):
        targets = [entry["vector"] for entry in listed if model.position_name(entry["position"]) == wanted]
    elif wanted in ("history_new", "history_old"):
        low, high = (4, 8) if wanted == "history_new" else (16, 20)
        targets = [entry["vector"] for entry in listed if low <= entry["position"] < high]
    elif wanted in ("point", "point_step1", "point_step3"):
        step = 3 if wanted == "point_step3" else 1
        for entry in listed:
            for place in range(0 if wanted == "point" else 4, 8):
                offset = POINT_OFFSETS[place]
                targets.append((entry["vector"][0] + step * offset[0], entry["vector"][1] + step * offset[1]))
    elif wanted == "tie":
        targets = [entry["vector"] for entry in listed]
    for target in targets:
        if replay.engine.check_rules(peek["command"], peek["config"], peek["snapshot"], target):
            continue
        copy_block(builder, number, target)
        result, trace = replay.trial(number)
        classes, _ = origin_classes(number, trace)
        winner = result["vector16"]
        chosen = trace["scored"][trace["block_winner"]]
        if chosen.get("point"):
            classes.append("point")
            if chosen["place"] >= 4:
                classes.append("point_step%d" % trace["step"])
        if wanted not in classes:
            continue
        if sign and (winner in replay.engine.history or (sign < 0) != (winner[0] < 0)):
            continue
        return True
    return False


# the block's content is copied from the list entry at the raw position of the wanted origin, or from the
# refinement point of that entry at the wanted place, and the model must then give exactly that origin
def realize_origin(replay, number, origin, check=None):
    builder = replay.builder
    _, peek = replay.trial(number)

    # the case writes a threshold of 0 or 0x1FFFF around these blocks, so d follows from the threshold alone
    step = 3 if peek["config"].threshold == 0 else 1
    targets = []
    for entry in peek["scored"]:
        if entry.get("point") or entry["position"] != origin >> 4:
            continue
        vector = entry["vector"]
        if origin & 8:
            scale = step if origin & 4 else 1
            offset = POINT_OFFSETS[origin & 7]
            vector = (vector[0] + scale * offset[0], vector[1] + scale * offset[1])
        targets.append(vector)
    for target in targets:
        if replay.engine.check_rules(peek["command"], peek["config"], peek["snapshot"], target):
            continue
        copy_block(builder, number, target)
        result, trace = replay.trial(number)
        if result["origin"] == origin and (origin & 8 == 0 or trace["step"] == step):
            if check is None or check(trace):
                return True
    return False


# expected origin of each directed block, typed from the origin table of the interface: raw position 0 to 3
# the neighbors, 4 + k history entry k, 20 and 21 the defaults, then bit 3 and the place of a winning point.
# The other blocks of the case are held only to the rules by the model's self-check.
ORIGIN_EXPECTED = {
    0: (0x1FF, "no list entry, both defaults leave the picture or are not reconstructed"),
    1: (0x1FF, "no list entry, both defaults leave the picture or are not reconstructed"),
    2: (0x1FF, "no list entry, both defaults leave the picture or are not reconstructed"),
    3: (0x1FF, "no list entry, both defaults leave the picture or are not reconstructed"),
    4: (0x140, "default 0 unrefined, every point fails"),
    5: (0x150, "default 1 unrefined"),
    6: (0x000, "left neighbor unrefined"),
    8: (0x1FF, "no list entry, every valid candidate points left of the picture"),
    9: (0x1FF, "no list entry, every valid candidate points left of the picture"),
    10: (0x1FF, "no list entry, every valid candidate points left of the picture"),
    11: (0x1FF, "no list entry, every valid candidate points left of the picture"),
    12: (0x010, "above neighbor unrefined, tied with default 1 later in the list"),
    13: (0x010, "above neighbor unrefined"),
    14: (0x020, "above-right neighbor unrefined"),
    15: (0x030, "above-left neighbor unrefined"),
    17: (0x040, "history entry 0 unrefined"),
    19: (0x140, "default 0 unrefined"),
    22: (0x0BC, "point 4 at d = 1 around history entry 7"),
    27: (0x00C, "point 4 at d = 3 around the left neighbor"),
    32: (0x100, "history entry 12 unrefined"),
    42: (0x07C, "point 4 at d = 3 around history entry 3"),
    48: (0x010, "above neighbor unrefined in the first column, where no left neighbor exists"),
    49: (0x01B, "point 3 around the above neighbor"),
    50: (0x07F, "point 7 at d = 1 around history entry 3"),
    51: (0x03D, "point 5 at d = 3 around the above-left neighbor"),
    52: (0x02E, "point 6 at d = 3 around the above-right neighbor"),
    53: (0x05F, "point 7 at d = 3 around history entry 1"),
    54: (0x028, "point 0 around the above-right neighbor"),
    55: (0x03A, "point 2 around the above-left neighbor"),
    56: (0x149, "point 1 around default 0, whose reference is on the top row, so point 0 leaves the area"),
    57: (0x009, "point 1 around the left neighbor, on the top row like block 56, so point 0 leaves the area"),
    58: (0x08D, "point 5 at d = 1 around history entry 4"),
    59: (0x03E, "point 6 at d = 1 around the above-left neighbor"),
}


# every block that has a class planned is a copy of the reference that the class needs. Blocks 20 to 31
# win vectors that no earlier block won, all pointing left but that of (0,3), so that at block (0,4), where
# no vector may point left, history entry 12 is the winner (16,-32) of block (3,2). Block (0,1) is made a
# copy of (4,0), which block (4,1) sees at (-64,0) and (0,-16), and lambda 0 makes those two tie.
# Blocks 48 to 59 are built from their expected origin. DEFAULT0 of block (0,7) points at the top row,
# and so does its winner one pixel to the left, which block (1,7) takes as its left neighbor.
def case_origin():
    builder = Builder(salt=12)
    builder.configure(1, 8, 4, 0x1FFFF, (-64, 0), (-48, 0))
    builder.width_ctus = 1
    builder.height_blocks = 8
    builder.picture = make_smooth_picture(1201, 1, 8)
    builder.recon_picture = builder.picture
    builder.order = list(block_order(1, 8))
    builder.position = 0
    replay = Replay(builder)

    def give(number, wanted, sign=0):
        if not realize(replay, number, wanted, sign):
            raise RuntimeError("origin: block %d cannot be given the class %s" % (number, wanted))

    def point_zero_leaves_area(trace):
        return trace["points"][0][1] == "area"

    plan = {4: "default0", 5: "default1", 6: "left", 12: "tie", 19: "default0", 22: "point_step1",
            27: "point_step3", 32: "history_old", 42: "point_step3"}
    settings = {5: {"default0": (-80, 0), "default1": (-72, 0)},
                12: {"lambda_": 0, "default0": (-64, 0), "default1": (0, -16)}, 13: {"lambda_": 4},
                19: {"default0": (16, -32)}, 27: {"threshold": 0}, 28: {"threshold": 0x1FFFF},
                42: {"threshold": 0}, 43: {"threshold": 0x1FFFF}, 51: {"threshold": 0},
                54: {"threshold": 0x1FFFF}, 56: {"default0": (40, -112)}}
    checks = {56: point_zero_leaves_area, 57: point_zero_leaves_area}
    fresh_window = range(20, 32)
    missing = ["above", "above_right", "above_left", "history_new"]
    for number in range(64):
        if number in settings:
            builder.configure(**settings[number])
        builder.blocks(1)
        if number == 8:
            copy_block(builder, number, (64, -16))
        wanted = plan.get(number)
        if number in fresh_window:
            sign = 1 if builder.order[number][0] == 0 else -1
            wanted = wanted or "point"
            if not realize(replay, number, wanted, sign):
                _, peek = replay.trial(number)
                fresh = fresh_vectors(replay.engine, peek, sign)
                if not fresh:
                    raise RuntimeError("origin: block %d has no vector left to win" % number)
                builder.registers.append((number, REG_DEFAULT0, encode_default(fresh[0])))
                give(number, "default0" if wanted == "point" else wanted, sign)
        elif wanted:
            give(number, wanted)
        elif number >= 48 and number in ORIGIN_EXPECTED:
            origin = ORIGIN_EXPECTED[number][0]
            if not realize_origin(replay, number, origin, checks.get(number)):
                raise RuntimeError("origin: block %d cannot be given the origin %03x" % (number, origin))
        elif number > 8 and missing:
            for wanted in list(missing):
                if realize(replay, number, wanted):
                    missing.remove(wanted)
                    break
        replay.commit(number)

    _, traces = model.run_case(builder.case(), keep_traces=True)
    lines = []
    shown = {name: [] for name in ORIGIN_CLASSES}
    for number, trace in enumerate(traces):
        classes, line = origin_classes(number, trace)
        lines.append(line)
        for name in classes:
            shown[name].append(str(number))
    absent = [name for name in ORIGIN_CLASSES if not shown[name]]
    if absent:
        raise RuntimeError("origin: no block gives the classes %s" % ", ".join(absent))
    for number, (origin, reason) in sorted(ORIGIN_EXPECTED.items()):
        if traces[number]["result"]["origin"] != origin:
            raise RuntimeError("origin: block %d gives %03x, expected %03x (%s)" % (
                number, traces[number]["result"]["origin"], origin, reason))
    table = "\n".join("%-26s %s" % (name, " ".join(shown[name])) for name in ORIGIN_CLASSES)
    expected = "\n".join("block %d: %03x, %s" % (number, origin, reason)
                         for number, (origin, reason) in sorted(ORIGIN_EXPECTED.items()))
    return builder, ("Origin of the block winner. A picture of one CTU by 8 block rows whose blocks are copies "
                     "of the reference that each class of origin needs, with the defaults, lambda and threshold "
                     "written between blocks. Each class and the blocks that give it:\n\n%s\n\n"
                     "Expected origin of the directed blocks, from the interface's origin table:\n\n%s\n\n"
                     "Every block:\n\n%s" % (table, expected, "\n".join(lines)))


CASES = {
    "workload": case_workload,
    "edges": case_edges,
    "config": case_config,
    "short": case_short,
    "paced": case_paced,
    "reset_values": case_reset_values,
    "reg_reset": case_reg_reset,
    "lag1": case_lag1,
    "abort": case_abort,
    "wide": case_wide,
    "corner": case_corner,
    "origin": case_origin,
    "late_west": case_late_west,
    "picture_hold": case_picture_hold,
    "old_waits": case_old_waits,
    "stale_halves": case_stale_halves,
    "tall": case_tall,
    "late_current": case_late_current,
}


def register_words(case):
    words = []
    before = 0
    for number, address, data in case.registers:
        if number != before:
            marker = 0xC000 if number in case.during else 0x8000
            words.append(marker << 32 | number)
            before = number
        words.append(address << 32 | data)
    return words


def write_case(folder, name, builder, description):
    case = builder.case()
    results, traces = model.run_case(case, keep_traces=True)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)

    registers = register_words(case)
    commands = case.commands
    source = [model.pixels_to_word(pixels) for pixels in case.source]
    recon = [position << 128 | model.pixels_to_word(pixels) for position, pixels in case.recon]
    expected = [beat for beats in results for beat in beats]
    counts = [len(registers), len(commands), len(source), len(recon), len(expected), case.lag, case.drain]

    model.write_hex(os.path.join(folder, "counts.hex"), counts, 32)
    model.write_hex(os.path.join(folder, "registers.hex"), registers, 48,
                    None if registers else "no register writes")
    model.write_hex(os.path.join(folder, "commands.hex"), commands, 32)
    model.write_hex(os.path.join(folder, "source.hex"), source, 128)
    model.write_hex(os.path.join(folder, "recon.hex"), recon, 152)
    model.write_hex(os.path.join(folder, "expected.hex"), expected, 64)
    model.write_hex(os.path.join(folder, "counted.hex"), [int(trace["counted"]) for trace in traces], 1)
    with open(os.path.join(folder, "README.txt"), "w") as handle:
        handle.write("Generated by model/make_cases.py. Do not edit by hand; run the generator again.\n\n")
        handle.write("%s\n\n" % description)
        handle.write("%d blocks, %d register words, lag D %d, drain W %d.\n" % (
            len(commands), len(registers), case.lag, case.drain))

    loaded, beats = model.load_case(folder)
    again, _ = model.run_case(loaded)
    if again != beats:
        raise RuntimeError("%s: files do not reproduce the model results" % name)
    return case, results, traces


def summary(traces):
    searched = [trace for trace in traces if not trace["result"]["no_vector"]]
    step3 = sum(1 for trace in searched if trace["step"] == 3)
    point = sum(1 for trace in searched if trace["scored"][trace["block_winner"]].get("point"))
    split = sum(1 for trace in searched
                if any(trace["scored"][i]["vector"] != trace["scored"][trace["block_winner"]]["vector"]
                       for i in trace["quadrant_winners"]))
    full = sum(1 for trace in searched if trace["result"]["list_length"] == 8)
    return (len(traces), len(traces) - len(searched), full, len(searched) - step3, step3, point, split)


def main():
    parser = argparse.ArgumentParser(description="write the test cases of ibc_search")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("names", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    print("%-13s %6s %6s %6s %6s %6s %6s %6s" % ("case", "blocks", "empty", "full", "step1", "step3",
                                                  "point", "split"))
    for name in arguments.names:
        builder, description = CASES[name]()
        _, _, traces = write_case(os.path.join(arguments.out, name), name, builder, description)
        print("%-13s %6d %6d %6d %6d %6d %6d %6d" % ((name,) + summary(traces)))


if __name__ == "__main__":
    main()
