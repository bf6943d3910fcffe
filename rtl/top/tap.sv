// Test access port

module tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       tdo_en,
  output logic       test_mode,
  output logic       bist_en,
  input  logic       mbist_done,
  input  logic       mbist_fail,
  input  logic [4:0] mbist_macro,
  input  logic [9:0] mbist_addr
);

  // Controller states
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR        = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR        = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  // Instructions
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] TEST_MODE = 4'b1000;
  localparam logic [3:0] MBIST_CTRL = 4'b1001;
  localparam logic [3:0] MBIST_STATUS = 4'b1010;

  localparam logic [31:0] IDCODE_VALUE = 32'h2A3DE001;

  tap_state_t        state;
  tap_state_t        next_state;
  logic [3:0]        instruction;
  logic [3:0]        ir_shift;
  logic [3:0]        next_ir_shift;
  logic [31:0]       dr_shift;
  logic [31:0]       next_dr_shift;
  logic [31:0]       dr_capture;
  logic [4:0]        dr_last;
  logic              done_sync;
  logic              done_cleared;
  logic              status_done;
  logic [2:0]        status_age;
  logic [15:0]       status_sample;

  // Follow TMS
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Shift the instruction
  always_comb begin
    next_ir_shift = ir_shift;
    if (state == CAPTURE_IR) begin
      next_ir_shift = 4'b0001;
    end else if (state == SHIFT_IR) begin
      next_ir_shift = {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
      instruction <= IDCODE;
    end else begin
      ir_shift <= next_ir_shift;
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  // Take the BIST result only after done has been seen low since the last start
  cdc_sync u_done_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d(mbist_done),
    .q(done_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_cleared <= 1'b1;
    end else if (state == UPDATE_DR && instruction == MBIST_CTRL && dr_shift[0] && !bist_en) begin
      done_cleared <= 1'b0;
    end else if (!done_sync) begin
      done_cleared <= 1'b1;
    end
  end

  // Sample the failure fields once the done level is seen high, and use the sample only after the level
  // has stayed high for four more edges. The core reset clears the fields and the done level at once,
  // at any point of a tck cycle, so a sample taken as it is asserted may hold some bits from before the
  // reset and some from after. done_sync falls at the second or third edge after the assertion, so a
  // reset asserted before the edge after the sample has brought it low by the fourth edge, and the
  // sample is then dropped: the status reads as not done until done is seen high again and a new
  // sample has aged.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_age <= '0;
    end else if (!done_sync) begin
      status_age <= '0;
    end else if (status_age != 3'd4) begin
      status_age <= status_age + 3'd1;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_sample <= '0;
    end else if (done_sync && status_age == 3'd0) begin
      status_sample <= {mbist_addr, mbist_macro, mbist_fail};
    end
  end

  assign status_done = done_sync && (status_age == 3'd4) && done_cleared;

  // Select the data register
  always_comb begin
    dr_capture = '0;
    dr_last = 5'd0;
    case (instruction)
      IDCODE: begin
        dr_capture = IDCODE_VALUE;
        dr_last = 5'd31;
      end
      TEST_MODE: begin
        dr_capture[0] = test_mode;
      end
      MBIST_CTRL: begin
        dr_capture[0] = bist_en;
      end
      MBIST_STATUS: begin
        if (status_done) begin
          dr_capture[16:0] = {status_sample, 1'b1};
        end
        dr_last = 5'd16;
      end
      default: begin
        dr_capture = '0;
      end
    endcase
  end

  // Shift the data register, TDI entering at the selected length
  always_comb begin
    next_dr_shift = dr_shift;
    if (state == CAPTURE_DR) begin
      next_dr_shift = dr_capture;
    end else if (state == SHIFT_DR) begin
      for (int position = 0; position < 32; position++) begin
        if (position == 31 || position == int'(dr_last)) begin
          next_dr_shift[position] = tdi;
        end else begin
          next_dr_shift[position] = dr_shift[position+1];
        end
      end
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else begin
      dr_shift <= next_dr_shift;
    end
  end

  // Update the control registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode <= 1'b0;
      bist_en <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode <= 1'b0;
      bist_en <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (instruction == TEST_MODE) begin
        test_mode <= dr_shift[0];
      end
      if (instruction == MBIST_CTRL) begin
        bist_en <= dr_shift[0];
      end
    end
  end

  // Launch TDO on the rising edge with the bit that the next shift presents
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (next_state == SHIFT_IR) ? next_ir_shift[0] : next_dr_shift[0];
      tdo_en <= (next_state == SHIFT_IR) || (next_state == SHIFT_DR);
    end
  end

endmodule
