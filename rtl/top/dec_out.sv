// Block stream to the channel decoder

module dec_out (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       stream_valid,
  input  logic [1:0][5:0]  stream_slot_a,
  input  logic [1:0][5:0]  stream_slot_b,
  input  logic [1:0][3:0]  stream_mcs,
  input  logic [1:0][1:0]  stream_ps,
  output logic [1:0]       stream_done,
  output logic [7:0]       read_req,
  output logic [9:0]       read_addr,
  input  logic [7:0]       read_gnt,
  input  logic [7:0]       read_valid,
  input  logic [7:0][59:0] read_data,
  output logic             dec_valid,
  output logic [63:0]      dec_data,
  output logic             dec_last,
  input  logic             dec_ready,
  output logic             block_toggle,
  output logic [15:0]      block_count
);

  localparam int DEPTH = 4;
  localparam logic [7:0] LAST_WORD = 8'd183;

  typedef enum logic [1:0] {
    IDLE,
    START,
    WORDS,
    GAP
  } state_t;

  state_t      state;
  logic        carrier;
  logic        second;
  logic        prefer;
  logic [5:0]  slot;
  logic [9:0]  base;
  logic [7:0]  word;
  logic        words_issued;
  logic [2:0]  reserved;
  logic [1:0]  outstanding;

  logic        pending;
  logic        granted;
  logic        request_free;
  logic        room;
  logic        raise;
  logic        push_header;
  logic        push_word;
  logic        pop;
  logic        load;
  logic [59:0] header_data;
  logic [59:0] return_data;
  logic [7:0]  returned;

  logic [59:0] entry_data [DEPTH];
  logic [DEPTH-1:0] entry_header;
  logic [DEPTH-1:0] entry_last;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  fill;
  logic        out_header;
  logic [59:0] out_data;

  // Slot of the block being streamed
  assign slot = second ? stream_slot_b[carrier] : stream_slot_a[carrier];

  // Bank row of word 0 of the slot, 23 rows a slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
    end else begin
      base <= {4'd0, slot} + {2'd0, slot, 2'd0} + {3'd0, slot, 1'b0} + {slot, 4'd0};
    end
  end

  // Read requests, one at a time
  assign pending = read_req != 8'd0;
  assign granted = (read_req & read_gnt) != 8'd0;
  assign request_free = !pending || granted;
  assign room = reserved < 3'(DEPTH);
  assign raise = state == WORDS && !words_issued && request_free && room;
  assign push_header = state == START && outstanding == 2'd0 && room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_req <= '0;
      read_addr <= '0;
    end else if (raise) begin
      read_req <= 8'd1 << word[2:0];
      read_addr <= base + {5'd0, word[7:3]};
    end else if (granted) begin
      read_req <= '0;
    end
  end

  // Stream the two blocks of a request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      carrier <= 1'b0;
      second <= 1'b0;
      prefer <= 1'b0;
      word <= '0;
      words_issued <= 1'b0;
      stream_done <= 2'b00;
    end else begin
      stream_done <= 2'b00;
      case (state)
        IDLE: begin
          second <= 1'b0;
          if (stream_valid[prefer]) begin
            carrier <= prefer;
            state <= START;
          end else if (stream_valid[!prefer]) begin
            carrier <= !prefer;
            state <= START;
          end
        end
        START: begin
          word <= '0;
          words_issued <= 1'b0;
          if (push_header) begin
            state <= WORDS;
          end
        end
        WORDS: begin
          if (raise) begin
            word <= word + 8'd1;
            words_issued <= word == LAST_WORD;
          end
          if (words_issued && request_free) begin
            if (second) begin
              stream_done[carrier] <= 1'b1;
              prefer <= !carrier;
              state <= GAP;
            end else begin
              second <= 1'b1;
              state <= START;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Entries reserved in the buffer, reads in flight
  assign push_word = read_valid != 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      outstanding <= '0;
    end else begin
      reserved <= reserved + 3'(raise) + 3'(push_header) - 3'(pop);
      outstanding <= outstanding + 2'(raise) - 2'(push_word);
    end
  end

  // Header beat fields below the marker
  assign header_data = {8'd0, stream_mcs[carrier], 2'd0, slot, 3'd0, carrier, 2'd0, stream_ps[carrier], 32'd0};

  // Only one bank returns in a cycle, and the others hold zero
  always_comb begin
    return_data = '0;
    for (int bank = 0; bank < 8; bank++) begin
      return_data = return_data | read_data[bank];
    end
  end

  // Count returned words for the last flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned <= '0;
    end else if (push_header) begin
      returned <= '0;
    end else if (push_word) begin
      returned <= returned + 8'd1;
    end
  end

  // Prefetch buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < DEPTH; index++) begin
        entry_data[index] <= '0;
        entry_header[index] <= 1'b0;
        entry_last[index] <= 1'b0;
      end
    end else if (push_header || push_word) begin
      entry_data[write_pointer] <= push_header ? header_data : return_data;
      entry_header[write_pointer] <= push_header;
      entry_last[write_pointer] <= push_word && returned == LAST_WORD;
    end
  end

  // dec_ready only enables the output registers and moves the read side
  assign load = dec_ready || !dec_valid;
  assign pop = load && fill != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      fill <= fill + 3'(push_header || push_word) - 3'(pop);
      if (push_header || push_word) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      out_header <= 1'b0;
      out_data <= '0;
      dec_last <= 1'b0;
    end else if (load) begin
      dec_valid <= fill != 3'd0;
      out_header <= entry_header[read_pointer];
      out_data <= entry_data[read_pointer];
      dec_last <= entry_last[read_pointer];
    end
  end

  assign dec_data = {out_header, 1'b0, out_header, 1'b0, out_data};

  // Count streamed blocks, as a toggle for the interrupt and as a wrapping count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_toggle <= 1'b0;
      block_count <= '0;
    end else if (dec_valid && dec_ready && dec_last) begin
      block_toggle <= !block_toggle;
      block_count <= block_count + 16'd1;
    end
  end

endmodule
