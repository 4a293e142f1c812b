#!/usr/bin/env python3
# ============================================================================
# rxeq_model.py : reference model of the receiver emulator
# ============================================================================
import sys

NUM_LANES = 8
NUM_SETTINGS = 28
WINDOW_WORDS = 64
UI_PER_WORD = 16
WINDOW_UI = WINDOW_WORDS * UI_PER_WORD
QUEUE_LIMIT = 40
EMPTY_HEIGHT = -65536

SYNC_ORDERED_SET = 0b01
SYNC_DATA = 0b10

SYMBOL_SKP = 0xAA
SYMBOL_SKP_END = 0xE1
SYMBOL_TS1 = 0x1E
SYMBOL_EIEOS = 0x00
SKP_MAX = 24
SKP_END_LAST = 20

KIND_PRESET = 0
KIND_FINAL = 1
KIND_NO_RESULT = 2
KIND_ABANDONED = 3


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Line bits from PIPE beats
# ----------------------------------------------------------------------------
class BitQueue:
    """Line-bit queue and lock of one lane, one call of step() per rx_clk cycle."""

    def __init__(self):
        self.bits = []
        self.locked = False
        self.seen_idle = False
        self.overflows = 0

    def step(self, valid, sblk, sync, data):
        if not valid:
            self.seen_idle = True
        else:
            incoming = []
            if sblk:
                incoming += [sync & 1, (sync >> 1) & 1]
            incoming += [(data >> k) & 1 for k in range(16)]
            if sblk and not self.locked and self.seen_idle:
                self.locked = True
                self.bits = []
            if self.locked:
                if len(self.bits) + len(incoming) > QUEUE_LIMIT:
                    self.bits = []
                    self.locked = False
                    self.seen_idle = False
                    self.overflows += 1
                else:
                    self.bits += incoming

        if self.locked and len(self.bits) >= 16:
            emitted = self.bits[:16]
            self.bits = self.bits[16:]
            return emitted, True
        return [0] * 16, False


# ----------------------------------------------------------------------------
# Capture words
# ----------------------------------------------------------------------------
def capture_word(bits, emitted_valid, samples):
    word = 0
    for ui in range(16):
        field = (samples[ui] & 0x3F) | (bits[ui] << 6) | (int(emitted_valid) << 7)
        word |= field << (8 * ui)
    return word


def word_ui(word, ui):
    field = (word >> (8 * ui)) & 0xFF
    return signed(field & 0x3F, 6), (field >> 6) & 1, (field >> 7) & 1


def word_valid_mask(word):
    """Bit mask of the fields that a capture word must match: the sample of an invalid UI is free."""
    mask = 0
    for ui in range(16):
        valid = (word >> (8 * ui + 7)) & 1
        mask |= (0xFF if valid else 0xC0) << (8 * ui)
    return mask


# ----------------------------------------------------------------------------
# TS1 decode
# ----------------------------------------------------------------------------
def ts1_fields(symbols):
    s6, s7, s8, s9 = symbols[6], symbols[7], symbols[8], symbols[9]
    ec = s6 & 0x3
    preset = (s6 >> 3) & 0xF
    use_preset = (s6 >> 7) & 1
    pre = s7 & 0x3F
    cursor = s8 & 0x3F
    post = s9 & 0x3F
    return (post << 19) | (cursor << 13) | (pre << 7) | (use_preset << 6) | (preset << 2) | ec


# ----------------------------------------------------------------------------
# Ordered-set blocks and the os_ stream
# ----------------------------------------------------------------------------
def block_length(symbols):
    """Symbols in an ordered-set block, from its first 24 symbols (specification, section 5.2)."""
    if symbols[0] == SYMBOL_SKP:
        for index, symbol in enumerate(symbols[:SKP_END_LAST + 1]):
            if symbol == SYMBOL_SKP_END:
                return index + 4
        return SKP_MAX
    return 16


