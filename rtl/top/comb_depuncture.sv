// Soft value to IR address

module comb_depuncture (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       advance,
  input  logic       flush,
  input  logic       in_valid,
  input  logic [8:0] in_index,
  input  logic       in_mod,
  input  logic [5:0] in_soft,
  input  logic [1:0] pos,
  input  logic [1:0] scheme,
  input  logic [9:0] row_a,
  input  logic [9:0] row_b,
  output logic       busy,
  output logic       out_valid,
  output logic       out_header,
  output logic [2:0] out_bank,
  output logic [9:0] out_addr,
  output logic [3:0] out_field,
  output logic [5:0] out_soft
);

  // Header values and burst start d = D * pos, D = 306 (8PSK) or 102 (GMSK)
  logic       offset_valid;
  logic       offset_header;
  logic [8:0] offset;
  logic [9:0] start;
  logic [5:0] offset_soft;

  logic       d_valid;
  logic       d_header;
  logic [10:0] d;
  logic [5:0] d_soft;

  logic       m_valid;
  logic       m_header;
  logic       m_block;
  logic [10:0] m;
  logic [5:0] m_soft;

  logic       part_valid;
  logic       part_header;
  logic       part_block;
  logic [3:0] part_m;
  logic [17:0] part_high;
  logic [17:0] part_low;
  logic [5:0] part_soft;

  logic       word_valid;
  logic       word_header;
  logic       word_block;
  logic [3:0] word_m;
  logic [7:0] word;
  logic [5:0] word_soft;

  logic [8:0] header_size;
  logic [9:0] start_next;
  logic [9:0] j;
  logic [9:0] half;
  logic [17:0] product;
  logic [1:0] ps_offset;

  assign header_size = in_mod ? 9'd42 : 9'd14;

  always_comb begin
    case ({in_mod, pos})
      3'b001: start_next = 10'd102;
      3'b010: start_next = 10'd204;
      3'b011: start_next = 10'd306;
      3'b101: start_next = 10'd306;
      3'b110: start_next = 10'd612;
      3'b111: start_next = 10'd918;
      default: start_next = 10'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
      offset_header <= 1'b0;
      offset <= '0;
      start <= '0;
      offset_soft <= '0;
    end else if (flush) begin
      offset_valid <= 1'b0;
    end else if (advance) begin
      offset_valid <= in_valid;
      offset_header <= in_index < header_size;
      offset <= in_index - header_size;
      start <= start_next;
      offset_soft <= in_soft;
    end
  end

  // Data index d
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_header <= 1'b0;
      d <= '0;
      d_soft <= '0;
    end else if (flush) begin
      d_valid <= 1'b0;
    end else if (advance) begin
      d_valid <= offset_valid;
      d_header <= offset_header;
      d <= {1'b0, start} + {2'd0, offset};
      d_soft <= offset_soft;
    end
  end

  // RLC block d mod 2, mother position m = 3 j + ps - 1
  assign j = d[10:1];
  assign ps_offset = scheme - 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_header <= 1'b0;
      m_block <= 1'b0;
      m <= '0;
      m_soft <= '0;
    end else if (flush) begin
      m_valid <= 1'b0;
    end else if (advance) begin
      m_valid <= d_valid;
      m_header <= d_header;
      m_block <= d[0];
      m <= {1'b0, j} + {j, 1'b0} + {9'd0, ps_offset};
      m_soft <= d_soft;
    end
  end

  // Word m div 10 as ((m >> 1) * 205) >> 10, exact for m below 2048
  assign half = m[10:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_header <= 1'b0;
      part_block <= 1'b0;
      part_m <= '0;
      part_high <= '0;
      part_low <= '0;
      part_soft <= '0;
    end else if (flush) begin
      part_valid <= 1'b0;
    end else if (advance) begin
      part_valid <= m_valid;
      part_header <= m_header;
      part_block <= m_block;
      part_m <= m[3:0];
      part_high <= {1'b0, half, 7'd0} + {2'd0, half, 6'd0};
      part_low <= {5'd0, half, 3'd0} + {6'd0, half, 2'd0} + {8'd0, half};
      part_soft <= m_soft;
    end
  end

  assign product = part_high + part_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_header <= 1'b0;
      word_block <= 1'b0;
      word_m <= '0;
      word <= '0;
      word_soft <= '0;
    end else if (flush) begin
      word_valid <= 1'b0;
    end else if (advance) begin
      word_valid <= part_valid;
      word_header <= part_header;
      word_block <= part_block;
      word_m <= part_m;
      word <= product[17:10];
      word_soft <= part_soft;
    end
  end

  assign busy = offset_valid || d_valid || m_valid || part_valid || word_valid;

  // Field m - 10 word needs only four bits; bank and row from a = 184 q + word
  assign out_valid = word_valid;
  assign out_header = word_header;
  assign out_bank = word[2:0];
  assign out_addr = (word_block ? row_b : row_a) + {5'd0, word[7:3]};
  assign out_field = word_m - {word[0], 3'd0} - {word[2:0], 1'b0};
  assign out_soft = word_soft;

endmodule
