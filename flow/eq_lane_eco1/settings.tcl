# Lane spare cell settings

# Design: the released lane's settings, constraints and database
source flow/eq_lane/settings.tcl
set released_level eq_lane
set released_build build/eq_lane
set spare_backend flow/backend.tcl

# Spares: a grid of clusters over the standard-cell area, about 2% of the released cells
set spare_prefix spare_
set spare_pattern {spare_*}
set spare_share 0.02
set spare_masters {
    flop sg13g2_sdfrbpq_1 mux sg13g2_mux2_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1 inv sg13g2_inv_1
    aoi sg13g2_a22oi_1 xor sg13g2_xor2_1 buf sg13g2_buf_8 tiehi sg13g2_tiehi tielo sg13g2_tielo
}
set spare_cluster {flop 1 mux 1 nand 1 nor 1 inv 1 aoi 1 xor 1 buf 1}
set spare_tie_fanout 8 ;# the kit's fanout limit
set spare_clearance 10.0 ;# um kept beyond each macro's halo, so that pin access and channels stay free
set spare_grid_min_registers 8 ;# registers near a grid point, so that points fall in the logic and not in channels
set spare_lattice 5.0 ;# um between the targets of one cluster's cells before legalization
set spare_max_displacement 40.0 ;# um from a target that the legalizer may move a spare
