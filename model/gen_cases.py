#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : bench stimulus and expected results from the model
# ============================================================================
import os
import random
import sys

import rxeq_model as model

PERIOD_MAX = 136
OS_BEATS_MAX = 64
RECORD_WORDS = 48
PARAM_WORDS = 64
SETTING_ROWS = 64

FLAG_CHECK_OS = 1 << 0
FLAG_EXPECT_NO_OS = 1 << 1
FLAG_CAPTURE = 1 << 2
FLAG_SPARE_ROWS = 1 << 3
FLAG_RANDOM_READY = 1 << 4
FLAG_FULL_WINDOW = 1 << 5

RECORD_ISOLATED_INVALID = 1 << 0

# Capture macro pieces that the bench reads, in order, until one class of window starts is
# left: (row in the slot, high macro, upper 32 bits)
KEY_PIECES = [(0, 0, 0), (63, 1, 1), (0, 0, 1), (0, 1, 0), (0, 1, 1), (63, 0, 0), (32, 0, 0), (32, 1, 1)]


# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------
def skp_block(length, lane):
    return model.SYNC_ORDERED_SET, [model.SYMBOL_SKP] * (length - 4) + [model.SYMBOL_SKP_END, 0x80 | lane, 0x12, 0x34]


def damaged_skp_block(length, lane):
    """A SKP whose SKP_END was damaged on the line to E0h."""
    sync, symbols = skp_block(length, lane)
    return sync, [0xE0 if symbol == model.SYMBOL_SKP_END else symbol for symbol in symbols]


def late_skp_block(end, lane):
    """A 24-symbol SKP with its SKP_END at symbol 21 or 22, past the last place that sets the length."""
    symbols = [model.SYMBOL_SKP] * end + [model.SYMBOL_SKP_END, 0x80 | lane, 0x12]
    return model.SYNC_ORDERED_SET, symbols[:24]


def eieos_block():
    """The EIEOS of 8.0 GT/s: 00h and FFh alternate."""
    return model.SYNC_ORDERED_SET, [0x00, 0xFF] * 8


def eieos16_block():
    """The EIEOS of 16.0 GT/s: two 00h and two FFh alternate, so its first beat is 0000h."""
    return model.SYNC_ORDERED_SET, [0x00, 0x00, 0xFF, 0xFF] * 4


def ts1_fields_of_lane(lane):
    return dict(ec=1 + lane % 3, preset=lane, use_preset=lane % 2, pre=2 * lane + 1, cursor=40 - lane, post=lane + 3)


def ts1_block(lane, sequence):
    f = ts1_fields_of_lane(lane)
    s6 = (f["use_preset"] << 7) | (f["preset"] << 3) | f["ec"]
    return model.SYNC_ORDERED_SET, [model.SYMBOL_TS1, 0x01, lane, sequence, 0x02, 0x00,
                                    s6, f["pre"], f["cursor"], f["post"]] + [0x4A] * 6


def data_block(rng):
    return model.SYNC_DATA, [rng.getrandbits(8) for _ in range(16)]


def zero_block():
    return 0b00, [0] * 16


