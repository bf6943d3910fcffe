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

endmodule
