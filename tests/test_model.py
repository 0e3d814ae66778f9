#!/usr/bin/env python3
# Reference model self-test

import argparse
import os
import sys
import traceback

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import terceira_model as model


# Case builders

def blank_parts():
    return {
        "weight": [[[0] * 8 for _ in range(9)] for _ in range(32)],
        "bias": [0] * 32,
        "scale": [0] * 32,
        "shift": [0] * 32,
        "w1": [[0] * 32 for _ in range(8)],
        "b1": [0] * 8,
        "w2": [[0] * 8 for _ in range(32)],
        "b2": [0] * 32,
    }


def make_params(parts, filler=None):
    if filler is None:
        filler = [0] * model.ROWS
    return model.Params(model.Params.encode(parts["weight"], parts["bias"], parts["scale"], parts["shift"],
                                            parts["w1"], parts["b1"], parts["w2"], parts["b2"], filler))


def pixel_line(tuser, tlast, value):
    return (tuser, tlast, model.pack_pixel([value] * 8))


def revolution_lines(beams, count, steps=None, bad_beam=None, value=1):
    steps = count if steps is None else steps
    lines = []
    for s in range(steps):
        for b in range(beams):
            lines.append(pixel_line(1 if s == 0 and b == 0 else 0, 1 if b == beams - 1 else 0, value))
    if bad_beam is not None:
        for b in range(bad_beam + 1):
            lines.append(pixel_line(0, 1 if b == bad_beam else 0, value))
    return lines


def stream_case(pieces):
    """pieces: (enable, dilation, beams, count, lines) in stream order."""
    configs = []
    lines = []
    for enable, dilation, beams, count, piece in pieces:
        configs.append({"enable": enable, "select": 1 if dilation == 2 else 0, "beams": beams,
                        "count": count, "first": len(lines), "lines": len(piece)})
        lines.extend(piece)
    return configs, lines


# Arithmetic

def test_round_half_up():
    assert model.round_shift(5, 1) == 3          # 2.5
    assert model.round_shift(7, 1) == 4          # 3.5
    assert model.round_shift(10, 2) == 3         # 2.5
    assert model.round_shift(-3, 1) == -1        # -1.5
    assert model.round_shift(-6, 2) == -1        # -1.5
    assert model.round_shift(-5, 1) == -2        # -2.5
    assert model.round_shift(-7, 2) == -2        # -1.75
    assert model.round_shift(-128000, 10) == -125   # -124.99
    assert model.round_shift(1 << 30, 31) == 1   # 0.5
    assert model.round_shift((1 << 30) - 1, 31) == 0


def test_shift_zero():
    assert model.round_shift(7, 0) == 7
    assert model.round_shift(-7, 0) == -7
    assert model.requantize(60, 3, 2, 0, 256) == 126     # (63 * 2) exactly
    assert model.requantize(64, 0, 2, 0, 256) == 127     # 128 saturates
    assert model.requantize(63, 0, 2, 0, 255) == 63      # cs = 1


def test_combined_scale():
    assert model.combined_scale(0xFFFF, 256) == 0xFFFF
    assert model.combined_scale(0xFFFF, 255) == 65279
    assert model.combined_scale(255, 1) == 0
    assert model.combined_scale(256, 1) == 1
    assert model.combined_scale(1000, 0) == 0


def test_saturation():
    assert model.requantize(255, 0, 1, 1, 256) == 127    # 127.5 rounds to 128
    assert model.requantize(253, 0, 1, 1, 256) == 127    # 126.5 rounds to 127
    assert model.requantize(251, 0, 1, 1, 256) == 126    # 125.5 rounds to 126
    assert model.requantize(-1, 0, 1, 1, 256) == 0       # -0.5 rounds to 0
    assert model.requantize(0, -3, 1, 1, 256) == 0       # -1.5 rounds to -1
    assert model.requantize(1 << 20, (1 << 23) - 1, 0xFFFF, 8, 256) == 127
    assert model.requantize(0, -(1 << 23), 0xFFFF, 0, 256) == 0


