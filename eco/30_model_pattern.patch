diff -ruN a/model/dfe_model.py b/model/dfe_model.py
--- a/model/dfe_model.py	2026-12-20 20:52:50.854137577 +0000
+++ b/model/dfe_model.py	2026-12-20 20:52:50.856698440 +0000
@@ -13,6 +13,7 @@
 DROP_COUNT_MAX = 0xFFFF
 SUM_MAX = 0xFFFFFFFF
 COUNT_MAX = 0xFFFF
+PATTERN_MODULUS = 1 << 16
 UNITY_GAIN = 0x8000
 UNITY_TAP = 1 << 14
 
@@ -259,7 +260,13 @@
     overflow: bool
 
 
-def stream_out(arrivals, ready):
+def pattern_sample(count):
+    """Test pattern sample: I is the count and Q its complement."""
+    value = count % PATTERN_MODULUS
+    return (to_signed(value, 16), to_signed(value ^ 0xFFFF, 16))
+
+
+def stream_out(arrivals, ready, pattern=None):
     """Cycle model of the output FIFO and the output register.
 
     arrivals[c] is the sample that the equalizer offers to the FIFO at edge
@@ -267,6 +274,10 @@
     written into the FIFO and reaches the output register at a later edge.
     The drop decision sees the FIFO fill before the edge, because ready
     reaches the FIFO only through a register.
+
+    pattern[c] is the pattern bit at edge c. A sample that loads the output
+    register while it is set is replaced by the pattern sample of the count
+    of pattern samples loaded since the bit was last clear.
     """
     fifo = deque()
     output = None
@@ -276,17 +287,24 @@
     data_trace = []
     drop_count = 0
     overflow = False
+    count = 0
 
     for cycle, ready_now in enumerate(ready):
         arrival = arrivals[cycle] if cycle < len(arrivals) else None
         valid_trace.append(output is not None)
         data_trace.append(output)
         full = len(fifo) == FIFO_DEPTH
+        mode = pattern is not None and cycle < len(pattern) and bool(pattern[cycle])
+        if not mode:
+            count = 0
 
         if output is not None and ready_now:
             sent.append((cycle, output))
         if ready_now or output is None:
             output = fifo.popleft() if fifo else None
+            if output is not None and mode:
+                output = pattern_sample(count)
+                count += 1
 
         if arrival is not None:
             if full:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-20 20:52:50.854048560 +0000
+++ b/model/test_model.py	2026-12-20 20:52:50.856788889 +0000
@@ -269,6 +269,88 @@
     assert len(result.dropped) == 70000 - 9
 
 
+# TEST PATTERN
+def pattern_stretches(sent):
+    """The counts of each stretch of pattern samples among the transfers."""
+    stretches = []
+    previous = False
+    for _, sample in sent:
+        is_pattern = isinstance(sample, tuple)
+        if is_pattern and not previous:
+            stretches.append([])
+        if is_pattern:
+            stretches[-1].append(sample[0] & 0xFFFF)
+        previous = is_pattern
+    return stretches
+
+
+def test_pattern_words():
+    assert model.pack_word(model.pattern_sample(0)) == 0x0000FFFF
+    assert model.pack_word(model.pattern_sample(5)) == 0x0005FFFA
+    assert model.pack_word(model.pattern_sample(0x8000)) == 0x80007FFF
+    assert model.pattern_sample(65536) == model.pattern_sample(0)
+
+
+def test_pattern_set_and_clear_under_stalls():
+    cycles = 600
+    arrivals = [None] * cycles
+    for index, cycle in enumerate(model.arrival_cycles(120, 3.0)):
+        arrivals[cycle] = index
+    ready = [cycle % 50 >= 20 for cycle in range(cycles)]
+    pattern = [100 <= cycle < 250 or cycle >= 400 for cycle in range(cycles)]
+    result = model.stream_out(arrivals, ready, pattern)
+
+    # held samples never change, and the data samples that remain come in order
+    for cycle in range(1, cycles):
+        if result.valid[cycle - 1] and not ready[cycle - 1]:
+            assert result.data[cycle] == result.data[cycle - 1]
+    data = [sample for _, sample in result.sent if not isinstance(sample, tuple)]
+    assert data == sorted(data)
+    assert not result.dropped
+
+    # each stretch counts from 0, and its first sample loaded with the bit set
+    stretches = pattern_stretches(result.sent)
+    assert len(stretches) == 2
+    for counts in stretches:
+        assert counts == list(range(len(counts))) and len(counts) > 10
+    for cycle in range(1, cycles):
+        if isinstance(result.data[cycle], tuple) and not isinstance(result.data[cycle - 1], tuple):
+            assert pattern[cycle - 1]
+
+
+def test_pattern_has_no_gap_at_a_drop():
+    cycles = 400
+    arrivals = [None] * cycles
+    for index, cycle in enumerate(model.arrival_cycles(80, 2.0)):
+        arrivals[cycle] = index
+    ready = [not 40 <= cycle < 100 for cycle in range(cycles)]
+    result = model.stream_out(arrivals, ready, [True] * cycles)
+    assert result.drop_count > 0
+    counts = [sample[0] for _, sample in result.sent]
+    assert counts == list(range(len(counts)))
+    assert len(counts) + len(result.dropped) == 80
+
+
+def test_pattern_restarts_after_a_clear_while_idle():
+    arrivals = [None] * 200
+    arrivals[10] = 0
+    arrivals[14] = 1
+    arrivals[150] = 2
+    ready = [True] * 200
+    kept = model.stream_out(arrivals, ready, [True] * 200)
+    assert [sample for _, sample in kept.sent] == [model.pattern_sample(k) for k in range(3)]
+    cleared = model.stream_out(arrivals, ready, [cycle != 100 for cycle in range(200)])
+    assert [sample for _, sample in cleared.sent] == [model.pattern_sample(k) for k in (0, 1, 0)]
+
+
+def test_pattern_wraps():
+    count = model.PATTERN_MODULUS + 3
+    result = model.stream_out(list(range(count)), [True] * (count + 2), [True] * (count + 2))
+    counts = [sample[0] & 0xFFFF for _, sample in result.sent]
+    assert len(counts) == count
+    assert counts[65534:65539] == [65534, 65535, 0, 1, 2]
+
+
 # CALIBRATION ESTIMATOR
 def test_capture_takes_pulse_groups():
     stream = model.chain_stream()[:4096]
