// Descriptor queue

module sched_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        push,
  input  logic [29:0] push_data,
  input  logic        pop,
  output logic [29:0] head,
  output logic        head_valid,
  output logic        overflow,
  output logic [4:0]  level
);

  localparam logic [4:0] DEPTH = 5'd16;

  logic [29:0] entries [16];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic        take;

  assign head = entries[read_pointer];
  assign head_valid = level != '0;

  // A push into a full queue is taken only when a pop makes room in the same cycle
  assign take = push && (clear || level != DEPTH || pop);
  assign overflow = push && !take;

  // Store a descriptor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 16; index++) begin
        entries[index] <= '0;
      end
    end else if (take) begin
      entries[write_pointer] <= push_data;
    end
  end

  // Move pointers, a clear drops every stored entry but keeps a push of the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end else begin
      if (take) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (clear) begin
        read_pointer <= write_pointer;
        level <= {4'd0, take};
      end else begin
        if (pop) begin
          read_pointer <= read_pointer + 4'd1;
        end
        level <= level + {4'd0, take} - {4'd0, pop};
      end
    end
  end

endmodule