def test_gate_zero_and_full():
    assert model.requantize(100000, 0, 0xFFFF, 0, 0) == 0
    assert model.requantize(100000, 0, 0xFFFF, 31, 0) == 0
    assert model.requantize(400, 0, 256, 10, 256) == 100   # cs = scale at gate 256
    assert model.requantize(400, 0, 256, 10, 128) == 50
    assert model.requantize(400, 0, 256, 10, 1) == 0       # 0.39
    assert model.requantize(640, 0, 256, 10, 2) == 1       # 1.25


def test_attention_hand_worked():
    parts = blank_parts()
    parts["w1"] = [[1] * 32 for _ in range(8)]
    parts["w2"] = [[1] * 8 for _ in range(32)]
    parts["b2"][1] = 2048 - 1016       # a2 = 2048, gate 256
    parts["b2"][2] = 2064 - 1016       # gate 257 clamps to 256
    parts["b2"][3] = -2048 - 1016      # gate 0
    parts["b2"][4] = -2049 - 1016      # -1 clamps to 0
    parts["b2"][5] = -17 - 1016        # -17 >>> 4 = -2, gate 126
    params = make_params(parts)
    results = [[127] * 128 for _ in range(32)]
    gates, pooled, hidden = model.attention(params, results)
    assert pooled == [254] * 32
    assert hidden == [127] * 8                       # 32 * 254 >>> 6
    assert gates[0] == 191                           # (1016 >>> 4) + 128
    assert gates[1:6] == [256, 256, 0, 0, 126]

    parts["b1"] = [-8129, -8128, 32767, 0, 0, 0, 0, 0]
    params = make_params(parts)
    hidden = model.attention(params, results)[2]
    assert hidden[0] == 0                            # a1 = -1
    assert hidden[1] == 0                            # a1 = 0
    assert hidden[2] == 255                          # (8128 + 32767) >>> 6 = 638 clamps


def test_parameter_layout():
    parts = blank_parts()
    parts["weight"][3][2][5] = -2
    parts["bias"][7] = -5
    parts["scale"][7] = 0x1234
    parts["shift"][7] = 17
    parts["w1"][6][9] = -3
    parts["w2"][9][6] = 4
    parts["b1"][3] = -1
    parts["b2"][17] = 0x1357
    rows = model.Params.encode(parts["weight"], parts["bias"], parts["scale"], parts["shift"],
                               parts["w1"], parts["b1"], parts["w2"], parts["b2"], [(1 << 128) - 1] * 256)
    assert (rows[33] >> (64 + 40)) & 0xFF == 0xFE      # W[3][2][5]: row 32 + 1, half 1, byte 5
    half = (rows[147] >> 64) & ((1 << 64) - 1)          # channel 7: row 144 + 3, half 1
    assert half & 0xFFFFFF == 0xFFFFFB
    assert (half >> 24) & 0xFFFF == 0x1234
    assert (half >> 40) & 0x1F == 17
    assert half >> 45 == (1 << 19) - 1                  # ignored bits keep the filler
    assert (rows[164] >> (64 + 48)) & 0xFF == 0xFD      # W1[6][9]: row 160 + 4, half 1, byte 6
    assert (rows[180] >> (64 + 48)) & 0xFF == 0x04      # W2[9][6]: row 176 + 4, half 1, byte 6
    assert (rows[192] >> 48) & 0xFFFF == 0xFFFF
    assert (rows[195] >> 16) & 0xFFFF == 0x1357         # b2[17]: row 193 + 2, slot 1
    assert rows[200] == (1 << 128) - 1
    params = model.Params(rows)
    assert params.weight[3][2][5] == -2
    assert (params.bias[7], params.scale[7], params.shift[7]) == (-5, 0x1234, 17)
    assert params.w1[6][9] == -3 and params.w2[9][6] == 4
    assert params.b1[3] == -1 and params.b2[17] == 0x1357


# Convolution

