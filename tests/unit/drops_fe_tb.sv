// Markers close together, whole-block test

`timescale 1ns / 1ps

module drops_fe_tb;

`include "block_harness.svh"

  localparam int SPACINGS[5] = '{1, 2, 4, 6, 8};

  initial watchdog("drops_fe_tb", 6_000_000);

  // Assert the core reset alone between clock edges, so that burst numbers and DROPSn restart
  task automatic core_reset();
    #(CORE_PERIOD / 3);
    rst_core_n = 1'b0;
    core_cycles(10);
    #(CORE_PERIOD / 3);
    rst_core_n = 1'b1;
    core_cycles(20);
    fe_idle(100);
  endtask

  initial begin
    logic [31:0] value;

    $display("drops_fe_tb: 40 markers on consecutive clk_fe cycles, carrier 0 disabled");
    power_up();
    send_markers(0, 40, 1);
    fe_idle(2000);
    expect_register("DROPS0 after 40 markers, one a cycle", DROPS0, 40, 32'hFFFF);

    foreach (SPACINGS[index]) begin
      $display("drops_fe_tb: 200 markers, one every %0d clk_fe cycles, carrier 0 disabled", SPACINGS[index]);
      core_reset();
      expect_register("DROPS0 after the core reset", DROPS0, 0, 32'hFFFF);
      send_markers(0, 200, SPACINGS[index]);
      fe_idle(3000);
      expect_register($sformatf("DROPS0 after 200 markers, one every %0d cycles", SPACINGS[index]), DROPS0, 200,
                      32'hFFFF);
    end

    // Each of the 24 markers cuts the burst that the one before started, and the first burst of the
    // radio block cuts the last, so bursts 0 to 23 are dropped and the block holds bursts 24 to 27.
    // Sixteen descriptors wait before the markers and the other eight follow them, so that the
    // scheduler never holds more than a few drops.
    $display("drops_fe_tb: 24 markers on consecutive cycles, carrier 0 enabled, then a radio block");
    core_reset();
    write_register(IRQ_STATUS, IRQ_ALL);
    write_register(CTRL, 1);
    for (int burst = 0; burst < 16; burst++) begin
      write_descriptor(0, descriptor(burst, 0, 1'b0, 42, 43, 0, 1));
    end
    fe_idle(20);
    send_markers(0, 24, 1);
    for (int burst = 16; burst < 24; burst++) begin
      write_descriptor(0, descriptor(burst % 16, 0, 1'b0, 42, 43, 0, 1));
    end
    for (int position = 0; position < 4; position++) begin
      write_descriptor(0, descriptor((24 + position) % 16, position, position == 0, 30, 31, 6, 1));
    end
    for (int position = 0; position < 4; position++) begin
      send_burst(0, 156);
      fe_idle(2000);
    end
    wait_blocks(2, 40_000);
    core_cycles(1000);
    check_equal("blocks streamed for the radio block", blocks_seen.size(), 2);
    if (blocks_seen.size() >= 2) begin
      check_block("first block of the radio block", blocks_seen[0], 0, 30, 6, 1, 1'b0);
      check_block("second block of the radio block", blocks_seen[1], 0, 31, 6, 1, 1'b0);
    end
    read_register(QLEVEL, value);
    check_equal("QLEVEL carrier 0 after the radio block", value[4:0], 0);
    expect_register("DROPS0 after the radio block", DROPS0, 24, 32'hFFFF);
    expect_register("BLOCKS after the radio block", BLOCKS, 2, 32'hFFFF);
    expect_register("IRQ_STATUS after the radio block (drop and block)", IRQ_STATUS, 32'h11, IRQ_ALL);

    // Bursts 24 and 26 go to lane 0, 25 and 27 to lane 1, since dropped bursts take no turn
    expect_register("LANE0_STAT valid and tag after the radio block", LANE0_STAT, 32'h8000_0000 | (32'd10 << 22),
                    32'h83C0_0000);
    expect_register("LANE1_STAT valid and tag after the radio block", LANE0_STAT + 4, 32'h8000_0000 | (32'd11 << 22),
                    32'h83C0_0000);

    finish_bench("drops_fe_tb");
  end

endmodule
