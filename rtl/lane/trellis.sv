// Reduced-state trellis

module trellis
  import izar_pkg::*;
#(
  parameter int UNITS = BMU_COUNT
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  abort,
  input  logic                  start,
  input  logic                  mod8,
  input  logic [5:0][1:0][11:0] taps,
  input  logic [25:0]           train,
  input  logic [4:0]            tau,
  output logic                  trl_req,
  output logic [7:0]            trl_idx,
  input  logic                  trl_gnt,
  input  logic                  trl_rvalid,
  input  logic [23:0]           trl_y,
  output logic                  samples_done,
  output logic                  mem_write,
  output logic [7:0]            mem_address,
  output logic [23:0]           mem_decisions,
  output logic [63:0]           mem_differences,
  output logic                  done,
  output logic [2:0]            best_right,
  output logic [2:0]            best_left
);

  localparam int STEP_CYCLES = (64 + UNITS - 1) / UNITS;
  localparam int LAST_STEP = 60;
  localparam int SAMPLE_COUNT = 122;
  localparam int FIFO_DEPTH = 4;
  localparam int TABLE_ITEMS = 12;

  // Values that every rotation of one tap is built from
  typedef struct packed {
    logic [12:0] tap_i;
    logic [12:0] tap_q;
    logic [12:0] diagonal_difference;
    logic [12:0] diagonal_sum;
    logic        tie_difference;
    logic        tie_sum;
  } tap_set_t;

  // One component of a negated rotation, value plus a carry of -1, 0 or 1
  typedef struct packed {
    logic [12:0] value;
    logic [1:0]  carry;
  } term_t;

  typedef term_t [1:0] complex_term_t;

  function automatic term_t negated(input logic [12:0] value, input logic negative, input logic tie);
    term_t term;
    if (negative) begin
      term.value = value;
      term.carry = tie ? 2'b11 : 2'b00;
    end else begin
      term.value = ~value;
      term.carry = 2'b01;
    end
    return term;
  endfunction

  // Every rotation is a signed choice of a, b, d(a - b) and d(a + b), with d(v) = (181 v + 128) >>> 8.
  // The rounding is not symmetric, so d(-v) is 1 - d(v) where 181 v is 128 modulo 256 (the tie bit).
  function automatic complex_term_t minus_rotation(input tap_set_t set, input logic [2:0] point);
    complex_term_t terms;
    logic [12:0]   value_i;
    logic [12:0]   value_q;
    logic          tie_i;
    logic          tie_q;
    case (point[1:0])
      2'd0: begin
        value_i = set.tap_i;
        value_q = set.tap_q;
        tie_i = 1'b0;
        tie_q = 1'b0;
      end
      2'd1: begin
        value_i = set.diagonal_difference;
        value_q = set.diagonal_sum;
        tie_i = set.tie_difference;
        tie_q = set.tie_sum;
      end
      2'd2: begin
        value_i = set.tap_q;
        value_q = set.tap_i;
        tie_i = 1'b0;
        tie_q = 1'b0;
      end
      default: begin
        value_i = set.diagonal_sum;
        value_q = set.diagonal_difference;
        tie_i = set.tie_sum;
        tie_q = set.tie_difference;
      end
    endcase
    terms[0] = negated(value_i, point[2] ^ point[1], tie_i);
    terms[1] = negated(value_q, point[2], tie_q);
    return terms;
  endfunction

  // Metrics wrap modulo 2^18 instead of being normalized and saturated. The live sums of one step lie within
  // 77,696 of each other, so the sign of their difference orders them and the differences are exact.
  function automatic logic less(input logic a_valid, input logic [17:0] a, input logic b_valid,
                                input logic [17:0] b);
    logic [17:0] difference;
    difference = a - b;
    return a_valid && (!b_valid || difference[17]);
  endfunction

  // Job state
  logic busy;
  logic issuing;
  logic table_ready;
  logic flush;

  // Sample requests and buffer
  logic [6:0]  request_count;
  logic [7:0]  right_index;
  logic [7:0]  left_index;
  logic [3:0]  in_flight;
  logic [3:0]  in_flight_next;
  logic [3:0]  discard;
  logic [6:0]  response_count;
  logic        request_taken;
  logic        response_kept;
  logic [23:0] sample_fifo [FIFO_DEPTH];
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [2:0]  fifo_count;
  logic        sample_pop;
  logic [23:0] sample;
  logic [FIFO_DEPTH-1:0] fifo_clock;
  logic        sample_clock;

  // Diagonal table
  logic [3:0]       table_item;
  logic             table_x_valid;
  logic [2:0]       table_x_tap;
  logic             table_x_sum;
  logic [12:0]      table_x;
  logic             table_product_valid;
  logic [2:0]       table_product_tap;
  logic             table_product_sum;
  logic [20:0]      table_product;
  logic [20:0]      table_rounded;
  tap_set_t         table_set;
  logic [5:0][1:0][12:0] diagonal;
  logic [5:0][1:0]  tie;
  logic [5:0][1:0]  table_clock;
  tap_set_t         tap_sets [6];

  // Per-half state
  logic [1:0][7:0][17:0]     metric;
  logic [1:0][7:0]           state_valid;
  logic [1:0][7:0][3:0][2:0] survivor;
  logic [1:0]                half_clock;
  logic [7:0]                start_valid [2];
  logic [3:0][2:0]           start_survivor [2];

  // Issue counters
  logic       issue_half;
  logic [5:0] issue_step;
  logic [4:0] issue_cycle;
  logic [6:0] issue_base;
  logic       issue;
  logic       issue_first;
  logic       issue_last;
  logic [6:0] issue_top;
  logic [2:0] issue_state;

  // Survivor fetch stage
  logic            fetch_valid;
  logic            fetch_half;
  logic            fetch_first;
  logic            fetch_last;
  logic [6:0]      fetch_base;
  logic [2:0]      fetch_state;
  logic [3:0][2:0] fetch_survivor;

  // Partial prediction stage
  logic             partial_valid;
  logic             partial_half;
  logic             partial_last;
  logic [6:0]       partial_base;
  logic [1:0][14:0] partial_near;
  logic [1:0][13:0] partial_far;
  complex_term_t    isi_terms [5];
  logic [1:0][14:0] near_sum;
  logic [1:0][13:0] far_sum;

  // Residual stage
  logic             residual_valid;
  logic             residual_half;
  logic             residual_last;
  logic [6:0]       residual_base;
  logic [1:0][15:0] residual_now;
  logic [1:0][15:0] residual_before;
  logic [1:0][15:0] residual_next;

  // Branch error stage
  logic                        error_valid;
  logic                        error_half;
  logic                        error_last;
  logic [6:0]                  error_base;
  logic [UNITS-1:0][1:0][15:0] error;
  tap_set_t                    head_set;

  // Branch metric stage
  logic                   branch_valid;
  logic                   branch_last;
  logic [6:0]             branch_base;
  logic [UNITS-1:0][15:0] branch_metric;
  logic [6:0]             error_top;
  logic [2:0]             error_state;
  logic [17:0]            metric_now;
  logic [17:0]            metric_before;
  logic                   metric_now_valid;
  logic                   metric_before_valid;

  // Path sum stage
  logic                   sum_valid;
  logic                   sum_last;
  logic [6:0]             sum_base;
  logic [UNITS-1:0][17:0] path_sum;
  logic [UNITS-1:0]       path_valid;

  // Add-compare-select accumulators
  logic [7:0][17:0] least;
  logic [7:0]       least_valid;
  logic [7:0][2:0]  least_state;
  logic [7:0][17:0] second;
  logic [7:0]       second_valid;
  logic [7:0]       least_clock;
  logic [7:0]       second_clock;
  logic [7:0]       slot_active;
  logic [7:0]       slot_first;
  logic [7:0][2:0]  slot_state;
  logic [7:0][17:0] slot_value;
  logic [7:0]       slot_value_valid;
  logic [7:0]       take_least;
  logic [7:0]       take_second;

  // Step capture
  logic                 capture;
  logic                 capture_half;
  logic [5:0]           capture_step;
  logic                 capture_clock;
  logic [7:0][3:0][2:0] survivor_captured;
  logic [7:0][3:0][2:0] survivor_next;
  logic [7:0]           valid_next;
  logic [7:0][7:0]      difference;

  // Best final state
  logic        scan_active;
  logic        scan_half;
  logic [2:0]  scan_index;
  logic        scan_found;
  logic [17:0] scan_metric;
  logic [2:0]  scan_state;
  logic        scan_take;
  logic        scan_step;
  logic        left_final;

  // Request handshake
  assign flush = abort || start;
  assign request_taken = trl_req && trl_gnt;
  assign in_flight_next = in_flight + 4'(request_taken) - 4'(trl_rvalid);
  assign response_kept = trl_rvalid && discard == 4'd0 && !flush;
  assign trl_idx = request_count[0] ? left_index : right_index;

  always_comb begin
    logic [3:0] reserved;
    reserved = 4'(fifo_count) + in_flight;
    trl_req = busy && request_count != 7'(SAMPLE_COUNT) && discard == 4'd0 && reserved < 4'(FIFO_DEPTH);
  end

  // Count requests and drop the responses of an aborted job
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      discard <= '0;
    end else begin
      in_flight <= in_flight_next;
      if (flush) begin
        discard <= in_flight_next;
      end else if (trl_rvalid && discard != 4'd0) begin
        discard <= discard - 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_count <= '0;
      right_index <= '0;
      left_index <= '0;
      response_count <= '0;
      samples_done <= 1'b0;
    end else begin
      samples_done <= response_kept && response_count == 7'(SAMPLE_COUNT - 1);
      if (start) begin
        request_count <= '0;
        right_index <= 8'(tau) + 8'd87;
        left_index <= 8'(tau) + 8'd65;
        response_count <= '0;
      end else begin
        if (request_taken) begin
          request_count <= request_count + 7'd1;
          if (request_count[0]) begin
            left_index <= left_index - 8'd1;
          end else begin
            right_index <= right_index + 8'd1;
          end
        end
        if (response_kept) begin
          response_count <= response_count + 7'd1;
        end
      end
    end
  end

  // Buffer samples, one popped as a step enters the fetch stage
  assign sample_pop = fetch_valid && fetch_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (flush) begin
        fifo_write <= '0;
        fifo_read <= '0;
        fifo_count <= '0;
      end else begin
        if (response_kept) begin
          fifo_write <= fifo_write + 2'd1;
        end
        if (sample_pop) begin
          fifo_read <= fifo_read + 2'd1;
        end
        fifo_count <= fifo_count + 3'(response_kept) - 3'(sample_pop);
      end
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    clk_gate u_gate_entry (
      .clk(clk),
      .enable(response_kept && fifo_write == 2'(i)),
      .scan_en(scan_en),
      .gclk(fifo_clock[i])
    );

    logic [23:0] entry;

    always_ff @(posedge fifo_clock[i] or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= trl_y;
      end
    end

    assign sample_fifo[i] = entry;
  end

  clk_gate u_gate_sample (
    .clk(clk),
    .enable(sample_pop),
    .scan_en(scan_en),
    .gclk(sample_clock)
  );

  always_ff @(posedge sample_clock or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else begin
      sample <= sample_fifo[fifo_read];
    end
  end

  // Collect tap sets
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      tap_sets[j].tap_i = {taps[j][0][11], taps[j][0]};
      tap_sets[j].tap_q = {taps[j][1][11], taps[j][1]};
      tap_sets[j].diagonal_difference = diagonal[j][0];
      tap_sets[j].diagonal_sum = diagonal[j][1];
      tap_sets[j].tie_difference = tie[j][0];
      tap_sets[j].tie_sum = tie[j][1];
    end
  end

  // Compute the diagonals, one product by 181 a cycle
  always_comb begin
    table_set = tap_sets[5];
    for (int j = 0; j < 5; j++) begin
      if (table_item[3:1] == 3'(j)) begin
        table_set = tap_sets[j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_item <= '0;
      table_x_valid <= 1'b0;
      table_x_tap <= '0;
      table_x_sum <= 1'b0;
      table_x <= '0;
      table_product_valid <= 1'b0;
      table_product_tap <= '0;
      table_product_sum <= 1'b0;
      table_product <= '0;
      table_ready <= 1'b0;
    end else begin
      if (flush) begin
        table_item <= '0;
        table_x_valid <= 1'b0;
        table_product_valid <= 1'b0;
        table_ready <= 1'b0;
      end else begin
        table_x_valid <= busy && table_item != 4'(TABLE_ITEMS);
        if (busy && table_item != 4'(TABLE_ITEMS)) begin
          table_item <= table_item + 4'd1;
        end
        table_product_valid <= table_x_valid;
        if (table_product_valid && table_product_tap == 3'd5 && table_product_sum) begin
          table_ready <= 1'b1;
        end
      end
      table_x_tap <= table_item[3:1];
      table_x_sum <= table_item[0];
      if (table_item[0]) begin
        table_x <= table_set.tap_i + table_set.tap_q;
      end else begin
        table_x <= table_set.tap_i - table_set.tap_q;
      end
      table_product_tap <= table_x_tap;
      table_product_sum <= table_x_sum;
      table_product <= {{8{table_x[12]}}, table_x} + {{6{table_x[12]}}, table_x, 2'b0}
                     + {{4{table_x[12]}}, table_x, 4'b0} + {{3{table_x[12]}}, table_x, 5'b0}
                     + {table_x[12], table_x, 7'b0};
    end
  end

  assign table_rounded = table_product + 21'd128;

  for (genvar j = 0; j < 6; j++) begin : g_tap
    for (genvar k = 0; k < 2; k++) begin : g_kind
      clk_gate u_gate_diagonal (
        .clk(clk),
        .enable(table_product_valid && table_product_tap == 3'(j) && table_product_sum == 1'(k)),
        .scan_en(scan_en),
        .gclk(table_clock[j][k])
      );

      logic [12:0] rounded;
      logic        rounding_tie;

      always_ff @(posedge table_clock[j][k] or negedge rst_n) begin
        if (!rst_n) begin
          rounded <= '0;
          rounding_tie <= 1'b0;
        end else begin
          rounded <= table_rounded[20:8];
          rounding_tie <= table_product[7:0] == 8'h80;
        end
      end

      assign diagonal[j][k] = rounded;
      assign tie[j][k] = rounding_tie;
    end
  end

  // Issue UNITS branches a cycle, right and left steps in turn
  // A step of one half waits for a sample, and the other half's step covers its feedback latency.
  assign issue_first = issue_cycle == 5'd0;
  assign issue_last = issue_cycle == 5'(STEP_CYCLES - 1);
  assign issue = issuing && table_ready && (!issue_first || fifo_count != 3'd0);
  assign issue_top = issue_base + 7'(UNITS - 1);
  assign issue_state = issue_top[6] ? 3'd7 : issue_top[5:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      issue_half <= 1'b0;
      issue_step <= '0;
      issue_cycle <= '0;
      issue_base <= '0;
    end else begin
      if (abort) begin
        busy <= 1'b0;
        issuing <= 1'b0;
      end else if (start) begin
        busy <= 1'b1;
        issuing <= 1'b1;
        issue_half <= 1'b0;
        issue_step <= '0;
        issue_cycle <= '0;
        issue_base <= '0;
      end else begin
        if (done) begin
          busy <= 1'b0;
        end
        if (issue) begin
          if (issue_last) begin
            issue_cycle <= '0;
            issue_base <= '0;
            issue_half <= !issue_half;
            if (issue_half) begin
              issue_step <= issue_step + 6'd1;
              if (issue_step == 6'(LAST_STEP)) begin
                issuing <= 1'b0;
              end
            end
          end else begin
            issue_cycle <= issue_cycle + 5'd1;
            issue_base <= issue_base + 7'(UNITS);
          end
        end
      end
    end
  end

  // Fetch the survivor of the state whose branches end this cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_half <= 1'b0;
      fetch_first <= 1'b0;
      fetch_last <= 1'b0;
      fetch_base <= '0;
      fetch_state <= '0;
      fetch_survivor <= '0;
    end else begin
      fetch_valid <= issue && !flush;
      fetch_half <= issue_half;
      fetch_first <= issue_first;
      fetch_last <= issue_last;
      fetch_base <= issue_base;
      fetch_state <= issue_state;
      fetch_survivor <= survivor[issue_half][issue_state];
    end
  end

  // Sum the survivor's rotated taps, h1 .. h5 right and h4 .. h0 left
  always_comb begin
    isi_terms[0] = minus_rotation(fetch_half ? tap_sets[4] : tap_sets[1], fetch_state);
    for (int i = 1; i < 5; i++) begin
      isi_terms[i] = minus_rotation(fetch_half ? tap_sets[4 - i] : tap_sets[i + 1], fetch_survivor[i - 1]);
    end
    for (int c = 0; c < 2; c++) begin
      near_sum[c] = {{2{isi_terms[0][c].value[12]}}, isi_terms[0][c].value}
                  + {{2{isi_terms[1][c].value[12]}}, isi_terms[1][c].value}
                  + {{2{isi_terms[2][c].value[12]}}, isi_terms[2][c].value}
                  + {{13{isi_terms[0][c].carry[1]}}, isi_terms[0][c].carry}
                  + {{13{isi_terms[1][c].carry[1]}}, isi_terms[1][c].carry}
                  + {{13{isi_terms[2][c].carry[1]}}, isi_terms[2][c].carry};
      far_sum[c] = {isi_terms[3][c].value[12], isi_terms[3][c].value}
                 + {isi_terms[4][c].value[12], isi_terms[4][c].value}
                 + {{12{isi_terms[3][c].carry[1]}}, isi_terms[3][c].carry}
                 + {{12{isi_terms[4][c].carry[1]}}, isi_terms[4][c].carry};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_half <= 1'b0;
      partial_last <= 1'b0;
      partial_base <= '0;
      partial_near <= '0;
      partial_far <= '0;
    end else begin
      partial_valid <= fetch_valid && !flush;
      partial_half <= fetch_half;
      partial_last <= fetch_last;
      partial_base <= fetch_base;
      partial_near <= near_sum;
      partial_far <= far_sum;
    end
  end

  // Subtract the interference from the sample
  always_comb begin
    residual_next[0] = {{4{sample[23]}}, sample[23:12]} + {partial_near[0][14], partial_near[0]}
                     + {{2{partial_far[0][13]}}, partial_far[0]};
    residual_next[1] = {{4{sample[11]}}, sample[11:0]} + {partial_near[1][14], partial_near[1]}
                     + {{2{partial_far[1][13]}}, partial_far[1]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
      residual_half <= 1'b0;
      residual_last <= 1'b0;
      residual_base <= '0;
      residual_now <= '0;
      residual_before <= '0;
    end else begin
      residual_valid <= partial_valid && !flush;
      residual_half <= partial_half;
      residual_last <= partial_last;
      residual_base <= partial_base;
      residual_now <= residual_next;
      residual_before <= residual_now;
    end
  end

  // Subtract each new symbol's term, h0 right and h5 left
  assign head_set = residual_half ? tap_sets[5] : tap_sets[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_half <= 1'b0;
      error_last <= 1'b0;
      error_base <= '0;
      error <= '0;
    end else begin
      error_valid <= residual_valid && !flush;
      error_half <= residual_half;
      error_last <= residual_last;
      error_base <= residual_base;
      for (int j = 0; j < UNITS; j++) begin
        logic [6:0]       branch;
        logic [6:0]       top;
        logic [1:0][15:0] residual;
        complex_term_t    head;
        branch = residual_base + 7'(j);
        top = residual_base + 7'(UNITS - 1);
        // The residual register holds the state whose branches end this cycle. An earlier state's is one cycle old.
        if (top[6] || branch[5:3] == top[5:3]) begin
          residual = residual_now;
        end else begin
          residual = residual_before;
        end
        head = minus_rotation(head_set, branch[2:0]);
        for (int c = 0; c < 2; c++) begin
          error[j][c] <= residual[c] + {{3{head[c].value[12]}}, head[c].value} + {{14{head[c].carry[1]}}, head[c].carry};
        end
      end
    end
  end

  // Form branch metrics and fetch the state's path metric
  assign error_top = error_base + 7'(UNITS - 1);
  assign error_state = error_top[6] ? 3'd7 : error_top[5:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
      branch_last <= 1'b0;
      branch_base <= '0;
      branch_metric <= '0;
      metric_now <= '0;
      metric_before <= '0;
      metric_now_valid <= 1'b0;
      metric_before_valid <= 1'b0;
    end else begin
      branch_valid <= error_valid && !flush;
      branch_last <= error_last;
      branch_base <= error_base;
      metric_now <= metric[error_half][error_state];
      metric_now_valid <= state_valid[error_half][error_state];
      metric_before <= metric_now;
      metric_before_valid <= metric_now_valid;
      for (int j = 0; j < UNITS; j++) begin
        logic [14:0] magnitude_i;
        logic [14:0] magnitude_q;
        magnitude_i = (error[j][0][14:0] ^ {15{error[j][0][15]}}) + 15'(error[j][0][15]);
        magnitude_q = (error[j][1][14:0] ^ {15{error[j][1][15]}}) + 15'(error[j][1][15]);
        branch_metric[j] <= 16'(magnitude_i) + 16'(magnitude_q);
      end
    end
  end

  // Add path metrics
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
      sum_base <= '0;
      path_sum <= '0;
      path_valid <= '0;
    end else begin
      sum_valid <= branch_valid && !flush;
      sum_last <= branch_last;
      sum_base <= branch_base;
      for (int j = 0; j < UNITS; j++) begin
        logic [6:0] branch;
        logic [6:0] top;
        branch = branch_base + 7'(j);
        top = branch_base + 7'(UNITS - 1);
        if (top[6] || branch[5:3] == top[5:3]) begin
          path_sum[j] <= metric_now + 18'(branch_metric[j]);
          path_valid[j] <= metric_now_valid && !branch[6];
        end else begin
          path_sum[j] <= metric_before + 18'(branch_metric[j]);
          path_valid[j] <= metric_before_valid;
        end
      end
    end
  end

  // Route sums to their new states
  always_comb begin
    for (int x = 0; x < 8; x++) begin
      slot_active[x] = 1'b0;
      slot_state[x] = '0;
      slot_value[x] = '0;
      slot_value_valid[x] = 1'b0;
      for (int j = 0; j < UNITS; j++) begin
        logic [6:0] branch;
        branch = sum_base + 7'(j);
        if (branch[2:0] == 3'(x) && !branch[6]) begin
          slot_active[x] = sum_valid;
          slot_state[x] = branch[5:3];
          slot_value[x] = path_sum[j];
          slot_value_valid[x] = path_valid[j];
        end
      end
      slot_first[x] = slot_state[x] == 3'd0;
      take_least[x] = less(slot_value_valid[x], slot_value[x], least_valid[x], least[x]);
      take_second[x] = less(slot_value_valid[x], slot_value[x], second_valid[x], second[x]);
    end
  end

  // Keep the least and second sums
  // Predecessors arrive in increasing order, so a strict compare keeps the lowest state on a tie.
  for (genvar x = 0; x < 8; x++) begin : g_slot
    clk_gate u_gate_least (
      .clk(clk),
      .enable(slot_active[x] && (slot_first[x] || take_least[x])),
      .scan_en(scan_en),
      .gclk(least_clock[x])
    );

    clk_gate u_gate_second (
      .clk(clk),
      .enable(slot_active[x] && (slot_first[x] || take_least[x] || take_second[x])),
      .scan_en(scan_en),
      .gclk(second_clock[x])
    );

    logic [17:0] least_value;
    logic        least_value_valid;
    logic [2:0]  least_value_state;
    logic [17:0] second_value;
    logic        second_value_valid;

    always_ff @(posedge least_clock[x] or negedge rst_n) begin
      if (!rst_n) begin
        least_value <= '0;
        least_value_valid <= 1'b0;
        least_value_state <= '0;
      end else begin
        least_value <= slot_value[x];
        least_value_valid <= slot_value_valid[x];
        least_value_state <= slot_state[x];
      end
    end

    always_ff @(posedge second_clock[x] or negedge rst_n) begin
      if (!rst_n) begin
        second_value <= '0;
        second_value_valid <= 1'b0;
      end else if (slot_first[x]) begin
        second_value_valid <= 1'b0;
      end else if (take_least[x]) begin
        second_value <= least_value;
        second_value_valid <= least_value_valid;
      end else begin
        second_value <= slot_value[x];
        second_value_valid <= slot_value_valid[x];
      end
    end

    assign least[x] = least_value;
    assign least_valid[x] = least_value_valid;
    assign least_state[x] = least_value_state;
    assign second[x] = second_value;
    assign second_valid[x] = second_value_valid;
  end

  // Close a step
  assign survivor_captured = survivor[capture_half];

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      logic [17:0] spread;
      survivor_next[x][0] = least_state[x];
      for (int i = 1; i < 4; i++) begin
        survivor_next[x][i] = survivor_captured[least_state[x]][i - 1];
      end
      // Keep only points 0 and 4 in GMSK
      valid_next[x] = least_valid[x] && (mod8 || x[1:0] == 2'd0);
      spread = second[x] - least[x];
      if (!second_valid[x] || spread[17:11] != 7'd0) begin
        difference[x] = 8'hff;
      end else begin
        difference[x] = spread[10:3];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      capture_half <= 1'b0;
      capture_step <= '0;
      mem_write <= 1'b0;
    end else begin
      capture <= sum_valid && sum_last && !flush;
      mem_write <= capture && !flush;
      if (start) begin
        capture_half <= 1'b0;
        capture_step <= '0;
      end else if (capture) begin
        capture_half <= !capture_half;
        if (capture_half) begin
          capture_step <= capture_step + 6'd1;
        end
      end
    end
  end

  clk_gate u_gate_capture (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gclk(capture_clock)
  );

  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      mem_address <= '0;
      mem_decisions <= '0;
      mem_differences <= '0;
    end else begin
      mem_address <= {1'b0, capture_half, capture_step};
      for (int x = 0; x < 8; x++) begin
        mem_decisions[3 * x +: 3] <= least_state[x];
        mem_differences[8 * x +: 8] <= difference[x];
      end
    end
  end

  // Start each half in its training state
  always_comb begin
    for (int x = 0; x < 8; x++) begin
      start_valid[0][x] = 3'(x) == {train[25], 2'b00};
      start_valid[1][x] = 3'(x) == {train[0], 2'b00};
    end
    start_survivor[0] = {{train[21], 2'b00}, {train[22], 2'b00}, {train[23], 2'b00}, {train[24], 2'b00}};
    start_survivor[1] = {{train[4], 2'b00}, {train[3], 2'b00}, {train[2], 2'b00}, {train[1], 2'b00}};
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    clk_gate u_gate_half (
      .clk(clk),
      .enable(start || (capture && capture_half == 1'(h))),
      .scan_en(scan_en),
      .gclk(half_clock[h])
    );

    logic [7:0][17:0]     half_metric;
    logic [7:0]           half_valid;
    logic [7:0][3:0][2:0] half_survivor;

    always_ff @(posedge half_clock[h] or negedge rst_n) begin
      if (!rst_n) begin
        half_metric <= '0;
        half_valid <= '0;
        half_survivor <= '0;
      end else begin
        half_metric <= least;
        for (int x = 0; x < 8; x++) begin
          if (start) begin
            half_valid[x] <= start_valid[h][x];
            half_survivor[x] <= start_survivor[h];
          end else begin
            half_valid[x] <= valid_next[x];
            half_survivor[x] <= survivor_next[x];
          end
        end
      end
    end

    assign metric[h] = half_metric;
    assign state_valid[h] = half_valid;
    assign survivor[h] = half_survivor;
  end

  // Find the best final state of each half
  assign scan_take = state_valid[scan_half][scan_index]
                   && (!scan_found || less(1'b1, metric[scan_half][scan_index], 1'b1, scan_metric));
  assign scan_step = scan_active && (!scan_half || left_final);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_half <= 1'b0;
      scan_index <= '0;
      scan_found <= 1'b0;
      scan_metric <= '0;
      scan_state <= '0;
      left_final <= 1'b0;
      best_right <= '0;
      best_left <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (flush) begin
        scan_active <= 1'b0;
        left_final <= 1'b0;
      end else begin
        if (capture && capture_step == 6'(LAST_STEP)) begin
          if (capture_half) begin
            left_final <= 1'b1;
          end else begin
            scan_active <= 1'b1;
            scan_half <= 1'b0;
            scan_index <= '0;
            scan_found <= 1'b0;
          end
        end
        if (scan_step) begin
          scan_index <= scan_index + 3'd1;
          scan_found <= scan_found || scan_take;
          if (scan_take) begin
            scan_metric <= metric[scan_half][scan_index];
            scan_state <= scan_index;
          end
          if (scan_index == 3'd7) begin
            scan_half <= 1'b1;
            scan_found <= 1'b0;
            if (scan_half) begin
              best_left <= scan_take ? scan_index : scan_state;
              scan_active <= 1'b0;
              done <= 1'b1;
            end else begin
              best_right <= scan_take ? scan_index : scan_state;
            end
          end
        end
      end
    end
  end

endmodule
