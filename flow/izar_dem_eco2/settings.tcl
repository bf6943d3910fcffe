# Top spare cell settings

# Design: release 1.2's top, its constraints, and the lanes of the spare lane level
source flow/izar_dem_eco1/settings.tcl
set released_level izar_dem
set released_build build/izar_dem_eco1
set spare_backend flow/izar_dem/backend.tcl
set block_views {{eq_lane build/izar_dem_eco2/lane/eq_lane_CORNER.lib build/izar_dem_eco2/lane/eq_lane.lef}}
set lane_chains build/izar_dem_eco2/lane/scan_chains.txt

# Spares: pools beside the register block and the front ends, each holding a change of release
# 1.2's size, and a grid of clusters over the rest, about 2% of the released cells
set spare_prefix spare_
set spare_pattern {spare_*}
set spare_share 0.02
set spare_masters {
    flop sg13g2_sdfrbpq_1 mux sg13g2_mux2_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1 inv sg13g2_inv_1
    aoi sg13g2_a22oi_1 xor sg13g2_xor2_1 buf sg13g2_buf_8 tiehi sg13g2_tiehi tielo sg13g2_tielo
}
set spare_cluster {flop 1 mux 1 nand 1 nor 1 inv 1 aoi 1 xor 1 buf 1}
set spare_pool_cells {flop 16 mux 16 nand 6 nor 6 inv 6 aoi 6 xor 6 buf 10}
set spare_pools {
    regs {^u_regs\.}
    fe0 {^u_fe_wr0\.}
    fe1 {^u_fe_wr1\.}
}
set spare_tie_fanout 8 ;# the kit's fanout limit
set spare_clearance 20.0 ;# um kept beyond each macro's halo, so that pin access and channels stay free
set spare_grid_min_registers 8 ;# registers near a grid point, so that points fall in the logic and not in channels
set spare_lattice 5.0 ;# um between the targets of one pool's or cluster's cells before legalization
set spare_max_displacement 60.0 ;# um from a target that the legalizer may move a spare

# Grid joins: the channel straps beside the north lanes end one row above the core's straps, so a
# single Metal1 rail carried the current between them; each such strap is extended to its net's
# next TopMetal2 wire where no other metal or macro is in the way
set spare_join_nets {VDD VSS}
set spare_join_layers {TopMetal1 TopMetal2}
set spare_join_signal_via TopVia ;# signal vias that land on TopMetal1
set spare_join_via_prefix via6_7_ ;# the grid's own TopMetal1 to TopMetal2 via, copied at the join
set spare_join_space 2.5 ;# um kept from other metal: the layer's 1.64 um spacing and half a signal wire, whose centre line the DEF gives
set spare_join_max_gap 80.0
