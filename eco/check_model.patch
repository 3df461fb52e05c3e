--- a/model/check_model.py
+++ b/model/check_model.py
@@ -9,6 +9,8 @@
 import re
 import sys
 
+from dataclasses import replace
+
 import numpy as np
 
 import brc_model
@@ -153,6 +155,43 @@
     check(markers == [True, True, False, False, False, False], "marker flags")
 
 
+def check_hold():
+    """CORR_HOLD against the rule and the example of the specification."""
+    # lo_valid of window w reaches the pin with sample 16w+35 in the sample
+    # register, and a commit at the slot of sample n lands with sample n there
+    for slot in range(36, 2000, 2):
+        window = brc_model.hold_window(slot)
+        lead = brc_model.WINDOW * window + 35 - slot
+        check(1 <= lead <= 15, f"first window held after a slot at sample {slot} has lo_valid at C+{lead}")
+    check(brc_model.hold_window(0) == 0, "a commit at the held marker does not hold window 0")
+
+    # Markers every 64 words, the bit set at the slot of sample 128 and
+    # cleared at 256: windows 6 to 13 keep the coefficient of window 5.
+    settings = brc_model.Settings(tuple(brc_model.BandSettings(harmonic=band + 1) for band in range(brc_model.BANDS)),
+                                  (4096,) * brc_model.BANDS)
+    held = brc_model.Settings(tuple(replace(band, corr_hold=True) for band in settings.bands), settings.weights)
+    schedule, holds = brc_model.commit_schedules([(0, settings), (128, held), (256, settings)])
+    check(schedule == [(0, settings), (8, held), (16, settings)], f"settings schedule {schedule}")
+    check([first for first, _ in holds] == [0, 6, 14], f"hold schedule {holds}")
+    generator = random.Random(3)
+    lane = [brc_model.pack_lane_word((generator.randint(-900, 900), generator.randint(-900, 900)),
+                                     (generator.randint(-900, 900), generator.randint(-900, 900))) for _ in range(400)]
+    for index in range(10, 400, 64):
+        lane[index] = brc_model.MARKER_WORD
+    lanes = [lane] * brc_model.BANDS
+    result = brc_model.run(lanes, 10, 320, schedule, holds=holds)
+    free = brc_model.run(lanes, 10, 320, [(0, settings)])
+    in_use = result.in_use[7]
+    check(len(set(free.in_use[7][4:16])) > 1, "the example's coefficients do not move")
+    check(all(in_use[window] == free.in_use[7][5] for window in range(6, 14)), "windows 6 to 13 do not keep window 5's")
+    check(all(in_use[window] == free.in_use[7][window] for window in list(range(6)) + list(range(14, 20))),
+          "a window outside the hold lost its own coefficient")
+    check(result.tone == free.tone and result.lo == free.lo, "the hold moved a tone phase or the LO phase")
+    check(brc_model.BandSettings(harmonic=9, corr_hold=True).registers()[1] == 0x19, "CORR_HOLD is not bit 4")
+    zero = brc_model.run(lanes, 10, 64, [(0, held)], holds=[(0, held)])
+    check(all(sample == (0, 0) for sample in zero.corrected[0]), "a hold from a core reset does not give zeros")
+
+
 def read_hex(path):
     return [int(line, 16) for line in path.read_text().splitlines() if line.strip() and not line.startswith("//")]
 
@@ -264,6 +303,7 @@
     check_rotation()
     check_packing()
     check_stream()
+    check_hold()
     check_half_turn(args.half_turn)
     print(f"check_model: CORDIC worst {cordic:.2f} LSB, IDFT worst {idft:.2f} LSB")
     for message in failures[:20]:
