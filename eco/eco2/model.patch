diff --git a/model/dpd_model.py b/model/dpd_model.py
index 2fe2319..e6b3b0f 100644
--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -47,7 +47,9 @@ FLAG_CON_SYNC_MISMATCH = 1 << 4
 FLAG_ARM_WHILE_BUSY = 1 << 5
 FLAG_OBS_ABORTED = 1 << 6
 FLAG_CLIPPED = 1 << 7
-FLAGS_ALL = 0xFF
+CLIP_CHAIN_SHIFT = 8               # CLIP_CHAIN, bits 15:8: bit 8+c for chain c (ECO 2)
+FLAG_CLIP_CHAIN = 0xFF << CLIP_CHAIN_SHIFT
+FLAGS_ALL = 0xFFFF
 
 STATUS_SWAP_WANTED = 1 << 4
 STATUS_CAPTURE_BUSY = 1 << 8
@@ -156,6 +158,21 @@ def clips(contributions):
     return any(sat(part, 12) != part for pair in rounded_sums(contributions) for part in pair)
 
 
+def clipped_chains(contributions):
+    """One bit a chain, bit c set when the saturation to 12 bits changes chain c's I part, Q part or
+    both."""
+    chains = 0
+    for chain, pair in enumerate(rounded_sums(contributions)):
+        if any(sat(part, 12) != part for part in pair):
+            chains |= 1 << chain
+    return chains
+
+
+def clip_chain_flags(chains):
+    """The CLIP_CHAIN bits of FLAGS for a set of chains, one bit a chain."""
+    return (chains & 0xFF) << CLIP_CHAIN_SHIFT
+
+
 # BIT FIELDS
 
 def signed(value, bits):
@@ -269,6 +286,7 @@ class Tile:
         self.fab_resets = []
         self.boundaries = []
         self.clipped_words = []       # FIFO write cycles of the words that clip
+        self.clipped_chains = {}      # the chains that clip in each of those words, one bit a chain
         self.samples = 0
         self.pending = []
         self.reset_dsp_state(0)
@@ -590,14 +608,17 @@ class Tile:
         self.pending.append((last, finish, "obs"))
         self.log(first, last, REG_STATUS, STATUS_OBS_DONE | STATUS_CAPTURE_BUSY)
 
-    def clip(self, word_time):
-        """CLIPPED reads set from the cycle after the word's FIFO write."""
+    def clip(self, word_time, chains):
+        """CLIPPED and the CLIP_CHAIN bits of the word's clipped chains read set from the cycle after
+        the word's FIFO write. A write of 1 in the word's own cycle therefore leaves them set."""
+        bits = FLAG_CLIPPED | clip_chain_flags(chains)
         self.clipped_words.append(word_time)
-        self.log(word_time, word_time + 1, REG_FLAGS, FLAG_CLIPPED)
+        self.clipped_chains[word_time] = chains
+        self.log(word_time, word_time + 1, REG_FLAGS, bits)
 
-        def set_flag():
-            self.flags |= FLAG_CLIPPED
-        self.pending.append((word_time + 1, set_flag, "dsp"))
+        def set_flags():
+            self.flags |= bits
+        self.pending.append((word_time + 1, set_flags, "dsp"))
 
     # DATAPATH
 
@@ -629,10 +650,13 @@ class Tile:
         out = self.sample(group_chains(self.group))
         return (self.group_time, out)
 
-    def sample(self, x):
+    def contributions(self, x):
+        """The live slices' contributions for the chain samples x of the next sample, and each
+        slice's basis of x. Nothing changes, so the generator can also try samples with it."""
         ys = [beamform(x, sl.weights) for sl in self.slices]
         envelopes = [envelope(y) if sl.live else 0 for y, sl in zip(ys, self.slices)]
         contributions = []
+        currents = []
         for index, sl in enumerate(self.slices):
             current = basis(ys[index])
             history = [current] + list(sl.history)[::-1]
@@ -640,13 +664,19 @@ class Tile:
             z = correct(history, sl.coefficients, peers, self.taps)
             if sl.live:
                 contributions.append(precode(z, sl.column))
+            currents.append(current)
+        return contributions, currents
+
+    def sample(self, x):
+        contributions, currents = self.contributions(x)
+        for sl, current in zip(self.slices, currents):
             if self.taps > 1:
                 sl.history.append(current)
             if sl.enabled:
                 sl.samples_enabled += 1
         out = combine(contributions) if contributions else [ZERO] * CHAINS
         if contributions and clips(contributions):
