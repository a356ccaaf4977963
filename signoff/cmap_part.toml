include = "signoff/cmap_part.limits.toml"
design = "designs/cmap_part.json"

[files]
synth = "build/cmap_part/synth.v"
def = "build/cmap_part/final.def"
gds = "build/cmap_part/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/cmap_sram_model.sv"]

[power]
workload = "test=part_bist"    # the BIST run draws more than the river-bank workload (runs/peak_power.rst)

[[mode]]
name = "func"
sdc = ["constraints/cmap_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmap_part/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cmap_part/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cmap_part/bist.sdc"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition holds no test-mode logic; the port is kept so that every copy matches the top's wiring"

# Every port is registered here and in the top with only wire and buffers between, so each
# level takes half the period and the channel's wire comes out of the top's half. A scan
# output leaves a lockup latch that opens half a period after the launch, so it keeps only
# a quarter of the period outside.
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rsp_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "req_credit"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "busy"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "bist_fail*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of each scan segment, open while clk is low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan; chains are stitched after placement"
