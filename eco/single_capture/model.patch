diff -ruN -x __pycache__ -x .pytest_cache a/model/bbf_model.py b/model/bbf_model.py
--- a/model/bbf_model.py
+++ b/model/bbf_model.py
@@ -6,7 +6,7 @@
 WORDS_PER_TURN = 104
 MEMORY_WORDS = 256
 COV_START = 0x1000
-CHIP_ID = 0x0BBF0001
+CHIP_ID = 0x0BBF0002
 GAIN_STRIDES = {2: 9, 3: 6, 4: 5}
 
 # The distributor restarts from IDLE only after a quiet gap of 48 core cycles.
@@ -348,14 +348,22 @@
     def reset(self):
         self.bunch = 0
         self.enable = 0
+        self.single = 0
         self.index = 0
         self.active = 0
         self.completed = 0
 
-    def set_enable(self, enable):
-        if enable and not self.enable:
+    def control(self):
+        return self.enable | (self.single << 1)
+
+    # A CAPTURE_CTRL write that meets the write of entry 255 takes precedence over the stop of a
+    # single capture. The model applies it after that entry, which gives the same outcome, because
+    # the index is already 0 there and a restart changes nothing.
+    def set_control(self, data):
+        if data & 1 and not self.enable:
             self.index = 0
-        self.enable = enable
+        self.enable = data & 1
+        self.single = (data >> 1) & 1
 
     def record(self, bunch, innov, kick):
         if not self.enable or bunch != self.bunch:
@@ -365,6 +373,8 @@
             self.index = 0
             self.active ^= 1
             self.completed = (self.completed + 1) & 0xFFFF
+            if self.single:
+                self.enable = 0
         else:
             self.index += 1
 
@@ -408,7 +418,7 @@
         if address == ADDR_CAPTURE_BUNCH:
             return self.capture.bunch
         if address == ADDR_CAPTURE_CTRL:
-            return self.capture.enable
+            return self.capture.control()
         if address == ADDR_CAPTURE_STATUS:
             return self.capture.status()
         if ADDR_FILL_MASK <= address < ADDR_FILL_MASK + FILL_MASK_WORDS:
@@ -432,7 +442,7 @@
         elif address == ADDR_CAPTURE_BUNCH:
             self.capture.bunch = data & 0x1FF
         elif address == ADDR_CAPTURE_CTRL:
-            self.capture.set_enable(data & 1)
+            self.capture.set_control(data)
         elif ADDR_FILL_MASK <= address < ADDR_FILL_MASK + FILL_MASK_WORDS:
             self.merge.fill_mask[address - ADDR_FILL_MASK] = data
         elif 0x1000 <= address < 0x5000:
diff -ruN -x __pycache__ -x .pytest_cache a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -53,6 +53,13 @@
 # clamp, 2000 takes it over, and -100 and 0 drive the gain into saturation.
 LIMIT_TAP_NOISES = (1, 67, 255, 511, 2000, -100, 0)
 
+# The stream bench performs the last CAPTURE_CTRL write of the single capture case in the cycle of
+# the write of entry 255, with the captured bunch in word 48 and the event 14 words after it, at the
+# bench's clock phases. A write of 1 has the same outcome one cycle earlier or later, so the model
+# needs no cycle.
+SINGLE_CAPTURE_BUNCH = 193
+SINGLE_CAPTURE_LEAD = 14
+
 
 # PACKAGE
 
@@ -223,10 +230,11 @@
             # entry is lost with the kick. A streamed one comes after the entry is written.
             if out is not None and data_written == 0:
                 capture = chip.capture
-                capture.index, capture.active, capture.completed, entry = saved
+                capture.index, capture.active, capture.completed, capture.enable, entry = saved
                 capture.buffers[capture.active][capture.index] = entry
         capture = chip.capture
-        saved = (capture.index, capture.active, capture.completed, capture.buffers[capture.active][capture.index])
+        saved = (capture.index, capture.active, capture.completed, capture.enable,
+                 capture.buffers[capture.active][capture.index])
         out = chip.push(turn, data)
         dealt.append(out is not None)
         captured.append((capture.index, capture.active, capture.completed) != saved[:3])
@@ -486,6 +494,37 @@
     return setup, samples, events, final_addresses
 
 
