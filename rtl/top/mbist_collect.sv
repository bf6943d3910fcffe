// Memory BIST result collector

module mbist_collect (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_run,
  input  logic [9:0]       top_done,
  input  logic [9:0]       top_fail,
  input  logic [9:0][9:0]  top_fail_addr,
  input  logic [3:0]       lane_done,
  input  logic [3:0]       lane_fail,
  input  logic [3:0]       lane_fail_mem,
  input  logic [3:0][7:0]  lane_fail_addr,
  output logic             result_done,
  output logic             result_fail,
  output logic [4:0]       result_macro,
  output logic [9:0]       result_addr
);

  localparam int MACROS = 18;

  logic                   run_seen;
  logic [1:0]             settle;
  logic                   collect;
  logic [MACROS-1:0]      macro_fail;
  logic [MACROS-1:0][9:0] macro_addr;
  logic                   first_found;
  logic [4:0]             first_macro;
  logic [9:0]             first_addr;

  // Map the results to macro numbers
  always_comb begin
    for (int macro = 0; macro < 10; macro++) begin
      macro_fail[macro] = top_fail[macro];
      macro_addr[macro] = top_fail_addr[macro];
    end
    for (int lane = 0; lane < 4; lane++) begin
      macro_fail[10+2*lane] = lane_fail[lane] && !lane_fail_mem[lane];
      macro_fail[11+2*lane] = lane_fail[lane] && lane_fail_mem[lane];
      macro_addr[10+2*lane] = {2'b00, lane_fail_addr[lane]};
      macro_addr[11+2*lane] = {2'b00, lane_fail_addr[lane]};
    end
  end

  // Lowest failing number
  always_comb begin
    first_found = 1'b0;
    first_macro = '0;
    first_addr = '0;
    for (int macro = MACROS - 1; macro >= 0; macro--) begin
      if (macro_fail[macro]) begin
        first_found = 1'b1;
        first_macro = 5'(macro);
        first_addr = macro_addr[macro];
      end
    end
  end

  // Ignore the first cycles of a run, while the engines and lanes still show the previous result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_seen <= 1'b0;
      settle <= '0;
    end else begin
      run_seen <= bist_run;
      if (bist_run && !run_seen) begin
        settle <= '0;
      end else if (bist_run && settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
    end
  end

  assign collect = bist_run && run_seen && (settle == 2'd3);

  // Keep the first failure in time and hold the result until the next start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_done <= 1'b0;
      result_fail <= 1'b0;
      result_macro <= '0;
      result_addr <= '0;
    end else if (bist_run && !run_seen) begin
      result_done <= 1'b0;
      result_fail <= 1'b0;
      result_macro <= '0;
      result_addr <= '0;
    end else if (collect) begin
      if (!result_fail && first_found) begin
        result_fail <= 1'b1;
        result_macro <= first_macro;
        result_addr <= first_addr;
      end
      if ((&top_done) && (&lane_done)) begin
        result_done <= 1'b1;
      end
    end
  end

endmodule
