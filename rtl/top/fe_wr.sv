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
  logic [15:0] drop_pending;

  logic        bist_block;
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
  logic [15:0] drop_new;
  logic        drop_start;
  logic [3:0]  drop_pick;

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
      slot_free[slot] = !slot_full[slot] && !busy_sync[slot] && !(last_write && last_slot == 2'(slot));
    end
  end

  assign free_any = |slot_free;
  assign free_slot = slot_free[0] ? 2'd0 : (slot_free[1] ? 2'd1 : 2'd2);

  // Frame the burst
  assign marker = armed && sample_valid && sample_first;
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

  // Hold the slot data and levels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= '0;
      slot_num <= '0;
      slot_win <= '0;
    end else begin
      for (int slot = 0; slot < 3; slot++) begin
        if (busy_sync[slot]) begin
          slot_full[slot] <= 1'b0;
        end else if (last_write && last_slot == 2'(slot)) begin
          slot_full[slot] <= 1'b1;
        end
        if (accept && free_slot == 2'(slot)) begin
          slot_num[slot] <= next_num;
          slot_win[slot] <= win_copy;
        end
      end
    end
  end

  // Collect dropped burst numbers
  always_comb begin
    drop_new = '0;
    if (cut) begin
      drop_new[slot_num[burst_slot]] = 1'b1;
    end
    if (refuse) begin
      drop_new[next_num] = 1'b1;
    end
  end

  // Pick the lowest pending number
  always_comb begin
    drop_pick = '0;
    for (int number = 15; number >= 0; number--) begin
      if (drop_pending[number]) begin
        drop_pick = 4'(number);
      end
    end
  end

  assign drop_start = !drop_req && !ack_sync && (drop_pending != '0);

  // Send one drop at a time as a four-phase level with its number held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending <= '0;
      drop_req <= 1'b0;
      drop_num <= '0;
    end else begin
      drop_pending <= (drop_pending & ~((drop_start ? 16'd1 : 16'd0) << drop_pick)) | drop_new;
      if (drop_start) begin
        drop_req <= 1'b1;
        drop_num <= drop_pick;
      end else if (ack_sync) begin
        drop_req <= 1'b0;
      end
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
