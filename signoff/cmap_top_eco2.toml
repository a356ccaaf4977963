include = "signoff/cmap_top_eco2.limits.toml"
design = "$design"
patience = 2

[vars]
design = "build/eco2/source/design.json"   # the copy with both patches: IDCODE 0x2C3A0001
part_views = "build/views/cmap_part"       # release 1.2's partition, unchanged by either ECO

[files]
synth = "build/eco2/synth.v"
def = "build/eco2/top/final.def"
gds = "build/eco2/top/final.gds"

# a metal-only change on ECO 1's routed top, rewiring spare cells
[frozen]
start = "build/eco1/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
# the ECO routes its nets on Metal2 to Metal4, so every layer above them is held as well
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"       # the plan's nets whose pins change and no other: 11 at first, 12 once the
max = 12                       # release run failed the select net's fanout (10 of 8) and a spare buffer took two of its loads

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
build = "make eco2-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ring_out_frame_reset_high.patch"
build = "make eco2-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/tdo_reset_high.patch"
build = "make eco2-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/reset_clear_skipped.patch"
build = "make eco2-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ring_skip_held.patch"
build = "make eco2-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ring_register_reset_value.patch"
build = "make eco2-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/tap_reset_bypass.patch"
build = "make eco2-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ring_skip_cleared.patch"
build = "make eco2-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/test_bypass_removed.patch"
build = "make eco2-source"
fails = "bench"