def ramp_steps(beams, count):
    """Pixel (s, b) holds 16 * s + b + 1 in input channel 0, zero elsewhere."""
    return [[[16 * s + b + 1] + [0] * 7 for b in range(beams)] for s in range(count)]


def single_tap(tap):
    parts = blank_parts()
    parts["weight"][0][tap][0] = 1
    return make_params(parts)


def test_beam_padding():
    steps = ramp_steps(8, 16)
    up = model.accumulate(single_tap(3), steps, 5, 1, 8, 16)       # kx 1, ky 0: beam b - 1
    assert up[0][0] == 0
    assert up[0][1] == 16 * 5 + 1
    down = model.accumulate(single_tap(5), steps, 5, 1, 8, 16)     # kx 1, ky 2: beam b + 1
    assert down[0][7] == 0
    assert down[0][6] == 16 * 5 + 8
    centre = model.accumulate(single_tap(4), steps, 5, 1, 8, 16)
    assert centre[0] == [16 * 5 + b + 1 for b in range(8)]


def test_seam_wrap():
    steps = ramp_steps(8, 16)
    behind = model.accumulate(single_tap(1), steps, 0, 2, 8, 16)   # kx 0: step o - d
    assert behind[0][3] == 16 * 14 + 4
    ahead = model.accumulate(single_tap(7), steps, 15, 2, 8, 16)   # kx 2: step o + d
    assert ahead[0][3] == 16 * 1 + 4
    ahead = model.accumulate(single_tap(7), steps, 15, 1, 8, 16)
    assert ahead[0][3] == 0 * 16 + 4
    corner = model.accumulate(single_tap(0), steps, 1, 2, 8, 16)   # kx 0, ky 0
    assert corner[0][0] == 0 and corner[0][1] == 16 * 15 + 1


def test_accumulator_extremes():
    parts = blank_parts()
    parts["weight"][0] = [[-128] * 8 for _ in range(9)]
    params = make_params(parts)
    steps = [[[-128] * 8 for _ in range(8)] for _ in range(16)]
    acc = model.accumulate(params, steps, 7, 2, 8, 16)
    assert acc[0][3] == 72 * 16384
    assert acc[0][0] == 48 * 16384
    assert acc[0][3] < 1 << 23


# Order

def test_emission_order():
    assert model.emission_order(2, 16) == list(range(2, 14)) + [14, 15, 0, 1]
    assert model.emission_order(1, 16) == list(range(1, 15)) + [15, 0]


def test_word_plan():
    assert model.word_plan(4) == [(g, 8, g) for g in range(8)]
    assert model.word_plan(3) == [(1, 8, 0), (2, 8, 1), (3, 8, 2), (5, 8, 3), (6, 8, 4), (7, 8, 5),
                                  (9, 8, 6), (10, 8, 7)]
    assert model.word_plan(5) == [(0, 8, 0), (1, 8, 1), (2, 8, 2), (3, 8, 3), (4, 0, 4), (4, 8, 5),
                                  (5, 8, 6), (6, 8, 7)]


def test_lanes5_word_order():
    order = model.step_words(5, 8)
    assert len(order) == 64
    positions = {item: index for index, item in enumerate(order)}
    last_group3 = max(positions[(3, b)] for b in range(8))
    first_upper = min(positions[(4, b)] for b in range(8))
    last_upper = max(positions[(4, b)] for b in range(8))
    first_group4 = min(positions[(5, b)] for b in range(8))
    assert last_group3 < first_upper
    assert last_upper < first_group4
    assert order[24:40] == [(3, b) for b in range(8)] + [(4, b) for b in range(8)]
    assert model.step_words(3, 8) == model.step_words(4, 8) == order


def test_address_and_data():
    assert model.word_address(5, 3, 7) == (5 << 10) | (3 << 3) | 7
    assert model.word_address(4095, 127, 7) == (1 << 22) - 1
    results = [[c] * 4 for c in range(32)]
    assert model.word_data(results, 2, 3) == 0x0F0E0D0C


