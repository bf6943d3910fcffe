// Memory BIST controller

module mbist #(
  parameter int LANE_LATENCY = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                bist_en,
  output logic                bist_run,

  output logic [7:0]          bank_men,
  output logic [7:0]          bank_wen,
  output logic [7:0]          bank_ren,
  output logic [7:0][9:0]     bank_addr,
  output logic [7:0][63:0]    bank_din,
  input  logic [7:0][63:0]    bank_dout,

  output logic [1:0]          buf_men,
  output logic [1:0]          buf_wen,
  output logic [1:0]          buf_ren,
  output logic [1:0][8:0]     buf_addr,
  output logic [1:0][31:0]    buf_din,
  input  logic [1:0][31:0]    buf_dout,

  input  logic [3:0]          lane_done,
  input  logic [3:0]          lane_fail,
  input  logic [3:0]          lane_fail_mem,
  input  logic [3:0][7:0]     lane_fail_addr,

  output logic                result_done,
  output logic                result_fail,
  output logic [4:0]          result_macro,
  output logic [9:0]          result_addr
);

  localparam int TOP_ENGINES = 10;

  logic                        bist_sync;
  logic [TOP_ENGINES-1:0]      engine_done;
  logic [TOP_ENGINES-1:0]      engine_fail;
  logic [TOP_ENGINES-1:0][9:0] engine_fail_addr;
  logic [TOP_ENGINES-1:0]      delay_done [LANE_LATENCY];
  logic [TOP_ENGINES-1:0]      delay_fail [LANE_LATENCY];
  logic [3:0]                  lane_done_in;
  logic [3:0]                  lane_fail_in;
  logic [3:0]                  lane_fail_mem_in;
  logic [3:0][7:0]             lane_fail_addr_in;

  // Bring bist_en into the core domain
  cdc_sync u_bist_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(bist_en),
    .q(bist_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_run <= 1'b0;
    end else begin
      bist_run <= bist_sync;
    end
  end

  // Bank engines
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    march_engine #(
      .ADDR_WIDTH(10),
      .DATA_WIDTH(64),
      .READ_LATENCY(2)
    ) u_engine (
      .clk(clk),
      .rst_n(rst_n),
      .run(bist_run),
      .done(engine_done[bank]),
      .fail(engine_fail[bank]),
      .fail_addr(engine_fail_addr[bank]),
      .mem_men(bank_men[bank]),
      .mem_wen(bank_wen[bank]),
      .mem_ren(bank_ren[bank]),
      .mem_addr(bank_addr[bank]),
      .mem_din(bank_din[bank]),
      .mem_dout(bank_dout[bank])
    );
  end

  // Buffer engines, writing through port A and reading through port B
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buf
    march_engine #(
      .ADDR_WIDTH(9),
      .DATA_WIDTH(32),
      .READ_LATENCY(2)
    ) u_engine (
      .clk(clk),
      .rst_n(rst_n),
      .run(bist_run),
      .done(engine_done[8+buffer]),
      .fail(engine_fail[8+buffer]),
      .fail_addr(engine_fail_addr[8+buffer][8:0]),
      .mem_men(buf_men[buffer]),
      .mem_wen(buf_wen[buffer]),
      .mem_ren(buf_ren[buffer]),
      .mem_addr(buf_addr[buffer]),
      .mem_din(buf_din[buffer]),
      .mem_dout(buf_dout[buffer])
    );

    assign engine_fail_addr[8+buffer][9] = 1'b0;
  end

  // Register the lane results at the top end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_done_in <= '0;
      lane_fail_in <= '0;
      lane_fail_mem_in <= '0;
      lane_fail_addr_in <= '0;
    end else begin
      lane_done_in <= lane_done;
      lane_fail_in <= lane_fail;
      lane_fail_mem_in <= lane_fail_mem;
      lane_fail_addr_in <= lane_fail_addr;
    end
  end

  // Delay the top engines' status by the lane path's extra registers, so every macro is judged at its compare cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LANE_LATENCY; stage++) begin
        delay_done[stage] <= '0;
        delay_fail[stage] <= '0;
      end
    end else begin
      delay_done[0] <= engine_done;
      delay_fail[0] <= engine_fail;
      for (int stage = 1; stage < LANE_LATENCY; stage++) begin
        delay_done[stage] <= delay_done[stage-1];
        delay_fail[stage] <= delay_fail[stage-1];
      end
    end
  end

  // Collect the first failure
  mbist_collect u_collect (
    .clk(clk),
    .rst_n(rst_n),
    .bist_run(bist_run),
    .top_done(delay_done[LANE_LATENCY-1]),
    .top_fail(delay_fail[LANE_LATENCY-1]),
    .top_fail_addr(engine_fail_addr),
    .lane_done(lane_done_in),
    .lane_fail(lane_fail_in),
    .lane_fail_mem(lane_fail_mem_in),
    .lane_fail_addr(lane_fail_addr_in),
    .result_done(result_done),
    .result_fail(result_fail),
    .result_macro(result_macro),
    .result_addr(result_addr)
  );

endmodule
