// Traceback and soft-bit output

module softout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        start,
  input  logic        mod8,
  input  logic [3:0]  tag,
  input  logic        trellis_done,
  input  logic [2:0]  best_right,
  input  logic [2:0]  best_left,
  input  logic        mem_write,
  input  logic [7:0]  mem_address,
  input  logic [23:0] mem_decisions,
  input  logic [63:0] mem_differences,
  output logic        surv_men,
  output logic        surv_wen,
  output logic        surv_ren,
  output logic [7:0]  surv_addr,
  output logic [31:0] surv_din,
  input  logic [31:0] surv_dout,
  output logic        mdiff_men,
  output logic        mdiff_wen,
  output logic        mdiff_ren,
  output logic [7:0]  mdiff_addr,
  output logic [63:0] mdiff_din,
  input  logic [63:0] mdiff_dout,
  output logic        soft_valid,
  output logic [5:0]  soft_data,
  output logic        soft_last,
  output logic [3:0]  soft_tag,
  output logic        soft_mod,
  input  logic        soft_ready,
  output logic        done
);

  localparam int TRACE_READS = 60;
  localparam int SILENT_READS = 2;
  localparam int RESULT_WORDS = 15;
  localparam int RESULT_BASE = 128;
  localparam int LEFT_BASE = 64;
  localparam int LAST_RESULT = 115;
  localparam int FIFO_DEPTH = 8;

  typedef enum logic [1:0] {
    READ_NONE,
    READ_LEFT,
    READ_RIGHT,
    READ_RESULT
  } read_kind_t;

  // Job state
  logic       active;
  logic       mod8_job;

  // Port schedule
  logic [5:0] left_issued;
  logic [5:0] right_issued;
  logic [3:0] result_issued;
  logic [3:0] writes_issued;
  logic       want_write;
  logic       want_left;
  logic       want_right;
  logic       want_result;
  logic       grant_write;
  logic       grant_left;
  logic       grant_right;
  logic       grant_result;
  logic       own_read;
  logic [7:0] own_address;
  read_kind_t read_sent;
  read_kind_t read_held;
  logic       result_in_flight;

  // Traceback
  logic [2:0] left_state;
  logic [2:0] right_state;
  logic [5:0] left_returned;
  logic [5:0] right_returned;
  logic [2:0] traced_state;
  logic [2:0] traced_next;
  logic [7:0] traced_difference;
  logic [7:0] traced_result;
  logic [5:0] right_position;
  logic [3:0][7:0] result_word;
  logic       write_pending;
  logic [3:0] write_index;

  // Result buffer
  logic [7:0] result_fifo [FIFO_DEPTH];
  logic [2:0] fifo_write;
  logic [2:0] fifo_read;
  logic [3:0] fifo_count;
  logic [3:0] reserved;
  logic       push;
  logic [7:0] push_value;
  logic       pop;
  logic [3:0][7:0] unpack_word;
  logic [2:0] unpack_count;
  logic [3:0] result_returned;

  // Emitter
  logic       current_valid;
  logic [2:0] current_symbol;
  logic [4:0] current_magnitude;
  logic [1:0] bit_index;
  logic [6:0] result_count;
  logic [2:0] gray_bits;
  logic       bit_value;
  logic       last_bit;
  logic       advance;

  // Share the memory ports
  // The trellis writes until it is done, and the traceback owns the ports after that.
  assign surv_wen = active ? grant_write : mem_write;
  assign surv_ren = active && own_read;
  assign surv_men = surv_wen || surv_ren;
  assign surv_addr = active ? own_address : mem_address;
  assign surv_din = active ? result_word : {8'd0, mem_decisions};
  assign mdiff_wen = !active && mem_write;
  assign mdiff_ren = active && (grant_left || grant_right);
  assign mdiff_men = mdiff_wen || mdiff_ren;
  assign mdiff_addr = surv_addr;
  assign mdiff_din = mem_differences;

  // Choose one access a cycle
  // A result write goes first, because the next right result overwrites its word register.
  assign want_write = write_pending;
  assign want_left = left_issued != 6'(TRACE_READS)
                   && (left_issued < 6'(SILENT_READS) || reserved != 4'(FIFO_DEPTH));
  assign want_right = right_issued != 6'(TRACE_READS);
  assign want_result = left_issued == 6'(TRACE_READS) && writes_issued == 4'(RESULT_WORDS)
                     && result_issued != 4'(RESULT_WORDS) && !result_in_flight && unpack_count == 3'd0
                     && reserved <= 4'(FIFO_DEPTH - 4);
  assign grant_write = active && want_write;
  assign grant_left = active && !want_write && want_left;
  assign grant_right = active && !want_write && !want_left && want_right;
  assign grant_result = active && !want_write && !want_left && !want_right && want_result;
  assign own_read = grant_left || grant_right || grant_result;
  assign result_in_flight = read_sent == READ_RESULT || read_held == READ_RESULT;

  always_comb begin
    if (grant_write) begin
      own_address = 8'(RESULT_BASE) + 8'(write_index);
    end else if (grant_left) begin
      own_address = 8'(LEFT_BASE + TRACE_READS) - 8'(left_issued);
    end else if (grant_right) begin
      own_address = 8'(TRACE_READS) - 8'(right_issued);
    end else begin
      own_address = 8'(RESULT_BASE) + 8'(result_issued);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      mod8_job <= 1'b0;
      soft_tag <= '0;
      left_issued <= '0;
      right_issued <= '0;
      result_issued <= '0;
      writes_issued <= '0;
      read_sent <= READ_NONE;
      read_held <= READ_NONE;
      done <= 1'b0;
    end else begin
      done <= advance && soft_last;
      read_held <= read_sent;
      if (grant_left) begin
        read_sent <= READ_LEFT;
      end else if (grant_right) begin
        read_sent <= READ_RIGHT;
      end else if (grant_result) begin
        read_sent <= READ_RESULT;
      end else begin
        read_sent <= READ_NONE;
      end
      if (abort || start) begin
        active <= 1'b0;
        read_sent <= READ_NONE;
        read_held <= READ_NONE;
        if (start) begin
          mod8_job <= mod8;
          soft_tag <= tag;
        end
      end else if (trellis_done) begin
        active <= 1'b1;
        left_issued <= '0;
        right_issued <= '0;
        result_issued <= '0;
        writes_issued <= '0;
      end else begin
        if (advance && soft_last) begin
          active <= 1'b0;
        end
        if (grant_left) begin
          left_issued <= left_issued + 6'd1;
        end
        if (grant_right) begin
          right_issued <= right_issued + 6'd1;
        end
        if (grant_result) begin
          result_issued <= result_issued + 4'd1;
        end
        if (grant_write) begin
          writes_issued <= writes_issued + 4'd1;
        end
      end
    end
  end

  // Trace one step back
  assign traced_state = read_held == READ_LEFT ? left_state : right_state;
  assign traced_next = surv_dout[3 * traced_state +: 3];
  assign traced_difference = mdiff_dout[8 * traced_state +: 8];
  assign traced_result = {traced_next, traced_difference[7] ? 5'd31 : traced_difference[6:2]};
  assign right_position = 6'(TRACE_READS - 1) - right_returned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_state <= '0;
      right_state <= '0;
      left_returned <= '0;
      right_returned <= '0;
      result_word <= '0;
      write_pending <= 1'b0;
      write_index <= '0;
    end else begin
      if (trellis_done) begin
        left_state <= best_left;
        right_state <= best_right;
        left_returned <= '0;
        right_returned <= '0;
      end
      if (grant_write || abort || start) begin
        write_pending <= 1'b0;
      end
      if (read_held == READ_LEFT) begin
        left_state <= traced_next;
        left_returned <= left_returned + 6'd1;
      end
      if (read_held == READ_RIGHT) begin
        right_state <= traced_next;
        right_returned <= right_returned + 6'd1;
        // Right symbols arrive last first, so each word is written when its lowest symbol arrives
        if (right_returned >= 6'(SILENT_READS)) begin
          result_word[right_position[1:0]] <= traced_result;
          if (right_position[1:0] == 2'd0) begin
            write_pending <= 1'b1;
            write_index <= right_position[5:2];
          end
        end
      end
    end
  end

  // Buffer results in symbol order
  assign push = (read_held == READ_LEFT && left_returned >= 6'(SILENT_READS)) || unpack_count != 3'd0;
  assign push_value = unpack_count != 3'd0 ? unpack_word[0] : traced_result;
  assign pop = fifo_count != 4'd0 && (!current_valid || (advance && last_bit));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      reserved <= '0;
      unpack_word <= '0;
      unpack_count <= '0;
      result_returned <= '0;
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        result_fifo[i] <= '0;
      end
    end else begin
      if (abort || start) begin
        fifo_write <= '0;
        fifo_read <= '0;
        fifo_count <= '0;
        reserved <= '0;
        unpack_count <= '0;
        result_returned <= '0;
      end else begin
        if (push) begin
          result_fifo[fifo_write] <= push_value;
          fifo_write <= fifo_write + 3'd1;
        end
        if (pop) begin
          fifo_read <= fifo_read + 3'd1;
        end
        fifo_count <= fifo_count + 4'(push) - 4'(pop);
        if (grant_left && left_issued >= 6'(SILENT_READS)) begin
          reserved <= reserved + 4'd1 - 4'(pop);
        end else if (grant_result) begin
          reserved <= reserved + (result_issued == 4'(RESULT_WORDS - 1) ? 4'd2 : 4'd4) - 4'(pop);
        end else begin
          reserved <= reserved - 4'(pop);
        end
        if (read_held == READ_RESULT) begin
          unpack_word <= surv_dout;
          unpack_count <= result_returned == 4'(RESULT_WORDS - 1) ? 3'd2 : 3'd4;
          result_returned <= result_returned + 4'd1;
        end else if (unpack_count != 3'd0) begin
          unpack_word <= {8'd0, unpack_word[3:1]};
          unpack_count <= unpack_count - 3'd1;
        end
      end
    end
  end

  // Emit the bits of each symbol
  always_comb begin
    case (current_symbol)
      3'd0: gray_bits = 3'b111;
      3'd1: gray_bits = 3'b011;
      3'd2: gray_bits = 3'b010;
      3'd3: gray_bits = 3'b000;
      3'd4: gray_bits = 3'b001;
      3'd5: gray_bits = 3'b101;
      3'd6: gray_bits = 3'b100;
      default: gray_bits = 3'b110;
    endcase
  end

  always_comb begin
    if (!mod8_job) begin
      bit_value = current_symbol[2];
    end else if (bit_index == 2'd0) begin
      bit_value = gray_bits[2];
    end else if (bit_index == 2'd1) begin
      bit_value = gray_bits[1];
    end else begin
      bit_value = gray_bits[0];
    end
  end

  assign last_bit = !mod8_job || bit_index == 2'd2;
  assign soft_valid = current_valid;
  assign soft_data = bit_value ? 6'd0 - {1'b0, current_magnitude} : {1'b0, current_magnitude};
  assign soft_last = last_bit && result_count == 7'(LAST_RESULT);
  assign soft_mod = mod8_job;
  assign advance = current_valid && soft_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_symbol <= '0;
      current_magnitude <= '0;
      bit_index <= '0;
      result_count <= '0;
    end else begin
      if (abort || start) begin
        current_valid <= 1'b0;
        result_count <= '0;
      end else begin
        if (advance) begin
          bit_index <= bit_index + 2'd1;
          if (last_bit) begin
            result_count <= result_count + 7'd1;
          end
        end
        if (pop) begin
          current_valid <= 1'b1;
          current_symbol <= result_fifo[fifo_read][7:5];
          current_magnitude <= result_fifo[fifo_read][4:0];
          bit_index <= '0;
        end else if (advance && last_bit) begin
          current_valid <= 1'b0;
        end
      end
    end
  end

endmodule
