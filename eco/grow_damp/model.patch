diff -ru a/model/bbf_model.py b/model/bbf_model.py
--- a/model/bbf_model.py
+++ b/model/bbf_model.py
@@ -8,7 +8,7 @@
 WORDS_PER_TURN = 104
 MEMORY_WORDS = 256
 COV_START = 0x1000
-CHIP_ID = 0x0BBF0002
+CHIP_ID = 0x0BBF0003
 GAIN_STRIDES = {2: 9, 3: 6, 4: 5}
 
 # CLOCKS
@@ -56,6 +56,7 @@
 ADDR_CAPTURE_BUNCH = 0x0005
 ADDR_CAPTURE_CTRL = 0x0006
 ADDR_CAPTURE_STATUS = 0x0007
+ADDR_GROW_TURNS = 0x0008
 ADDR_FILL_MASK = 0x0010
 FILL_MASK_WORDS = 13
 ADDR_CAPTURE = (0x0100, 0x0200)
@@ -371,10 +372,36 @@
 class KickMerge:
     def __init__(self):
         self.fill_mask = [0] * FILL_MASK_WORDS
+        self.grow_turns = 0
+        self.flush()
 
     def sends(self, bunch):
         return (self.fill_mask[bunch >> 5] >> (bunch & 31)) & 1
 
+    # OPEN-LOOP PHASE
+    # A core reset and a cleared capture enable end the phase, or the wait for its marker. A flush
+    # ends the phase too, but not a start that the capture still waits for (Chip.flush).
+    def flush(self):
+        self.armed = False
+        self.remaining = 0
+
+    def grow_active(self):
+        return int(self.armed or self.remaining != 0)
+
+    # Takes one dealt word and returns whether its kicks are sent as 0 and whether the phase starts
+    # at it. The value of GROW_TURNS is taken at the marker that starts the phase.
+    def open_loop(self, marker):
+        start = self.armed and marker
+        if start:
+            self.armed = False
+            self.remaining = self.grow_turns
+            return self.remaining != 0, True
+        if self.remaining == 0:
+            return False, False
+        if marker:
+            self.remaining -= 1
+        return self.remaining != 0 or not marker, False
+
 
 class Capture:
     def __init__(self):
@@ -389,21 +416,33 @@
         self.index = 0
         self.active = 0
         self.completed = 0
+        self.grow = 0
+        self.waiting = False
 
     def control(self):
-        return self.enable | (self.single << 1)
+        return self.enable | (self.single << 1) | (self.grow << 2)
 
     # A CAPTURE_CTRL write that meets the write of entry 255 takes precedence over the stop of a
     # single capture. The model applies it after that entry, which gives the same outcome, because
     # the index is already 0 there and a restart changes nothing.
+    # Returns whether the write starts a grow-damp capture. After such a start the capture records
+    # nothing until the word that carries the phase's start flag. A cleared enable leaves it waiting
+    # until the next start.
     def set_control(self, data):
-        if data & 1 and not self.enable:
+        restart = bool(data & 1 and not self.enable)
+        grow_start = restart and bool(data & 4)
+        if restart:
             self.index = 0
+            self.waiting = grow_start
         self.enable = data & 1
         self.single = (data >> 1) & 1
+        self.grow = (data >> 2) & 1
+        return grow_start
 
-    def record(self, bunch, innov, kick):
-        if not self.enable or bunch != self.bunch:
+    def record(self, bunch, innov, kick, start=False):
+        if start:
+            self.waiting = False
+        if not self.enable or bunch != self.bunch or self.waiting:
             return
         self.buffers[self.active][self.index] = pack16(kick, innov)
         if self.index == 255:
@@ -446,7 +485,7 @@
             return CHIP_ID
         if address == ADDR_STATUS:
             dealing = int(self.distributor.state == DEAL)
