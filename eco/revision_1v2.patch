diff --git a/model/ptu_model.py b/model/ptu_model.py
index 2de5a88..5de0aee 100644
--- a/model/ptu_model.py
+++ b/model/ptu_model.py
@@ -288,15 +288,36 @@ class Packet:
     registers holds the words copied at the capture edge C_K, with the
     committed IQ set in IQ0 and IQ1.  Without them the packet uses the
     registers of the whole stream.
+
+    owed matters only when a later packet follows, whose pulse cuts this one.
+    It is the number of this packet's updates whose symbols completed at or
+    before the clk edge of that pulse (owed_updates), and None counts every
+    update in the list as owed.  A packet whose output 0 is formed while the
+    next start is already pending owes none.
     """
 
-    def __init__(self, pair, sb_cfo, sb_nsym, updates=None, frozen=False, registers=None):
+    def __init__(self, pair, sb_cfo, sb_nsym, updates=None, frozen=False, registers=None, owed=None):
         self.pair = pair
         self.sb_cfo = sb_cfo & 0xFFFFFF
         self.sb_nsym = sb_nsym & 0xFFF
         self.updates = list(updates or [])
         self.frozen = frozen
         self.registers = registers
+        self.owed = owed
+
+    def owed_count(self):
+        return len(self.updates) if self.owed is None else self.owed
+
+
+def owed_updates(completions, pulse_edge):
+    """Updates that a pulse at clk edge pulse_edge leaves owed.
+
+    completions are the clk edges at which the packet's tracked symbols
+    completed, in order: the beat that accepts the 64th pilot, or the tlast
+    beat of a symbol with fewer pilots.  A completion on the pulse's own edge
+    is owed.
+    """
+    return sum(1 for edge in completions if edge <= pulse_edge)
 
 
 class FftOutput:
@@ -343,10 +364,11 @@ def time_domain(pairs, packets, config):
     packet's list, so the caller can append the update and resume.  It ends
     when the next output needs a pair that is not in pairs.
 
-    An update in the list has arrived before its output and is applied, also
-    after the pulse of a later packet.  An update not in the list is taken as
-    one that does not arrive before the pulse of the next packet, if that pulse
-    can come while the output waits.
+    A packet followed by a later one is cut by that packet's pulse.  Its owed
+    updates are awaited and applied at their outputs while these are formed,
+    and its later updates are discarded, so the loop freezes after the last
+    owed one.  Whether an update is owed comes from the caller (Packet.owed),
+    never from the time at which its output is formed.
 
     config holds the copies in force from the clk reset.  Each packet with
     registers replaces them from its pair K on, for the corrector, and its loop
@@ -391,6 +413,10 @@ def time_domain(pairs, packets, config):
                 if packet.sb_nsym and next_update > packet.sb_nsym - 1:
                     next_update = 0
                     break
+                # the next packet's pulse has cut this one
+                if pending and next_update > packet.owed_count():
+                    next_update = 0
+                    break
                 if next_update <= len(packet.updates):
                     word, step = loop.update(*packet.updates[next_update - 1])
                     next_update += 1
@@ -398,14 +424,6 @@ def time_domain(pairs, packets, config):
                 if packet.frozen:
                     next_update = 0
                     break
-                # While output k waits, the block takes pairs up to n(k-1) + 15,
-                # so the pulse after the chain-0 beat of pair K - 1 still comes
-                # for K up to n(k-1) + 16.  It ends the wait, and neither this
-                # update nor a later one of the packet is applied.
-                previous, _ = farrow_position(position)
-                if pending and pending[0].pair <= previous + WAIT_REACH:
-                    next_update = 0
-                    break
                 yield HOLD
             position += step
             theta = (theta + word) % (1 << 32)
@@ -548,6 +566,7 @@ class ToneSide:
         self.entries = []
         self.updates = []
         self.estimates = []
+        self.completions = []
         self.tone_order = False
         self.frozen = False
         self.symbol = None
@@ -647,6 +666,7 @@ class ToneSide:
         symbol.drain_ready = max(symbol.pilot_edge + FIT_EDGES, self.edge + FIT_REQUEST_EDGES)
         self.updates.append((symbol.number, delta_phase, delta_slope))
         self.estimates.append((symbol.number, self.phase, self.slope))
+        self.completions.append((symbol.number, self.edge))
 
     def _drain(self, symbol):
         self.kept.append(symbol)
diff --git a/tests/test_model.py b/tests/test_model.py
index 6f1fa95..ec511b4 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -413,12 +413,12 @@ def test_loop_gain_arithmetic():
 
 
 def small_packet_run(updates, sb_nsym=4, frozen=False, pairs=200, packet_pair=6,
-                     next_pair=None, delay=1):
-    registers = {"SYMBOL_LENGTH": 8, "UPDATE_DELAY": delay, "CFO_GAIN": 4096 << 16,
+                     next_pair=None, delay=1, owed=None, length=8):
+    registers = {"SYMBOL_LENGTH": length, "UPDATE_DELAY": delay, "CFO_GAIN": 4096 << 16,
                  "SFO_GAIN": 0x1000 << 16}
     config = ptu.Config(registers)
     samples = [((n % 50, -n % 30), (n % 7, 3)) for n in range(pairs)]
-    packets = [ptu.Packet(packet_pair, 0, sb_nsym, updates, frozen)]
+    packets = [ptu.Packet(packet_pair, 0, sb_nsym, updates, frozen, owed=owed)]
     if next_pair is not None:
         packets.append(ptu.Packet(next_pair, 0, 0))
     outputs = []
@@ -470,23 +470,128 @@ def test_update_delay_zero_stored_as_one():
     assert zero[-1].packet_output == 31                        # waits at (3 + 1) * 8
 
 
-def test_update_of_earlier_packet_after_pulse():
-    # Packet output 16 (n_k = 30, n_(k-1) = 28) is due for update 1, and with
-    # K = 31 it is the earlier packet's last output.
-    def tail(outputs):
-        starts = [index for index, output in enumerate(outputs) if output.start]
-        assert len(starts) == 2
-        return outputs[starts[1] - 1], outputs[starts[1]]
-    last, first = tail(small_packet_run([(4096 * 100, 0)], next_pair=31))
+def packet_tail(outputs):
+    """Last output of the earlier packet and output 0 of the next one."""
+    starts = [index for index, output in enumerate(outputs) if output.start]
+    assert len(starts) == 2
+    return outputs[starts[1] - 1], outputs[starts[1]]
+
+
+# Packet output 16 (n_k = 30, n_(k-1) = 28) is due for update 1, and with
+# K = 31 it is the earlier packet's last output.
+def test_cut_applies_owed_update():
+    last, first = packet_tail(small_packet_run([(4096 * 100, 0)], next_pair=31))
     assert last.packet_output == 16 and last.word == 100
     assert first.start == 1 and first.word == 0
-    last, first = tail(small_packet_run([], next_pair=31))
+    last, _ = packet_tail(small_packet_run([(4096 * 100, 0)], next_pair=31, owed=1))
+    assert last.word == 100
+
+
+def test_cut_discards_update_completed_after_pulse():
+    # in the list, but its symbol completed after the pulse
+    last, first = packet_tail(small_packet_run([(4096 * 100, 0)], next_pair=31, owed=0))
     assert last.packet_output == 16 and last.word == 0
-    # the pulse after pair K - 1 comes while output 16 waits for K up to 28 + 16
-    last, first = tail(small_packet_run([], next_pair=44))
-    assert last.packet_output == 25 and last.word == 0
-    outputs = small_packet_run([], next_pair=45)
-    assert outputs[-1].packet_output == 15 and sum(o.start for o in outputs) == 1
+    assert first.word == 0
+
+
+def test_cut_awaits_owed_update_however_near_the_next_start():
+    # The owed update is not given yet, so its output holds, whether or not the
+    # next pair K follows closely.
+    for next_pair in (31, 40, 44, 45, 80):
+        outputs = small_packet_run([], next_pair=next_pair, owed=1)
+        assert outputs[-1].packet_output == 15 and sum(o.start for o in outputs) == 1
+
+
+def test_cut_never_waits_for_discarded_update():
+    for next_pair in (31, 44, 45, 80):
+        last, first = packet_tail(small_packet_run([], next_pair=next_pair, owed=0))
+        assert last.word == 0 and first.start == 1
+    last, _ = packet_tail(small_packet_run([], next_pair=45, owed=0))
+    assert last.packet_output == 25
+
+
+def test_cut_freezes_after_last_owed_update():
+    updates = [(4096 * 100, 0), (4096 * 50, 0), (4096 * 10, 0)]
+    for owed, words in ((0, (0, 0, 0)), (1, (100, 100, 100)), (2, (100, 150, 150)), (3, (100, 150, 160))):
+        outputs = small_packet_run(updates, next_pair=60, owed=owed)
+        last, _ = packet_tail(outputs)
+        assert last.packet_output == 35
+        word = {o.packet_output: o.word for o in outputs[:outputs.index(last) + 1]
+                if o.packet_output is not None}
+        assert (word[16], word[24], word[32]) == words
+        assert word[35] == words[-1]
+
+
+def test_owed_without_later_packet_changes_nothing():
+    updates = [(4096 * 100, 128), (4096 * 50, 0), (4096 * 10, 0)]
+    for owed in (None, 0, 1, 3):
+        outputs = small_packet_run(updates, owed=owed)
+        assert [(o.word, o.step) for o in outputs] == [(o.word, o.step)
+                                                       for o in small_packet_run(updates)]
+
+
+def test_cut_from_start_applies_nothing():
+    # Update 1 falls due at packet output (1 + 1) 2 = 4, with base 12. The
+    # next start was pending when output 0 was formed, so the packet owes no
+    # update, whatever the list holds.
+    given = small_packet_run([(4096 * 100, 0)], length=2, next_pair=18)
+    last, _ = packet_tail(given)
+    assert last.packet_output == 7 and last.word == 100
+    cut = small_packet_run([(4096 * 100, 0)], length=2, next_pair=18, owed=0)
+    assert len(cut) == len(given) and all(o.word == 0 for o in cut)
+
+
+def test_owed_updates_counts_pulse_edge():
+    assert ptu.owed_updates([], 100) == 0
+    assert ptu.owed_updates([90, 100], 100) == 2
+    assert ptu.owed_updates([90, 101], 100) == 1
+    assert ptu.owed_updates([101, 120], 100) == 0
+
+
+def completion_run(beats, offsets):
+    """Word of the earlier packet's last output with its pulse offset from the completion.
+
+    The tone beats come one an edge, and offset is the completion edge minus
+    the pulse edge, so the update is owed for an offset of 0 or less.
+    """
+    side = ptu.tone_side(beats, edges=list(range(len(beats))))[2]
+    (number, completed), = side.completions
+    (_, delta_phase, delta_slope), = side.updates
+    assert number == 1
+    loop = ptu.LoopState(0, ptu.Config({"SYMBOL_LENGTH": 8, "UPDATE_DELAY": 1, "CFO_GAIN": 4096 << 16,
+                                        "SFO_GAIN": 0x1000 << 16}))
+    applied = loop.update(delta_phase, delta_slope)[0]
+    words = {}
+    for offset in offsets:
+        owed = ptu.owed_updates([edge for _, edge in side.completions], completed - offset)
+        last, _ = packet_tail(small_packet_run([(delta_phase, delta_slope)], next_pair=31, owed=owed))
+        words[offset] = last.word
+    return completed, applied, words
+
+
+@pytest.mark.parametrize("offsets", [(-40, -3, -1, 0, 1, 2, 5)])
+def test_completion_on_64th_pilot_against_pulse(offsets):
+    last_pilot = ptu.TONES - min(m for m in ptu.PILOT_SUBCARRIERS if m > 0)
+    beats = symbol_beats(True, lambda m: 0.0) + symbol_beats(False, lambda m: 0.02 + 1.0e-5 * m)
+    completed, applied, words = completion_run(beats, offsets)
+    assert completed == ptu.TONES + last_pilot
+    assert applied != 0
+    assert words == {offset: applied if offset <= 0 else 0 for offset in offsets}
+
+
+@pytest.mark.parametrize("offsets", [(-3, 0, 1, 4)])
+def test_completion_on_tlast_against_pulse(offsets):
+    # the last 24 pilots lose their flag, so the fit waits for tlast
+    tracked = symbol_beats(False, lambda m: 0.02 + 1.0e-5 * m)
+    flagged = [k for k in range(ptu.TONES) if tracked[k][2]]
+    for k in flagged[40:]:
+        index, start, _, last, tone0, tone1 = tracked[k]
+        tracked[k] = (index, start, 0, last, tone0, tone1)
+    beats = symbol_beats(True, lambda m: 0.0) + tracked
+    completed, applied, words = completion_run(beats, offsets)
+    assert completed == 2 * ptu.TONES - 1
+    assert applied != 0
+    assert words == {offset: applied if offset <= 0 else 0 for offset in offsets}
 
 
 # ----------------------------------------------------------------------------
