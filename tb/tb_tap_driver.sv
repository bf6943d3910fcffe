// TAP driver

module tb_tap_driver (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  input  logic tdo_en
);

  import tb_report_pkg::*;

  // time of the last rising edge of tck, and of the edges that enter Update-DR and leave Capture-DR
  realtime rise_time = 0;
  realtime update_time = 0;
  realtime capture_time = 0;

  // set when trst_n cuts an operation short; later steps do nothing until resume
  bit aborted = 0;

  initial begin
    tms = 1;
    tdi = 0;
  end

  always @(posedge tck) begin
    rise_time = $realtime;
  end

  // sample what the last rising edge launched, then set the inputs for the next one
  task automatic step(input bit tms_value, input bit tdi_value, output logic tdo_value,
                      output logic tdo_en_value);
    tdo_value = 'x;
    tdo_en_value = 'x;
    if (aborted) begin
      return;
    end
    @(negedge tck);
    if (trst_n !== 1'b1) begin
      aborted = 1;
      return;
    end
    tdo_value = tdo;
    tdo_en_value = tdo_en;
    tms = tms_value;
    tdi = tdi_value;
  endtask

  // leave Test-Logic-Reset after trst_n for Run-Test/Idle
  task automatic resume();
    aborted = 0;
    move(0);
  endtask

  // move without looking at tdo
  task automatic move(input bit tms_value);
    logic unused_tdo;
    logic unused_tdo_en;

    step(tms_value, 1'b0, unused_tdo, unused_tdo_en);
  endtask

  // five ones reach Test-Logic-Reset from any state, then Run-Test/Idle
  task automatic reset_logic();
    repeat (5) move(1);
    move(0);
    move(0);
  endtask

  // requests wait in order for one process, so that the long task below has a single caller
  typedef struct {
    bit instruction;
    int length;
    logic [63:0] data;
  } request_t;

  request_t requests[$];
  logic [63:0] results[int];
  int tickets = 0;
  int served = 0;

  initial begin
    request_t request;
    logic [63:0] data_out;

    forever begin
      @(posedge tck);
      if (requests.size() > 0) begin
        request = requests.pop_front();
        serve_shift(request.instruction, request.length, request.data, data_out);
        results[served] = data_out;
        served++;
      end
    end
  end

  // shift length bits from Run-Test/Idle through the IR or the selected data register
  task automatic shift(input bit instruction, input int length, input logic [63:0] data_in,
                       output logic [63:0] data_out);
    int ticket;

    ticket = tickets++;
    requests.push_back('{instruction, length, data_in});
    while (served <= ticket) begin
      @(posedge tck);
    end
    data_out = results[ticket];
    results.delete(ticket);
  endtask

  task automatic serve_shift(input bit instruction, input int length, input logic [63:0] data_in,
                             output logic [63:0] data_out);
    logic bit_out;
    logic enable;

    data_out = '0;
    move(1);
    if (instruction) begin
      move(1);
    end
    move(0);
    step(0, 1'b0, bit_out, enable);
    if (!aborted) begin
      expect_equal("tap: tdo_en before Shift", 64'(enable), 64'(0));
    end

    // bit i leaves on tdo while tdi bit i goes in
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], bit_out, enable);
      if (i == 0) begin
        capture_time = rise_time;
      end
      data_out[i] = bit_out;
      if (!aborted && enable !== 1'b1) begin
        fail($sformatf("tap: tdo_en %b in Shift, bit %0d", enable, i));
      end
    end

    // Exit1, Update, Run-Test/Idle
    step(1, 1'b0, bit_out, enable);
    if (!aborted) begin
      expect_equal("tap: tdo_en after Shift", 64'(enable), 64'(0));
    end
    move(0);
    update_time = rise_time;
    move(0);
    if (aborted) begin
      data_out = 'x;
    end
  endtask

  // load an instruction and check the captured 0001
  task automatic load_instruction(input logic [3:0] code);
    logic [63:0] captured;

    shift(1, 4, 64'(code), captured);
    if (!aborted) begin
      expect_equal($sformatf("tap: IR capture while loading %b", code), captured[3:0], 4'b0001);
    end
  endtask

  // shift a data register from Run-Test/Idle
  task automatic shift_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    shift(0, length, data_in, data_out);
  endtask

  // measure the selected data register's length: a single 1 shifted in leaves after length bits
  task automatic data_length(output int length);
    logic [63:0] seen;

    shift(0, 64, 64'd1, seen);
    length = -1;
    for (int i = 0; i < 64; i++) begin
      if (seen[i] === 1'b1) begin
        length = i;
      end
    end
    if (length >= 0 && length < 63 && (seen >> (length + 1)) !== 64'd0) begin
      fail($sformatf("tap: data register length unclear, tdo bits %h", seen));
    end
  endtask

endmodule
