include = "signoff/cmap_top.limits.toml"
design = "$design"

[vars]
design = "design.json"
part_views = "build/cmap_part/abstract"

[files]
synth = "build/cmap_top/synth.v"
def = "build/cmap_top/final.def"
gds = "build/cmap_top/final.gds"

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
macro_mw.cmap_part = 33.3      # each copy, the partition's own sign-off workload at the typical corner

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan; chains are stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain changes clock and before each partition segment, open while their clock is low"
