// Front end, scheduler and buffer readers unit test

`timescale 1ps / 1ps

module fe_sched_tb;

  localparam int CORE_HALF = 4717;
  localparam int AXI_HALF = 9434;
  localparam int FE_HALF = 9616;

  typedef struct {
    int          seq;
    logic [29:0] desc;
    bit          must_drop;
    bit          bogus;
  } burst_t;

  typedef struct {
    logic [1:0] slot;
    logic [2:0] tsc;
    logic [7:0] win;
    logic [3:0] tag;
  } job_t;

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_fe = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fe_n = 1'b0;

  logic core_rst_n;
  logic core_slot_rst_n;
  logic fe_slot_rst_n;

  // Front-end ports and quasi-static settings
  logic [1:0]       fe_valid = '0;
  logic [1:0]       fe_first = '0;
  logic [1:0][23:0] fe_data = '0;
  logic [1:0]       enable = '0;
  logic [1:0][7:0]  win = '{8'd170, 8'd156};

  // Handshake levels
  logic [1:0][2:0]      slot_full;
  logic [1:0][2:0][3:0] slot_num;
  logic [1:0][2:0][7:0] slot_win;
  logic [1:0][2:0]      slot_busy;
  logic [1:0]           drop_req;
  logic [1:0][3:0]      drop_num;
  logic [1:0]           drop_ack;
  logic                 core_idle;

  // Buffers
  logic [1:0]       write_men;
  logic [1:0][8:0]  write_addr;
  logic [1:0][23:0] write_data;
  logic [1:0]       read_men;
  logic [1:0][8:0]  read_addr;
  logic [1:0][31:0] dout;

  // Register side
  logic [1:0]       desc_push_toggle = '0;
  logic [29:0]      desc_wdata = '0;
  logic [1:0][4:0]  queue_level;
  logic [1:0]       mismatch_toggle;
  logic [1:0]       overflow_toggle;
  logic [1:0]       drop_toggle;
  logic [1:0][15:0] drop_count;

  // Lanes and combiners
  logic [3:0]       job_valid;
  logic [3:0]       job_ready;
  logic [1:0][1:0]  job_slot;
  logic [1:0][2:0]  job_tsc;
  logic [1:0][1:0]  job_mod;
  logic [1:0][7:0]  job_win;
  logic [1:0][3:0]  job_tag;
  logic             job_abort;
  logic [3:0]       smp_release;
  logic [1:0]       desc_valid;
  logic [1:0][29:0] desc_data;
  logic [1:0]       desc_empty;
  logic [1:0]       desc_lane;
  logic [1:0]       desc_ready;

  logic [3:0]       smp_req;
  logic [3:0][1:0]  smp_slot;
  logic [3:0][7:0]  smp_addr;
  logic [3:0]       smp_gnt;
  logic [3:0]       smp_rvalid;
  logic [1:0][23:0] smp_rdata;

  int errors = 0;
  int checks = 0;

  always #(CORE_HALF) clk_core = !clk_core;
  always #(AXI_HALF) clk_axi = !clk_axi;

  initial begin
    #3100;
    forever #(FE_HALF) clk_fe = !clk_fe;
  end

  // Reset wiring as the top makes it
  rst_sync u_core_sync (
    .clk(clk_core),
    .rst_n_in(rst_core_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  rst_sync u_core_slot_sync (
    .clk(clk_core),
    .rst_n_in(rst_core_n && rst_fe_n),
    .test_mode(1'b0),
    .rst_n_out(core_slot_rst_n)
  );

  rst_sync u_fe_slot_sync (
    .clk(clk_fe),
    .rst_n_in(rst_core_n && rst_fe_n),
    .test_mode(1'b0),
    .rst_n_out(fe_slot_rst_n)
  );

  for (genvar carrier = 0; carrier < 2; carrier++) begin : g_carrier
    fe_wr u_fe (
      .clk(clk_fe),
      .rst_n(fe_slot_rst_n),
      .fe_valid(fe_valid[carrier]),
      .fe_first(fe_first[carrier]),
      .fe_data(fe_data[carrier]),
      .win(win[carrier]),
      .enable(enable[carrier]),
      .bist_en(1'b0),
      .core_idle(core_idle),
      .slot_full(slot_full[carrier]),
      .slot_num(slot_num[carrier]),
      .slot_win(slot_win[carrier]),
      .slot_busy(slot_busy[carrier]),
      .drop_req(drop_req[carrier]),
      .drop_num(drop_num[carrier]),
      .drop_ack(drop_ack[carrier]),
      .write_men(write_men[carrier]),
      .write_addr(write_addr[carrier]),
      .write_data(write_data[carrier])
    );

    sram_buf u_buf (
      .clk_fe(clk_fe),
      .clk_core(clk_core),
      .rst_core_n(core_rst_n),
      .test_mode(1'b0),
      .write_men(write_men[carrier]),
      .write_addr(write_addr[carrier]),
      .write_data(write_data[carrier]),
      .read_men(read_men[carrier]),
      .read_addr(read_addr[carrier]),
      .dout(dout[carrier]),
      .bist_en(1'b0),
      .bist_men(1'b0),
      .bist_wen(1'b0),
      .bist_ren(1'b0),
      .bist_addr(9'd0),
      .bist_din(32'd0)
    );

    buf_rd u_rd (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .smp_req(smp_req[2 * carrier +: 2]),
      .smp_slot(smp_slot[2 * carrier +: 2]),
      .smp_addr(smp_addr[2 * carrier +: 2]),
      .smp_gnt(smp_gnt[2 * carrier +: 2]),
      .smp_rvalid(smp_rvalid[2 * carrier +: 2]),
      .smp_rdata(smp_rdata[carrier]),
      .read_men(read_men[carrier]),
      .read_addr(read_addr[carrier]),
      .dout(dout[carrier][23:0])
    );
  end

  sched dut (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .slot_rst_n(core_slot_rst_n),
    .desc_push_toggle(desc_push_toggle),
    .desc_wdata(desc_wdata),
    .queue_level(queue_level),
    .mismatch_toggle(mismatch_toggle),
    .overflow_toggle(overflow_toggle),
    .drop_toggle(drop_toggle),
    .drop_count(drop_count),
    .slot_full(slot_full),
    .slot_num(slot_num),
    .slot_win(slot_win),
    .slot_busy(slot_busy),
    .drop_req(drop_req),
    .drop_num(drop_num),
    .drop_ack(drop_ack),
    .core_idle(core_idle),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_slot(job_slot),
    .job_tsc(job_tsc),
    .job_mod(job_mod),
    .job_win(job_win),
    .job_tag(job_tag),
    .job_abort(job_abort),
    .smp_release(smp_release),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_empty(desc_empty),
    .desc_lane(desc_lane),
    .desc_ready(desc_ready)
  );

  // Sample value of a burst
  function automatic logic [23:0] sample(input int carrier, input int seq, input int index);
    return {1'(carrier), 7'(seq), 8'(index), 8'(seq) ^ 8'(index) ^ 8'h3C};
  endfunction

  // ---------------------------------------------------------------- registers
  logic [30:0] push_queue [$];
  int          push_wait = 0;
  int          mismatch_events [2] = '{0, 0};
  int          overflow_events [2] = '{0, 0};
  int          drop_events [2] = '{0, 0};
  logic [1:0]  mismatch_seen = '0;
  logic [1:0]  overflow_seen = '0;
  logic [1:0]  drop_seen = '0;

  // Push one descriptor every second AXI cycle and count the event toggles
  always @(posedge clk_axi) begin
    if (push_wait > 0) begin
      push_wait--;
    end else if (push_queue.size() != 0) begin
      automatic logic [30:0] entry = push_queue.pop_front();
      desc_wdata <= entry[29:0];
      desc_push_toggle[entry[30]] <= !desc_push_toggle[entry[30]];
      push_wait = 1;
    end
    for (int carrier = 0; carrier < 2; carrier++) begin
      if (mismatch_toggle[carrier] != mismatch_seen[carrier]) mismatch_events[carrier]++;
      if (overflow_toggle[carrier] != overflow_seen[carrier]) overflow_events[carrier]++;
      if (drop_toggle[carrier] != drop_seen[carrier]) drop_events[carrier]++;
    end
    mismatch_seen <= mismatch_toggle;
    overflow_seen <= overflow_toggle;
    drop_seen <= drop_toggle;
  end

  // ---------------------------------------------------------------- lanes
  int          release_min = 0;
  int          release_max = 20;
  int          lane_done [4][$];
  int          comb_sent [4][$];
  int          aborts = 0;
  job_t        jobs [4][$];
  logic [3:0]  gnt_pipe;
  logic [3:0]  gnt_in;
  logic [3:0]  req_out;
  logic [3:0][1:0] slot_out;
  logic [3:0][7:0] addr_out;
  logic [3:0]  rvalid_in;
  logic [1:0][23:0] rdata_in;
  bit          busy [4];
  job_t        current [4];
  int          next_index [4];
  int          received [4];
  int          outstanding [4];
  int          burst_seq [4];
  int          release_timer [4];
  logic [3:0]  release_out;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      job_ready <= '0;
      gnt_pipe <= '0;
      gnt_in <= '0;
      req_out <= '0;
      smp_req <= '0;
      smp_slot <= '0;
      smp_addr <= '0;
      rvalid_in <= '0;
      release_out <= '0;
      smp_release <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        jobs[lane].delete();
        busy[lane] = 1'b0;
        outstanding[lane] = 0;
        release_timer[lane] = 0;
      end
    end else begin
      gnt_pipe <= smp_gnt;
      gnt_in <= gnt_pipe;
      smp_req <= req_out;
      smp_slot <= slot_out;
      smp_addr <= addr_out;
      rvalid_in <= smp_rvalid;
      rdata_in <= smp_rdata;
      smp_release <= release_out;
      for (int lane = 0; lane < 4; lane++) begin
        automatic int carrier = lane / 2;
        automatic bit send;

        // Take a job, and drop every job on an abort
        if (job_valid[lane]) begin
          jobs[lane].push_back('{job_slot[carrier], job_tsc[carrier], job_win[carrier], job_tag[carrier]});
        end
        if (job_abort) begin
          jobs[lane].delete();
          busy[lane] = 1'b0;
          release_timer[lane] = 0;
        end
        job_ready[lane] <= jobs[lane].size() < 3;

        // Start the next job once the last one's reads have drained
        if (!busy[lane] && release_timer[lane] == 0 && outstanding[lane] == 0 && jobs[lane].size() != 0) begin
          current[lane] = jobs[lane].pop_front();
          busy[lane] = 1'b1;
          next_index[lane] = 0;
          received[lane] = 0;
        end

        // Request samples within the permit and 16 outstanding
        send = busy[lane] && gnt_in[lane] && outstanding[lane] < 16 && next_index[lane] < int'(current[lane].win) && $urandom_range(99) < 80;
        req_out[lane] <= send;
        if (send) begin
          slot_out[lane] <= current[lane].slot;
          addr_out[lane] <= 8'(next_index[lane]);
          next_index[lane]++;
          outstanding[lane]++;
        end

        // Check each response against the burst's samples
        if (rvalid_in[lane]) begin
          outstanding[lane]--;
          if (busy[lane]) begin
            automatic logic [23:0] value = rdata_in[carrier];
            if (received[lane] == 0) begin
              burst_seq[lane] = int'(value[22:16]);
            end
            checks++;
            if (value !== sample(carrier, burst_seq[lane], received[lane]) || 4'(burst_seq[lane]) != current[lane].tag) begin
              errors++;
              $display("ERROR lane %0d tag %0d sample %0d: read %h", lane, current[lane].tag, received[lane], value);
            end
            received[lane]++;
            if (received[lane] == int'(current[lane].win)) begin
              lane_done[lane].push_back(burst_seq[lane]);
              busy[lane] = 1'b0;
              release_timer[lane] = 1 + $urandom_range(release_max, release_min);
            end
          end
        end

        // Release the slot after the processing time
        release_out[lane] <= 1'b0;
        if (release_timer[lane] > 0) begin
          release_timer[lane]--;
          if (release_timer[lane] == 0) begin
            release_out[lane] <= 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- combiners
  burst_t      burst_log [2][$];
  int          ready_percent = 70;
  bit          light = 1'b1;
  int          empties [2] = '{0, 0};
  int          delivered [2] = '{0, 0};
  int          last_lane [2] = '{1, 1};

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      desc_ready <= '0;
      last_lane = '{1, 1};
    end else begin
      for (int carrier = 0; carrier < 2; carrier++) begin
        if (desc_valid[carrier] && desc_ready[carrier]) begin
          delivered[carrier]++;
          checks++;
          if (burst_log[carrier].size() == 0) begin
            errors++;
            $display("ERROR carrier %0d descriptor %h with no burst sent", carrier, desc_data[carrier]);
          end else begin
            automatic burst_t burst = burst_log[carrier].pop_front();
            if (desc_data[carrier] !== burst.desc) begin
              errors++;
              $display("ERROR carrier %0d descriptor %h, expected %h", carrier, desc_data[carrier], burst.desc);
            end
            if ((burst.must_drop || burst.bogus) && !desc_empty[carrier]) begin
              errors++;
              $display("ERROR carrier %0d burst %0d should pass empty", carrier, burst.seq);
            end
            if (desc_empty[carrier]) begin
              if (!burst.bogus) begin
                empties[carrier]++;
              end
              if (light && !burst.must_drop && !burst.bogus) begin
                errors++;
                $display("ERROR carrier %0d burst %0d dropped under light load", carrier, burst.seq);
              end
            end else begin
              if (int'(desc_lane[carrier]) == last_lane[carrier]) begin
                errors++;
                $display("ERROR carrier %0d lane %0d twice in a row", carrier, desc_lane[carrier]);
              end
              last_lane[carrier] = int'(desc_lane[carrier]);
              comb_sent[2 * carrier + int'(desc_lane[carrier])].push_back(burst.seq % 128);
            end
          end
        end
        desc_ready[carrier] <= $urandom_range(99) < ready_percent;
      end
    end
  end

  // Match each lane's finished bursts with the descriptors sent for it
  always @(posedge clk_core) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_done[lane].size() != 0 && comb_sent[lane].size() != 0) begin
        automatic int done = lane_done[lane].pop_front();
        automatic int sent = comb_sent[lane].pop_front();
        checks++;
        if (done != sent) begin
          errors++;
          $display("ERROR lane %0d finished burst %0d, descriptor was for %0d", lane, done, sent);
        end
      end
    end
  end

  always @(posedge clk_core) begin
    if (job_abort) begin
      aborts++;
    end
  end

  // ---------------------------------------------------------------- front end
  bit          quiet = 1'b1;
  bit          running [2] = '{1'b0, 1'b0};
  int          seq [2] = '{0, 0};
  int          number [2] = '{0, 0};
  int          gap_max = 40;

  // Write a port-A access check: nothing is written while unarmed
  bit          expect_no_write = 1'b0;

  always @(posedge clk_fe) begin
    if (expect_no_write && (write_men != '0)) begin
      errors++;
      $display("ERROR port A written before the front end re-armed");
    end
  end

  task automatic fe_idle(input int carrier);
    fe_valid[carrier] <= 1'b0;
    fe_first[carrier] <= 1'b0;
  endtask

  // Send length samples from a marker, stopping if quiet rises
  task automatic fe_send(input int carrier, input int burst_seq, input int length, input bit gaps);
    for (int index = 0; index < length; index++) begin
      @(posedge clk_fe);
      if (quiet) begin
        fe_idle(carrier);
        return;
      end
      while (gaps && $urandom_range(9) == 0) begin
        fe_idle(carrier);
        @(posedge clk_fe);
      end
      fe_valid[carrier] <= 1'b1;
      fe_first[carrier] <= index == 0;
      fe_data[carrier] <= sample(carrier, burst_seq, index);
    end
    @(posedge clk_fe);
    fe_idle(carrier);
  endtask

  // Log a burst, push its descriptor and send it
  task automatic fe_burst(input int carrier, input int length, input bit must_drop, input bit bogus_first);
    automatic logic [29:0] fields = 30'($urandom) & 30'h03FF_FFFF;
    if (bogus_first) begin
      automatic logic [29:0] bogus = {4'(number[carrier] + 7), 26'($urandom)};
      burst_log[carrier].push_back('{-1, bogus, 1'b0, 1'b1});
      push_queue.push_back({1'(carrier), bogus});
    end
    burst_log[carrier].push_back('{seq[carrier], {4'(number[carrier]), fields[25:0]}, must_drop, 1'b0});
    push_queue.push_back({1'(carrier), 4'(number[carrier]), fields[25:0]});
    number[carrier]++;
    fe_send(carrier, seq[carrier], length, $urandom_range(3) == 0);
    seq[carrier]++;
  endtask

  // Run count bursts with a cut burst and a mismatched descriptor among them
  task automatic fe_run(input int carrier, input int count);
    running[carrier] = 1'b1;
    for (int burst = 0; burst < count && !quiet; burst++) begin
      repeat ($urandom_range(gap_max, 2)) @(posedge clk_fe);
      if (quiet) break;
      if (burst == 3) begin
        fe_burst(carrier, 20 + $urandom_range(100), 1'b1, 1'b0);
      end else begin
        fe_burst(carrier, int'(win[carrier]), 1'b0, burst == 5);
      end
    end
    running[carrier] = 1'b0;
  endtask

  // Bursts while the carrier is disabled are dropped; change WIN meanwhile
  task automatic fe_disabled(input int carrier, input logic [7:0] new_win);
    enable[carrier] <= 1'b0;
    repeat (10) @(posedge clk_fe);
    win[carrier] <= new_win;
    for (int burst = 0; burst < 2; burst++) begin
      repeat (10) @(posedge clk_fe);
      fe_burst(carrier, int'(win[carrier]), 1'b1, 1'b0);
    end
    enable[carrier] <= 1'b1;
    repeat (10) @(posedge clk_fe);
  endtask

  // Wait until every logged burst has been passed on and every lane is idle
  task automatic drain(input string label);
    automatic int cycles = 0;
    while (cycles < 400000 && (burst_log[0].size() != 0 || burst_log[1].size() != 0 || push_queue.size() != 0 ||
           slot_busy != '0 || lane_done[0].size() + lane_done[1].size() + lane_done[2].size() + lane_done[3].size() != 0 ||
           comb_sent[0].size() + comb_sent[1].size() + comb_sent[2].size() + comb_sent[3].size() != 0)) begin
      @(posedge clk_core);
      cycles++;
    end
    checks++;
    if (cycles == 400000) begin
      errors++;
      $display("ERROR %s: not drained, logs %0d %0d, busy %b", label, burst_log[0].size(), burst_log[1].size(), slot_busy);
    end
    $display("fe_sched_tb: %s drained after %0d cycles, delivered %0d %0d, empty %0d %0d, drops counted %0d %0d",
             label, cycles, delivered[0], delivered[1], empties[0], empties[1], drop_count[0], drop_count[1]);
  endtask

  task automatic check_drops(input string label);
    for (int carrier = 0; carrier < 2; carrier++) begin
      checks++;
      if (int'(drop_count[carrier]) != empties[carrier] || drop_events[carrier] != empties[carrier]) begin
        errors++;
        $display("ERROR %s carrier %0d: %0d drops counted, %0d toggled, %0d empty descriptors",
                 label, carrier, drop_count[carrier], drop_events[carrier], empties[carrier]);
      end
    end
  endtask

  // Clear the logs after a reset and restart the numbers, keeping seq equal to the number modulo 16
  task automatic restart_logs();
    for (int carrier = 0; carrier < 2; carrier++) begin
      burst_log[carrier].delete();
      number[carrier] = 0;
      seq[carrier] = (seq[carrier] + 15) / 16 * 16;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_done[lane].delete();
      comb_sent[lane].delete();
    end
    last_lane = '{1, 1};
  endtask

  // Send markers in the first cycles after a reset ends; none may be written or numbered
  task automatic markers_after_release();
    expect_no_write = 1'b1;
    for (int cycle = 0; cycle < 3; cycle++) begin
      @(posedge clk_fe);
      fe_valid <= 2'b11;
      fe_first <= 2'b11;
    end
    @(posedge clk_fe);
    fe_valid <= '0;
    fe_first <= '0;
    repeat (4) @(posedge clk_fe);
    expect_no_write = 1'b0;
  endtask

  // Stop traffic, reset one domain in mid-traffic, release and re-arm
  task automatic reset_in_traffic(input bit core, input string label);
    automatic int aborts_before = aborts;
    repeat ($urandom_range(3000, 1000)) @(posedge clk_core);
    $display("fe_sched_tb: %s asserted with busy %b %b, queues %0d %0d", label, slot_busy[0], slot_busy[1], queue_level[0], queue_level[1]);
    quiet = 1'b1;

    // Leave descriptors queued for bursts that never come, for the flush to remove
    for (int entry = 1; entry <= 3; entry++) begin
      push_queue.push_back({1'b0, 4'(number[0] + entry), 26'($urandom)});
    end
    wait (push_queue.size() == 0);
    repeat (4) @(posedge clk_axi);
    checks++;
    if (queue_level[0] < 5'd3) begin
      errors++;
      $display("ERROR %s: queued descriptors did not arrive", label);
    end
    @(posedge clk_fe);
    if (core) rst_core_n <= 1'b0;
    else rst_fe_n <= 1'b0;
    repeat (8) @(posedge clk_fe);
    restart_logs();
    if (core) begin
      empties = '{0, 0};
      drop_events = '{0, 0};
      delivered = '{0, 0};
    end
    @(posedge clk_fe);
    rst_core_n <= 1'b1;
    rst_fe_n <= 1'b1;
    markers_after_release();
    repeat (60) @(posedge clk_fe);
    checks++;
    if (!core && aborts != aborts_before + 1) begin
      errors++;
      $display("ERROR %s: %0d job aborts", label, aborts - aborts_before);
    end
    checks++;
    if (queue_level != '0 || slot_busy != '0 || core_idle != 1'b1) begin
      errors++;
      $display("ERROR %s: not flushed, queues %0d %0d, busy %b, idle %b", label, queue_level[0], queue_level[1], slot_busy, core_idle);
    end
    quiet = 1'b0;
  endtask

  // Run both carriers under one load
  task automatic traffic(input int count);
    fork
      fe_run(0, count);
      fe_run(1, count);
    join
  endtask

  initial begin
    $display("fe_sched_tb: reset");
    repeat (4) @(posedge clk_fe);
    rst_core_n <= 1'b1;
    rst_fe_n <= 1'b1;
    enable <= 2'b11;
    repeat (40) @(posedge clk_fe);
    quiet = 1'b0;

    $display("fe_sched_tb: light load, each carrier with a cut burst and a mismatched descriptor");
    light = 1'b1;
    traffic(12);
    fe_disabled(1, 8'd150);
    traffic(6);
    drain("light load");
    check_drops("light load");
    for (int carrier = 0; carrier < 2; carrier++) begin
      checks++;
      if (mismatch_events[carrier] != 2) begin
        errors++;
        $display("ERROR carrier %0d: %0d mismatch events, expected 2", carrier, mismatch_events[carrier]);
      end
    end

    $display("fe_sched_tb: heavy load, slow lanes, back-to-back bursts");
    light = 1'b0;
    release_min = 1500;
    release_max = 4000;
    gap_max = 8;
    ready_percent = 30;
    traffic(20);
    drain("heavy load");
    check_drops("heavy load");
    checks++;
    if (empties[0] + empties[1] < 10) begin
      errors++;
      $display("ERROR heavy load dropped too few bursts to test drops");
    end

    $display("fe_sched_tb: front-end reset in mid-traffic");
    fork
      traffic(1000);
      reset_in_traffic(1'b0, "rst_fe_n");
    join
    release_min = 0;
    release_max = 20;
    gap_max = 40;
    ready_percent = 70;
    light = 1'b1;
    empties = '{0, 0};
    drop_events = '{0, 0};
    traffic(6);
    drain("after rst_fe_n");
    checks++;
    if (empties[0] + empties[1] != 2) begin
      errors++;
      $display("ERROR after rst_fe_n: %0d empty descriptors, expected the two cut bursts", empties[0] + empties[1]);
    end

    $display("fe_sched_tb: core reset in mid-traffic");
    release_min = 1500;
    release_max = 4000;
    gap_max = 8;
    light = 1'b0;
    fork
      traffic(1000);
      reset_in_traffic(1'b1, "rst_core_n");
    join
    release_min = 0;
    release_max = 20;
    gap_max = 40;
    light = 1'b1;
    traffic(6);
    drain("after rst_core_n");
    check_drops("after rst_core_n");

    $display("fe_sched_tb: queue overflow on carrier 0");
    quiet = 1'b1;
    enable <= 2'b00;
    repeat (20) @(posedge clk_fe);
    for (int entry = 0; entry < 17; entry++) begin
      push_queue.push_back({1'b0, 4'(entry), 26'($urandom)});
    end
    wait (push_queue.size() == 0);
    repeat (20) @(posedge clk_axi);
    checks++;
    if (overflow_events[0] != 1 || overflow_events[1] != 0 || queue_level[0] != 5'd16) begin
      errors++;
      $display("ERROR overflow events %0d %0d, level %0d", overflow_events[0], overflow_events[1], queue_level[0]);
    end

    $display("fe_sched_tb: %0d checks, %0d job aborts", checks, aborts);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("fe_sched_tb failed");
    end
    $finish;
  end

  initial begin
    #(64'd3_000_000_000);
    $error("fe_sched_tb: time-out");
    $finish;
  end

endmodule