-            return 1 | (dealing << 1) | (self.capture.enable << 2)
+            return 1 | (dealing << 1) | (self.capture.enable << 2) | (self.merge.grow_active() << 3)
         if address == ADDR_TURN_LANE:
             return self.turn_lane
         if address == ADDR_DROP_COUNT:
@@ -459,6 +498,8 @@
             return self.capture.control()
         if address == ADDR_CAPTURE_STATUS:
             return self.capture.status()
+        if address == ADDR_GROW_TURNS:
+            return self.merge.grow_turns
         if ADDR_FILL_MASK <= address < ADDR_FILL_MASK + FILL_MASK_WORDS:
             return self.merge.fill_mask[address - ADDR_FILL_MASK]
         for buffer, base in enumerate(ADDR_CAPTURE):
@@ -480,7 +521,12 @@
         elif address == ADDR_CAPTURE_BUNCH:
             self.capture.bunch = data & 0x1FF
         elif address == ADDR_CAPTURE_CTRL:
-            self.capture.set_control(data)
+            if self.capture.set_control(data):
+                self.merge.armed = True
+            if not self.capture.enable:
+                self.merge.flush()
+        elif address == ADDR_GROW_TURNS:
+            self.merge.grow_turns = data & 0xFF
         elif ADDR_FILL_MASK <= address < ADDR_FILL_MASK + FILL_MASK_WORDS:
             self.merge.fill_mask[address - ADDR_FILL_MASK] = data
         elif 0x1000 <= address < 0x5000:
@@ -489,19 +535,32 @@
             for lane in self.lanes:
                 lane.write(address, data)
 
+    # A sample reset empties the distributor and ends the open-loop phase. The capture is in the
+    # core domain and keeps its state, so a start whose flag it has not yet taken stays armed, and
+    # the phase and the capture begin at the first marker dealt after the flush.
+    def flush(self):
+        self.distributor.flush()
+        self.merge.flush()
+        self.merge.armed = bool(self.capture.enable and self.capture.waiting)
+
     def push(self, turn, data):
         deal = self.distributor.push(turn, self.turn_lane)
         if deal is None:
             return None
         word, rotation = deal
