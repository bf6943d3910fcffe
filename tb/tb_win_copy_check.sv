// Window copy check

module tb_win_copy_check (
  input logic       clk,
  input logic       rst_n,
  input logic       enable_sync,
  input logic [7:0] win_copy
);

  import tb_report_pkg::*;

  logic [7:0] held;
  bit         holding = 0;

  // Each edge reads the values from before it, so the copy seen here must equal the one seen at the
  // previous edge whenever the synchronized enable was high there. A reset between the two edges
  // clears the copy and ends the hold.
  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      holding = 0;
    end else begin
      if (holding && win_copy !== held) begin
        fail($sformatf("window copy: %m changed from %0d to %0d while enable_sync was high", held, win_copy));
      end
      holding = enable_sync === 1'b1;
      held = win_copy;
    end
  end

endmodule

// Watch each front end's window copy. The copy exists only from release 1.2 on, and only in the
// RTL, so the bench script alone builds this file.
bind fe_wr tb_win_copy_check u_win_copy_check (
  .clk(clk),
  .rst_n(rst_n),
  .enable_sync(enable_sync),
  .win_copy(win_copy)
);
