tb/models/sram_fault_pkg.sv
tb/models/sram_1p_model.sv
tb/models/sram_2p_model.sv
tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v
tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v
tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v
tb/tb_report_pkg.sv
tb/tb_case_pkg.sv
tb/tb_axi_master.sv
tb/tb_tap_driver.sv
tb/tb_fe_driver.sv
tb/tb_dec_sink.sv
tb/izar_dem_tb.sv
