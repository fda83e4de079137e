diff -ruN a/model/murnau.py b/model/murnau.py
--- a/model/murnau.py
+++ b/model/murnau.py
@@ -291,7 +291,17 @@
 
 # synthesis filter
 
-def overlap_add(accumulator, v, coefs):
+def rounded_sample(total):
+    return (total + 2) >> 2
+
+
+def output_sample(total):
+    rounded = rounded_sample(total)
+    value = sat(rounded, SAMPLE_BITS)
+    return value, value != rounded
+
+
+def synthesis_block(accumulator, v, coefs):
     rounding = 1 << (COEF_SHIFT - 1)
     updated = []
     for n in range(NUM_TAPS):
@@ -300,8 +310,21 @@
         ai, aq = accumulator[n]
         updated.append((sat(ai + ((coef * vi + rounding) >> COEF_SHIFT), WORD_BITS),
                         sat(aq + ((coef * vq + rounding) >> COEF_SHIFT), WORD_BITS)))
-    outputs = [(sat((ai + 2) >> 2, SAMPLE_BITS), sat((aq + 2) >> 2, SAMPLE_BITS)) for ai, aq in updated[:BLOCK_LENGTH]]
-    return updated[BLOCK_LENGTH:] + [(0, 0)] * BLOCK_LENGTH, outputs
+    outputs = []
+    clamps = []
+    rounded = []
+    for ai, aq in updated[:BLOCK_LENGTH]:
+        i, i_clamped = output_sample(ai)
+        q, q_clamped = output_sample(aq)
+        outputs.append((i, q))
+        clamps.append(i_clamped or q_clamped)
+        rounded.append((rounded_sample(ai), rounded_sample(aq)))
+    return updated[BLOCK_LENGTH:] + [(0, 0)] * BLOCK_LENGTH, outputs, clamps, rounded
+
+
+def overlap_add(accumulator, v, coefs):
+    accumulator, outputs, _, _ = synthesis_block(accumulator, v, coefs)
+    return accumulator, outputs
 
 
 # filter bank
@@ -309,6 +332,10 @@
 class Result:
     def __init__(self):
         self.y = [[] for _ in range(NUM_BEAMS)]
+        # whether the output saturation clamped I or Q, for each sample of y
+        self.clamps = [[] for _ in range(NUM_BEAMS)]
+        # I and Q of each sample of y as rounded before the output saturation
+        self.rounded = [[] for _ in range(NUM_BEAMS)]
         self.u = {}
         self.X = {}
         self.Y = {}
@@ -382,8 +409,10 @@
             result.v[beam, block] = v
 
             # overlap-add
-            accumulators[beam], outputs = overlap_add(accumulators[beam], v, coefs)
+            accumulators[beam], outputs, clamps, rounded = synthesis_block(accumulators[beam], v, coefs)
             result.y[beam].extend(outputs)
+            result.clamps[beam].extend(clamps)
+            result.rounded[beam].extend(rounded)
             result.blocks[beam] = block + 1
         block += 1
     return result
diff -ruN a/model/vectors.py b/model/vectors.py
--- a/model/vectors.py
+++ b/model/vectors.py
@@ -20,6 +20,7 @@
 FRAME = 256
 STREAM_FRAMES = 12
 FULL_FRAMES = 6
+BURST_FRAMES = 12
 SEED = 20240531
 FULL_SEED = 3
 HIGH_SEED = 11
@@ -95,6 +96,50 @@
     return table
 
 
+# Each beam of the burst stream is a complex tone at the centre of subchannel 3, a whole number
+# of cycles over the stream so that the replay joins without a step. The table adds eight copies
+# of that subchannel in each output beam, on adjacent subchannels for beams 0 and 2 and on every
+# other one for beams 1 and 3, whose peaks then come in every block. Beams 0 and 2 are steady, at
+# levels whose outputs reach exactly -2048 and 2047 without a clamp as the output starts; beams 1
+# and 3 are loud in the input blocks given, and their outputs clamp about 11 blocks later.
+# One input block of beams 0 and 2 is raised by the gain given, so that each of them clamps at a
+# single output sample, which rounds to exactly -2049 on beam 0 and to exactly 2048 on beam 2.
+# The gains are narrow, and the generator stops if they stop giving these values.
+BURST_SUBCHANNEL = 3
+BURST_COPIES = 8
+BURST_BEAMS = (
+    (393.95, 0.0, 1, None, (29, 1.0242)),
+    (1000.0, 0.0, 2, ((1, 5), (31, 35)), None),
+    (408.66, 0.3, 1, None, (28, 1.064)),
+    (1000.0, 0.0, 2, ((11, 23),), None),
+)
+BURST_EDGES = ((0, -2048, -2049), (2, 2047, 2048))
+
+
+def burst_stream(frames):
+    samples = []
+    for index in range(frames * FRAME):
+        beam = index % 4
+        n = index // 4
+        amplitude, phase, _, bursts, raised = BURST_BEAMS[beam]
+        if bursts is not None and not any(16 * first <= n < 16 * last for first, last in bursts):
+            amplitude = 0.0
+        if raised is not None and n // 16 == raised[0]:
+            amplitude *= raised[1]
+        angle = 2 * math.pi * BURST_SUBCHANNEL * n / 32 + phase
+        samples.append((sat(round(amplitude * math.cos(angle)), 12), sat(round(amplitude * math.sin(angle)), 12)))
+    return samples
+
+
+def burst_table():
+    table = []
+    for beam, (_, _, spacing, _, _) in enumerate(BURST_BEAMS):
+        for sub in range(32):
+            enable = sub % spacing == 0 and sub < BURST_COPIES * spacing
+            table.append(murnau.table_entry(enable, beam, BURST_SUBCHANNEL))
+    return table
+
+
 def hot_coefficients():
     # near full scale and all different, so that the branch sums and the
     # accumulators saturate and an addressing fault still shows