# Framing and the gate chain

def constant_params():
    parts = blank_parts()
    for c in range(32):
        parts["weight"][c][4][0] = 1
        parts["scale"][c] = 4
        parts["shift"][c] = 2
        parts["b2"][c] = -1024                    # gate 64 once the chain runs
    return make_params(parts)


def test_gate_chain_restart():
    params = constant_params()
    configs, lines = stream_case([
        (1, 2, 8, 16, revolution_lines(8, 16, value=40)),
        (1, 2, 8, 16, revolution_lines(8, 16, value=40)),
        (0, 1, 8, 16, revolution_lines(8, 16, value=40)),
        (1, 1, 8, 16, revolution_lines(8, 16, value=40)),
    ])
    revolutions, status = model.decode_stream(lines, configs)
    assert not status["framing"] and not status["start"]
    blocks = model.compute_blocks(params, revolutions)
    restarts = [index for index, block in enumerate(blocks) if block.gates is None]
    assert restarts == [0, 32]                      # reset, and after the disabled revolution
    assert blocks[0].results[0][3] == 40 and blocks[1].results[0][3] == 10
    assert blocks[16].gates is not None             # across the revolution boundary
    assert blocks[32].results[0][3] == 40


def test_framing_recovery():
    params = constant_params()
    configs, lines = stream_case([
        (1, 2, 8, 16, revolution_lines(8, 16)),
        (1, 2, 8, 16, revolution_lines(8, 16, steps=10)),
        (1, 2, 8, 16, revolution_lines(8, 16)),
        (1, 2, 8, 16, revolution_lines(8, 16, steps=6, bad_beam=3) + [pixel_line(0, 0, 9)] * 3),
        (1, 2, 8, 16, revolution_lines(8, 16)),
    ])
    revolutions, status = model.decode_stream(lines, configs)
    assert status["framing"] and status["start"]
    assert [rev.complete for rev in revolutions] == [True, False, True, False, True]
    assert revolutions[1].fault[:3] == ("start", 10, 0)
    assert revolutions[3].fault[:3] == ("framing", 6, 3)
    blocks = model.compute_blocks(params, revolutions)
    kinds = [(block.revolution, block.output, block.kind) for block in blocks]
    optional = [(r, o) for r, o, kind in kinds if kind == model.OPTIONAL]
    assert optional == [(1, o) for o in range(2, 8)] + [(3, 2), (3, 3)]
    restarts = [(block.revolution, block.output) for block in blocks if block.gates is None]
    assert restarts == [(0, 2), (2, 2), (4, 2)]


def test_early_fault_cuts_previous_seam():
    params = constant_params()
    configs, lines = stream_case([
        (1, 2, 8, 16, revolution_lines(8, 16)),
        (1, 2, 8, 16, revolution_lines(8, 16, steps=3, bad_beam=2)),
        (1, 2, 8, 16, revolution_lines(8, 16)),
    ])
    revolutions, _ = model.decode_stream(lines, configs)
    blocks = model.compute_blocks(params, revolutions)
    first = [block for block in blocks if block.revolution == 0]
    # nothing of the second revolution reached a slot: outputs up to N + d - 7 = 11 are certain
    assert [block.output for block in first if block.kind == model.REQUIRED] == list(range(2, 12))
    assert [block.output for block in first if block.kind == model.OPTIONAL] == [12, 13, 14, 15, 0, 1]


def test_dropped_pixels():
    configs, lines = stream_case([(1, 2, 8, 16, [pixel_line(0, 0, 5)] * 4 + revolution_lines(8, 16))])
    revolutions, status = model.decode_stream(lines, configs)
    assert status["start"] and not status["framing"]
    assert len(revolutions) == 1 and revolutions[0].complete


