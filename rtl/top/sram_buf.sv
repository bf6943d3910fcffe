// Burst buffer wrapper

module sram_buf (
  input  logic        clk_fe,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        write_men,
  input  logic [8:0]  write_addr,
  input  logic [23:0] write_data,
  input  logic        read_men,
  input  logic [8:0]  read_addr,
  output logic [31:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din
);

  logic [31:0] macro_dout;
  logic [31:0] test_value;
  logic        bist_write;
  logic        bist_read;

  // Split BIST operations between the ports
  assign bist_write = bist_men && bist_wen;
  assign bist_read = bist_men && bist_ren;

  // Port A writes on clk_fe, port B reads on clk_core, BIST on clk_core for both
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk_fe),
    .A_MEN(write_men),
    .A_WEN(1'b1),
    .A_REN(1'b0),
    .A_ADDR(write_addr),
    .A_DIN({8'd0, write_data}),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk_core),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_write),
    .A_BIST_WEN(1'b1),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk_core),
    .B_MEN(read_men),
    .B_WEN(1'b0),
    .B_REN(1'b1),
    .B_ADDR(read_addr),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(macro_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(clk_core),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(bist_read),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b1),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM({32{1'b1}})
  );

  // In test mode the macro output is unknown to scan, so capture the clk_core inputs instead
  assign test_value = bist_din ^ {bist_addr, 14'd0, read_addr};

  // Capture at the macro pins
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dout <= '0;
    end else begin
      dout <= test_mode ? test_value : macro_dout;
    end
  end

endmodule
