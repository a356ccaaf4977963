include = "signoff/cmap_top_eco3.limits.toml"
design = "$design"
patience = 2

[vars]
design = "build/eco3/source/design.json"   # the copy with all three patches
part_views = "build/views/cmap_part"       # release 1.2's partition, unchanged by every ECO
synth = "build/eco3/synth.v"
layout = "build/eco3/top"

[files]
synth = "$synth"
def = "$layout/final.def"
gds = "$layout/final.gds"

# new cells in the fill of ECO 2's routed top: tie cells for the BIST results' resets, inverters for
# the TAP's falling-edge registers and the handshakes' synchronizers
[frozen]
start = "build/eco2/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # the TAP's instruction register, test_mode and bist_run take the falling edge of tck through three new inverters
  "eco3_tck_inv_0", "eco3_tck_inv_1", "eco3_tck_inv_2",
  "u_tap.instruction[0]$_DFFE_PN1P_", "u_tap.instruction[1]$_DFFE_PN0P_", "u_tap.instruction[2]$_DFFE_PN0P_",
  "u_tap.instruction[3]$_DFFE_PN0P_", "u_tap.test_mode$_DFFE_PN0P_", "u_tap.bist_run$_DFFE_PN0P_",
  # each handshake's acknowledge register now holds the inverted value, under the patched RTL's name
  "u_ring.u_config_handshake.acknowledge$_DFF_PN0_", "u_ring.u_config_handshake.acknowledge_n$_DFF_PN0_",
  "u_ring.u_status_handshake.acknowledge$_DFF_PN0_", "u_ring.u_status_handshake.acknowledge_n$_DFF_PN0_",
  # reset buffers that served only the BIST result registers: 29 leaves and the 2 branches above them
  "core_reset_branch2_2", "core_reset_branch2_3",
  "core_reset_leaf_10", "core_reset_leaf_11", "core_reset_leaf_12", "core_reset_leaf_13", "core_reset_leaf_14", "core_reset_leaf_15",
  "core_reset_leaf_16", "core_reset_leaf_17", "core_reset_leaf_19", "core_reset_leaf_1", "core_reset_leaf_24", "core_reset_leaf_26",
  "core_reset_leaf_33", "core_reset_leaf_34", "core_reset_leaf_35", "core_reset_leaf_36", "core_reset_leaf_38", "core_reset_leaf_41",
  "core_reset_leaf_42", "core_reset_leaf_44", "core_reset_leaf_45", "core_reset_leaf_49", "core_reset_leaf_50", "core_reset_leaf_51",
  "core_reset_leaf_54", "core_reset_leaf_55", "core_reset_leaf_7", "core_reset_leaf_8", "core_reset_leaf_9",
]
reason = "ECO 3 moves six TAP registers to the falling edge of tck through three new inverters, renames the two acknowledge registers whose stored value it inverts, and removes the reset buffers left without loads once the BIST results leave the core reset"

[[goal]]
figure = "cells_added"         # 43 tie cells, 3 clock inverters, 4 handshake inverters and the 2 renamed registers
max = 52

[[goal]]
figure = "cells_removed"       # 31 reset buffers of the results and the 2 registers under their old names
max = 33

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"       # 82 nets whose pins change, and 47 that the router moves aside to reach them
max = 129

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
from = ["u_bist_ctrl.done", "u_ring.core_need", "u_ring.u_config_handshake.acknowledge_n", "u_ring.u_config_handshake.request", "u_ring.u_status_handshake.acknowledge_n", "u_ring.u_status_handshake.request", "u_tap.bist_run"]
reason = "single-bit levels and toggles, each into a two-flip-flop cmap_sync of the receiving clock; the handshakes' request and acknowledge go through one inverter, since their targets hold them inverted"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_handshake.transfer", "u_ring.u_status_handshake.transfer"]
reason = "configuration and status words held in the sending domain from the request until its acknowledge, and taken only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.result_fail", "u_bist_ctrl.result_first"]
to = ["u_tap.data_shift"]
reason = "BIST results clear as a run starts and load before done rises, and a core reset leaves them; a run starts only with BIST_RUN current, at least eight tck edges before a BIST_STATUS capture, and the TAP captures them only while its synchronized copy of done is high"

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
build = "make eco3-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ring_out_frame_reset_high.patch"
build = "make eco3-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/tdo_reset_high.patch"
build = "make eco3-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/reset_clear_skipped.patch"
build = "make eco3-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ring_skip_held.patch"
build = "make eco3-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ring_register_reset_value.patch"
build = "make eco3-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/tap_reset_bypass.patch"
build = "make eco3-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ring_skip_cleared.patch"
build = "make eco3-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/test_bypass_removed.patch"
build = "make eco3-source"
fails = "bench"
