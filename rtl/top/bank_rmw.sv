// IR bank read-modify-write

module bank_rmw (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       comb_req,
  input  logic [1:0][9:0]  comb_addr,
  input  logic [1:0][3:0]  comb_field,
  input  logic [1:0][5:0]  comb_soft,
  input  logic [1:0]       comb_clear,
  output logic [1:0]       comb_gnt,
  input  logic             read_req,
  input  logic [9:0]       read_addr,
  output logic             read_gnt,
  output logic             read_valid,
  output logic [59:0]      read_data,
  output logic             mem_men,
  output logic             mem_wen,
  output logic             mem_ren,
  output logic [9:0]       mem_addr,
  output logic [59:0]      mem_din,
  input  logic [59:0]      mem_dout
);

  logic        odd;
  logic [1:0]  last_winner;
  logic [2:0]  request;
  logic [2:0]  win;
  logic [9:0]  win_addr;

  logic        issue_valid;
  logic        issue_read;
  logic        issue_clear;
  logic [3:0]  issue_field;
  logic [5:0]  issue_soft;

  logic        add_valid;
  logic        add_read;
  logic        add_clear;
  logic [9:0]  add_field;
  logic [5:0]  add_soft;
  logic [9:0]  add_addr;
  logic        add_forward;

  logic        held_valid;
  logic [9:0]  held_addr;

  logic [59:0] old_word;
  logic [5:0]  old_field;
  logic [6:0]  sum;
  logic [5:0]  sum_limited;
  logic [59:0] new_word;
  logic        write_now;
  logic        read_now;

  // Read in even cycles, write in odd cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd <= 1'b0;
    end else begin
      odd <= !odd;
    end
  end

  assign mem_wen = odd;
  assign mem_ren = !odd;

  // Round robin after the last winner
  assign request = {read_req, comb_req};

  always_comb begin
    win = 3'b000;
    case (last_winner)
      2'd0: begin
        if (request[1]) win = 3'b010;
        else if (request[2]) win = 3'b100;
        else if (request[0]) win = 3'b001;
      end
      2'd1: begin
        if (request[2]) win = 3'b100;
        else if (request[0]) win = 3'b001;
        else if (request[1]) win = 3'b010;
      end
      default: begin
        if (request[0]) win = 3'b001;
        else if (request[1]) win = 3'b010;
        else if (request[2]) win = 3'b100;
      end
    endcase
  end

  assign win_addr = ({10{win[0]}} & comb_addr[0]) | ({10{win[1]}} & comb_addr[1]) | ({10{win[2]}} & read_addr);

  // Arbitrate in odd cycles for the next read slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_winner <= 2'd2;
      comb_gnt <= 2'b00;
      read_gnt <= 1'b0;
      issue_valid <= 1'b0;
      issue_read <= 1'b0;
      issue_clear <= 1'b0;
      issue_field <= '0;
      issue_soft <= '0;
    end else begin
      comb_gnt <= odd ? win[1:0] : 2'b00;
      read_gnt <= odd && win[2];
      if (odd) begin
        issue_valid <= request != 3'b000;
        issue_read <= win[2];
        issue_clear <= win[1] ? comb_clear[1] : comb_clear[0];
        issue_field <= win[1] ? comb_field[1] : comb_field[0];
        issue_soft <= win[1] ? comb_soft[1] : comb_soft[0];
        if (win[0]) last_winner <= 2'd0;
        if (win[1]) last_winner <= 2'd1;
        if (win[2]) last_winner <= 2'd2;
      end
    end
  end

  // Follow the read through capture to the add
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_read <= 1'b0;
      add_clear <= 1'b0;
      add_field <= '0;
      add_soft <= '0;
      add_addr <= '0;
    end else if (!odd) begin
      add_valid <= issue_valid;
      add_read <= issue_read;
      add_clear <= issue_clear;
      add_field <= 10'd1 << issue_field;
      add_soft <= issue_soft;
      add_addr <= mem_addr;
    end
  end

  // Compare with the held write while the read is captured
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_forward <= 1'b0;
    end else begin
      add_forward <= held_valid && held_addr == add_addr;
    end
  end

  // Take the held write when it is newer than the read
  assign old_word = add_forward ? mem_din : mem_dout;

  // Saturating add into the one field
  always_comb begin
    old_field = '0;
    for (int field = 0; field < 10; field++) begin
      old_field = old_field | ({6{add_field[field]}} & old_word[6 * field +: 6]);
    end
  end

  assign sum = {old_field[5], old_field} + {add_soft[5], add_soft};
  assign sum_limited = ($signed(sum) > 7'sd31) ? 6'sd31 : ($signed(sum) < -7'sd31) ? -6'sd31 : sum[5:0];

  always_comb begin
    for (int field = 0; field < 10; field++) begin
      new_word[6 * field +: 6] = add_clear ? 6'd0 : add_field[field] ? sum_limited : old_word[6 * field +: 6];
    end
  end

  assign write_now = !odd && add_valid && !add_read;
  assign read_now = !odd && add_valid && add_read;

  // Drive the macro pins: reads after odd cycles, writes after even cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men <= 1'b0;
      mem_addr <= '0;
    end else begin
      mem_men <= odd ? request != 3'b000 : write_now;
      mem_addr <= odd ? win_addr : add_addr;
    end
  end

  // The write data register also holds the last write for forwarding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_din <= '0;
      held_valid <= 1'b0;
      held_addr <= '0;
    end else if (write_now) begin
      mem_din <= new_word;
      held_valid <= 1'b1;
      held_addr <= add_addr;
    end
  end

  // Return stream-out reads, zero otherwise so that the stream-out can OR the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_data <= '0;
    end else begin
      read_valid <= read_now;
      read_data <= {60{read_now}} & old_word;
    end
  end

endmodule
