diff --git a/model/dpd_model.py b/model/dpd_model.py
index 2fe2319..083c047 100644
--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -245,6 +245,7 @@ class Slice:
         self.live = False
         self.history = deque([ZERO_BASIS] * (taps - 1), maxlen=max(taps - 1, 1))
         self.samples_enabled = 0
+        self.history_known = True     # no sample since the reset has passed while disabled
 
 
 class Capture:
@@ -478,14 +479,13 @@ class Tile:
                 sl.ready_time = None
                 sl.samples_enabled = 0
             elif bit and index in self.pending_disable:
-                raise ScenarioError("slice %d enabled again before its disable took effect" % index)
+                self.pending_disable.discard(index)
             elif not bit and sl.enabled:
                 self.pending_disable.add(index)
         self.slice_enable = value
 
     def load(self, time):
-        if self.pending_disable:
-            raise ScenarioError("LOAD while a disable waits for its boundary")
+        # A slice whose disable waits for its boundary is still enabled here, so it is loaded too
         for index, sl in enumerate(self.slices):
             if not sl.enabled:
                 continue
@@ -548,7 +548,9 @@ class Tile:
                 if disabled:
                     raise ScenarioError("a swap and a disable meet at the boundary of cycle %d" % time)
                 for sl in enabled:
-                    if not sl.live and sl.samples_enabled < self.taps - 1:
+                    # The taps are known once filled while enabled, or when every sample since the
+                    # reset, which cleared them, has passed the slice enabled
+                    if not sl.live and sl.samples_enabled < self.taps - 1 and not sl.history_known:
                         raise ScenarioError("slice goes live before its delay line has filled")
                     config, coefficients = sl.shadow
                     sl.weights, sl.column = config
@@ -644,6 +646,8 @@ class Tile:
                 sl.history.append(current)
             if sl.enabled:
                 sl.samples_enabled += 1
+            else:
+                sl.history_known = False
         out = combine(contributions) if contributions else [ZERO] * CHAINS
         if contributions and clips(contributions):
             self.clip(self.group_time + LATENCY)
diff --git a/model/test_dpd_model.py b/model/test_dpd_model.py
index ad2529d..d584218 100644
--- a/model/test_dpd_model.py
+++ b/model/test_dpd_model.py
@@ -139,13 +139,6 @@ def test_gates_after_reset():
     assert_same([model.Tile.gates_after_reset(count) for count in (0, 47, 48, 60)], [gates, gates, 0, 0])
 
 
-def test_swap_at_first_sample_is_refused():
-    tile = single_beam_tile()
-    tile.access(20, True, model.REG_COMMAND, model.COMMAND_LOAD)
-    with pytest.raises(model.ScenarioError):
-        drive(tile, 100, 1)
-
-
 def test_misplaced_sync_drops_group():
     tile = single_beam_tile()
     _, time = drive(tile, 100, 16)
@@ -186,12 +179,13 @@ def test_dropped_swap_group_moves_the_swap():
     assert_same(tile.access(time + 20, False, model.REG_FLAGS)[1], model.FLAG_SYNC_MISPLACED)
 
 
-def write_set(tile, index, config, coefficients):
-    base = model.CONFIG_BASE + 0x800 * index
+def write_set(tile, index, config, coefficients, number=0):
+    """Writes configuration number and coefficient set number of a slice."""
+    base = model.CONFIG_BASE + 0x800 * index + 8 * 5 * number
     for word, value in enumerate(model.config_words(config)):
         for lane, data in enumerate(model.lanes(value, 2)):
             tile.access(10, True, base + 8 * word + 4 * lane, data)
-    base = model.COEF_BASE + 0x1000 * index
+    base = model.COEF_BASE + 0x1000 * index + 16 * 4 * number
     for word, value in enumerate(model.coef_words(coefficients)):
         for lane, data in enumerate(model.lanes(value, 4)):
             tile.access(10, True, base + 16 * word + 4 * lane, data)
@@ -225,6 +219,115 @@ def test_coupling_follows_peer_liveness():
     assert_same(alone[-1], (model.rnd(1000, 2), 0))
 
 
