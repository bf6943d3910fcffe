// Decoder stream sink and checker

module tb_dec_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dec_valid,
  input  logic [63:0] dec_data,
  input  logic        dec_last,
  output logic        dec_ready
);

  import tb_report_pkg::*;

  localparam int WORDS = 184;

  // checks armed after reset
  bit armed = 0;

  // ready percentage
  int ready_percent = 60;

  // dec_ready changes 1 ns after the rising edge, because a change at the edge races the design's flops.
  realtime skew = 1.0;

  // expected beats
  logic [63:0] expected[2][$];

  // beats kept unchecked while recording, dec_last in bit 64
  bit recording = 0;
  logic [64:0] recorded[$];

  // headers seen
  realtime header_times[$];
  int header_carriers[$];
  int header_slots[$];
  int blocks_checked = 0;
  int beats_taken = 0;

  int carrier = 0;
  int word_index = -1;
  int block_number[2] = '{0, 0};
  bit block_bad = 0;

  logic        last_valid;
  logic        last_ready;
  logic [64:0] last_beat;
  realtime     offered_time;

  initial begin
    dec_ready = 0;
  end

  always @(posedge clk) begin
    #(skew);
    dec_ready = ($urandom_range(99) < ready_percent);
  end

  // name differing fields
  function automatic string field_difference(logic [63:0] actual, logic [63:0] wanted);
    string text;

    text = "";
    for (int f = 0; f < 10; f++) begin
      if (actual[6*f+:6] !== wanted[6*f+:6]) begin
        text = {text, $sformatf(" field %0d %0d/%0d", f, $signed(actual[6*f+:6]), $signed(wanted[6*f+:6]))};
      end
    end
    if (actual[63:60] !== wanted[63:60]) begin
      text = {text, $sformatf(" bits 63:60 %h/%h", actual[63:60], wanted[63:60])};
    end
    return text;
  endfunction

  // check each beat
  always @(posedge clk) begin
    if (!armed) begin
      word_index = -1;
    end else if (rst_n !== 1'b1) begin
      if (rst_n === 1'b0 && dec_valid !== 1'b0) begin
        fail($sformatf("dec: dec_valid %b during core reset", dec_valid));
      end
      word_index = -1;
    end else begin
      if (dec_valid !== 1'b0 && dec_valid !== 1'b1) begin
        fail("dec: dec_valid unknown");
      end
      if (last_valid === 1'b1 && last_ready !== 1'b1) begin
        if (dec_valid !== 1'b1 || {dec_last, dec_data} !== last_beat) begin
          fail($sformatf("dec: beat changed before its handshake (valid %b last %b data %h, was %h)",
                         dec_valid, dec_last, dec_data, last_beat));
        end
      end

      if (dec_valid === 1'b1 && !(last_valid === 1'b1 && last_ready !== 1'b1)) begin
        offered_time = $realtime;
      end
      if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
        beats_taken++;
        if (recording) begin
          recorded.push_back({dec_last, dec_data});
        end else if (word_index < 0) begin
          take_header();
        end else begin
          take_word();
        end
      end
    end
    last_valid = dec_valid;
    last_ready = dec_ready;
    last_beat = {dec_last, dec_data};
  end

  task automatic take_header();
    logic [63:0] wanted;

    carrier = int'(dec_data[36]);
    block_bad = 0;
    header_times.push_back(offered_time);
    header_carriers.push_back(carrier);
    header_slots.push_back(int'(dec_data[45:40]));
    $display("[%0t] dec: block %0d of carrier %0d, IR slot %0d, mcs %0d, ps %0d", $time,
             block_number[carrier], carrier, dec_data[45:40], dec_data[51:48], dec_data[33:32]);

    if (dec_data[63:60] !== 4'hA) begin
      fail($sformatf("dec: header expected, got %h", dec_data));
    end
    if (dec_last !== 1'b0) begin
      fail("dec: dec_last on a header beat");
    end
    if (expected[carrier].size() == 0) begin
      fail($sformatf("dec: block of carrier %0d not expected, header %h", carrier, dec_data));
      block_bad = 1;
    end else begin
      wanted = expected[carrier].pop_front();
      if (dec_data !== wanted) begin
        fail($sformatf("dec: carrier %0d block %0d header: expected %h, got %h", carrier,
                       block_number[carrier], wanted, dec_data));
      end else begin
        pass();
      end
    end
    word_index = 0;
  endtask

  task automatic take_word();
    logic [63:0] wanted;

    if (dec_last !== (word_index == WORDS - 1)) begin
      fail($sformatf("dec: carrier %0d block %0d word %0d: dec_last %b", carrier, block_number[carrier],
                     word_index, dec_last));
    end
    if (!block_bad) begin
      if (expected[carrier].size() == 0) begin
        fail($sformatf("dec: carrier %0d block %0d word %0d beyond the expected stream", carrier,
                       block_number[carrier], word_index));
      end else begin
        wanted = expected[carrier].pop_front();
        if (dec_data !== wanted) begin
          fail($sformatf("dec: carrier %0d block %0d word %0d: expected %h, got %h:%s", carrier,
                         block_number[carrier], word_index, wanted, dec_data,
                         field_difference(dec_data, wanted)));
        end else begin
          pass();
        end
      end
    end
    word_index++;
    if (word_index == WORDS || dec_last === 1'b1) begin
      // skip a short block
      if (word_index != WORDS) begin
        if (!block_bad) begin
          for (int i = word_index; i < WORDS && expected[carrier].size() > 0; i++) begin
            expected[carrier].delete(0);
          end
        end
        block_bad = 1;
      end
      if (!block_bad) begin
        blocks_checked++;
      end
      block_number[carrier]++;
      word_index = -1;
    end
  endtask

  // drop expected beats
  function automatic void forget();
    expected[0].delete();
    expected[1].delete();
    block_bad = 1;
  endfunction

  // clear the header record
  function automatic void clear_headers();
    header_times.delete();
    header_carriers.delete();
    header_slots.delete();
  endfunction

  // idle between blocks
  function automatic bit between_blocks();
    return word_index < 0 && dec_valid !== 1'b1;
  endfunction

  // count missing beats
  function automatic int missing();
    return expected[0].size() + expected[1].size();
  endfunction

endmodule
