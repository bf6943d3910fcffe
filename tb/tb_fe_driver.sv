// Sample stream driver

module tb_fe_driver (
  input  logic        clk,
  output logic        valid,
  output logic        first,
  output logic [23:0] data
);

  // Inputs change 1 ns after the rising edge, because a change at the edge races the design's flops.
  realtime skew = 1.0;

  // sample count
  int samples_sent = 0;
  bit busy = 0;

  initial begin
    valid = 0;
    first = 0;
    data = 0;
  end

  // drive one cycle
  task automatic beat(input bit valid_value, input bit first_value, input logic [23:0] sample);
    @(posedge clk);
    #(skew);
    valid = valid_value;
    first = first_value;
    data = valid_value ? sample : 24'($urandom);
    if (valid_value) begin
      samples_sent++;
    end
  endtask

  // idle cycles
  task automatic idle(input int cycles);
    repeat (cycles) beat(0, 0, 24'd0);
  endtask

  // send one burst
  task automatic burst(input logic [23:0] samples[$], input int gap_percent);
    while (busy) begin
      @(posedge clk);
    end
    busy = 1;
    foreach (samples[i]) begin
      while ($urandom_range(99) < gap_percent) begin
        beat(0, 0, 24'd0);
      end
      beat(1, i == 0, samples[i]);
    end
    beat(0, 0, 24'd0);
    busy = 0;
  endtask

  // play given cycles
  task automatic play(input logic [25:0] cycles[$]);
    while (busy) begin
      @(posedge clk);
    end
    busy = 1;
    foreach (cycles[i]) begin
      beat(cycles[i][25], cycles[i][24], cycles[i][23:0]);
    end
    beat(0, 0, 24'd0);
    busy = 0;
  endtask

endmodule
