// Lane link FIFO

module link_fifo
  import izar_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             permit,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int POINTER_BITS = $clog2(LINK_DEPTH);
  localparam logic [POINTER_BITS:0] DEPTH = (POINTER_BITS + 1)'(LINK_DEPTH);
  localparam logic [POINTER_BITS:0] PERMIT_FREE = (POINTER_BITS + 1)'(LINK_PERMIT_FREE);

  logic [WIDTH-1:0]        entries [LINK_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fill;
  logic [POINTER_BITS:0]   fill_next;
  logic                    pop;

  assign out_valid = fill != '0;
  assign out_data = entries[read_pointer];
  assign pop = out_valid && out_ready;

  // Count entries after this cycle
  always_comb begin
    fill_next = fill;
    if (flush) begin
      fill_next = '0;
    end else if (in_valid && !pop) begin
      fill_next = fill + 1'b1;
    end else if (pop && !in_valid) begin
      fill_next = fill - 1'b1;
    end
  end

  // Store a beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < LINK_DEPTH; index++) begin
        entries[index] <= '0;
      end
    end else if (in_valid && !flush) begin
      entries[write_pointer] <= in_data;
    end
  end

  // Move pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      fill <= fill_next;
      if (flush) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (in_valid) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
    end
  end

  // Load the permit from the next fill, so it lags the FIFO by no cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      permit <= 1'b0;
    end else begin
      permit <= DEPTH - fill_next >= PERMIT_FREE;
    end
  end

  // Check the permit arithmetic
  assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && fill == DEPTH));

endmodule
