// IR combiner of one carrier

module comb (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            abort,
  input  logic            desc_valid,
  input  logic [29:0]     desc_data,
  input  logic            desc_empty,
  input  logic            desc_lane,
  output logic            desc_ready,
  input  logic [1:0]      soft_valid,
  input  logic [1:0][5:0] soft_data,
  input  logic [1:0]      soft_last,
  input  logic [1:0]      soft_mod,
  output logic [1:0]      soft_ready,
  output logic [7:0]      bank_req,
  output logic [9:0]      bank_addr,
  output logic [3:0]      bank_field,
  output logic [5:0]      bank_soft,
  output logic            bank_clear,
  input  logic [7:0]      bank_gnt,
  output logic            stream_valid,
  output logic [5:0]      stream_slot_a,
  output logic [5:0]      stream_slot_b,
  output logic [3:0]      stream_mcs,
  output logic [1:0]      stream_ps,
  input  logic            stream_done
);

  // Long enough for the lane to see job_abort and for its last values to cross the link
  localparam logic [4:0] DRAIN_CYCLES = 5'd31;
  localparam logic [4:0] LAST_ROW = 5'd22;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    CLEAR,
    BURST,
    FINISH,
    DRAIN
  } state_t;

  state_t     state;
  logic [5:0] slot_a;
  logic [5:0] slot_b;
  logic [9:0] row_a;
  logic [9:0] row_b;
  logic       newblk;
  logic [1:0] pos;
  logic [3:0] mcs;
  logic [1:0] scheme;
  logic       empty;
  logic       lane;

  logic [4:0] row;
  logic       clear_second;
  logic [4:0] drain_count;
  logic [8:0] value_index;
  logic       last_taken;

  logic [7:0] remaining;
  logic       request_free;
  logic       accept;
  logic       streaming_slot;
  logic       take;
  logic       clear_row_done;
  logic       pipe_busy;

  logic       map_valid;
  logic       map_header;
  logic [2:0] map_bank;
  logic [9:0] map_addr;
  logic [3:0] map_field;
  logic [5:0] map_soft;

  logic [5:0] next_slot_a;
  logic [5:0] next_slot_b;

  // Descriptor fields
  assign next_slot_a = desc_data[16:11];
  assign next_slot_b = desc_data[22:17];
  assign accept = desc_valid && desc_ready;
  assign desc_ready = state == IDLE && !abort;

  // Keep the descriptor; bank row of word 0 of a slot is 23 q
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_a <= '0;
      slot_b <= '0;
      row_a <= '0;
      row_b <= '0;
      newblk <= 1'b0;
      pos <= '0;
      mcs <= '0;
      scheme <= 2'd1;
      empty <= 1'b0;
      lane <= 1'b0;
    end else if (accept) begin
      slot_a <= next_slot_a;
      slot_b <= next_slot_b;
      row_a <= {4'd0, next_slot_a} + {3'd0, next_slot_a, 1'b0} + {2'd0, next_slot_a, 2'd0} + {next_slot_a, 4'd0};
      row_b <= {4'd0, next_slot_b} + {3'd0, next_slot_b, 1'b0} + {2'd0, next_slot_b, 2'd0} + {next_slot_b, 4'd0};
      newblk <= desc_data[23];
      pos <= desc_data[25:24];
      mcs <= desc_data[8:5];
      scheme <= desc_data[10:9] == 2'd0 ? 2'd1 : desc_data[10:9];
      empty <= desc_empty;
      lane <= desc_lane;
    end
  end

  // A slot still to be read by the stream-out is not written
  assign streaming_slot = stream_valid
    && (stream_slot_a == slot_a || stream_slot_a == slot_b || stream_slot_b == slot_a || stream_slot_b == slot_b);

  // The request register is free once every bank it names has granted
  assign remaining = bank_req & ~bank_gnt;
  assign request_free = remaining == 8'd0;
  assign clear_row_done = state == CLEAR && request_free;

  // Take soft values while the request register can move on
  assign take = state == BURST && request_free && !last_taken;
  assign soft_ready[0] = (take && !lane) || state == DRAIN;
  assign soft_ready[1] = (take && lane) || state == DRAIN;

  comb_depuncture u_depuncture (
    .clk(clk),
    .rst_n(rst_n),
    .advance(request_free),
    .flush(state == DRAIN),
    .in_valid(take && soft_valid[lane]),
    .in_index(value_index),
    .in_mod(soft_mod[lane]),
    .in_soft(soft_data[lane]),
    .pos(pos),
    .scheme(scheme),
    .row_a(row_a),
    .row_b(row_b),
    .busy(pipe_busy),
    .out_valid(map_valid),
    .out_header(map_header),
    .out_bank(map_bank),
    .out_addr(map_addr),
    .out_field(map_field),
    .out_soft(map_soft)
  );

  // Burst progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_index <= '0;
      last_taken <= 1'b0;
    end else if (state != BURST) begin
      value_index <= '0;
      last_taken <= 1'b0;
    end else if (take && soft_valid[lane]) begin
      value_index <= value_index + 9'd1;
      last_taken <= soft_last[lane];
    end
  end

  // Bank requests: clears name all eight banks, updates one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_req <= '0;
      bank_addr <= '0;
      bank_field <= '0;
      bank_soft <= '0;
      bank_clear <= 1'b0;
    end else if (!request_free) begin
      bank_req <= remaining;
    end else if (state == WAIT && !streaming_slot && newblk && !abort) begin
      bank_req <= 8'hFF;
      bank_addr <= row_a;
      bank_clear <= 1'b1;
    end else if (clear_row_done && !(row == LAST_ROW && clear_second) && !abort) begin
      bank_req <= 8'hFF;
      bank_addr <= row == LAST_ROW ? row_b : bank_addr + 10'd1;
      bank_clear <= 1'b1;
    end else if (state == BURST && map_valid && !map_header && !abort) begin
      bank_req <= 8'd1 << map_bank;
      bank_addr <= map_addr;
      bank_field <= map_field;
      bank_soft <= map_soft;
      bank_clear <= 1'b0;
    end else begin
      bank_req <= '0;
    end
  end

  // Descriptor steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      row <= '0;
      clear_second <= 1'b0;
      drain_count <= '0;
    end else if (abort) begin
      state <= DRAIN;
      drain_count <= DRAIN_CYCLES;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          row <= '0;
          clear_second <= 1'b0;
          if (!streaming_slot) begin
            state <= newblk ? CLEAR : empty ? FINISH : BURST;
          end
        end
        CLEAR: begin
          if (clear_row_done) begin
            row <= row == LAST_ROW ? 5'd0 : row + 5'd1;
            if (row == LAST_ROW) begin
              clear_second <= 1'b1;
              if (clear_second) begin
                state <= empty ? FINISH : BURST;
              end
            end
          end
        end
        BURST: begin
          if (last_taken && !pipe_busy && request_free) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (pos != 2'd3 || !stream_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          if (drain_count != 5'd0) begin
            drain_count <= drain_count - 5'd1;
          end else if (request_free) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Ask for the stream-out after position 3, hold the request until it is read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_slot_a <= '0;
      stream_slot_b <= '0;
      stream_mcs <= '0;
      stream_ps <= '0;
    end else if (stream_done) begin
      stream_valid <= 1'b0;
    end else if (state == FINISH && pos == 2'd3 && !stream_valid && !abort) begin
      stream_valid <= 1'b1;
      stream_slot_a <= slot_a;
      stream_slot_b <= slot_b;
      stream_mcs <= mcs;
      stream_ps <= scheme;
    end
  end

endmodule
