diff --git a/model/dpd_model.py b/model/dpd_model.py
index 0736660..2fe2319 100644
--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -46,7 +46,8 @@ FLAG_FIFO_UNDERFLOW = 1 << 3
 FLAG_CON_SYNC_MISMATCH = 1 << 4
 FLAG_ARM_WHILE_BUSY = 1 << 5
 FLAG_OBS_ABORTED = 1 << 6
-FLAGS_ALL = 0x7F
+FLAG_CLIPPED = 1 << 7
+FLAGS_ALL = 0xFF
 
 STATUS_SWAP_WANTED = 1 << 4
 STATUS_CAPTURE_BUSY = 1 << 8
@@ -137,13 +138,22 @@ def precode(z, column):
     return [cround(cmul(z, column[chain]), 8, 16, "d") for chain in range(CHAINS)]
 
 
-def combine(contributions):
-    out = []
+def rounded_sums(contributions):
+    sums = []
     for chain in range(CHAINS):
         total_i = sum(d[chain][0] for d in contributions)
         total_q = sum(d[chain][1] for d in contributions)
-        out.append((sat(rnd(total_i, 2), 12, "out"), sat(rnd(total_q, 2), 12, "out")))
-    return out
+        sums.append((rnd(total_i, 2), rnd(total_q, 2)))
+    return sums
+
+
+def combine(contributions):
+    return [(sat(part_i, 12, "out"), sat(part_q, 12, "out")) for part_i, part_q in rounded_sums(contributions)]
+
+
+def clips(contributions):
+    """True when the saturation to 12 bits changes any part of the word."""
+    return any(sat(part, 12) != part for pair in rounded_sums(contributions) for part in pair)
 
 
 # BIT FIELDS
@@ -258,6 +268,7 @@ class Tile:
         self.dsp_resets = []
         self.fab_resets = []
         self.boundaries = []
+        self.clipped_words = []       # FIFO write cycles of the words that clip
         self.samples = 0
         self.pending = []
         self.reset_dsp_state(0)
@@ -579,6 +590,15 @@ class Tile:
         self.pending.append((last, finish, "obs"))
         self.log(first, last, REG_STATUS, STATUS_OBS_DONE | STATUS_CAPTURE_BUSY)
 
+    def clip(self, word_time):
+        """CLIPPED reads set from the cycle after the word's FIFO write."""
+        self.clipped_words.append(word_time)
+        self.log(word_time, word_time + 1, REG_FLAGS, FLAG_CLIPPED)
+
+        def set_flag():
+            self.flags |= FLAG_CLIPPED
+        self.pending.append((word_time + 1, set_flag, "dsp"))
+
     # DATAPATH
 
     def clock(self, time, sync, data):
@@ -625,6 +645,8 @@ class Tile:
             if sl.enabled:
                 sl.samples_enabled += 1
         out = combine(contributions) if contributions else [ZERO] * CHAINS
+        if contributions and clips(contributions):
+            self.clip(self.group_time + LATENCY)
 
         if self.tx.state == "running":
             chain = self.trigger[2]
diff --git a/model/test_dpd_model.py b/model/test_dpd_model.py
index 532a408..ad2529d 100644
--- a/model/test_dpd_model.py
+++ b/model/test_dpd_model.py
@@ -225,6 +225,81 @@ def test_coupling_follows_peer_liveness():
     assert_same(alone[-1], (model.rnd(1000, 2), 0))
 
 
+# CLIPPED
+
+def loud_beam_tile():
+    """Slice 0 takes chain 0 about eight times onto every chain: chain 0 at 1000 gives 1992, at 1100
+    gives 2192, which saturates."""
+    tile = model.Tile()
+    write_set(tile, 0, [(511, 0)] + [(0, 0)] * 7 + [(511, 0)] * 8, [(32767, 0)] + [(0, 0)] * 15)
+    tile.access(10, True, model.REG_SLICE_ENABLE, 1)
+    symbol(tile, 100, 16, [(1000, 0)] + [(0, 0)] * 7)
+    tile.access(200, True, model.REG_COMMAND, model.COMMAND_LOAD)
+    return tile
+
+
+def loud_samples(tile, start, first, last, loud):
+    """Samples first to last - 1 of a symbol from cycle start, just inside full scale, with chain 0
+    of the samples in loud beyond it."""
+    outputs = []
+    for n in range(first, last):
+        x = [loud.get(n, (1000, 0))] + [(0, 0)] * 7
+        for phase in range(4):
+            result = tile.clock(start + 4 * n + phase, n == 0 and phase == 0, model.chain_data(x, phase))
+            if result:
+                outputs.append(result[1][0])
+    return outputs
+
+
+def read_flags(tile, time):
+    return tile.access(time, False, model.REG_FLAGS)[1]
+
+
+def test_clipped_word_sets_flag_after_its_write():
+    tile = loud_beam_tile()
+    outputs = loud_samples(tile, 300, 0, 4, {2: (1100, 0)})
+    outputs += loud_samples(tile, 300, 4, 21, {20: (0, -1100)})
+    assert_same([outputs[1], outputs[2], outputs[20]], [(1992, 0), (2047, 0), (0, -2048)])
+    first = 300 + 4 * 2 + model.LATENCY
+    second = 300 + 4 * 20 + model.LATENCY
+    assert_same(tile.clipped_words, [first, second])
+
+    # CLIPPED reads set from the cycle after the FIFO write
+    tile = loud_beam_tile()
+    loud_samples(tile, 300, 0, 4, {2: (1100, 0)})
+    assert_same([read_flags(tile, first), read_flags(tile, first + 1)], [0, model.FLAG_CLIPPED])
+
+    # a clear after the word's cycle wins, a clear in it does not
+    tile.access(first + 1, True, model.REG_FLAGS, model.FLAG_CLIPPED)
+    assert_same(read_flags(tile, first + 2), 0)
+    loud_samples(tile, 300, 4, 21, {20: (0, -1100)})
+    tile.access(second, True, model.REG_FLAGS, model.FLAG_CLIPPED)
+    assert_same(read_flags(tile, second + 1), model.FLAG_CLIPPED)
+
+
+def test_clipped_flag_resets():
+    tile = loud_beam_tile()
+    loud_samples(tile, 300, 0, 16, {0: (1100, 0)})
+    time = 500
+    for domain in ("dac", "obs", "fab"):
+        tile.reset(time, domain, 45)
+        assert_same(read_flags(tile, time + 100), model.FLAG_CLIPPED)
+        time += 200
+    tile.reset(time, "dsp", 45)
+    assert_same(read_flags(tile, time + 100), 0)
+
+
+def test_dropped_group_never_clips():
+    tile = loud_beam_tile()
+    loud_samples(tile, 300, 0, 16, {})
+    x = [(1100, 0)] + [(0, 0)] * 7
+    for phase in range(2):
+        tile.clock(364 + phase, 0, model.chain_data(x, phase))
+    outputs = loud_samples(tile, 366, 0, 16, {})
+    assert_same(outputs[0], (1992, 0))
+    assert_same(read_flags(tile, 500), model.FLAG_SYNC_MISPLACED)
+
+
 def test_check_catches_wrong_rounding():
     # Truncation instead of round half up gives 8171 for the beamformer case above
     x = [(100, -200), (2047, 2047)] + [(0, 0)] * 6