def test_end_to_end_word():
    """One word of a random case against a direct evaluation of the formulas."""
    import random
    rng = random.Random(7)
    parts = blank_parts()
    parts["weight"] = [[[rng.randrange(-128, 128) for _ in range(8)] for _ in range(9)] for _ in range(32)]
    for c in range(32):
        parts["bias"][c] = rng.randrange(-20000, 60000)
        parts["scale"][c] = rng.randrange(1, 2000)
        parts["shift"][c] = 20
        parts["b2"][c] = 2048                     # gate 256 throughout
    params = make_params(parts)
    beams, count = 8, 16
    lines = []
    data = {}
    for s in range(count):
        for b in range(beams):
            pixel = [rng.randrange(-128, 128) for _ in range(8)]
            data[(s, b)] = pixel
            lines.append((1 if s == 0 and b == 0 else 0, 1 if b == beams - 1 else 0, model.pack_pixel(pixel)))
    configs = [{"enable": 1, "select": 1, "beams": beams, "count": count, "first": 0, "lines": len(lines)}]
    _, _, _, blocks, words = model.run_case(model.Params.encode(
        parts["weight"], parts["bias"], parts["scale"], parts["shift"], parts["w1"], parts["b1"],
        parts["w2"], parts["b2"], [0] * 256), configs, lines)

    output, beam, word = 0, 0, 6                       # seam output 0, top beam edge
    expected = 0
    for k in range(4):
        c = 4 * word + k
        acc = 0
        for kx in range(3):
            for ky in range(3):
                b = beam + ky - 1
                if 0 <= b < beams:
                    s = (output + (kx - 1) * 2) % count
                    acc += sum(parts["weight"][c][3 * kx + ky][i] * data[(s, b)][i] for i in range(8))
        value = (acc + parts["bias"][c]) * parts["scale"][c]
        y = max(0, min(127, (value + (1 << 19)) >> 20))
        expected |= y << (8 * k)
    address = (output << 10) | (beam << 3) | word
    found = [d for kind, a, d, _ in words[4] if a == address]
    assert found == [expected], (found, hex(expected))
    assert [word[:3] for word in words[3]] == [word[:3] for word in words[4]] == [word[:3] for word in words[5]]
    assert len(words[4]) == 16 * beams * 8


# Saturation flag

def test_saturation_threshold():
    assert not model.saturates(127, 0, 1, 0, 256)              # r = 127 is not clipped
    assert model.saturates(128, 0, 1, 0, 256)
    assert not model.saturates(254, 0, 1, 1, 256)              # 127 exactly
    assert not model.saturates(253, 0, 1, 1, 256)              # 126.5 rounds to 127
    assert model.saturates(255, 0, 1, 1, 256)                  # 127.5 rounds to 128
    assert not model.saturates(-100000, 0, 0xFFFF, 0, 256)     # clipped at 0
    assert not model.saturates(100000, 0, 0xFFFF, 0, 0)        # gate 0
    assert model.saturates(1 << 20, (1 << 23) - 1, 0xFFFF, 8, 256)
    for acc in range(-300, 300):
        clipped = model.saturates(acc, 5, 3, 2, 200)
        assert clipped == (model.round_shift((acc + 5) * model.combined_scale(3, 200), 2) > 127)
        assert not clipped or model.requantize(acc, 5, 3, 2, 200) == 127


def test_early_channels():
    early = model.early_channels(5)
    assert early[4] == [16, 17, 18, 19]                         # stored whole
    assert early[1] == [4] and early[3] == [12, 13, 14] and early[7] == [28, 29]
    assert early[0] == [] and early[5] == []
    assert all(not channels for channels in model.early_channels(4).values())
    assert model.early_channels(3)[0] == [0, 1, 2] and model.early_channels(3)[2] == [8]