+# DELAY LINE AFTER A RESET
+
+PASS_CONFIG = [(256, 0)] + [(0, 0)] * 7 + [(256, 0)] * 8
+DELAYED = [(0, 0)] * 3 + [(16384, 0)] + [(0, 0)] * 12          # a[1,1] = 1 alone
+
+
+def delayed(n):
+    """Output chain 0 of sample n with PASS_CONFIG and DELAYED live, as drive() feeds it."""
+    return (model.rnd(4 * (n - 1) + 1, 2), model.rnd(-3 * (n - 1), 2))
+
+
+def test_swap_at_first_sample_after_reset():
+    # enabled and loaded before the first sample, the slice goes live with its cleared taps
+    tile = model.Tile()
+    write_set(tile, 0, PASS_CONFIG, DELAYED)
+    tile.access(10, True, model.REG_SLICE_ENABLE, 1)
+    tile.access(20, True, model.REG_COMMAND, model.COMMAND_LOAD)
+    outputs, time = drive(tile, 100, 4)
+    assert_same(outputs, [(0, 0)] + [delayed(n) for n in range(1, 4)])
+    assert_same(tile.access(time + 60, False, model.REG_SWAP_COUNT)[1], 1)
+
+
+def test_reset_clears_the_delay_line():
+    tile = model.Tile()
+    write_set(tile, 0, PASS_CONFIG, DELAYED)
+    tile.access(10, True, model.REG_SLICE_ENABLE, 1)
+    drive(tile, 100, 16)
+    tile.access(200, True, model.REG_COMMAND, model.COMMAND_LOAD)
+    outputs, time = drive(tile, 300, 16)
+    assert_same(outputs[-1], delayed(15))
+
+    # the taps held sample 15 before the reset, and read zero at the first sample after it
+    tile.reset(time + 10, "dsp", 45)
+    tile.access(time + 100, True, model.REG_SLICE_ENABLE, 1)
+    tile.access(time + 110, True, model.REG_COMMAND, model.COMMAND_LOAD)
+    outputs, _ = drive(tile, time + 200, 4)
+    assert_same(outputs, [(0, 0)] + [delayed(n) for n in range(1, 4)])
+
+
+def test_swap_refused_while_the_taps_are_unknown():
+    # samples pass the disabled slice, whose gate holds its taps, and it is enabled just before a
+    # boundary: its first live sample would read taps that the model does not know
+    tile = model.Tile()
+    write_set(tile, 0, PASS_CONFIG, DELAYED)
+    _, time = drive(tile, 100, 16)
+    tile.access(time + 10, True, model.REG_SLICE_ENABLE, 1)
+    tile.access(time + 20, True, model.REG_COMMAND, model.COMMAND_LOAD)
+    with pytest.raises(model.ScenarioError, match="delay line"):
+        drive(tile, time + 100, 1)
+
+
+# DISABLE CANCELLED BEFORE ITS BOUNDARY
+
+HALF_CONFIG = [(128, 0)] + [(0, 0)] * 7 + [(256, 0)] * 8
+IDENTITY = [(16384, 0)] + [(0, 0)] * 15
+
+
+def live_tile():
+    """Slice 0 live with set 0, which gives out[c] = rnd(x[0], 2). Set 1 halves the beam."""
+    tile = model.Tile()
+    write_set(tile, 0, PASS_CONFIG, IDENTITY)
+    write_set(tile, 0, HALF_CONFIG, IDENTITY, number=1)
+    tile.access(10, True, model.REG_SLICE_ENABLE, 1)
+    _, time = drive(tile, 100, 16)
+    tile.access(time - 10, True, model.REG_COMMAND, model.COMMAND_LOAD)
+    outputs, time = drive(tile, time + 100, 16)
+    assert_same(outputs[3], (model.rnd(13, 2), model.rnd(-9, 2)))
+    return tile, time
+
+
+def halved(n):
+    return (model.rnd(model.rnd(128 * (4 * n + 1), 8), 2), model.rnd(model.rnd(-384 * n, 8), 2))
+
+
+def test_load_reaches_a_slice_whose_disable_waits():
+    tile, time = live_tile()
+    for data, address in ((0, model.REG_SLICE_ENABLE), (1 | 1 << 8, model.REG_NEXT_SET),
+                          (model.COMMAND_LOAD, model.REG_COMMAND), (1, model.REG_SLICE_ENABLE)):
+        assert_same(tile.access(time + 10, True, address, data)[0], "OKAY")
+    outputs, time = drive(tile, time + 100, 4)
+    assert_same(outputs, [halved(n) for n in range(4)])
+    assert_same(tile.access(time + 60, False, model.REG_SWAP_COUNT)[1], 2)
+    assert_same(tile.access(time + 60, False, model.REG_FLAGS)[1], 0)
+    status = tile.access(time + 60, False, model.REG_STATUS)[1]
+    assert_same(status >> model.STATUS_GATE_SHIFT & 0xF, 1)
+
+
+def test_enable_again_keeps_the_shadow():
+    # the shadow of the LOAD made before the disable is kept, so the boundary swaps it in
+    tile, time = live_tile()
+    tile.access(time + 10, True, model.REG_NEXT_SET, 1 | 1 << 8)
+    tile.access(time + 20, True, model.REG_COMMAND, model.COMMAND_LOAD)
+    tile.access(time + 60, True, model.REG_SLICE_ENABLE, 0)
+    tile.access(time + 70, True, model.REG_SLICE_ENABLE, 1)
+    outputs, time = drive(tile, time + 100, 4)
+    assert_same(outputs, [halved(n) for n in range(4)])
+    assert_same(tile.access(time + 60, False, model.REG_FLAGS)[1], 0)
+
+
+def test_disable_that_meets_its_swap_is_refused():
+    # with the bit left clear, the swap of a LOAD made before the clear or after it meets the disable
+    for order in ((model.REG_SLICE_ENABLE, model.REG_COMMAND), (model.REG_COMMAND, model.REG_SLICE_ENABLE)):
+        tile, time = live_tile()
+        for address in order:
+            tile.access(time + 10, True, address, model.COMMAND_LOAD if address == model.REG_COMMAND else 0)
+        with pytest.raises(model.ScenarioError, match="disable meet"):
+            drive(tile, time + 100, 1)
+
+
 # CLIPPED
 
 def loud_beam_tile():