-            self.clip(self.group_time + LATENCY)
+            self.clip(self.group_time + LATENCY, clipped_chains(contributions))
 
         if self.tx.state == "running":
             chain = self.trigger[2]
diff --git a/model/test_dpd_model.py b/model/test_dpd_model.py
index ad2529d..b1d990d 100644
--- a/model/test_dpd_model.py
+++ b/model/test_dpd_model.py
@@ -227,6 +227,10 @@ def test_coupling_follows_peer_liveness():
 
 # CLIPPED
 
+# A word of loud_beam_tile clips all eight chains alike, so it sets CLIPPED and every CLIP_CHAIN bit
+EVERY_CHAIN = model.FLAG_CLIPPED | model.FLAG_CLIP_CHAIN
+
+
 def loud_beam_tile():
     """Slice 0 takes chain 0 about eight times onto every chain: chain 0 at 1000 gives 1992, at 1100
     gives 2192, which saturates."""
@@ -267,14 +271,14 @@ def test_clipped_word_sets_flag_after_its_write():
     # CLIPPED reads set from the cycle after the FIFO write
     tile = loud_beam_tile()
     loud_samples(tile, 300, 0, 4, {2: (1100, 0)})
-    assert_same([read_flags(tile, first), read_flags(tile, first + 1)], [0, model.FLAG_CLIPPED])
+    assert_same([read_flags(tile, first), read_flags(tile, first + 1)], [0, EVERY_CHAIN])
 
     # a clear after the word's cycle wins, a clear in it does not
-    tile.access(first + 1, True, model.REG_FLAGS, model.FLAG_CLIPPED)
+    tile.access(first + 1, True, model.REG_FLAGS, EVERY_CHAIN)
     assert_same(read_flags(tile, first + 2), 0)
     loud_samples(tile, 300, 4, 21, {20: (0, -1100)})
-    tile.access(second, True, model.REG_FLAGS, model.FLAG_CLIPPED)
-    assert_same(read_flags(tile, second + 1), model.FLAG_CLIPPED)
+    tile.access(second, True, model.REG_FLAGS, EVERY_CHAIN)
+    assert_same(read_flags(tile, second + 1), EVERY_CHAIN)
 
 
 def test_clipped_flag_resets():
@@ -283,7 +287,7 @@ def test_clipped_flag_resets():
     time = 500
     for domain in ("dac", "obs", "fab"):
         tile.reset(time, domain, 45)
-        assert_same(read_flags(tile, time + 100), model.FLAG_CLIPPED)
+        assert_same(read_flags(tile, time + 100), EVERY_CHAIN)
         time += 200
     tile.reset(time, "dsp", 45)
     assert_same(read_flags(tile, time + 100), 0)
@@ -300,6 +304,163 @@ def test_dropped_group_never_clips():
     assert_same(read_flags(tile, 500), model.FLAG_SYNC_MISPLACED)
 
 
