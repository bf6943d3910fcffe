// TAP unit test

module tap_tb;

  logic       tck;
  logic       trst_n;
  logic       tms;
  logic       tdi;
  logic       tdo;
  logic       tdo_en;
  logic       test_mode;
  logic       bist_en;
  logic       mbist_done;
  logic       mbist_fail;
  logic [4:0] mbist_macro;
  logic [9:0] mbist_addr;

  int errors = 0;
  int checks = 0;

  tap dut (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .test_mode(test_mode),
    .bist_en(bist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .mbist_macro(mbist_macro),
    .mbist_addr(mbist_addr)
  );

  initial begin
    tck = 1'b0;
    forever #25 tck = !tck;
  end

  task automatic expect_value(input string name, input logic [31:0] actual, input logic [31:0] expected);
    checks++;
    if (actual !== expected) begin
      $display("ERROR: %s = %h, expected %h", name, actual, expected);
      errors++;
    end
  endtask

  // Drive TMS and TDI on the falling edge, so the rising edge samples stable values
  task automatic step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
  endtask

  task automatic reset_by_tms();
    repeat (5) step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  // Shift LENGTH bits from Run-Test/Idle through the IR or a DR and return to Run-Test/Idle
  task automatic scan(input bit ir, input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    step(1'b1, 1'b0);
    if (ir) begin
      step(1'b1, 1'b0);
    end
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    data_out = '0;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      @(negedge tck);
      checks++;
      if (!tdo_en) begin
        $display("ERROR: tdo_en low in a shift state");
        errors++;
      end
      data_out[bit_index] = tdo;
      tms = (bit_index == length - 1);
      tdi = data_in[bit_index];
      @(posedge tck);
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    @(negedge tck);
    checks++;
    if (tdo_en) begin
      $display("ERROR: tdo_en high outside a shift state");
      errors++;
    end
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [31:0] captured;
    scan(1'b1, 4, {28'd0, code}, captured);
    expect_value("captured IR", captured[3:0], 4'b0001);
  endtask

  task automatic read_status(output logic [16:0] status);
    logic [31:0] captured;
    load_instruction(4'b1010);
    scan(1'b0, 17, '0, captured);
    status = captured[16:0];
  endtask

  task automatic set_bist(input logic value);
    logic [31:0] captured;
    load_instruction(4'b1001);
    scan(1'b0, 1, {31'd0, value}, captured);
  endtask

  initial begin
    logic [31:0] captured;
    logic [16:0] status;

    $display("tap_tb: IDCODE, BYPASS, TEST_MODE, MBIST_CTRL and MBIST_STATUS");
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    mbist_done = 1'b0;
    mbist_fail = 1'b0;
    mbist_macro = '0;
    mbist_addr = '0;
    repeat (2) @(posedge tck);
    trst_n = 1'b1;
    step(1'b0, 1'b0);

    // IDCODE after reset, without an instruction scan
    scan(1'b0, 32, 32'hFFFF_FFFF, captured);
    expect_value("IDCODE after trst_n", captured, 32'h2A3DE001);
    scan(1'b0, 32, 32'h0, captured);
    expect_value("IDCODE again", captured, 32'h2A3DE001);

    // BYPASS delays TDI by one bit after a captured 0
    load_instruction(4'b1111);
    scan(1'b0, 32, 32'hA5C3_0F99, captured);
    expect_value("BYPASS", captured, {31'h25C3_0F99, 1'b0});
    load_instruction(4'b0110);
    scan(1'b0, 8, 32'h0000_0035, captured);
    expect_value("unused code as BYPASS", captured[7:0], 8'h6A);

    // IDCODE by instruction, then Test-Logic-Reset reloads it
    load_instruction(4'b0001);
    scan(1'b0, 32, '0, captured);
    expect_value("IDCODE", captured, 32'h2A3DE001);
    load_instruction(4'b1111);
    reset_by_tms();
    scan(1'b0, 32, '0, captured);
    expect_value("IDCODE after Test-Logic-Reset", captured, 32'h2A3DE001);
    $display("identification and bypass: %0d checks, %0d errors", checks, errors);

    // TEST_MODE sets and reads back
    load_instruction(4'b1000);
    scan(1'b0, 1, 32'h1, captured);
    expect_value("test_mode set", test_mode, 1'b1);
    scan(1'b0, 1, 32'h1, captured);
    expect_value("test_mode read back", captured[0], 1'b1);
    expect_value("bist_en untouched", bist_en, 1'b0);
    scan(1'b0, 1, 32'h0, captured);
    expect_value("test_mode cleared", test_mode, 1'b0);
    scan(1'b0, 1, 32'h1, captured);
    reset_by_tms();
    expect_value("test_mode after Test-Logic-Reset", test_mode, 1'b0);
    load_instruction(4'b1000);
    scan(1'b0, 1, 32'h1, captured);
    trst_n = 1'b0;
    #10;
    expect_value("test_mode after trst_n", test_mode, 1'b0);
    trst_n = 1'b1;
    step(1'b0, 1'b0);
    $display("test mode: %0d checks, %0d errors", checks, errors);

    // MBIST_STATUS reads zero before a result
    read_status(status);
    expect_value("status without a result", status, 17'd0);

    // A result is read once done is high
    set_bist(1'b1);
    expect_value("bist_en set", bist_en, 1'b1);
    read_status(status);
    expect_value("status while running", status, 17'd0);
    mbist_fail = 1'b1;
    mbist_macro = 5'd13;
    mbist_addr = 10'h2C7;
    mbist_done = 1'b1;
    read_status(status);
    expect_value("status after done", status, {10'h2C7, 5'd13, 1'b1, 1'b1});

    // A new start hides the old result until the core has cleared it
    set_bist(1'b0);
    read_status(status);
    expect_value("status held after bist_en fell", status, {10'h2C7, 5'd13, 1'b1, 1'b1});
    set_bist(1'b1);
    read_status(status);
    expect_value("stale status after a new start", status, 17'd0);
    mbist_done = 1'b0;
    mbist_fail = 1'b0;
    mbist_macro = '0;
    mbist_addr = '0;
    read_status(status);
    expect_value("status while the new run goes", status, 17'd0);
    mbist_done = 1'b1;
    read_status(status);
    expect_value("status of a passing run", status, 17'd1);
    $display("memory BIST: %0d checks, %0d errors", checks, errors);

    // Test-Logic-Reset stops the run
    reset_by_tms();
    expect_value("bist_en after Test-Logic-Reset", bist_en, 1'b0);

    $display("tap_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
