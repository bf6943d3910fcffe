// Resets asserted between clock edges: the registers that a reset does not clear take their next state
// only from values that change at clock edges, whole-block test
//
// The descriptor hand-off (desc_push_toggle, desc_wdata), which only the core reset clears, takes the
// AXI slave's write_go, aw_addr and w_beat. The core takes the front ends' slot numbers, windows and
// drop numbers while it sees their levels high. In a layout each of these nets reaches its registers
// with its own delay, so a value that changes between two edges of its clock, as a reset clears it, can
// be taken in part. This bench asserts rst_axi_n, rst_fe_n and rst_core_n at points between the edges,
// 0.1 ns before an edge among them, and fails if any of these values changes anywhere but at a rising
// edge of its clock. It also checks the queue after each AXI reset: at least the descriptors answered
// before the reset's assertion, and no more than were written.

`timescale 1ns / 1ps

module reset_edge_tb;

`include "block_harness.svh"

  // rst_axi_n falls this long after an AXI edge; the last is 0.1 ns before the next edge
  localparam realtime AXI_OFFSETS[4] = '{0.5, 6.0, 12.0, 18.768};
  // rst_fe_n and rst_core_n fall this long after a clk_fe edge
  localparam realtime FE_OFFSETS[3] = '{0.5, 9.0, 19.131};

  initial watchdog("reset_edge_tb", 4_000_000);

  // ---------------------------------------------------------------- edge monitors
  realtime axi_edge = -1.0;
  realtime fe_edge = -1.0;
  bit      watch = 1'b0;
  int      axi_changes = 0;
  int      fe_changes = 0;
  int      axi_between = 0;
  int      fe_between = 0;

  always @(posedge clk_axi) axi_edge = $realtime;
  always @(posedge clk_fe) fe_edge = $realtime;

  always @(dut.u_regs.write_go or dut.u_regs.aw_addr or dut.u_regs.w_beat) begin
    if (watch) begin
      axi_changes++;
      if ($realtime != axi_edge) begin
        axi_between++;
        check(1'b0, $sformatf("descriptor hand-off input changed at %0.3f ns, %0.3f ns after a clk_axi edge",
                              $realtime, $realtime - axi_edge));
      end
    end
  end

  always @(dut.slot_num or dut.slot_win or dut.drop_num) begin
    if (watch) begin
      fe_changes++;
      if ($realtime != fe_edge) begin
        fe_between++;
        check(1'b0, $sformatf("front-end slot or drop data changed at %0.3f ns, %0.3f ns after a clk_fe edge",
                              $realtime, $realtime - fe_edge));
      end
    end
  end

  // ---------------------------------------------------------------- trials
  // Two DESC0 writes, the reset after the first is answered and while the second is on its way
  task automatic axi_trial(int cycles, realtime offset);
    int tickets[2];
    int answered_before;
    int answered;
    result_t result;
    logic [31:0] value;
    string name;

    name = $sformatf("rst_axi_n %0d cycles + %0.3f ns after the writes", cycles, offset);
    expect_register($sformatf("%s: QLEVEL before", name), QLEVEL, 0, 32'h1F1F);
    @(posedge clk_axi);
    answered_before = writes_answered;
    tickets[0] = post_write(DESC0, descriptor(1, 0, 1'b0, 1, 2, 2, 1));
    tickets[1] = post_write(DESC0, descriptor(2, 0, 1'b0, 3, 4, 2, 1));
    repeat (cycles) @(posedge clk_axi);
    #(offset);
    answered = writes_answered - answered_before;
    rst_axi_n = 1'b0;
    axi_cycles(5);
    #(AXI_PERIOD / 3);
    rst_axi_n = 1'b1;
    axi_cycles(10);
    foreach (tickets[k]) begin
      wait_write(tickets[k], result);
    end
    read_register(QLEVEL, value);
    check(value[4:0] >= answered && value[4:0] <= 2,
          $sformatf("%s: QLEVEL %0d with %0d writes answered before the reset", name, value[4:0], answered));

    // Empty the queue for the next trial
    power_up();
  endtask

  // Bursts on both carriers, the reset while the next ones are written
  task automatic fe_trial(bit core, realtime offset);
    string name;

    name = $sformatf("%s %0.3f ns after a clk_fe edge", core ? "rst_core_n" : "rst_fe_n", offset);
    write_register(CTRL, 3);
    fork
      send_burst(0, 156);
      send_burst(1, 156);
    join
    fork
      send_burst(0, 156);
      send_burst(1, 156);
      begin
        repeat (60) @(posedge clk_fe);
        #(offset);
        if (core) begin
          rst_core_n = 1'b0;
        end else begin
          rst_fe_n = 1'b0;
        end
        core_cycles(12);
        rst_core_n = 1'b1;
        rst_fe_n = 1'b1;
      end
    join
    fe_idle(40);
    power_up();
    $display("reset_edge_tb: %s done", name);
  endtask

  initial begin
    $display("reset_edge_tb: resets between edges; the hand-off and slot data change only at edges");
    power_up();
    watch = 1'b1;
    for (int cycles = 1; cycles <= 4; cycles++) begin
      foreach (AXI_OFFSETS[index]) begin
        axi_trial(cycles, AXI_OFFSETS[index]);
      end
    end
    foreach (FE_OFFSETS[index]) begin
      fe_trial(1'b0, FE_OFFSETS[index]);
      fe_trial(1'b1, FE_OFFSETS[index]);
    end
    watch = 1'b0;

    // The monitors must have seen the values move, or they prove nothing
    check(axi_changes > 0, "the hand-off inputs never changed");
    check(fe_changes > 0, "the slot and drop data never changed");
    $display("reset_edge_tb: %0d hand-off input changes (%0d between edges), %0d slot data changes (%0d between edges)",
             axi_changes, axi_between, fe_changes, fe_between);
    finish_bench("reset_edge_tb");
  end

endmodule