@@ -158,6 +203,62 @@
     return words
 
 
+def clamp_map(samples, frames, coefs, tables):
+    # one word for each output sample n, with bit b set when beam b's sample n clamps, one frame
+    # past the expected output because the core computes ahead of the transmit side
+    extended = samples + samples[:2 * FRAME]
+    result = murnau.run(extended, coefs, tables)
+    words = []
+    for n in range((frames + 1) * FRAME // 4):
+        words.append(sum(1 << beam for beam in range(4) if result.clamps[beam][n]))
+    return words
+
+
+def burst_end(clamps, first):
+    # the last clamp of the burst starting at first, which ends with a frame free of clamps
+    last = first
+    for n in range(first, len(clamps)):
+        if n > last + FRAME // 4:
+            break
+        if clamps[n]:
+            last = n
+    return last
+
+
+def check_burst(samples, coefs, tables, words, clamp_words):
+    clamps = [[bool(word >> beam & 1) for word in clamp_words] for beam in range(4)]
+    beams = 0
+    for word in clamp_words:
+        beams |= word
+    if beams != 0b1111:
+        raise SystemExit(f"the burst case clamps on beams {beams:04b} instead of all four")
+    first1 = clamps[1].index(True)
+    end1 = burst_end(clamps[1], first1)
+    last1 = len(clamps[1]) - 1 - clamps[1][::-1].index(True)
+    last3 = len(clamps[3]) - 1 - clamps[3][::-1].index(True)
+
+    # beams 0 and 2 reach the ends of the range without a clamp before beam 1's first burst ends
+    extended = samples + samples[:2 * FRAME]
+    result = murnau.run(extended, coefs, tables)
+    for beam, edge, _ in BURST_EDGES:
+        if not any(edge in result.rounded[beam][n] and edge in murnau.unpack_sample(words[4 * n + beam])
+                   for n in range(end1 + 1)):
+            raise SystemExit(f"beam {beam} of the burst case does not reach {edge} by sample {end1}")
+
+    # and clamp once, just past those ends, between beam 3's burst and the end of beam 1's second
+    for beam, _, beyond in BURST_EDGES:
+        single = [n for n, clamped in enumerate(clamps[beam]) if clamped]
+        if len(single) != 1:
+            raise SystemExit(f"beam {beam} of the burst case clamps at samples {single} instead of once")
+        rounded = result.rounded[beam][single[0]]
+        if beyond not in rounded or any(not -2048 <= value <= 2047 for value in rounded if value != beyond):
+            raise SystemExit(f"beam {beam} of the burst case clamps at sample {single[0]} with {rounded}, "
+                             f"not with {beyond} alone")
+        if not last3 < single[0] < last1:
+            raise SystemExit(f"beam {beam} of the burst case clamps at sample {single[0]}, "
+                             f"outside samples {last3} to {last1}")
+
+
 def write_hex(folder, name, words, digits):
     mask = (1 << (4 * digits)) - 1
     with open(os.path.join(folder, name), "w") as handle:
@@ -179,6 +280,8 @@
     full_table = full_scale_table()
     coef_inverted = inverted_coefficients(coef_a)
     table_high = high_table(permuted)
+    burst = burst_stream(BURST_FRAMES)
+    burst_tables = {0: burst_table()}
 
     swap_tables = {0: identity}
     for frame, table in zip(SWAP_SCHEDULE, (permuted, identity, permuted)):
@@ -201,11 +304,24 @@
         ("expect_stop.hex", expected(tones, STREAM_FRAMES, coef_b, {0: crossed}), 6),
         ("expect_full.hex", expected(full, FULL_FRAMES, coef_hot, {0: full_table}), 6),
         ("expect_high.hex", expected(tones, STREAM_FRAMES, coef_inverted, {0: table_high}), 6),
+        ("stream_burst.hex", [murnau.pack_sample(i, q) for i, q in burst], 6),
+        ("table_burst.hex", burst_tables[0], 2),
+        ("expect_burst.hex", expected(burst, BURST_FRAMES, coef_a, burst_tables), 6),
+        ("clamp_work.hex", clamp_map(tones, STREAM_FRAMES, coef_a, {0: permuted}), 1),
+        ("clamp_swap.hex", clamp_map(tones, STREAM_FRAMES, coef_a, swap_tables), 1),
+        ("clamp_stop.hex", clamp_map(tones, STREAM_FRAMES, coef_b, {0: crossed}), 1),
+        ("clamp_full.hex", clamp_map(full, FULL_FRAMES, coef_hot, {0: full_table}), 1),
+        ("clamp_high.hex", clamp_map(tones, STREAM_FRAMES, coef_inverted, {0: table_high}), 1),
+        ("clamp_burst.hex", clamp_map(burst, BURST_FRAMES, coef_a, burst_tables), 1),
     ]
     full_words = next(words for name, words, _ in cases if name == "expect_full.hex")
     clipped = sum(1 for word in full_words for value in murnau.unpack_sample(word) if value in (-2048, 2047))
     if clipped < 100:
         raise SystemExit(f"the full-scale case clips only {clipped} output values")
