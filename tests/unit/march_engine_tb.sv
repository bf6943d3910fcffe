// March engine unit test

module march_engine_tb;

  localparam int ADDR_WIDTH = 6;
  localparam int DATA_WIDTH = 8;
  localparam int WORDS = 1 << ADDR_WIDTH;

  // Fault kinds
  localparam int FAULT_NONE = 0;
  localparam int FAULT_STUCK0 = 1;
  localparam int FAULT_STUCK1 = 2;
  localparam int FAULT_COUPLING = 3;

  logic                  clk;
  logic                  rst_n = 1'b0;
  logic                  run = 1'b0;
  logic                  done;
  logic                  fail;
  logic [ADDR_WIDTH-1:0] fail_addr;
  logic                  mem_men;
  logic                  mem_wen;
  logic                  mem_ren;
  logic [ADDR_WIDTH-1:0] mem_addr;
  logic [DATA_WIDTH-1:0] mem_din;
  logic [DATA_WIDTH-1:0] mem_dout;

  logic [DATA_WIDTH-1:0] memory [WORDS];
  logic [DATA_WIDTH-1:0] macro_dout;
  logic [DATA_WIDTH-1:0] model [WORDS];

  int fault_kind = FAULT_NONE;
  int fault_addr = 0;
  int fault_bit = 0;
  int aggressor_addr = 0;
  int errors = 0;
  int checks = 0;

  march_engine #(
    .ADDR_WIDTH(ADDR_WIDTH),
    .DATA_WIDTH(DATA_WIDTH),
    .READ_LATENCY(2)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .run(run),
    .done(done),
    .fail(fail),
    .fail_addr(fail_addr),
    .mem_men(mem_men),
    .mem_wen(mem_wen),
    .mem_ren(mem_ren),
    .mem_addr(mem_addr),
    .mem_din(mem_din),
    .mem_dout(mem_dout)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // Apply the fault to a write
  function automatic void fault_write(ref logic [DATA_WIDTH-1:0] array [WORDS], input int addr,
                                      input logic [DATA_WIDTH-1:0] data);
    logic [DATA_WIDTH-1:0] value;
    value = data;
    if (fault_kind == FAULT_STUCK0 && addr == fault_addr) begin
      value[fault_bit] = 1'b0;
    end
    if (fault_kind == FAULT_STUCK1 && addr == fault_addr) begin
      value[fault_bit] = 1'b1;
    end
    if (fault_kind == FAULT_COUPLING && addr == aggressor_addr && !array[addr][0] && data[0]) begin
      array[fault_addr][fault_bit] = !array[fault_addr][fault_bit];
    end
    array[addr] = value;
  endfunction

  // Macro with its output register
  always @(posedge clk) begin
    if (mem_men && mem_wen) begin
      fault_write(memory, int'(mem_addr), mem_din);
    end else if (mem_men && mem_ren) begin
      macro_dout <= memory[mem_addr];
    end
    mem_dout <= macro_dout;
  end

  // Run March C- on the reference array and return the first failing address
  function automatic int reference_first_fail();
    bit down [6] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
    int address;
    for (int word = 0; word < WORDS; word++) begin
      model[word] = DATA_WIDTH'($urandom());
    end
    for (int element = 0; element < 6; element++) begin
      for (int step = 0; step < WORDS; step++) begin
        address = down[element] ? WORDS - 1 - step : step;
        case (element)
          0: fault_write(model, address, '0);
          1, 3: begin
            if (model[address] != '0) return address;
            fault_write(model, address, '1);
          end
          2, 4: begin
            if (model[address] != '1) return address;
            fault_write(model, address, '0);
          end
          default: begin
            if (model[address] != '0) return address;
          end
        endcase
      end
    end
    return -1;
  endfunction

  // Run the engine and check cycle count and result
  task automatic run_case(input string name, input int kind);
    int expected_addr;
    int cycles;
    fault_kind = kind;
    fault_addr = $urandom_range(WORDS - 1);
    fault_bit = $urandom_range(DATA_WIDTH - 1);
    aggressor_addr = $urandom_range(WORDS - 1);
    if (aggressor_addr == fault_addr) begin
      aggressor_addr = (fault_addr + 1) % WORDS;
    end
    expected_addr = reference_first_fail();
    for (int word = 0; word < WORDS; word++) begin
      memory[word] = DATA_WIDTH'($urandom());
    end
    @(negedge clk);
    run = 1'b1;
    cycles = 0;
    while (!done && cycles < 20 * WORDS) begin
      @(negedge clk);
      cycles++;
    end
    checks++;
    if (cycles != 10 * WORDS + 3) begin
      $error("%s: done after %0d cycles, expected %0d", name, cycles, 10 * WORDS + 3);
      errors++;
    end
    checks++;
    if (fail != (expected_addr >= 0)) begin
      $error("%s: fail %0b, expected %0b", name, fail, expected_addr >= 0);
      errors++;
    end
    if (expected_addr >= 0) begin
      checks++;
      if (int'(fail_addr) != expected_addr) begin
        $error("%s: fail_addr %0d, expected %0d", name, fail_addr, expected_addr);
        errors++;
      end
    end
    $display("%s: fault at %0d bit %0d, aggressor %0d, fail %0b at %0d, %0d cycles", name, fault_addr,
             fault_bit, aggressor_addr, fail, fail_addr, cycles);
    repeat (3) @(negedge clk);
    checks++;
    if (!done) begin
      $error("%s: done not held", name);
      errors++;
    end
    run = 1'b0;
    @(negedge clk);
    @(negedge clk);
    checks++;
    if (done || mem_men) begin
      $error("%s: done or men still high after run fell", name);
      errors++;
    end
  endtask

  initial begin
    $display("march_engine_tb: %0d words of %0d bits", WORDS, DATA_WIDTH);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    run_case("clean", FAULT_NONE);
    for (int round = 0; round < 6; round++) begin
      run_case("stuck0", FAULT_STUCK0);
      run_case("stuck1", FAULT_STUCK1);
      run_case("coupling", FAULT_COUPLING);
    end

    // Abort a run, then check that a new run starts clean
    fault_kind = FAULT_STUCK1;
    fault_addr = 3;
    @(negedge clk);
    run = 1'b1;
    repeat (4 * WORDS) @(negedge clk);
    run = 1'b0;
    checks++;
    if (!fail) begin
      $error("abort: stuck-at-1 not seen before the abort");
      errors++;
    end
    @(negedge clk);
    run_case("after abort", FAULT_NONE);

    $display("march_engine_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
