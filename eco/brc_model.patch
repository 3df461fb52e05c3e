--- a/model/brc_model.py
+++ b/model/brc_model.py
@@ -13,6 +13,7 @@
 
 BANDS = 8
 WINDOW = 16
+LO_SAMPLE = 35
 PHASE_BITS = 24
 TWIDDLE = 11585
 MARKER_WORD = 0x800800800800
@@ -59,9 +60,10 @@
     static_phase: int = 0
     gain: int = 0x4000
     tone_cal: int = 0
+    corr_hold: bool = False
 
     def registers(self):
-        return [self.nco_freq, self.harmonic, self.static_phase, self.gain, self.tone_cal]
+        return [self.nco_freq, self.harmonic | (int(self.corr_hold) << 4), self.static_phase, self.gain, self.tone_cal]
 
 
 @dataclass(frozen=True)
@@ -87,6 +89,21 @@
     return -(-slot // WINDOW)
 
 
+# CORR_HOLD is read when lo_valid arrives, which is with sample 16w+35 in the
+# sample register, so a commit at the slot of sample n holds or releases every
+# window w with 16w+35 >= n, two or three windows before its other settings.
+def hold_window(slot):
+    """First window whose CORR_HOLD comes from a commit at the marker slot of sample slot."""
+    return max(0, -(-(slot - LO_SAMPLE) // WINDOW))
+
+
+def commit_schedules(commits):
+    """Settings and hold schedules of commits given as (first sample of the slot, Settings), the first at 0."""
+    schedule = [(-(-slot // WINDOW), settings) for slot, settings in commits]
+    holds = [(hold_window(slot), settings) for slot, settings in commits]
+    return schedule, holds
+
+
 # Configuration packets
 def packet_header(op, target=0, address=0, count=0, bad_parity=False):
     return (op << 28) | (target << 24) | (address << 16) | (int(bad_parity) << 15) | count
@@ -193,7 +210,7 @@
 
 
 def coefficient(lo_phase, settings):
-    angle = (settings.static_phase - settings.harmonic * (lo_phase & 0xFFFF)) & 0xFFFF
+    angle = (settings.static_phase - (settings.harmonic & 0xF) * (lo_phase & 0xFFFF)) & 0xFFFF
     address = angle >> 6
     return (COS[address] * settings.gain) >> 14, (SIN[address] * settings.gain) >> 14
 
@@ -286,22 +303,34 @@
     corrected: list
     markers: list
     composite: list
+    in_use: list = None
 
 
-def run(lanes, start_word, count, schedule, taps=2, coefficients=None):
+def run(lanes, start_word, count, schedule, taps=2, coefficients=None, holds=None, held_before=None):
     """Run all bands from the marker at start_word for count samples (a multiple of 16).
 
     This is the stream of one alignment. The synthesis history starts at zero,
     as after every alignment, so a stream that a loss of alignment ends is a
     prefix of this result, and the stream after the next alignment is the
     result from its own held marker.
+
+    holds is the schedule of CORR_HOLD (commit_schedules), and held_before
+    gives each band's coefficient in use when the stream starts, zero after
+    a core reset. A held window keeps the coefficient in use.
     """
     if count % WINDOW:
         raise ValueError("sample count must be whole windows")
+    if holds is None:
+        if any(band.corr_hold for _, settings in schedule for band in settings.bands):
+            raise ValueError("CORR_HOLD needs the hold schedule of its commits")
+        holds = schedule
+    if held_before is None:
+        held_before = [(0, 0)] * BANDS
     if coefficients is None:
         coefficients = gen_tables.synth_coefficients(taps)
     windows = count // WINDOW
     per_window = [settings_at(schedule, w) for w in range(windows)]
+    held = [settings_at(holds, w) for w in range(windows)]
 
     streams = [sample_stream(lane, start_word, count) for lane in lanes]
     tone = []
@@ -313,10 +342,17 @@
     lo = [fuse([tone[band][w] for band in range(BANDS)], per_window[w].weights) for w in range(windows)]
 
     corrected = []
+    in_use = []
     for band, (samples, markers) in enumerate(streams):
-        coefs = [coefficient(lo[w], per_window[w].bands[band]) for w in range(windows)]
+        coefs = []
+        previous = held_before[band]
+        for w in range(windows):
+            if not held[w].bands[band].corr_hold:
+                previous = coefficient(lo[w], per_window[w].bands[band])
+            coefs.append(previous)
+        in_use.append(coefs)
         corrected.append([rotate(samples[n], coefs[n // WINDOW]) for n in range(count)])
 
     branches = [idft8([corrected[band][n] for band in range(BANDS)]) for n in range(count)]
     composite = [pack_composite(word) for word in synthesize(branches, coefficients, taps)]
-    return Result(tone, lo, corrected, [markers for _, markers in streams], composite)
+    return Result(tone, lo, corrected, [markers for _, markers in streams], composite, in_use)
