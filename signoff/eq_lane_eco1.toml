include = "signoff/eq_lane.limits.toml"
design = "designs/eq_lane.json"
patience = 2

# Release 1.3: spare cells added to the routed lane of release 1.2, with the released constraints
# and RTL. The cell keeps the name eq_lane.
[files]
synth = "build/eq_lane/synth.v"
def = "build/eq_lane_eco1/final.def"
gds = "build/eq_lane_eco1/final.gds"

# What the spares keep of the released lane. Spare and tie cells are added with their tie nets
# alone; a tied spare flop counts as a clock sink and a register of its own, so they stand apart
# from the clock tree and logic kept here.
[frozen]
start = "build/eq_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "spare and tie cells, each named spare_*, are added with inputs tied and outputs open, and take part in no function, clock tree or scan chain"

# Spare targets: exactly the plan's 468 spare and tie cells (specification, Spare cells), no
# released cell moved or removed, and the 156 tie nets with the neighbours that the router moves
# beside them, bounded at about two and a half times the tie nets
[[goal]]
figure = "cells_added"
max = 468

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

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
