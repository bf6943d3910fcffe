// Equalizer lane

module eq_lane (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        job_valid,
  output logic        job_ready,
  input  logic [1:0]  job_slot,
  input  logic [2:0]  job_tsc,
  input  logic [1:0]  job_mod,
  input  logic [7:0]  job_win,
  input  logic [3:0]  job_tag,
  input  logic        job_abort,

  output logic        smp_req,
  output logic [1:0]  smp_slot,
  output logic [7:0]  smp_addr,
  input  logic        smp_gnt,
  input  logic        smp_rvalid,
  input  logic [23:0] smp_rdata,
  output logic        smp_release,

  output logic        soft_valid,
  output logic [5:0]  soft_data,
  output logic        soft_last,
  output logic [3:0]  soft_tag,
  output logic        soft_mod,
  input  logic        soft_ready,

  output logic        stat_valid,
  output logic [3:0]  stat_tag,
  output logic        stat_mod,
  output logic [4:0]  stat_toa,
  output logic [15:0] stat_energy,

  input  logic        bist_en,
  output logic        bist_done,
  output logic        bist_fail,
  output logic        bist_fail_mem,
  output logic [7:0]  bist_fail_addr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Boundary input registers
  logic        job_valid_in;
  logic [18:0] job_data_in;
  logic        job_abort_in;
  logic        smp_gnt_in;
  logic        smp_rvalid_in;
  logic [23:0] smp_rdata_in;
  logic        soft_ready_in;

  // Job and sample control
  logic [7:0]  win;
  logic [1:0]  mod_field;
  logic [3:0]  tag;
  logic [25:0] train;
  logic        sample_issue;
  logic [1:0]  sample_slot;
  logic [7:0]  sample_index;
  logic [3:0]  response_phase;
  logic        derot_valid;
  logic [23:0] derot_gmsk;
  logic [23:0] derot_psk;
  logic        stat_strobe;

  // Channel estimate
  logic                         chest_start;
  logic                         chest_req;
  logic [7:0]                   chest_index;
  logic                         chest_grant;
  logic                         chest_sample_valid;
  logic                         chest_done;
  logic                         mod8;
  logic [4:0]                   tau;
  logic [15:0]                  energy;
  logic signed [5:0][1:0][11:0] taps;

  // Trellis
  logic        trellis_start;
  logic        trl_req;
  logic [7:0]  trl_idx;
  logic        trl_gnt;
  logic        trl_rvalid;
  logic [23:0] trl_y;
  logic        samples_done;
  logic        trellis_write;
  logic [7:0]  trellis_address;
  logic [23:0] trellis_decisions;
  logic [63:0] trellis_differences;
  logic        trellis_done;
  logic [2:0]  best_right;
  logic [2:0]  best_left;

  // Soft output
  logic        soft_offer;
  logic [5:0]  soft_offer_data;
  logic        soft_offer_last;
  logic [3:0]  soft_offer_tag;
  logic        soft_offer_mod;
  logic        soft_done;

  // Memories
  logic        surv_men;
  logic        surv_wen;
  logic        surv_ren;
  logic [7:0]  surv_addr;
  logic [31:0] surv_din;
  logic [31:0] surv_dout;
  logic        mdiff_men;
  logic        mdiff_wen;
  logic        mdiff_ren;
  logic [7:0]  mdiff_addr;
  logic [63:0] mdiff_din;
  logic [63:0] mdiff_dout;
  logic        bist_surv_men;
  logic        bist_surv_wen;
  logic        bist_surv_ren;
  logic [7:0]  bist_surv_addr;
  logic [31:0] bist_surv_din;
  logic        bist_mdiff_men;
  logic        bist_mdiff_wen;
  logic        bist_mdiff_ren;
  logic [7:0]  bist_mdiff_addr;
  logic [63:0] bist_mdiff_din;

  logic        rst_n;

  // Synchronize the reset release in the lane
  // The release reaches the lane's own tree from a local register, because the top's
  // synchronized reset cannot cross 2.7 mm and the lane's reset tree in one cycle.
  rst_sync u_rst_sync (
    .clk(clk_core),
    .rst_n_in(rst_core_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  // Register the functional inputs
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      job_valid_in <= 1'b0;
      job_data_in <= '0;
      job_abort_in <= 1'b0;
      smp_gnt_in <= 1'b0;
      smp_rvalid_in <= 1'b0;
      smp_rdata_in <= '0;
      soft_ready_in <= 1'b0;
    end else begin
      job_valid_in <= job_valid;
      job_data_in <= {job_slot, job_tsc, job_mod, job_win, job_tag};
      job_abort_in <= job_abort;
      smp_gnt_in <= smp_gnt;
      smp_rvalid_in <= smp_rvalid;
      smp_rdata_in <= smp_rdata;
      soft_ready_in <= soft_ready;
    end
  end

  lane_ctl u_lane_ctl (
    .clk(clk_core),
    .rst_n(rst_n),
    .job_valid(job_valid_in),
    .job_data(job_data_in),
    .job_abort(job_abort_in),
    .job_permit(job_ready),
    .sample_permit(smp_gnt_in),
    .sample_issue(sample_issue),
    .sample_slot(sample_slot),
    .sample_index(sample_index),
    .response_valid(smp_rvalid_in),
    .response_phase(response_phase),
    .derot_valid(derot_valid),
    .derot_gmsk(derot_gmsk),
    .derot_psk(derot_psk),
    .sample_release(smp_release),
    .win(win),
    .mod_field(mod_field),
    .tag(tag),
    .train(train),
    .chest_start(chest_start),
    .chest_req(chest_req),
    .chest_index(chest_index),
    .chest_grant(chest_grant),
    .chest_sample_valid(chest_sample_valid),
    .chest_done(chest_done),
    .mod8(mod8),
    .trellis_start(trellis_start),
    .trellis_req(trl_req),
    .trellis_index(trl_idx),
    .trellis_grant(trl_gnt),
    .trellis_sample_valid(trl_rvalid),
    .trellis_sample(trl_y),
    .samples_done(samples_done),
    .soft_done(soft_done),
    .stat_valid(stat_strobe)
  );

  derot u_derot (
    .clk(clk_core),
    .rst_n(rst_n),
    .in_valid(smp_rvalid_in),
    .in_sample(smp_rdata_in),
    .in_phase(response_phase),
    .out_valid(derot_valid),
    .out_gmsk(derot_gmsk),
    .out_psk(derot_psk)
  );

  chest u_chest (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(chest_start),
    .abort(job_abort_in),
    .win(win),
    .mod_field(mod_field),
    .train(train),
    .read_req(chest_req),
    .read_index(chest_index),
    .read_grant(chest_grant),
    .sample_valid(chest_sample_valid),
    .sample_gmsk(derot_gmsk),
    .sample_psk(derot_psk),
    .done(chest_done),
    .mod8(mod8),
    .tau(tau),
    .energy(energy),
    .taps(taps)
  );

  trellis u_trellis (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .abort(job_abort_in),
    .start(trellis_start),
    .mod8(mod8),
    .taps(taps),
    .train(train),
    .tau(tau),
    .trl_req(trl_req),
    .trl_idx(trl_idx),
    .trl_gnt(trl_gnt),
    .trl_rvalid(trl_rvalid),
    .trl_y(trl_y),
    .samples_done(samples_done),
    .mem_write(trellis_write),
    .mem_address(trellis_address),
    .mem_decisions(trellis_decisions),
    .mem_differences(trellis_differences),
    .done(trellis_done),
    .best_right(best_right),
    .best_left(best_left)
  );

  softout u_softout (
    .clk(clk_core),
    .rst_n(rst_n),
    .abort(job_abort_in),
    .start(trellis_start),
    .mod8(mod8),
    .tag(tag),
    .mem_write(trellis_write),
    .mem_address(trellis_address),
    .mem_decisions(trellis_decisions),
    .mem_differences(trellis_differences),
    .trellis_done(trellis_done),
    .best_right(best_right),
    .best_left(best_left),
    .soft_valid(soft_offer),
    .soft_data(soft_offer_data),
    .soft_last(soft_offer_last),
    .soft_tag(soft_offer_tag),
    .soft_mod(soft_offer_mod),
    .soft_ready(soft_ready_in),
    .done(soft_done),
    .surv_men(surv_men),
    .surv_wen(surv_wen),
    .surv_ren(surv_ren),
    .surv_addr(surv_addr),
    .surv_din(surv_din),
    .surv_dout(surv_dout),
    .mdiff_men(mdiff_men),
    .mdiff_wen(mdiff_wen),
    .mdiff_ren(mdiff_ren),
    .mdiff_addr(mdiff_addr),
    .mdiff_din(mdiff_din),
    .mdiff_dout(mdiff_dout)
  );

  sram_surv u_surv (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .men(surv_men),
    .wen(surv_wen),
    .ren(surv_ren),
    .addr(surv_addr),
    .din(surv_din),
    .dout(surv_dout),
    .bist_en(bist_en),
    .bist_men(bist_surv_men),
    .bist_wen(bist_surv_wen),
    .bist_ren(bist_surv_ren),
    .bist_addr(bist_surv_addr),
    .bist_din(bist_surv_din)
  );

  sram_mdiff u_mdiff (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .men(mdiff_men),
    .wen(mdiff_wen),
    .ren(mdiff_ren),
    .addr(mdiff_addr),
    .din(mdiff_din),
    .dout(mdiff_dout),
    .bist_en(bist_en),
    .bist_men(bist_mdiff_men),
    .bist_wen(bist_mdiff_wen),
    .bist_ren(bist_mdiff_ren),
    .bist_addr(bist_mdiff_addr),
    .bist_din(bist_mdiff_din)
  );

  lane_bist u_lane_bist (
    .clk(clk_core),
    .rst_n(rst_n),
    .bist_en(bist_en),
    .surv_men(bist_surv_men),
    .surv_wen(bist_surv_wen),
    .surv_ren(bist_surv_ren),
    .surv_addr(bist_surv_addr),
    .surv_din(bist_surv_din),
    .surv_dout(surv_dout),
    .mdiff_men(bist_mdiff_men),
    .mdiff_wen(bist_mdiff_wen),
    .mdiff_ren(bist_mdiff_ren),
    .mdiff_addr(bist_mdiff_addr),
    .mdiff_din(bist_mdiff_din),
    .mdiff_dout(mdiff_dout),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_mem(bist_fail_mem),
    .bist_fail_addr(bist_fail_addr)
  );

  // Register the functional outputs; an abort drops the soft value offered in its cycle
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      smp_req <= 1'b0;
      smp_slot <= '0;
      smp_addr <= '0;
      soft_valid <= 1'b0;
      soft_data <= '0;
      soft_last <= 1'b0;
      soft_tag <= '0;
      soft_mod <= 1'b0;
      stat_valid <= 1'b0;
      stat_tag <= '0;
      stat_mod <= 1'b0;
      stat_toa <= '0;
      stat_energy <= '0;
    end else begin
      smp_req <= sample_issue;
      if (sample_issue) begin
        smp_slot <= sample_slot;
        smp_addr <= sample_index;
      end
      soft_valid <= soft_offer && soft_ready_in && !job_abort_in;
      if (soft_offer && soft_ready_in) begin
        soft_data <= soft_offer_data;
        soft_last <= soft_offer_last;
        soft_tag <= soft_offer_tag;
        soft_mod <= soft_offer_mod;
      end
      stat_valid <= stat_strobe;
      if (stat_strobe) begin
        stat_tag <= tag;
        stat_mod <= mod8;
        stat_toa <= tau;
        stat_energy <= energy;
      end
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
