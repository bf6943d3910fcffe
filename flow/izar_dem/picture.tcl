# Picture of a top layout

# Kit, SRAM and lane abstracts, then the layout as DEF
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach name {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$name.lef
}
read_lef build/eq_lane/views/eq_lane.lef
read_def $::env(PICTURE_DEF)

# Cells, macros and the TopMetal2 mesh, without the lower grid and signal routes
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal2" visible true
gui::set_display_controls "Layers/TopMetal1" visible $::env(PICTURE_STRAPS)
gui::set_display_controls "Nets/Signal" visible false
save_image -resolution 2.0 $::env(PICTURE_PNG)
