// Scan lockup latch

module lockup_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Transparent while the clock is low, so the next tree captures the value launched on this edge.
  sg13g2_dllrq_1 u_cell (
    .D(d),
    .GATE_N(clk),
    .RESET_B(1'b1),
    .Q(q)
  );

endmodule
