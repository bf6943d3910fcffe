// Front-end sample writer

module fe_wr (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            fe_valid,
  input  logic            fe_first,
  input  logic [23:0]     fe_data,
  input  logic [7:0]      win,
  input  logic            enable,
  input  logic            bist_en,
  input  logic            core_idle,
  output logic [2:0]      slot_full,
  output logic [2:0][3:0] slot_num,
  output logic [2:0][7:0] slot_win,
  input  logic [2:0]      slot_busy,
  output logic            drop_req,
  output logic [3:0]      drop_num,
  input  logic            drop_ack,
  output logic            write_men,
  output logic [8:0]      write_addr,
  output logic [23:0]     write_data
);

  localparam logic [7:0] LAST_INDEX = 8'd169;
  localparam int RUNS = 4;
  localparam logic [15:0] DROP_LIMIT = 16'hFFFF;

  logic        sample_valid;
  logic        sample_first;
  logic [23:0] sample_data;

  logic        enable_sync;
  logic [7:0]  win_copy;
  logic        bist_sync;
  logic        bist_last;
  logic        idle_sync;
  logic [2:0]  busy_sync;
  logic        ack_sync;

  logic        armed;
  logic        in_burst;
  logic [1:0]  burst_slot;
  logic [7:0]  burst_count;
  logic [3:0]  next_num;
  logic        last_write;
  logic [1:0]  last_slot;
  logic [2:0]  done_wait;
  logic [2:0][2:0] done_mark;

  logic [RUNS-1:0][3:0]  run_start;
  logic [RUNS-1:0][15:0] run_length;
  logic [2:0]            run_write;
  logic [2:0]            run_read;
  logic [15:0]           drop_total;

  logic        bist_block;
  logic        marker_seen;
  logic        marker;
  logic        more;
  logic [2:0]  slot_free;
  logic        free_any;
  logic [1:0]  free_slot;
  logic        accept;
  logic        cut;
  logic        refuse;
  logic        write;
  logic [1:0]  write_slot;
  logic [7:0]  write_count;
  logic [7:0]  write_win;
  logic [7:0]  count_next;
  logic        last;
  logic [8:0]  slot_base;

  logic [2:0]            run_count;
  logic [1:0]            run_head;
  logic [1:0]            run_tail;
  logic [RUNS-1:0][3:0]  run_start_next;
  logic [RUNS-1:0][15:0] run_length_next;
  logic [RUNS-1:0]       run_pop;
  logic [RUNS-1:0]       run_add;
  logic [RUNS-1:0]       run_new;
  logic                  run_open;
  logic                  run_close;
  logic [1:0]            drop_new;
  logic [3:0]            drop_first;
  logic                  drop_extend;
  logic                  drop_room;
  logic                  drop_start;
  logic                  drop_unacked;

  // Register the sample port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_data <= '0;
    end else begin
      sample_valid <= fe_valid;
      sample_first <= fe_first;
      sample_data <= fe_data;
    end
  end

  // Synchronize the quasi-static and handshake inputs
  cdc_sync u_enable_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(enable),
    .q(enable_sync)
  );

  // Reset to BIST, busy and acknowledged so that nothing is written before the core's levels arrive
  cdc_sync #(
    .RESET_VALUE(1'b1)
  ) u_bist_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(bist_en),
    .q(bist_sync)
  );

  cdc_sync u_idle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_idle),
    .q(idle_sync)
  );

  cdc_sync #(
    .WIDTH(3),
    .RESET_VALUE(3'b111)
  ) u_busy_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(slot_busy),
    .q(busy_sync)
  );

  cdc_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(drop_ack),
    .q(ack_sync)
  );

  // Copy the window only while the synchronized enable is low, so that neither a write nor a reset
  // of the AXI domain can change it under an enabled carrier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_copy <= '0;
    end else if (!enable_sync) begin
      win_copy <= win;
    end
  end

  // Keep port A idle from the BIST copy's change until one cycle after it
  assign bist_block = bist_sync || bist_last;

  // Find the lowest free slot
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      slot_free[slot] = !slot_full[slot] && !busy_sync[slot] && !done_wait[slot]
                     && !(last_write && last_slot == 2'(slot));
    end
  end

  assign free_any = |slot_free;
  assign free_slot = slot_free[0] ? 2'd0 : (slot_free[1] ? 2'd1 : 2'd2);

  // Frame the burst. A marker that the drop store could not take is ignored with its sample, so that
  // no numbered burst goes unreported.
  assign marker_seen = armed && sample_valid && sample_first;
  assign marker = marker_seen && drop_room;
  assign more = armed && sample_valid && !sample_first && in_burst;
  assign accept = marker && enable_sync && free_any && !bist_block;
  assign refuse = marker && !accept;
  assign cut = in_burst && (marker || bist_block);
  assign write = accept || (more && !bist_block);

  // Place the sample
  assign write_slot = accept ? free_slot : burst_slot;
  assign write_count = accept ? 8'd0 : burst_count;
  assign write_win = accept ? win_copy : slot_win[burst_slot];
  assign count_next = write_count + 8'd1;

  // The slot bound stops a WIN above 170 from writing into the next slot
  assign last = (count_next == write_win) || (write_count == LAST_INDEX);

  always_comb begin
    case (write_slot)
      2'd1: slot_base = 9'd170;
      2'd2: slot_base = 9'd340;
      default: slot_base = 9'd0;
    endcase
  end

  // Advance the burst state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      in_burst <= 1'b0;
      burst_slot <= '0;
      burst_count <= '0;
      next_num <= '0;
    end else begin
      if (idle_sync) begin
        armed <= 1'b1;
      end
      if (write) begin
        in_burst <= !last;
        burst_count <= count_next;
      end else if (cut) begin
        in_burst <= 1'b0;
      end
      if (accept) begin
        burst_slot <= free_slot;
      end
      if (marker) begin
        next_num <= next_num + 4'd1;
      end
    end
  end

  // Drive port A
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_men <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
      last_write <= 1'b0;
      last_slot <= '0;
    end else begin
      write_men <= write;
      write_addr <= slot_base + {1'b0, write_count};
      write_data <= sample_data;
      last_write <= write && last;
      last_slot <= write_slot;
    end
  end

  // Hold the slot levels. A burst's full rises only once every older drop is acknowledged, so that
  // the core never sees a burst ahead of a drop that precedes it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= '0;
      done_wait <= '0;
      done_mark <= '0;
    end else begin
      for (int slot = 0; slot < 3; slot++) begin
        if (busy_sync[slot]) begin
          slot_full[slot] <= 1'b0;
        end else if (last_write && last_slot == 2'(slot)) begin
          if (run_count != 3'd0 || drop_unacked) begin
            done_wait[slot] <= 1'b1;
            done_mark[slot] <= run_write;
          end else begin
            slot_full[slot] <= 1'b1;
          end
        end else if (done_wait[slot] && run_read == done_mark[slot] && !drop_unacked) begin
          slot_full[slot] <= 1'b1;
          done_wait[slot] <= 1'b0;
        end
      end
    end
  end

  // Hold the slot data, which the core reads only while the slot's full level is up. No reset clears
  // it, so a reset's assertion, which clears the full level at once, leaves the data that the core may
  // be taking at that moment unchanged; a slot's data is written when its burst is accepted, before
  // the burst's full level can rise.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (accept && free_slot == 2'(slot)) begin
        slot_num[slot] <= next_num;
        slot_win[slot] <= win_copy;
      end
    end
  end

  // Drops of this cycle: a cut burst and a refused marker, consecutive numbers in marker order
  assign drop_new = {1'b0, cut} + {1'b0, refuse};
  assign drop_first = in_burst ? slot_num[burst_slot] : next_num;

  // Waiting drops as runs of consecutive numbers, oldest first. A slot between two runs stays taken
  // until the core has passed the older run, so at most four runs wait and a new drop continues the
  // newest run exactly when its number follows that run's last.
  assign run_count = run_write - run_read;
  assign run_head = run_read[1:0];
  assign run_tail = run_write[1:0] - 2'd1;
  assign drop_extend = run_count != 3'd0 && run_start[run_tail] + run_length[run_tail][3:0] == drop_first;
  assign drop_room = drop_total <= DROP_LIMIT - 16'd2;
  assign run_open = drop_new != 2'd0 && !drop_extend;
  assign run_close = drop_start && run_length[run_head] == 16'd1
                  && !(drop_new != 2'd0 && drop_extend && run_tail == run_head);

  // Take one drop from the oldest run and add this cycle's drops to the newest, or open a run with them
  always_comb begin
    for (int run = 0; run < RUNS; run++) begin
      run_pop[run] = drop_start && run_head == 2'(run);
      run_add[run] = drop_new != 2'd0 && drop_extend && run_tail == 2'(run);
      run_new[run] = run_open && run_write[1:0] == 2'(run);
      if (run_new[run]) begin
        run_start_next[run] = drop_first;
        run_length_next[run] = {14'd0, drop_new};
      end else begin
        run_start_next[run] = run_start[run] + {3'd0, run_pop[run]};
        run_length_next[run] = run_length[run] + {14'd0, run_add[run] ? drop_new : 2'd0} - {15'd0, run_pop[run]};
      end
    end
  end

  assign drop_start = !drop_req && !ack_sync && run_count != 3'd0;
  assign drop_unacked = drop_req && !ack_sync;

  // Send one drop at a time as a four-phase level with its number held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_start <= '0;
      run_length <= '0;
      run_write <= '0;
      run_read <= '0;
      drop_total <= '0;
      drop_req <= 1'b0;
    end else begin
      run_start <= run_start_next;
      run_length <= run_length_next;
      if (run_open) begin
        run_write <= run_write + 3'd1;
      end
      if (run_close) begin
        run_read <= run_read + 3'd1;
      end
      drop_total <= drop_total + {14'd0, drop_new} - {15'd0, drop_start};
      if (drop_start) begin
        drop_req <= 1'b1;
      end else if (ack_sync) begin
        drop_req <= 1'b0;
      end
    end
  end

  // Hold the drop's number, which the core reads only while drop_req is up; like the slot data it has
  // no reset, so a reset leaves it unchanged while drop_req falls
  always_ff @(posedge clk) begin
    if (drop_start) begin
      drop_num <= run_start[run_head];
    end
  end

  // Delay the BIST copy by one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_last <= 1'b1;
    end else begin
      bist_last <= bist_sync;
    end
  end

endmodule
