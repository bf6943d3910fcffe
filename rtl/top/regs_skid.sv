// AXI receive skid buffer

module regs_skid #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             live,
  input  logic             accept,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic [WIDTH-1:0] entry [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       next_count;
  logic             push;
  logic             room;

  assign push = in_valid && in_ready;
  assign out_valid = (count != 2'd0);
  assign out_data = entry[read_pointer];

  // Count entries
  always_comb begin
    next_count = count;
    if (push && !out_pop) begin
      next_count = count + 2'd1;
    end else if (!push && out_pop) begin
      next_count = count - 2'd1;
    end
  end

  // Store beats; everything is cleared at the edges where live is low
  always_ff @(posedge clk) begin
    if (!live) begin
      entry[0] <= '0;
      entry[1] <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        entry[write_pointer] <= in_data;
        write_pointer <= !write_pointer;
      end
      if (out_pop) begin
        read_pointer <= !read_pointer;
      end
      count <= next_count;
    end
  end

  // Permit a beat in the next cycle only while an entry will be free, and only while accept is high.
  // Both are registers of this clock, so the ready changes only at its edges.
  always_ff @(posedge clk) begin
    if (!live) begin
      room <= 1'b0;
    end else begin
      room <= (next_count != 2'd2);
    end
  end

  assign in_ready = room && accept;

endmodule