def one_clip_case(channel, step, beam, abort=False):
    """Channel c reads input 0 at the centre tap; only pixel (step, beam) clips the given channel."""
    parts = blank_parts()
    for c in range(32):
        parts["weight"][c][4][0] = 1
        parts["scale"][c] = 1
        parts["b2"][c] = 2048                     # gate 256 throughout
    parts["bias"][channel] = 1
    params = make_params(parts)
    lines = revolution_lines(8, 16, value=20, steps=9 if abort else None)
    position = 8 * step + beam
    lines[position] = pixel_line(lines[position][0], lines[position][1], 127)
    pieces = [(1, 1, 8, 16, lines)]
    if abort:
        pieces[0] = (1, 1, 8, 16, lines + [pixel_line(0, 0, 20)] * 3)
        pieces.append((1, 1, 8, 16, revolution_lines(8, 16, value=20)))
    configs, lines = stream_case(pieces)
    revolutions, _ = model.decode_stream(lines, configs)
    blocks = model.compute_blocks(params, revolutions)
    return {lanes: model.expected_words(revolutions, blocks, lanes) for lanes in model.LANE_CHOICES}


def test_flag_from_words():
    words = one_clip_case(31, 5, 7)
    for lanes in model.LANE_CHOICES:
        clipped = [(addr, clip) for _, addr, _, clip in words[lanes] if clip]
        assert clipped == [(model.word_address(5, 7, 7), 1)], (lanes, clipped)
        assert model.flag_bounds(words[lanes], [True] * len(words[lanes]), lanes) == (1, 1)
    words = one_clip_case(19, 5, 2)
    assert [clip for _, _, _, clip in words[5] if clip] == [2]     # word 4 waits whole at five lanes
    assert [clip for _, _, _, clip in words[4] if clip] == [1]
    assert [clip for _, _, _, clip in words[3] if clip] == [1]     # channel 19 sends word 4 at three lanes
    words = one_clip_case(4, 5, 2)
    assert [clip for _, _, _, clip in words[3] if clip] == [2]
    assert [clip for _, _, _, clip in words[5] if clip] == [2]


def sent_prefix(words, count):
    """Required words and the first count optional words leave."""
    sent = []
    seen = 0
    for kind, _, _, _ in words:
        if kind == model.OPTIONAL:
            sent.append(seen < count)
            seen += 1
        else:
            sent.append(True)
    return sent


def test_abort_flag_bounds():
    # Broken revolution: outputs 1 to 7; channel 4 clips at output 3, beam 6, in word 1
    words = one_clip_case(4, 3, 6, abort=True)
    target = model.word_address(3, 6, 1)
    for lanes in model.LANE_CHOICES:
        optional = [addr for kind, addr, _, _ in words[lanes] if kind == model.OPTIONAL]
        assert len(optional) == 7 * 64
        position = optional.index(target)
        # Sent: the flag is set
        assert model.flag_bounds(words[lanes], sent_prefix(words[lanes], position + 1), lanes) == (1, 1)
        # First unsent word of beam 6: only at three and five lanes may it have set the flag
        high = 0 if lanes == 4 else 1
        for count in (position, position - 5, position - 7):
            assert model.flag_bounds(words[lanes], sent_prefix(words[lanes], count), lanes) == (0, high), (lanes, count)
        # Second unsent word of beam 6 or later: the flag stays clear
        for count in (position - 8, position - 20, 0):
            assert model.flag_bounds(words[lanes], sent_prefix(words[lanes], count), lanes) == (0, 0), (lanes, count)
    # Beam whose last sent word is word 7: word 0 of the next output step is the one discarded
    words = one_clip_case(0, 4, 2, abort=True)
    optional = [addr for kind, addr, _, _ in words[5] if kind == model.OPTIONAL]
    last = optional.index(model.word_address(3, 2, 7))
    assert model.flag_bounds(words[5], sent_prefix(words[5], last + 1), 5) == (0, 1)
    assert model.flag_bounds(words[5], sent_prefix(words[5], last), 5) == (0, 0)


