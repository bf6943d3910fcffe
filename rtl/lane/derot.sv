// GMSK and 8PSK derotation

module derot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [23:0] in_sample,
  input  logic [3:0]  in_phase,
  output logic        out_valid,
  output logic [23:0] out_gmsk,
  output logic [23:0] out_psk
);

  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic [3:0]         psk_angle;
  logic signed [12:0] gmsk_i;
  logic signed [12:0] gmsk_q;
  logic signed [12:0] turned_i;
  logic signed [12:0] turned_q;

  logic               stage1_valid;
  logic signed [12:0] stage1_i;
  logic signed [12:0] stage1_q;
  logic [9:0]         stage1_cosine;
  logic [9:0]         stage1_sine;
  logic [23:0]        stage1_gmsk;

  logic [9:0]         cosine;
  logic [9:0]         sine;
  logic signed [22:0] product_ic;
  logic signed [22:0] product_qs;
  logic signed [22:0] product_qc;
  logic signed [22:0] product_is;

  logic               stage2_valid;
  logic signed [22:0] stage2_ic;
  logic signed [22:0] stage2_qs;
  logic signed [22:0] stage2_qc;
  logic signed [22:0] stage2_is;
  logic [23:0]        stage2_gmsk;

  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;
  logic signed [14:0] scaled_i;
  logic signed [14:0] scaled_q;

  // Rotate by -90 degrees per quarter, exactly
  function automatic logic [25:0] quarter_turn(input logic signed [11:0] i, input logic signed [11:0] q,
                                               input logic [1:0] quarters);
    logic signed [12:0] wide_i;
    logic signed [12:0] wide_q;
    wide_i = 13'(i);
    wide_q = 13'(q);
    case (quarters)
      2'd0:    quarter_turn = {wide_i, wide_q};
      2'd1:    quarter_turn = {wide_q, -wide_i};
      2'd2:    quarter_turn = {-wide_i, -wide_q};
      default: quarter_turn = {-wide_q, wide_i};
    endcase
  endfunction

  // Clamp to 12 bits
  function automatic logic [11:0] saturate(input logic signed [14:0] value);
    if (value > 15'sd2047) begin
      saturate = 12'h7ff;
    end else if (value < -15'sd2048) begin
      saturate = 12'h800;
    end else begin
      saturate = value[11:0];
    end
  endfunction

  assign sample_i = in_sample[23:12];
  assign sample_q = in_sample[11:0];

  // GMSK angle 4n is a whole number of quarters
  assign {gmsk_i, gmsk_q} = quarter_turn(sample_i, sample_q, in_phase[1:0]);

  // 8PSK angle 3n splits into quarters and a step of 22.5 degrees
  assign psk_angle = 4'(in_phase * 4'd3);
  assign {turned_i, turned_q} = quarter_turn(sample_i, sample_q, psk_angle[3:2]);

  // Halved table values, since every cosine and sine of the table is even
  always_comb begin
    case (psk_angle[1:0])
      2'd0: begin
        cosine = 10'd512;
        sine = 10'd0;
      end
      2'd1: begin
        cosine = 10'd473;
        sine = 10'd196;
      end
      2'd2: begin
        cosine = 10'd362;
        sine = 10'd362;
      end
      default: begin
        cosine = 10'd196;
        sine = 10'd473;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_i <= '0;
      stage1_q <= '0;
      stage1_cosine <= '0;
      stage1_sine <= '0;
      stage1_gmsk <= '0;
    end else begin
      stage1_valid <= in_valid;
      stage1_i <= turned_i;
      stage1_q <= turned_q;
      stage1_cosine <= cosine;
      stage1_sine <= sine;
      stage1_gmsk <= {saturate(15'(gmsk_i)), saturate(15'(gmsk_q))};
    end
  end

  // Multiply
  assign product_ic = 23'(stage1_i * $signed({1'b0, stage1_cosine}));
  assign product_qs = 23'(stage1_q * $signed({1'b0, stage1_sine}));
  assign product_qc = 23'(stage1_q * $signed({1'b0, stage1_cosine}));
  assign product_is = 23'(stage1_i * $signed({1'b0, stage1_sine}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_ic <= '0;
      stage2_qs <= '0;
      stage2_qc <= '0;
      stage2_is <= '0;
      stage2_gmsk <= '0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_ic <= product_ic;
      stage2_qs <= product_qs;
      stage2_qc <= product_qc;
      stage2_is <= product_is;
      stage2_gmsk <= stage1_gmsk;
    end
  end

  // Add, round and clamp
  assign sum_i = 24'(stage2_ic) + 24'(stage2_qs) + 24'sd256;
  assign sum_q = 24'(stage2_qc) - 24'(stage2_is) + 24'sd256;
  assign scaled_i = sum_i[23:9];
  assign scaled_q = sum_q[23:9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_gmsk <= '0;
      out_psk <= '0;
    end else begin
      out_valid <= stage2_valid;
      out_gmsk <= stage2_gmsk;
      out_psk <= {saturate(scaled_i), saturate(scaled_q)};
    end
  end

endmodule
