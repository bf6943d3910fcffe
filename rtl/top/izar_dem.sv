// izar-dem top level

module izar_dem (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_axi,
  input  logic        rst_axi_n,
  input  logic        clk_fe,
  input  logic        rst_fe_n,

  input  logic        fe0_valid,
  input  logic        fe0_first,
  input  logic [23:0] fe0_data,
  input  logic        fe1_valid,
  input  logic        fe1_first,
  input  logic [23:0] fe1_data,

  output logic        dec_valid,
  output logic [63:0] dec_data,
  output logic        dec_last,
  input  logic        dec_ready,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Test control
  logic             test_mode;
  logic             tap_bist_en;
  logic             bist_run;

  // Resets
  logic             core_rst_n;
  logic             axi_rst_n;
  logic             slot_rst_in_n;
  logic             core_slot_rst_n;
  logic             fe_slot_rst_n;

  // Configuration and events
  logic [1:0]       carrier_enable;
  logic [7:0]       win0;
  logic [7:0]       win1;
  logic [1:0]       desc_push_toggle;
  logic [29:0]      desc_wdata;
  logic [1:0]       drop_toggle;
  logic [1:0]       mismatch_toggle;
  logic [1:0]       overflow_toggle;
  logic             block_toggle;
  logic [15:0]      block_count;
  logic [1:0][15:0] drop_count;
  logic [1:0][4:0]  queue_level;
  logic [3:0][31:0] lane_stat;

  // Slot handshakes
  logic [1:0][2:0]       slot_full;
  logic [1:0][2:0][3:0]  slot_num;
  logic [1:0][2:0][7:0]  slot_win;
  logic [1:0][2:0]       slot_busy;
  logic [1:0]            drop_req;
  logic [1:0][3:0]       drop_num;
  logic [1:0]            drop_ack;
  logic                  core_idle;

  // Buffers
  logic [1:0]       buf_write_men;
  logic [1:0][8:0]  buf_write_addr;
  logic [1:0][23:0] buf_write_data;
  logic [1:0]       buf_read_men;
  logic [1:0][8:0]  buf_read_addr;
  logic [1:0][31:0] buf_dout;

  // Lane links
  logic [3:0]       job_valid;
  logic [3:0]       job_ready;
  logic [1:0][1:0]  job_slot;
  logic [1:0][2:0]  job_tsc;
  logic [1:0][1:0]  job_mod;
  logic [1:0][7:0]  job_win;
  logic [1:0][3:0]  job_tag;
  logic             job_abort;
  logic [3:0]       smp_req;
  logic [3:0][1:0]  smp_slot;
  logic [3:0][7:0]  smp_addr;
  logic [3:0]       smp_gnt;
  logic [3:0]       smp_rvalid;
  logic [1:0][23:0] smp_rdata;
  logic [3:0]       smp_release;
  logic [3:0]       soft_valid;
  logic [3:0][5:0]  soft_data;
  logic [3:0]       soft_last;
  logic [3:0][3:0]  soft_tag;
  logic [3:0]       soft_mod;
  logic [3:0]       soft_permit;
  logic [3:0]       soft_valid_in;
  logic [3:0][7:0]  soft_beat_in;
  logic [3:0]       link_valid;
  logic [3:0][7:0]  link_beat;
  logic [3:0]       link_ready;
  logic [3:0]       stat_valid;
  logic [3:0][3:0]  stat_tag;
  logic [3:0]       stat_mod;
  logic [3:0][4:0]  stat_toa;
  logic [3:0][15:0] stat_energy;
  logic [3:0]       lane_bist_done;
  logic [3:0]       lane_bist_fail;
  logic [3:0]       lane_bist_fail_mem;
  logic [3:0][7:0]  lane_bist_fail_addr;
  logic [3:0][3:0]  lane_scan_in;
  logic [3:0][3:0]  lane_scan_out;

  // Combiners
  logic [1:0]       desc_valid;
  logic [1:0][29:0] desc_data;
  logic [1:0]       desc_empty;
  logic [1:0]       desc_lane;
  logic [1:0]       desc_ready;
  logic [1:0][7:0]  comb_req;
  logic [1:0][9:0]  comb_addr;
  logic [1:0][3:0]  comb_field;
  logic [1:0][5:0]  comb_soft;
  logic [1:0]       comb_clear;
  logic [1:0][7:0]  comb_gnt;
  logic [1:0]       stream_valid;
  logic [1:0][5:0]  stream_slot_a;
  logic [1:0][5:0]  stream_slot_b;
  logic [1:0][3:0]  stream_mcs;
  logic [1:0][1:0]  stream_ps;
  logic [1:0]       stream_done;

  // Banks
  logic [7:0]       read_req;
  logic [9:0]       read_addr;
  logic [7:0]       read_gnt;
  logic [7:0]       read_valid;
  logic [7:0][59:0] read_data;
  logic [7:0]       bank_men;
  logic [7:0]       bank_wen;
  logic [7:0]       bank_ren;
  logic [7:0][9:0]  bank_addr;
  logic [7:0][59:0] bank_din;
  logic [7:0][63:0] bank_dout;
  logic [7:0][1:0]  bank_gnt;

  // Memory BIST ports
  logic [7:0]       bist_bank_men;
  logic [7:0]       bist_bank_wen;
  logic [7:0]       bist_bank_ren;
  logic [7:0][9:0]  bist_bank_addr;
  logic [7:0][63:0] bist_bank_din;
  logic [1:0]       bist_buf_men;
  logic [1:0]       bist_buf_wen;
  logic [1:0]       bist_buf_ren;
  logic [1:0][8:0]  bist_buf_addr;
  logic [1:0][31:0] bist_buf_din;
  logic             mbist_done;
  logic             mbist_fail;
  logic [4:0]       mbist_macro;
  logic [9:0]       mbist_addr;

  // Reset synchronizers
  rst_sync u_rst_core (
    .clk(clk_core),
    .rst_n_in(rst_core_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  rst_sync u_rst_axi (
    .clk(clk_axi),
    .rst_n_in(rst_axi_n),
    .test_mode(test_mode),
    .rst_n_out(axi_rst_n)
  );

  // Either reset clears both ends of the slot handshakes
  assign slot_rst_in_n = rst_core_n && rst_fe_n;

  rst_sync u_rst_core_slot (
    .clk(clk_core),
    .rst_n_in(slot_rst_in_n),
    .test_mode(test_mode),
    .rst_n_out(core_slot_rst_n)
  );

  rst_sync u_rst_fe_slot (
    .clk(clk_fe),
    .rst_n_in(slot_rst_in_n),
    .test_mode(test_mode),
    .rst_n_out(fe_slot_rst_n)
  );

  // Test access
  tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .test_mode(test_mode),
    .bist_en(tap_bist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .mbist_macro(mbist_macro),
    .mbist_addr(mbist_addr)
  );

  mbist u_mbist (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .bist_en(tap_bist_en),
    .bist_run(bist_run),
    .bank_men(bist_bank_men),
    .bank_wen(bist_bank_wen),
    .bank_ren(bist_bank_ren),
    .bank_addr(bist_bank_addr),
    .bank_din(bist_bank_din),
    .bank_dout(bank_dout),
    .buf_men(bist_buf_men),
    .buf_wen(bist_buf_wen),
    .buf_ren(bist_buf_ren),
    .buf_addr(bist_buf_addr),
    .buf_din(bist_buf_din),
    .buf_dout(buf_dout),
    .lane_done(lane_bist_done),
    .lane_fail(lane_bist_fail),
    .lane_fail_mem(lane_bist_fail_mem),
    .lane_fail_addr(lane_bist_fail_addr),
    .result_done(mbist_done),
    .result_fail(mbist_fail),
    .result_macro(mbist_macro),
    .result_addr(mbist_addr)
  );

  // Registers
  regs u_regs (
    .clk(clk_axi),
    .rst_n(axi_rst_n),
    .core_rst_n(core_rst_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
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
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .carrier_enable(carrier_enable),
    .win0(win0),
    .win1(win1),
    .desc_push_toggle(desc_push_toggle),
    .desc_wdata(desc_wdata),
    .drop_toggle(drop_toggle),
    .mismatch_toggle(mismatch_toggle),
    .block_toggle(block_toggle),
    .overflow_toggle(overflow_toggle),
    .drop_count(drop_count),
    .block_count(block_count),
    .queue_level(queue_level),
    .lane_stat(lane_stat)
  );

  // Front end and burst buffers
  fe_wr u_fe_wr0 (
    .clk(clk_fe),
    .rst_n(fe_slot_rst_n),
    .fe_valid(fe0_valid),
    .fe_first(fe0_first),
    .fe_data(fe0_data),
    .win(win0),
    .enable(carrier_enable[0]),
    .bist_en(bist_run),
    .core_idle(core_idle),
    .slot_full(slot_full[0]),
    .slot_num(slot_num[0]),
    .slot_win(slot_win[0]),
    .slot_busy(slot_busy[0]),
    .drop_req(drop_req[0]),
    .drop_num(drop_num[0]),
    .drop_ack(drop_ack[0]),
    .write_men(buf_write_men[0]),
    .write_addr(buf_write_addr[0]),
    .write_data(buf_write_data[0])
  );

  fe_wr u_fe_wr1 (
    .clk(clk_fe),
    .rst_n(fe_slot_rst_n),
    .fe_valid(fe1_valid),
    .fe_first(fe1_first),
    .fe_data(fe1_data),
    .win(win1),
    .enable(carrier_enable[1]),
    .bist_en(bist_run),
    .core_idle(core_idle),
    .slot_full(slot_full[1]),
    .slot_num(slot_num[1]),
    .slot_win(slot_win[1]),
    .slot_busy(slot_busy[1]),
    .drop_req(drop_req[1]),
    .drop_num(drop_num[1]),
    .drop_ack(drop_ack[1]),
    .write_men(buf_write_men[1]),
    .write_addr(buf_write_addr[1]),
    .write_data(buf_write_data[1])
  );

  sram_buf u_buf0 (
    .clk_fe(clk_fe),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .test_mode(test_mode),
    .write_men(buf_write_men[0]),
    .write_addr(buf_write_addr[0]),
    .write_data(buf_write_data[0]),
    .read_men(buf_read_men[0]),
    .read_addr(buf_read_addr[0]),
    .dout(buf_dout[0]),
    .bist_en(bist_run),
    .bist_men(bist_buf_men[0]),
    .bist_wen(bist_buf_wen[0]),
    .bist_ren(bist_buf_ren[0]),
    .bist_addr(bist_buf_addr[0]),
    .bist_din(bist_buf_din[0])
  );

  sram_buf u_buf1 (
    .clk_fe(clk_fe),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .test_mode(test_mode),
    .write_men(buf_write_men[1]),
    .write_addr(buf_write_addr[1]),
    .write_data(buf_write_data[1]),
    .read_men(buf_read_men[1]),
    .read_addr(buf_read_addr[1]),
    .dout(buf_dout[1]),
    .bist_en(bist_run),
    .bist_men(bist_buf_men[1]),
    .bist_wen(bist_buf_wen[1]),
    .bist_ren(bist_buf_ren[1]),
    .bist_addr(bist_buf_addr[1]),
    .bist_din(bist_buf_din[1])
  );

  buf_rd u_buf_rd0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .smp_req(smp_req[1:0]),
    .smp_slot(smp_slot[1:0]),
    .smp_addr(smp_addr[1:0]),
    .smp_gnt(smp_gnt[1:0]),
    .smp_rvalid(smp_rvalid[1:0]),
    .smp_rdata(smp_rdata[0]),
    .read_men(buf_read_men[0]),
    .read_addr(buf_read_addr[0]),
    .dout(buf_dout[0][23:0])
  );

  buf_rd u_buf_rd1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .smp_req(smp_req[3:2]),
    .smp_slot(smp_slot[3:2]),
    .smp_addr(smp_addr[3:2]),
    .smp_gnt(smp_gnt[3:2]),
    .smp_rvalid(smp_rvalid[3:2]),
    .smp_rdata(smp_rdata[1]),
    .read_men(buf_read_men[1]),
    .read_addr(buf_read_addr[1]),
    .dout(buf_dout[1][23:0])
  );

  // Scheduler
  sched u_sched (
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

  // Lanes, two for each carrier
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    // Top chains 2 lane and 2 lane + 1 pass through this lane's chains in pairs
    assign lane_scan_in[lane][0] = scan_in[2*lane];
    assign lane_scan_in[lane][1] = lane_scan_out[lane][0];
    assign lane_scan_in[lane][2] = scan_in[2*lane+1];
    assign lane_scan_in[lane][3] = lane_scan_out[lane][2];

    // Soft values enter through the boundary register and the link FIFO behind the permit
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        soft_valid_in[lane] <= 1'b0;
        soft_beat_in[lane] <= '0;
      end else begin
        soft_valid_in[lane] <= soft_valid[lane];
        soft_beat_in[lane] <= {soft_mod[lane], soft_last[lane], soft_data[lane]};
      end
    end

    link_fifo #(
      .WIDTH(8)
    ) u_soft_link (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .flush(1'b0),
      .in_valid(soft_valid_in[lane]),
      .in_data(soft_beat_in[lane]),
      .permit(soft_permit[lane]),
      .out_valid(link_valid[lane]),
      .out_data(link_beat[lane]),
      .out_ready(link_ready[lane])
    );

    regs_lane_stat u_lane_stat (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .stat_valid(stat_valid[lane]),
      .stat_tag(stat_tag[lane]),
      .stat_mod(stat_mod[lane]),
      .stat_toa(stat_toa[lane]),
      .stat_energy(stat_energy[lane]),
      .lane_stat(lane_stat[lane])
    );
  end

  // Lockup latches from the lane chains into the top segments
  lockup_latch u_lockup0 (
    .clk(clk_core),
    .d(lane_scan_out[0][1]),
    .q(scan_out[0])
  );

  lockup_latch u_lockup1 (
    .clk(clk_core),
    .d(lane_scan_out[0][3]),
    .q(scan_out[1])
  );

  lockup_latch u_lockup2 (
    .clk(clk_core),
    .d(lane_scan_out[1][1]),
    .q(scan_out[2])
  );

  lockup_latch u_lockup3 (
    .clk(clk_core),
    .d(lane_scan_out[1][3]),
    .q(scan_out[3])
  );

  lockup_latch u_lockup4 (
    .clk(clk_core),
    .d(lane_scan_out[2][1]),
    .q(scan_out[4])
  );

  lockup_latch u_lockup5 (
    .clk(clk_core),
    .d(lane_scan_out[2][3]),
    .q(scan_out[5])
  );

  lockup_latch u_lockup6 (
    .clk(clk_core),
    .d(lane_scan_out[3][1]),
    .q(scan_out[6])
  );

  lockup_latch u_lockup7 (
    .clk(clk_core),
    .d(lane_scan_out[3][3]),
    .q(scan_out[7])
  );

  eq_lane u_lane0 (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .job_valid(job_valid[0]),
    .job_ready(job_ready[0]),
    .job_slot(job_slot[0]),
    .job_tsc(job_tsc[0]),
    .job_mod(job_mod[0]),
    .job_win(job_win[0]),
    .job_tag(job_tag[0]),
    .job_abort(job_abort),
    .smp_req(smp_req[0]),
    .smp_slot(smp_slot[0]),
    .smp_addr(smp_addr[0]),
    .smp_gnt(smp_gnt[0]),
    .smp_rvalid(smp_rvalid[0]),
    .smp_rdata(smp_rdata[0]),
    .smp_release(smp_release[0]),
    .soft_valid(soft_valid[0]),
    .soft_data(soft_data[0]),
    .soft_last(soft_last[0]),
    .soft_tag(soft_tag[0]),
    .soft_mod(soft_mod[0]),
    .soft_ready(soft_permit[0]),
    .stat_valid(stat_valid[0]),
    .stat_tag(stat_tag[0]),
    .stat_mod(stat_mod[0]),
    .stat_toa(stat_toa[0]),
    .stat_energy(stat_energy[0]),
    .bist_en(bist_run),
    .bist_done(lane_bist_done[0]),
    .bist_fail(lane_bist_fail[0]),
    .bist_fail_mem(lane_bist_fail_mem[0]),
    .bist_fail_addr(lane_bist_fail_addr[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[0]),
    .scan_out(lane_scan_out[0])
  );

  eq_lane u_lane1 (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .job_valid(job_valid[1]),
    .job_ready(job_ready[1]),
    .job_slot(job_slot[0]),
    .job_tsc(job_tsc[0]),
    .job_mod(job_mod[0]),
    .job_win(job_win[0]),
    .job_tag(job_tag[0]),
    .job_abort(job_abort),
    .smp_req(smp_req[1]),
    .smp_slot(smp_slot[1]),
    .smp_addr(smp_addr[1]),
    .smp_gnt(smp_gnt[1]),
    .smp_rvalid(smp_rvalid[1]),
    .smp_rdata(smp_rdata[0]),
    .smp_release(smp_release[1]),
    .soft_valid(soft_valid[1]),
    .soft_data(soft_data[1]),
    .soft_last(soft_last[1]),
    .soft_tag(soft_tag[1]),
    .soft_mod(soft_mod[1]),
    .soft_ready(soft_permit[1]),
    .stat_valid(stat_valid[1]),
    .stat_tag(stat_tag[1]),
    .stat_mod(stat_mod[1]),
    .stat_toa(stat_toa[1]),
    .stat_energy(stat_energy[1]),
    .bist_en(bist_run),
    .bist_done(lane_bist_done[1]),
    .bist_fail(lane_bist_fail[1]),
    .bist_fail_mem(lane_bist_fail_mem[1]),
    .bist_fail_addr(lane_bist_fail_addr[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[1]),
    .scan_out(lane_scan_out[1])
  );

  eq_lane u_lane2 (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .job_valid(job_valid[2]),
    .job_ready(job_ready[2]),
    .job_slot(job_slot[1]),
    .job_tsc(job_tsc[1]),
    .job_mod(job_mod[1]),
    .job_win(job_win[1]),
    .job_tag(job_tag[1]),
    .job_abort(job_abort),
    .smp_req(smp_req[2]),
    .smp_slot(smp_slot[2]),
    .smp_addr(smp_addr[2]),
    .smp_gnt(smp_gnt[2]),
    .smp_rvalid(smp_rvalid[2]),
    .smp_rdata(smp_rdata[1]),
    .smp_release(smp_release[2]),
    .soft_valid(soft_valid[2]),
    .soft_data(soft_data[2]),
    .soft_last(soft_last[2]),
    .soft_tag(soft_tag[2]),
    .soft_mod(soft_mod[2]),
    .soft_ready(soft_permit[2]),
    .stat_valid(stat_valid[2]),
    .stat_tag(stat_tag[2]),
    .stat_mod(stat_mod[2]),
    .stat_toa(stat_toa[2]),
    .stat_energy(stat_energy[2]),
    .bist_en(bist_run),
    .bist_done(lane_bist_done[2]),
    .bist_fail(lane_bist_fail[2]),
    .bist_fail_mem(lane_bist_fail_mem[2]),
    .bist_fail_addr(lane_bist_fail_addr[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[2]),
    .scan_out(lane_scan_out[2])
  );

  eq_lane u_lane3 (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .job_valid(job_valid[3]),
    .job_ready(job_ready[3]),
    .job_slot(job_slot[1]),
    .job_tsc(job_tsc[1]),
    .job_mod(job_mod[1]),
    .job_win(job_win[1]),
    .job_tag(job_tag[1]),
    .job_abort(job_abort),
    .smp_req(smp_req[3]),
    .smp_slot(smp_slot[3]),
    .smp_addr(smp_addr[3]),
    .smp_gnt(smp_gnt[3]),
    .smp_rvalid(smp_rvalid[3]),
    .smp_rdata(smp_rdata[1]),
    .smp_release(smp_release[3]),
    .soft_valid(soft_valid[3]),
    .soft_data(soft_data[3]),
    .soft_last(soft_last[3]),
    .soft_tag(soft_tag[3]),
    .soft_mod(soft_mod[3]),
    .soft_ready(soft_permit[3]),
    .stat_valid(stat_valid[3]),
    .stat_tag(stat_tag[3]),
    .stat_mod(stat_mod[3]),
    .stat_toa(stat_toa[3]),
    .stat_energy(stat_energy[3]),
    .bist_en(bist_run),
    .bist_done(lane_bist_done[3]),
    .bist_fail(lane_bist_fail[3]),
    .bist_fail_mem(lane_bist_fail_mem[3]),
    .bist_fail_addr(lane_bist_fail_addr[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[3]),
    .scan_out(lane_scan_out[3])
  );

  // Combiners, one for each carrier
  comb u_comb0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .abort(job_abort),
    .desc_valid(desc_valid[0]),
    .desc_data(desc_data[0]),
    .desc_empty(desc_empty[0]),
    .desc_lane(desc_lane[0]),
    .desc_ready(desc_ready[0]),
    .soft_valid(link_valid[1:0]),
    .soft_data({link_beat[1][5:0], link_beat[0][5:0]}),
    .soft_last({link_beat[1][6], link_beat[0][6]}),
    .soft_mod({link_beat[1][7], link_beat[0][7]}),
    .soft_ready(link_ready[1:0]),
    .bank_req(comb_req[0]),
    .bank_addr(comb_addr[0]),
    .bank_field(comb_field[0]),
    .bank_soft(comb_soft[0]),
    .bank_clear(comb_clear[0]),
    .bank_gnt(comb_gnt[0]),
    .stream_valid(stream_valid[0]),
    .stream_slot_a(stream_slot_a[0]),
    .stream_slot_b(stream_slot_b[0]),
    .stream_mcs(stream_mcs[0]),
    .stream_ps(stream_ps[0]),
    .stream_done(stream_done[0])
  );

  comb u_comb1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .abort(job_abort),
    .desc_valid(desc_valid[1]),
    .desc_data(desc_data[1]),
    .desc_empty(desc_empty[1]),
    .desc_lane(desc_lane[1]),
    .desc_ready(desc_ready[1]),
    .soft_valid(link_valid[3:2]),
    .soft_data({link_beat[3][5:0], link_beat[2][5:0]}),
    .soft_last({link_beat[3][6], link_beat[2][6]}),
    .soft_mod({link_beat[3][7], link_beat[2][7]}),
    .soft_ready(link_ready[3:2]),
    .bank_req(comb_req[1]),
    .bank_addr(comb_addr[1]),
    .bank_field(comb_field[1]),
    .bank_soft(comb_soft[1]),
    .bank_clear(comb_clear[1]),
    .bank_gnt(comb_gnt[1]),
    .stream_valid(stream_valid[1]),
    .stream_slot_a(stream_slot_a[1]),
    .stream_slot_b(stream_slot_b[1]),
    .stream_mcs(stream_mcs[1]),
    .stream_ps(stream_ps[1]),
    .stream_done(stream_done[1])
  );

  // Bank pipelines and banks
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      comb_gnt[0][bank] = bank_gnt[bank][0];
      comb_gnt[1][bank] = bank_gnt[bank][1];
    end
  end

  bank_rmw u_rmw0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .comb_req({comb_req[1][0], comb_req[0][0]}),
    .comb_addr(comb_addr),
    .comb_field(comb_field),
    .comb_soft(comb_soft),
    .comb_clear(comb_clear),
    .comb_gnt(bank_gnt[0]),
    .read_req(read_req[0]),
    .read_addr(read_addr),
    .read_gnt(read_gnt[0]),
    .read_valid(read_valid[0]),
    .read_data(read_data[0]),
    .mem_men(bank_men[0]),
    .mem_wen(bank_wen[0]),
    .mem_ren(bank_ren[0]),
    .mem_addr(bank_addr[0]),
    .mem_din(bank_din[0]),
    .mem_dout(bank_dout[0][59:0])
  );

  sram_bank u_bank0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .men(bank_men[0]),
    .wen(bank_wen[0]),
    .ren(bank_ren[0]),
    .addr(bank_addr[0]),
    .din(bank_din[0]),
    .dout(bank_dout[0]),
    .bist_en(bist_run),
    .bist_men(bist_bank_men[0]),
    .bist_wen(bist_bank_wen[0]),
    .bist_ren(bist_bank_ren[0]),
    .bist_addr(bist_bank_addr[0]),
    .bist_din(bist_bank_din[0])
  );

  bank_rmw u_rmw1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .comb_req({comb_req[1][1], comb_req[0][1]}),
    .comb_addr(comb_addr),
    .comb_field(comb_field),
    .comb_soft(comb_soft),
    .comb_clear(comb_clear),
    .comb_gnt(bank_gnt[1]),
    .read_req(read_req[1]),
    .read_addr(read_addr),
    .read_gnt(read_gnt[1]),
    .read_valid(read_valid[1]),
    .read_data(read_data[1]),
    .mem_men(bank_men[1]),
    .mem_wen(bank_wen[1]),
    .mem_ren(bank_ren[1]),
    .mem_addr(bank_addr[1]),
    .mem_din(bank_din[1]),
    .mem_dout(bank_dout[1][59:0])
  );

  sram_bank u_bank1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .men(bank_men[1]),
    .wen(bank_wen[1]),
    .ren(bank_ren[1]),
    .addr(bank_addr[1]),
    .din(bank_din[1]),
    .dout(bank_dout[1]),
    .bist_en(bist_run),
    .bist_men(bist_bank_men[1]),
    .bist_wen(bist_bank_wen[1]),
    .bist_ren(bist_bank_ren[1]),
    .bist_addr(bist_bank_addr[1]),
    .bist_din(bist_bank_din[1])
  );

  bank_rmw u_rmw2 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .comb_req({comb_req[1][2], comb_req[0][2]}),
    .comb_addr(comb_addr),
    .comb_field(comb_field),
    .comb_soft(comb_soft),
    .comb_clear(comb_clear),
    .comb_gnt(bank_gnt[2]),
    .read_req(read_req[2]),
    .read_addr(read_addr),
    .read_gnt(read_gnt[2]),
    .read_valid(read_valid[2]),
    .read_data(read_data[2]),
    .mem_men(bank_men[2]),
    .mem_wen(bank_wen[2]),
    .mem_ren(bank_ren[2]),
    .mem_addr(bank_addr[2]),
    .mem_din(bank_din[2]),
    .mem_dout(bank_dout[2][59:0])
  );

  sram_bank u_bank2 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .men(bank_men[2]),
    .wen(bank_wen[2]),
    .ren(bank_ren[2]),
    .addr(bank_addr[2]),
    .din(bank_din[2]),
    .dout(bank_dout[2]),
    .bist_en(bist_run),
    .bist_men(bist_bank_men[2]),
    .bist_wen(bist_bank_wen[2]),
    .bist_ren(bist_bank_ren[2]),
    .bist_addr(bist_bank_addr[2]),
    .bist_din(bist_bank_din[2])
  );

  bank_rmw u_rmw3 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .comb_req({comb_req[1][3], comb_req[0][3]}),
    .comb_addr(comb_addr),
    .comb_field(comb_field),
    .comb_soft(comb_soft),
    .comb_clear(comb_clear),
    .comb_gnt(bank_gnt[3]),
    .read_req(read_req[3]),
    .read_addr(read_addr),
    .read_gnt(read_gnt[3]),
    .read_valid(read_valid[3]),
    .read_data(read_data[3]),
    .mem_men(bank_men[3]),
    .mem_wen(bank_wen[3]),
    .mem_ren(bank_ren[3]),
    .mem_addr(bank_addr[3]),
    .mem_din(bank_din[3]),
    .mem_dout(bank_dout[3][59:0])
  );

  sram_bank u_bank3 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .men(bank_men[3]),
    .wen(bank_wen[3]),
    .ren(bank_ren[3]),
    .addr(bank_addr[3]),
    .din(bank_din[3]),
    .dout(bank_dout[3]),
    .bist_en(bist_run),
    .bist_men(bist_bank_men[3]),
    .bist_wen(bist_bank_wen[3]),
    .bist_ren(bist_bank_ren[3]),
    .bist_addr(bist_bank_addr[3]),
    .bist_din(bist_bank_din[3])
  );

  bank_rmw u_rmw4 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .comb_req({comb_req[1][4], comb_req[0][4]}),
    .comb_addr(comb_addr),
    .comb_field(comb_field),
    .comb_soft(comb_soft),
    .comb_clear(comb_clear),
    .comb_gnt(bank_gnt[4]),
    .read_req(read_req[4]),
    .read_addr(read_addr),
    .read_gnt(read_gnt[4]),
    .read_valid(read_valid[4]),
    .read_data(read_data[4]),
    .mem_men(bank_men[4]),
    .mem_wen(bank_wen[4]),
    .mem_ren(bank_ren[4]),
    .mem_addr(bank_addr[4]),
    .mem_din(bank_din[4]),
    .mem_dout(bank_dout[4][59:0])
  );

  sram_bank u_bank4 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .men(bank_men[4]),
    .wen(bank_wen[4]),
    .ren(bank_ren[4]),
    .addr(bank_addr[4]),
    .din(bank_din[4]),
    .dout(bank_dout[4]),
    .bist_en(bist_run),
    .bist_men(bist_bank_men[4]),
    .bist_wen(bist_bank_wen[4]),
    .bist_ren(bist_bank_ren[4]),
    .bist_addr(bist_bank_addr[4]),
    .bist_din(bist_bank_din[4])
  );

  bank_rmw u_rmw5 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .comb_req({comb_req[1][5], comb_req[0][5]}),
    .comb_addr(comb_addr),
    .comb_field(comb_field),
    .comb_soft(comb_soft),
    .comb_clear(comb_clear),
    .comb_gnt(bank_gnt[5]),
    .read_req(read_req[5]),
    .read_addr(read_addr),
    .read_gnt(read_gnt[5]),
    .read_valid(read_valid[5]),
    .read_data(read_data[5]),
    .mem_men(bank_men[5]),
    .mem_wen(bank_wen[5]),
    .mem_ren(bank_ren[5]),
    .mem_addr(bank_addr[5]),
    .mem_din(bank_din[5]),
    .mem_dout(bank_dout[5][59:0])
  );

  sram_bank u_bank5 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .men(bank_men[5]),
    .wen(bank_wen[5]),
    .ren(bank_ren[5]),
    .addr(bank_addr[5]),
    .din(bank_din[5]),
    .dout(bank_dout[5]),
    .bist_en(bist_run),
    .bist_men(bist_bank_men[5]),
    .bist_wen(bist_bank_wen[5]),
    .bist_ren(bist_bank_ren[5]),
    .bist_addr(bist_bank_addr[5]),
    .bist_din(bist_bank_din[5])
  );

  bank_rmw u_rmw6 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .comb_req({comb_req[1][6], comb_req[0][6]}),
    .comb_addr(comb_addr),
    .comb_field(comb_field),
    .comb_soft(comb_soft),
    .comb_clear(comb_clear),
    .comb_gnt(bank_gnt[6]),
    .read_req(read_req[6]),
    .read_addr(read_addr),
    .read_gnt(read_gnt[6]),
    .read_valid(read_valid[6]),
    .read_data(read_data[6]),
    .mem_men(bank_men[6]),
    .mem_wen(bank_wen[6]),
    .mem_ren(bank_ren[6]),
    .mem_addr(bank_addr[6]),
    .mem_din(bank_din[6]),
    .mem_dout(bank_dout[6][59:0])
  );

  sram_bank u_bank6 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .men(bank_men[6]),
    .wen(bank_wen[6]),
    .ren(bank_ren[6]),
    .addr(bank_addr[6]),
    .din(bank_din[6]),
    .dout(bank_dout[6]),
    .bist_en(bist_run),
    .bist_men(bist_bank_men[6]),
    .bist_wen(bist_bank_wen[6]),
    .bist_ren(bist_bank_ren[6]),
    .bist_addr(bist_bank_addr[6]),
    .bist_din(bist_bank_din[6])
  );

  bank_rmw u_rmw7 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .comb_req({comb_req[1][7], comb_req[0][7]}),
    .comb_addr(comb_addr),
    .comb_field(comb_field),
    .comb_soft(comb_soft),
    .comb_clear(comb_clear),
    .comb_gnt(bank_gnt[7]),
    .read_req(read_req[7]),
    .read_addr(read_addr),
    .read_gnt(read_gnt[7]),
    .read_valid(read_valid[7]),
    .read_data(read_data[7]),
    .mem_men(bank_men[7]),
    .mem_wen(bank_wen[7]),
    .mem_ren(bank_ren[7]),
    .mem_addr(bank_addr[7]),
    .mem_din(bank_din[7]),
    .mem_dout(bank_dout[7][59:0])
  );

  sram_bank u_bank7 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .men(bank_men[7]),
    .wen(bank_wen[7]),
    .ren(bank_ren[7]),
    .addr(bank_addr[7]),
    .din(bank_din[7]),
    .dout(bank_dout[7]),
    .bist_en(bist_run),
    .bist_men(bist_bank_men[7]),
    .bist_wen(bist_bank_wen[7]),
    .bist_ren(bist_bank_ren[7]),
    .bist_addr(bist_bank_addr[7]),
    .bist_din(bist_bank_din[7])
  );

  // Stream-out
  dec_out u_dec_out (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .stream_valid(stream_valid),
    .stream_slot_a(stream_slot_a),
    .stream_slot_b(stream_slot_b),
    .stream_mcs(stream_mcs),
    .stream_ps(stream_ps),
    .stream_done(stream_done),
    .read_req(read_req),
    .read_addr(read_addr),
    .read_gnt(read_gnt),
    .read_valid(read_valid),
    .read_data(read_data),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .dec_last(dec_last),
    .dec_ready(dec_ready),
    .block_toggle(block_toggle),
    .block_count(block_count)
  );

endmodule
