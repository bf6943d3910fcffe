// Latest lane estimate

module regs_lane_stat (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stat_valid,
  input  logic [3:0]  stat_tag,
  input  logic        stat_mod,
  input  logic [4:0]  stat_toa,
  input  logic [15:0] stat_energy,
  output logic [31:0] lane_stat
);

  logic        held_valid;
  logic [25:0] held;

  // Hold the estimate of the latest job
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held <= '0;
    end else if (stat_valid) begin
      held_valid <= 1'b1;
      held <= {stat_tag, stat_energy, stat_toa, stat_mod};
    end
  end

  assign lane_stat = {held_valid, 5'd0, held};

endmodule
