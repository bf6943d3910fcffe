// izar_dem top-level testbench

module izar_dem_tb;

  import tb_report_pkg::*;
  import tb_case_pkg::*;

  // register map
  localparam logic [15:0] ID = 16'h000;
  localparam logic [15:0] CTRL = 16'h004;
  localparam logic [15:0] WIN0 = 16'h008;
  localparam logic [15:0] WIN1 = 16'h00C;
  localparam logic [15:0] IRQ_STATUS = 16'h010;
  localparam logic [15:0] IRQ_ENABLE = 16'h014;
  localparam logic [15:0] DROPS0 = 16'h018;
  localparam logic [15:0] DROPS1 = 16'h01C;
  localparam logic [15:0] DESC0 = 16'h020;
  localparam logic [15:0] DESC1 = 16'h024;
  localparam logic [15:0] QLEVEL = 16'h028;
  localparam logic [15:0] BLOCKS = 16'h02C;
  localparam logic [15:0] LANE0_STAT = 16'h040;

  localparam logic [31:0] ID_VALUE = 32'h1A3D_0002;
  localparam logic [31:0] IDCODE_VALUE = 32'h2A3D_E001;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] IRQ_ALL = 32'h7F;

  // TAP instructions
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] TEST_MODE = 4'b1000;
  localparam logic [3:0] MBIST_CTRL = 4'b1001;
  localparam logic [3:0] MBIST_STATUS = 4'b1010;
  localparam logic [3:0] BYPASS = 4'b1111;

  // BIST run length limits
  localparam int BIST_MIN_CYCLES = 10240;
  localparam int BIST_MAX_CYCLES = 15000;

  localparam realtime FE_PERIOD = 19.231;
  localparam realtime TCK_PERIOD = 50.0;
  // Core cycles after clk_fe restarts at which test_mode_interrupt stops a carrier's first burst
  localparam int TEST_MODE_STOP_CYCLES = 450;

  realtime period_ns = 9.434;
  string test_name = "";
  string then_tests = "";

  // ports
  logic        clk_core;
  logic        rst_core_n;
  logic        clk_axi;
  logic        rst_axi_n;
  logic        clk_fe;
  logic        rst_fe_n;
  logic        fe0_valid;
  logic        fe0_first;
  logic [23:0] fe0_data;
  logic        fe1_valid;
  logic        fe1_first;
  logic [23:0] fe1_data;
  logic        dec_valid;
  logic [63:0] dec_data;
  logic        dec_last;
  logic        dec_ready;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        tdo_en;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  izar_dem dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_axi(clk_axi),
    .rst_axi_n(rst_axi_n),
    .clk_fe(clk_fe),
    .rst_fe_n(rst_fe_n),
    .fe0_valid(fe0_valid),
    .fe0_first(fe0_first),
    .fe0_data(fe0_data),
    .fe1_valid(fe1_valid),
    .fe1_first(fe1_first),
    .fe1_data(fe1_data),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .dec_last(dec_last),
    .dec_ready(dec_ready),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  tb_axi_master u_axi (
    .clk(clk_axi),
    .rst_n(rst_axi_n),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .awaddr(s_axi_awaddr),
    .awprot(s_axi_awprot),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .wdata(s_axi_wdata),
    .wstrb(s_axi_wstrb),
    .bvalid(s_axi_bvalid),
    .bready(s_axi_bready),
    .bresp(s_axi_bresp),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .araddr(s_axi_araddr),
    .arprot(s_axi_arprot),
    .rvalid(s_axi_rvalid),
    .rready(s_axi_rready),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp)
  );

  tb_tap_driver u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en)
  );

  tb_fe_driver u_fe0 (
    .clk(clk_fe),
    .valid(fe0_valid),
    .first(fe0_first),
    .data(fe0_data)
  );

  tb_fe_driver u_fe1 (
    .clk(clk_fe),
    .valid(fe1_valid),
    .first(fe1_first),
    .data(fe1_data)
  );

  tb_dec_sink u_dec (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .dec_last(dec_last),
    .dec_ready(dec_ready)
  );

  // core and AXI clocks

  // While core_pause is set, clk_core and clk_axi stop low after the next falling edge of clk_core
  // that finds clk_axi low. Their next rising edges come together half a core period after it clears.
  bit core_pause = 0;
  bit core_stopped = 0;

  initial begin
    clk_core = 0;
    clk_axi = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2);
      clk_core = 1;
      clk_axi = ~clk_axi;
      #(period_ns / 2);
      clk_core = 0;
      if (core_pause && !clk_axi) begin
        core_stopped = 1;
        wait (!core_pause);
        core_stopped = 0;
      end
    end
  end

  // front-end clock and TCK

  // While fe_pause is set, clk_fe stops low after its next falling edge. Its next rising edge
  // comes half a period after fe_pause clears, so a run can start clk_fe at a chosen core cycle.
  bit fe_pause = 0;
  bit fe_stopped = 0;

  initial begin
    clk_fe = 0;
    #(FE_PERIOD * $urandom_range(999) / 1000.0);
    forever begin
      #(FE_PERIOD / 2);
      clk_fe = ~clk_fe;
      if (!clk_fe && fe_pause) begin
        fe_stopped = 1;
        wait (!fe_pause);
        fe_stopped = 0;
      end
    end
  end

  // count core edges
  longint core_edges = 0;

  always @(posedge clk_core) begin
    core_edges++;
  end

  initial begin
    tck = 0;
    #(TCK_PERIOD * $urandom_range(999) / 1000.0);
    forever begin
      #(TCK_PERIOD / 2);
      tck = ~tck;
    end
  end

  // toggle scan inputs
  initial begin
    scan_en = 0;
    scan_in = 0;
  end

  always @(posedge clk_core) begin
    #(1.0);
    scan_in = 8'($urandom);
  end

  // checks armed after reset
  bit armed = 0;

  // check ports during resets

  // The AXI slave takes the assertions of the core reset and of its own reset at clk_axi edges, so a
  // handshake may still complete at the first two edges after rst_core_n or rst_axi_n falls, and irq
  // falls one edge later
  int core_reset_edges = 0;
  int axi_reset_edges = 0;

  always @(posedge clk_axi) begin
    core_reset_edges = rst_core_n === 1'b0 ? core_reset_edges + 1 : 0;
    axi_reset_edges = rst_axi_n === 1'b0 ? axi_reset_edges + 1 : 0;
    if (armed && (core_reset_edges > 2 || axi_reset_edges > 2)) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
        fail($sformatf("reset: AXI readies aw %b w %b ar %b while rst_core_n %b rst_axi_n %b", s_axi_awready,
                       s_axi_wready, s_axi_arready, rst_core_n, rst_axi_n));
      end
    end
    if (armed && axi_reset_edges > 3 && irq !== 1'b0) begin
      fail($sformatf("reset: irq %b during AXI reset", irq));
    end
    if (armed && rst_axi_n === 1'b1 && rst_core_n === 1'b1) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq})) begin
        fail($sformatf("unknown: AXI outputs aw %b w %b ar %b b %b r %b irq %b", s_axi_awready, s_axi_wready,
                       s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq));
      end
    end
  end

  always @(posedge tck) begin
    if (armed && trst_n === 1'b0 && tdo_en !== 1'b0) begin
      fail($sformatf("reset: tdo_en %b during TAP reset", tdo_en));
    end
    if (armed && trst_n === 1'b1 && $isunknown(tdo_en)) begin
      fail("unknown: tdo_en");
    end
  end

  // time each burst's last sample
  int win[2] = '{156, 156};
  int markers[2] = '{0, 0};
  int sample_count[2] = '{0, 0};
  realtime last_sample_time[2][$];

  always @(posedge clk_fe) begin
    if (fe0_valid === 1'b1) begin
      take_sample(0, fe0_first);
    end
    if (fe1_valid === 1'b1) begin
      take_sample(1, fe1_first);
    end
  end

  function automatic void take_sample(int carrier, logic first);
    if (first === 1'b1) begin
      markers[carrier]++;
      sample_count[carrier] = 0;
    end
    sample_count[carrier]++;
    if (sample_count[carrier] == win[carrier] && markers[carrier] > 0) begin
      while (last_sample_time[carrier].size() < markers[carrier]) begin
        last_sample_time[carrier].push_back(0);
      end
      last_sample_time[carrier][markers[carrier] - 1] = $realtime;
    end
  endfunction

  // watchdog
  task automatic watchdog(realtime limit_ns);
    #(limit_ns);
    fail($sformatf("watchdog: run '%s' still going after %0.0f ns", test_name, limit_ns));
    $display("BENCH FAIL");
    $error("BENCH FAIL");
    $finish;
  endtask

  // wait core cycles
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // reset everything once
  task automatic power_up();
    rst_core_n = 0;
    rst_axi_n = 0;
    rst_fe_n = 0;
    trst_n = 0;
    core_cycles(12);
    armed = 1;
    u_axi.armed = 1;
    u_dec.armed = 1;
    #(period_ns / 4);
    rst_core_n = 1;
    rst_axi_n = 1;
    rst_fe_n = 1;
    trst_n = 1;
    u_tap.resume();
    core_cycles(10);
    $display("[%0t] reset released", $time);
  endtask

  // register access

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    u_axi.write_okay(address, value);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    u_axi.read_value(address, value);
  endtask

  task automatic expect_register(string name, logic [15:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] value;

    u_axi.read_value(address, value);
    expect_equal($sformatf("register %s", name), 64'(value & mask), 64'(expected & mask));
  endtask

  function automatic logic [15:0] address_of(string name);
    case (name)
      "CTRL": return CTRL;
      "WIN0": return WIN0;
      "WIN1": return WIN1;
      "IRQ_STATUS": return IRQ_STATUS;
      "IRQ_ENABLE": return IRQ_ENABLE;
      "DROPS0": return DROPS0;
      "DROPS1": return DROPS1;
      "QLEVEL": return QLEVEL;
      "BLOCKS": return BLOCKS;
      "LANE0_STAT": return LANE0_STAT;
      "LANE1_STAT": return LANE0_STAT + 4;
      "LANE2_STAT": return LANE0_STAT + 8;
      "LANE3_STAT": return LANE0_STAT + 12;
      default: begin
        fail($sformatf("case: unknown register %s", name));
        return 16'hFFFF;
      end
    endcase
  endfunction

  // lane status fields
  function automatic logic [31:0] lane_status(burst_result_t result, int number);
    return {1'b1, 5'd0, 4'(number), result.energy, 5'(result.tau), result.mod};
  endfunction

  function automatic string status_text(logic [31:0] value);
    return $sformatf("valid %b tag %0d energy %h tau %0d mod %b", value[31], value[25:22], value[21:6],
                     value[5:1], value[0]);
  endfunction

  // state kept from case to case

  // burst numbering and lane turns
  int number_base[2] = '{0, 0};
  int lane_turn[2] = '{0, 0};

  // expected lane status
  logic [31:0] lane_stat[4] = '{0, 0, 0, 0};
  bit lane_stat_known[4] = '{1, 1, 1, 1};

  // progress of the running case
  int descriptors_written[2] = '{0, 0};
  int bursts_played[2] = '{0, 0};
  bit late_descriptors = 0;
  bit stop_streams = 0;
  int streams_active = 0;
  bit stop_polling = 0;
  bit polling = 0;
  bit axi_reset_seen = 0;

  // status expected for each turn
  logic [31:0] status_expected[2][4][$];
  int status_turn[2] = '{0, 0};
  logic [31:0] status_seen[4];

  // case steps

  // drive one stream cycle
  task automatic stream_beat(int carrier, bit valid, bit first, logic [23:0] sample);
    if (carrier == 0) begin
      u_fe0.beat(valid, first, sample);
    end else begin
      u_fe1.beat(valid, first, sample);
    end
  endtask

  // play one carrier's stream
  task automatic play_stream(test_case tc, int carrier);
    logic [31:0] item;
    int burst;
    bit waited;

    streams_active++;
    burst = -1;
    for (int i = 0; i < tc.stream[carrier].size(); i++) begin
      item = tc.stream[carrier][i];
      if (stop_streams) begin
        break;
      end
      if (item[31]) begin
        for (int k = 0; k < int'(item[30:0]) && !stop_streams; k++) begin
          stream_beat(carrier, 0, 0, 24'd0);
        end
      end else begin
        if (item[24]) begin
          burst++;
          bursts_played[carrier] = burst + 1;

          // wait for a late descriptor
          waited = 0;
          while (late_descriptors && descriptors_written[carrier] <= burst && !stop_streams) begin
            if (!waited) begin
              fail($sformatf("case %s: carrier %0d burst %0d waits for its descriptor", tc.name, carrier, burst));
              waited = 1;
            end
            stream_beat(carrier, 0, 0, 24'd0);
          end
        end
        stream_beat(carrier, 1, item[24], item[23:0]);
      end
    end
    stream_beat(carrier, 0, 0, 24'd0);
    streams_active--;
  endtask

  // renumber a descriptor
  function automatic logic [31:0] numbered(test_case tc, int carrier, int index);
    logic [31:0] word;
    int burst;

    word = tc.descriptors[carrier][index].word;
    burst = tc.descriptors[carrier][index].burst;
    if (int'(word[29:26]) != burst % 16) begin
      fail($sformatf("case %s: carrier %0d descriptor %0d has num %0d for burst %0d", tc.name, carrier, index,
                     word[29:26], burst));
    end
    word[29:26] = 4'(number_base[carrier] + burst);
    return word;
  endfunction

  // write descriptors ahead
  task automatic write_descriptors_early(test_case tc);
    int next[2] = '{0, 0};
    int carrier;
    int tickets[$];
    logic [31:0] level;
    logic [1:0] response;
    bit done;

    // queue every write, then wait for the responses
    while (next[0] < tc.descriptors[0].size() || next[1] < tc.descriptors[1].size()) begin
      carrier = $urandom_range(1);
      if (next[carrier] >= tc.descriptors[carrier].size()) begin
        carrier = 1 - carrier;
      end
      tickets.push_back(u_axi.post_write(carrier == 0 ? DESC0 : DESC1, numbered(tc, carrier, next[carrier]), 4'hF));
      next[carrier]++;
    end
    foreach (tickets[i]) begin
      u_axi.wait_write(tickets[i], response, done);
      expect_equal("axi: descriptor write response", 64'({done, response}), 64'({1'b1, OKAY}));
    end
    descriptors_written = next;

    // check queue levels
    read_register(QLEVEL, level);
    expect_equal($sformatf("case %s: QLEVEL after the descriptors", tc.name), 64'({level[12:8], level[4:0]}),
                 64'({5'(tc.descriptors[1].size()), 5'(tc.descriptors[0].size())}));
  endtask

  // write descriptors during streams
  task automatic write_descriptors_late(test_case tc, bit before_streams);
    int next;
    int carrier;
    bit ready[2];

    while (!stop_streams) begin
      for (int c = 0; c < 2; c++) begin
        next = descriptors_written[c];
        ready[c] = next < tc.descriptors[c].size() && tc.descriptors[c][next].burst <= bursts_played[c] + 1;
      end
      if (!ready[0] && !ready[1]) begin
        if (before_streams || (descriptors_written[0] == tc.descriptors[0].size() &&
                               descriptors_written[1] == tc.descriptors[1].size())) begin
          break;
        end
        @(posedge clk_axi);
        continue;
      end
      carrier = $urandom_range(1);
      if (!ready[carrier]) begin
        carrier = 1 - carrier;
      end
      write_register(carrier == 0 ? DESC0 : DESC1, numbered(tc, carrier, descriptors_written[carrier]));
      descriptors_written[carrier]++;
    end
  endtask

  // assign bursts to lanes
  function automatic void expect_lane_status(test_case tc);
    int lane;

    for (int c = 0; c < 2; c++) begin
      for (int turn = 0; turn < 2; turn++) begin
        for (int k = 0; k < 2; k++) begin
          status_expected[turn][2 * c + k].delete();
        end
        lane = turn;
        for (int i = 0; i < tc.bursts[c].size(); i++) begin
          if (!tc.bursts[c][i].dropped) begin
            status_expected[turn][2 * c + lane].push_back(
              lane_status(tc.bursts[c][i], (number_base[c] + tc.bursts[c][i].burst) % 16));
            lane = 1 - lane;
          end
        end
      end
      status_turn[c] = lane_turn[c];
    end
  endfunction

  // check a status change
  function automatic void check_lane_status(string case_name, int lane, logic [31:0] value);
    int carrier;
    int turn;
    int found;

    carrier = lane / 2;
    if (value == 0 && axi_reset_seen) begin
      return;
    end

    // Take an unknown turn from the first report. A burst whose status equals the one before shows no
    // change, so a later burst may be the first seen.
    if (status_turn[carrier] < 0) begin
      for (int t = 0; t < 2; t++) begin
        if (value inside {status_expected[t][lane]}) begin
          status_turn[carrier] = t;
          $display("[%0t] case %s: carrier %0d's first burst went to lane %0d", $time, case_name, carrier,
                   2 * carrier + t);
        end
      end
      if (status_turn[carrier] < 0) begin
        fail($sformatf("case %s: LANE%0d_STAT %s is no burst that this lane can have taken", case_name, lane,
                       status_text(value)));
        return;
      end
    end

    turn = status_turn[carrier];
    found = -1;
    for (int i = 0; i < status_expected[turn][lane].size(); i++) begin
      if (found < 0 && status_expected[turn][lane][i] == value) begin
        found = i;
      end
    end
    if (found < 0) begin
      if (status_expected[turn][lane].size() > 0) begin
        fail($sformatf("case %s: LANE%0d_STAT %s, expected %s", case_name, lane, status_text(value),
                       status_text(status_expected[turn][lane][0])));
      end else begin
        fail($sformatf("case %s: LANE%0d_STAT %s after its last expected burst", case_name, lane,
                       status_text(value)));
      end
      return;
    end
    if (found > 0) begin
      $display("[%0t] case %s: LANE%0d_STAT skipped %0d reports between reads", $time, case_name, lane, found);
    end
    for (int i = 0; i <= found; i++) begin
      void'(status_expected[turn][lane].pop_front());
    end
    pass();
  endfunction

  // poll lane status
  task automatic poll_lane_status(string case_name);
    logic [31:0] value;
    logic [1:0] response;
    bit done;
    int tickets[4];

    polling = 1;
    while (!stop_polling) begin
      // read all four with the reads open together
      for (int lane = 0; lane < 4; lane++) begin
        tickets[lane] = u_axi.post_read(LANE0_STAT + 16'(4 * lane));
      end
      for (int lane = 0; lane < 4; lane++) begin
        u_axi.wait_read(tickets[lane], value, response, done);
        if (done && response !== OKAY) begin
          fail($sformatf("axi: read response %b from LANE%0d_STAT", response, lane));
        end
        if (done && response === OKAY && value !== status_seen[lane]) begin
          check_lane_status(case_name, lane, value);
          status_seen[lane] = value;
        end
      end
      repeat ($urandom_range(8)) @(posedge clk_axi);
    end
    polling = 0;
  endtask

  // stop polling
  task automatic stop_lane_polling();
    stop_polling = 1;
    while (polling) begin
      @(posedge clk_axi);
    end
    stop_polling = 0;
  endtask

  // start a case
  task automatic start_case(test_case tc, output logic [31:0] blocks_before, output logic [31:0] drops_before[2]);
    $display("[%0t] case %s: start, burst numbers from %0d and %0d", $time, tc.name, number_base[0],
             number_base[1]);
    stop_streams = 0;
    descriptors_written = '{0, 0};
    bursts_played = '{0, 0};
    markers = '{0, 0};
    last_sample_time[0].delete();
    last_sample_time[1].delete();
    u_dec.clear_headers();

    read_register(BLOCKS, blocks_before);
    read_register(DROPS0, drops_before[0]);
    read_register(DROPS1, drops_before[1]);
    write_register(IRQ_STATUS, IRQ_ALL);
    write_register(CTRL, 0);
    foreach (tc.config_writes[i]) begin
      write_register(address_of(tc.config_writes[i].name), tc.config_writes[i].value);
    end
    write_register(IRQ_ENABLE, IRQ_ALL);
    win = tc.win;

    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < tc.beats[c].size(); i++) begin
        u_dec.expected[c].push_back(tc.beats[c][i]);
      end
    end
    expect_lane_status(tc);
    for (int lane = 0; lane < 4; lane++) begin
      read_register(LANE0_STAT + 16'(4 * lane), status_seen[lane]);
    end

    if (!late_descriptors) begin
      write_descriptors_early(tc);
    end
  endtask

  // play both streams
  task automatic play_case(test_case tc);
    if (late_descriptors) begin
      write_descriptors_late(tc, 1);
    end
    fork
      play_stream(tc, 0);
      play_stream(tc, 1);
      begin
        if (late_descriptors) begin
          write_descriptors_late(tc, 0);
        end
      end
    join
  endtask

  // wait for decoder beats
  task automatic wait_for_blocks(test_case tc, realtime limit_ns);
    realtime start;

    start = $realtime;
    while (u_dec.missing() > 0 && $realtime - start < limit_ns) begin
      core_cycles(64);
    end
    if (u_dec.missing() > 0) begin
      fail($sformatf("case %s: %0d decoder beats of carrier 0 and %0d of carrier 1 did not arrive", tc.name,
                     u_dec.expected[0].size(), u_dec.expected[1].size()));
      u_dec.forget();
    end
  endtask

  // check registers after a case
  task automatic finish_case(test_case tc, logic [31:0] blocks_before, logic [31:0] drops_before[2],
                             logic [31:0] extra_status);
    logic [31:0] value;
    logic [31:0] expected;
    int lane;

    core_cycles(600);
    stop_lane_polling();

    // check counters
    expected = tc.register_value("BLOCKS");
    expect_register($sformatf("BLOCKS after case %s", tc.name), BLOCKS, blocks_before + expected, 32'hFFFF);
    expected = tc.register_value("DROPS0");
    expect_register($sformatf("DROPS0 after case %s", tc.name), DROPS0, drops_before[0] + expected, 32'hFFFF);
    expected = tc.register_value("DROPS1");
    expect_register($sformatf("DROPS1 after case %s", tc.name), DROPS1, drops_before[1] + expected, 32'hFFFF);
    expect_register($sformatf("QLEVEL after case %s", tc.name), QLEVEL, tc.register_value("QLEVEL"),
                    32'h1F1F);

    // check interrupt status
    expected = tc.register_value("IRQ_STATUS") | extra_status;
    read_register(IRQ_STATUS, value);
    expect_equal($sformatf("IRQ_STATUS after case %s", tc.name), 64'(value & IRQ_ALL), 64'(expected & IRQ_ALL));
    expect_equal($sformatf("irq after case %s", tc.name), 64'(irq), 64'((value & IRQ_ALL) != 0));
    write_register(IRQ_STATUS, IRQ_ALL);
    expect_register($sformatf("IRQ_STATUS cleared after case %s", tc.name), IRQ_STATUS, 0, IRQ_ALL);
    repeat (4) @(posedge clk_axi);
    expect_equal($sformatf("irq cleared after case %s", tc.name), 64'(irq), 64'(0));

    // check lane status
    for (int c = 0; c < 2; c++) begin
      if (status_turn[c] < 0) begin
        $display("case %s: carrier %0d's lanes took no burst", tc.name, c);
        continue;
      end
      lane = status_turn[c];
      for (int i = 0; i < tc.bursts[c].size(); i++) begin
        if (!tc.bursts[c][i].dropped) begin
          lane_stat[2 * c + lane] = lane_status(tc.bursts[c][i], (number_base[c] + tc.bursts[c][i].burst) % 16);
          lane_stat_known[2 * c + lane] = 1;
          lane = 1 - lane;
        end
      end
      lane_turn[c] = lane;
    end
    for (int l = 0; l < 4; l++) begin
      read_register(LANE0_STAT + 16'(4 * l), value);
      if (lane_stat_known[l]) begin
        expect_equal($sformatf("LANE%0d_STAT after case %s", l, tc.name), 64'(value), 64'(lane_stat[l]));
      end

      // compare with the case file
      expected = tc.register_value($sformatf("LANE%0d_STAT", l));
      if (number_base[0] == 0 && number_base[1] == 0 && lane_stat_known[l] && expected !== lane_stat[l]) begin
        fail($sformatf("case %s: the bench expects LANE%0d_STAT %h, the case file %h", tc.name, l, lane_stat[l],
                       expected));
      end
    end

    for (int c = 0; c < 2; c++) begin
      number_base[c] += tc.bursts[c].size();
    end
    $display("[%0t] case %s: done, %0d blocks checked so far", $time, tc.name, u_dec.blocks_checked);
  endtask

  // Case steps are queued for one process so that the long tasks above are compiled once; the
  // simulator would otherwise copy them into every caller.
  typedef enum {
    RUN,
    START,
    FINISH
  } case_step_t;

  typedef struct {
    case_step_t step;
    test_case tc;
    logic [31:0] extra_status;
  } case_request_t;

  case_request_t case_requests[$];
  int case_tickets = 0;
  int cases_served = 0;

  initial begin
    case_request_t request;
    logic [31:0] blocks_before;
    logic [31:0] drops_before[2];

    forever begin
      @(posedge clk_core);
      if (case_requests.size() > 0) begin
        request = case_requests.pop_front();
        if (request.step != FINISH) begin
          start_case(request.tc, blocks_before, drops_before);
          fork
            poll_lane_status(request.tc.name);
          join_none
        end
        if (request.step == RUN) begin
          play_case(request.tc);
        end
        if (request.step == START) begin
          fork
            play_case(request.tc);
          join_none
        end
        if (request.step != START) begin
          wait_for_blocks(request.tc, 400_000);
          finish_case(request.tc, blocks_before, drops_before, request.extra_status);
        end
        cases_served++;
      end
    end
  end

  task automatic case_step(case_step_t step, test_case tc, logic [31:0] extra_status);
    int ticket;

    ticket = case_tickets++;
    case_requests.push_back('{step, tc, extra_status});
    while (cases_served <= ticket) begin
      @(posedge clk_core);
    end
  endtask

  // run a whole case
  task automatic run_case(test_case tc, logic [31:0] extra_status = 0);
    case_step(RUN, tc, extra_status);
  endtask

  // start a case
  task automatic begin_case(test_case tc);
    case_step(START, tc, 0);
  endtask

  // finish a started case
  task automatic end_case(test_case tc);
    case_step(FINISH, tc, 0);
  endtask

  function automatic test_case load_case(string name);
    test_case tc;

    tc = new(name);
    if (!tc.load()) begin
      $display("BENCH FAIL");
      $error("BENCH FAIL");
      $finish;
    end
    return tc;
  endfunction

  // abandon a case
  task automatic abandon_case(string why);
    $display("[%0t] case abandoned: %s", $time, why);
    stop_streams = 1;
    u_dec.forget();
    for (int c = 0; c < 2; c++) begin
      for (int t = 0; t < 2; t++) begin
        for (int k = 0; k < 2; k++) begin
          status_expected[t][2 * c + k].delete();
        end
      end
    end
  endtask

  // measure burst latency

  // Job acceptance and the last soft value cannot be seen at the ports. The figure runs from the last
  // sample of a position-3 burst to the first header of its radio block, so it is an upper bound that
  // also holds the slot crossing, the job hand-over, the last bank updates and the stream start. Bursts
  // at positions 0 to 2 are not measured.
  task automatic measure_bursts(test_case tc, output int worst);
    int block;
    int cycles;
    int index;
    int seen;
    logic [31:0] word;

    worst = 0;
    for (int c = 0; c < 2; c++) begin
      block = 0;
      for (int i = 0; i < tc.descriptors[c].size(); i++) begin
        word = tc.descriptors[c][i].word;
        if (word[25:24] != 2'd3) begin
          continue;
        end

        // find the block's first header
        index = -1;
        seen = 0;
        for (int h = 0; h < u_dec.header_carriers.size(); h++) begin
          if (u_dec.header_carriers[h] == c) begin
            if (seen == 2 * block) begin
              index = h;
            end
            seen++;
          end
        end
        block++;
        if (index < 0 || tc.bursts[c][tc.descriptors[c][i].burst].dropped) begin
          continue;
        end
        if (tc.descriptors[c][i].burst >= last_sample_time[c].size()) begin
          continue;
        end
        cycles = int'((u_dec.header_times[index] - last_sample_time[c][tc.descriptors[c][i].burst]) / period_ns
                      + 0.999);
        $display("burst %0d of carrier %0d: %0d core cycles from its last sample to the header of IR slot %0d",
                 tc.descriptors[c][i].burst, c, cycles, u_dec.header_slots[index]);
        if (cycles > worst) begin
          worst = cycles;
        end
      end
    end
  endtask

  // TAP access

  task automatic tap_idcode_check(string when);
    logic [63:0] data;

    u_tap.load_instruction(IDCODE);
    u_tap.shift_data(32, 64'd0, data);
    if (!u_tap.aborted) begin
      expect_equal($sformatf("tap: IDCODE %s", when), data[31:0], IDCODE_VALUE);
    end
  endtask

  task automatic tap_length_check(logic [3:0] code, int expected);
    int length;

    u_tap.load_instruction(code);
    u_tap.data_length(length);
    expect_equal($sformatf("tap: data register length of instruction %b", code), 64'(length), 64'(expected));
  endtask

  // run the BIST
  task automatic run_bist(output logic [16:0] status, output int cycles);
    logic [63:0] data;
    realtime started;
    int polls;

    u_tap.load_instruction(MBIST_CTRL);
    u_tap.shift_data(1, 64'd1, data);
    started = u_tap.update_time;
    $display("[%0t] bist: started", $time);

    u_tap.load_instruction(MBIST_STATUS);
    polls = 0;
    data = 0;
    while (data[0] !== 1'b1 && $realtime - started < 2 * BIST_MAX_CYCLES * period_ns) begin
      u_tap.shift_data(1, 64'd0, data);
      polls++;
    end
    cycles = int'((u_tap.capture_time - started) / period_ns + 0.999);
    u_tap.shift_data(17, 64'd0, data);
    status = data[16:0];
    $display("[%0t] bist: done after %0d polls, status done %b fail %b macro %0d address %0d", $time, polls,
             status[0], status[1], status[6:2], status[16:7]);
    if (status[0] !== 1'b1) begin
      fail("bist: MBIST_STATUS never showed done");
    end
  endtask

  // Set or clear test mode with the functional clocks stopped. test_mode loads on the TCK edge that
  // leaves Update-DR, one period after the edge that enters it, so the clocks start again no sooner
  // than two TCK periods (100 ns) after that first edge. +test_mode_clocks_running skips the stop,
  // which breaks the sequence on purpose.
  task automatic set_test_mode(bit value);
    logic [63:0] data;
    realtime restart;

    // stop the functional clocks
    if ($test$plusargs("test_mode_clocks_running")) begin
      $display("[%0t] test mode: clocks left running, loading test_mode %b", $time, value);
    end else begin
      core_pause = 1;
      fe_pause = 1;
      wait (core_stopped && fe_stopped);
      $display("[%0t] test mode: clocks stopped, loading test_mode %b", $time, value);
    end

    // load and update
    u_tap.load_instruction(TEST_MODE);
    u_tap.shift_data(1, 64'(value), data);

    // wait before the restart
    restart = u_tap.update_time + 2 * TCK_PERIOD;
    if ($realtime < restart) begin
      #(restart - $realtime);
    end
    core_pause = 0;
    fe_pause = 0;
    $display("[%0t] test mode: clocks started, %0.1f ns after Update-DR", $time, $realtime - u_tap.update_time);
  endtask

  task automatic end_bist();
    logic [63:0] data;

    u_tap.load_instruction(MBIST_CTRL);
    u_tap.shift_data(1, 64'd0, data);
  endtask

  // tests

  // sustained peak workload
  task automatic test_workload();
    test_case tc;
    int worst;

    tc = load_case("workload");
    late_descriptors = 1;
    u_dec.ready_percent = 90;
    run_case(tc);
    measure_bursts(tc, worst);

    // print figures
    $display("FIGURE burst_cycles %0d", worst);
    $display("FIGURE bmu_units %0d", izar_pkg::BMU_COUNT);
    if (worst == 0) begin
      fail("workload: no burst was measured");
    end
  endtask

  // core reset in traffic
  task automatic test_reset_core();
    test_case tc;
    logic [31:0] value;
    logic [1:0] response;
    bit done;

    tc = load_case("fresh");
    begin_case(tc);

    // Reset in carrier 0's burst 2. Status polling stops first, because its reads would wait through the
    // reset.
    while (bursts_played[0] < 3) begin
      @(posedge clk_fe);
    end
    stop_lane_polling();
    repeat (70 + $urandom_range(20)) @(posedge clk_fe);
    #(period_ns * $urandom_range(90, 10) / 100.0);
    rst_core_n = 0;
    $display("[%0t] rst_core_n asserted", $time);

    // hold accesses over the reset
    fork
      begin
        u_axi.valid_delay_max = 0;
        u_axi.read(ID, value, response, done);
        expect_equal("read of ID held over the core reset", 64'({done, response, value}),
                     64'({1'b1, OKAY, ID_VALUE}));
      end
      begin
        u_axi.write(IRQ_ENABLE, IRQ_ALL, 4'hF, response, done);
        expect_equal("write held over the core reset", 64'({done, response}), 64'({1'b1, OKAY}));
      end
      begin
        core_cycles(40);
        abandon_case("core reset");
        #(period_ns * $urandom_range(90, 10) / 100.0);
        rst_core_n = 1;
        $display("[%0t] rst_core_n released", $time);
      end
    join
    u_axi.valid_delay_max = 3;
    expect_register("IRQ_ENABLE written over the core reset", IRQ_ENABLE, IRQ_ALL, IRQ_ALL);

    // check restarted counters
    expect_register("DROPS0 after the core reset", DROPS0, 0, 32'hFFFF);
    expect_register("DROPS1 after the core reset", DROPS1, 0, 32'hFFFF);
    expect_register("QLEVEL after the core reset", QLEVEL, 0, 32'h1F1F);
    number_base = '{0, 0};
    lane_turn = '{0, 0};
    lane_stat_known = '{0, 0, 0, 0};
    core_cycles(50);

    run_case(load_case("fresh"));
  endtask

  // AXI reset in traffic
  task automatic test_reset_axi();
    test_case tc;
    logic [1:0] response;
    bit done;

    tc = load_case("fresh");
    begin_case(tc);

    // Reset between bursts, so that the case's outcome stays certain.
    while (last_sample_time[1].size() < 2) begin
      @(posedge clk_fe);
    end
    repeat (20) @(posedge clk_fe);
    fork
      begin
        u_axi.write(IRQ_ENABLE, IRQ_ALL, 4'hF, response, done);
      end
      begin
        while (s_axi_awvalid !== 1'b1 && s_axi_wvalid !== 1'b1) begin
          @(posedge clk_axi);
        end
        repeat ($urandom_range(3)) @(posedge clk_axi);
        pulse_axi_reset();
      end
    join

    // check reset values
    u_axi.valid_delay_max = 0;
    expect_register("CTRL after the AXI reset", CTRL, 0, 32'h3);
    u_axi.valid_delay_max = 3;
    expect_register("WIN0 after the AXI reset", WIN0, 156, 32'hFF);
    expect_register("WIN1 after the AXI reset", WIN1, 156, 32'hFF);
    expect_register("IRQ_ENABLE after the AXI reset", IRQ_ENABLE, 0, IRQ_ALL);
    expect_register("IRQ_STATUS after the AXI reset", IRQ_STATUS, 0, IRQ_ALL);

    // enable the carriers again
    foreach (tc.config_writes[i]) begin
      write_register(address_of(tc.config_writes[i].name), tc.config_writes[i].value);
    end
    write_register(IRQ_ENABLE, IRQ_ALL);
    if (bursts_played[0] > 2 || bursts_played[1] > 2) begin
      fail("reset_axi: the bench enabled the carriers again too late");
    end

    end_case(tc);
    axi_reset_seen = 0;

    // drop every burst while the reset leaves the carriers disabled
    pulse_axi_reset();
    axi_reset_seen = 0;
    run_case(disabled_variant(tc));

    // pair later bursts correctly
    run_case(load_case("fresh"));
  endtask

  // pulse the AXI reset
  task automatic pulse_axi_reset();
    #(period_ns * $urandom_range(90, 10) / 100.0);
    rst_axi_n = 0;
    axi_reset_seen = 1;
    $display("[%0t] rst_axi_n asserted", $time);
    repeat (5) @(posedge clk_axi);
    #(period_ns * $urandom_range(90, 10) / 100.0);
    rst_axi_n = 1;
    $display("[%0t] rst_axi_n released", $time);
  endtask

  // Build a case's outcome with both carriers disabled. Every burst is dropped and counted, and its
  // descriptor reaches the combiner marked empty, so each radio block clears its IR slots and streams
  // them as zeros under the same headers.
  function automatic test_case disabled_variant(test_case tc);
    test_case copy;
    int drops[2];
    int blocks;

    copy = new(tc.name);
    copy.name = {tc.name, " disabled"};
    copy.win = tc.win;
    foreach (tc.config_writes[i]) begin
      if (tc.config_writes[i].name != "CTRL") begin
        copy.config_writes.push_back(tc.config_writes[i]);
      end
    end
    blocks = 0;
    for (int c = 0; c < 2; c++) begin
      copy.descriptors[c] = tc.descriptors[c];
      copy.stream[c] = tc.stream[c];
      for (int i = 0; i < tc.beats[c].size(); i++) begin
        copy.beats[c].push_back(i % 185 == 0 ? tc.beats[c][i] : 64'd0);
      end
      blocks += tc.beats[c].size() / 185;
      drops[c] = tc.bursts[c].size();
      for (int i = 0; i < tc.bursts[c].size(); i++) begin
        burst_result_t result;

        result = tc.bursts[c][i];
        result.dropped = 1;
        result.count = 0;
        copy.bursts[c].push_back(result);
      end
    end
    copy.registers.push_back('{"DROPS0", 32'(drops[0])});
    copy.registers.push_back('{"DROPS1", 32'(drops[1])});
    copy.registers.push_back('{"BLOCKS", 32'(blocks)});
    copy.registers.push_back('{"QLEVEL", 32'd0});
    copy.registers.push_back('{"IRQ_STATUS", {27'd0, blocks > 0, 2'd0, drops[1] > 0, drops[0] > 0}});
    return copy;
  endfunction

  // front-end reset in traffic
  task automatic test_reset_fe();
    test_case tc;
    tc = load_case("fresh");
    begin_case(tc);

    // reset in carrier 0's burst 2
    while (bursts_played[0] < 3) begin
      @(posedge clk_fe);
    end
    repeat (60 + $urandom_range(30)) @(posedge clk_fe);
    #(FE_PERIOD * $urandom_range(90, 10) / 100.0);
    rst_fe_n = 0;
    $display("[%0t] rst_fe_n asserted", $time);
    repeat (4) @(posedge clk_fe);
    stop_lane_polling();
    abandon_case("front-end reset");
    while (streams_active > 0) begin
      @(posedge clk_fe);
    end

    // Offer a burst at the first edge after the release. fe_wr is still in reset there, so the burst
    // must not be taken or counted.
    @(posedge clk_fe);
    #(FE_PERIOD / 2);
    rst_fe_n = 1;
    u_fe0.valid = 1;
    u_fe0.first = 1;
    u_fe0.data = 24'($urandom);
    u_fe1.valid = 1;
    u_fe1.first = 1;
    u_fe1.data = 24'($urandom);
    $display("[%0t] rst_fe_n released", $time);
    for (int i = 1; i < 156; i++) begin
      fork
        u_fe0.beat(1, 0, 24'($urandom));
        u_fe1.beat(1, 0, 24'($urandom));
      join
    end
    fork
      u_fe0.beat(0, 0, 24'd0);
      u_fe1.beat(0, 0, 24'd0);
    join

    // The specification leaves open which lane takes the next burst.
    settle_after_front_end_reset();

    // Cancel jobs in the middle of the trellis, twice at 22 cycles apart, so that the lanes are
    // cut once in a right step and once in a left step whatever their step phase.
    for (int k = 0; k < 2; k++) begin
      tc = compressed_variant(load_case("fresh"));
      begin_case(tc);
      while (last_sample_time[0].size() < 2) begin
        @(posedge clk_fe);
      end
      core_cycles(1500 + 22 * k);
      #(period_ns * $urandom_range(90, 10) / 100.0);
      rst_fe_n = 0;
      $display("[%0t] rst_fe_n asserted with both lanes of carrier 0 in their trellis", $time);
      repeat (4) @(posedge clk_fe);
      stop_lane_polling();
      abandon_case("front-end reset");
      while (streams_active > 0) begin
        @(posedge clk_fe);
      end
      #(FE_PERIOD * $urandom_range(90, 10) / 100.0);
      rst_fe_n = 1;
      $display("[%0t] rst_fe_n released", $time);
      settle_after_front_end_reset();
    end

    run_case(load_case("fresh"));
  endtask

  // wait for the end of a cancelled case
  task automatic settle_after_front_end_reset();
    while (!u_dec.between_blocks()) begin
      @(posedge clk_core);
    end
    core_cycles(200);
    expect_register("QLEVEL after the front-end reset", QLEVEL, 0, 32'h1F1F);
    number_base = '{0, 0};
    lane_turn = '{-1, -1};
    lane_stat_known = '{0, 0, 0, 0};
  endtask

  // TAP reset in traffic and BIST
  task automatic test_reset_tap();
    test_case tc;
    logic [63:0] data;
    logic [16:0] status;

    tc = load_case("fresh");
    begin_case(tc);

    // cut an IDCODE read short
    fork
      while (!u_tap.aborted) begin
        tap_idcode_check("before the TAP reset");
      end
      begin
        while (bursts_played[0] < 2) begin
          @(posedge clk_fe);
        end
        #(TCK_PERIOD * (20 + $urandom_range(400)) / 100.0);
        trst_n = 0;
        $display("[%0t] trst_n asserted in traffic", $time);
        #(TCK_PERIOD * 2.3);
        trst_n = 1;
        $display("[%0t] trst_n released", $time);
      end
    join
    u_tap.resume();
    u_tap.shift_data(32, 64'd0, data);
    expect_equal("tap: IDCODE in the first shift after trst_n", data[31:0], IDCODE_VALUE);
    end_case(tc);

    // cut a BIST run short
    write_register(CTRL, 0);
    while (!u_dec.between_blocks()) begin
      @(posedge clk_core);
    end
    u_tap.load_instruction(MBIST_CTRL);
    u_tap.shift_data(1, 64'd1, data);
    $display("[%0t] bist: started", $time);
    u_tap.load_instruction(MBIST_STATUS);
    repeat (10) begin
      u_tap.shift_data(17, 64'd0, data);
      expect_equal("tap: MBIST_STATUS done while the BIST runs", 64'(data[0]), 64'(0));
    end
    fork
      u_tap.shift_data(17, 64'd0, data);
      begin
        #(TCK_PERIOD * (3 + $urandom_range(400) / 100.0));
        trst_n = 0;
        $display("[%0t] trst_n asserted in the BIST run", $time);
        #(TCK_PERIOD * 1.7);
        trst_n = 1;
        $display("[%0t] trst_n released", $time);
      end
    join
    u_tap.resume();
    u_tap.shift_data(32, 64'd0, data);
    expect_equal("tap: IDCODE in the first shift after trst_n", data[31:0], IDCODE_VALUE);

    // run the function again
    core_cycles(100);
    run_case(load_case("fresh"));
  endtask

  // overflow, bursts cut short, and stream-outs queued behind a stalled decoder
  task automatic test_overflow();
    run_case(load_case("overflow"));
    run_case(cut_variant(load_case("fresh"), 1));
    test_backlog();
    test_cut_refused();
  endtask

  // Carrier 1 is disabled during a burst, and the next marker comes before the burst is complete. The
  // burst is cut short and the marker's burst is refused, so both are dropped and counted, both
  // descriptors reach the combiner marked empty, and the cut burst's slot is free again.
  task automatic test_cut_refused();
    logic [31:0] drops;
    logic [31:0] word;

    $display("[%0t] cut: a burst cut short by a refused marker", $time);
    read_register(DROPS1, drops);
    write_register(CTRL, 2);
    write_register(IRQ_STATUS, IRQ_ALL);
    for (int burst = 0; burst < 2; burst++) begin
      word = {2'b00, 4'(number_base[1] + burst), 2'd0, 1'b0, 6'd43, 6'd42, 2'd1, 4'd0, 2'd0, 3'd0};
      write_register(DESC1, word);
    end
    fork
      for (int i = 0; i < 60 + 156; i++) begin
        stream_beat(1, 1, i == 0 || i == 60, 24'($urandom));
      end
      begin
        repeat (10) @(posedge clk_fe);
        write_register(CTRL, 0);
      end
    join
    stream_beat(1, 0, 0, 24'd0);
    core_cycles(200);
    expect_register("DROPS1 after a burst cut by a refused marker", DROPS1, drops + 2, 32'hFFFF);
    expect_register("QLEVEL after a burst cut by a refused marker", QLEVEL, 0, 32'h1F1F);
    expect_register("IRQ_STATUS after a burst cut by a refused marker", IRQ_STATUS, 32'h2, IRQ_ALL);
    write_register(IRQ_STATUS, IRQ_ALL);
    number_base[1] += 2;

    // every slot is free again, so three bursts back to back all find one
    run_case(compressed_variant(load_case("fresh")));
  endtask

  // Three radio blocks of dropped bursts come back to back on carrier 0 while the decoder holds
  // dec_ready low, so that each block's stream-out request waits behind the one before. Every block
  // still streams its two IR slots as zeros under its own header, in order.
  task automatic test_backlog();
    test_case tc;
    int percent;

    tc = backlog_case();
    percent = u_dec.ready_percent;
    fork
      begin
        u_dec.ready_percent = 0;
        while (bursts_played[0] < 12) begin
          @(posedge clk_fe);
        end
        repeat (400) @(posedge clk_fe);
        u_dec.ready_percent = percent;
      end
    join_none
    run_case(tc);
  endtask

  function automatic test_case backlog_case();
    test_case tc;
    descriptor_t descriptor;
    burst_result_t result;
    logic [5:0] slot;
    logic [3:0] mcs;

    tc = new("backlog");
    tc.config_writes.push_back('{"CTRL", 32'd0});
    for (int burst = 0; burst < 12; burst++) begin
      mcs = 4'(5 + burst / 4);
      descriptor.burst = burst;
      descriptor.word = {2'b00, 4'(burst), 2'(burst % 4), burst % 4 == 0, 6'(2 * (burst / 4) + 1),
                         6'(2 * (burst / 4)), 2'd2, mcs, 2'd0, 3'd0};
      tc.descriptors[0].push_back(descriptor);
      for (int i = 0; i < tc.win[0]; i++) begin
        tc.stream[0].push_back({7'd0, i == 0, 24'($urandom)});
      end
      tc.stream[0].push_back(IDLE | 4);
      result = '{burst: burst, number: burst, dropped: 1, mod: 0, tau: 0, energy: 0, count: 0};
      tc.bursts[0].push_back(result);

      // two zero blocks after position 3
      if (burst % 4 == 3) begin
        for (int k = 0; k < 2; k++) begin
          slot = 6'(2 * (burst / 4) + k);
          tc.beats[0].push_back({4'hA, 8'd0, mcs, 2'd0, slot, 3'd0, 1'b0, 2'd0, 2'd2, 32'd0});
          for (int w = 0; w < 184; w++) begin
            tc.beats[0].push_back(64'd0);
          end
        end
      end
    end
    tc.stream[1].push_back(IDLE | 10);
    tc.registers.push_back('{"DROPS0", 32'd12});
    tc.registers.push_back('{"DROPS1", 32'd0});
    tc.registers.push_back('{"BLOCKS", 32'd6});
    tc.registers.push_back('{"QLEVEL", 32'd0});
    tc.registers.push_back('{"IRQ_STATUS", 32'h11});
    return tc;
  endfunction

  // Build a case with a burst cut short ahead of a carrier's first. A marker before win samples ends
  // that burst, which is dropped and counted under its own number, so a descriptor of that number goes
  // ahead of the others and reaches the combiner marked empty. The case's blocks stay as they are.
  function automatic test_case cut_variant(test_case tc, int carrier);
    test_case copy;
    descriptor_t descriptor;
    burst_result_t result;
    bit inserted;
    logic [31:0] value;

    copy = new(tc.name);
    copy.name = {tc.name, " with a burst cut short"};
    copy.win = tc.win;
    copy.config_writes = tc.config_writes;
    for (int c = 0; c < 2; c++) begin
      copy.beats[c] = tc.beats[c];
      if (c != carrier) begin
        copy.descriptors[c] = tc.descriptors[c];
        copy.stream[c] = tc.stream[c];
        copy.bursts[c] = tc.bursts[c];
      end
    end

    // a marker and 40 samples, 30 idle cycles, then the case's stream
    inserted = 0;
    for (int i = 0; i < tc.stream[carrier].size(); i++) begin
      if (!inserted && !tc.stream[carrier][i][31]) begin
        for (int k = 0; k < 40; k++) begin
          copy.stream[carrier].push_back({7'd0, k == 0, 24'($urandom)});
        end
        copy.stream[carrier].push_back(IDLE | 30);
        inserted = 1;
      end
      copy.stream[carrier].push_back(tc.stream[carrier][i]);
    end

    // an empty descriptor for the cut burst, unused IR slots and no new block
    descriptor.burst = 0;
    descriptor.word = {2'b00, 4'd0, 2'd0, 1'b0, 6'd43, 6'd42, 2'd1, 4'd0, 2'd0, 3'd0};
    copy.descriptors[carrier].push_back(descriptor);
    for (int i = 0; i < tc.descriptors[carrier].size(); i++) begin
      descriptor = tc.descriptors[carrier][i];
      descriptor.burst++;
      descriptor.word[29:26] = 4'(descriptor.burst);
      copy.descriptors[carrier].push_back(descriptor);
    end

    // the cut burst takes no lane
    result = tc.bursts[carrier][0];
    result.burst = 0;
    result.number = 0;
    result.dropped = 1;
    result.count = 0;
    copy.bursts[carrier].push_back(result);
    for (int i = 0; i < tc.bursts[carrier].size(); i++) begin
      result = tc.bursts[carrier][i];
      result.burst++;
      result.number = (result.number + 1) % 16;
      copy.bursts[carrier].push_back(result);
    end

    // one more drop
    foreach (tc.registers[i]) begin
      value = tc.registers[i].value;
      if (tc.registers[i].name == $sformatf("DROPS%0d", carrier)) begin
        value++;
      end
      if (tc.registers[i].name == "IRQ_STATUS") begin
        value |= 32'(1) << carrier;
      end
      copy.registers.push_back('{tc.registers[i].name, value});
    end
    return copy;
  endfunction

  // Drops ahead of each of the case's four bursts, by carrier. The first three runs are bursts cut short
  // by the next marker, and the fourth are markers refused while the three accepted bursts hold every
  // slot. The fifth come after those have passed. The second run has the most extensions.
  localparam int DROP_RUNS[2][5] = '{'{2, 6, 2, 3, 2}, '{3, 5, 3, 2, 3}};

  // Runs of waiting drops. On each carrier, bursts are dropped around three accepted ones while no
  // descriptor is queued, so four runs of drops with non-consecutive numbers wait in the scheduler at
  // once. Only then are their descriptors written, in order. Once they have passed, one more run is
  // dropped ahead of the case's last burst, so the scheduler opens a fifth run. Every descriptor must be
  // taken with no mismatch, every drop counted, and the accepted bursts stream the case's blocks.
  task automatic test_drop_runs();
    test_case tc;
    test_case held;
    logic [31:0] kept[$];
    logic [31:0] blocks;
    logic [31:0] drops_before[2];
    logic [31:0] drops[2];
    logic [31:0] value;
    int fifth_start[2];
    int last[2];
    int markers_seen;
    bit empty;

    number_base = '{0, 0};
    lane_turn = '{0, 0};
    lane_stat = '{0, 0, 0, 0};
    lane_stat_known = '{1, 1, 1, 1};
    late_descriptors = 0;

    // keep the descriptors and the fifth run back from the case
    tc = drop_runs_case(load_case("fresh"));
    held = new(tc.name);
    for (int c = 0; c < 2; c++) begin
      fifth_start[c] = 3;
      for (int k = 0; k < 4; k++) begin
        fifth_start[c] += DROP_RUNS[c][k];
      end
      read_register(c == 0 ? DROPS0 : DROPS1, drops_before[c]);
      drops[c] = drops_before[c] + 32'(fifth_start[c] - 3);
      held.descriptors[c] = tc.descriptors[c];
      tc.descriptors[c].delete();
      kept.delete();
      markers_seen = 0;
      for (int i = 0; i < tc.stream[c].size(); i++) begin
        if (!tc.stream[c][i][31] && tc.stream[c][i][24]) begin
          markers_seen++;
        end
        if (markers_seen > fifth_start[c]) begin
          held.stream[c].push_back(tc.stream[c][i]);
        end else begin
          kept.push_back(tc.stream[c][i]);
        end
      end
      tc.stream[c] = kept;
    end
    read_register(BLOCKS, blocks);
    begin_case(tc);

    // four runs wait on each carrier
    wait_for_drops("with four runs of drops waiting", drops, 100_000);
    expect_register("QLEVEL with four runs of drops waiting", QLEVEL, 0, 32'h1F1F);
    expect_register("BLOCKS with four runs of drops waiting", BLOCKS, blocks, 32'hFFFF);
    expect_register("IRQ_STATUS with four runs of drops waiting", IRQ_STATUS, 32'h3, IRQ_ALL);

    // pass them
    $display("[%0t] drop_runs: descriptors of the four runs and the three bursts between them", $time);
    write_held_descriptors(held, '{0, 0}, fifth_start);
    wait_for_empty_queue("after the four runs", 300_000, empty);
    if (!empty) begin
      stop_lane_polling();
      abandon_case("descriptors left in the queue");
      return;
    end
    read_register(IRQ_STATUS, value);
    expect_equal("drop_runs: mismatch and overflow bits after the four runs", 64'(value & 32'h6C), 64'(0));

    // a fifth run, in the first run's place, then the case's last burst
    $display("[%0t] drop_runs: a fifth run and the last burst", $time);
    fork
      play_stream(held, 0);
      play_stream(held, 1);
    join
    for (int c = 0; c < 2; c++) begin
      last[c] = held.descriptors[c].size();
      drops[c] = drops_before[c] + 32'(last[c] - 4);
    end
    wait_for_drops("with the fifth run waiting", drops, 100_000);
    expect_register("QLEVEL with the fifth run waiting", QLEVEL, 0, 32'h1F1F);
    write_held_descriptors(held, fifth_start, last);
    end_case(tc);
  endtask

  // Build the case with the runs of drops around its bursts. Each burst number follows the stream, and
  // each dropped burst gets an empty descriptor with unused IR slots and no new block.
  function automatic test_case drop_runs_case(test_case tc);
    test_case copy;
    descriptor_t descriptor;
    burst_result_t result;
    logic [31:0] items[4][$];
    logic [31:0] status[2];
    register_t entry;
    int burst;
    int lane;

    copy = new(tc.name);
    copy.name = {tc.name, " with runs of waiting drops"};
    copy.win = tc.win;
    copy.config_writes = tc.config_writes;
    for (int c = 0; c < 2; c++) begin
      copy.beats[c] = tc.beats[c];

      // take the case's bursts
      for (int k = 0; k < 4; k++) begin
        items[k].delete();
      end
      burst = -1;
      for (int i = 0; i < tc.stream[c].size(); i++) begin
        if (tc.stream[c][i][31]) begin
          continue;
        end
        if (tc.stream[c][i][24]) begin
          burst++;
        end
        if (burst >= 0 && burst < 4) begin
          items[burst].push_back(tc.stream[c][i]);
        end
      end
      if (burst != 3) begin
        fail($sformatf("drop_runs: case %s has %0d bursts on carrier %0d, not 4", tc.name, burst + 1, c));
      end

      // lay out drops and bursts
      burst = 0;
      lane = 0;
      status = '{0, 0};
      copy.stream[c].push_back(IDLE | (20 + 40 * c));
      for (int k = 0; k < 4; k++) begin
        if (k == 3) begin
          add_dropped_bursts(copy, c, DROP_RUNS[c][3], burst);
          copy.stream[c].push_back(IDLE | 20);
        end
        add_dropped_bursts(copy, c, DROP_RUNS[c][k < 3 ? k : 4], burst);
        for (int i = 0; i < items[k].size(); i++) begin
          copy.stream[c].push_back(items[k][i]);
        end
        copy.stream[c].push_back(IDLE | 20);
        descriptor.burst = burst;
        descriptor.word = tc.descriptors[c][k].word;
        descriptor.word[29:26] = 4'(burst);
        copy.descriptors[c].push_back(descriptor);
        result = tc.bursts[c][k];
        result.burst = burst;
        result.number = burst % 16;
        copy.bursts[c].push_back(result);
        status[lane] = lane_status(result, result.number);
        lane = 1 - lane;
        burst++;
      end
      copy.stream[c].push_back(IDLE | 200);

      // counters and lane status at the end
      entry.name = $sformatf("DROPS%0d", c);
      entry.value = 32'(burst - 4);
      copy.registers.push_back(entry);
      for (int k = 0; k < 2; k++) begin
        entry.name = $sformatf("LANE%0d_STAT", 2 * c + k);
        entry.value = status[k];
        copy.registers.push_back(entry);
      end
    end
    copy.registers.push_back('{"BLOCKS", tc.register_value("BLOCKS")});
    copy.registers.push_back('{"QLEVEL", 32'd0});
    copy.registers.push_back('{"IRQ_STATUS", tc.register_value("IRQ_STATUS") | 32'h3});
    return copy;
  endfunction

  // Add dropped bursts of eight samples. Each marker cuts the burst before it short, or finds no free
  // slot.
  function automatic void add_dropped_bursts(test_case tc, int carrier, int count, inout int burst);
    descriptor_t descriptor;
    burst_result_t result;

    for (int d = 0; d < count; d++) begin
      for (int i = 0; i < 8; i++) begin
        tc.stream[carrier].push_back({7'd0, i == 0, 24'($urandom)});
      end
      descriptor.burst = burst;
      descriptor.word = {2'b00, 4'(burst), 2'd0, 1'b0, 6'd43, 6'd42, 2'd1, 4'd0, 2'd0, 3'd0};
      tc.descriptors[carrier].push_back(descriptor);
      result = '{burst: burst, number: burst % 16, dropped: 1, mod: 0, tau: 0, energy: 0, count: 0};
      tc.bursts[carrier].push_back(result);
      burst++;
    end
  endfunction

  // Write each carrier's descriptors from first up to last, in order on each carrier
  task automatic write_held_descriptors(test_case held, int first[2], int last[2]);
    int next[2];

    next = first;
    while (next[0] < last[0] || next[1] < last[1]) begin
      for (int c = 0; c < 2; c++) begin
        if (next[c] < last[c]) begin
          write_register(c == 0 ? DESC0 : DESC1, numbered(held, c, next[c]));
          next[c]++;
        end
      end
    end
  endtask

  // Wait until both drop counters reach the given values, then check them
  task automatic wait_for_drops(string when, logic [31:0] expected[2], realtime limit_ns);
    logic [31:0] value[2];
    realtime start;

    start = $realtime;
    forever begin
      read_register(DROPS0, value[0]);
      read_register(DROPS1, value[1]);
      if ((value[0][15:0] >= expected[0][15:0] && value[1][15:0] >= expected[1][15:0]) ||
          $realtime - start >= limit_ns) begin
        break;
      end
      repeat (32) @(posedge clk_axi);
    end
    expect_equal($sformatf("DROPS0 %s", when), 64'(value[0][15:0]), 64'(expected[0][15:0]));
    expect_equal($sformatf("DROPS1 %s", when), 64'(value[1][15:0]), 64'(expected[1][15:0]));
  endtask

  // Wait until both descriptor queues are empty
  task automatic wait_for_empty_queue(string when, realtime limit_ns, output bit empty);
    logic [31:0] value;
    realtime start;

    start = $realtime;
    do begin
      repeat (32) @(posedge clk_axi);
      read_register(QLEVEL, value);
    end while ((value & 32'h1F1F) != 0 && $realtime - start < limit_ns);
    empty = (value & 32'h1F1F) == 0;
    expect_equal($sformatf("QLEVEL %s", when), 64'(value & 32'h1F1F), 64'(0));
  endtask

  // one case
  task automatic test_case_named(string name);
    run_case(load_case(name));
  endtask

  // bank conflicts under decoder back-pressure, then bursts back to back
  task automatic test_conflict();
    u_dec.ready_percent = 35;
    run_case(load_case("conflict"));
    run_case(compressed_variant(load_case("fresh")));
  endtask

  // Build a case whose first three bursts of each carrier come back to back. They fill the three slots,
  // and the third waits for a lane that is still busy. The fourth comes once a slot is certain to be
  // free again, so the case's blocks stay as they are.
  function automatic test_case compressed_variant(test_case tc);
    test_case copy;
    int burst;
    logic [31:0] item;

    copy = new(tc.name);
    copy.name = {tc.name, " with bursts back to back"};
    copy.win = tc.win;
    copy.config_writes = tc.config_writes;
    copy.registers = tc.registers;
    for (int c = 0; c < 2; c++) begin
      copy.descriptors[c] = tc.descriptors[c];
      copy.beats[c] = tc.beats[c];
      copy.bursts[c] = tc.bursts[c];

      // drop the idle cycles of bursts 0 to 2, then wait longer than a lane's burst before burst 3
      burst = -1;
      for (int i = 0; i < tc.stream[c].size(); i++) begin
        item = tc.stream[c][i];
        if (!item[31] && item[24]) begin
          burst++;
          if (burst == 3) begin
            copy.stream[c].push_back(IDLE | 3000);
          end
        end
        if (!(item[31] && burst >= 0 && burst < 3)) begin
          copy.stream[c].push_back(item);
        end
      end
    end
    return copy;
  endfunction

  // cases in sequence from +cases=NAME,NAME
  task automatic test_cases(bit required);
    string list;
    int start;

    if (!$value$plusargs("cases=%s", list)) begin
      if (required) begin
        fail("cases: no +cases=NAME,NAME given");
      end
      return;
    end
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        run_case(load_case(list.substr(start, i - 1)));
        start = i + 1;
      end
    end
  endtask

  // memory BIST
  task automatic test_bist();
    logic [16:0] status;
    logic [63:0] data;
    int cycles;

    // Traffic first, so that the memories' functional pins hold the last job's values. Then stop
    // traffic as the access sequence asks.
    run_case(load_case("fresh"));
    write_register(CTRL, 0);
    while (!u_dec.between_blocks()) begin
      @(posedge clk_core);
    end

    run_bist(status, cycles);
    $display("FIGURE bist_cycles %0d", cycles);
    expect_equal("bist: MBIST_STATUS fail", 64'(status[1]), 64'(0));
    if (cycles < BIST_MIN_CYCLES || cycles >= BIST_MAX_CYCLES) begin
      fail($sformatf("bist: run took %0d cycles, expected %0d to %0d", cycles, BIST_MIN_CYCLES,
                     BIST_MAX_CYCLES - 1));
    end

    // Results hold until the next rise of bist_en, also while test mode replaces the memories' read
    // data with values built from their pins.
    set_test_mode(1);
    core_cycles(200);
    u_tap.load_instruction(MBIST_STATUS);
    u_tap.shift_data(17, 64'd0, data);
    expect_equal("bist: MBIST_STATUS after test mode is set", 64'(data[16:0]), 64'(status));
    set_test_mode(0);

    // check held results
    end_bist();
    u_tap.load_instruction(MBIST_STATUS);
    u_tap.shift_data(17, 64'd0, data);
    expect_equal("bist: MBIST_STATUS fail after bist_en falls", 64'(data[1]), 64'(0));

    run_case(load_case("fresh"));
  endtask

  // memory BIST with faults
  task automatic test_bist_fault();
    logic [16:0] status;
    int cycles;
    string expect_text;
    int macro;
    int address;

    if (!$value$plusargs("bist_expect=%s", expect_text)) begin
      fail("bist_fault: no +bist_expect=MACRO:ADDRESS given");
      return;
    end
    void'($sscanf(expect_text, "%d:%d", macro, address));
    $display("bist_fault: expecting macro %0d address %0d", macro, address);

    run_bist(status, cycles);
    expect_equal("bist: MBIST_STATUS fail", 64'(status[1]), 64'(1));
    expect_equal("bist: MBIST_STATUS failing macro", 64'(status[6:2]), 64'(macro));
    expect_equal("bist: MBIST_STATUS failing address", 64'(status[16:7]), 64'(address));

    // check held results
    end_bist();
    u_tap.load_instruction(MBIST_STATUS);
    begin
      logic [63:0] data;

      u_tap.shift_data(17, 64'd0, data);
      expect_equal("bist: MBIST_STATUS after bist_en falls", 64'(data[16:1]), 64'(status[16:1]));
    end
  endtask

  // Core reset in a status read. rst_core_n falls at a set time after a TCK rise or after TMS rises
  // into Select-DR-Scan, which gives the TCK rises from the assertion to the capture.
  typedef struct {
    string where;
    int rises;
    realtime delay;
    int hold_cycles;
  } reset_trial_t;

  reset_trial_t reset_trials[5] = '{
    '{"1 ns after the rise into Select-DR-Scan", 2, 1.0, 3},
    '{"1 ns after the rise into Capture-DR", 1, 1.0, 20},
    '{"2 ns before the capture", 1, TCK_PERIOD - 2.0, 7},
    '{"1 ns after TMS rises in Run-Test/Idle", 3, 1.0, 12},
    '{"1 ns after a rise, before the read starts", 4, 1.0, 5}
  };

  task automatic status_read_with_reset(reset_trial_t trial, output logic [16:0] captured, output int rises);
    logic [63:0] data;
    realtime asserted;

    @(posedge tck);
    #(1.0);
    fork
      u_tap.shift_data(17, 64'd0, data);
      begin
        // The driver takes the read at the next rise and sets TMS at the falling edge after it
        if (trial.rises < 4) begin
          @(posedge tms);
          if (trial.rises < 3) begin
            @(posedge tck);
          end
          if (trial.rises < 2) begin
            @(posedge tck);
          end
          #(trial.delay);
        end
        rst_core_n = 0;
        asserted = $realtime;
        core_cycles(trial.hold_cycles);
        #(period_ns * 0.3);
        rst_core_n = 1;
      end
    join
    captured = data[16:0];
    rises = $rtoi((u_tap.capture_time - asserted) / TCK_PERIOD) + 1;
  endtask

  task automatic test_bist_reset_read();
    logic [16:0] expected;
    logic [16:0] status;
    logic [16:0] captured;
    logic [63:0] data;
    int cycles;
    int rises;
    int macro;
    int address;
    int outcomes[2] = '{0, 0};
    string expect_text;
    string outcome;
    string allowed;

    if (!$value$plusargs("bist_expect=%s", expect_text)) begin
      fail("bist_reset_read: no +bist_expect=MACRO:ADDRESS given");
      return;
    end
    void'($sscanf(expect_text, "%d:%d", macro, address));
    expected = {10'(address), 5'(macro), 1'b1, 1'b1};
    $display("bist_reset_read: failing result 0x%05h (macro %0d address %0d)", expected, macro, address);

    foreach (reset_trials[index]) begin
      // run the BIST and check the result twice with bist_en clear
      run_bist(status, cycles);
      expect_equal("bist_reset_read: MBIST_STATUS after the run", 64'(status), 64'(expected));
      end_bist();
      u_tap.load_instruction(MBIST_STATUS);
      repeat (2) begin
        u_tap.shift_data(17, 64'd0, data);
        expect_equal("bist_reset_read: MBIST_STATUS with bist_en clear", 64'(data[16:0]), 64'(expected));
      end

      // read with the core reset
      status_read_with_reset(reset_trials[index], captured, rises);
      expect_equal($sformatf("bist_reset_read: TCK rise of the capture after the reset %s",
                             reset_trials[index].where), 64'(rises), 64'(reset_trials[index].rises));
      // Only a capture in the three rises after the assertion may still show the result
      if (captured === expected && rises <= 3) begin
        pass();
        outcome = "the result before the reset";
        outcomes[1]++;
      end else if (captured === 17'd0) begin
        pass();
        outcome = "the reset value";
        outcomes[0]++;
      end else begin
        outcome = "neither";
        allowed = $sformatf("0x%05h or 0x00000", expected);
        if (rises > 3) begin
          allowed = "0x00000";
        end
        if (captured === expected) begin
          outcome = "the result before the reset, too late";
        end
        fail($sformatf("bist_reset_read: reset %s: MBIST_STATUS 0x%05h (done %b fail %b macro %0d address %0d), expected %s",
                       reset_trials[index].where, captured, captured[0], captured[1], captured[6:2],
                       captured[16:7], allowed));
      end
      $display("[%0t] bist_reset_read: reset %s, capture at TCK rise %0d after it, held %0d core cycles", $time,
               reset_trials[index].where, rises, reset_trials[index].hold_cycles);
      $display("[%0t] bist_reset_read: MBIST_STATUS 0x%05h, %s", $time, captured, outcome);

      // check the cleared result
      u_tap.shift_data(17, 64'd0, data);
      expect_equal($sformatf("bist_reset_read: MBIST_STATUS after the reset %s", reset_trials[index].where),
                   64'(data[16:0]), 64'(0));
    end
    $display("bist_reset_read: %0d reads gave the result before the reset, %0d the reset value", outcomes[1],
             outcomes[0]);
  endtask

  // In test mode a buffer read returns a value built from the buffer's BIST inputs and read
  // address alone, so the samples that a lane sees do not depend on the stream. Both carriers
  // get the same bursts at the same clk_fe edges, so each buffer sees the same reads, and the
  // lanes of the two carriers must report the same status.
  task automatic test_mode_status();
    logic [31:0] value[4];
    logic [31:0] word;
    logic [23:0] samples[$];
    int window;
    int ticket[2];
    logic [1:0] response;
    bit done;

    $display("[%0t] test mode: two bursts on both carriers", $time);
    set_test_mode(1);
    window = 170;
    write_register(WIN0, window);
    write_register(WIN1, window);
    write_register(CTRL, 3);

    // descriptors without a stream-out, into IR slots that later cases clear
    for (int burst = 0; burst < 2; burst++) begin
      for (int c = 0; c < 2; c++) begin
        word = {2'b00, 4'(number_base[c] + burst), 2'(burst), 1'b0, 6'(37 + 2 * c), 6'(36 + 2 * c), 2'd1, 4'd9,
                2'd0, 3'(3 * burst)};
        ticket[c] = u_axi.post_write(c == 0 ? DESC0 : DESC1, word, 4'hF);
      end
      for (int c = 0; c < 2; c++) begin
        u_axi.wait_write(ticket[c], response, done);
        expect_equal("axi: descriptor write response", 64'({done, response}), 64'({1'b1, OKAY}));
      end
    end

    // bursts back to back, the same on both carriers
    for (int i = 0; i < 2 * window; i++) begin
      samples.push_back(24'($urandom));
    end
    fork
      for (int i = 0; i < 2 * window; i++) begin
        stream_beat(0, 1, i % window == 0, samples[i]);
      end
      for (int i = 0; i < 2 * window; i++) begin
        stream_beat(1, 1, i % window == 0, samples[i]);
      end
    join
    fork
      stream_beat(0, 0, 0, 24'd0);
      stream_beat(1, 0, 0, 24'd0);
    join
    core_cycles(5000);

    // compare the carriers
    for (int lane = 0; lane < 4; lane++) begin
      read_register(LANE0_STAT + 16'(4 * lane), value[lane]);
      $display("[%0t] test mode: LANE%0d_STAT %s", $time, lane, status_text(value[lane]));
    end
    for (int k = 0; k < 2; k++) begin
      expect_equal($sformatf("test mode: LANE%0d_STAT valid and tag", k), 64'({value[k][31], value[k][25:22]}),
                   64'({1'b1, 4'(number_base[0] + k)}));
      expect_equal($sformatf("test mode: LANE%0d_STAT against LANE%0d_STAT", k + 2, k), 64'(value[k + 2]),
                   64'(value[k]));
    end
    set_test_mode(0);
    core_cycles(20);

    // keep the bench's view
    for (int c = 0; c < 2; c++) begin
      number_base[c] += 2;
    end
    lane_stat = value;
    write_register(CTRL, 0);
    write_register(WIN0, 156);
    write_register(WIN1, 156);
    write_register(IRQ_STATUS, IRQ_ALL);
  endtask

  // One carrier's part of test_mode_soft. A core reset in test mode, which bypasses the reset
  // synchronizers, starts the run, and clk_fe restarts 2,000 core cycles after the release, so that
  // both carriers' runs see the same cycles. Two 8PSK bursts in test mode go to the carrier's two
  // lanes and add into IR slots 36 and 37. Test mode then ends, and a third burst, dropped because
  // the carrier is disabled, passes its position-3 descriptor empty, which streams both slots.
  // With reset_first clear, the caller has already reset the core (test_mode_interrupt).
  task automatic test_mode_run(int carrier, logic [23:0] samples[$], int window, output logic [64:0] beats[$],
                               output logic [31:0] status[2], input bit reset_first = 1);
    logic [31:0] word;
    longint released;
    realtime start;

    // core reset
    if (reset_first) begin
      @(posedge clk_core);
      #(period_ns / 4);
      rst_core_n = 0;
      core_cycles(4);
      #(period_ns / 4);
      rst_core_n = 1;
    end
    released = core_edges;
    $display("[%0t] test mode: carrier %0d's run starts after a core reset", $time, carrier);

    // positions 0 and 1, then position 3
    write_register(CTRL, 0);
    write_register(carrier == 0 ? WIN0 : WIN1, 32'(window));
    write_register(CTRL, 32'(1) << carrier);
    for (int burst = 0; burst < 3; burst++) begin
      word = {2'b00, 4'(burst), burst == 2 ? 2'd3 : 2'(burst), burst == 0, 6'd37, 6'd36, 2'd1, 4'd9, 2'd2,
              3'(2 * burst + 1)};
      write_register(carrier == 0 ? DESC0 : DESC1, word);
    end

    // let the enable cross, then restart clk_fe at a fixed core cycle
    repeat (20) @(posedge clk_fe);
    fe_pause = 1;
    while (core_edges < released + 2000) begin
      @(posedge clk_core);
      #(period_ns * 0.3);
    end
    fe_pause = 0;

    // two bursts back to back
    for (int i = 0; i < 2 * window; i++) begin
      stream_beat(carrier, 1, i % window == 0, samples[i]);
    end
    stream_beat(carrier, 0, 0, 24'd0);

    // wait two burst times
    core_cycles(2 * (1100 + 10000 / izar_pkg::BMU_COUNT));
    for (int k = 0; k < 2; k++) begin
      read_register(LANE0_STAT + 16'(4 * (2 * carrier + k)), status[k]);
      $display("[%0t] test mode: LANE%0d_STAT %s", $time, 2 * carrier + k, status_text(status[k]));
    end

    // leave test mode and drop a burst
    set_test_mode(0);
    write_register(CTRL, 0);
    repeat (20) @(posedge clk_fe);
    u_dec.recorded.delete();
    u_dec.recording = 1;
    for (int i = 0; i < window; i++) begin
      stream_beat(carrier, 1, i == 0, samples[i]);
    end
    stream_beat(carrier, 0, 0, 24'd0);
    start = $realtime;
    while (u_dec.recorded.size() < 2 * 185 && $realtime - start < 20000 * period_ns) begin
      core_cycles(16);
    end
    core_cycles(100);
    u_dec.recording = 0;
    beats = u_dec.recorded;
  endtask

  // A core reset in test mode with every functional clock stopped, as a tester pulses it to test the
  // flops' asynchronous resets with the synchronizers bypassed (specification, Clocks, modes and
  // resets). The carrier's first burst is started as in test_mode_run and stopped stop_cycles core
  // cycles after clk_fe restarts, while its lane fetches and derotates samples; the reset is then
  // asserted and released with the clocks stopped, and the clocks start again with no other reset.
  task automatic test_mode_interrupt(int carrier, logic [23:0] samples[$], int window, int stop_cycles);
    logic [31:0] word;
    longint released;

    @(posedge clk_core);
    #(period_ns / 4);
    rst_core_n = 0;
    core_cycles(4);
    #(period_ns / 4);
    rst_core_n = 1;
    released = core_edges;
    write_register(carrier == 0 ? WIN0 : WIN1, 32'(window));
    write_register(CTRL, 32'(1) << carrier);
    word = {2'b00, 4'd0, 2'd0, 1'b1, 6'd37, 6'd36, 2'd1, 4'd9, 2'd2, 3'd1};
    write_register(carrier == 0 ? DESC0 : DESC1, word);
    repeat (20) @(posedge clk_fe);
    fe_pause = 1;
    while (core_edges < released + 2000) begin
      @(posedge clk_core);
      #(period_ns * 0.3);
    end
    fe_pause = 0;
    for (int i = 0; i < window; i++) begin
      stream_beat(carrier, 1, i == 0, samples[i]);
    end
    stream_beat(carrier, 0, 0, 24'd0);
    while (core_edges < released + 2000 + stop_cycles) begin
      @(posedge clk_core);
    end

    // stop the clocks, reset, start them again
    core_pause = 1;
    fe_pause = 1;
    wait (core_stopped && fe_stopped);
    #(period_ns);
    rst_core_n = 0;
    #(period_ns);
    rst_core_n = 1;
    #(period_ns);
    $display("[%0t] test mode: carrier %0d stopped %0d core cycles into its burst, core reset pulsed with the clocks stopped",
             $time, carrier, stop_cycles);
    core_pause = 0;
    fe_pause = 0;
  endtask

  // In test mode the lanes' memory reads return the values that the specification builds from the
  // macro pins, and the lanes' soft values still reach the banks. Each carrier runs the same bursts
  // from a core reset with the same cycle timing, so the streams of the two carriers' IR slots must be
  // equal but for the header's carrier bit, and so must the status of lanes 0 and 2 and of lanes 1
  // and 3.
  //
  // With interrupted set, each carrier's run starts from test_mode_interrupt instead of its own core
  // reset, so a register that the reset misses, or a value left in a pipeline, shows as a run that
  // differs from the other carrier's or does not complete.
  task automatic test_mode_soft(bit interrupted = 0);
    string name;
    logic [23:0] samples[$];
    logic [64:0] beats[2][$];
    logic [31:0] status[2][2];
    logic [64:0] other;
    int window;
    int differences;
    int nonzero;
    int stop_cycles;

    // take a stop moved outside the derotation, which must fail the run
    stop_cycles = TEST_MODE_STOP_CYCLES;
    void'($value$plusargs("test_mode_stop_cycles=%d", stop_cycles));

    window = 156;
    for (int i = 0; i < 2 * window; i++) begin
      samples.push_back(24'($urandom));
    end
    name = interrupted ? "test mode after a reset with the clocks stopped" : "test mode";
    for (int c = 0; c < 2; c++) begin
      set_test_mode(1);
      if (interrupted) begin
        test_mode_interrupt(c, samples, window, stop_cycles);
      end
      test_mode_run(c, samples, window, beats[c], status[c], !interrupted);
    end

    // compare the lanes
    for (int k = 0; k < 2; k++) begin
      expect_equal($sformatf("%s: LANE%0d_STAT valid and tag", name, k),
                   64'({status[0][k][31], status[0][k][25:22]}), 64'({1'b1, 4'(k)}));
      expect_equal($sformatf("%s: LANE%0d_STAT against LANE%0d_STAT", name, k + 2, k), 64'(status[1][k]),
                   64'(status[0][k]));
    end

    // compare the streams
    for (int c = 0; c < 2; c++) begin
      expect_equal($sformatf("%s: beats streamed for carrier %0d", name, c), 64'(beats[c].size()),
                   64'(2 * 185));
    end
    differences = 0;
    nonzero = 0;
    for (int i = 0; i < beats[0].size() && i < beats[1].size(); i++) begin
      other = beats[1][i];
      if (i % 185 == 0) begin
        expect_equal($sformatf("%s: carrier bit of header %0d", name, i / 185),
                     64'({beats[0][i][36], other[36]}), 64'(2'b01));
        other[36] = 1'b0;
      end else if (beats[0][i][59:0] != 0) begin
        nonzero++;
      end
      if (other !== beats[0][i]) begin
        differences++;
        if (differences <= 4) begin
          fail($sformatf("%s: beat %0d of carrier 1 %h differs from carrier 0's %h", name, i, beats[1][i],
                         beats[0][i]));
        end
      end
    end
    $display("[%0t] %s: %0d beats differ, %0d of carrier 0's word beats are not zero", $time, name,
             differences, nonzero);
    if (differences == 0) begin
      pass();
    end
    if (nonzero == 0) begin
      fail($sformatf("%s: the streamed slots hold only zeros, so the comparison shows nothing", name));
    end

    // restore the registers
    write_register(WIN0, 156);
    write_register(WIN1, 156);
    write_register(IRQ_STATUS, IRQ_ALL);
  endtask

  // TAP and register access
  task automatic test_access();
    logic [63:0] data;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [1:0] response;
    bit done;
    bit read_done;
    test_case tc;
    logic [31:0] bogus;
    logic [3:0] unused_codes[5] = '{4'b0000, 4'b0010, 4'b0111, 4'b1011, 4'b1110};
    logic [15:0] unmapped[5] = '{16'h030, 16'h03C, 16'h050, 16'h100, 16'hFFFC};

    // read IDCODE after trst_n
    u_tap.shift_data(64, 64'hA5A5_0F0F_1234_5678, data);
    expect_equal("tap: IDCODE after trst_n", data[31:0], IDCODE_VALUE);
    expect_equal("tap: IDCODE register passes tdi after 32 bits", data[63:32], 32'h1234_5678);

    // measure data registers
    tap_length_check(IDCODE, 32);
    tap_length_check(BYPASS, 1);
    tap_length_check(TEST_MODE, 1);
    tap_length_check(MBIST_CTRL, 1);
    tap_length_check(MBIST_STATUS, 17);
    foreach (unused_codes[i]) begin
      tap_length_check(unused_codes[i], 1);
    end

    // pause in Shift-IR and Shift-DR
    u_tap.shift(1, 4, 64'(IDCODE), data, 1);
    expect_equal("tap: IR capture with a pause", data[3:0], 4'b0001);
    u_tap.shift(0, 48, 64'h9C3B, data, 15);
    expect_equal("tap: IDCODE with a pause", data[47:0], 48'h9C3B_2A3D_E001);

    // shift through BYPASS
    u_tap.load_instruction(BYPASS);
    u_tap.shift_data(8, 64'hB6, data);
    expect_equal("tap: BYPASS shift", data[7:0], 8'h6C);

    // leave Capture through Exit1: an IR scan with no Shift-IR loads the captured 0001
    u_tap.shift(1, 0, 64'd0, data, -2);
    u_tap.shift_data(32, 64'd0, data);
    expect_equal("tap: IDCODE after an IR scan with no Shift-IR", data[31:0], IDCODE_VALUE);
    u_tap.shift(0, 32, 64'd0, data, -2);
    expect_equal("tap: IDCODE with a pause before the first bit", data[31:0], IDCODE_VALUE);
    u_tap.shift(1, 4, 64'(BYPASS), data, -2);
    expect_equal("tap: IR capture with a pause before the first bit", data[3:0], 4'b0001);
    u_tap.shift_data(8, 64'hB6, data);
    expect_equal("tap: BYPASS shift after an IR pause", data[7:0], 8'h6C);

    // reset through tms
    u_tap.reset_logic();
    u_tap.shift_data(32, 64'd0, data);
    expect_equal("tap: IDCODE after Test-Logic-Reset", data[31:0], IDCODE_VALUE);

    // toggle test_mode
    set_test_mode(1);
    core_cycles(20);
    set_test_mode(0);
    core_cycles(20);

    // check reset values
    expect_register("ID", ID, ID_VALUE, '1);
    expect_register("CTRL reset value", CTRL, 0, 32'h3);
    expect_register("WIN0 reset value", WIN0, 156, 32'hFF);
    expect_register("WIN1 reset value", WIN1, 156, 32'hFF);
    expect_register("IRQ_STATUS reset value", IRQ_STATUS, 0, IRQ_ALL);
    expect_register("IRQ_ENABLE reset value", IRQ_ENABLE, 0, IRQ_ALL);
    expect_register("DROPS0 reset value", DROPS0, 0, 32'hFFFF);
    expect_register("DROPS1 reset value", DROPS1, 0, 32'hFFFF);
    expect_register("QLEVEL reset value", QLEVEL, 0, 32'h1F1F);
    expect_register("BLOCKS reset value", BLOCKS, 0, 32'hFFFF);
    for (int lane = 0; lane < 4; lane++) begin
      expect_register($sformatf("LANE%0d_STAT reset value", lane), LANE0_STAT + 16'(4 * lane), 0, '1);
    end

    // compare both carriers in test mode
    test_mode_status();
    test_mode_soft();
    test_mode_soft(1);

    // write and read back
    write_register(WIN0, 170);
    write_register(WIN1, 148);
    write_register(IRQ_ENABLE, 32'h55);
    expect_register("WIN0 written", WIN0, 170, 32'hFF);
    expect_register("WIN1 written", WIN1, 148, 32'hFF);
    expect_register("IRQ_ENABLE written", IRQ_ENABLE, 32'h55, IRQ_ALL);

    // write with a strobe low
    u_axi.write(WIN0, 160, 4'b1110, response, done);
    expect_equal("axi: write with a strobe low, response", 64'(response), 64'(OKAY));
    expect_register("WIN0 after a write with a strobe low", WIN0, 170, 32'hFF);

    // access unmapped addresses
    foreach (unmapped[i]) begin
      u_axi.read_expect(unmapped[i], 0, '1, SLVERR);
      u_axi.write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response, done);
      expect_equal("axi: write to an unmapped address, response", 64'(response), 64'(SLVERR));
    end
    expect_register("ID after unmapped writes", ID, ID_VALUE, '1);

    // write and read together
    u_axi.valid_delay_max = 0;
    for (int i = 0; i < 8; i++) begin
      read_register(WIN1, old_value);
      fork
        u_axi.write(WIN1, 32'(150 + i), 4'hF, response, done);
        u_axi.read(WIN1, value, response, read_done);
      join
      if (u_axi.read_cycle <= u_axi.address_cycle && u_axi.read_cycle <= u_axi.data_cycle) begin
        expect_equal("axi: read in the cycle of a write to the same register", 64'(value & 32'hFF),
                     64'(old_value & 32'hFF));
      end
      expect_register("WIN1 after the write", WIN1, 32'(150 + i), 32'hFF);
    end
    u_axi.valid_delay_max = 3;
    write_register(WIN0, 156);
    write_register(WIN1, 156);

    // overflow a descriptor queue
    write_register(IRQ_ENABLE, 0);
    for (int i = 0; i < 17; i++) begin
      write_register(DESC0, 32'(i) << 26);
    end
    expect_register("QLEVEL with 17 descriptors written", QLEVEL, 32'h0010, 32'h1F1F);
    u_axi.read_expect(DESC0, 0, '1, OKAY);
    u_axi.read_expect(DESC1, 0, '1, OKAY);
    expect_register("IRQ_STATUS after a queue overflow", IRQ_STATUS, 32'h20, IRQ_ALL);
    expect_equal("irq with the overflow bit not enabled", 64'(irq), 64'(0));
    write_register(IRQ_ENABLE, 32'h20);
    repeat (4) @(posedge clk_axi);
    expect_equal("irq with the overflow bit enabled", 64'(irq), 64'(1));
    write_register(IRQ_STATUS, 32'h20);
    expect_register("IRQ_STATUS after clearing the overflow bit", IRQ_STATUS, 0, IRQ_ALL);
    repeat (4) @(posedge clk_axi);
    expect_equal("irq after clearing the overflow bit", 64'(irq), 64'(0));

    // flush through a core reset
    #(period_ns / 3);
    rst_core_n = 0;
    core_cycles(5);
    #(period_ns / 3);
    rst_core_n = 1;
    core_cycles(10);
    expect_register("QLEVEL after the core reset", QLEVEL, 0, 32'h1F1F);
    for (int lane = 0; lane < 4; lane++) begin
      expect_register($sformatf("LANE%0d_STAT after the core reset", lane), LANE0_STAT + 16'(4 * lane), 0, '1);
    end
    number_base = '{0, 0};
    lane_turn = '{0, 0};
    lane_stat = '{0, 0, 0, 0};

    // A descriptor with a wrong number goes ahead of carrier 0's first. It must reach the combiner
    // marked empty and raise the mismatch bit, and leave the gmsk case's blocks as they are.
    tc = load_case("gmsk");
    bogus = {2'b00, 4'd9, 2'd0, 1'b0, 6'd43, 6'd42, 2'd1, 4'd0, 2'd0, 3'd0};
    tc.descriptors[0].push_front('{burst: 9, word: bogus});
    run_case(tc, 32'h4);
    run_case(load_case("forced"));

    // cases named on the command line, such as the ordering models' counterexamples
    test_cases(0);
  endtask

  // Window lock

  // A write to WINn with CTRL bit n set must be answered SLVERR and leave WINn as it was, whatever its
  // strobes; with the bit clear the strobe rule stands. Every line of that table is tried on both
  // carriers with the other carrier's bit set and clear.
  task automatic test_win_lock();
    logic [3:0] strobes[5] = '{4'hF, 4'b1110, 4'b0111, 4'b0001, 4'b0000};
    logic [1:0] response;
    logic [1:0] expected;
    logic [31:0] value;
    bit done;
    int base[2];
    int next;
    int written;
    int ticket[3];

    for (int carrier = 0; carrier < 2; carrier++) begin
      for (int ctrl = 0; ctrl < 4; ctrl++) begin
        foreach (strobes[s]) begin
          // set both windows with the carriers disabled, then CTRL
          base = '{150 + 2 * ctrl + s, 160 - ctrl - s};
          write_register(CTRL, 0);
          write_register(WIN0, base[0]);
          write_register(WIN1, base[1]);
          write_register(CTRL, ctrl);

          // write the window and read it back
          next = 148 + (7 * (4 * ctrl + s) + 5 * carrier) % 23;
          if (next == base[carrier]) begin
            next++;
          end
          u_axi.write(carrier == 0 ? WIN0 : WIN1, 32'hFFFF_FF00 | next, strobes[s], response, done);
          expected = ctrl[carrier] ? SLVERR : OKAY;
          written = (!ctrl[carrier] && strobes[s] == 4'hF) ? next : base[carrier];
          expect_equal($sformatf("win_lock: WIN%0d write with CTRL %0d and strobes %b, response", carrier, ctrl,
                                 strobes[s]), 64'({done, response}), 64'({1'b1, expected}));
          expect_register($sformatf("win_lock: WIN%0d after a write with CTRL %0d and strobes %b", carrier, ctrl,
                                    strobes[s]), carrier == 0 ? WIN0 : WIN1, written, 32'hFFFF_FFFF);
          expect_register($sformatf("win_lock: WIN%0d after a write to WIN%0d with CTRL %0d", 1 - carrier,
                                    carrier, ctrl), carrier == 0 ? WIN1 : WIN0, base[1 - carrier], 32'hFFFF_FFFF);
          expect_register($sformatf("win_lock: CTRL after a write to WIN%0d with CTRL %0d", carrier, ctrl), CTRL,
                          ctrl, 32'hFFFF_FFFF);
        end

        // an unmapped write stays SLVERR
        u_axi.write(16'h03C, 32'(ctrl), 4'hF, response, done);
        expect_equal($sformatf("win_lock: unmapped write with CTRL %0d, response", ctrl), 64'({done, response}),
                     64'({1'b1, SLVERR}));
      end
    end

    // The registers take one write at a time, so a WINn write right behind a CTRL write sees the new
    // CTRL value. Both orders are posted back to back.
    u_axi.valid_delay_max = 0;
    for (int carrier = 0; carrier < 2; carrier++) begin
      write_register(CTRL, 0);
      write_register(carrier == 0 ? WIN0 : WIN1, 152);
      ticket[0] = u_axi.post_write(CTRL, 32'(1) << carrier, 4'hF);
      ticket[1] = u_axi.post_write(carrier == 0 ? WIN0 : WIN1, 166, 4'hF);
      ticket[2] = u_axi.post_read(carrier == 0 ? WIN0 : WIN1);
      u_axi.wait_write(ticket[0], response, done);
      expect_equal($sformatf("win_lock: CTRL set ahead of a WIN%0d write, response", carrier),
                   64'({done, response}), 64'({1'b1, OKAY}));
      u_axi.wait_write(ticket[1], response, done);
      expect_equal($sformatf("win_lock: WIN%0d write right behind the CTRL set, response", carrier),
                   64'({done, response}), 64'({1'b1, SLVERR}));
      u_axi.wait_read(ticket[2], value, response, done);
      expect_equal($sformatf("win_lock: WIN%0d read behind the refused write", carrier),
                   64'({done, response, value}), 64'({1'b1, OKAY, 32'd152}));

      ticket[0] = u_axi.post_write(CTRL, 0, 4'hF);
      ticket[1] = u_axi.post_write(carrier == 0 ? WIN0 : WIN1, 166, 4'hF);
      u_axi.wait_write(ticket[0], response, done);
      expect_equal($sformatf("win_lock: CTRL clear ahead of a WIN%0d write, response", carrier),
                   64'({done, response}), 64'({1'b1, OKAY}));
      u_axi.wait_write(ticket[1], response, done);
      expect_equal($sformatf("win_lock: WIN%0d write right behind the CTRL clear, response", carrier),
                   64'({done, response}), 64'({1'b1, OKAY}));
      expect_register($sformatf("win_lock: WIN%0d written right behind the CTRL clear", carrier),
                      carrier == 0 ? WIN0 : WIN1, 166, 32'hFFFF_FFFF);
    end
    u_axi.valid_delay_max = 3;

    // the AXI reset clears CTRL, so the first write after it is taken
    write_register(CTRL, 3);
    pulse_axi_reset();
    u_axi.write(WIN1, 149, 4'hF, response, done);
    expect_equal("win_lock: WIN1 write in the first cycle after the AXI reset, response", 64'({done, response}),
                 64'({1'b1, OKAY}));
    expect_register("win_lock: WIN1 after the AXI reset and a write", WIN1, 149, 32'hFFFF_FFFF);
    expect_register("win_lock: WIN0 after the AXI reset", WIN0, 156, 32'hFFFF_FFFF);
  endtask

  // The window trials below place one first-sample marker on a carrier around a change of CTRL, WINn
  // or a reset, and judge it by what the ports show. Every taken burst must have the length that WINn
  // held when the carrier was enabled, since the lock keeps it through each of these changes. A
  // refused marker counts one drop at once. A taken burst of that length ends after that many
  // samples and goes to a lane, whose status then carries the burst's number. A later marker on the
  // disabled carrier is refused and also cuts a burst that is still open, so the drop counter then
  // grows by two instead of one. A full trial sends the expected length in samples and finds a longer
  // burst; a short trial sends one sample less and finds a shorter one.
  localparam int WIN_PULSE = 0;
  localparam int WIN_DISABLE = 1;
  localparam int WIN_RESET_AXI = 2;
  localparam int WIN_RESET_FE = 3;
  localparam int WIN_RESET_CORE = 4;

  localparam int MARK_REFUSE = 0;
  localparam int MARK_ACCEPT = 1;
  localparam int MARK_EITHER = 2;
  localparam int MARK_RESET = 3;
  localparam int MARK_LOST = 4;

  localparam int SEEN_REFUSED = 0;
  localparam int SEEN_COMPLETE = 1;
  localparam int SEEN_CUT = 2;
  localparam int SEEN_NONE = 3;
  localparam int SEEN_ODD = 4;

  // clk_fe rises and write landings
  realtime fe_rises[$];
  longint fe_rise_base = 0;
  longint fe_rise_count = 0;
  realtime fe_period = 19.231;
  realtime write_lands[$];
  realtime axi_edge_last = 0;
  realtime axi_period = 18.868;
  bit bvalid_last = 0;
  bit bready_last = 0;

  always @(posedge clk_fe) begin
    if (fe_rises.size() > 0) begin
      fe_period = $realtime - fe_rises[fe_rises.size() - 1];
    end
    fe_rises.push_back($realtime);
    fe_rise_count++;
    if (fe_rises.size() > 8192) begin
      void'(fe_rises.pop_front());
      fe_rise_base++;
    end
  end

  // A write lands at the clk_axi edge at which its B beat rises, where the register takes it
  always @(posedge clk_axi) begin
    if (s_axi_bvalid === 1'b1 && (!bvalid_last || bready_last)) begin
      write_lands.push_back(axi_edge_last);
    end
    bvalid_last = s_axi_bvalid === 1'b1;
    bready_last = s_axi_bready === 1'b1;
    if (axi_edge_last > 0) begin
      axi_period = $realtime - axi_edge_last;
    end
    axi_edge_last = $realtime;
  end

  // time of a clk_fe rise by its number, predicted after the last one
  function automatic realtime rise_time(longint number);
    longint last;

    last = fe_rise_count - 1;
    if (number <= last) begin
      return fe_rises[number - fe_rise_base];
    end
    return fe_rises[last - fe_rise_base] + (number - last) * fe_period;
  endfunction

  // number of the first clk_fe rise after a time
  function automatic longint rise_after(realtime at);
    longint number;
    realtime last_time;

    number = fe_rise_count - 1;
    last_time = fe_rises[number - fe_rise_base];
    if (at >= last_time) begin
      return number + longint'($floor((at - last_time) / fe_period)) + 1;
    end
    while (number > fe_rise_base && fe_rises[number - 1 - fe_rise_base] > at) begin
      number--;
    end
    return number;
  endfunction

  // CTRL history of the running trial
  bit ctrl_first[2];
  realtime ctrl_times[2][$];
  realtime ctrl_spreads[2][$];
  bit ctrl_values[2][$];

  // CTRL bit just before a clk_fe rise: 0, 1, or 2 when a change lands within 50 ps of it or may land
  // at it. A change lands at its time, or anywhere up to its spread later.
  function automatic int ctrl_before(int carrier, realtime rise);
    int value;

    value = ctrl_first[carrier];
    foreach (ctrl_times[carrier][i]) begin
      if (ctrl_times[carrier][i] + ctrl_spreads[carrier][i] < rise - 0.05) begin
        value = ctrl_values[carrier][i];
      end else if (ctrl_times[carrier][i] <= rise + 0.05) begin
        return 2;
      end
    end
    return value;
  endfunction

  // The synchronized enable that decides a marker at rise X is CTRL sampled at rise X - 2, or at
  // rise X - 3 when the first flop resolves late
  function automatic int enable_class(int carrier, longint rise);
    int late;
    int early;

    late = ctrl_before(carrier, rise_time(rise - 2));
    early = ctrl_before(carrier, rise_time(rise - 3));
    if (late == 1 && early == 1) begin
      return MARK_ACCEPT;
    end
    if (late == 0 && early == 0) begin
      return MARK_REFUSE;
    end
    return MARK_EITHER;
  endfunction

  // run state
  int win_old[2] = '{148, 170};
  int win_new[2] = '{170, 148};
  int burst_next[2] = '{0, 0};
  int write_latency = 3;
  int window_trials = 0;
  int late_accepts[2] = '{0, 0};
  int seen_count[5] = '{0, 0, 0, 0, 0};

  // set the AXI master's timing and measure the cycles from posting a write to its landing
  task automatic window_start();
    int ticket;
    logic [1:0] response;
    bit done;
    realtime posted;

    u_axi.valid_delay_max = 0;
    u_axi.ready_percent = 100;
    @(posedge clk_axi);
    #2;
    write_lands.delete();
    posted = axi_edge_last;
    ticket = u_axi.post_write(IRQ_ENABLE, 0, 4'hF);
    u_axi.wait_write(ticket, response, done);
    write_latency = int'((write_lands[0] - posted) / axi_period);
    $display("[%0t] window: a write posted after a clk_axi edge lands %0d cycles later", $time, write_latency);
  endtask

  // a sample with I and Q within +-amplitude
  function automatic logic [23:0] window_sample(int amplitude);
    return {12'($urandom_range(2 * amplitude) - amplitude), 12'($urandom_range(2 * amplitude) - amplitude)};
  endfunction

  // Drive a marker that the front end takes at clk_fe rise `rise`, then the rest of the samples
  task automatic window_stream(int carrier, longint rise, int samples, int amplitude, output longint taken);
    while (fe_rise_count - 1 < rise - 3) begin
      @(posedge clk_fe);
      #0.5;
    end
    stream_beat(carrier, 1, 1, window_sample(amplitude));
    taken = fe_rise_count - 1 + 2;
    for (int i = 1; i < samples; i++) begin
      stream_beat(carrier, 1, 0, window_sample(amplitude));
    end
    stream_beat(carrier, 0, 0, 24'd0);
  endtask

  // a marker on a disabled carrier
  task automatic window_close(bit active[2]);
    fork
      if (active[0]) begin
        stream_beat(0, 1, 1, window_sample(100));
        stream_beat(0, 0, 0, 24'd0);
      end
      if (active[1]) begin
        stream_beat(1, 1, 1, window_sample(100));
        stream_beat(1, 0, 0, 24'd0);
      end
    join
  endtask

  // descriptor of a burst that streams nothing
  task automatic window_descriptors(int carrier, int number);
    for (int k = 0; k < 2; k++) begin
      write_register(carrier == 0 ? DESC0 : DESC1,
                     {2'b00, 4'(number + k), 2'd0, 1'b0, 6'd43, 6'd42, 2'd1, 4'd0, 2'd0, 3'd0});
    end
  endtask

  // Wait for a lane of each carrier to report a new status with the given tag
  task automatic window_status(bit wanted[2], int tags[2], logic [31:0] previous[4], realtime limit,
                               output bit seen[2]);
    logic [31:0] value;
    realtime start;
    bit waiting;

    seen = '{0, 0};
    start = $realtime;
    do begin
      waiting = 0;
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < 2 && wanted[c] && !seen[c]; k++) begin
          read_register(LANE0_STAT + 16'(4 * (2 * c + k)), value);
          if (value[31] && value != previous[2 * c + k] && int'(value[25:22]) == tags[c] % 16) begin
            seen[c] = 1;
          end
        end
        waiting |= wanted[c] && !seen[c];
      end
      if (waiting) begin
        repeat (16) @(posedge clk_axi);
      end
    end while (waiting && $realtime - start < limit);
  endtask

  // names for the log
  function automatic string window_event(int kind);
    case (kind)
      WIN_PULSE: return "the CTRL set";
      WIN_DISABLE: return "the CTRL clear";
      WIN_RESET_AXI: return "the assertion of rst_axi_n";
      WIN_RESET_FE: return "the assertion of rst_fe_n";
      default: return "the assertion of rst_core_n";
    endcase
  endfunction

  function automatic string class_text(int mark);
    case (mark)
      MARK_REFUSE: return "must be refused";
      MARK_ACCEPT: return "must be taken";
      MARK_EITHER: return "may be taken or refused";
      MARK_RESET: return "may be lost to the reset, refused or taken";
      default: return "taken before the reset, so lost";
    endcase
  endfunction

  function automatic string seen_text(int seen, int samples);
    case (seen)
      SEEN_REFUSED: return "refused";
      SEEN_COMPLETE: return $sformatf("taken, and ended within %0d samples", samples);
      SEEN_CUT: return $sformatf("taken, and still open after %0d samples", samples);
      SEEN_NONE: return "neither refused nor ended";
      default: return "counted as more drops than one marker and one burst make";
    endcase
  endfunction

  // One trial. The kind's change is placed against clk_fe so that the marker of each active
  // carrier is taken offset rises after the reference rise: the first after the CTRL set
  // (WIN_PULSE), after the CTRL clear (WIN_DISABLE) or after the reset's assertion. lead picks
  // where that change lands ahead of the next clk_fe rise.
  task automatic window_trial(string run, int kind, int offset, int lead, bit active[2], bit full[2],
                              output bit placed);
    realtime windows[3][2] = '{'{18.65, 19.05}, '{9.4, 9.8}, '{2.8, 3.2}};
    logic [31:0] drops_before[2];
    logic [31:0] drops_taken[2];
    logic [31:0] drops_closed[2];
    logic [31:0] status_before[4];
    logic [1:0] response;
    bit done;
    bit wanted[2];
    bit status_seen[2];
    int tags[2];
    int expected[2];
    int samples[2];
    int amplitude;
    int cycles;
    int mark;
    int seen;
    int ok_taken;
    longint reference;
    longint rise[2];
    longint taken[2];
    realtime reset_start;
    realtime reset_end;
    realtime changed;
    realtime land;
    bit reset_kind;
    realtime posted;
    realtime started;
    realtime aimed;
    string event_name;
    string change_name;

    reset_kind = kind == WIN_RESET_FE || kind == WIN_RESET_CORE;
    event_name = window_event(kind);
    change_name = kind == WIN_RESET_AXI ? "the reset" : (reset_kind ? "the refused write" : "the WIN write");
    amplitude = 200 + 37 * (window_trials % 45);
    window_trials++;

    // windows with the carriers disabled, then the enables that the kind starts from
    write_register(CTRL, 0);
    for (int c = 0; c < 2; c++) begin
      if (active[c]) begin
        write_register(c == 0 ? WIN0 : WIN1, win_old[c]);
        expected[c] = win_old[c];
        samples[c] = full[c] ? win_old[c] : win_old[c] - 1;
      end
    end
    if (kind != WIN_PULSE) begin
      write_register(CTRL, {30'd0, active[1], active[0]});
    end
    repeat (8) @(posedge clk_fe);
    for (int c = 0; c < 2; c++) begin
      if (active[c] && !reset_kind) begin
        window_descriptors(c, burst_next[c]);
      end
      read_register(c == 0 ? DROPS0 : DROPS1, drops_before[c]);
      ctrl_first[c] = kind != WIN_PULSE && active[c];
      ctrl_times[c].delete();
      ctrl_spreads[c].delete();
      ctrl_values[c].delete();
    end
    for (int l = 0; l < 4; l++) begin
      read_register(LANE0_STAT + 16'(4 * l), status_before[l]);
    end

    // place the change
    @(posedge clk_axi);
    #2;
    cycles = 0;
    if (kind == WIN_PULSE || kind == WIN_DISABLE) begin
      cycles = -1;
      for (int m = 8; m < 90 && cycles < 0; m++) begin
        land = axi_edge_last + (m + write_latency + (kind == WIN_PULSE ? 2 : 0)) * axi_period;
        if (rise_time(rise_after(land)) - land >= windows[lead][0] &&
            rise_time(rise_after(land)) - land <= windows[lead][1]) begin
          cycles = m;
        end
      end
      land = axi_edge_last + (cycles + write_latency) * axi_period;
      reference = rise_after(land);
      reset_start = 0;
      reset_end = 0;
    end else begin
      reference = fe_rise_count + 8;
      reset_start = rise_time(reference - 1) + fe_period - windows[lead][0];
      reset_end = reset_start + (kind == WIN_RESET_AXI ? 3.0 * axi_period : 4.0 * fe_period);
    end
    for (int c = 0; c < 2; c++) begin
      rise[c] = reference + offset - 1;
    end
    write_lands.delete();

    fork
      // the change
      begin
        case (kind)
          WIN_PULSE, WIN_DISABLE: begin
            int ticket[3];

            repeat (cycles) @(posedge clk_axi);
            #2;
            posted = axi_edge_last;
            for (int c = 0; c < 2; c++) begin
              if (active[c]) begin
                if (kind == WIN_PULSE) begin
                  ticket[0] = u_axi.post_write(CTRL, 32'(1) << c, 4'hF);
                end
                ticket[1] = u_axi.post_write(CTRL, 0, 4'hF);
                ticket[2] = u_axi.post_write(c == 0 ? WIN0 : WIN1, win_new[c], 4'hF);
              end
            end
            for (int k = (kind == WIN_PULSE ? 0 : 1); k < 3; k++) begin
              u_axi.wait_write(ticket[k], response, done);
              expect_equal($sformatf("%s: response to write %0d of the change", run, k), 64'({done, response}),
                           64'({1'b1, OKAY}));
            end
            for (int c = 0; c < 2; c++) begin
              if (active[c] && write_lands.size() == (kind == WIN_PULSE ? 3 : 2)) begin
                if (kind == WIN_PULSE) begin
                  ctrl_times[c].push_back(write_lands[0]);
                  ctrl_spreads[c].push_back(0.0);
                  ctrl_values[c].push_back(1);
                end
                ctrl_times[c].push_back(write_lands[write_lands.size() - 2]);
                ctrl_spreads[c].push_back(0.0);
                ctrl_values[c].push_back(0);
                changed = write_lands[write_lands.size() - 1];
              end
            end
          end
          WIN_RESET_AXI: begin
            #(reset_start - $realtime);
            rst_axi_n = 0;

            // The slave sees the reset at the second or third clk_axi edge after the assertion and
            // clears CTRL and sets WINn at the next edge, the third or the fourth
            repeat (3) @(posedge clk_axi);
            changed = $realtime + axi_period;
            for (int c = 0; c < 2; c++) begin
              ctrl_times[c].push_back($realtime);
              ctrl_spreads[c].push_back(axi_period);
              ctrl_values[c].push_back(0);
            end
            #(reset_end - $realtime);
            rst_axi_n = 1;

            // restore the windows in the first cycle after the reset
            for (int c = 0; c < 2; c++) begin
              if (active[c]) begin
                u_axi.write(c == 0 ? WIN0 : WIN1, win_old[c], 4'hF, response, done);
                expect_equal($sformatf("%s: WIN%0d write right after the AXI reset, response", run, c),
                             64'({done, response}), 64'({1'b1, OKAY}));
              end
            end
          end
          default: begin
            int ticket[2];

            #(reset_start - $realtime);
            if (kind == WIN_RESET_FE) begin
              rst_fe_n = 0;
            end else begin
              rst_core_n = 0;
            end

            // try a new window while the carrier stays enabled; the core reset holds it until its end
            for (int c = 0; c < 2; c++) begin
              if (active[c]) begin
                ticket[c] = u_axi.post_write(c == 0 ? WIN0 : WIN1, win_new[c], 4'hF);
              end
            end
            #(reset_end - $realtime);
            rst_fe_n = 1;
            rst_core_n = 1;
            changed = $realtime;
            for (int c = 0; c < 2; c++) begin
              if (active[c]) begin
                u_axi.wait_write(ticket[c], response, done);
                expect_equal($sformatf("%s: WIN%0d write with the carrier enabled around the reset, response",
                                       run, c), 64'({done, response}), 64'({1'b1, SLVERR}));
                changed = write_lands.size() > 0 ? write_lands[write_lands.size() - 1] : changed;
              end
            end

            // burst numbers restart, and the queues are empty
            repeat (10) @(posedge clk_fe);
            for (int c = 0; c < 2; c++) begin
              if (active[c]) begin
                window_descriptors(c, 0);
              end
              if (kind == WIN_RESET_CORE) begin
                drops_before[c] = 0;
              end
            end
            for (int l = 0; l < 4; l++) begin
              read_register(LANE0_STAT + 16'(4 * l), status_before[l]);
            end
          end
        endcase
      end

      // the markers
      if (active[0]) begin
        window_stream(0, rise[0], samples[0], amplitude, taken[0]);
      end
      if (active[1]) begin
        window_stream(1, rise[1], samples[1], amplitude, taken[1]);
      end
    join

    // Where the change landed. The cycles from posting a write to its landing vary with the AXI
    // master's state, so each trial's landing corrects the next trial's aim.
    placed = 1;
    started = reset_start;
    if (kind == WIN_PULSE || kind == WIN_DISABLE) begin
      started = write_lands[0];
      aimed = write_lands[kind == WIN_PULSE ? 1 : 0];
      write_latency = int'((started - posted) / axi_period);
      placed = rise_time(rise_after(aimed)) - aimed >= windows[lead][0] - 0.05 &&
               rise_time(rise_after(aimed)) - aimed <= windows[lead][1] + 0.05;
    end
    reference = rise_after(started);

    // a refused marker counts at once
    repeat (12) @(posedge clk_fe);
    for (int c = 0; c < 2; c++) begin
      read_register(c == 0 ? DROPS0 : DROPS1, drops_taken[c]);
    end

    // close with the carriers disabled
    if (reset_kind) begin
      write_register(CTRL, 0);
      repeat (6) @(posedge clk_fe);
    end
    window_close(active);
    repeat (20) @(posedge clk_fe);
    for (int c = 0; c < 2; c++) begin
      read_register(c == 0 ? DROPS0 : DROPS1, drops_closed[c]);
    end

    // wait for the status of a burst that may have ended
    for (int c = 0; c < 2; c++) begin
      wanted[c] = active[c] && drops_taken[c] == drops_before[c] && drops_closed[c] == drops_taken[c] + 1;
      tags[c] = reset_kind ? 0 : burst_next[c];
    end
    window_status(wanted, tags, status_before, reset_kind ? 15_000 : 80_000, status_seen);

    // judge each marker
    for (int c = 0; c < 2; c++) begin
      if (!active[c]) begin
        continue;
      end
      if (drops_taken[c] == drops_before[c] + 1 && drops_closed[c] == drops_taken[c] + 1) begin
        seen = SEEN_REFUSED;
      end else if (drops_taken[c] == drops_before[c] && drops_closed[c] == drops_taken[c] + 2) begin
        seen = SEEN_CUT;
      end else if (drops_taken[c] == drops_before[c] && drops_closed[c] == drops_taken[c] + 1) begin
        seen = status_seen[c] ? SEEN_COMPLETE : SEEN_NONE;
      end else begin
        seen = SEEN_ODD;
      end
      seen_count[seen]++;

      if (reset_kind && rise_time(taken[c]) < reset_start - 0.05) begin
        mark = MARK_LOST;
      end else if (reset_kind && rise_time(taken[c]) <= rise_time(rise_after(reset_end) + 40)) begin
        mark = MARK_RESET;
      end else begin
        mark = enable_class(c, taken[c]);
      end
      ok_taken = full[c] ? SEEN_COMPLETE : SEEN_CUT;
      if (seen == ok_taken && mark == MARK_ACCEPT && rise_time(taken[c]) > changed) begin
        late_accepts[c]++;
      end

      if ((mark == MARK_REFUSE && seen == SEEN_REFUSED) || (mark == MARK_ACCEPT && seen == ok_taken) ||
          (mark == MARK_EITHER && (seen == SEEN_REFUSED || seen == ok_taken)) ||
          (mark == MARK_RESET && (seen == SEEN_NONE || seen == SEEN_REFUSED || seen == ok_taken)) ||
          (mark == MARK_LOST && seen == SEEN_NONE)) begin
        pass();
      end else begin
        fail($sformatf("%s: carrier %0d, marker at clk_fe rise %0d after %s (%s), window %0d: %s", run, c,
                       taken[c] - reference + 1, event_name, class_text(mark), expected[c],
                       seen_text(seen, samples[c])));
      end
      $display("[%0t] %s: carrier %0d, marker at clk_fe rise %0d after %s, %0.3f ns after %s, %s: %s", $time, run,
               c, taken[c] - reference + 1, event_name, rise_time(taken[c]) - changed, change_name, class_text(mark),
               seen_text(seen, samples[c]));

      // number the next markers
      if (reset_kind) begin
        burst_next[c] = 0;
      end else begin
        burst_next[c] += 2;
      end
    end
  endtask

  // sweep markers over a change of each carrier alone or of both
  task automatic test_window(string run, int kind);
    int first;
    int last;
    int leads;
    bit active[2];
    bit full[2];
    bit placed;

    window_start();
    case (kind)
      WIN_PULSE: begin
        first = 0;
        last = 8;
        leads = 3;
      end
      WIN_DISABLE: begin
        first = 0;
        last = 6;
        leads = 3;
      end
      WIN_RESET_AXI: begin
        first = 0;
        last = 9;
        leads = 2;
      end
      default: begin
        first = -1;
        last = 14;
        leads = 1;
      end
    endcase
    for (int lead = 0; lead < leads; lead++) begin
      for (int offset = first; offset <= last + (kind >= WIN_RESET_FE ? 1 : 0); offset++) begin
        for (int type_index = 0; type_index < 2; type_index++) begin
          if (kind == WIN_PULSE || kind == WIN_DISABLE) begin
            for (int c = 0; c < 2; c++) begin
              active = '{c == 0, c == 1};
              full = '{type_index == 0, type_index == 0};
              placed = 0;
              for (int attempt = 0; attempt < 4 && !placed; attempt++) begin
                window_trial(run, kind, offset, lead, active, full, placed);
              end
            end
          end else begin
            active = '{1, 1};
            full = '{type_index == 0, type_index == 1};
            window_trial(run, kind, offset > last ? offset + 60 : offset, lead, active, full, placed);
          end
        end
      end
    end

    // the sweep must have reached the case that it is for
    for (int c = 0; c < 2; c++) begin
      if (late_accepts[c] == 0) begin
        fail($sformatf("%s: no marker on carrier %0d that must be taken came after %s changed WIN%0d", run, c,
                       kind == WIN_RESET_AXI ? "the reset" : "a write", c));
      end
    end
    $display("[%0t] %s: %0d trials, markers refused %0d, ended %0d, cut %0d, lost %0d, odd %0d", $time, run,
             window_trials, seen_count[SEEN_REFUSED], seen_count[SEEN_COMPLETE], seen_count[SEEN_CUT],
             seen_count[SEEN_NONE], seen_count[SEEN_ODD]);
    $display("[%0t] %s: %0d and %0d markers that must be taken came after the window change", $time, run,
             late_accepts[0], late_accepts[1]);
  endtask

  // one named test
  task automatic run_test(string name);
    $display("[%0t] izar_dem_tb: running %s", $time, name);
    case (name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_fe": test_reset_fe();
      "reset_tap": test_reset_tap();
      "overflow": test_overflow();
      "conflict": test_conflict();
      "drop_runs": test_drop_runs();
      "reuse", "fresh", "gmsk", "forced": test_case_named(name);
      "cases": test_cases(1);
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "bist_reset_read": test_bist_reset_read();
      "access": test_access();
      "win_lock": test_win_lock();
      "win_enable_pulse": test_window(name, WIN_PULSE);
      "win_disable": test_window(name, WIN_DISABLE);
      "win_reset_axi": test_window(name, WIN_RESET_AXI);
      "win_reset_fe": test_window(name, WIN_RESET_FE);
      "win_reset_core": test_window(name, WIN_RESET_CORE);
      default: fail($sformatf("unknown test '%s'", name));
    endcase
  endtask

  // main

  initial begin
    realtime limit;

    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", then_tests));
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("izar_dem_tb: test %s, clk_core period %0.3f ns", test_name, period_ns);

    case (test_name)
      "workload", "overflow": limit = 900_000;
      "access": limit = 1_300_000;
      "win_enable_pulse", "win_disable", "win_reset_axi", "win_reset_fe", "win_reset_core": limit = 3_000_000;
      "bist", "bist_fault": limit = 600_000;
      "bist_reset_read": limit = 900_000;
      default: limit = 700_000;
    endcase
    if (then_tests != "") begin
      limit += 3_000_000;
    end
    fork
      watchdog(limit);
    join_none

    rst_core_n = 0;
    rst_axi_n = 0;
    rst_fe_n = 0;
    trst_n = 0;
    power_up();
    expect_register("ID", ID, ID_VALUE, '1);

    run_test(test_name);

    // Window runs that follow in the same run after a fresh power-up, as the sign-off command takes at
    // most 12 runs
    for (int start = 0, index = 0; index <= then_tests.len(); index++) begin
      if (index == then_tests.len() || then_tests[index] == ",") begin
        if (index > start) begin
          power_up();
          run_test(then_tests.substr(start, index - 1));
        end
        start = index + 1;
      end
    end

    // check for missing beats
    if (u_dec.missing() > 0) begin
      fail($sformatf("%0d expected decoder beats never arrived", u_dec.missing()));
    end

    $display("[%0t] %0d checks, %0d errors; %0d blocks checked, %0d AXI writes, %0d reads, %0d+%0d samples",
             $time, report::checks, report::errors, u_dec.blocks_checked, u_axi.writes_done, u_axi.reads_done,
             u_fe0.samples_sent, u_fe1.samples_sent);
    if (report::checks == 0) begin
      fail("the run checked nothing");
    end
    if (report::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("BENCH FAIL");
    end
    $finish;
  end

endmodule
