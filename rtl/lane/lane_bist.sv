// Lane memory BIST

module lane_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_en,

  output logic        surv_men,
  output logic        surv_wen,
  output logic        surv_ren,
  output logic [7:0]  surv_addr,
  output logic [31:0] surv_din,
  input  logic [31:0] surv_dout,

  output logic        mdiff_men,
  output logic        mdiff_wen,
  output logic        mdiff_ren,
  output logic [7:0]  mdiff_addr,
  output logic [63:0] mdiff_din,
  input  logic [63:0] mdiff_dout,

  output logic        bist_done,
  output logic        bist_fail,
  output logic        bist_fail_mem,
  output logic [7:0]  bist_fail_addr
);

  logic       surv_done;
  logic       surv_fail;
  logic [7:0] surv_fail_addr;
  logic       mdiff_done;
  logic       mdiff_fail;
  logic [7:0] mdiff_fail_addr;
  logic       enabled;

  // Run March C- on both memories at once
  march_engine #(
    .ADDR_WIDTH(8),
    .DATA_WIDTH(32),
    .READ_LATENCY(2)
  ) u_surv_engine (
    .clk(clk),
    .rst_n(rst_n),
    .run(bist_en),
    .done(surv_done),
    .fail(surv_fail),
    .fail_addr(surv_fail_addr),
    .mem_men(surv_men),
    .mem_wen(surv_wen),
    .mem_ren(surv_ren),
    .mem_addr(surv_addr),
    .mem_din(surv_din),
    .mem_dout(surv_dout)
  );

  march_engine #(
    .ADDR_WIDTH(8),
    .DATA_WIDTH(64),
    .READ_LATENCY(2)
  ) u_mdiff_engine (
    .clk(clk),
    .rst_n(rst_n),
    .run(bist_en),
    .done(mdiff_done),
    .fail(mdiff_fail),
    .fail_addr(mdiff_fail_addr),
    .mem_men(mdiff_men),
    .mem_wen(mdiff_wen),
    .mem_ren(mdiff_ren),
    .mem_addr(mdiff_addr),
    .mem_din(mdiff_din),
    .mem_dout(mdiff_dout)
  );

  // Keep the first failure in time, u_surv winning a tie
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_fail_mem <= 1'b0;
      bist_fail_addr <= '0;
    end else begin
      enabled <= bist_en;
      bist_done <= surv_done && mdiff_done;
      if (bist_en && !enabled) begin
        bist_fail <= 1'b0;
        bist_fail_mem <= 1'b0;
        bist_fail_addr <= '0;
      end else if (!bist_fail && surv_fail) begin
        bist_fail <= 1'b1;
        bist_fail_mem <= 1'b0;
        bist_fail_addr <= surv_fail_addr;
      end else if (!bist_fail && mdiff_fail) begin
        bist_fail <= 1'b1;
        bist_fail_mem <= 1'b1;
        bist_fail_addr <= mdiff_fail_addr;
      end
    end
  end

endmodule
