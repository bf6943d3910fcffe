// March C- engine

module march_engine #(
  parameter int ADDR_WIDTH = 10,
  parameter int DATA_WIDTH = 64,
  parameter int READ_LATENCY = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  run,
  output logic                  done,
  output logic                  fail,
  output logic [ADDR_WIDTH-1:0] fail_addr,
  output logic                  mem_men,
  output logic                  mem_wen,
  output logic                  mem_ren,
  output logic [ADDR_WIDTH-1:0] mem_addr,
  output logic [DATA_WIDTH-1:0] mem_din,
  input  logic [DATA_WIDTH-1:0] mem_dout
);

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [ADDR_WIDTH-1:0] TOP_ADDR = '1;

  logic                  started;
  logic                  active;
  logic [2:0]            element;
  logic                  second;
  logic                  data_bit;

  logic                  element_single;
  logic                  element_down;
  logic                  word_end;
  logic                  element_end;
  logic                  run_end;
  logic [2:0]            next_element;
  logic                  next_second;
  logic                  next_down;
  logic [ADDR_WIDTH-1:0] next_addr;
  logic                  next_read;
  logic                  next_data_bit;

  logic [READ_LATENCY:1]  check_valid;
  logic [READ_LATENCY:1]  check_last;
  logic [READ_LATENCY:1]  check_bit;
  logic [ADDR_WIDTH-1:0]  check_addr [READ_LATENCY:1];
  logic                   mismatch;

  // Decode the current element
  assign element_single = (element == 3'd0) || (element == LAST_ELEMENT);
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign word_end = element_single || second;
  assign element_end = word_end && (element_down ? (mem_addr == '0) : (mem_addr == TOP_ADDR));
  assign run_end = element_end && (element == LAST_ELEMENT);

  // Step to the next operation
  assign next_element = element_end ? element + 3'd1 : element;
  assign next_second = !word_end;
  assign next_down = (next_element == 3'd3) || (next_element == 3'd4);

  // Direction changes keep the address, because the next element starts where this one ended
  always_comb begin
    next_addr = mem_addr;
    if (word_end && !(element_end && (next_down != element_down))) begin
      if (element_down) begin
        next_addr = mem_addr - 1'b1;
      end else begin
        next_addr = mem_addr + 1'b1;
      end
    end
  end

  // Decode the next operation
  always_comb begin
    next_read = (next_element != 3'd0) && !next_second;
    case (next_element)
      3'd1, 3'd3: next_data_bit = next_second;
      3'd2, 3'd4: next_data_bit = !next_second;
      default:    next_data_bit = 1'b0;
    endcase
  end

  // Sequence the operations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      active <= 1'b0;
      element <= '0;
      second <= 1'b0;
      mem_addr <= '0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
      data_bit <= 1'b0;
    end else if (!run) begin
      started <= 1'b0;
      active <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
    end else if (!started) begin
      started <= 1'b1;
      active <= 1'b1;
      element <= '0;
      second <= 1'b0;
      mem_addr <= '0;
      mem_wen <= 1'b1;
      mem_ren <= 1'b0;
      data_bit <= 1'b0;
    end else if (active) begin
      active <= !run_end;
      element <= next_element;
      second <= next_second;
      mem_addr <= next_addr;
      mem_wen <= !run_end && !next_read;
      mem_ren <= !run_end && next_read;
      data_bit <= next_data_bit;
    end
  end

  assign mem_men = active;
  assign mem_din = {DATA_WIDTH{data_bit}};

  // Delay each read to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_last <= '0;
      check_bit <= '0;
      for (int stage = 1; stage <= READ_LATENCY; stage++) begin
        check_addr[stage] <= '0;
      end
    end else begin
      check_valid[1] <= run && started && mem_ren;
      check_last[1] <= run && started && active && run_end;
      check_bit[1] <= data_bit;
      check_addr[1] <= mem_addr;
      for (int stage = 2; stage <= READ_LATENCY; stage++) begin
        check_valid[stage] <= run && check_valid[stage-1];
        check_last[stage] <= run && check_last[stage-1];
        check_bit[stage] <= check_bit[stage-1];
        check_addr[stage] <= check_addr[stage-1];
      end
    end
  end

  // Compare the registered read data
  assign mismatch = check_valid[READ_LATENCY] && (mem_dout != {DATA_WIDTH{check_bit[READ_LATENCY]}});

  // Keep the first failing address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_addr <= '0;
    end else if (!run) begin
      done <= 1'b0;
    end else if (!started) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_addr <= '0;
    end else begin
      if (check_last[READ_LATENCY]) begin
        done <= 1'b1;
      end
      if (mismatch && !fail) begin
        fail <= 1'b1;
        fail_addr <= check_addr[READ_LATENCY];
      end
    end
  end

endmodule
