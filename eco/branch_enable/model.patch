diff -ruN a/model/hunza_model.py b/model/hunza_model.py
--- a/model/hunza_model.py
+++ b/model/hunza_model.py
@@ -193,15 +193,20 @@
 
 # Combiner
 
-def combine(y_i, y_q, h_i, h_q):
-    """Arrays shaped (carriers, 4); returns mrc_out_i, mrc_out_q, mrc_out_power."""
+def combine(y_i, y_q, h_i, h_q, branch_enable=0xF):
+    """Arrays shaped (carriers, 4); returns mrc_out_i, mrc_out_q, mrc_out_power.
+
+    branch_enable is the BRANCH_EN value of each carrier, or one value for all of them.
+    """
     y_i = np.asarray(y_i, np.int64)
     y_q = np.asarray(y_q, np.int64)
     h_i = np.asarray(h_i, np.int64)
     h_q = np.asarray(h_q, np.int64)
-    acc_re = np.sum(h_i * y_i + h_q * y_q, axis=1)
-    acc_im = np.sum(h_i * y_q - h_q * y_i, axis=1)
-    acc_p = np.sum(h_i * h_i + h_q * h_q, axis=1)
+    mask = np.broadcast_to(np.asarray(branch_enable, np.int64), (len(y_i),))
+    enabled = (mask[:, None] >> np.arange(4)) & 1
+    acc_re = np.sum(enabled * (h_i * y_i + h_q * y_q), axis=1)
+    acc_im = np.sum(enabled * (h_i * y_q - h_q * y_i), axis=1)
+    acc_p = np.sum(enabled * (h_i * h_i + h_q * h_q), axis=1)
     out_i = sat((acc_re + 512) >> 10, 16)
     out_q = sat((acc_im + 512) >> 10, 16)
     power = (acc_p + 512) >> 10
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -440,9 +440,120 @@
     return count
 
 
