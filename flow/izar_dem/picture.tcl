# Picture of a top layout

# Kit, SRAM and lane abstracts, then the layout as DEF
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach name {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$name.lef
}
read_lef build/izar_dem/lane/eq_lane.lef
read_def $::env(PICTURE_DEF)

# Cells and macros over the TopMetal2 mesh; the lower grid layers would hide the cells
save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 2.0}] \
    -display_option {Layers/Metal1 false} -display_option {Layers/Metal5 false} \
    -display_option {Layers/TopMetal1 false} -display_option {Layers/Via1 false} \
    $::env(PICTURE_PNG)