+# CLIP_CHAIN
+
+def test_clipped_chains():
+    # Four slices give chain 2 I 4 * 2048 (2048 after rounding) and chain 6 Q 4 * -2049 (-2049);
+    # chain 3 I at 2047 and chain 4 Q at -2048 stay inside full scale
+    contributions = [[(0, 0)] * 8 for _ in range(4)]
+    for d in contributions:
+        d[2], d[3], d[4], d[6] = (2048, 0), (2047, 0), (0, -2048), (0, -2049)
+    assert_same(model.combine(contributions)[2:7], [(2047, 0), (2047, 0), (0, -2048), (0, 0), (0, -2048)])
+    assert_same(model.clipped_chains(contributions), 1 << 2 | 1 << 6)
+    assert_same(model.clip_chain_flags(1 << 2 | 1 << 6), 0x4400)
+
+
+def chain_tile():
+    """Slice 0 takes chain 0 about eight times onto output chain 0 alone. Slice 1 takes chain 1 the
+    same way onto output chain 5 alone, turned a quarter, so that its I part goes to chain 5's Q
+    part. An input part at 1000 gives 1992, at 1100 it gives 2192, which saturates."""
+    tile = model.Tile()
+    gain = [(32767, 0)] + [(0, 0)] * 15
+    write_set(tile, 0, [(511, 0)] + [(0, 0)] * 7 + [(511, 0)] + [(0, 0)] * 7, gain)
+    write_set(tile, 1, [(0, 0), (511, 0)] + [(0, 0)] * 6 + [(0, 0)] * 5 + [(0, 511)] + [(0, 0)] * 2, gain)
+    tile.access(10, True, model.REG_SLICE_ENABLE, 3)
+    symbol(tile, 100, 16, [(1000, 0), (1000, 0)] + [(0, 0)] * 6)
+    tile.access(200, True, model.REG_COMMAND, model.COMMAND_LOAD)
+    return tile
+
+
+def chain_samples(tile, start, first, last, loud):
+    """Samples first to last - 1 of a symbol from cycle start, with chains 0 and 1 at (1000, 0), just
+    inside full scale, and the pair of chains 0 and 1 of the samples in loud. Returns output chains
+    0 and 5 of each sample."""
+    outputs = []
+    for n in range(first, last):
+        x = list(loud.get(n, [(1000, 0), (1000, 0)])) + [(0, 0)] * 6
+        for phase in range(4):
+            result = tile.clock(start + 4 * n + phase, n == 0 and phase == 0, model.chain_data(x, phase))
+            if result:
+                outputs.append((result[1][0], result[1][5]))
+    return outputs
+
+
+def word_time(start, n):
+    return start + 4 * n + model.LATENCY
+
+
+CHAIN_0 = model.clip_chain_flags(1 << 0)
+CHAIN_5 = model.clip_chain_flags(1 << 5)
+
+
+def test_clip_chain_sets_the_bits_of_its_chains():
+    tile = chain_tile()
+    loud = {2: [(1100, 0), (1000, 0)], 5: [(1000, 0), (0, -1100)], 8: [(-1100, 0), (1100, 0)],
+            11: [(0, 1100), (1000, 0)], 14: [(0, -1100), (1000, 0)]}
+    outputs = chain_samples(tile, 300, 0, 16, loud)
+    assert_same(outputs[1], ((1992, 0), (0, 1992)))
+    # chain 0 I above full scale; chain 5 I above (from chain 1's Q part); chain 0 I below and chain 5 Q
+    # above together; chain 0 Q above; chain 0 Q below
+    assert_same([outputs[n] for n in (2, 5, 8, 11, 14)],
+                [((2047, 0), (0, 1992)), ((1992, 0), (2047, 0)), ((-2048, 0), (0, 2047)),
+                 ((0, 2047), (0, 1992)), ((0, -2048), (0, 1992))])
+    assert_same(tile.clipped_chains, {word_time(300, 2): 0x01, word_time(300, 5): 0x20, word_time(300, 8): 0x21,
+                                      word_time(300, 11): 0x01, word_time(300, 14): 0x01})
+
+    # CLIP_CHAIN reads set with CLIPPED from the cycle after the FIFO write, and only for its chains.
+    # The samples are clocked in steps, each ahead of the cycles read.
+    tile = chain_tile()
+    first, second = word_time(300, 2), word_time(300, 5)
+    chain_samples(tile, 300, 0, 4, loud)
+    assert_same([read_flags(tile, first), read_flags(tile, first + 1)], [0, model.FLAG_CLIPPED | CHAIN_0])
+    tile.access(first + 1, True, model.REG_FLAGS, model.FLAG_CLIPPED | CHAIN_0)
+    chain_samples(tile, 300, 4, 6, loud)
+    assert_same([read_flags(tile, second), read_flags(tile, second + 1)], [0, model.FLAG_CLIPPED | CHAIN_5])
+
+
+def test_clip_chain_clears_bit_by_bit():
+    tile = chain_tile()
+    chain_samples(tile, 300, 0, 4, {2: [(1100, 0), (1100, 0)]})
+    time = word_time(300, 2) + 1
+    assert_same(read_flags(tile, time), model.FLAG_CLIPPED | CHAIN_0 | CHAIN_5)
+
+    # each bit is cleared by a write of 1 to itself alone: bit 7 clears CLIPPED alone, a write of 0
+    # and writes of 1 to clear bits change nothing, and a write may clear several bits at once
+    for data, left in [(CHAIN_5, model.FLAG_CLIPPED | CHAIN_0), (0, model.FLAG_CLIPPED | CHAIN_0),
+                       (model.FLAG_CLIPPED, CHAIN_0), (model.FLAG_CLIP_CHAIN & ~CHAIN_0, CHAIN_0),
+                       (model.FLAG_CLIPPED | CHAIN_0, 0)]:
+        time += 1
+        tile.access(time, True, model.REG_FLAGS, data)
+        assert_same((data, read_flags(tile, time + 1)), (data, left))
+
+    tile = chain_tile()
+    chain_samples(tile, 300, 0, 4, {2: [(1100, 0), (1100, 0)]})
+    tile.access(time, True, model.REG_FLAGS, 0xFFFF)
+    assert_same(read_flags(tile, time + 1), 0)
+
+
+def test_clip_chain_event_in_the_cycle_of_a_clear():
+    tile = chain_tile()
+    loud = {2: [(1100, 0), (1000, 0)], 6: [(1100, 0), (1000, 0)], 10: [(1000, 0), (1100, 0)]}
+    first, second, third = word_time(300, 2), word_time(300, 6), word_time(300, 10)
+    chain_samples(tile, 300, 0, 3, loud)
+    assert_same(read_flags(tile, first + 1), model.FLAG_CLIPPED | CHAIN_0)
+
+    # a clear of chain 0 in the cycle of a word on chain 0 leaves the bit set
+    chain_samples(tile, 300, 3, 7, loud)
+    tile.access(second, True, model.REG_FLAGS, CHAIN_0)
+    assert_same(read_flags(tile, second + 1), model.FLAG_CLIPPED | CHAIN_0)
+
+    # a clear of chain 0 in the cycle of a word on chain 5 clears chain 0 and sets chain 5
+    chain_samples(tile, 300, 7, 11, loud)
+    tile.access(third, True, model.REG_FLAGS, CHAIN_0)
+    assert_same(read_flags(tile, third + 1), model.FLAG_CLIPPED | CHAIN_5)
+
+    # a clear in the cycle after its word wins
+    tile.access(third + 1, True, model.REG_FLAGS, model.FLAG_CLIPPED | CHAIN_5)
+    assert_same(read_flags(tile, third + 2), 0)
+
+
+def test_clip_chain_survives_the_firmware_clear():
+    """The firmware reads FLAGS, a word clips another chain, and it writes back the bits that it
+    read: the other chain's bit stays set. A clear of all nine bits would lose it."""
+    for clear, left in [(None, CHAIN_5), (model.FLAG_CLIPPED | model.FLAG_CLIP_CHAIN, 0)]:
+        tile = chain_tile()
+        loud = {2: [(1100, 0), (1000, 0)], 6: [(1000, 0), (1100, 0)]}
+        chain_samples(tile, 300, 0, 4, loud)
+        read = read_flags(tile, word_time(300, 2) + 4)
+        assert_same(read, model.FLAG_CLIPPED | CHAIN_0)
+        chain_samples(tile, 300, 4, 8, loud)
+        tile.access(word_time(300, 6) + 4, True, model.REG_FLAGS, read if clear is None else clear)
+        assert_same(read_flags(tile, word_time(300, 6) + 5), left)
+
+
+def test_clip_chain_resets():
+    tile = chain_tile()
+    chain_samples(tile, 300, 0, 16, {0: [(1100, 0), (1100, 0)]})
+    time = 500
+    for domain in ("dac", "obs", "fab"):
+        tile.reset(time, domain, 45)
+        assert_same(read_flags(tile, time + 100), model.FLAG_CLIPPED | CHAIN_0 | CHAIN_5)
+        time += 200
+    tile.reset(time, "dsp", 45)
+    assert_same(read_flags(tile, time + 100), 0)
+
+
+def test_dropped_group_sets_no_clip_chain():
+    tile = chain_tile()
+    chain_samples(tile, 300, 0, 16, {})
+    x = [(1100, 0), (0, 1100)] + [(0, 0)] * 6
+    contributions, _ = tile.contributions(x)
+    assert_same(model.clipped_chains(contributions), 0x21)      # it would clip chains 0 and 5
+    for phase in range(2):
+        tile.clock(364 + phase, 0, model.chain_data(x, phase))
+    outputs = chain_samples(tile, 366, 0, 16, {})
+    assert_same(outputs[0], ((1992, 0), (0, 1992)))
+    assert_same(tile.clipped_chains, {})
+    assert_same(read_flags(tile, 500), model.FLAG_SYNC_MISPLACED)
+
+
 def test_check_catches_wrong_rounding():
     # Truncation instead of round half up gives 8171 for the beamformer case above
     x = [(100, -200), (2047, 2047)] + [(0, 0)] * 6
