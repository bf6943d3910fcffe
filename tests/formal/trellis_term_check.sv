// Branch term check for the trellis

module trellis_term_check #(
  parameter int UNITS = 3,
  parameter int STEP_CYCLES = 22,
  parameter int TERM_UNIT = 2,
  parameter int TERM_STATE = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic [4:0] issue_cycle,
  input logic [6:0] issue_base,
  input logic [6:0] fetch_base,
  input logic [6:0] partial_base,
  input logic [6:0] residual_base,
  input logic [6:0] error_base,
  input logic [6:0] branch_base,
  input logic [6:0] sum_base
);

  localparam logic [6:0] LAST_BASE = 7'(UNITS * (STEP_CYCLES - 1));

  function automatic logic base_ok(input logic [6:0] base);
    return base % 7'(UNITS) == 7'd0 && base <= LAST_BASE;
  endfunction

  logic [6:0] branch;
  logic       term;
  logic       term_stuck;

  // Start in reset, with every input free after it
  // The reader takes neither an initial assumption nor $initstate, so a flop marks the first clock edge.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Form the term with and without bit 6
  always_comb begin
    branch = sum_base + 7'(TERM_UNIT);
    term = branch[2:0] == 3'(TERM_STATE) && !branch[6];
    term_stuck = branch[2:0] == 3'(TERM_STATE);
  end

  // Hold the issue counters and every stage's base to the step's schedule
  // The term alone is not inductive, so these close the induction. Each base copies the one before a cycle later.
  always_comb begin
    issue_schedule: assert (issue_cycle <= 5'(STEP_CYCLES - 1) && issue_base == 7'(UNITS) * 7'(issue_cycle));
    fetch_schedule: assert (base_ok(fetch_base));
    partial_schedule: assert (base_ok(partial_base));
    residual_schedule: assert (base_ok(residual_base));
    error_schedule: assert (base_ok(error_base));
    branch_schedule: assert (base_ok(branch_base));
    sum_schedule: assert (base_ok(sum_base));
  end

  // Compare the term with its mutant
  always_comb begin
    term_unchanged: assert (term == term_stuck);
  end

endmodule
