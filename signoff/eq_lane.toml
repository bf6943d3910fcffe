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

# Scan ports, half the period on each side; listed first, since the first entry naming a port binds
[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]

# Lane boundary, registered on both sides: 70% of the period for the top's wire
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
input_pct = [0, 70]
output_pct = [0, 70]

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

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func", "bist"]
reason = "the core reset is asserted asynchronously and released through the lane's own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift", "capture"]
reason = "in test mode the synchronizer is bypassed and the tester drives the reset port, held inactive during shift"

# Power
[power]
mode = "func"
