include = "signoff/eq_lane.limits.toml"
design = "designs/eq_lane.json"
patience = 2

[files]
synth = "build/eq_lane/synth.v"
def = "build/eq_lane/final.def"
gds = "build/eq_lane/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/eq_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/eq_lane/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/eq_lane/bist.sdc"]

# Lane boundary, registered on both sides
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Memories, with the testbench's own models
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/sram_1p_model.sv", "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/sram_1p_model.sv", "tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# Power
[power]
mode = "func"
