// Channel estimate and timing search

module chest (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         start,
  input  logic                         abort,
  input  logic [7:0]                   win,
  input  logic [1:0]                   mod_field,
  input  logic [25:0]                  train,
  output logic                         read_req,
  output logic [7:0]                   read_index,
  input  logic                         read_grant,
  input  logic                         sample_valid,
  input  logic [23:0]                  sample_gmsk,
  input  logic [23:0]                  sample_psk,
  output logic                         done,
  output logic                         mod8,
  output logic [4:0]                   tau,
  output logic [15:0]                  energy,
  output logic signed [5:0][1:0][11:0] taps
);

  localparam logic [7:0] FIRST_INDEX = 8'd66;

  // Post steps after each correlation
  localparam logic [3:0] STEP_NEW_GMSK = 4'd3;
  localparam logic [3:0] STEP_OLD_GMSK = 4'd5;
  localparam logic [3:0] STEP_CHANGE_GMSK = 4'd6;
  localparam logic [3:0] STEP_UPDATE_GMSK = 4'd7;
  localparam logic [3:0] STEP_NEW_PSK = 4'd7;
  localparam logic [3:0] STEP_COMPARE_GMSK = 4'd8;
  localparam logic [3:0] STEP_OLD_PSK = 4'd9;
  localparam logic [3:0] STEP_CHANGE_PSK = 4'd10;
  localparam logic [3:0] STEP_UPDATE_PSK = 4'd11;
  localparam logic [3:0] STEP_COMPARE_PSK = 4'd12;

  logic [4:0]                   last_u;

  logic                         request_active;
  logic [4:0]                   request_u;
  logic [3:0]                   request_k;

  logic                         response_active;
  logic [4:0]                   response_u;
  logic [3:0]                   response_k;
  logic                         negate;
  logic                         first_term;
  logic                         correlation_done;
  logic signed [16:0]           sum_gmsk_i;
  logic signed [16:0]           sum_gmsk_q;
  logic signed [16:0]           sum_psk_i;
  logic signed [16:0]           sum_psk_q;
  logic signed [16:0]           accumulator_gmsk_i;
  logic signed [16:0]           accumulator_gmsk_q;
  logic signed [16:0]           accumulator_psk_i;
  logic signed [16:0]           accumulator_psk_q;

  logic [6:0][1:0][11:0]        window_gmsk;
  logic [6:0][1:0][11:0]        window_psk;

  logic                         post_active;
  logic [3:0]                   post_step;
  logic [4:0]                   post_u;
  logic signed [11:0]           square_operand;
  logic [11:0]                  magnitude;
  logic [11:0]                  square_input;
  logic [22:0]                  square;
  logic [22:0]                  first_square;
  logic [23:0]                  energy_new;
  logic [23:0]                  energy_old;

  logic                         update;
  logic                         update_psk;
  logic [23:0]                  energy_leaving;
  logic signed [24:0]           energy_change;
  logic [23:0]                  running_base;
  logic [23:0]                  running_next;
  logic [23:0]                  running_gmsk;
  logic [23:0]                  running_psk;

  logic                         compare;
  logic                         compare_psk;
  logic [23:0]                  running_current;
  logic [23:0]                  best_current;
  logic                         take;
  logic                         take_gmsk;
  logic                         take_psk;
  logic [23:0]                  best_energy_gmsk;
  logic [23:0]                  best_energy_psk;
  logic [4:0]                   best_tau_gmsk;
  logic [4:0]                   best_tau_psk;
  logic [5:0][1:0][11:0]        best_taps_gmsk;
  logic [5:0][1:0][11:0]        best_taps_psk;

  logic                         decide;
  logic                         choose_psk;
  logic [23:0]                  chosen_energy;

  logic                         clock_accumulators;
  logic                         clock_windows;
  logic                         clock_best_gmsk;
  logic                         clock_best_psk;

  // Count of u is T + 5 = win - 142
  assign last_u = 5'(win - 8'd143);

  // Request 16 samples for each u
  assign read_req = request_active;
  assign read_index = FIRST_INDEX + 8'(request_u) + 8'(request_k);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_active <= 1'b0;
      request_u <= '0;
      request_k <= '0;
    end else if (abort) begin
      request_active <= 1'b0;
    end else if (start) begin
      request_active <= 1'b1;
      request_u <= '0;
      request_k <= '0;
    end else if (read_req && read_grant) begin
      request_k <= request_k + 1'b1;
      if (request_k == 4'd15) begin
        request_u <= request_u + 1'b1;
        if (request_u == last_u) begin
          request_active <= 1'b0;
        end
      end
    end
  end

  // Correlate with the 16 central training symbols
  assign negate = train[5 + int'(response_k)];
  assign first_term = response_k == 4'd0;
  assign correlation_done = sample_valid && response_active && response_k == 4'd15;

  function automatic logic signed [16:0] correlate(input logic signed [16:0] accumulator, input logic first,
                                                   input logic signed [11:0] value, input logic minus);
    logic signed [16:0] term;
    term = minus ? -17'(value) : 17'(value);
    correlate = first ? term : accumulator + term;
  endfunction

  assign sum_gmsk_i = correlate(accumulator_gmsk_i, first_term, sample_gmsk[23:12], negate);
  assign sum_gmsk_q = correlate(accumulator_gmsk_q, first_term, sample_gmsk[11:0], negate);
  assign sum_psk_i = correlate(accumulator_psk_i, first_term, sample_psk[23:12], negate);
  assign sum_psk_q = correlate(accumulator_psk_q, first_term, sample_psk[11:0], negate);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_active <= 1'b0;
      response_u <= '0;
      response_k <= '0;
    end else if (abort) begin
      response_active <= 1'b0;
    end else if (start) begin
      response_active <= 1'b1;
      response_u <= '0;
      response_k <= '0;
    end else if (sample_valid && response_active) begin
      response_k <= response_k + 1'b1;
      if (correlation_done) begin
        response_u <= response_u + 1'b1;
        if (response_u == last_u) begin
          response_active <= 1'b0;
        end
      end
    end
  end

  clk_gate u_gate_accumulators (
    .clk(clk),
    .enable(sample_valid),
    .scan_en(scan_en),
    .gclk(clock_accumulators)
  );

  always_ff @(posedge clock_accumulators or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_gmsk_i <= '0;
      accumulator_gmsk_q <= '0;
      accumulator_psk_i <= '0;
      accumulator_psk_q <= '0;
    end else begin
      accumulator_gmsk_i <= sum_gmsk_i;
      accumulator_gmsk_q <= sum_gmsk_q;
      accumulator_psk_i <= sum_psk_i;
      accumulator_psk_q <= sum_psk_q;
    end
  end

  // Shift h = g >>> 4 into the windows of the last seven values
  clk_gate u_gate_windows (
    .clk(clk),
    .enable(correlation_done),
    .scan_en(scan_en),
    .gclk(clock_windows)
  );

  always_ff @(posedge clock_windows or negedge rst_n) begin
    if (!rst_n) begin
      window_gmsk <= '0;
      window_psk <= '0;
    end else begin
      window_gmsk <= {sum_gmsk_q[15:4], sum_gmsk_i[15:4], window_gmsk[6:1]};
      window_psk <= {sum_psk_q[15:4], sum_psk_i[15:4], window_psk[6:1]};
    end
  end

  // Step through squares, sums and compares of the newest h
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_active <= 1'b0;
      post_step <= '0;
      post_u <= '0;
      decide <= 1'b0;
    end else if (abort) begin
      post_active <= 1'b0;
      decide <= 1'b0;
    end else begin
      decide <= 1'b0;
      if (correlation_done) begin
        post_active <= 1'b1;
        post_step <= '0;
        post_u <= response_u;
      end else if (post_active) begin
        post_step <= post_step + 1'b1;
        if (post_step == STEP_COMPARE_PSK) begin
          post_active <= 1'b0;
          decide <= post_u == last_u;
        end
      end
    end
  end

  // Square h(u) and h(u - 6) of both modulations in turn, one a cycle
  always_comb begin
    case (post_step[2:1])
      2'd0:    square_operand = window_gmsk[6][post_step[0]];
      2'd1:    square_operand = window_gmsk[0][post_step[0]];
      2'd2:    square_operand = window_psk[6][post_step[0]];
      default: square_operand = window_psk[0][post_step[0]];
    endcase
  end

  assign magnitude = square_operand[11] ? 12'(-square_operand) : square_operand;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_input <= '0;
      square <= '0;
      first_square <= '0;
    end else if (post_active) begin
      square_input <= magnitude;
      square <= 23'(square_input * square_input);
      first_square <= square;
    end
  end

  // Add I and Q squares into e(u) and e(u - 6)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_new <= '0;
      energy_old <= '0;
    end else if (post_active) begin
      if (post_step == STEP_NEW_GMSK || post_step == STEP_NEW_PSK) begin
        energy_new <= 24'(first_square) + 24'(square);
      end
      if (post_step == STEP_OLD_GMSK || post_step == STEP_OLD_PSK) begin
        energy_old <= 24'(first_square) + 24'(square);
      end
    end
  end

  // Keep the sum of the last six energies. With 12-bit samples E stays below 0.87 of 2^24
  // (doc/spec.rst, Channel estimate and timing search), so the sums need 24 bits and no limit.
  assign energy_leaving = post_u >= 5'd6 ? energy_old : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_change <= '0;
    end else if (post_active && (post_step == STEP_CHANGE_GMSK || post_step == STEP_CHANGE_PSK)) begin
      energy_change <= 25'(energy_new) - 25'(energy_leaving);
    end
  end

  assign update = post_active && (post_step == STEP_UPDATE_GMSK || post_step == STEP_UPDATE_PSK);
  assign update_psk = post_step == STEP_UPDATE_PSK;
  assign running_base = post_u == 5'd0 ? '0 : (update_psk ? running_psk : running_gmsk);
  assign running_next = running_base + 24'(energy_change);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_gmsk <= '0;
      running_psk <= '0;
    end else if (update) begin
      if (update_psk) begin
        running_psk <= running_next;
      end else begin
        running_gmsk <= running_next;
      end
    end
  end

  // Keep the first maximum of E(tau), tau = u - 5
  assign compare = post_active && (post_step == STEP_COMPARE_GMSK || post_step == STEP_COMPARE_PSK);
  assign compare_psk = post_step == STEP_COMPARE_PSK;
  assign running_current = compare_psk ? running_psk : running_gmsk;
  assign best_current = compare_psk ? best_energy_psk : best_energy_gmsk;
  assign take = compare && post_u >= 5'd5 && (post_u == 5'd5 || running_current > best_current);
  assign take_gmsk = take && !compare_psk;
  assign take_psk = take && compare_psk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_energy_gmsk <= '0;
      best_energy_psk <= '0;
      best_tau_gmsk <= '0;
      best_tau_psk <= '0;
    end else begin
      if (take_gmsk) begin
        best_energy_gmsk <= running_current;
        best_tau_gmsk <= post_u - 5'd5;
      end
      if (take_psk) begin
        best_energy_psk <= running_current;
        best_tau_psk <= post_u - 5'd5;
      end
    end
  end

  clk_gate u_gate_best_gmsk (
    .clk(clk),
    .enable(take_gmsk),
    .scan_en(scan_en),
    .gclk(clock_best_gmsk)
  );

  always_ff @(posedge clock_best_gmsk or negedge rst_n) begin
    if (!rst_n) begin
      best_taps_gmsk <= '0;
    end else begin
      best_taps_gmsk <= window_gmsk[6:1];
    end
  end

  clk_gate u_gate_best_psk (
    .clk(clk),
    .enable(take_psk),
    .scan_en(scan_en),
    .gclk(clock_best_psk)
  );

  always_ff @(posedge clock_best_psk or negedge rst_n) begin
    if (!rst_n) begin
      best_taps_psk <= '0;
    end else begin
      best_taps_psk <= window_psk[6:1];
    end
  end

  // Decide the modulation: forced, or 8PSK when its energy is strictly greater
  assign choose_psk = mod_field == 2'd2 || (mod_field != 2'd1 && best_energy_psk > best_energy_gmsk);
  assign chosen_energy = choose_psk ? best_energy_psk : best_energy_gmsk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      mod8 <= 1'b0;
      tau <= '0;
      energy <= '0;
    end else begin
      done <= decide && !abort;
      if (decide) begin
        mod8 <= choose_psk;
        tau <= choose_psk ? best_tau_psk : best_tau_gmsk;
        energy <= chosen_energy[23:8];
      end
    end
  end

  assign taps = mod8 ? best_taps_psk : best_taps_gmsk;

endmodule
