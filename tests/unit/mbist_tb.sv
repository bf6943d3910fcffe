// Memory BIST controller unit test

module mbist_tb;

  logic clk;
  logic rst_n;
  logic bist_en;
  logic bist_run;

  logic [7:0]       bank_men;
  logic [7:0]       bank_wen;
  logic [7:0]       bank_ren;
  logic [7:0][9:0]  bank_addr;
  logic [7:0][63:0] bank_din;
  logic [7:0][63:0] bank_dout;
  logic [1:0]       buf_men;
  logic [1:0]       buf_wen;
  logic [1:0]       buf_ren;
  logic [1:0][8:0]  buf_addr;
  logic [1:0][31:0] buf_din;
  logic [1:0][31:0] buf_dout;
  logic [3:0]       lane_done;
  logic [3:0]       lane_fail;
  logic [3:0]       lane_fail_mem;
  logic [3:0][7:0]  lane_fail_addr;
  logic             result_done;
  logic             result_fail;
  logic [4:0]       result_macro;
  logic [9:0]       result_addr;

  logic [3:0]       surv_men;
  logic [3:0]       surv_wen;
  logic [3:0]       surv_ren;
  logic [3:0][7:0]  surv_addr;
  logic [3:0][31:0] surv_din;
  logic [3:0][31:0] surv_dout;
  logic [3:0]       mdiff_men;
  logic [3:0]       mdiff_wen;
  logic [3:0]       mdiff_ren;
  logic [3:0][7:0]  mdiff_addr;
  logic [3:0][63:0] mdiff_din;
  logic [3:0][63:0] mdiff_dout;

  // Stuck-at faults, one per macro at most: address, bit and stuck value
  int   fault_addr [18];
  int   fault_bit [18];
  logic fault_value [18];
  int   errors = 0;
  int   checks = 0;

  mbist dut (
    .clk(clk),
    .rst_n(rst_n),
    .bist_en(bist_en),
    .bist_run(bist_run),
    .bank_men(bank_men),
    .bank_wen(bank_wen),
    .bank_ren(bank_ren),
    .bank_addr(bank_addr),
    .bank_din(bank_din),
    .bank_dout(bank_dout),
    .buf_men(buf_men),
    .buf_wen(buf_wen),
    .buf_ren(buf_ren),
    .buf_addr(buf_addr),
    .buf_din(buf_din),
    .buf_dout(buf_dout),
    .lane_done(lane_done),
    .lane_fail(lane_fail),
    .lane_fail_mem(lane_fail_mem),
    .lane_fail_addr(lane_fail_addr),
    .result_done(result_done),
    .result_fail(result_fail),
    .result_macro(result_macro),
    .result_addr(result_addr)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // Macro with read register and wrapper capture register
  function automatic logic [63:0] faulty(input int macro, input int addr, input logic [63:0] data);
    logic [63:0] value;
    value = data;
    if (fault_addr[macro] == addr) begin
      value[fault_bit[macro]] = fault_value[macro];
    end
    return value;
  endfunction

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [63:0] memory [1024];
    logic [63:0] macro_dout;
    always @(posedge clk) begin
      if (bank_men[bank] && bank_wen[bank]) begin
        memory[bank_addr[bank]] <= faulty(bank, int'(bank_addr[bank]), bank_din[bank]);
      end else if (bank_men[bank] && bank_ren[bank]) begin
        macro_dout <= memory[bank_addr[bank]];
      end
      bank_dout[bank] <= macro_dout;
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buf
    logic [31:0] memory [512];
    logic [31:0] macro_dout;
    always @(posedge clk) begin
      if (buf_men[buffer] && buf_wen[buffer]) begin
        memory[buf_addr[buffer]] <= 32'(faulty(8 + buffer, int'(buf_addr[buffer]), {32'd0, buf_din[buffer]}));
      end
      if (buf_men[buffer] && buf_ren[buffer]) begin
        macro_dout <= memory[buf_addr[buffer]];
      end
      buf_dout[buffer] <= macro_dout;
    end
  end

  // Lanes: their BIST block and both macros, outputs straight from its registers as in the lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [31:0] surv_memory [256];
    logic [63:0] mdiff_memory [256];
    logic [31:0] surv_macro;
    logic [63:0] mdiff_macro;

    lane_bist u_lane_bist (
      .clk(clk),
      .rst_n(rst_n),
      .bist_en(bist_run),
      .surv_men(surv_men[lane]),
      .surv_wen(surv_wen[lane]),
      .surv_ren(surv_ren[lane]),
      .surv_addr(surv_addr[lane]),
      .surv_din(surv_din[lane]),
      .surv_dout(surv_dout[lane]),
      .mdiff_men(mdiff_men[lane]),
      .mdiff_wen(mdiff_wen[lane]),
      .mdiff_ren(mdiff_ren[lane]),
      .mdiff_addr(mdiff_addr[lane]),
      .mdiff_din(mdiff_din[lane]),
      .mdiff_dout(mdiff_dout[lane]),
      .bist_done(lane_done[lane]),
      .bist_fail(lane_fail[lane]),
      .bist_fail_mem(lane_fail_mem[lane]),
      .bist_fail_addr(lane_fail_addr[lane])
    );

    always @(posedge clk) begin
      if (surv_men[lane] && surv_wen[lane]) begin
        surv_memory[surv_addr[lane]] <= 32'(faulty(10 + 2 * lane, int'(surv_addr[lane]), {32'd0, surv_din[lane]}));
      end else if (surv_men[lane] && surv_ren[lane]) begin
        surv_macro <= surv_memory[surv_addr[lane]];
      end
      surv_dout[lane] <= surv_macro;
      if (mdiff_men[lane] && mdiff_wen[lane]) begin
        mdiff_memory[mdiff_addr[lane]] <= faulty(11 + 2 * lane, int'(mdiff_addr[lane]), mdiff_din[lane]);
      end else if (mdiff_men[lane] && mdiff_ren[lane]) begin
        mdiff_macro <= mdiff_memory[mdiff_addr[lane]];
      end
      mdiff_dout[lane] <= mdiff_macro;
    end
  end

  task automatic clear_faults();
    for (int macro = 0; macro < 18; macro++) begin
      fault_addr[macro] = -1;
      fault_bit[macro] = 0;
      fault_value[macro] = 1'b0;
    end
  endtask

  // Banks and u_mdiff are 64 bits wide, buffers and u_surv 32
  function automatic int data_width(input int macro);
    if (macro < 8 || (macro >= 10 && macro % 2 == 1)) begin
      return 64;
    end
    return 32;
  endfunction

  task automatic add_fault(input int macro, input int addr, input logic value);
    fault_addr[macro] = addr;
    fault_bit[macro] = $urandom_range(data_width(macro) - 1);
    fault_value[macro] = value;
  endtask

  // Run BIST and check the result and the cycle count
  task automatic run_case(input string name, input logic expect_fail, input int expect_macro,
                          input int expect_addr);
    int cycles;
    @(negedge clk);
    bist_en = 1'b1;
    cycles = 0;
    while (result_done && cycles < 10) begin
      @(negedge clk);
      cycles++;
    end
    while (!result_done && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    checks++;
    if (!result_done || cycles >= 10600) begin
      $display("ERROR: %s: done after %0d cycles", name, cycles);
      errors++;
    end
    checks++;
    if (result_fail !== expect_fail || (expect_fail && (int'(result_macro) != expect_macro ||
                                                        int'(result_addr) != expect_addr))) begin
      $display("ERROR: %s: fail %0b macro %0d address %0d, expected %0b %0d %0d", name, result_fail,
               result_macro, result_addr, expect_fail, expect_macro, expect_addr);
      errors++;
    end
    $display("%s: done after %0d cycles, fail %0b macro %0d address %0d", name, cycles, result_fail,
             result_macro, result_addr);
    bist_en = 1'b0;
    repeat (8) @(negedge clk);
    checks++;
    if (!result_done || result_fail !== expect_fail) begin
      $display("ERROR: %s: result not held after bist_en fell", name);
      errors++;
    end
  endtask

  initial begin
    int bank_addr_pick;
    $display("mbist_tb: 18 macros with injected stuck-at faults");
    rst_n = 1'b0;
    bist_en = 1'b0;
    clear_faults();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    run_case("no fault", 1'b0, 0, 0);

    // One fault in each macro alone
    for (int macro = 0; macro < 18; macro++) begin
      automatic int words = macro < 8 ? 1024 : (macro < 10 ? 512 : 256);
      automatic int addr = $urandom_range(words - 1);
      clear_faults();
      add_fault(macro, addr, 1'($urandom_range(1)));
      run_case($sformatf("macro %0d alone", macro), 1'b1, macro, addr);
    end

    // Bank stuck-at-1 found in its first read element against a lane stuck-at-0 found in its second:
    // lane address 128 + a fails in the same compare cycle, 127 + a two cycles earlier
    bank_addr_pick = 37;
    clear_faults();
    add_fault(5, bank_addr_pick, 1'b1);
    add_fault(15, 128 + bank_addr_pick, 1'b0);
    run_case("tie, bank 5 against lane 2 mdiff", 1'b1, 5, bank_addr_pick);
    clear_faults();
    add_fault(5, bank_addr_pick, 1'b1);
    add_fault(15, 127 + bank_addr_pick, 1'b0);
    run_case("lane 2 mdiff two cycles earlier", 1'b1, 15, 127 + bank_addr_pick);

    // Both lane macros and both buffers in one cycle
    clear_faults();
    add_fault(13, 200, 1'b1);
    add_fault(12, 200, 1'b1);
    run_case("tie within lane 1", 1'b1, 12, 200);
    clear_faults();
    add_fault(9, 100, 1'b0);
    add_fault(8, 100, 1'b0);
    run_case("tie between the buffers", 1'b1, 8, 100);

    // Stop a run, then a full run starts clean
    clear_faults();
    add_fault(3, 700, 1'b1);
    @(negedge clk);
    bist_en = 1'b1;
    repeat (3000) @(negedge clk);
    bist_en = 1'b0;
    repeat (10) @(negedge clk);
    clear_faults();
    run_case("clean run after a stopped one", 1'b0, 0, 0);

    $display("mbist_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
