// Scheduler for one carrier

module sched_carrier (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            slot_rst_n,
  input  logic            flush,
  input  logic            flush_start,
  input  logic            push,
  input  logic [29:0]     push_data,
  output logic [4:0]      queue_level,
  output logic            mismatch_toggle,
  output logic            overflow_toggle,
  output logic            drop_toggle,
  output logic [15:0]     drop_count,
  input  logic [2:0]      slot_full,
  input  logic [2:0][3:0] slot_num,
  input  logic [2:0][7:0] slot_win,
  output logic [2:0]      slot_busy,
  input  logic            drop_req,
  input  logic [3:0]      drop_num,
  output logic            drop_ack,
  output logic            carrier_idle,
  output logic [1:0]      job_valid,
  input  logic [1:0]      job_ready,
  output logic [1:0]      job_slot,
  output logic [2:0]      job_tsc,
  output logic [1:0]      job_mod,
  output logic [7:0]      job_win,
  output logic [3:0]      job_tag,
  input  logic [1:0]      smp_release,
  output logic            desc_valid,
  output logic [29:0]     desc_data,
  output logic            desc_empty,
  output logic            desc_lane,
  input  logic            desc_ready
);

  localparam int RUNS = 4;
  localparam logic [15:0] DROP_LIMIT = 16'hFFFF;

  logic [2:0]       full_sync;
  logic             req_sync;

  logic [1:0]       permit;
  logic [1:0]       release_in;

  logic [2:0]       dispatched;
  logic [2:0]       released;
  logic [2:0][3:0]  taken_num;
  logic [2:0][7:0]  taken_win;
  logic [2:0]       taken_order;
  logic [3:0]       expect_num;
  logic             turn;
  logic             plan_valid;
  logic             plan_match;
  logic             plan_slot_hit;
  logic [1:0]       plan_slot;
  logic             stepped;

  logic [1:0][2:0][1:0] lane_slots;
  logic [1:0][1:0]      lane_count;

  logic [29:0]      head;
  logic             head_valid;
  logic             overflow;
  logic             head_match;
  logic [2:0]       match;
  logic             slot_hit;
  logic [1:0]       hit_slot;
  logic             drop_hit;
  logic             output_free;
  logic             step;
  logic             dispatch;
  logic             pass_drop;
  logic             mismatch;
  logic             drop_record;
  logic [2:0]       release_slot;
  logic [1:0]       lane_pop;
  logic [1:0]       lane_push;
  logic [1:0][1:0]  lane_fill;
  logic [2:0]       take;
  logic [2:0]       oldest;

  logic [RUNS-1:0][3:0]  run_start;
  logic [RUNS-1:0][15:0] run_length;
  logic [RUNS-1:0][3:0]  run_start_next;
  logic [RUNS-1:0][15:0] run_length_next;
  logic [2:0]            run_write;
  logic [2:0]            run_read;
  logic [2:0]            run_count;
  logic [1:0]            run_head;
  logic [1:0]            run_tail;
  logic [RUNS-1:0]       run_pop;
  logic [RUNS-1:0]       run_add;
  logic [RUNS-1:0]       run_new;
  logic                  run_open;
  logic                  run_close;
  logic [15:0]           drop_total;
  logic                  drop_extend;
  logic                  drop_room;

  // Synchronize the front-end levels
  cdc_sync #(
    .WIDTH(3)
  ) u_full_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(slot_full),
    .q(full_sync)
  );

  cdc_sync u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(drop_req),
    .q(req_sync)
  );

  // Register the lane permits and releases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      permit <= '0;
      release_in <= '0;
    end else begin
      permit <= job_ready;
      release_in <= smp_release;
    end
  end

  // Descriptor queue
  sched_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .clear(flush_start),
    .push(push),
    .push_data(push_data),
    .pop(step),
    .head(head),
    .head_valid(head_valid),
    .overflow(overflow),
    .level(queue_level)
  );

  // Find the event of the expected burst
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      match[slot] = slot_busy[slot] && !dispatched[slot] && taken_num[slot] == expect_num;
    end
  end

  // Of two slots with the expected number, sixteen or more bursts apart, the one taken first is the burst
  assign oldest[0] = match[0] && !(match[1] && !taken_order[0]) && !(match[2] && !taken_order[1]);
  assign oldest[1] = match[1] && !(match[0] && taken_order[0]) && !(match[2] && !taken_order[2]);
  assign oldest[2] = match[2] && !(match[0] && taken_order[1]) && !(match[1] && taken_order[2]);

  assign slot_hit = |match;
  assign hit_slot = oldest[0] ? 2'd0 : (oldest[1] ? 2'd1 : 2'd2);
  assign head_match = head[29:26] == expect_num;

  // Only slots wait before the oldest waiting run, at most three, so a run that starts with the expected
  // number starts at the expected burst, and it comes before any slot of that number
  assign drop_hit = run_count != 3'd0 && run_start[run_head] == expect_num;

  // Plan the pairing in one cycle and carry it out in the next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
      plan_match <= 1'b0;
      plan_slot_hit <= 1'b0;
      plan_slot <= '0;
    end else begin
      plan_valid <= !flush && head_valid && (slot_hit || drop_hit);
      plan_match <= head_match;
      plan_slot_hit <= slot_hit && !drop_hit;
      plan_slot <= hit_slot;
    end
  end

  // A plan made in the cycle of a step is stale, so steps are at least two cycles apart
  assign output_free = !desc_valid || desc_ready;
  assign step = plan_valid && !stepped && !flush && output_free && (!plan_match || !plan_slot_hit || permit[turn]);
  assign mismatch = step && !plan_match;
  assign dispatch = step && plan_match && plan_slot_hit;
  assign pass_drop = step && plan_match && !plan_slot_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stepped <= 1'b0;
      mismatch_toggle <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      stepped <= step;
      if (mismatch) begin
        mismatch_toggle <= !mismatch_toggle;
      end
      if (overflow) begin
        overflow_toggle <= !overflow_toggle;
      end
    end
  end

  // Advance the burst number and the lane turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_num <= '0;
      turn <= 1'b0;
    end else if (flush) begin
      expect_num <= '0;
      turn <= 1'b0;
    end else begin
      if (dispatch || pass_drop) begin
        expect_num <= expect_num + 4'd1;
      end
      if (dispatch) begin
        turn <= !turn;
      end
    end
  end

  // Load the descriptor for the combiner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_data <= '0;
      desc_empty <= 1'b0;
      desc_lane <= 1'b0;
    end else if (flush) begin
      desc_valid <= 1'b0;
    end else if (step) begin
      desc_valid <= 1'b1;
      desc_data <= head;
      desc_empty <= !dispatch;
      desc_lane <= turn;
    end else if (desc_ready) begin
      desc_valid <= 1'b0;
    end
  end

  // Launch the job
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= '0;
      job_slot <= '0;
      job_tsc <= '0;
      job_mod <= '0;
      job_win <= '0;
      job_tag <= '0;
    end else begin
      job_valid[0] <= dispatch && !turn;
      job_valid[1] <= dispatch && turn;
      if (dispatch) begin
        job_slot <= plan_slot;
        job_tsc <= head[2:0];
        job_mod <= head[4:3];
        job_win <= taken_win[plan_slot];
        job_tag <= expect_num;
      end
    end
  end

  // Pop a lane's oldest slot on its release, push the dispatched one
  always_comb begin
    release_slot = '0;
    for (int lane = 0; lane < 2; lane++) begin
      lane_pop[lane] = release_in[lane] && lane_count[lane] != '0;
      lane_push[lane] = dispatch && turn == 1'(lane);
      lane_fill[lane] = lane_pop[lane] ? lane_count[lane] - 2'd1 : lane_count[lane];
      if (lane_pop[lane]) begin
        release_slot[lane_slots[lane][0]] = 1'b1;
      end
    end
  end

  // Keep each lane's slots in job order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_slots <= '0;
      lane_count <= '0;
    end else if (flush) begin
      lane_count <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_pop[lane]) begin
          lane_slots[lane][0] <= lane_slots[lane][1];
          lane_slots[lane][1] <= lane_slots[lane][2];
        end
        if (lane_push[lane]) begin
          lane_slots[lane][lane_fill[lane]] <= plan_slot;
        end
        lane_count[lane] <= lane_fill[lane] + {1'b0, lane_push[lane]};
      end
    end
  end

  // Take full slots and free released ones
  assign take = ~slot_busy & full_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
      dispatched <= '0;
      released <= '0;
      taken_num <= '0;
      taken_win <= '0;
    end else if (flush) begin
      slot_busy <= '0;
      dispatched <= '0;
      released <= '0;
    end else begin
      for (int slot = 0; slot < 3; slot++) begin
        if (!slot_busy[slot]) begin
          if (take[slot]) begin
            slot_busy[slot] <= 1'b1;
            dispatched[slot] <= 1'b0;
            released[slot] <= 1'b0;
            taken_num[slot] <= slot_num[slot];
            taken_win[slot] <= slot_win[slot];
          end
        end else begin
          if (dispatch && plan_slot == 2'(slot)) begin
            dispatched[slot] <= 1'b1;
          end
          if (release_slot[slot]) begin
            released[slot] <= 1'b1;
          end

          // Lower busy only after full has fallen, to close the four phases
          if ((released[slot] || release_slot[slot]) && !full_sync[slot]) begin
            slot_busy[slot] <= 1'b0;
          end
        end
      end
    end
  end

  // Order each pair of slots by when they were taken: bit 0 is set when slot 0 was taken before slot 1,
  // bit 1 when slot 0 was taken before slot 2, bit 2 when slot 1 was taken before slot 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_order <= '0;
    end else begin
      if (take[0]) begin
        taken_order[0] <= !slot_busy[1];
        taken_order[1] <= !slot_busy[2];
      end
      if (take[1]) begin
        taken_order[0] <= slot_busy[0];
        taken_order[2] <= !slot_busy[2];
      end
      if (take[2]) begin
        taken_order[1] <= slot_busy[0];
        taken_order[2] <= slot_busy[1];
      end
    end
  end

  // Record drop events as runs of consecutive numbers, oldest first, and pass them in order. Only the
  // three slots can separate waiting runs, so four runs always suffice. A drop that finds 65,535
  // waiting is acknowledged only once a descriptor has passed one.
  assign run_count = run_write - run_read;
  assign run_head = run_read[1:0];
  assign run_tail = run_write[1:0] - 2'd1;
  assign drop_extend = run_count != 3'd0 && run_start[run_tail] + run_length[run_tail][3:0] == drop_num;
  assign drop_room = drop_total != DROP_LIMIT;
  assign drop_record = req_sync && !drop_ack && !flush && drop_room;
  assign run_open = drop_record && !drop_extend;
  assign run_close = pass_drop && run_length[run_head] == 16'd1
                  && !(drop_record && drop_extend && run_tail == run_head);

  // Take one drop from the oldest run and add the recorded one to the newest, or open a run with it
  always_comb begin
    for (int run = 0; run < RUNS; run++) begin
      run_pop[run] = pass_drop && run_head == 2'(run);
      run_add[run] = drop_record && drop_extend && run_tail == 2'(run);
      run_new[run] = run_open && run_write[1:0] == 2'(run);
      if (run_new[run]) begin
        run_start_next[run] = drop_num;
        run_length_next[run] = 16'd1;
      end else begin
        run_start_next[run] = run_start[run] + {3'd0, run_pop[run]};
        if (run_add[run] && !run_pop[run]) begin
          run_length_next[run] = run_length[run] + 16'd1;
        end else if (run_pop[run] && !run_add[run]) begin
          run_length_next[run] = run_length[run] - 16'd1;
        end else begin
          run_length_next[run] = run_length[run];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_ack <= 1'b0;
      run_start <= '0;
      run_length <= '0;
      run_write <= '0;
      run_read <= '0;
      drop_total <= '0;
    end else if (flush) begin
      drop_ack <= 1'b0;
      run_write <= '0;
      run_read <= '0;
      drop_total <= '0;
    end else begin
      if (drop_record) begin
        drop_ack <= 1'b1;
      end else if (!req_sync) begin
        drop_ack <= 1'b0;
      end
      run_start <= run_start_next;
      run_length <= run_length_next;
      if (run_open) begin
        run_write <= run_write + 3'd1;
      end
      if (run_close) begin
        run_read <= run_read + 3'd1;
      end
      drop_total <= drop_total + {15'd0, drop_record} - {15'd0, pass_drop};
    end
  end

  // Count drops until the core reset, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      drop_toggle <= 1'b0;
    end else if (drop_record) begin
      drop_toggle <= !drop_toggle;
      if (drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // Report idle to the front end, falling at once with either reset
  always_ff @(posedge clk or negedge slot_rst_n) begin
    if (!slot_rst_n) begin
      carrier_idle <= 1'b0;
    end else begin
      carrier_idle <= !flush && slot_busy == '0;
    end
  end

endmodule
