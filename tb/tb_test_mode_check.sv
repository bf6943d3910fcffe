// Test mode change check

module tb_test_mode_check #(
  parameter real WINDOW_NS = 50.0,
  parameter real CORE_HALF_NS = 4.717,
  parameter real AXI_HALF_NS = 9.434,
  parameter real FE_HALF_NS = 9.615
) (
  input logic       test_mode,
  input logic       clk_core,
  input logic       clk_axi,
  input logic       clk_fe,
  input logic       rst_core_n,
  input logic [3:0] derot_stage1,
  input logic [3:0] derot_stage2,
  input logic [3:0] derot_out
);

  import tb_report_pkg::*;

  realtime last_edge[3] = '{-1.0e9, -1.0e9, -1.0e9};
  realtime change_time = -1.0e9;
  logic    last_mode = 1'bx;
  string   names[3] = '{"clk_core", "clk_axi", "clk_fe"};
  real     half_periods[3] = '{CORE_HALF_NS, AXI_HALF_NS, FE_HALF_NS};

  // record functional clock edges
  always @(clk_core) begin
    clock_edge(0);
  end

  always @(clk_axi) begin
    clock_edge(1);
  end

  always @(clk_fe) begin
    clock_edge(2);
  end

  // No functional clock may start within one TCK period after test_mode changes, and a clock that
  // stops or starts again leaves no pulse shorter than its half period. The clocks' first values at
  // time 0 are not edges.
  function automatic void clock_edge(int clock);
    if ($realtime == 0) begin
      return;
    end
    assert ($realtime - last_edge[clock] >= 0.99 * half_periods[clock])
    else fail($sformatf("test mode: %s pulse of %0.3f ns", names[clock], $realtime - last_edge[clock]));
    last_edge[clock] = $realtime;
    assert ($realtime - change_time >= WINDOW_NS)
    else fail($sformatf("test mode: %s edge %0.1f ns after test_mode changed to %b", names[clock],
                        $realtime - change_time, test_mode));
  endfunction

  // Each functional clock must be stopped low when test_mode changes. The first value after power-up,
  // from the TAP reset, is not a change.
  always @(test_mode) begin
    if (!$isunknown(last_mode) && test_mode !== last_mode) begin
      change_time = $realtime;
      $display("[%0t] test mode: test_mode %b, last clock edges %0.1f, %0.1f, %0.1f ns before", $time,
               test_mode, $realtime - last_edge[0], $realtime - last_edge[1], $realtime - last_edge[2]);
      assert (!$isunknown(test_mode)) pass();
      else fail($sformatf("test mode: test_mode went from %b to %b", last_mode, test_mode));
      for (int clock = 0; clock < 3; clock++) begin
        assert ($realtime - last_edge[clock] >= WINDOW_NS) pass();
        else fail($sformatf("test mode: test_mode changed to %b %0.1f ns after an edge of %s", test_mode,
                            $realtime - last_edge[clock], names[clock]));
      end
      assert ({clk_core, clk_axi, clk_fe} === 3'b000) pass();
      else fail($sformatf("test mode: test_mode changed to %b with clk_core %b clk_axi %b clk_fe %b", test_mode,
                          clk_core, clk_axi, clk_fe));
    end
    last_mode = test_mode;
  end

  // The access run pulses the core reset in test mode with the clocks stopped, so that the pulse
  // clears a sample in a lane's first derotation stage, where no reset with the clocks running finds
  // one. A pulse that finds no lane derotating tests nothing there, so it fails.
  always @(negedge rst_core_n) begin
    if (test_mode === 1'b1 && clk_core === 1'b0 && $realtime - last_edge[0] >= 1.5 * CORE_HALF_NS) begin
      $display("[%0t] test mode: core reset with the clocks stopped, derotation stages of lanes 3 to 0 %b %b %b",
               $time, derot_stage1, derot_stage2, derot_out);
      assert (derot_stage1 !== 4'b0000) pass();
      else fail("test mode: the core reset with the clocks stopped finds no lane derotating");
    end
  end

endmodule

// Watch the TAP's test_mode register output and the lanes' derotators inside the design. This file
// is built only by the project's own bench script, because a netlist has no such net and the
// sign-off bench drives ports alone.
bind izar_dem tb_test_mode_check #(
  .WINDOW_NS(50.0)
) u_test_mode_check (
  .test_mode(test_mode),
  .clk_core(clk_core),
  .clk_axi(clk_axi),
  .clk_fe(clk_fe),
  .rst_core_n(rst_core_n),
  .derot_stage1({u_lane3.u_derot.stage1_valid, u_lane2.u_derot.stage1_valid, u_lane1.u_derot.stage1_valid,
                 u_lane0.u_derot.stage1_valid}),
  .derot_stage2({u_lane3.u_derot.stage2_valid, u_lane2.u_derot.stage2_valid, u_lane1.u_derot.stage2_valid,
                 u_lane0.u_derot.stage2_valid}),
  .derot_out({u_lane3.u_derot.out_valid, u_lane2.u_derot.out_valid, u_lane1.u_derot.out_valid,
              u_lane0.u_derot.out_valid})
);
