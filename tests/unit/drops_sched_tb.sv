// Drops waiting for their descriptors, whole-block test

`timescale 1ns / 1ps

module drops_sched_tb;

`include "block_harness.svh"

  initial watchdog("drops_sched_tb", 6_000_000);

  // Bursts on the disabled carrier 0: a marker and 155 more valid samples each
  task automatic dropped_bursts(int count, int gap_min, int gap_max);
    for (int burst = 0; burst < count; burst++) begin
      fe_idle($urandom_range(gap_max, gap_min));
      send_burst(0, 156);
    end
    fe_idle(100);
  endtask

  // Wait until carrier 0's queue is empty, at most limit core cycles
  task automatic wait_queue_empty(int limit, output logic [31:0] level);
    int waited = 0;

    read_register(QLEVEL, level);
    while (level[4:0] != 5'd0 && waited < limit) begin
      core_cycles(500);
      waited += 500;
      read_register(QLEVEL, level);
    end
  endtask

  initial begin
    logic [31:0] value;
    int first_block;

    $display("drops_sched_tb: 17 bursts dropped on carrier 0 before any descriptor is written");
    power_up();
    write_register(WIN0, 156);
    dropped_bursts(17, 10, 400);
    expect_register("DROPS0 after 17 dropped bursts", DROPS0, 17, 32'hFFFF);
    expect_register("QLEVEL before the descriptors", QLEVEL, 0, 32'h1F1F);

    // num 0 to 15, then 0 again, each passed empty to the drop of its number
    for (int index = 0; index < 17; index++) begin
      write_descriptor(0, descriptor(index % 16, 0, 1'b0, 1, 2, 0, 1));
    end
    core_cycles(20_000);
    expect_register("QLEVEL 20,000 cycles after 17 descriptors for 17 drops", QLEVEL, 0, 32'h1F1F);
    expect_register("IRQ_STATUS after 17 drops (drop only)", IRQ_STATUS, 32'h01, IRQ_ALL);
    check_equal("blocks streamed after 17 drops", blocks_seen.size(), 0);

    $display("drops_sched_tb: 32 bursts dropped, then their 32 descriptors as the queue makes room");
    power_up();
    blocks_seen.delete();
    dropped_bursts(32, 10, 100);
    expect_register("DROPS0 after 32 dropped bursts", DROPS0, 32, 32'hFFFF);

    // Bursts 0 to 15 get plain descriptors, 16 to 31 position-3 ones that clear and stream IR slot 8
    // twice each, as slot_a and as slot_b
    for (int index = 0; index < 32; index++) begin
      if (index < 16) begin
        write_descriptor(0, descriptor(index, 0, 1'b0, 1, 2, 0, 1));
      end else begin
        write_descriptor(0, descriptor(index % 16, 3, 1'b1, 8, 8, 7, 2));
      end
    end
    wait_queue_empty(40_000, value);
    check_equal("QLEVEL carrier 0 after 32 descriptors for 32 drops", value[4:0], 0);
    wait_blocks(32, 20_000);
    core_cycles(1000);
    check_equal("blocks streamed for the 16 position-3 descriptors", blocks_seen.size(), 32);
    foreach (blocks_seen[index]) begin
      check_block($sformatf("block %0d of the dropped radio blocks", index), blocks_seen[index], 0, 8, 7, 2, 1'b1);
    end
    expect_register("BLOCKS after the dropped radio blocks", BLOCKS, 32, 32'hFFFF);
    expect_register("IRQ_STATUS after 32 drops (drop and block)", IRQ_STATUS, 32'h11, IRQ_ALL);

    // A burst on the enabled carrier, number 32 and so num 0, must wait for its own descriptor
    $display("drops_sched_tb: a burst on the enabled carrier 0 before its descriptor is written");
    write_register(IRQ_STATUS, IRQ_ALL);
    write_register(CTRL, 1);
    fe_idle(10);
    first_block = blocks_seen.size();
    send_burst(0, 156);
    core_cycles(15_000);
    check_equal("blocks streamed while the burst waits for its descriptor", blocks_seen.size() - first_block, 0);
    expect_register("QLEVEL while the burst waits", QLEVEL, 0, 32'h1F1F);
    expect_register("LANE0_STAT while the burst waits", LANE0_STAT, 0, 32'hFFFF_FFFF);
    expect_register("LANE1_STAT while the burst waits", LANE0_STAT + 4, 0, 32'hFFFF_FFFF);
    expect_register("IRQ_STATUS while the burst waits", IRQ_STATUS, 0, IRQ_ALL);

    // Its descriptor starts and ends a radio block in IR slots 20 and 21
    write_register(DESC0, descriptor(0, 3, 1'b1, 20, 21, 5, 1));
    wait_blocks(first_block + 2, 30_000);
    core_cycles(1000);
    check_equal("blocks streamed for the enabled burst", blocks_seen.size() - first_block, 2);
    if (blocks_seen.size() >= first_block + 2) begin
      check_block("first block of the enabled burst", blocks_seen[first_block], 0, 20, 5, 1, 1'b0);
      check_block("second block of the enabled burst", blocks_seen[first_block + 1], 0, 21, 5, 1, 1'b0);
    end
    expect_register("LANE0_STAT valid and tag after the enabled burst", LANE0_STAT, 32'h8000_0000,
                    32'h83C0_0000);
    expect_register("QLEVEL after the enabled burst", QLEVEL, 0, 32'h1F1F);
    expect_register("BLOCKS after the enabled burst", BLOCKS, 34, 32'hFFFF);
    expect_register("IRQ_STATUS after the enabled burst (block only)", IRQ_STATUS, 32'h10, IRQ_ALL);

    finish_bench("drops_sched_tb");
  end

endmodule