def ordered_sets(beats):
    """Ordered-set blocks of a cyclic beat list [(sblk, sync, data)], in order.

    The list is read as one period of a repeating stream, so a block that wraps is taken whole.
    Each entry is (first beat index, symbols, whole). A block that the next block start cuts
    short is not whole: it leaves no beat on os_, and its symbols are those before the cut."""
    count = len(beats)
    starts = [k for k, beat in enumerate(beats) if beat[0]]
    sets = []
    for start in starts:
        if beats[start][1] != SYNC_ORDERED_SET:
            continue
        symbols = []
        for k in range(SKP_MAX // 2):
            data = beats[(start + k) % count][2]
            symbols += [data & 0xFF, (data >> 8) & 0xFF]
        length = block_length(symbols)
        cut = next((k for k in range(1, (length + 1) // 2) if beats[(start + k) % count][0]), None)
        if cut is None:
            sets.append((start, symbols[:length], True))
        else:
            sets.append((start, symbols[:2 * cut], False))
    return sets


def is_alignment_start(symbols):
    """A SKP, or an EIEOS of either rate: 00h FFh at 8.0 GT/s, 00h 00h FFh FFh at 16.0 GT/s."""
    return symbols[0] == SYMBOL_SKP or (symbols[0] == SYMBOL_EIEOS and symbols[1] in (0xFF, SYMBOL_EIEOS))


def os_beats(symbols):
    """Output beats of one ordered set: [(data, nsym, last)]."""
    beats = []
    for first in range(0, len(symbols), 16):
        part = symbols[first:first + 16]
        data = 0
        for j, symbol in enumerate(part):
            data |= symbol << (8 * j)
        beats.append((data, len(part), first + 16 >= len(symbols)))
    return beats


# ----------------------------------------------------------------------------
# Settings and engine arithmetic
# ----------------------------------------------------------------------------
class Setting:
    def __init__(self, c0, c1, c2, c3, dfe, preset, pre, cursor, post):
        self.coef = (c0, c1, c2, c3)
        self.dfe = dfe
        self.preset = preset
        self.pre = pre
        self.cursor = cursor
        self.post = post

    def rows(self):
        c0, c1, c2, c3 = self.coef
        row_coef = (c0 & 0xFF) | ((c1 & 0xFF) << 8) | ((c2 & 0xFF) << 16) | ((c3 & 0xFF) << 24)
        row_tx = ((self.pre & 0x3F) | ((self.cursor & 0x3F) << 6) | ((self.post & 0x3F) << 12)
                  | ((self.preset & 0xF) << 18) | ((self.dfe & 0x3FF) << 22))
        return row_coef, row_tx


def setting_from_rows(row_coef, row_tx):
    return Setting(signed(row_coef, 8), signed(row_coef >> 8, 8), signed(row_coef >> 16, 8),
                   signed(row_coef >> 24, 8), signed(row_tx >> 22, 10), (row_tx >> 18) & 0xF,
                   row_tx & 0x3F, (row_tx >> 6) & 0x3F, (row_tx >> 12) & 0x3F)


def window_ui(words):
    samples, bits, valids = [], [], []
    for word in words:
        for ui in range(16):
            sample, bit, valid = word_ui(word, ui)
            samples.append(sample)
            bits.append(bit)
            valids.append(valid)
    return samples, bits, valids


def fir_output(samples, bits, n, setting):
    c0, c1, c2, c3 = setting.coef
    y = (c0 * samples[n] + c1 * samples[n - 1] + c2 * samples[n - 2] + c3 * samples[n - 3]
         - setting.dfe * (2 * bits[n - 1] - 1))
    if not -32768 <= y <= 32767:
        raise ValueError("FIR output %d leaves 16 bits" % y)
    return y


def takes_part(valids, n):
    return n >= 3 and valids[n] and valids[n - 1] and valids[n - 2] and valids[n - 3]


def eye_height(words, setting):
    """Eye height and empty flag of one setting on one window."""
    samples, bits, valids = window_ui(words)
    ones_min = None
    zeros_max = None
    for n in range(len(samples)):
        if not takes_part(valids, n):
            continue
        y = fir_output(samples, bits, n, setting)
        if bits[n]:
            ones_min = y if ones_min is None else min(ones_min, y)
        else:
            zeros_max = y if zeros_max is None else max(zeros_max, y)
    if ones_min is None or zeros_max is None:
        return EMPTY_HEIGHT, True
    return ones_min - zeros_max, False


def result_row(height, empty):
    return (int(empty) << 17) | (height & 0x1FFFF)


# ----------------------------------------------------------------------------
# Sweep choice and coefficient request
# ----------------------------------------------------------------------------
def choose(heights, empties, threshold):
    """Best setting index and request kind; index None for kind 2."""
    best = None
    for index in range(NUM_SETTINGS):
        if empties[index]:
            continue
        if best is None or heights[index] > heights[best]:
            best = index
    if best is None:
        return None, KIND_NO_RESULT
    return best, KIND_FINAL if heights[best] >= threshold else KIND_PRESET


def coefficient_request(lane, kind, index, settings):
    if kind in (KIND_NO_RESULT, KIND_ABANDONED):
        return (lane << 29) | (kind << 27) | (31 << 22)
    row_tx = settings[index].rows()[1]
    return (lane << 29) | (kind << 27) | (index << 22) | (row_tx & 0x3FFFFF)


def engine_passes(num_engines):
    """Settings evaluated in each pass, with None for an idle engine."""
    passes = -(-NUM_SETTINGS // num_engines)
    return [[p * num_engines + e if p * num_engines + e < NUM_SETTINGS else None
             for e in range(num_engines)] for p in range(passes)]


# ----------------------------------------------------------------------------
# Self-check against cases worked by hand from the specification
# ----------------------------------------------------------------------------
def build_window(samples, bits, valids):
    words = []
    for w in range(WINDOW_WORDS):
        word = 0
        for ui in range(16):
            n = 16 * w + ui
            word |= ((samples[n] & 0x3F) | (bits[n] << 6) | (valids[n] << 7)) << (8 * ui)
        words.append(word)
    return words


def selfcheck():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append("%s: got %r, expected %r" % (name, got, want))

    # Queue: an idle cycle, then a block start locks with 18 bits; 16 leave, 2 stay
    queue = BitQueue()
    expect("queue before lock", queue.step(1, 0, 0, 0xFFFF)[1], False)
    queue.step(0, 0, 0, 0)
    bits, valid = queue.step(1, 1, SYNC_ORDERED_SET, 0xAAAA)
    expect("queue lock emits", valid, True)
    expect("queue lock bits", bits, [1, 0] + [0, 1] * 7)
    expect("queue lock remainder", len(queue.bits), 2)
    for _ in range(7):
        queue.step(1, 0, 0, 0x0000)
    expect("queue one block", len(queue.bits), 2)

    # Queue: eight blocks and one idle cycle keep every cycle valid, level 0 to 18
    queue = BitQueue()
    queue.step(0, 0, 0, 0)
    levels = []
    valids = []
    for _ in range(3):
        for block in range(8):
            for beat in range(8):
                valids.append(queue.step(1, beat == 0, SYNC_DATA, 0x1234)[1])
                levels.append(len(queue.bits))
        valids.append(queue.step(0, 0, 0, 0)[1])
        levels.append(len(queue.bits))
    expect("queue steady valid", all(valids), True)
    expect("queue steady range", (min(levels), max(levels)), (0, 16))

    # Queue: a second idle cycle leaves one cycle of invalid UIs
    queue.step(0, 0, 0, 0)
    expect("queue short cycle", queue.step(0, 0, 0, 0)[1], False)

    # Queue: block starts on every beat add 2 bits a cycle until the limit clears it
    queue = BitQueue()
    queue.step(0, 0, 0, 0)
    for _ in range(20):
        queue.step(1, 1, SYNC_DATA, 0)
    expect("queue overflow", (queue.overflows, queue.locked), (1, False))

    # TS1: preset 7, use_preset, ec 2, pre 5, cursor 40, post 9
    symbols = [SYMBOL_TS1, 0, 0, 0, 0, 0, (1 << 7) | (7 << 3) | 2, 5, 40, 9] + [0x4A] * 6
    expect("ts1 fields", ts1_fields(symbols), (9 << 19) | (40 << 13) | (5 << 7) | (1 << 6) | (7 << 2) | 2)

    # Alignment starts: SKP, and the EIEOS of 8.0 GT/s and of 16.0 GT/s; a TS1 is none
    expect("start skp", is_alignment_start([SYMBOL_SKP] * 16), True)
    expect("start eieos 8 GT/s", is_alignment_start([0x00, 0xFF] * 8), True)
    expect("start eieos 16 GT/s", is_alignment_start([0x00, 0x00, 0xFF, 0xFF] * 4), True)
    expect("start ts1", is_alignment_start([SYMBOL_TS1] + [0] * 15), False)

    # SKP lengths and packing: 8 symbols one beat, 24 symbols two beats
    skp8 = [SYMBOL_SKP] * 4 + [SYMBOL_SKP_END, 1, 2, 3]
    skp24 = [SYMBOL_SKP] * 20 + [SYMBOL_SKP_END, 1, 2, 3]
    expect("skp8 length", block_length(skp8 + [0] * 16), 8)
    expect("skp24 length", block_length(skp24), 24)
    expect("skp8 beats", [(nsym, last) for _, nsym, last in os_beats(skp8)], [(8, True)])
    expect("skp24 beats", [(nsym, last) for _, nsym, last in os_beats(skp24)], [(16, False), (8, True)])
    expect("skp24 second beat", os_beats(skp24)[1][0], 0x030201E1AAAAAAAA)

    # Damaged SKPs: no SKP_END, or SKP_END after symbol 20, end at 24 symbols
    expect("skp no end length", block_length([SYMBOL_SKP] * 24), 24)
    expect("skp end 13 length", block_length([SYMBOL_SKP] * 13 + [SYMBOL_SKP_END] + [0] * 10), 17)
    skp_late = [SYMBOL_SKP] * 21 + [SYMBOL_SKP_END, 1, 2]
    expect("skp end 21 length", block_length(skp_late), 24)
    expect("skp end 22 length", block_length([SYMBOL_SKP] * 22 + [SYMBOL_SKP_END, 1]), 24)
    expect("skp end 21 beats", [(nsym, last) for _, nsym, last in os_beats(skp_late)], [(16, False), (8, True)])
    expect("skp end 21 second beat", os_beats(skp_late)[1][0], 0x0201E1AAAAAAAAAA)

    # A 16-symbol SKP with its SKP_END damaged is cut short by the TS1 after it
    skp_damaged = [SYMBOL_SKP] * 12 + [0xE0, 1, 2, 3]
    ts1 = [SYMBOL_TS1] + list(range(0x41, 0x50))
    stream = [(k == 0, SYNC_ORDERED_SET if k == 0 else 0, block[2 * k] | (block[2 * k + 1] << 8))
              for block in (skp_damaged, ts1) for k in range(8)]
    expect("damaged skp then ts1", [(start, whole) for start, _, whole in ordered_sets(stream)],
           [(0, False), (8, True)])
    expect("damaged skp symbols", ordered_sets(stream)[0][1], skp_damaged)
    expect("ts1 after damaged skp", ordered_sets(stream)[1][1], ts1)

    # Second review, case 3: coefficients 64, -16, 0, 0, DFE 0, samples +/-20,
    # one invalid UI with sample +31. Ones give 64*20 - 16*(+/-20) = 960 or 1600
    # and zeros -1280 -/+ 320, so the height is 960 - (-960) = 1920 with the
    # invalid UI and the three after it left out. Taken as valid, the invalid UI
    # (bit 0 after a 1) is a zero of 64*31 - 16*20 = 1664 and the UI after it a
    # one of 1280 - 16*31 = 784, so the height would be 784 - 1664 = -880.
    bits = [((n * 2654435761) >> 13) & 1 for n in range(WINDOW_UI)]
    bits[499:502] = [1, 0, 1]
    samples = [20 if b else -20 for b in bits]
    valids = [1] * WINDOW_UI
    samples[500] = 31
    valids[500] = 0
    case3 = Setting(64, -16, 0, 0, 0, 0, 0, 0, 0)
    expect("case 3 height", eye_height(build_window(samples, bits, valids), case3), (1920, False))
    valids[500] = 1
    expect("case 3 taken as valid", eye_height(build_window(samples, bits, valids), case3), (-880, False))

    # Empty sets: all decided bits 0, and all UIs invalid
    zeros = build_window([-20] * WINDOW_UI, [0] * WINDOW_UI, [1] * WINDOW_UI)
    invalid = build_window([0] * WINDOW_UI, [0] * WINDOW_UI, [0] * WINDOW_UI)
    expect("all zero", eye_height(zeros, case3), (EMPTY_HEIGHT, True))
    expect("all invalid", eye_height(invalid, case3), (EMPTY_HEIGHT, True))
    expect("empty row", result_row(EMPTY_HEIGHT, True), 0x30000)
    expect("negative row", result_row(-5, False), 0x1FFFB)

    # DFE sign: d = 100 subtracts 100 after a 1 and adds 100 after a 0
    words = build_window([10] * WINDOW_UI, [1, 0] * (WINDOW_UI // 2), [1] * WINDOW_UI)
    dfe = Setting(1, 0, 0, 0, 100, 0, 0, 0, 0)
    expect("dfe", eye_height(words, dfe), ((10 + 100) - (10 - 100), False))

    # Choice: highest height, lowest index on a tie, empties never chosen
    heights = [5] * NUM_SETTINGS
    empties = [False] * NUM_SETTINGS
    heights[3] = 9
    heights[7] = 9
    heights[1] = EMPTY_HEIGHT
    empties[1] = True
    expect("choice tie", choose(heights, empties, 9), (3, KIND_FINAL))
    expect("choice below", choose(heights, empties, 10), (3, KIND_PRESET))
    expect("choice none", choose([EMPTY_HEIGHT] * 28, [True] * 28, 0), (None, KIND_NO_RESULT))
    expect("choice negative", choose([-9] * 27 + [-3], [False] * 28, 0), (27, KIND_PRESET))

    # Request format
    settings = [Setting(0, 0, 0, 0, -1, 15, 63, 0, 1) for _ in range(NUM_SETTINGS)]
    expect("request kind 1", coefficient_request(5, KIND_FINAL, 27, settings),
           (5 << 29) | (1 << 27) | (27 << 22) | (15 << 18) | (1 << 12) | 63)
    expect("request kind 2", coefficient_request(2, KIND_NO_RESULT, None, settings), 0x57C00000)
    expect("setting rows", setting_from_rows(*settings[0].rows()).rows(), settings[0].rows())

    # Passes: N = 5 leaves engines 3 and 4 idle in the last of six passes
    expect("passes n5", engine_passes(5)[-1], [25, 26, 27, None, None])
    expect("passes n8", len(engine_passes(8)), 4)

    return failures


def main(argv):
    if len(argv) > 1 and argv[1] == "selfcheck":
        failures = selfcheck()
        for line in failures:
            print("FAIL " + line)
        print("MODEL SELFCHECK %s" % ("FAIL" if failures else "PASS"))
        return 1 if failures else 0
    print("usage: rxeq_model.py selfcheck")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
