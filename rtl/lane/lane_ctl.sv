// Lane job and sample control

module lane_ctl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        job_valid,
  input  logic [18:0] job_data,
  input  logic        job_abort,
  output logic        job_permit,

  input  logic        sample_permit,
  output logic        sample_issue,
  output logic [1:0]  sample_slot,
  output logic [7:0]  sample_index,
  input  logic        response_valid,
  output logic [3:0]  response_phase,
  input  logic        derot_valid,
  input  logic [23:0] derot_gmsk,
  input  logic [23:0] derot_psk,
  output logic        sample_release,

  output logic [7:0]  win,
  output logic [1:0]  mod_field,
  output logic [3:0]  tag,
  output logic [25:0] train,

  output logic        chest_start,
  input  logic        chest_req,
  input  logic [7:0]  chest_index,
  output logic        chest_grant,
  output logic        chest_sample_valid,
  input  logic        chest_done,
  input  logic        mod8,

  output logic        trellis_start,
  input  logic        trellis_req,
  input  logic [7:0]  trellis_index,
  output logic        trellis_grant,
  output logic        trellis_sample_valid,
  output logic [23:0] trellis_sample,
  input  logic        samples_done,
  input  logic        soft_done,

  output logic        stat_valid
);

  localparam logic [4:0] OUTSTANDING_LIMIT = 5'd16;

  typedef enum logic [1:0] {
    IDLE,
    ESTIMATE,
    EQUALIZE
  } phase_t;

  phase_t      phase;
  logic        queued;
  logic [18:0] queued_data;
  logic        take_job;
  logic [1:0]  slot;
  logic [2:0]  tsc;
  logic        released;
  logic        soft_finished;

  logic        request;
  logic [4:0]  outstanding;
  logic [3:0]  phases [16];
  logic [3:0]  phase_write;
  logic [3:0]  phase_read;
  logic [15:0] owners;
  logic [3:0]  owner_read;
  logic        owner;

  // Hold the next job. The scheduler offers a lane its next job only after the combiner has taken
  // the other lane's descriptor, which it does only once this lane's last soft value has reached
  // it, so a lane is idle before its next job arrives and one register holds every job
  // (doc/spec.rst, Lane links). The permit is the register's emptiness.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 1'b0;
      queued_data <= '0;
    end else if (job_abort) begin
      queued <= 1'b0;
    end else if (job_valid) begin
      queued <= 1'b1;
      queued_data <= job_data;
    end else if (take_job) begin
      queued <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_permit <= 1'b0;
    end else begin
      job_permit <= job_abort || (!job_valid && (!queued || take_job));
    end
  end

  // A job that arrives while one waits would be lost
  assert property (@(posedge clk) disable iff (!rst_n) !(job_valid && queued && !take_job && !job_abort));

  // Start a job once the responses of an aborted one are drained
  // Clamp the window into the burst's range
  localparam logic [7:0] WIN_SHORTEST = 8'd148;
  localparam logic [7:0] WIN_LONGEST = 8'd170;
  logic [7:0] queued_win;

  assign queued_win = queued_data[11:4];
  assign take_job = phase == IDLE && queued && outstanding == '0 && !job_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      tsc <= '0;
      mod_field <= '0;
      win <= '0;
      tag <= '0;
    end else if (take_job) begin
      {slot, tsc, mod_field, win, tag} <= queued_data;
      if (queued_win < WIN_SHORTEST) begin
        win <= WIN_SHORTEST;
      end else if (queued_win > WIN_LONGEST) begin
        win <= WIN_LONGEST;
      end
    end
  end

  // Sequence estimate and equalization
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      chest_start <= 1'b0;
      trellis_start <= 1'b0;
      stat_valid <= 1'b0;
      sample_release <= 1'b0;
      released <= 1'b0;
      soft_finished <= 1'b0;
    end else begin
      chest_start <= 1'b0;
      trellis_start <= 1'b0;
      stat_valid <= 1'b0;
      sample_release <= 1'b0;
      if (job_abort) begin
        phase <= IDLE;
      end else begin
        case (phase)
          IDLE: begin
            if (take_job) begin
              phase <= ESTIMATE;
              chest_start <= 1'b1;
              released <= 1'b0;
              soft_finished <= 1'b0;
            end
          end
          ESTIMATE: begin
            if (chest_done) begin
              phase <= EQUALIZE;
              stat_valid <= 1'b1;
              trellis_start <= 1'b1;
            end
          end
          default: begin
            if (samples_done) begin
              released <= 1'b1;
              sample_release <= 1'b1;
            end
            if (soft_done) begin
              soft_finished <= 1'b1;
            end
            if ((released || samples_done) && (soft_finished || soft_done)) begin
              phase <= IDLE;
            end
          end
        endcase
      end
    end
  end

  // Training bits of the eight codes, b_0 in bit 0
  always_comb begin
    case (tsc)
      3'd0:    train = 26'h3A443A4;
      3'd1:    train = 26'h3B47BB4;
      3'd2:    train = 26'h1C25DC2;
      3'd3:    train = 26'h1E22DE2;
      3'd4:    train = 26'h3582758;
      3'd5:    train = 26'h1720D72;
      3'd6:    train = 26'h3E51BE5;
      default: train = 26'h0F748F7;
    endcase
  end

  // Issue the requests of the active unit while the link permits and responses have room
  assign request = phase == ESTIMATE ? chest_req : phase == EQUALIZE && trellis_req;
  assign sample_issue = request && sample_permit && outstanding < OUTSTANDING_LIMIT && !job_abort;
  assign sample_slot = slot;
  assign sample_index = phase == ESTIMATE ? chest_index : trellis_index;
  assign chest_grant = sample_issue && phase == ESTIMATE;
  assign trellis_grant = sample_issue && phase == EQUALIZE;

  // Count requests until their derotated response leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (sample_issue && !derot_valid) begin
      outstanding <= outstanding + 1'b1;
    end else if (derot_valid && !sample_issue) begin
      outstanding <= outstanding - 1'b1;
    end
  end

  // Remember the rotation phase n mod 16 and the requester of each outstanding request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 16; index++) begin
        phases[index] <= '0;
        owners[index] <= 1'b0;
      end
      phase_write <= '0;
      phase_read <= '0;
      owner_read <= '0;
    end else begin
      if (sample_issue) begin
        phases[phase_write] <= sample_index[3:0];
        owners[phase_write] <= phase == EQUALIZE;
        phase_write <= phase_write + 1'b1;
      end
      if (response_valid) begin
        phase_read <= phase_read + 1'b1;
      end
      if (derot_valid) begin
        owner_read <= owner_read + 1'b1;
      end
    end
  end

  assign response_phase = phases[phase_read];
  assign owner = owners[owner_read];

  // Return every response to its requester, also after an abort, since the trellis counts its own
  assign chest_sample_valid = derot_valid && !owner;
  assign trellis_sample_valid = derot_valid && owner;
  assign trellis_sample = mod8 ? derot_psk : derot_gmsk;

  // Check that no response arrives unrequested
  assert property (@(posedge clk) disable iff (!rst_n) !(derot_valid && outstanding == '0));

endmodule