# ----------------------------------------------------------------------------
# PIPE beats of one period
# ----------------------------------------------------------------------------
def pipe_period(blocks, idle_before):
    """Beats [(valid, sblk, sync, data)]; idle_before maps a block index to its idle cycles."""
    beats = []
    for index, (sync, symbols) in enumerate(blocks):
        beats += [(0, 0, 0, 0)] * idle_before.get(index, 0)
        for k in range(len(symbols) // 2):
            data = symbols[2 * k] | (symbols[2 * k + 1] << 8)
            beats.append((1, int(k == 0), sync if k == 0 else 0, data))
    return beats


def steady_emission(beats):
    """Emitted bits and valid flag of each cycle of a repeating period, once the lane is locked."""
    queue = model.BitQueue()
    runs = []
    for _ in range(4):
        run = []
        for beat in beats:
            run.append(queue.step(*beat))
        runs.append(run)
    if runs[2] != runs[3] or queue.overflows:
        raise ValueError("lane does not settle into the period")
    return runs[3]


# ----------------------------------------------------------------------------
# Channel: line bits through a short ISI channel, 6-bit signed samples
# ----------------------------------------------------------------------------
def channel(emission, taps, noise, seed, invalid_sample):
    bits = [b for cycle_bits, _ in emission for b in cycle_bits]
    count = len(bits)
    rng = random.Random(seed)
    main, post1, post2, pre1 = taps
    samples = []
    for n in range(count):
        level = lambda k: 2 * bits[(n + k) % count] - 1
        value = main * level(0) + post1 * level(-1) + post2 * level(-2) + pre1 * level(1)
        value += rng.gauss(0.0, noise) if noise else 0.0
        samples.append(max(-32, min(31, int(round(value)))))
    adc = []
    for index, (_, valid) in enumerate(emission):
        cycle = samples[16 * index:16 * index + 16] if valid else [invalid_sample] * 16
        adc.append(cycle)
    return adc


def exact_levels(emission, level, invalid_sample):
    adc = []
    for cycle_bits, valid in emission:
        adc.append([level if b else -level for b in cycle_bits] if valid else [invalid_sample] * 16)
    return adc


# ----------------------------------------------------------------------------
# Lane: stimulus, capture words and expectations for every window start
# ----------------------------------------------------------------------------
class Lane:
    def __init__(self, number, beats, adc, emission):
        self.number = number
        self.beats = beats
        self.adc = adc
        self.emission = emission
        self.period = len(beats)
        self.words = [model.capture_word(bits, valid, adc[i]) for i, (bits, valid) in enumerate(emission)]

    def window(self, offset):
        return [self.words[(offset + k) % self.period] for k in range(model.WINDOW_WORDS)]

    def heights(self, settings):
        """Eye heights of every setting for every window start: heights[offset][setting]."""
        samples, bits, valids = [], [], []
        for word in self.words:
            for ui in range(16):
                sample, bit, valid = model.word_ui(word, ui)
                samples.append(sample)
                bits.append(bit)
                valids.append(valid)
        count = len(samples)
        take = [bool(valids[n] and valids[n - 1] and valids[n - 2] and valids[n - 3]) for n in range(count)]
        table = [[None] * model.NUM_SETTINGS for _ in range(self.period)]
        for index, setting in enumerate(settings[:model.NUM_SETTINGS]):
            ones = []
            zeros = []
            for n in range(count):
                y = model.fir_output(samples, bits, n, setting) if take[n] else None
                ones.append(y if y is not None and bits[n] else 1 << 20)
                zeros.append(y if y is not None and not bits[n] else -(1 << 20))
            ones += ones
            zeros += zeros
            for offset in range(self.period):
                first = 16 * offset + 3
                last = 16 * offset + model.WINDOW_UI
                low = min(ones[first:last])
                high = max(zeros[first:last])
                if low == 1 << 20 or high == -(1 << 20):
                    table[offset][index] = (model.EMPTY_HEIGHT, True)
                else:
                    table[offset][index] = (low - high, False)
        return table

    def isolated_invalid(self, offset):
        """A window that holds an invalid cycle after a valid one and then three valid UIs."""
        valid = [self.emission[(offset + k) % self.period][1] for k in range(model.WINDOW_WORDS)]
        return any(valid[k - 1] and not valid[k] and valid[k + 1] for k in range(1, model.WINDOW_WORDS - 1))


# ----------------------------------------------------------------------------
# Settings tables
# ----------------------------------------------------------------------------
def tx_fields(index):
    return dict(preset=index % 11, pre=(3 * index + 1) % 64, cursor=(20 + index) % 64, post=(5 * index + 2) % 64)


def make_settings(taps):
    return [model.Setting(*coef, **tx_fields(index)) for index, coef in enumerate(taps)]


# Setting 0 is the second review's case 3 (64, -16, 0, 0, DFE 0); settings 1 to 3 move the
# -16 tap to UI n-2, n-3 and all three, so that an invalid UI reaches each FIR term. Settings
# 14, 19 and 23 repeat 8, 18 and 18 with other transmitter fields, to make ties in one pass
# and across passes.
EVALUATION_TAPS = [
    (64, -16, 0, 0, 0),
    (64, 0, -16, 0, 0),
    (64, 0, 0, -16, 0),
    (64, -16, -16, -16, 0),
    (64, 0, 0, 0, 0),
    (64, 0, 0, 0, 200),
    (64, 0, 0, 0, 400),
    (64, -8, 0, 0, 200),
    (64, -8, -4, 0, 300),
    (64, -16, 0, 0, 100),
    (64, -24, 0, 0, 0),
    (64, -24, -8, 0, 0),
    (64, -32, -8, 0, 0),
    (48, -16, 0, 0, 200),
    (64, -8, -4, 0, 300),
    (48, -24, -8, -4, 0),
    (32, 0, 0, 0, 300),
    (64, -16, -8, 0, 150),
    (96, -24, -12, 0, 0),
    (96, -24, -12, 0, 0),
    (64, 16, 0, 0, 0),
    (64, 32, 8, 0, 0),
    (64, 0, 0, 0, -300),
    (96, -24, -12, 0, 0),
    (16, 0, 0, 0, 0),
    (64, 0, 16, 16, 0),
    (-64, 0, 0, 0, 0),
    (64, -16, -8, -4, 100),
]

# Every real setting closes the eye: an inverted main tap. Settings 28 to 31 exist only as
# settings macro rows with an open eye, which an engine past setting 27 would find.
CLOSED_TAPS = [(-(8 + 2 * (index // 2)), -4 * (index % 3), 0, 0, -(index % 4) * 20) for index in range(28)]
SPARE_TAPS = [(96, -24, -8, 0, 100)] * 4


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def workload_blocks(lane, rng):
    blocks = [skp_block(16, lane), ts1_block(lane, 1), ts1_block(lane, 2)]
    blocks += [data_block(rng) for _ in range(5)]
    blocks += [eieos_block(), ts1_block(lane, 9)]
    blocks += [data_block(rng) for _ in range(6)]
    return blocks


# Lanes whose 16-symbol SKP has a damaged SKP_END, so that the TS1 after it cuts it short;
# the SKP still starts with AAh on every lane, so the lanes stay aligned. The late SKP has its
# SKP_END at symbol 21 on even lanes and 22 on odd lanes.
DAMAGED_SKP_LANES = (1, 3, 6)


def deskew_blocks(lane):
    if lane in DAMAGED_SKP_LANES:
        skp16 = damaged_skp_block(16, lane)
    else:
        skp16 = skp_block(16, lane)
    blocks = [skp_block(24, lane)] + [ts1_block(lane, 1 + k) for k in range(3)]
    blocks += [skp16] + [ts1_block(lane, 4 + k) for k in range(3)]
    blocks += [late_skp_block(21 + lane % 2, lane)] + [ts1_block(lane, 7 + k) for k in range(3)]
    blocks += [skp_block(8, lane)] + [ts1_block(lane, 10 + k) for k in range(3)]
    return blocks


# One SKP and one 16.0 GT/s EIEOS a period, four and twelve blocks apart; the rest are TS1s
# with their own sequence numbers and data blocks, so that every lost ordered set shows
def search_blocks(lane, rng):
    blocks = [skp_block(16, lane), ts1_block(lane, 1), ts1_block(lane, 2), data_block(rng)]
    blocks += [eieos16_block()] + [ts1_block(lane, 3 + k) for k in range(4)]
    blocks += [data_block(rng), ts1_block(lane, 7), ts1_block(lane, 8), data_block(rng)]
    blocks += [ts1_block(lane, 9), ts1_block(lane, 10), data_block(rng)]
    return blocks


def normal_lane(lane, seed, taps, noise, blocks_of=workload_blocks):
    rng = random.Random(seed)
    blocks = blocks_of(lane, rng)
    beats = pipe_period(blocks, {0: 1, 8: 1})
    emission = steady_emission(beats)
    adc = channel(emission, taps, noise, seed + 1, 0)
    return Lane(lane, beats, adc, emission), blocks


LANE_TAPS = [
    (16, 3, 1, 0), (15, 5, 1, 1), (16, 7, 2, 0), (14, 2, 0, 1),
    (16, 9, 3, 1), (15, 4, 2, 0), (16, 6, 1, 1), (14, 8, 2, 1),
]
LANE_NOISE = [0.8, 1.0, 0.8, 1.2, 0.8, 1.0, 0.9, 1.1]


def case_workload(seed):
    lanes = [normal_lane(lane, seed + 17 * lane, LANE_TAPS[lane], LANE_NOISE[lane])[0] for lane in range(8)]
    return dict(lanes=lanes, settings=make_settings(EVALUATION_TAPS), lane_on=0xFF,
                flags=FLAG_CHECK_OS | FLAG_CAPTURE | FLAG_FULL_WINDOW, full_window_lane=5,
                delay=[0, 1, 0, 2, 1, 0, 2, 1], phase_ps=[0, 130, 260, 390, 520, 650, 780, 910],
                rx_fs=[999700 + 10 * lane for lane in range(8)], rate=1, threshold=1300)


def case_rate8(seed):
    lanes = [normal_lane(lane, seed + 29 * lane, LANE_TAPS[(lane + 3) % 8], LANE_NOISE[lane])[0] for lane in range(8)]
    return dict(lanes=lanes, settings=make_settings(EVALUATION_TAPS), lane_on=0b10100101,
                flags=FLAG_CHECK_OS | FLAG_CAPTURE | FLAG_RANDOM_READY,
                delay=[0, 0, 1, 0, 0, 0, 0, 1], phase_ps=[0, 250, 500, 750, 1000, 1250, 1500, 1750],
                rx_fs=[1999400 + 20 * lane for lane in range(8)], rate=0)


def case_empty(seed):
    lanes = []
    for lane in range(8):
        if lane == 1:
            blocks = [zero_block() for _ in range(16)]
            beats = pipe_period(blocks, {0: 1, 8: 1})
            emission = steady_emission(beats)
            lanes.append(Lane(lane, beats, exact_levels(emission, 20, 0), emission))
        elif lane == 4:
            beats = [(0, 0, 0, 0)] * 130
            emission = [([0] * 16, False)] * 130
            lanes.append(Lane(lane, beats, [[0] * 16] * 130, emission))
        elif lane == 6:
            rng = random.Random(seed + 6)
            blocks = workload_blocks(lane, rng)
            beats = pipe_period(blocks, {0: 1, 8: 2})
            emission = steady_emission(beats)
            lanes.append(Lane(lane, beats, exact_levels(emission, 20, 31), emission))
        else:
            lanes.append(normal_lane(lane, seed + 31 * lane, LANE_TAPS[lane], LANE_NOISE[lane])[0])
    return dict(lanes=lanes, settings=make_settings(EVALUATION_TAPS), lane_on=0xFF, flags=FLAG_CAPTURE | FLAG_EXPECT_NO_OS,
                delay=[0] * 8, phase_ps=[0, 300, 600, 100, 400, 700, 200, 500],
                rx_fs=[999700 + 30 * lane for lane in range(8)], rate=1, aim=(6, 40),
                isolated=1 << 6)


def case_deskew(seed):
    lanes = [normal_lane(lane, seed + lane, LANE_TAPS[lane], LANE_NOISE[lane],
                         blocks_of=lambda lane, rng: deskew_blocks(lane))[0] for lane in range(8)]
    # 80 UI of skew is five beats; 120 UI is seven beats and half a cycle of clock phase
    return dict(lanes=lanes, settings=make_settings(EVALUATION_TAPS), lane_on=0xFF, flags=FLAG_CHECK_OS,
                delay=[0, 2, 1, 5, 0, 3, 7, 4], phase_ps=[0, 100, 200, 0, 300, 150, 500, 50],
                rx_fs=[999700 + 5 * lane for lane in range(8)], rate=1)


# Loaded by the deskew run after the deskew case, on the deskew case's clocks and skew
def case_search(seed):
    lanes = [normal_lane(lane, seed + lane, LANE_TAPS[lane], LANE_NOISE[lane], blocks_of=search_blocks)[0]
             for lane in range(8)]
    return dict(lanes=lanes, settings=make_settings(EVALUATION_TAPS), lane_on=0xFF, flags=FLAG_CHECK_OS,
                delay=[0, 2, 1, 5, 0, 3, 7, 4], phase_ps=[0, 100, 200, 0, 300, 150, 500, 50],
                rx_fs=[999700 + 5 * lane for lane in range(8)], rate=1)


def case_engines(seed):
    lanes = [normal_lane(lane, seed + 13 * lane, LANE_TAPS[lane], LANE_NOISE[lane])[0] for lane in range(8)]
    return dict(lanes=lanes, settings=make_settings(CLOSED_TAPS + SPARE_TAPS), lane_on=0xFF,
                flags=FLAG_CAPTURE | FLAG_SPARE_ROWS, delay=[0, 1, 0, 1, 0, 1, 0, 1],
                phase_ps=[0, 110, 220, 330, 440, 550, 660, 770], rx_fs=[999700 + 10 * lane for lane in range(8)], rate=1,
                threshold=0)


CASES = {
    "workload": (case_workload, 101),
    "empty": (case_empty, 202),
    "rate8": (case_rate8, 303),
    "deskew": (case_deskew, 404),
    "engines": (case_engines, 505),
    "search": (case_search, 606),
}


# ----------------------------------------------------------------------------
# Expectations
# ----------------------------------------------------------------------------
def choose_threshold(best_heights):
    """A threshold between the lanes' best heights, so that both request kinds occur."""
    ordered = sorted(set(best_heights))
    middle = len(ordered) // 2
    return (ordered[middle - 1] + ordered[middle] + 1) // 2


def expectations(case):
    settings = case["settings"]
    tables = [lane.heights(settings) for lane in case["lanes"]]
    if "threshold" not in case:
        best = []
        for lane, table in zip(case["lanes"], tables):
            if not case["lane_on"] >> lane.number & 1:
                continue
            lane_best = [max(h for h, e in row if not e) for row in table if not all(e for _, e in row)]
            if lane_best and min(lane_best) == max(lane_best):
                best.append(lane_best[0])
            elif lane_best:
                best.append((min(lane_best) + max(lane_best)) // 2)
        case["threshold"] = choose_threshold(best)
    records = []
    for lane, table in zip(case["lanes"], tables):
        lane_records = []
        for offset in range(lane.period):
            heights = [h for h, _ in table[offset]]
            empties = [e for _, e in table[offset]]
            index, kind = model.choose(heights, empties, case["threshold"])
            request = model.coefficient_request(lane.number, kind, index, settings)
            words = lane.window(offset)
            flags = RECORD_ISOLATED_INVALID if lane.isolated_invalid(offset) else 0
            pieces = []
            masks = []
            for row, high, upper in KEY_PIECES:
                shift = 64 * high + 32 * upper
                pieces.append((words[row] >> shift) & 0xFFFFFFFF)
                masks.append((model.word_valid_mask(words[row]) >> shift) & 0xFFFFFFFF)
            record = pieces + masks + [request, flags, 0, 0]
            record += [model.result_row(h, e) for h, e in table[offset]]
            lane_records.append((record, index, kind, heights))
        records.append(lane_records)
    return records


def classify(case, records):
    """Number the classes of window starts that expect the same results, and make sure that
    the key pieces tell every two classes apart."""
    pieces = len(KEY_PIECES)
    for lane, lane_records in zip(case["lanes"], records):
        classes = {}
        for offset in range(lane.period):
            record = lane_records[offset][0]
            outcome = tuple(record[2 * pieces:2 * pieces + 2] + record[2 * pieces + 4:])
            record[2 * pieces + 2] = classes.setdefault(outcome, offset)
        for a in range(lane.period):
            for b in range(a + 1, lane.period):
                ra, rb = lane_records[a][0], lane_records[b][0]
                alike = all((ra[k] & ra[pieces + k]) == (rb[k] & ra[pieces + k]) for k in range(pieces))
                if alike and ra[2 * pieces + 2] != rb[2 * pieces + 2]:
                    raise ValueError("lane %d: window starts %d and %d look alike" % (lane.number, a, b))


def spot_check(case, records):
    """The window-by-window engine of the model agrees with the tabulated heights."""
    for lane, lane_records in zip(case["lanes"], records):
        for offset in (0, lane.period // 3, lane.period - 1):
            words = lane.window(offset)
            for index in (0, 3, 17, 27):
                height, empty = model.eye_height(words, case["settings"][index])
                if lane_records[offset][0][2 * len(KEY_PIECES) + 4 + index] != model.result_row(height, empty):
                    raise ValueError("lane %d start %d setting %d disagrees" % (lane.number, offset, index))


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def write_hex(path, header, width_digits, values):
    with open(path, "w") as handle:
        handle.write("// %s\n" % header)
        for value in values:
            handle.write("%0*x\n" % (width_digits, value))


def os_expectation(lane):
    """Expected os_ beats of one period: {removed[139:136], first_set, first, last, nsym[4:0], data[127:0]}.

    removed counts the sets cut short just before this set, which leave no beat. first_set
    marks a set that may be a lane's first after alignment: an alignment start, or the set
    after a removed one."""
    beats = [(sblk, sync, data) for valid, sblk, sync, data in lane.beats if valid]
    sets = model.ordered_sets(beats)
    if sets and not sets[-1][2]:
        raise ValueError("lane %d: the last ordered set of the period is cut short, which the bench cannot count"
                         % lane.number)
    entries = []
    removed = 0
    after_alignment = False
    for _, symbols, whole in sets:
        align = model.is_alignment_start(symbols)
        if not whole:
            removed += 1
            after_alignment = after_alignment or align
            continue
        if removed > 15:
            raise ValueError("lane %d: more than 15 sets in a row cut short" % lane.number)
        first_set = align or after_alignment
        for k, (data, nsym, last) in enumerate(model.os_beats(symbols)):
            entries.append((removed << 136) | (int(first_set and k == 0) << 135) | (int(k == 0) << 134)
                           | (int(last) << 133) | ((nsym & 0x1F) << 128) | data)
        removed = 0
        after_alignment = False
    return entries


def ts1_register(lane):
    beats = [(sblk, sync, data) for valid, sblk, sync, data in lane.beats if valid]
    fields = [model.ts1_fields(symbols) for _, symbols, whole in model.ordered_sets(beats)
              if whole and symbols[0] == model.SYMBOL_TS1]
    if not fields:
        return 0
    if len(set(fields)) != 1:
        raise ValueError("lane %d sends TS1s with different fields" % lane.number)
    return (1 << 31) | fields[0]


def generate(name, outdir, command):
    build, seed = CASES[name]
    case = build(seed)
    capture = case["flags"] & FLAG_CAPTURE
    records = expectations(case) if capture else None
    if capture:
        classify(case, records)
        spot_check(case, records)
    header = "generated by model/gen_cases.py (%s), do not edit" % command
    lanes = case["lanes"]

    params = [0] * PARAM_WORDS
    params[0] = case["rate"]
    params[1] = case.get("threshold", 0) & 0x1FFFF
    params[2] = case["lane_on"]
    aim_lane, aim_phase = case.get("aim", (0, 0))
    params[4] = aim_lane
    params[5] = aim_phase
    params[6] = case.get("isolated", 0)
    params[7] = case["flags"]
    params[56] = case.get("full_window_lane", 0)
    os_lists = [os_expectation(lane) for lane in lanes]
    for lane in range(8):
        params[8 + lane] = case["delay"][lane]
        params[16 + lane] = len(os_lists[lane])
        params[24 + lane] = ts1_register(lanes[lane])
        params[32 + lane] = case["phase_ps"][lane]
        params[40 + lane] = case["rx_fs"][lane]
        params[48 + lane] = lanes[lane].period
    write_hex(os.path.join(outdir, name + "_param.hex"), header, 8, params)

    rows = []
    for setting in case["settings"]:
        rows += list(setting.rows())
    rows += [0] * (SETTING_ROWS - len(rows))
    write_hex(os.path.join(outdir, name + "_settings.hex"), header, 8, rows)

    pipe = []
    for lane in lanes:
        for index in range(PERIOD_MAX):
            if index < lane.period:
                valid, sblk, sync, data = lane.beats[index]
                adc = 0
                for u, sample in enumerate(lane.adc[index]):
                    adc |= (sample & 0x3F) << (6 * u)
                pipe.append((valid << 115) | (sblk << 114) | (sync << 112) | (data << 96) | adc)
            else:
                pipe.append(0)
    write_hex(os.path.join(outdir, name + "_pipe.hex"), header, 29, pipe)

    if capture:
        expect = []
        for lane, lane_records in zip(lanes, records):
            for index in range(PERIOD_MAX):
                expect += lane_records[index][0] if index < lane.period else [0] * RECORD_WORDS
        write_hex(os.path.join(outdir, name + "_expect.hex"), header, 8, expect)
        words = []
        for lane in lanes:
            words += [lane.words[index] if index < lane.period else 0 for index in range(PERIOD_MAX)]
        write_hex(os.path.join(outdir, name + "_words.hex"), header, 32, words)

    os_words = []
    for entries in os_lists:
        if len(entries) > OS_BEATS_MAX:
            raise ValueError("too many ordered-set beats in a period")
        os_words += entries + [0] * (OS_BEATS_MAX - len(entries))
    write_hex(os.path.join(outdir, name + "_os.hex"), header, 35, os_words)

    return case, records


def summary(name, case, records):
    if records is None:
        counts = " ".join(str(len(os_expectation(lane))) for lane in case["lanes"])
        return "%s: no capture; ordered-set beats a period by lane: %s" % (name, counts)
    lines = ["%s: threshold %d" % (name, case["threshold"])]
    for lane, lane_records in zip(case["lanes"], records):
        kinds = sorted(set(r[2] for r in lane_records))
        chosen = sorted(set(r[1] for r in lane_records), key=lambda v: -1 if v is None else v)
        best = [max(r[3]) for r in lane_records]
        ties = sum(1 for r in lane_records if r[1] is not None and r[3].count(r[3][r[1]]) > 1)
        negative = sum(1 for r in lane_records for h in r[3] if h < 0)
        isolated = sum(1 for r in lane_records if r[0][2 * len(KEY_PIECES) + 1] & RECORD_ISOLATED_INVALID)
        on = "on " if case["lane_on"] >> lane.number & 1 else "off"
        lines.append("  lane %d %s period %3d kinds %s settings %s best %d..%d ties %d/%d negative %d isolated %d"
                     % (lane.number, on, lane.period, kinds, chosen, min(best), max(best), ties,
                        len(lane_records), negative, isolated))
    return "\n".join(lines)


def main(argv):
    failures = model.selfcheck()
    if failures:
        print("\n".join(failures))
        print("model self-check failed; no case written")
        return 1
    names = argv[1:] or sorted(CASES)
    outdir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    for name in names:
        if name not in CASES:
            print("unknown case %s; cases: %s" % (name, " ".join(sorted(CASES))))
            return 2
    for name in names:
        case, records = generate(name, outdir, "python3 model/gen_cases.py " + name)
        print(summary(name, case, records))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
