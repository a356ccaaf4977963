include = "signoff/cmap_top_eco1.limits.toml"
design = "$design"
patience = 2

[vars]
design = "build/eco1/source/design.json"   # the patched copy: rounded output video
part_views = "build/views/cmap_part"       # the base partition, unchanged by the ECO

[files]
synth = "build/eco1/synth.v"
def = "build/eco1/top/final.def"
gds = "build/eco1/top/final.gds"

[frozen]
start = "build/cmap_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# the 61 gates of the old suppression cone that served only the output buffer's video bits;
# the ECO removes them once their new cone drives the same nets, and resizes none
except = [
  "_15983_", "_15984_", "_15985_", "_15986_", "_15987_", "_15988_", "_15989_", "_15990_",
  "_15991_", "_15992_", "_15993_", "_15994_", "_15995_", "_15996_", "_15997_", "_15998_",
  "_15999_", "_16000_", "_16001_", "_16002_", "_16003_", "_16004_", "_16005_", "_16006_",
  "_16007_", "_16008_", "_16009_", "_16010_", "_16011_", "_16012_", "_16013_", "_16014_",
  "_16015_", "_16016_", "_16017_", "_16018_", "_16019_", "_16020_", "_16021_", "_16022_",
  "_16023_", "_16024_", "_16025_", "_16026_", "_16027_", "_16028_", "_16029_", "_16030_",
  "_16031_", "_16032_", "_16033_", "_16034_", "_16035_", "_16036_", "_16037_", "_16038_",
  "_16039_", "_16040_", "_16041_", "_16051_", "rebuffer25713",
]
reason = "ECO 1 replaces the cone that forms result_data, ahead of the output buffer, and nothing else"

# the ECO's own figures, bounded by the plan in the specification's ECO 1 section
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"         # the 69 gates of the new cone, and room for 10 repair cells
max = 79

[[goal]]
figure = "cells_removed"       # the 61 gates of the old cone
max = 61

[[goal]]
figure = "nets_rerouted"       # 96 nets whose pins change, 53 that go with the old gates, and about 40 that the router moves aside
max = 200

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/cmap_sram_model.sv"]

[[macro]]
name = "cmap_part"
lef = "$part_views/cmap_part.lef"
gds = "build/cmap_part/final.gds"
lib = { slow = "$part_views/cmap_part_slow.lib", typical = "$part_views/cmap_part_typ.lib", fast = "$part_views/cmap_part_fast.lib" }
report = "build/part-signoff/full/report.json"   # the partition's own whole run, whose drc and lvs passed on this GDS

[power]
workload = "test=bist,cases=cases"   # the BIST run of the patched copy, which draws more than the river-bank workload (runs/peak_power.rst)

# the six taps of each rail, at the centres of the TopMetal2 pins that flow/cmap_top/trunks.tcl places
sources.VDD = [["TopMetal2", 718.68, 5.4], ["TopMetal2", 1516.16, 5.4], ["TopMetal2", 2331.24, 5.4],
               ["TopMetal2", 718.68, 2644.38], ["TopMetal2", 1516.16, 2644.38], ["TopMetal2", 2331.24, 2644.38]]
sources.VSS = [["TopMetal2", 680.88, 13.4], ["TopMetal2", 1528.76, 13.4], ["TopMetal2", 2369.04, 13.4],
               ["TopMetal2", 680.88, 2636.38], ["TopMetal2", 1528.76, 2636.38], ["TopMetal2", 2369.04, 2636.38]]

[[mode]]
name = "func"
sdc = ["constraints/cmap_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmap_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cmap_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cmap_top/bist.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_part_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan; chains are stitched after placement, so each partition's scan inputs come from a lockup latch in place of the ports, and with scan_en low they feed nothing"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain changes clock and before each partition segment, open while their clock is low"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.done", "u_ring.core_need", "u_ring.u_config_handshake.acknowledge", "u_ring.u_config_handshake.request", "u_ring.u_status_handshake.acknowledge", "u_ring.u_status_handshake.request", "u_tap.bist_run"]
reason = "single-bit levels and toggles, each into a two-flip-flop cmap_sync of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_handshake.transfer", "u_ring.u_status_handshake.transfer"]
reason = "configuration and status words held in the sending domain from the request until its acknowledge, and taken only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.result_fail", "u_bist_ctrl.result_first"]
to = ["u_tap.data_shift"]
reason = "BIST results change only as a run starts or ends and on a core reset, and the TAP captures them only while its synchronized copy of done is high; a core reset clears them with done while that copy is still high for up to two tck edges, so a capture then reads done over cleared results (mended in ECO 3)"

# resets: asserted at once, released through a synchronizer; in capture the tester drives them
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.u_release.stage", "u_reset_sync_core.u_release.sync_out"]
modes = ["func", "bist"]
reason = "core reset release synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_sync_ring.u_release.stage", "u_reset_sync_ring.u_release.sync_out"]
modes = ["func", "bist"]
reason = "ring reset release synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_reset_sync_tap.u_release.stage", "u_reset_sync_tap.u_release.sync_out"]
reason = "TAP reset release synchronizer, never bypassed"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "with SCAN_MODE current the reset synchronizers are bypassed, so the tester drives the core and ring resets of every register directly"

# deliberate test bugs, each breaking a reset behaviour that no drawn mutant shows to the
# resets and testreset runs; tb/README.rst names the check that catches each
# the bench reads the patched copy, so each fault rebuilds it from the faulted base RTL
[[fault]]
patch = "tests/cases/faults/fifo_sync_reset.patch"
build = "make eco1-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ring_out_frame_reset_high.patch"
build = "make eco1-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/tdo_reset_high.patch"
build = "make eco1-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/reset_clear_skipped.patch"
build = "make eco1-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ring_skip_held.patch"
build = "make eco1-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ring_register_reset_value.patch"
build = "make eco1-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/tap_reset_bypass.patch"
build = "make eco1-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ring_skip_cleared.patch"
build = "make eco1-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/test_bypass_removed.patch"
build = "make eco1-source"
fails = "bench"
