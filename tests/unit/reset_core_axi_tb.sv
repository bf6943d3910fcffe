// Core reset against the running AXI slave, whole-block test

`timescale 1ns / 1ps

module reset_core_axi_tb;

`include "block_harness.svh"

  // rst_core_n falls this long before a clk_axi edge
  localparam realtime LEADS[4] = '{1.0, 4.0, 8.0, 12.0};

  // The master sees each ready 9 ns after it changes at the port, within the 9.4 ns that the AXI port
  // budget leaves outside the block (Integration notes, Port budgets). A ready that the core reset
  // clears less than that before an edge is then still high at the master at that edge, which is
  // the case that a zero-delay simulation of the ports alone cannot show.
  localparam realtime MASTER_DELAY = 9.0;

  initial watchdog("reset_core_axi_tb", 6_000_000);

  // ---------------------------------------------------------------- port monitors
  // The readies must be low from the third clk_axi edge of the core reset to its release
  int  reset_edges = 0;
  bit  irq_watch = 1'b0;
  bit  irq_seen = 1'b0;

  always @(posedge clk_axi) begin
    if (rst_core_n === 1'b0 && rst_axi_n === 1'b1) begin
      reset_edges++;
      if (reset_edges >= 3 && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000) begin
        check(1'b0, $sformatf("axi: readies aw %b w %b ar %b at edge %0d of the core reset", s_axi_awready,
                              s_axi_wready, s_axi_arready, reset_edges));
      end
    end else begin
      reset_edges = 0;
    end
    if (irq_watch && irq !== 1'b0 && !irq_seen) begin
      irq_seen = 1'b1;
      check(1'b0, $sformatf("irq %b with no event since IRQ_STATUS was cleared", irq));
    end
  end

  // ---------------------------------------------------------------- traffic
  // While traffic_on is set, reads of ID or writes of WIN1 wait in the master's queue, so that its
  // valid stays high from one transfer to the next
  bit          traffic_on = 1'b0;
  int          traffic_tickets[$];
  logic [31:0] traffic_data[$];

  task automatic traffic(bit writes);
    int index = 0;

    while (traffic_on) begin
      if (writes && write_queue.size() < 2) begin
        traffic_data.push_back(32'(148 + index % 23));
        traffic_tickets.push_back(post_write(WIN1, traffic_data[$]));
        index++;
      end
      if (!writes && read_queue.size() < 2) begin
        traffic_tickets.push_back(post_read(ID));
      end
      @(posedge clk_axi);
    end
  endtask

  // ---------------------------------------------------------------- events
  // Leave every event toggle of the core at an odd count. Carrier 1: a full queue and an overflow,
  // then a drop that passes a mismatched entry before its own. Carrier 0: a drop that passes a
  // mismatched entry and then a position-3 entry, whose stream-out stops after its first block
  // because dec_ready falls, then a full queue and an overflow.
  task automatic prepare_events(string name);
    logic [31:0] value;

    write_register(DESC1, descriptor(9, 0, 1'b0, 40, 41, 0, 1));
    write_register(DESC1, descriptor(0, 0, 1'b0, 40, 41, 0, 1));
    for (int entry = 0; entry < 15; entry++) begin
      write_register(DESC1, descriptor(9, 0, 1'b0, 40, 41, 0, 1));
    end
    send_markers(1, 1, 1);
    write_register(DESC0, descriptor(9, 0, 1'b0, 42, 43, 0, 1));
    write_register(DESC0, descriptor(0, 3, 1'b1, 20, 21, 3, 1));
    stall_after_block = 1'b1;
    send_markers(0, 1, 1);
    wait_blocks(1, 5000);
    check_equal($sformatf("%s: blocks streamed before dec_ready fell", name), blocks_seen.size(), 1);
    for (int entry = 0; entry < 17; entry++) begin
      write_register(DESC0, descriptor(9, 0, 1'b0, 42, 43, 0, 1));
    end
    core_cycles(200);
    expect_register($sformatf("%s: IRQ_STATUS with every event toggled once", name), IRQ_STATUS, IRQ_ALL, IRQ_ALL);
    expect_register($sformatf("%s: BLOCKS with the second block held", name), BLOCKS, 1, 32'hFFFF);
    expect_register($sformatf("%s: DROPS0 before the core reset", name), DROPS0, 1, 32'hFFFF);
    expect_register($sformatf("%s: DROPS1 before the core reset", name), DROPS1, 1, 32'hFFFF);
    expect_register($sformatf("%s: QLEVEL before the core reset", name), QLEVEL, 32'h0E10,
                    32'h1F1F);
    write_register(IRQ_STATUS, IRQ_ALL);
    write_register(IRQ_ENABLE, IRQ_ALL);
    expect_register($sformatf("%s: IRQ_STATUS cleared", name), IRQ_STATUS, 0, IRQ_ALL);
    axi_cycles(3);
    check_equal($sformatf("%s: irq with IRQ_STATUS cleared", name), irq, 0);
  endtask

  // ---------------------------------------------------------------- trial
  task automatic trial(bit writes, realtime lead);
    string name;
    int found;
    result_t result;
    int taken_before[4];
    int answered_before[2];
    int last_written;

    name = $sformatf("%s held, rst_core_n %0.1f ns before a clk_axi edge", writes ? "writes" : "reads", lead);
    $display("reset_core_axi_tb: %s", name);
    power_up();
    blocks_seen.delete();
    dec_ready = 1'b1;
    prepare_events(name);
    irq_watch = 1'b1;
    irq_seen = 1'b0;

    // Start back-to-back transfers, then pick an edge after which the master's valid and the readies
    // of its channel are high
    traffic_tickets.delete();
    traffic_data.delete();
    taken_before = '{writes_taken, reads_taken, addresses_taken, data_taken};
    answered_before = '{writes_answered, reads_answered};
    traffic_on = 1'b1;
    fork
      traffic(writes);
    join_none
    axi_cycles(20);
    found = 0;
    for (int waited = 0; waited < 200 && !found; waited++) begin
      @(posedge clk_axi);
      #2;
      if (writes) begin
        found = s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
      end else begin
        found = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
      end
    end
    check(found, $sformatf("%s: no cycle with the valid and readies high", name));
    #(AXI_PERIOD - 2 - lead);
    rst_core_n = 1'b0;
    traffic_on = 1'b0;
    axi_cycles(8);
    #(AXI_PERIOD / 3);
    rst_core_n = 1'b1;

    // Every transfer that the master saw taken must be answered once
    foreach (traffic_tickets[index]) begin
      if (writes) begin
        wait_write(traffic_tickets[index], result);
      end else begin
        wait_read(traffic_tickets[index], result);
      end
      if (result.done !== 1'b1) begin
        check(1'b0, $sformatf("%s: %s %0d of %0d never answered", name, writes ? "write" : "read", index + 1,
                              traffic_tickets.size()));
      end else begin
        check(result.response === OKAY && (writes || result.data === ID_VALUE),
              $sformatf("%s: %s %0d of %0d answered %b with %h", name, writes ? "write" : "read", index + 1,
                        traffic_tickets.size(), result.response, result.data));
      end
    end
    forget_open();
    check_equal($sformatf("%s: writes answered against writes taken", name),
                writes_answered - answered_before[0], writes_taken - taken_before[0]);
    check_equal($sformatf("%s: write addresses taken against writes taken", name),
                addresses_taken - taken_before[2], writes_taken - taken_before[0]);
    check_equal($sformatf("%s: write data taken against writes taken", name),
                data_taken - taken_before[3], writes_taken - taken_before[0]);
    check_equal($sformatf("%s: reads answered against reads taken", name),
                reads_answered - answered_before[1], reads_taken - taken_before[1]);
    if (writes) begin
      last_written = traffic_data.size() - 1;
      expect_register($sformatf("%s: WIN1 after the last write", name), WIN1, traffic_data[last_written], 32'hFF);
    end

    // The reset clears the toggles, which is no event
    expect_register($sformatf("%s: IRQ_STATUS after the core reset", name), IRQ_STATUS, 0, IRQ_ALL);
    expect_register($sformatf("%s: BLOCKS after the core reset", name), BLOCKS, 0, 32'hFFFF);
    expect_register($sformatf("%s: DROPS0 after the core reset", name), DROPS0, 0, 32'hFFFF);
    expect_register($sformatf("%s: DROPS1 after the core reset", name), DROPS1, 0, 32'hFFFF);
    expect_register($sformatf("%s: QLEVEL after the core reset", name), QLEVEL, 0, 32'h1F1F);
    irq_watch = 1'b0;
  endtask

  initial begin
    ready_delay = MASTER_DELAY;
    check_ready_edges = 1'b1;
    for (int writes = 0; writes < 2; writes++) begin
      foreach (LEADS[index]) begin
        trial(1'(writes), LEADS[index]);
      end
    end
    finish_bench("reset_core_axi_tb");
  end

endmodule
