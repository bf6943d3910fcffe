// Check bound into the trellis

// TERM_UNIT is given on the reader's command line, so that one file serves the proof and its bad run.
bind trellis trellis_term_check #(
  .UNITS(UNITS),
  .STEP_CYCLES(STEP_CYCLES),
  .TERM_UNIT(`TERM_UNIT),
  .TERM_STATE(0)
) u_term_check (.*);
