// Burst buffer reader for two lanes

module buf_rd (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      smp_req,
  input  logic [1:0][1:0] smp_slot,
  input  logic [1:0][7:0] smp_addr,
  output logic [1:0]      smp_gnt,
  output logic [1:0]      smp_rvalid,
  output logic [23:0]     smp_rdata,
  output logic            read_men,
  output logic [8:0]      read_addr,
  input  logic [23:0]     dout
);

  logic [1:0]       request_valid;
  logic [1:0][1:0]  request_slot;
  logic [1:0][7:0]  request_addr;
  logic [1:0][8:0]  slot_base;
  logic [1:0][8:0]  request_word;
  logic [1:0]       head_valid;
  logic [1:0][8:0]  head_word;
  logic [1:0]       grant;
  logic             favor;
  logic             issue_lane;
  logic [1:0]       stage_valid;
  logic [1:0]       stage_lane;

  // Register the lane requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= '0;
      request_slot <= '0;
      request_addr <= '0;
    end else begin
      request_valid <= smp_req;
      request_slot <= smp_slot;
      request_addr <= smp_addr;
    end
  end

  // Add the slot base before queueing, off the arbitration path
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      case (request_slot[lane])
        2'd1: slot_base[lane] = 9'd170;
        2'd2: slot_base[lane] = 9'd340;
        default: slot_base[lane] = 9'd0;
      endcase
      request_word[lane] = slot_base[lane] + {1'b0, request_addr[lane]};
    end
  end

  // Queue each lane's requests behind its permit
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    link_fifo #(
      .WIDTH(9)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .flush(1'b0),
      .in_valid(request_valid[lane]),
      .in_data(request_word[lane]),
      .permit(smp_gnt[lane]),
      .out_valid(head_valid[lane]),
      .out_data(head_word[lane]),
      .out_ready(grant[lane])
    );
  end

  // Alternate between the lanes when both wait
  assign grant[0] = head_valid[0] && (!head_valid[1] || !favor);
  assign grant[1] = head_valid[1] && (!head_valid[0] || favor);

  // Issue the read at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      favor <= 1'b0;
      read_men <= 1'b0;
      read_addr <= '0;
      issue_lane <= 1'b0;
    end else begin
      if (grant[0]) begin
        favor <= 1'b1;
      end else if (grant[1]) begin
        favor <= 1'b0;
      end
      read_men <= |grant;
      read_addr <= grant[1] ? head_word[1] : head_word[0];
      issue_lane <= grant[1];
    end
  end

  // Follow the read through the macro and its capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_lane <= '0;
    end else begin
      stage_valid <= {stage_valid[0], read_men};
      stage_lane <= {stage_lane[0], issue_lane};
    end
  end

  // Return the sample to its lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_rvalid <= '0;
      smp_rdata <= '0;
    end else begin
      smp_rvalid[0] <= stage_valid[1] && !stage_lane[1];
      smp_rvalid[1] <= stage_valid[1] && stage_lane[1];
      smp_rdata <= dout;
    end
  end

endmodule
