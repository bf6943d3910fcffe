// AXI reset after descriptor writes, whole-block test

`timescale 1ns / 1ps

module reset_axi_desc_tb;

`include "block_harness.svh"

  // rst_axi_n falls this long after an AXI edge
  localparam realtime OFFSETS[2] = '{2.0, 12.0};

  initial watchdog("reset_axi_desc_tb", 6_000_000);

  // trials whose reset came between a write taken and its response
  int open_trials = 0;

  // Trials follow one another without a core reset while they pass, so that each AXI reset must also
  // keep DROPS0, BLOCKS and the burst numbers; bursts counts the dropped bursts since the power-up
  int bursts = 0;

  // Descriptor k of a trial streams IR slots 10 + 2k and 11 + 2k as zeros when the dropped burst of its
  // number passes it
  function automatic logic [31:0] trial_descriptor(int k);
    return descriptor((bursts + k) % 16, 3, 1'b1, 10 + 2 * k, 11 + 2 * k, 2 + k, 1 + k % 3);
  endfunction

  // Post four DESC0 writes back to back and assert rst_axi_n cycles AXI edges later, offset after the edge
  task automatic trial(int cycles, realtime offset);
    int errors_before;
    int taken_before;
    int answered_before;
    int taken;
    int answered;
    int level;
    int first;
    int tickets[4];
    result_t result;
    logic [31:0] value;
    string name;

    name = $sformatf("reset %0d cycles + %0.1f ns after the writes", cycles, offset);
    errors_before = errors;
    first = blocks_seen.size();
    write_register(IRQ_STATUS, IRQ_ALL);
    write_register(CTRL, 3);
    expect_register($sformatf("%s: QLEVEL before the writes", name), QLEVEL, 0, 32'h1F1F);

    // The master presents the first write 1 ns after this edge, AW and W together
    @(posedge clk_axi);
    taken_before = writes_taken;
    answered_before = writes_answered;
    for (int k = 0; k < 4; k++) begin
      tickets[k] = post_write(DESC0, trial_descriptor(k));
    end
    repeat (cycles) @(posedge clk_axi);
    #(offset);
    taken = writes_taken - taken_before;
    answered = writes_answered - answered_before;
    rst_axi_n = 1'b0;
    axi_cycles(5);
    #(AXI_PERIOD / 3);
    rst_axi_n = 1'b1;
    axi_cycles(10);
    if (taken > answered) begin
      open_trials++;
    end
    for (int k = 0; k < 4; k++) begin
      wait_write(tickets[k], result);
      check(!result.done || result.response === OKAY, $sformatf("%s: response %b to write %0d", name,
                                                                 result.response, k));
    end

    // The queue holds every answered descriptor and at most those taken but not answered when the reset
    // was asserted: the slave, which sees the reset at the second or third AXI edge after the assertion,
    // may perform them until then
    read_register(QLEVEL, value);
    level = int'(value[4:0]);
    $display("reset_axi_desc_tb: %s: %0d writes taken, %0d answered, QLEVEL %0d", name, taken, answered, level);
    check(level >= answered && level <= taken,
          $sformatf("%s: QLEVEL %0d with %0d writes taken and %0d answered", name, level, taken, answered));
    check_equal($sformatf("%s: QLEVEL carrier 1", name), value[12:8], 0);

    // The reset disabled both carriers, so each marker is a dropped burst that passes the entry of its
    // number, which must be the descriptor written for it
    send_markers(0, level, 40);
    wait_blocks(first + 2 * level, 20_000);
    core_cycles(2000);
    check_equal($sformatf("%s: blocks streamed for %0d entries", name, level), blocks_seen.size() - first,
                2 * level);
    for (int k = 0; k < level && first + 2 * k + 1 < blocks_seen.size(); k++) begin
      check_block($sformatf("%s: entry %0d, first block", name, k), blocks_seen[first + 2 * k], 0, 10 + 2 * k,
                  2 + k, 1 + k % 3, 1'b1);
      check_block($sformatf("%s: entry %0d, second block", name, k), blocks_seen[first + 2 * k + 1], 0,
                  11 + 2 * k, 2 + k, 1 + k % 3, 1'b1);
    end
    bursts += level;
    expect_register($sformatf("%s: QLEVEL after the drops", name), QLEVEL, 0, 32'h1F1F);
    expect_register($sformatf("%s: DROPS0 after the drops", name), DROPS0, bursts, 32'hFFFF);
    expect_register($sformatf("%s: BLOCKS after the drops", name), BLOCKS, blocks_seen.size(), 32'hFFFF);
    expect_register($sformatf("%s: IRQ_STATUS after the drops (no mismatch)", name), IRQ_STATUS,
                    level > 0 ? 32'h11 : 32'h00, IRQ_ALL);

    // Start again from a power-up after a failed trial, so that its leftovers do not fail the next
    if (errors != errors_before) begin
      power_up();
      blocks_seen.delete();
      bursts = 0;
    end
  endtask

  initial begin
    $display("reset_axi_desc_tb: four DESC0 writes, then rst_axi_n alone for five AXI cycles");
    power_up();
    for (int cycles = 1; cycles <= 10; cycles++) begin
      foreach (OFFSETS[index]) begin
        trial(cycles, OFFSETS[index]);
      end
    end

    // At least one reset must have fallen between a write and its response
    check(open_trials > 0, "no trial reset the AXI slave with a write taken and not answered");
    $display("reset_axi_desc_tb: %0d trials reset a write taken and not answered", open_trials);
    finish_bench("reset_axi_desc_tb");
  end

endmodule