def test_stored_cases_match_model():
    """The committed vectors are what the model computes from their own inputs."""
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
    names = sorted(os.listdir(root))
    assert names, "no cases under %s" % root
    for name in names:
        folder = os.path.join(root, name)
        rows, configs, lines = model.load_case(folder)
        _, _, _, _, words = model.run_case(rows, configs, lines)
        counts = model.read_hex(os.path.join(folder, "counts.hex"))
        assert counts[:2] == [len(configs), len(lines)], name
        for position, lanes in enumerate(model.LANE_CHOICES):
            stored = model.read_hex(os.path.join(folder, "expected_l%d.hex" % lanes))
            computed = [model.encode_word(*word) for word in words[lanes]]
            assert stored == computed, "%s expected_l%d.hex differs from the model" % (name, lanes)
            assert counts[2 + position] == len(stored), name


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


# Deliberately broken variants

def round_half_even(product, shift):
    if shift == 0:
        return product
    quotient, remainder = divmod(product, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def wrapping_accumulate(params, steps, output, dilation, beams, count):
    acc = [[0] * beams for _ in range(model.CHANNELS)]
    for t in range(model.TAPS):
        step_offset, beam_offset = model.tap_offsets(t, dilation)
        source = steps[(output + step_offset) % count]
        for b in range(beams):
            pixel = source[(b + beam_offset) % beams]
            for c in range(model.CHANNELS):
                acc[c][b] += sum(w * x for w, x in zip(params.weight[c][t], pixel))
    return acc


def upper_word_late(lanes):
    plan = ORIGINAL["word_plan"](lanes)
    if lanes != 5:
        return plan
    plan = [item for item in plan if item != (4, 0, 4)]
    plan.insert(plan.index((4, 8, 5)) + 1, (4, 8, 4))
    return plan


def saturates_below_zero(acc, bias, scale, shift, gate):
    result = model.round_shift((acc + bias) * model.combined_scale(scale, gate), shift)
    return result > 127 or result < 0


def saturates_at_127(acc, bias, scale, shift, gate):
    return model.round_shift((acc + bias) * model.combined_scale(scale, gate), shift) >= 127


def every_unsent_word(words, sent, lanes, first, last):
    return [] if lanes == 4 else [index for index in range(first, last) if not sent[index]]


ORIGINAL = {"round_shift": model.round_shift, "accumulate": model.accumulate, "word_plan": model.word_plan,
            "saturates": model.saturates, "discarded_words": model.discarded_words}
MUTANTS = {
    "round_half_even": ("round_shift", round_half_even),
    "beam_wrap": ("accumulate", wrapping_accumulate),
    "upper_word_late": ("word_plan", upper_word_late),
    "clip_at_zero_sets": ("saturates", saturates_below_zero),
    "clip_at_127_sets": ("saturates", saturates_at_127),
    "any_unsent_word": ("discarded_words", every_unsent_word),
}


def run_tests():
    failed = 0
    for test in TESTS:
        try:
            test()
            print("  pass  %s" % test.__name__)
        except Exception:
            failed += 1
            print("  FAIL  %s" % test.__name__)
            lines = traceback.format_exc().strip().splitlines()
            print("        " + "\n        ".join(lines[-3:]))
    return failed


def main(argv):
    parser = argparse.ArgumentParser(description="Self-test of the Terceira-ENC reference model.")
    parser.add_argument("--mutant", choices=sorted(MUTANTS) + ["all"],
                        help="run against a deliberately broken model and expect failures")
    args = parser.parse_args(argv)

    if args.mutant is None:
        print("checking the reference model (%d tests)" % len(TESTS))
        failed = run_tests()
        print("%d of %d tests failed" % (failed, len(TESTS)) if failed else "all %d tests passed" % len(TESTS))
        return 1 if failed else 0

    names = sorted(MUTANTS) if args.mutant == "all" else [args.mutant]
    missed = []
    for name in names:
        attribute, replacement = MUTANTS[name]
        print("checking that mutant %s is caught" % name)
        setattr(model, attribute, replacement)
        try:
            failed = run_tests()
        finally:
            setattr(model, attribute, ORIGINAL[attribute])
        print("mutant %s: %s" % (name, "caught by %d tests" % failed if failed else "NOT CAUGHT"))
        if not failed:
            missed.append(name)
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
