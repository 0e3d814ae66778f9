#!/usr/bin/env python3
# Terceira-ENC reference model

import argparse
import os
import sys

CHANNELS = 32
INPUTS = 8
TAPS = 9
WORDS = 8
HIDDEN = 8
ROWS = 256
LANE_CHOICES = (3, 4, 5)

REQUIRED = 0
OPTIONAL = 1

MASK64 = (1 << 64) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def group_count(lanes):
    return -(-CHANNELS // lanes)


# Parameter memory

class Params:
    def __init__(self, rows):
        if len(rows) != ROWS:
            raise ValueError("parameter memory needs %d rows, got %d" % (ROWS, len(rows)))
        self.rows = [row & ((1 << 128) - 1) for row in rows]

        self.weight = []
        for c in range(CHANNELS):
            taps = []
            for t in range(TAPS):
                half = self.half(16 * t + (c >> 1), c & 1)
                taps.append([signed(half >> (8 * i), 8) for i in range(INPUTS)])
            self.weight.append(taps)

        self.bias = []
        self.scale = []
        self.shift = []
        for c in range(CHANNELS):
            half = self.half(144 + (c >> 1), c & 1)
            self.bias.append(signed(half, 24))
            self.scale.append((half >> 24) & 0xFFFF)
            self.shift.append((half >> 40) & 0x1F)

        self.w1 = [[0] * CHANNELS for _ in range(HIDDEN)]
        self.w2 = [[0] * HIDDEN for _ in range(CHANNELS)]
        for c in range(CHANNELS):
            first = self.half(160 + (c >> 1), c & 1)
            second = self.half(176 + (c >> 1), c & 1)
            for j in range(HIDDEN):
                self.w1[j][c] = signed(first >> (8 * j), 8)
                self.w2[c][j] = signed(second >> (8 * j), 8)

        self.b1 = [signed(self.rows[192] >> (16 * j), 16) for j in range(HIDDEN)]
        self.b2 = [signed(self.rows[193 + (c >> 3)] >> (16 * (c & 7)), 16) for c in range(CHANNELS)]

    def half(self, row, index):
        return (self.rows[row] >> (64 * index)) & MASK64

    @staticmethod
    def encode(weight, bias, scale, shift, w1, b1, w2, b2, filler):
        rows = list(filler)

        def put_half(row, index, value):
            mask = MASK64 << (64 * index)
            rows[row] = (rows[row] & ~mask) | ((value & MASK64) << (64 * index))

        # convolution weights
        for c in range(CHANNELS):
            for t in range(TAPS):
                value = 0
                for i in range(INPUTS):
                    value |= (weight[c][t][i] & 0xFF) << (8 * i)
                put_half(16 * t + (c >> 1), c & 1, value)

        # requantization, upper 19 bits of each half kept from the filler
        for c in range(CHANNELS):
            if not -(1 << 23) <= bias[c] < (1 << 23):
                raise ValueError("bias of channel %d out of range" % c)
            if not 0 <= scale[c] <= 0xFFFF or not 0 <= shift[c] <= 31:
                raise ValueError("scale or shift of channel %d out of range" % c)
            row = 144 + (c >> 1)
            old = (rows[row] >> (64 * (c & 1))) & MASK64
            value = (old & ~((1 << 45) - 1)) | (bias[c] & 0xFFFFFF) | (scale[c] << 24) | (shift[c] << 40)
            put_half(row, c & 1, value)

        # attention weights
        for c in range(CHANNELS):
            first = 0
            second = 0
            for j in range(HIDDEN):
                first |= (w1[j][c] & 0xFF) << (8 * j)
                second |= (w2[c][j] & 0xFF) << (8 * j)
            put_half(160 + (c >> 1), c & 1, first)
            put_half(176 + (c >> 1), c & 1, second)

        # attention biases
        rows[192] = 0
        for j in range(HIDDEN):
            rows[192] |= (b1[j] & 0xFFFF) << (16 * j)
        for r in range(4):
            rows[193 + r] = 0
        for c in range(CHANNELS):
            rows[193 + (c >> 3)] |= (b2[c] & 0xFFFF) << (16 * (c & 7))
        return rows


# Requantization

def round_shift(product, shift):
    if shift == 0:
        return product
    return (product + (1 << (shift - 1))) >> shift


def combined_scale(scale, gate):
    return (scale * gate) >> 8


def requantize(acc, bias, scale, shift, gate):
    value = acc + bias
    product = value * combined_scale(scale, gate)
    result = round_shift(product, shift)
    if result < 0:
        return 0
    if result > 127:
        return 127
    return result


def saturates(acc, bias, scale, shift, gate):
    """True where requantization clips r at 127, which sets STATUS bit 2."""
    return round_shift((acc + bias) * combined_scale(scale, gate), shift) > 127


# Attention

def attention(params, results):
    pooled = [sum(results[c]) >> 6 for c in range(CHANNELS)]

    hidden = []
    for j in range(HIDDEN):
        total = params.b1[j]
        for c in range(CHANNELS):
            total += params.w1[j][c] * pooled[c]
        hidden.append(0 if total < 0 else min(total >> 6, 255))

    gates = []
    for c in range(CHANNELS):
        total = params.b2[c]
        for j in range(HIDDEN):
            total += params.w2[c][j] * hidden[j]
        gate = (total >> 4) + 128
        gates.append(min(max(gate, 0), 256))
    return gates, pooled, hidden


# Convolution

def tap_offsets(tap, dilation):
    kx, ky = divmod(tap, 3)
    return (kx - 1) * dilation, ky - 1


def accumulate(params, steps, output, dilation, beams, count):
    acc = [[0] * beams for _ in range(CHANNELS)]
    for t in range(TAPS):
        step_offset, beam_offset = tap_offsets(t, dilation)
        source = steps[(output + step_offset) % count]
        for b in range(beams):
            beam = b + beam_offset
            if beam < 0 or beam >= beams:
                continue
            pixel = source[beam]
            for c in range(CHANNELS):
                weights = params.weight[c][t]
                acc[c][b] += sum(w * x for w, x in zip(weights, pixel))
    return acc


def requantize_step(params, acc, gates):
    results = []
    for c in range(CHANNELS):
        gate = 256 if gates is None else gates[c]
        bias = params.bias[c]
        scale = params.scale[c]
        shift = params.shift[c]
        results.append([requantize(value, bias, scale, shift, gate) for value in acc[c]])
    return results


def saturation_step(params, acc, gates):
    """Clipped channels of one output step, by channel and beam.

    Channels past 31 carry zero parameters in the block, so they never clip and are left out.
    """
    clips = []
    for c in range(CHANNELS):
        gate = 256 if gates is None else gates[c]
        clips.append([saturates(value, params.bias[c], params.scale[c], params.shift[c], gate) for value in acc[c]])
    return clips


# Order of computation

def emission_order(dilation, count):
    normal = list(range(dilation, count - dilation))
    seam = list(range(count - dilation, count)) + list(range(0, dilation))
    return normal + seam


def word_plan(lanes):
    """Passes (group, tap) of one output step that send words, with the word each sends."""
    if lanes not in LANE_CHOICES:
        raise ValueError("LANES must be 3, 4 or 5")
    groups = group_count(lanes)
    completed = [[] for _ in range(groups)]
    for w in range(WORDS):
        completed[(4 * w + 3) // lanes].append(w)

    plan = []
    stored = None
    for g in range(groups):
        if len(completed[g]) > 2:
            raise AssertionError("group %d completes more than two words" % g)
        for t in range(TAPS):
            if t == 0 and stored is not None:
                plan.append((g, 0, stored))
                stored = None
            if t == 8 and completed[g]:
                plan.append((g, 8, completed[g][0]))
                if len(completed[g]) == 2:
                    stored = completed[g][1]
    if stored is not None:
        raise AssertionError("an upper word is left over at the end of a step")
    passes = [(g, t) for g, t, _ in plan]
    if len(set(passes)) != len(passes):
        raise AssertionError("two words would leave in one pass")
    return plan


def step_words(lanes, beams):
    return [(w, b) for _, _, w in word_plan(lanes) for b in range(beams)]


def early_channels(lanes):
    """Channels of each word whose values load R5 in an earlier pass than the one that sends it.

    They wait in the pending buffer, and at five lanes word 4 waits there whole.
    """
    early = {}
    for g, t, w in word_plan(lanes):
        early[w] = [c for c in range(4 * w, 4 * w + 4) if t != 8 or c // lanes != g]
    return early


def word_address(output, beam, word):
    return ((output & 0xFFF) << 10) | ((beam & 0x7F) << 3) | (word & 0x7)


def word_data(results, beam, word):
    data = 0
    for k in range(4):
        data |= results[4 * word + k][beam] << (8 * k)
    return data


def word_clips(clips, beam, word, early):
    """Clip bits of a word: bit 0 for a clipped channel loaded as the word is sent, bit 1 for an early one."""
    late_clip = any(clips[c][beam] for c in range(4 * word, 4 * word + 4) if c not in early)
    early_clip = any(clips[c][beam] for c in early)
    return int(late_clip) | (int(early_clip) << 1)


def encode_word(kind, addr, data, clip):
    return (clip << 56) | (kind << 54) | (addr << 32) | data


# Stream framing

class Revolution:
    def __init__(self, index, line, config):
        self.index = index
        self.line = line
        self.enable = config["enable"]
        self.select = config["select"]
        self.dilation = 2 if config["select"] else 1
        self.beams = config["beams"]
        self.count = config["count"]
        self.steps = []
        self.partial = []
        self.fault = None
        self.complete = False

    def last_slot_step(self):
        """Highest step of at least 4 whose first beam was written before the fault."""
        if self.fault is None or not self.enable:
            return 3
        step, beam = self.fault[1], self.fault[2]
        written = step if beam >= 1 else step - 1
        return max(3, written)

    def outputs(self):
        d = self.dilation
        if self.complete:
            return emission_order(d, self.count)
        ready = len(self.steps)
        return [o for o in range(d, self.count - d) if o + d <= ready - 1]

    def describe(self):
        if self.complete:
            state = "complete"
        elif self.fault is not None:
            state = "%s fault at step %d beam %d (line %d)" % self.fault
        else:
            state = "open at end of stream"
        return "rev %d: enable %d d %d B %d N %d, %d steps, %s" % (
            self.index, self.enable, self.dilation, self.beams, self.count, len(self.steps), state)


def unpack_pixel(data):
    return [signed(data >> (8 * i), 8) for i in range(INPUTS)]


def pack_pixel(pixel):
    data = 0
    for i, value in enumerate(pixel):
        data |= (value & 0xFF) << (8 * i)
    return data


def decode_stream(lines, configs):
    """Split the offered pixels into revolutions by the framing rules."""
    setting = [None] * len(lines)
    for config in configs:
        for line in range(config["first"], config["first"] + config["lines"]):
            setting[line] = config

    revolutions = []
    status = {"framing": False, "start": False, "start_possible": False}
    state = "expect"
    current = None
    step = 0
    beam = 0

    for line, (tuser, tlast, data) in enumerate(lines):
        if state == "run" and tuser:
            status["start"] = True
            current.fault = ("start", step, beam, line)
            revolutions.append(current)
            state = "expect"

        if state == "drop":
            if not tuser:
                status["start_possible"] = True
                continue
            state = "expect"

        if state == "expect":
            if not tuser:
                status["start"] = True
                continue
            if setting[line] is None:
                raise ValueError("line %d has no register setting" % line)
            current = Revolution(len(revolutions), line, setting[line])
            step = 0
            beam = 0
            state = "run"

        if bool(tlast) != (beam == current.beams - 1):
            status["framing"] = True
            current.fault = ("framing", step, beam, line)
            revolutions.append(current)
            state = "drop"
            continue

        current.partial.append(unpack_pixel(data))
        beam += 1
        if beam == current.beams:
            current.steps.append(current.partial)
            current.partial = []
            beam = 0
            step += 1
            if step == current.count:
                current.complete = True
                revolutions.append(current)
                state = "expect"

    if state == "run":
        revolutions.append(current)
    return revolutions, status


# Result words

class Block:
    def __init__(self, revolution, output, results, gates, kind, clips=None):
        self.revolution = revolution
        self.output = output
        self.results = results
        self.gates = gates
        self.kind = kind
        self.clips = clips


def guaranteed_outputs(previous, broken):
    """Outputs of the previous revolution that are certain to be issued before an abort.

    A line-buffer slot is taken at the first beam of each step from 4 on. Six slots exist,
    so every slot the aborted revolution took bounds how many steps of the previous one
    can still be held, and a step is released only when output step + d has finished.
    """
    d = previous.dilation
    count = previous.count
    held = 9 - broken.last_slot_step() - 2 * d
    if held < 0:
        return len(previous.outputs())
    last = count - d - held - 1
    return sum(1 for o in previous.outputs() if d <= o <= count - 1 - d and o <= last)


def compute_blocks(params, revolutions, cache=None):
    """Results of every output step in emission order, with the gate chain and word kinds."""
    blocks = []
    members = {}
    gates = None
    previous = None
    if cache is None:
        cache = {}

    for index, rev in enumerate(revolutions):
        members[index] = []
        if rev.enable:
            if previous is not None and not previous.enable:
                gates = None
            kind = REQUIRED if rev.fault is None else OPTIONAL
            for o in rev.outputs():
                key = (index, o)
                if key not in cache:
                    cache[key] = accumulate(params, rev.steps, o, rev.dilation, rev.beams, rev.count)
                results = requantize_step(params, cache[key], gates)
                clips = saturation_step(params, cache[key], gates)
                members[index].append(len(blocks))
                blocks.append(Block(index, o, results, gates, kind, clips))
                gates = attention(params, results)[0]

        if rev.fault is not None:
            gates = None
            back = index - 1
            while back >= 0 and not revolutions[back].enable and revolutions[back].fault is None:
                back -= 1
            if back >= 0 and revolutions[back].enable and revolutions[back].fault is None:
                keep = guaranteed_outputs(revolutions[back], rev)
                for position in members[back][keep:]:
                    blocks[position].kind = OPTIONAL
        previous = rev
    return blocks


def expected_words(revolutions, blocks, lanes):
    """(kind, address, data, clip bits) of every word in emission order."""
    words = []
    early = early_channels(lanes)
    for block in blocks:
        beams = revolutions[block.revolution].beams
        for w, b in step_words(lanes, beams):
            words.append((block.kind, word_address(block.output, b, w), word_data(block.results, b, w),
                          word_clips(block.clips, b, w, early[w])))
    return words


# Saturation flag

def discarded_words(words, sent, lanes, first, last):
    """Words among words[first:last] whose channels an abort can leave in the pending buffer.

    The range is a run of optional words: the broken revolution, and any outputs of the one
    before that the abort may cut. For each beam it is the first word of that beam that did not
    leave. At four lanes each group sends its own word, so there is none.
    """
    if lanes == 4:
        return []
    found = []
    beams = set()
    for index in range(first, last):
        beam = (words[index][1] >> 3) & 0x7F
        if sent[index] or beam in beams:
            continue
        beams.add(beam)
        found.append(index)
    return found


def flag_bounds(words, sent, lanes):
    """Lowest and highest STATUS bit 2 once every sent word has left, counted from a reset.

    A sent word with a clipped channel must have set the flag. A word that an abort discarded
    may have set it too.
    """
    low = any(words[i][3] for i in range(len(words)) if sent[i])
    high = low
    index = 0
    while index < len(words):
        if words[index][0] != OPTIONAL:
            index += 1
            continue
        end = index
        while end < len(words) and words[end][0] == OPTIONAL:
            end += 1
        for i in discarded_words(words, sent, lanes, index, end):
            high = high or bool(words[i][3])
        index = end
    return int(low), int(high)


def run_case(params_rows, configs, lines):
    params = Params(params_rows)
    revolutions, status = decode_stream(lines, configs)
    blocks = compute_blocks(params, revolutions)
    words = {lanes: expected_words(revolutions, blocks, lanes) for lanes in LANE_CHOICES}
    return params, revolutions, status, blocks, words


# Case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def decode_revs(values):
    configs = []
    for value in values:
        configs.append({
            "enable": (value >> 63) & 1,
            "select": (value >> 62) & 1,
            "beams": (value >> 54) & 0xFF,
            "count": (value >> 41) & 0x1FFF,
            "first": (value >> 21) & 0xFFFFF,
            "lines": (value >> 1) & 0xFFFFF,
        })
    return configs


def decode_lines(values):
    return [((value >> 65) & 1, (value >> 64) & 1, value & MASK64) for value in values]


def load_case(folder):
    rows = read_hex(os.path.join(folder, "params.hex"))
    configs = decode_revs(read_hex(os.path.join(folder, "revs.hex")))
    lines = decode_lines(read_hex(os.path.join(folder, "stream.hex")))
    return rows, configs, lines


def main(argv):
    parser = argparse.ArgumentParser(description="Run the Terceira-ENC reference model on a case folder.")
    parser.add_argument("case", help="folder with params.hex, revs.hex and stream.hex")
    args = parser.parse_args(argv)

    rows, configs, lines = load_case(args.case)
    _, revolutions, status, blocks, words = run_case(rows, configs, lines)

    print("case %s: %d stream lines, %d register settings" % (args.case, len(lines), len(configs)))
    for rev in revolutions:
        print("  " + rev.describe())
    print("  status: framing error %d, start error %d%s" % (
        status["framing"], status["start"],
        " (may also be set by dropped pixels)" if status["start_possible"] and not status["start"] else ""))
    print("  output steps: %d (%d optional)" % (len(blocks), sum(b.kind == OPTIONAL for b in blocks)))

    failed = False
    for lanes in LANE_CHOICES:
        optional = sum(1 for kind, _, _, _ in words[lanes] if kind == OPTIONAL)
        clipped = sum(1 for _, _, _, clip in words[lanes] if clip)
        line = "  LANES %d: %d words, %d optional, %d with a clipped channel" % (lanes, len(words[lanes]), optional, clipped)
        path = os.path.join(args.case, "expected_l%d.hex" % lanes)
        if os.path.exists(path):
            stored = read_hex(path)
            computed = [encode_word(*word) for word in words[lanes]]
            if stored == computed:
                line += ", matches expected_l%d.hex" % lanes
            else:
                line += ", DIFFERS from expected_l%d.hex" % lanes
                failed = True
        print(line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
