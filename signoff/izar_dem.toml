include = "signoff/izar_dem.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/izar_dem/synth.v"
def = "build/izar_dem/final.def"
gds = "build/izar_dem/final.gds"

# The kit's main DRC rules; the extra rules, which a release of over 10,000 cells also leaves out,
# take over an hour on an outline of this size
[decks]
extra_rules = false

# Modes
[[mode]]
name = "func"
sdc = ["constraints/izar_dem/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/izar_dem/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/izar_dem/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/izar_dem/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/izar_dem/tap.sdc"]

# Lanes, hardened at their own level
[[macro]]
name = "eq_lane"
lef = "build/eq_lane/views/eq_lane.lef"
gds = "build/eq_lane/final.gds"
lib = { slow = "build/eq_lane/views/eq_lane_slow_1p08V_125C.lib", typical = "build/eq_lane/views/eq_lane_typ_1p20V_25C.lib", fast = "build/eq_lane/views/eq_lane_fast_1p32V_m40C.lib" }

# Functional ports in the scan modes, at the tester's timing (interface document, Test timing); the
# limits give their budgets in the other modes
[[timing.port]]
name = ["fe*", "dec_*", "s_axi_*", "irq"]
modes = ["shift", "capture"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Memories, with the testbench's own models
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/sram_1p_model.sv", "tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/sram_2p_model.sv", "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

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
reason = "scan flops are swapped in after the floorplan and the top's segments are stitched after global placement"

# Structure the specification calls for
[[allow]]
what = "latch"
names = ["scan_lockup_*", "u_lockup*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, the lanes' trees included"

[[allow]]
what = "constant_output"
names = ["dec_data[60]", "dec_data[62]", "s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the header marker 0xA and the zero top bits of word beats leave bits 60 and 62 low in every beat, and a response is OKAY or SLVERR, never EXOKAY or DECERR"

[[allow]]
what = "unread_input"
names = ["s_axi_arprot*", "s_axi_awprot*", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the protection bits are ignored, and no register has a bit 30 or 31 that software writes"

# Scan outputs in capture: a chain's last flop may be a clk_fe or clk_axi flop, while the SDC times
# the scan outputs on clk_core
[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["scan_out*"]
modes = ["capture"]
reason = "in capture the tester drives one 25 MHz clock into clk_core, clk_axi and clk_fe, so the last flop of a chain and the tester's strobe of its scan output, which the SDC times on clk_core, run on that one clock; only paths among these three clocks into the scan outputs match"

# Scan inputs outside the scan modes
[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func", "bist", "tap"]
reason = "the scan inputs are shifted in only while scan_en is high, which these modes hold low, so neither the top's scan flops nor the lanes read them"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n", "rst_fe_n"]
modes = ["func", "bist", "tap"]
reason = "each reset is asserted asynchronously and released through a synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n", "rst_fe_n"]
modes = ["shift", "capture"]
reason = "in test mode the synchronizers are bypassed and the tester drives the reset ports, held inactive during shift"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP is reset asynchronously by its own reset pin, as IEEE 1149.1 defines, and tck is idle at its release"

# Front-end and core: four-phase slot and drop handshakes, enables and BIST state
[[crossing]]
scheme = "synchroniser"
from = ["u_fe_wr*.slot_full*", "u_fe_wr*.drop_req*", "u_sched.*slot_busy*", "u_sched.*drop_ack*", "u_sched.core_idle*", "u_regs.carrier_enable*", "u_mbist.bist_run*"]
modes = ["func", "bist", "tap", "capture"]
reason = "levels of the slot and drop handshakes, the carrier enables and the BIST state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fe_wr*.slot_num*", "u_fe_wr*.slot_win*", "u_fe_wr*.drop_num*"]
modes = ["func", "bist", "tap", "capture"]
reason = "burst numbers and windows are held while their slot's full level or the drop request is up"

[[crossing]]
scheme = "qualified"
from = ["u_regs.win0*", "u_regs.win1*"]
modes = ["func", "bist", "tap", "capture"]
reason = "each front end's window copy loads only while its carrier enable's synchronizer output is low; a window register changes only while its CTRL bit is clear, and the registers take one write every two AXI cycles, so the window is settled at least 37.7 ns before the copy's last load, and a write after an enable pulse lands at least 17.8 ns after it (specification, Window lock, Crossing)"

# TAP and core
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_en*", "u_mbist*.result_done*"]
modes = ["func", "bist", "tap", "capture"]
reason = "the BIST enable and the done level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist*.result_*"]
modes = ["func", "bist", "tap", "capture"]
reason = "the failing macro and address are held while the done level is up; the TAP samples them once the level is synchronized and uses the sample only after the level has stayed up for four more tck edges"

[[crossing]]
scheme = "static"
from = ["u_tap.test_mode*"]
reason = "test mode is set through the TAP before a test starts and held through it"

# Power feed: five TopMetal2 taps a rail on the outer edges
[power]
mode = "func"
sources.VDD = [["TopMetal2", 916.80, 3573.78], ["TopMetal2", 1.00, 2573.78], ["TopMetal2", 1100.16, 73.78], ["TopMetal2", 2933.76, 73.78], ["TopMetal2", 3666.20, 873.78]]
sources.VSS = [["TopMetal2", 916.80, 3623.78], ["TopMetal2", 1.00, 2523.78], ["TopMetal2", 1100.16, 23.78], ["TopMetal2", 2933.76, 23.78], ["TopMetal2", 3666.20, 923.78]]
