// Burst scheduler

module sched (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 slot_rst_n,
  input  logic [1:0]           desc_push_toggle,
  input  logic [29:0]          desc_wdata,
  output logic [1:0][4:0]      queue_level,
  output logic [1:0]           mismatch_toggle,
  output logic [1:0]           overflow_toggle,
  output logic [1:0]           drop_toggle,
  output logic [1:0][15:0]     drop_count,
  input  logic [1:0][2:0]      slot_full,
  input  logic [1:0][2:0][3:0] slot_num,
  input  logic [1:0][2:0][7:0] slot_win,
  output logic [1:0][2:0]      slot_busy,
  input  logic [1:0]           drop_req,
  input  logic [1:0][3:0]      drop_num,
  output logic [1:0]           drop_ack,
  output logic                 core_idle,
  output logic [3:0]           job_valid,
  input  logic [3:0]           job_ready,
  output logic [1:0][1:0]      job_slot,
  output logic [1:0][2:0]      job_tsc,
  output logic [1:0][1:0]      job_mod,
  output logic [1:0][7:0]      job_win,
  output logic [1:0][3:0]      job_tag,
  output logic                 job_abort,
  input  logic [3:0]           smp_release,
  output logic [1:0]           desc_valid,
  output logic [1:0][29:0]     desc_data,
  output logic [1:0]           desc_empty,
  output logic [1:0]           desc_lane,
  input  logic [1:0]           desc_ready
);

  logic [1:0] carrier_idle;
  logic       slot_run;
  logic       flush;
  logic       flush_last;
  logic       flush_start;
  logic       push_armed;
  logic [1:0] push_seen;
  logic [1:0] push;

  // Flush while either reset holds the slot logic, then until the release passes this synchronizer
  cdc_sync u_slot_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(slot_rst_n),
    .q(slot_run)
  );

  assign flush = !slot_run;
  assign flush_start = flush && !flush_last;

  // Cancel lane jobs once at the start of a flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_last <= 1'b1;
      job_abort <= 1'b0;
    end else begin
      flush_last <= flush;
      job_abort <= flush_start;
    end
  end

  // Detect pushes, taking the toggles as they stand in the first cycle after reset
  assign push = push_armed ? desc_push_toggle ^ push_seen : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_armed <= 1'b0;
      push_seen <= '0;
    end else begin
      push_armed <= 1'b1;
      push_seen <= desc_push_toggle;
    end
  end

  // One scheduler for each carrier
  for (genvar carrier = 0; carrier < 2; carrier++) begin : g_carrier
    sched_carrier u_carrier (
      .clk(clk),
      .rst_n(rst_n),
      .slot_rst_n(slot_rst_n),
      .flush(flush),
      .flush_start(flush_start),
      .push(push[carrier]),
      .push_data(desc_wdata),
      .queue_level(queue_level[carrier]),
      .mismatch_toggle(mismatch_toggle[carrier]),
      .overflow_toggle(overflow_toggle[carrier]),
      .drop_toggle(drop_toggle[carrier]),
      .drop_count(drop_count[carrier]),
      .slot_full(slot_full[carrier]),
      .slot_num(slot_num[carrier]),
      .slot_win(slot_win[carrier]),
      .slot_busy(slot_busy[carrier]),
      .drop_req(drop_req[carrier]),
      .drop_num(drop_num[carrier]),
      .drop_ack(drop_ack[carrier]),
      .carrier_idle(carrier_idle[carrier]),
      .job_valid(job_valid[2 * carrier +: 2]),
      .job_ready(job_ready[2 * carrier +: 2]),
      .job_slot(job_slot[carrier]),
      .job_tsc(job_tsc[carrier]),
      .job_mod(job_mod[carrier]),
      .job_win(job_win[carrier]),
      .job_tag(job_tag[carrier]),
      .smp_release(smp_release[2 * carrier +: 2]),
      .desc_valid(desc_valid[carrier]),
      .desc_data(desc_data[carrier]),
      .desc_empty(desc_empty[carrier]),
      .desc_lane(desc_lane[carrier]),
      .desc_ready(desc_ready[carrier])
    );
  end

  // Both carriers idle, from one register, as the front end synchronizes it. The AND of the two
  // carriers' flags could glitch on its way into clk_fe.
  always_ff @(posedge clk or negedge slot_rst_n) begin
    if (!slot_rst_n) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= &carrier_idle;
    end
  end

endmodule