+# Branch enable of release 1.2: carrier groups, each with its BRANCH_EN, traffic pattern and register write
+
+SETTLE = 1
+WRITE_MID_CARRIER = 2
+STREAM = 0
+GAPS = 1
+BACK_PRESSURE = 2
+PATTERNS = [STREAM, GAPS, BACK_PRESSURE, GAPS | BACK_PRESSURE]
+
+
+def enable_carriers(rng, count, corners):
+    """Beats of `count` carriers, (count, 4, 4) as y_i, y_q, h_i, h_q, the first ones full-scale corners."""
+    table = [[value] * 16 for value in (-2048, 2047)]
+    table.append([-2048, 2047, -2048, 2047] * 4)
+    table.append([2047, -2048, -2048, 2047] * 4)
+    table.append([0] * 16)
+    table = np.array(table[:corners], np.int64).reshape(-1, 16)
+    large = rng.integers(-2048, 2048, (count, 16))
+    small = rng.integers(-300, 300, (count, 16))
+    mixed = np.where(rng.random((count, 1)) < 0.25, small, large)
+    return np.concatenate([table, mixed])[:count].reshape(count, 4, 4)
+
+
+def make_branch_enable_case():
+    """Writes mrc_enable_in.hex, mrc_enable_out.hex and mrc_enable_info.hex.
+
+    Every line is one carrier with the BRANCH_EN values before and after a write, and the expected output under
+    each. A SETTLE line holds the carriers back until the ones before it have left, writes its mask and waits
+    until the clk_dsp copy has loaded it. A WRITE_MID_CARRIER line writes its new mask while its own carrier is
+    partly taken, so it and the lines after it up to the next SETTLE line may take either value.
+    """
+    rng = np.random.default_rng(61)
+    rows = []
+    beats = []
+
+    # Every mask once, settled, in each traffic pattern
+    directed = [0xF, 0x0, 0x1, 0x2, 0x4, 0x8, 0x3, 0x5, 0x6, 0x9, 0xA, 0xC, 0x7, 0xB, 0xD, 0xE]
+    for group, mask in enumerate(directed):
+        for k in range(24):
+            rows.append((SETTLE if k == 0 else 0, PATTERNS[group % 4], mask, mask))
+        beats.append(enable_carriers(rng, 24, 5))
+
+    # Writes mid-carrier: all-zero and single-branch masks first, then random ones
+    current = directed[-1]
+    targets = [0x0, 0xF, 0x1, 0x8, 0x0, 0x2, 0x4, 0xF]
+    for segment in range(40):
+        target = targets[segment] if segment < len(targets) else int(rng.integers(0, 16))
+        if target == current:
+            target ^= 1 << int(rng.integers(0, 4))
+        lead = int(rng.integers(3, 10))
+        window = int(rng.integers(2, 25))
+        pattern = PATTERNS[segment % 4]
+        for k in range(lead):
+            rows.append((SETTLE if k == 0 else 0, pattern, current, current))
+        for k in range(window):
+            rows.append((WRITE_MID_CARRIER if k == 0 else 0, pattern, current, target))
+        beats.append(enable_carriers(rng, lead + window, 0))
+        current = target
+    for k in range(8):
+        rows.append((SETTLE if k == 0 else 0, STREAM, current, current))
+    beats.append(enable_carriers(rng, 8, 0))
+
+    fields = np.concatenate(beats)
+    count = len(rows)
+    y_i, y_q, h_i, h_q = fields[:, :, 0], fields[:, :, 1], fields[:, :, 2], fields[:, :, 3]
+    first = np.zeros((count, 4), np.int64)
+    first[:, 0] = (np.arange(count) % 16) == 0
+    first[:, 1:] = rng.integers(0, 2, (count, 3))
+    before = np.array([row[2] for row in rows])
+    after = np.array([row[3] for row in rows])
+    expected = [hm.combine(y_i, y_q, h_i, h_q, mask) for mask in (before, after)]
+
+    # float cross-check, branch by branch
+    for mask, (out_i, out_q, power) in zip((before, after), expected):
+        enabled = (mask[:, None] >> np.arange(4)) & 1
+        y = y_i + 1j * y_q
+        h = h_i + 1j * h_q
+        exact = np.sum(enabled * np.conj(h) * y, axis=1) / 1024
+        assert np.all(np.abs(np.clip(exact.real, -32768, 32767) - out_i) <= 0.5 + 1e-9)
+        assert np.all(np.abs(np.clip(exact.imag, -32768, 32767) - out_q) <= 0.5 + 1e-9)
+        assert np.all(np.abs(np.sum(enabled * np.abs(h) ** 2, axis=1) / 1024 - power) <= 0.5 + 1e-9)
+        assert np.all(out_i[mask == 0] == 0) and np.all(out_q[mask == 0] == 0) and np.all(power[mask == 0] == 0)
+
+    lines = []
+    for k, (action, pattern, old, new) in enumerate(rows):
+        line = '{:x}{:x}{:x}{:x}'.format(action, pattern, old, new)
+        for b in (3, 2, 1, 0):
+            line += '{:x}'.format(int(first[k, b])) + ''.join(hex_field(v, 12) for v in
+                                                              (y_i[k, b], y_q[k, b], h_i[k, b], h_q[k, b]))
+        lines.append(line)
+    write_lines('mrc_enable_in.hex', ['branch enable carriers: {action, pattern, BRANCH_EN before, BRANCH_EN after} '
+                                      'in 4 bits each, then for branch 3 to 0 {first, y_i, y_q, h_i, h_q}',
+                                      'action 1: settle, then write; 2: write while the carrier is partly taken',
+                                      'pattern bit 0: gaps in valid; bit 1: back-pressure on mrc_out_ready'], lines)
+    lines = []
+    for k in range(count):
+        line = ''
+        for out_i, out_q, power in expected:
+            line += '{:x}'.format(int(first[k, 0])) + hex_field(out_i[k], 16) + hex_field(out_q[k], 16) + \
+                hex_field(power[k], 16)
+        lines.append(line)
+    write_lines('mrc_enable_out.hex', ['expected carriers: {first, mrc_out_i, mrc_out_q, mrc_out_power} under '
+                                       'BRANCH_EN before, then after'], lines)
+    write_lines('mrc_enable_info.hex', ['branch enable case, written by make_branch_enable_case'],
+                ['{}  // carriers'.format(hex_field(count, 32))])
+    print('mrc branch enable: {} carriers, {} writes mid-carrier'.format(
+        count, sum(1 for row in rows if row[0] == WRITE_MID_CARRIER)))
+    return count
+
+
 def main():
     os.makedirs(CASES, exist_ok=True)
     make_combiner_case()
+    make_branch_enable_case()
     make_open_loop_case()
     make_clean_case()
     make_mode_change_case()