+def single_capture_case(gain_mults):
+    rng = random.Random(4167)
+
+    # Single capture is set by an event three words into the stream, because the stream bench writes
+    # CAPTURE_CTRL = 1 after the setup. It fills buffer 0 in turns 0 to 255, stops there and keeps
+    # both buffers through two turns. The re-arm
+    # in turn 258 restarts it at index 0 of buffer 1, which fills in turns 258 to 513. A write of 1
+    # meets the write of entry 255 of that fill, so the capture goes on in buffer 0 at index 0 and
+    # single capture is off. Entries 2 to 255 of buffer 0 are still those of the first fill.
+    capture_bunch = SINGLE_CAPTURE_BUNCH
+    rearm_turn = 258
+    turns = rearm_turn + 256 + 2
+    noises = rng.sample(range(800, 3200), 4)
+    setup = observer_writes(process_noise=6)
+    setup += kparam_writes(random_kparams(rng), lambda n: noises[n % len(noises)])
+    setup += fill_mask_writes([7, 130, 262, 401])
+    setup += [(ADDR_TURN_LANE, 0), (ADDR_CAPTURE_BUNCH, capture_bunch), (ADDR_CAPTURE_CTRL, 1)]
+    beam = Beam(rng, turns, max_amplitude=1500, noise=2.5)
+    samples = stream(beam, turns, lambda turn: 0)
+
+    last_turn = rearm_turn + 255
+    events = [
+        (3, ADDR_CAPTURE_CTRL, 3),
+        (rearm_turn * WORDS_PER_TURN + 3, ADDR_CAPTURE_CTRL, 3),
+        (last_turn * WORDS_PER_TURN + capture_bunch // LANES + SINGLE_CAPTURE_LEAD, ADDR_CAPTURE_CTRL, 1),
+    ]
+    final_addresses = [ADDR_STATUS, ADDR_CAPTURE_CTRL]
+    final_addresses += [ADDR_CAPTURE[0] + n for n in range(2, 256)]
+    return setup, samples, events, final_addresses
+
+
 CASES = {
     "workload": workload_case,
     "turn_lane": turn_lane_case,
@@ -494,6 +533,7 @@
     "cov_limit": cov_limit_case,
     "flush_refresh": flush_refresh_case,
     "mid_resets": mid_resets_case,
+    "single_capture": single_capture_case,
 }
 
 
diff -ruN -x __pycache__ -x .pytest_cache a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,8 +2,9 @@
 
 from bbf_model import (
     ADDR_BROADCAST, ADDR_CAPTURE, ADDR_CAPTURE_BUNCH, ADDR_CAPTURE_CTRL, ADDR_CAPTURE_STATUS,
-    ADDR_DROP_COUNT, ADDR_TURN_LANE, COV_START, LANE_COEF_A, LANE_STATE, SINE_TABLE, WORDS_PER_TURN,
-    Chip, Distributor, cos8, field16, lane_address, pack16, reciprocal, rshift_round, sat16, sin8,
+    ADDR_DROP_COUNT, ADDR_ID, ADDR_STATUS, ADDR_TURN_LANE, COV_START, LANE_COEF_A, LANE_STATE, SINE_TABLE,
+    WORDS_PER_TURN, Chip, Distributor, cos8, field16, lane_address, pack16, reciprocal, rshift_round, sat16,
+    sin8,
 )
 import gen_cases
 
@@ -131,3 +132,139 @@
     events = [(5 * WORDS_PER_TURN + 9, gen_cases.CORE_RESET_EVENT, 8)]
     with pytest.raises(SystemExit):
         gen_cases.run(Chip(2), setup, samples, events, [])
+
+
+# SINGLE CAPTURE
+
+CAPTURED = 5
+
+
+def capture_entries(chip, count, start=0):
+    for entry in range(start, start + count):
+        chip.capture.record(CAPTURED, entry, -entry)
+
+
+def armed_chip(control):
+    chip = Chip(2)
+    chip.write(ADDR_CAPTURE_BUNCH, CAPTURED)
+    chip.write(ADDR_CAPTURE_CTRL, control)
+    return chip
+
+
+def test_id():
+    assert Chip(2).read(ADDR_ID) == 0x0BBF0002
+
+
+def test_capture_control_fields():
+    chip = armed_chip(0xFFFFFFFF)
+    assert chip.read(ADDR_CAPTURE_CTRL) == 3
+    assert chip.read(ADDR_STATUS) & 4
+    chip.write(ADDR_CAPTURE_CTRL, 2)
+    assert chip.read(ADDR_CAPTURE_CTRL) == 2
+    assert not chip.read(ADDR_STATUS) & 4
+
+
+def test_continuous_capture_goes_on():
+    chip = armed_chip(1)
+    capture_entries(chip, 258)
+    assert chip.read(ADDR_CAPTURE_CTRL) == 1
+    assert chip.read(ADDR_CAPTURE_STATUS) == (1 << 16) | (1 << 8) | 2
+    assert chip.read(ADDR_CAPTURE[1] + 1) == pack16(-257, 257)
+
+
+def test_single_capture_stops_after_entry_255():
+    chip = armed_chip(3)
+    capture_entries(chip, 255)
+    assert chip.read(ADDR_CAPTURE_STATUS) == 255
+    assert chip.read(ADDR_STATUS) & 4
+    capture_entries(chip, 1, 255)
+    assert chip.read(ADDR_CAPTURE_CTRL) == 2
+    assert not chip.read(ADDR_STATUS) & 4
+    assert chip.read(ADDR_CAPTURE_STATUS) == (1 << 16) | (1 << 8)
+    before = chip.read(ADDR_CAPTURE[1])
+    capture_entries(chip, 3, 1000)
+    assert chip.read(ADDR_CAPTURE_STATUS) == (1 << 16) | (1 << 8)
+    assert chip.read(ADDR_CAPTURE[1]) == before
+    assert [chip.read(ADDR_CAPTURE[0] + n) for n in range(256)] == [pack16(-n, n) for n in range(256)]
+
+
+def test_rearm_fills_the_other_buffer():
+    chip = armed_chip(3)
+    capture_entries(chip, 256)
+    chip.write(ADDR_CAPTURE_CTRL, 3)
+    assert chip.read(ADDR_CAPTURE_STATUS) == (1 << 16) | (1 << 8)
+    capture_entries(chip, 2, 300)
+    assert chip.read(ADDR_CAPTURE_STATUS) == (1 << 16) | (1 << 8) | 2
+    assert chip.read(ADDR_CAPTURE[1]) == pack16(-300, 300)
+    assert chip.read(ADDR_CAPTURE[0] + 2) == pack16(-2, 2)
+    capture_entries(chip, 254, 302)
+    assert chip.read(ADDR_CAPTURE_CTRL) == 2
+    assert chip.read(ADDR_CAPTURE_STATUS) == 2 << 16
+
+
+# The register write comes after the write of entry 255, which is where a write that meets it lands.
+@pytest.mark.parametrize("written, control, running", [(0, 0, False), (1, 1, True), (2, 2, False), (3, 3, True)])
+def test_write_meeting_entry_255(written, control, running):
+    chip = armed_chip(3)
+    capture_entries(chip, 256)
+    chip.write(ADDR_CAPTURE_CTRL, written)
+    assert chip.read(ADDR_CAPTURE_CTRL) == control
+    assert chip.read(ADDR_CAPTURE_STATUS) == (1 << 16) | (1 << 8)
+    capture_entries(chip, 1, 400)
+    assert chip.read(ADDR_CAPTURE_STATUS) == (1 << 16) | (1 << 8) | int(running)
+    assert chip.read(ADDR_CAPTURE[0] + 255) == pack16(-255, 255)
+
+
+def test_core_reset_ends_single_capture():
+    chip = armed_chip(3)
+    capture_entries(chip, 20)
+    chip.reset_core()
+    assert chip.read(ADDR_CAPTURE_CTRL) == 0
+    assert chip.read(ADDR_CAPTURE_STATUS) == 0
+    assert chip.read(ADDR_CAPTURE[0] + 19) == pack16(-19, 19)
+    chip.write(ADDR_CAPTURE_BUNCH, CAPTURED)
+    chip.write(ADDR_CAPTURE_CTRL, 1)
+    capture_entries(chip, 257)
+    assert chip.read(ADDR_CAPTURE_CTRL) == 1
+
+
+def capture_history(setup, samples, events):
+    chip = Chip(2)
+    entries = []
+    record = chip.capture.record
+
+    def logged(bunch, innov, kick):
+        if chip.capture.enable and bunch == chip.capture.bunch:
+            entries.append((kick, innov))
+        record(bunch, innov, kick)
+
+    chip.capture.record = logged
+    gen_cases.run(chip, setup, samples, events, [])
+    return entries
+
+
+def test_single_capture_case():
+    chip, setup, samples, events, kicks, final = gen_cases.build("single_capture", 2)
+    reads = dict(final)
+    assert len(kicks) == len(samples)
+    assert reads[ADDR_CAPTURE_CTRL] == 1
+    assert chip.capture.status() == (2 << 16) | 2
+    first_fill = [pack16(kick, innov) for kick, innov in capture_history(setup, samples, events)[:256]]
+    assert [reads[ADDR_CAPTURE[0] + n] for n in range(2, 256)] == first_fill[2:]
+
+
+# The collision write of the case must give the same outcome on either side of the write of
+# entry 255, since the model applies writes between words.
+def test_single_capture_collision_is_order_free():
+    chip, setup, samples, events, kicks, final = gen_cases.build("single_capture", 2)
+    addresses = [ADDR_CAPTURE_STATUS] + [ADDR_CAPTURE[0] + n for n in range(256)]
+    addresses += [ADDR_CAPTURE[1] + n for n in range(256)]
+    expected = [(address, chip.read(address)) for address in addresses]
+    collision = events[-1]
+    completing = collision[0] - gen_cases.SINGLE_CAPTURE_LEAD
+    assert samples[completing - gen_cases.SINGLE_CAPTURE_BUNCH // 4][0] == 1
+    for word in (completing - 30, completing + 1):
+        moved = events[:-1] + [(word, collision[1], collision[2])]
+        assert gen_cases.run(Chip(2), setup, samples, moved, addresses)[1] == expected, word
+    late = events[:-1] + [(completing + WORDS_PER_TURN + 1, collision[1], collision[2])]
+    assert gen_cases.run(Chip(2), setup, samples, late, addresses)[1] != expected
