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

  // edge times
  realtime rise_time = 0;
  realtime update_time = 0;
  realtime capture_time = 0;

  // cut short by trst_n
  bit aborted = 0;

  initial begin
    tms = 1;
    tdi = 0;
  end

  always @(posedge tck) begin
    rise_time = $realtime;
  end

  // sample tdo, set tms and tdi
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

  // go to Run-Test/Idle
  task automatic resume();
    aborted = 0;
    move(0);
  endtask

  // move one state
  task automatic move(input bit tms_value);
    logic unused_tdo;
    logic unused_tdo_en;

    step(tms_value, 1'b0, unused_tdo, unused_tdo_en);
  endtask

  // reset through tms
  task automatic reset_logic();
    repeat (5) move(1);
    move(0);
    move(0);
  endtask

  // Requests are queued for one process so that the long task below is compiled once.
  typedef struct {
    bit instruction;
    int length;
    int pause_after;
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
        serve_shift(request.instruction, request.length, request.pause_after, request.data, data_out);
        results[served] = data_out;
        served++;
      end
    end
  end

  // shift the IR or a DR, with a pause after bit pause_after if that is not negative, or before the
  // first bit if it is -2
  task automatic shift(input bit instruction, input int length, input logic [63:0] data_in,
                       output logic [63:0] data_out, input int pause_after = -1);
    int ticket;

    ticket = tickets++;
    requests.push_back('{instruction, length, pause_after, data_in});
    while (served <= ticket) begin
      @(posedge tck);
    end
    data_out = results[ticket];
    results.delete(ticket);
  endtask

  task automatic serve_shift(input bit instruction, input int length, input int pause_after,
                             input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    logic enable;
    bit pause_tms[4] = '{0, 0, 1, 0};

    data_out = '0;
    move(1);
    if (instruction) begin
      move(1);
    end
    move(0);
    if (pause_after == -2) begin
      // leave Capture through Exit1, then Update with no bits, else Pause and Exit2 into Shift
      step(1, 1'b0, bit_out, enable);
      if (!aborted && enable !== 1'b0) begin
        fail($sformatf("tap: tdo_en %b in Capture", enable));
      end
      if (length == 0) begin
        step(1, 1'b0, bit_out, enable);
        move(0);
        update_time = rise_time;
        move(0);
        return;
      end
      foreach (pause_tms[k]) begin
        step(pause_tms[k], 1'b0, bit_out, enable);
        if (!aborted && enable !== 1'b0) begin
          fail($sformatf("tap: tdo_en %b in a pause before the first bit", enable));
        end
      end
    end else begin
      step(0, 1'b0, bit_out, enable);
      if (!aborted) begin
        expect_equal("tap: tdo_en before Shift", 64'(enable), 64'(0));
      end
    end

    // shift the bits
    for (int i = 0; i < length; i++) begin
      step(i == length - 1 || i == pause_after, data_in[i], bit_out, enable);
      if (i == 0) begin
        capture_time = rise_time;
      end
      data_out[i] = bit_out;
      if (!aborted && enable !== 1'b1) begin
        fail($sformatf("tap: tdo_en %b in Shift, bit %0d", enable, i));
      end

      // Exit1, Pause twice, Exit2, back to Shift
      if (i == pause_after && i < length - 1) begin
        foreach (pause_tms[k]) begin
          step(pause_tms[k], 1'b0, bit_out, enable);
          if (!aborted && enable !== 1'b0) begin
            fail($sformatf("tap: tdo_en %b in a pause after bit %0d", enable, i));
          end
        end
      end
    end

    // update and idle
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

  // load an instruction
  task automatic load_instruction(input logic [3:0] code);
    logic [63:0] captured;

    shift(1, 4, 64'(code), captured);
    if (!aborted) begin
      expect_equal($sformatf("tap: IR capture while loading %b", code), captured[3:0], 4'b0001);
    end
  endtask

  // shift a data register
  task automatic shift_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    shift(0, length, data_in, data_out);
  endtask

  // measure a data register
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
