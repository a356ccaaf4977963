ECO 1: output video rounded to nearest, (256 v - M + 128) >> 8, with the rounding case

--- a/rtl/cmap_interp.sv
+++ b/rtl/cmap_interp.sv
@@ -219,7 +219,7 @@
     assign scaled_video = {y_video, 8'd0};
     assign clutter = y_in_range ? mean_result : 16'd0;
     assign limit = y_in_range ? threshold_result : default_threshold;
-    assign residue = scaled_video - clutter;
+    assign residue = scaled_video - clutter + 16'd128;
     assign result_data[8*l +: 8] = scaled_video > clutter ? 8'(residue >> 8) : 8'd0;
     assign result_detect[l] = scaled_video > limit;
   end
--- a/model/cmap_model.py
+++ b/model/cmap_model.py
@@ -262,7 +262,7 @@
                     entry[1] += weight * value
                     entry[2] += weight * abs(256 * value - mean)
             scaled = 256 * value
-            output = (scaled - mean_value) >> 8 if scaled > mean_value else 0
+            output = (scaled - mean_value + 128) >> 8 if scaled > mean_value else 0
             outputs.append((output, int(scaled > threshold_value)))
         for (x, y), (weight_sum, video_sum, deviation_sum) in sums.items():
             if weight_sum == 0:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -111,6 +111,18 @@
     assert len(sums) <= 2 * 12
 
 
+def test_output_rounds_to_nearest():
+    config = cm.Config(bin_step=0x1000, map_radius=10)
+    header = cm.Header(bearing=0, heading=0, ship_x=0, ship_y=0)
+    for mean, video, output in ((0x0181, 2, 0), (0x0180, 2, 1), (0x0101, 2, 1), (0x0100, 2, 1),
+                                (0x01FF, 2, 0), (0x0200, 2, 0), (0x0001, 255, 255)):
+        clutter = cm.ClutterMap()
+        clutter.reset(cm.replace(config, clear_mean=mean))
+        outputs, _, _ = clutter.sweep(header, [video] * cm.BINS, config)
+        assert outputs[0][0] == output, (mean, video, outputs[0])
+        assert outputs[200][0] == video
+
+
 def test_scroll_clears():
     config = cm.Config(clear_mean=0x0100)
     clutter = cm.ClutterMap()
--- a/scripts/gen_cases.py
+++ b/scripts/gen_cases.py
@@ -940,6 +940,72 @@
     return case
 
 
+def clutter_levels(clutter, header, config):
+    """Interpolated mean of every bin as the next sweep reads it, 0 out of range."""
+    levels = []
+    for _, place in clutter.bin_footprints(header, config):
+        if place is None:
+            levels.append(0)
+        else:
+            cells, _, fx, fy = place
+            levels.append(cm.interpolate(*(clutter.mean[x][y] for x, y in cells), fx, fy))
+    return levels
+
+
+def rounding():
+    """Residues 256 v - M at the rounding edges of the output video, and the largest one."""
+    case = Case("rounding", 17)
+    case.configure(bin_step=0x0400, map_radius=60, update_shift=0, threshold_factor=0x30, clear_mean=0x0001)
+    case.reset_model()
+    case.reset(RESET_CORE)
+    header = cm.Header(0x2345, 0x0000, position(64.3), position(64.7))
+    targets = (127, 128, 255, 256, 255 * 256 - 1)
+    hits = dict.fromkeys(targets, 0)
+    outside = 0
+
+    def count(levels, video, answers):
+        nonlocal outside
+        for level, value, answer in zip(levels, video, answers):
+            residue = 256 * value - level
+            output = answer & 0xFF
+            if level == 0:
+                outside += 1
+                assert output == value, (value, output)
+            elif residue in hits:
+                hits[residue] += 1
+                assert output == (residue + 128) >> 8, (residue, output)
+
+    # every cell at a mean of 1, so full scale gives the largest residue and 1 gives 255
+    levels = clutter_levels(case.clutter, header, case.core)
+    assert set(levels[:cm.BINS - 256]) == {1} and set(levels[cm.BINS - 256:]) == {0}
+    video = noise_video(case)
+    for index in range(0, cm.BINS, 8):
+        video[index] = 255
+        video[index + 4] = 1
+    case.sweep(header, video)
+    count(levels, video, case.expected[-BEATS:])
+
+    # the same ray over the means that the first sweep left, with v set wherever M allows a target
+    levels = clutter_levels(case.clutter, header, case.core)
+    video = noise_video(case)
+    for index, level in enumerate(levels):
+        for target in targets[:4]:
+            if level and (level + target) % 256 == 0 and level + target <= 255 * 256:
+                video[index] = (level + target) >> 8
+    _, action = case.sweep(header, video)
+    assert action == "none"
+    count(levels, video, case.expected[-BEATS:])
+    case.drain()
+    case.map_check()
+
+    for target, hit in hits.items():
+        print(f"rounding: residue {target} in {hit} bins")
+        assert hit >= 8, (target, hit)
+    print(f"rounding: {outside} bins out of range")
+    assert outside >= 256
+    return case
+
+
 # commands of the partition bench's stimulus file
 P_END = 0x00
 P_BEAT = 0x01
@@ -1424,7 +1490,7 @@
         print(f"{case.name}: {len(case.stimulus)} stimulus words, {len(case.expected)} answers, {len(case.map_words) // 512} macro checks")
 
 
-CASES = [workload, bist, resets, scroll, steady, config, flow, bistmid, depth, testreset]
+CASES = [workload, bist, resets, scroll, steady, config, flow, bistmid, depth, testreset, rounding]
 
 if __name__ == "__main__":
     main()
--- a/design.json
+++ b/design.json
@@ -84,7 +84,8 @@
       "+test=flow",
       "+test=bistmid",
       "+test=depth",
-      "+test=testreset +verilator+rand+reset+2 +verilator+seed+11"
+      "+test=testreset +verilator+rand+reset+2 +verilator+seed+11",
+      "+test=rounding"
     ]
   },
   "spec": "doc/specification.rst",
