tb/tb_report_pkg.sv
tb/tb_case_pkg.sv
tb/tb_axi_master.sv
tb/tb_tap_driver.sv
tb/tb_fe_driver.sv
tb/tb_dec_sink.sv
tb/izar_dem_tb.sv
