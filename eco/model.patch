--- a/model/terceira_model.py
+++ b/model/terceira_model.py
@@ -141,6 +141,11 @@
     return result
 
 
+def saturates(acc, bias, scale, shift, gate):
+    """True where requantization clips r at 127, which sets STATUS bit 2."""
+    return round_shift((acc + bias) * combined_scale(scale, gate), shift) > 127
+
+
 # Attention
 
 def attention(params, results):
@@ -197,6 +202,18 @@
     return results
 
 
+def saturation_step(params, acc, gates):
+    """Clipped channels of one output step, by channel and beam.
+
+    Channels past 31 carry zero parameters in the block, so they never clip and are left out.
+    """
+    clips = []
+    for c in range(CHANNELS):
+        gate = 256 if gates is None else gates[c]
+        clips.append([saturates(value, params.bias[c], params.scale[c], params.shift[c], gate) for value in acc[c]])
+    return clips
+
+
 # Order of computation
 
 def emission_order(dilation, count):
@@ -239,6 +256,17 @@
     return [(w, b) for _, _, w in word_plan(lanes) for b in range(beams)]
 
 
+def early_channels(lanes):
+    """Channels of each word whose values load R5 in an earlier pass than the one that sends it.
+
+    They wait in the pending buffer, and at five lanes word 4 waits there whole.
+    """
+    early = {}
+    for g, t, w in word_plan(lanes):
+        early[w] = [c for c in range(4 * w, 4 * w + 4) if t != 8 or c // lanes != g]
+    return early
+
+
 def word_address(output, beam, word):
     return ((output & 0xFFF) << 10) | ((beam & 0x7F) << 3) | (word & 0x7)
 
@@ -250,6 +278,17 @@
     return data
 
 
+def word_clips(clips, beam, word, early):
+    """Clip bits of a word: bit 0 for a clipped channel loaded as the word is sent, bit 1 for an early one."""
+    late_clip = any(clips[c][beam] for c in range(4 * word, 4 * word + 4) if c not in early)
+    early_clip = any(clips[c][beam] for c in early)
+    return int(late_clip) | (int(early_clip) << 1)
+
+
+def encode_word(kind, addr, data, clip):
+    return (clip << 56) | (kind << 54) | (addr << 32) | data
+
+
 # Stream framing
 
 class Revolution:
@@ -368,12 +407,13 @@
 # Result words
 
 class Block:
-    def __init__(self, revolution, output, results, gates, kind):
+    def __init__(self, revolution, output, results, gates, kind, clips=None):
         self.revolution = revolution
         self.output = output
         self.results = results
         self.gates = gates
         self.kind = kind
+        self.clips = clips
 
 
 def guaranteed_outputs(previous, broken):
@@ -412,8 +452,9 @@
                 if key not in cache:
                     cache[key] = accumulate(params, rev.steps, o, rev.dilation, rev.beams, rev.count)
                 results = requantize_step(params, cache[key], gates)
+                clips = saturation_step(params, cache[key], gates)
                 members[index].append(len(blocks))
-                blocks.append(Block(index, o, results, gates, kind))
+                blocks.append(Block(index, o, results, gates, kind, clips))
                 gates = attention(params, results)[0]
 
         if rev.fault is not None:
@@ -430,14 +471,61 @@
 
 
 def expected_words(revolutions, blocks, lanes):
+    """(kind, address, data, clip bits) of every word in emission order."""
     words = []
+    early = early_channels(lanes)
     for block in blocks:
         beams = revolutions[block.revolution].beams
         for w, b in step_words(lanes, beams):
-            words.append((block.kind, word_address(block.output, b, w), word_data(block.results, b, w)))
+            words.append((block.kind, word_address(block.output, b, w), word_data(block.results, b, w),
+                          word_clips(block.clips, b, w, early[w])))
     return words
 
 
+# Saturation flag
+
+def discarded_words(words, sent, lanes, first, last):
+    """Words among words[first:last] whose channels an abort can leave in the pending buffer.
+
+    The range is a run of optional words: the broken revolution, and any outputs of the one
+    before that the abort may cut. For each beam it is the first word of that beam that did not
+    leave. At four lanes each group sends its own word, so there is none.
+    """
+    if lanes == 4:
+        return []
+    found = []
+    beams = set()
+    for index in range(first, last):
+        beam = (words[index][1] >> 3) & 0x7F
+        if sent[index] or beam in beams:
+            continue
+        beams.add(beam)
+        found.append(index)
+    return found
+
+
+def flag_bounds(words, sent, lanes):
+    """Lowest and highest STATUS bit 2 once every sent word has left, counted from a reset.
+
+    A sent word with a clipped channel must have set the flag. A word that an abort discarded
+    may have set it too.
+    """
+    low = any(words[i][3] for i in range(len(words)) if sent[i])
+    high = low
+    index = 0
+    while index < len(words):
+        if words[index][0] != OPTIONAL:
+            index += 1
+            continue
+        end = index
+        while end < len(words) and words[end][0] == OPTIONAL:
+            end += 1
+        for i in discarded_words(words, sent, lanes, index, end):
+            high = high or bool(words[i][3])
+        index = end
+    return int(low), int(high)
+
+
 def run_case(params_rows, configs, lines):
     params = Params(params_rows)
     revolutions, status = decode_stream(lines, configs)
@@ -501,12 +589,13 @@
 
     failed = False
     for lanes in LANE_CHOICES:
-        optional = sum(1 for kind, _, _ in words[lanes] if kind == OPTIONAL)
-        line = "  LANES %d: %d words, %d optional" % (lanes, len(words[lanes]), optional)
+        optional = sum(1 for kind, _, _, _ in words[lanes] if kind == OPTIONAL)
+        clipped = sum(1 for _, _, _, clip in words[lanes] if clip)
+        line = "  LANES %d: %d words, %d optional, %d with a clipped channel" % (lanes, len(words[lanes]), optional, clipped)
         path = os.path.join(args.case, "expected_l%d.hex" % lanes)
         if os.path.exists(path):
             stored = read_hex(path)
-            computed = [(kind << 54) | (addr << 32) | data for kind, addr, data in words[lanes]]
+            computed = [encode_word(*word) for word in words[lanes]]
             if stored == computed:
                 line += ", matches expected_l%d.hex" % lanes
             else:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -65,6 +65,74 @@
     return [(0, 1 if k == 2 else 0, model.pack_pixel(random_pixel(rng))) for k in range(count)]
 
 
+# Saturation case: channel c reads input c % 8 through the centre tap alone, and its type sets
+# the input value at which it clips. A trigger pixel drives one input to 127 or -128.
+
+SATURATION_TYPES = {
+    0: "low", 24: "high", 17: "high", 26: "low", 19: "high", 27: "low",
+    4: "low", 12: "high", 23: "low", 31: "round",
+}
+
+# Weight, bias, scale and shift of each type at gate 256
+SATURATION_SETTINGS = {
+    "high": (1, 1, 1, 0),       # r = x + 1, clips at x = 127 only
+    "low": (-1, 0, 2, 1),       # r = -x, clips at x = -128 only
+    "round": (1, 128, 1, 1),    # r = (x + 129) >> 1, 127.5 rounds up to a clip at x = 127 only
+    "edge_high": (1, 0, 4, 2),  # r = x, 127 at x = 127
+    "edge_low": (-1, -1, 1, 0), # r = -x - 1, 127 at x = -128
+}
+
+# Inputs at which some channel clips at 127, and at -128
+SATURATION_HIGH = {c % 8 for c, kind in SATURATION_TYPES.items() if kind in ("high", "round")}
+SATURATION_LOW = {c % 8 for c, kind in SATURATION_TYPES.items() if kind == "low"}
+
+
+def saturation_params(rng):
+    parts = {"weight": [[[0] * model.INPUTS for _ in range(model.TAPS)] for _ in range(model.CHANNELS)],
+             "bias": [], "scale": [], "shift": [],
+             "w1": [[rng.randrange(-128, 128) for _ in range(32)] for _ in range(8)],
+             "b1": [rng.randrange(-2000, 2000) for _ in range(8)],
+             "w2": [[0] * 8 for _ in range(32)], "b2": [2048] * 32}
+    for c in range(model.CHANNELS):
+        kind = SATURATION_TYPES.get(c, "edge_high" if (c // 8) % 2 == 0 else "edge_low")
+        weight, bias, scale, shift = SATURATION_SETTINGS[kind]
+        parts["weight"][c][4][c % 8] = weight
+        parts["bias"].append(bias)
+        parts["scale"].append(scale)
+        parts["shift"].append(shift)
+    filler = [rng.getrandbits(128) for _ in range(model.ROWS)]
+    return build_rows(parts, filler)
+
+
+def quiet_pixel(rng, edges):
+    """A pixel that clips no channel; with edges, some inputs sit where a channel gives 127."""
+    pixel = []
+    for i in range(model.INPUTS):
+        top = 126 if i in SATURATION_HIGH else 127
+        bottom = -127 if i in SATURATION_LOW else -128
+        pick = rng.randrange(8) if edges else 7
+        pixel.append(top if pick == 0 else bottom if pick == 1 else rng.randrange(bottom, top + 1))
+    return pixel
+
+
+def saturation_offer(rng, beams, count, triggers, edges=False, steps=None, extra=0):
+    """Pixels of one revolution with trigger values {(step, beam): {input: value}}."""
+    if steps is None:
+        steps = count
+    lines = []
+    for s in range(steps + (1 if extra else 0)):
+        for b in range(beams if s < steps else extra):
+            pixel = quiet_pixel(rng, edges)
+            for i, value in triggers.get((s, b), {}).items():
+                pixel[i] = value
+            lines.append((1 if s == 0 and b == 0 else 0, 1 if b == beams - 1 else 0, model.pack_pixel(pixel)))
+    return lines
+
+
+def every_beam(steps, beams, inputs):
+    return {(s, b): dict(inputs) for s in steps for b in range(beams)}
+
+
 def case_plan(name, rng):
     """Register settings and offered pixels of each revolution of a case."""
     plan = []
@@ -109,6 +177,24 @@
         add(1, 1, 8, 16, offer(rng, 8, 16))
         add(1, 1, 8, 16, offer(rng, 8, 16, steps=11, bad_beam=7))
         add(1, 2, 8, 16, offer(rng, 8, 16))
+    elif name == "saturation":
+        # No clip, with values that give 127 exactly
+        add(1, 2, 8, 16, saturation_offer(rng, 8, 16, {}, edges=True))
+        # One clipped value every other output step, each in its own channel
+        solo = {(2, 0): {0: -128}, (4, 7): {7: 127}, (6, 3): {4: 127}, (8, 5): {7: -128},
+                (10, 2): {3: 127}, (12, 6): {4: -128}, (14, 1): {1: 127}, (0, 4): {2: -128}}
+        add(1, 1, 8, 16, saturation_offer(rng, 8, 16, solo))
+        # Channel 31 clipped in every beam of every output step
+        add(1, 1, 8, 16, saturation_offer(rng, 8, 16, every_beam(range(16), 8, {7: 127})))
+        # Two aborts by an early start after nine steps and three beams, each followed by a
+        # revolution without a clip. Clips at output 1 come before the abort, and those at output 4
+        # (channels 4 and 27) and outputs 6 and 7 (channel 26) near it or after it.
+        broken = {(1, 2): {0: 127}}
+        broken.update(every_beam([4], 8, {4: -128, 3: -128}))
+        broken.update(every_beam([6, 7], 8, {2: -128}))
+        for _ in range(2):
+            add(1, 1, 8, 16, saturation_offer(rng, 8, 16, broken, steps=9, extra=3))
+            add(1, 2, 8, 16, saturation_offer(rng, 8, 16, {}))
     else:
         raise ValueError(name)
 
@@ -275,7 +361,10 @@
     rng = random.Random(seed)
     configs, lines = case_plan(name, rng)
     revolutions, _ = model.decode_stream(lines, configs)
-    rows = choose_params(rng, revolutions)
+    if name == "saturation":
+        rows = saturation_params(rng)
+    else:
+        rows = choose_params(rng, revolutions)
 
     params, revolutions, status, blocks, words = model.run_case(rows, configs, lines)
     folder = os.path.join(ROOT, name)
@@ -292,14 +381,14 @@
               [(tuser << 65) | (tlast << 64) | data for tuser, tlast, data in lines], 17)
     for lanes in model.LANE_CHOICES:
         write_hex(os.path.join(folder, "expected_l%d.hex" % lanes),
-                  [(kind << 54) | (addr << 32) | data for kind, addr, data in words[lanes]], 14)
+                  [model.encode_word(*word) for word in words[lanes]], 15)
     counts = [len(configs), len(lines)] + [len(words[lanes]) for lanes in model.LANE_CHOICES]
     write_hex(os.path.join(folder, "counts.hex"), counts, 8)
 
     results = [y for block in blocks for c in range(32) for y in block.results[c]]
     gates = [g for block in blocks if block.gates is not None for g in block.gates]
     restarts = sum(1 for block in blocks if block.gates is None)
-    optional = sum(1 for kind, _, _ in words[4] if kind == model.OPTIONAL)
+    optional = sum(1 for kind, _, _, _ in words[4] if kind == model.OPTIONAL)
     print("case %s (seed %08x): %d revolutions, %d stream lines, %d words (%d optional) at each lane count"
           % (name, seed, len(configs), len(lines), len(words[4]), optional))
     for rev in revolutions:
@@ -308,10 +397,14 @@
     print("  results: " + spread(results, [(0, 0), (1, 31), (32, 63), (64, 95), (96, 126), (127, 127)]))
     print("  gates:   " + spread(gates, [(0, 0), (1, 63), (64, 127), (128, 191), (192, 255), (256, 256)])
           + "  (+%d steps at the restart gate 256)" % restarts)
+    print("  words with a clipped channel: " + ", ".join(
+        "%d at LANES %d (%d early)" % (sum(1 for word in words[lanes] if word[3]), lanes,
+                                      sum(1 for word in words[lanes] if word[3] & 2))
+        for lanes in model.LANE_CHOICES))
     return name, len(configs), len(lines), [len(words[lanes]) for lanes in model.LANE_CHOICES], optional
 
 
-CASES = ("workload", "dil1", "minbeams", "config_change", "framing", "short", "aborts")
+CASES = ("workload", "dil1", "minbeams", "config_change", "framing", "short", "aborts", "saturation")
 
 
 def main():
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -363,12 +363,113 @@
         y = max(0, min(127, (value + (1 << 19)) >> 20))
         expected |= y << (8 * k)
     address = (output << 10) | (beam << 3) | word
-    found = [d for kind, a, d in words[4] if a == address]
+    found = [d for kind, a, d, _ in words[4] if a == address]
     assert found == [expected], (found, hex(expected))
-    assert words[3] == words[4] == words[5]
+    assert [word[:3] for word in words[3]] == [word[:3] for word in words[4]] == [word[:3] for word in words[5]]
     assert len(words[4]) == 16 * beams * 8
 
 
+# Saturation flag
+
+def test_saturation_threshold():
+    assert not model.saturates(127, 0, 1, 0, 256)              # r = 127 is not clipped
+    assert model.saturates(128, 0, 1, 0, 256)
+    assert not model.saturates(254, 0, 1, 1, 256)              # 127 exactly
+    assert not model.saturates(253, 0, 1, 1, 256)              # 126.5 rounds to 127
+    assert model.saturates(255, 0, 1, 1, 256)                  # 127.5 rounds to 128
+    assert not model.saturates(-100000, 0, 0xFFFF, 0, 256)     # clipped at 0
+    assert not model.saturates(100000, 0, 0xFFFF, 0, 0)        # gate 0
+    assert model.saturates(1 << 20, (1 << 23) - 1, 0xFFFF, 8, 256)
+    for acc in range(-300, 300):
+        clipped = model.saturates(acc, 5, 3, 2, 200)
+        assert clipped == (model.round_shift((acc + 5) * model.combined_scale(3, 200), 2) > 127)
+        assert not clipped or model.requantize(acc, 5, 3, 2, 200) == 127
+
+
+def test_early_channels():
+    early = model.early_channels(5)
+    assert early[4] == [16, 17, 18, 19]                         # stored whole
+    assert early[1] == [4] and early[3] == [12, 13, 14] and early[7] == [28, 29]
+    assert early[0] == [] and early[5] == []
+    assert all(not channels for channels in model.early_channels(4).values())
+    assert model.early_channels(3)[0] == [0, 1, 2] and model.early_channels(3)[2] == [8]
+
+
+def one_clip_case(channel, step, beam, abort=False):
+    """Channel c reads input 0 at the centre tap; only pixel (step, beam) clips the given channel."""
+    parts = blank_parts()
+    for c in range(32):
+        parts["weight"][c][4][0] = 1
+        parts["scale"][c] = 1
+        parts["b2"][c] = 2048                     # gate 256 throughout
+    parts["bias"][channel] = 1
+    params = make_params(parts)
+    lines = revolution_lines(8, 16, value=20, steps=9 if abort else None)
+    position = 8 * step + beam
+    lines[position] = pixel_line(lines[position][0], lines[position][1], 127)
+    pieces = [(1, 1, 8, 16, lines)]
+    if abort:
+        pieces[0] = (1, 1, 8, 16, lines + [pixel_line(0, 0, 20)] * 3)
+        pieces.append((1, 1, 8, 16, revolution_lines(8, 16, value=20)))
+    configs, lines = stream_case(pieces)
+    revolutions, _ = model.decode_stream(lines, configs)
+    blocks = model.compute_blocks(params, revolutions)
+    return {lanes: model.expected_words(revolutions, blocks, lanes) for lanes in model.LANE_CHOICES}
+
+
+def test_flag_from_words():
+    words = one_clip_case(31, 5, 7)
+    for lanes in model.LANE_CHOICES:
+        clipped = [(addr, clip) for _, addr, _, clip in words[lanes] if clip]
+        assert clipped == [(model.word_address(5, 7, 7), 1)], (lanes, clipped)
+        assert model.flag_bounds(words[lanes], [True] * len(words[lanes]), lanes) == (1, 1)
+    words = one_clip_case(19, 5, 2)
+    assert [clip for _, _, _, clip in words[5] if clip] == [2]     # word 4 waits whole at five lanes
+    assert [clip for _, _, _, clip in words[4] if clip] == [1]
+    assert [clip for _, _, _, clip in words[3] if clip] == [1]     # channel 19 sends word 4 at three lanes
+    words = one_clip_case(4, 5, 2)
+    assert [clip for _, _, _, clip in words[3] if clip] == [2]
+    assert [clip for _, _, _, clip in words[5] if clip] == [2]
+
+
+def sent_prefix(words, count):
+    """Required words and the first count optional words leave."""
+    sent = []
+    seen = 0
+    for kind, _, _, _ in words:
+        if kind == model.OPTIONAL:
+            sent.append(seen < count)
+            seen += 1
+        else:
+            sent.append(True)
+    return sent
+
+
+def test_abort_flag_bounds():
+    # Broken revolution: outputs 1 to 7; channel 4 clips at output 3, beam 6, in word 1
+    words = one_clip_case(4, 3, 6, abort=True)
+    target = model.word_address(3, 6, 1)
+    for lanes in model.LANE_CHOICES:
+        optional = [addr for kind, addr, _, _ in words[lanes] if kind == model.OPTIONAL]
+        assert len(optional) == 7 * 64
+        position = optional.index(target)
+        # Sent: the flag is set
+        assert model.flag_bounds(words[lanes], sent_prefix(words[lanes], position + 1), lanes) == (1, 1)
+        # First unsent word of beam 6: only at three and five lanes may it have set the flag
+        high = 0 if lanes == 4 else 1
+        for count in (position, position - 5, position - 7):
+            assert model.flag_bounds(words[lanes], sent_prefix(words[lanes], count), lanes) == (0, high), (lanes, count)
+        # Second unsent word of beam 6 or later: the flag stays clear
+        for count in (position - 8, position - 20, 0):
+            assert model.flag_bounds(words[lanes], sent_prefix(words[lanes], count), lanes) == (0, 0), (lanes, count)
+    # Beam whose last sent word is word 7: word 0 of the next output step is the one discarded
+    words = one_clip_case(0, 4, 2, abort=True)
+    optional = [addr for kind, addr, _, _ in words[5] if kind == model.OPTIONAL]
+    last = optional.index(model.word_address(3, 2, 7))
+    assert model.flag_bounds(words[5], sent_prefix(words[5], last + 1), 5) == (0, 1)
+    assert model.flag_bounds(words[5], sent_prefix(words[5], last), 5) == (0, 0)
+
+
 def test_stored_cases_match_model():
     """The committed vectors are what the model computes from their own inputs."""
     root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
@@ -382,7 +483,7 @@
         assert counts[:2] == [len(configs), len(lines)], name
         for position, lanes in enumerate(model.LANE_CHOICES):
             stored = model.read_hex(os.path.join(folder, "expected_l%d.hex" % lanes))
-            computed = [(kind << 54) | (addr << 32) | data for kind, addr, data in words[lanes]]
+            computed = [model.encode_word(*word) for word in words[lanes]]
             assert stored == computed, "%s expected_l%d.hex differs from the model" % (name, lanes)
             assert counts[2 + position] == len(stored), name
 
@@ -423,11 +524,28 @@
     return plan
 
 
-ORIGINAL = {"round_shift": model.round_shift, "accumulate": model.accumulate, "word_plan": model.word_plan}
+def saturates_below_zero(acc, bias, scale, shift, gate):
+    result = model.round_shift((acc + bias) * model.combined_scale(scale, gate), shift)
+    return result > 127 or result < 0
+
+
+def saturates_at_127(acc, bias, scale, shift, gate):
+    return model.round_shift((acc + bias) * model.combined_scale(scale, gate), shift) >= 127
+
+
+def every_unsent_word(words, sent, lanes, first, last):
+    return [] if lanes == 4 else [index for index in range(first, last) if not sent[index]]
+
+
+ORIGINAL = {"round_shift": model.round_shift, "accumulate": model.accumulate, "word_plan": model.word_plan,
+            "saturates": model.saturates, "discarded_words": model.discarded_words}
 MUTANTS = {
     "round_half_even": ("round_shift", round_half_even),
     "beam_wrap": ("accumulate", wrapping_accumulate),
     "upper_word_late": ("word_plan", upper_word_late),
+    "clip_at_zero_sets": ("saturates", saturates_below_zero),
+    "clip_at_127_sets": ("saturates", saturates_at_127),
+    "any_unsent_word": ("discarded_words", every_unsent_word),
 }
 
 
