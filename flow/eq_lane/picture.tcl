# Picture of the routed lane

# Kit and SRAM views, then the routed layout as DEF
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach name {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$name.lef
}
read_def $::env(PICTURE_DEF)

# Signal routes over the cells, without the supply straps that would cover them
save_image -resolution 2.0 \
    -display_option {Layers/TopMetal1 false} -display_option {Layers/TopVia1 false} \
    $::env(PICTURE_PNG)