+
+    burst_words = next(words for name, words, _ in cases if name == "expect_burst.hex")
+    burst_clamps = next(words for name, words, _ in cases if name == "clamp_burst.hex")
+    check_burst(burst, coef_a, burst_tables, burst_words, burst_clamps)
     os.makedirs(folder, exist_ok=True)
     for name, words, digits in cases:
         write_hex(folder, name, words, digits)
diff -ruN a/tests/model/test_model_formats.py b/tests/model/test_model_formats.py
--- a/tests/model/test_model_formats.py
+++ b/tests/model/test_model_formats.py
@@ -121,6 +121,46 @@
     assert accumulator[:112] == [(32767, -32768)] * 112
 
 
+def test_output_sample_clamps_only_beyond_the_range():
+    # 8189 and -8192 round to the ends of the range, 8190 and -8195 round past them
+    assert murnau.output_sample(8189) == (2047, False)
+    assert murnau.output_sample(8190) == (2047, True)
+    assert murnau.output_sample(-8192) == (-2048, False)
+    assert murnau.output_sample(-8193) == (-2048, False)
+    assert murnau.output_sample(-8194) == (-2048, False)
+    assert murnau.output_sample(-8195) == (-2048, True)
+    assert murnau.output_sample(32767) == (2047, True)
+    assert murnau.output_sample(-32768) == (-2048, True)
+    assert murnau.output_sample(0) == (0, False)
+
+
+def test_synthesis_block_reports_clamps_of_i_or_q():
+    start = [(0, 0)] * 128
+    start[0] = (8189, 0)
+    start[1] = (8190, 0)
+    start[2] = (0, -8194)
+    start[3] = (0, -8195)
+    start[4] = (8190, -8195)
+    start[5] = (-8192, 8189)
+    accumulator, outputs, clamps, rounded = murnau.synthesis_block(start, [(0, 0)] * 32, [0] * 128)
+    assert outputs[:6] == [(2047, 0), (2047, 0), (0, -2048), (0, -2048), (2047, -2048), (-2048, 2047)]
+    assert clamps == [False, True, False, True, True, False] + [False] * 10
+    assert rounded[:6] == [(2047, 0), (2048, 0), (0, -2048), (0, -2049), (2048, -2049), (-2048, 2047)]
+    assert (accumulator, outputs) == murnau.overlap_add(start, [(0, 0)] * 32, [0] * 128)
+
+
+def test_synthesis_block_clamps_after_the_products_are_added():
+    # 8188 + 1 and -8193 - 1 round to the ends of the range, 8188 + 2 and -8193 - 2 past them
+    start = [(8188, -8193)] * 16 + [(0, 0)] * 112
+    v = [(0, 0)] * 32
+    v[3] = (4, -4)
+    v[4] = (2, -2)
+    accumulator, outputs, clamps, rounded = murnau.synthesis_block(start, v, [2048] * 128)
+    assert outputs[3:5] == [(2047, -2048), (2047, -2048)]
+    assert rounded[3:5] == [(2048, -2049), (2047, -2048)]
+    assert clamps == [False] * 3 + [True, False] + [False] * 11
+
+
 def test_overlap_add_window_positions():
     coefs = [100 + n for n in range(128)]
     v = [(0, 0)] * 32
@@ -142,6 +182,13 @@
     assert result.u[0, 10] == [(32767, -32768)] * 32
     assert result.y[0][-64:] == [(2047, -2048)] * 64
     assert all(word == (0, 0) for beam in (1, 2, 3) for word in result.y[beam])
+    assert [len(clamps) for clamps in result.clamps] == [len(words) for words in result.y]
+    assert [len(rounded) for rounded in result.rounded] == [len(words) for words in result.y]
+    assert all(murnau.sat(i, 12) == y[0] and murnau.sat(q, 12) == y[1]
+               for beam in range(4) for (i, q), y in zip(result.rounded[beam], result.y[beam]))
+    assert result.clamps[0][-64:] == [True] * 64
+    assert not any(result.clamps[beam][n] for beam in (1, 2, 3) for n in range(len(result.y[beam])))
+    assert not any(result.clamps[0][:64])
 
 
 # arguments