+        open_loop, start = self.merge.open_loop(word == 0)
 
         kicks = 0
         for position in range(LANES):
             bunch = (4 * word + position - rotation) % BUNCHES
             sample = to_signed(data >> (12 * position), 12)
             kick, innov = self.lanes[bunch % LANES].process(bunch // LANES, sample)
-            if not self.merge.sends(bunch):
+            if open_loop or not self.merge.sends(bunch):
                 kick = 0
-            self.capture.record(bunch, innov, kick)
+            self.capture.record(bunch, innov, kick, start)
             kicks |= (kick & 0xFFFF) << (16 * position)
+
+        # A single capture that stopped at this word ends the phase from the next word on.
+        if not self.capture.enable:
+            self.merge.flush()
         return turn, kicks
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -7,7 +7,7 @@
 
 from bbf_model import (
     ADDR_BROADCAST, ADDR_CAPTURE, ADDR_CAPTURE_BUNCH, ADDR_CAPTURE_CTRL, ADDR_CAPTURE_STATUS,
-    ADDR_DROP_COUNT, ADDR_FILL_MASK, ADDR_MARKER_ERRORS, ADDR_STATUS, ADDR_TURN_LANE, BUNCHES,
+    ADDR_DROP_COUNT, ADDR_FILL_MASK, ADDR_GROW_TURNS, ADDR_MARKER_ERRORS, ADDR_STATUS, ADDR_TURN_LANE, BUNCHES,
     FILL_MASK_WORDS, GAIN_STRIDES, LANE_BUNCHES, LANE_COEF_A, LANE_COEF_B, LANE_COV,
     LANE_GAIN, LANE_KPARAM, LANE_PROCESS_NOISE, LANE_STATE, LANE_WIDE_HI, LANES, WORDS_PER_TURN, Chip,
     bench_period, design_core_period, field16, lane_address, quiet_gap,
@@ -231,19 +231,20 @@
                 continue
             # The bench resets the sample domain before the kick of the word before a flush leaves,
             # and after the kicks of all earlier words, so only that kick is lost.
-            chip.distributor.flush()
             if out is not None:
                 kicks.pop()
 
             # A paused flush also clears the merge's capture strobe of that word, so its capture
-            # entry is lost with the kick. A streamed one comes after the entry is written.
+            # entry is lost with the kick, and so is a start flag that the word carried, which the
+            # flush then arms again. A streamed one comes after the entry is written.
             if out is not None and data_written == 0:
                 capture = chip.capture
-                capture.index, capture.active, capture.completed, capture.enable, entry = saved
+                capture.index, capture.active, capture.completed, capture.enable, entry, capture.waiting = saved
                 capture.buffers[capture.active][capture.index] = entry
+            chip.flush()
         capture = chip.capture
         saved = (capture.index, capture.active, capture.completed, capture.enable,
-                 capture.buffers[capture.active][capture.index])
+                 capture.buffers[capture.active][capture.index], capture.waiting)
         out = chip.push(turn, data)
         dealt.append(out is not None)
         captured.append((capture.index, capture.active, capture.completed) != saved[:3])
@@ -563,6 +564,77 @@
     return setup, samples, events, final_addresses
 
 
+# Words of the grow-damp case whose bunches the fill mask holds at 0. A write that ends the phase
+# early is placed in the middle of the first stretch, and the single capture stops at word 100, so
+# that the kick words do not depend on the cycle in which such a write reaches the core.
+GROW_MASKED_WORDS = list(range(12, 57)) + [101, 102, 103]
+GROW_EARLY_END_WORD = 30
+
+
+def grow_damp_case(gain_mults, period_ns):
+    rng = random.Random(4168)
+
+    # Every start and every write of GROW_TURNS is placed a third into a turn, after the marker has
+    # passed the mask stage, and reaches the core well before the next marker, so the phase starts at
+    # that marker. The sequences are:
+    # A, GROW_TURNS 5 with a continuous capture of bunch 321, GROW_TURNS written 3 during the phase;
+    # B, the 3 of A, ended in its second turn by clearing CAPTURE_CTRL, with bunch 2 in the marker word;
+    # C, GROW_TURNS 0;
+    # D, GROW_TURNS 200 with a single capture whose bunch alternates between 249 and 402 in every turn,
+    # which stops after entry 255 in the phase's 128th turn and ends it there;
+    # E, GROW_TURNS 255 with a single capture of bunch 333, which stops at entry 255 in the first
+    # turn after the phase, GROW_TURNS written 9 during the phase.
+    early = 30
+    starts = {"A": 8, "B": 17, "C": 21, "D": 25, "E": 156}
+    alternating = (249, 402)
+    turns = starts["E"] + 1 + 255 + 3
+    noises = rng.sample(range(800, 3200), 4)
+    setup = observer_writes(process_noise=6)
+    setup += kparam_writes(random_kparams(rng), lambda n: noises[n % len(noises)])
+    setup += fill_mask_writes([4 * word + position for word in GROW_MASKED_WORDS for position in range(LANES)])
+    setup += [(ADDR_TURN_LANE, 0), (ADDR_CAPTURE_BUNCH, 321), (ADDR_GROW_TURNS, 5)]
+    beam = Beam(rng, turns, max_amplitude=1500, noise=2.5)
+    samples = stream(beam, turns, lambda turn: 0)
+
+    def at(turn, word, address, data):
+        return (turn * WORDS_PER_TURN + word, address, data)
+
+    # The stream bench enables the capture after the setup, which the first event clears, so that
+    # the first start is a restart there too.
+    events = [
+        at(1, early, ADDR_CAPTURE_CTRL, 0),
+        at(starts["A"], early, ADDR_CAPTURE_CTRL, 5),
+        at(starts["A"] + 2, early, ADDR_GROW_TURNS, 3),
+        at(starts["A"] + 8, early, ADDR_CAPTURE_CTRL, 0),
+        at(starts["B"], early, ADDR_CAPTURE_BUNCH, 2),
+        at(starts["B"], early, ADDR_CAPTURE_CTRL, 5),
+        at(starts["B"] + 2, GROW_EARLY_END_WORD, ADDR_CAPTURE_CTRL, 0),
+        at(starts["C"], early, ADDR_GROW_TURNS, 0),
+        at(starts["C"], early, ADDR_CAPTURE_CTRL, 5),
+        at(starts["C"] + 3, early, ADDR_CAPTURE_CTRL, 0),
+        at(starts["C"] + 3, 60, ADDR_GROW_TURNS, 200),
+        at(starts["C"] + 3, 90, ADDR_CAPTURE_BUNCH, alternating[0]),
+        at(starts["D"], early, ADDR_CAPTURE_CTRL, 7),
+    ]
+
+    # Each CAPTURE_BUNCH write lands about halfway between the words of the two bunches.
+    for turn in range(starts["D"] + 1, starts["D"] + 129):
+        events.append(at(turn, 81, ADDR_CAPTURE_BUNCH, alternating[1]))
+        if turn < starts["D"] + 128:
+            events.append(at(turn + 1, 25, ADDR_CAPTURE_BUNCH, alternating[0]))
+    events += [
+        at(starts["E"] - 1, early, ADDR_GROW_TURNS, 255),
+        at(starts["E"] - 1, 60, ADDR_CAPTURE_BUNCH, 333),
+        at(starts["E"], early, ADDR_CAPTURE_CTRL, 7),
+        at(starts["E"] + 40, early, ADDR_GROW_TURNS, 9),
+    ]
+
+    final_addresses = [ADDR_STATUS, ADDR_CAPTURE_CTRL, ADDR_CAPTURE_STATUS, ADDR_GROW_TURNS, ADDR_CAPTURE_BUNCH]
+    final_addresses += [ADDR_CAPTURE[0] + n for n in range(256)]
+    final_addresses += [ADDR_CAPTURE[1] + n for n in range(256)]
+    return setup, samples, events, final_addresses
+
+
 CASES = {
     "workload": workload_case,
     "turn_lane": turn_lane_case,
@@ -572,6 +644,7 @@
     "flush_refresh": flush_refresh_case,
     "mid_resets": mid_resets_case,
     "single_capture": single_capture_case,
+    "grow_damp": grow_damp_case,
 }
 
 
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,7 +2,7 @@
 
 from bbf_model import (
     ADDR_BROADCAST, ADDR_CAPTURE, ADDR_CAPTURE_BUNCH, ADDR_CAPTURE_CTRL, ADDR_CAPTURE_STATUS,
-    ADDR_DROP_COUNT, ADDR_ID, ADDR_STATUS, ADDR_TURN_LANE, COV_START, LANE_COEF_A, LANE_STATE, SINE_TABLE,
+    ADDR_DROP_COUNT, ADDR_GROW_TURNS, ADDR_ID, ADDR_STATUS, ADDR_TURN_LANE, COV_START, LANE_COEF_A, LANE_STATE, SINE_TABLE,
     WORDS_PER_TURN, Chip, Distributor, cos8, field16, lane_address, pack16, quiet_gap, reciprocal, rshift_round,
     sat16, sin8,
 )
@@ -170,11 +170,11 @@
 
 
 def test_id():
-    assert Chip(2).read(ADDR_ID) == 0x0BBF0002
+    assert Chip(2).read(ADDR_ID) == 0x0BBF0003
 
 
 def test_capture_control_fields():
-    chip = armed_chip(0xFFFFFFFF)
+    chip = armed_chip(0xFFFFFFFB)
     assert chip.read(ADDR_CAPTURE_CTRL) == 3
     assert chip.read(ADDR_STATUS) & 4
     chip.write(ADDR_CAPTURE_CTRL, 2)
@@ -251,10 +251,10 @@
     entries = []
     record = chip.capture.record
 
-    def logged(bunch, innov, kick):
-        if chip.capture.enable and bunch == chip.capture.bunch:
+    def logged(bunch, innov, kick, start=False):
+        if chip.capture.enable and bunch == chip.capture.bunch and (start or not chip.capture.waiting):
             entries.append((kick, innov))
-        record(bunch, innov, kick)
+        record(bunch, innov, kick, start)
 
     chip.capture.record = logged
     gen_cases.run(chip, setup, samples, events, [])
@@ -287,3 +287,208 @@
         assert gen_cases.run(Chip(2), setup, samples, moved, addresses)[1] == expected, word
     late = events[:-1] + [(completing + WORDS_PER_TURN + 1, collision[1], collision[2])]
     assert gen_cases.run(Chip(2), setup, samples, late, addresses)[1] != expected
+
+
+# GROW-DAMP
+
+# The chip's stream goes on from where the last call left it.
+# After a flush the first marker falls inside the quiet gap and its turn is dropped.
+def stream_words(chip, count, dealt=True):
+    kicks = []
+    for _ in range(count):
+        word = getattr(chip, "next_word", 0)
+        kicks.append(chip.push(int(word == 0), 0x123456789ABC))
+        chip.next_word = (word + 1) % WORDS_PER_TURN
+    if dealt:
+        assert None not in kicks
+    return [out for out in kicks if out is not None]
+
+
+def stream_turns(chip, turns, dealt=True):
+    return stream_words(chip, turns * WORDS_PER_TURN, dealt)
+
+
+def grow_chip(turns, control=5, bunch=CAPTURED):
+    chip, setup, samples, events, kicks, final = gen_cases.build("workload", 2)
+    chip.write(ADDR_CAPTURE_CTRL, 0)
+    chip.write(ADDR_CAPTURE_BUNCH, bunch)
+    chip.write(ADDR_GROW_TURNS, turns)
+    chip.write(ADDR_CAPTURE_CTRL, control)
+    return chip
+
+
+def zero_turns(kicks):
+    return [all(out[1] == 0 for out in kicks[turn * WORDS_PER_TURN:(turn + 1) * WORDS_PER_TURN])
+            for turn in range(len(kicks) // WORDS_PER_TURN)]
+
+
+def test_grow_turns_register():
+    chip = Chip(2)
+    assert chip.read(ADDR_GROW_TURNS) == 0
+    chip.write(ADDR_GROW_TURNS, 0xFFFFFF17)
+    assert chip.read(ADDR_GROW_TURNS) == 0x17
+    chip.write(ADDR_CAPTURE_CTRL, 0xFFFFFFFF)
+    assert chip.read(ADDR_CAPTURE_CTRL) == 7
+    chip.reset_core()
+    assert chip.read(ADDR_GROW_TURNS) == 0
+    assert chip.read(ADDR_CAPTURE_CTRL) == 0
+
+
+@pytest.mark.parametrize("turns", [1, 5, 255])
+def test_open_loop_turns(turns):
+    chip = grow_chip(turns)
+    assert chip.read(ADDR_STATUS) & 8
+    kicks = stream_turns(chip, turns + 2)
+    assert zero_turns(kicks) == [True] * turns + [False] * 2
+    assert not chip.read(ADDR_STATUS) & 8
+    entries = [chip.read(ADDR_CAPTURE[0] + n) for n in range(turns + 1)]
+    assert all(entry & 0xFFFF == 0 and entry >> 16 for entry in entries[:turns])
+    assert entries[turns] & 0xFFFF
+
+
+def test_zero_turns_ends_at_the_marker():
+    chip = grow_chip(0)
+    assert chip.read(ADDR_STATUS) & 8
+    kicks = stream_words(chip, 1)
+    assert not chip.read(ADDR_STATUS) & 8
+    assert kicks[0][1] != 0
+    assert chip.read(ADDR_CAPTURE_STATUS) == 0
+    stream_turns(chip, 1)
+    assert chip.read(ADDR_CAPTURE_STATUS) == 1
+
+
+def test_capture_waits_for_the_marker():
+    chip = grow_chip(3, control=0, bunch=100)
+    stream_words(chip, 10)
+    chip.write(ADDR_CAPTURE_CTRL, 5)
+    assert any(out[1] for out in stream_words(chip, WORDS_PER_TURN - 10))
+    assert chip.read(ADDR_CAPTURE_STATUS) == 0
+    assert chip.read(ADDR_STATUS) & 8
+    assert zero_turns(stream_turns(chip, 4)) == [True] * 3 + [False]
+    assert chip.read(ADDR_CAPTURE_STATUS) == 4
+
+
+def test_bit_2_without_a_start_changes_nothing():
+    chip = grow_chip(4, control=1)
+    chip.write(ADDR_CAPTURE_CTRL, 5)
+    assert not chip.read(ADDR_STATUS) & 8
+    assert not any(zero_turns(stream_turns(chip, 2)))
+    plain = grow_chip(4, control=1)
+    assert stream_turns(plain, 2) == stream_turns(grow_chip(4, control=3), 2)
+
+
+def test_grow_turns_written_in_the_phase():
+    chip = grow_chip(3)
+    stream_turns(chip, 1)
+    chip.write(ADDR_GROW_TURNS, 1)
+    assert zero_turns(stream_turns(chip, 4)) == [True, True, False, False]
+    chip.write(ADDR_CAPTURE_CTRL, 0)
+    chip.write(ADDR_CAPTURE_CTRL, 5)
+    assert zero_turns(stream_turns(chip, 2)) == [True, False]
+
+
+@pytest.mark.parametrize("end", ["clear", "flush", "core reset"])
+def test_early_end(end):
+    chip = grow_chip(6)
+    stream_turns(chip, 2)
+    stream_words(chip, 10)
+    if end == "clear":
+        chip.write(ADDR_CAPTURE_CTRL, 0)
+    elif end == "flush":
+        chip.flush()
+    else:
+        chip.reset_core()
+    assert not chip.read(ADDR_STATUS) & 8
+    if end == "core reset":
+        return
+    if end == "flush":
+        chip.next_word = 0
+    rest = stream_words(chip, WORDS_PER_TURN - 10, end == "clear")
+    if end == "clear":
+        assert any(out[1] for out in rest)
+    kicks = stream_turns(chip, 3, end == "clear")
+    assert len(kicks) >= 2 * WORDS_PER_TURN
+    assert not any(zero_turns(kicks))
+
+
+def test_flush_in_the_wait_keeps_the_start():
+    chip = grow_chip(2)
+    chip.flush()
+    assert chip.read(ADDR_STATUS) & 8
+    assert chip.read(ADDR_CAPTURE_CTRL) == 5
+    kicks = stream_turns(chip, 4, dealt=False)
+    assert len(kicks) == 3 * WORDS_PER_TURN
+    assert zero_turns(kicks) == [True, True, False]
+    assert not chip.read(ADDR_STATUS) & 8
+    assert chip.read(ADDR_CAPTURE_STATUS) == 3
+    entries = [chip.read(ADDR_CAPTURE[0] + n) for n in range(3)]
+    assert [entry & 0xFFFF == 0 for entry in entries] == [True, True, False]
+
+
+def test_flush_after_the_start_flag_ends_the_phase():
+    chip = grow_chip(4)
+    stream_words(chip, 10)
+    assert chip.read(ADDR_CAPTURE_STATUS) == 1
+    chip.flush()
+    assert not chip.read(ADDR_STATUS) & 8
+    chip.next_word = 0
+    kicks = stream_turns(chip, 4, dealt=False)
+    assert len(kicks) == 3 * WORDS_PER_TURN
+    assert not any(zero_turns(kicks))
+    assert chip.read(ADDR_CAPTURE_STATUS) == 4
+    assert all(chip.read(ADDR_CAPTURE[0] + n) & 0xFFFF for n in range(1, 4))
+
+
+# A flush paused after the marker that starts the phase loses the marker's kick and its start flag,
+# and the start is armed again for the next dealt marker.
+def test_flush_on_the_start_marker_arms_the_start_again():
+    chip = gen_cases.build("workload", 2)[0]
+    setup = [(ADDR_CAPTURE_CTRL, 0), (ADDR_CAPTURE_BUNCH, CAPTURED), (ADDR_GROW_TURNS, 2)]
+    samples = [(int(index % WORDS_PER_TURN == 0), 0x123456789ABC) for index in range(8 * WORDS_PER_TURN)]
+    events = [(WORDS_PER_TURN + 30, ADDR_CAPTURE_CTRL, 5), (2 * WORDS_PER_TURN + 1, gen_cases.FLUSH_EVENT, 0)]
+    addresses = [ADDR_STATUS, ADDR_CAPTURE_STATUS] + [ADDR_CAPTURE[0] + n for n in range(3)]
+    kicks, final = gen_cases.run(chip, setup, samples, events, addresses)
+    assert len(kicks) == 7 * WORDS_PER_TURN
+    assert zero_turns(kicks[2 * WORDS_PER_TURN:]) == [True, True, False, False, False]
+    reads = dict(final)
+    assert reads[ADDR_STATUS] == 7
+    assert reads[ADDR_CAPTURE_STATUS] == 5
+    assert [reads[ADDR_CAPTURE[0] + n] & 0xFFFF == 0 for n in range(3)] == [True, True, False]
+
+
+def test_grow_damp_case():
+    chip, setup, samples, events, kicks, final = gen_cases.build("grow_damp", 3)
+    reads = dict(final)
+    assert len(kicks) == len(samples)
+    turns = len(kicks) // WORDS_PER_TURN
+    zero = zero_turns(kicks)
+    # Turn 0 kicks 0 as well, because no bunch kicks before its first gain refresh.
+    starts = [turn for turn in range(2, turns) if zero[turn] and not zero[turn - 1]]
+    ends = [turn for turn in range(2, turns) if zero[turn - 1] and not zero[turn]]
+    assert starts == [9, 18, 26, 157]
+    assert ends == [14, 19, 154, 412]
+
+    # B ends within the masked words of its second turn, D after the single capture's last entry
+    second = kicks[19 * WORDS_PER_TURN:20 * WORDS_PER_TURN]
+    assert all(out[1] == 0 for out in second[:gen_cases.GROW_EARLY_END_WORD])
+    assert any(out[1] for out in second[57:])
+    assert reads[ADDR_STATUS] == 3
+    assert reads[ADDR_CAPTURE_CTRL] == 6
+    assert reads[ADDR_CAPTURE_STATUS] == 2 << 16
+    assert reads[ADDR_GROW_TURNS] == 9
+    first = [reads[ADDR_CAPTURE[0] + n] for n in range(256)]
+    second = [reads[ADDR_CAPTURE[1] + n] for n in range(256)]
+    assert all(entry & 0xFFFF == 0 for entry in first)
+    assert all(entry & 0xFFFF == 0 for entry in second[:255])
+    assert second[255] & 0xFFFF
+
+
+# With bit 2 at 0 the release 1.4 cases come out as before, apart from the ID.
+def test_release_1_4_cases_unchanged():
+    for name in gen_cases.CASES:
+        if name == "grow_damp":
+            continue
+        chip, setup, samples, events, kicks, final = gen_cases.build(name, 3)
+        assert all(not data & 4 for address, data in setup + [event[1:] for event in events]
+                   if address == ADDR_CAPTURE_CTRL), name
+        assert not chip.read(ADDR_STATUS) & 8
