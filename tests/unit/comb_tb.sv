// Combiner, bank and stream-out unit test

`timescale 1ps / 1ps

module comb_tb;

  localparam int PERIOD = 9434;
  localparam int WORDS = 184;
  localparam int LINK_DEPTH = 8;
  localparam int REACTION = 8;

  typedef struct {
    logic [29:0] data;
    logic        empty;
    logic        lane;
  } desc_t;

  typedef struct {
    logic [5:0] value;
    logic       last;
    logic       mod;
  } beat_t;

  typedef struct {
    logic [63:0] data;
    logic        last;
  } out_t;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  abort = 1'b0;

  logic [1:0]            desc_valid = '0;
  logic [1:0][29:0]      desc_data = '0;
  logic [1:0]            desc_empty = '0;
  logic [1:0]            desc_lane = '0;
  logic [1:0]            desc_ready;
  logic [1:0][1:0]       soft_valid = '0;
  logic [1:0][1:0][5:0]  soft_data = '0;
  logic [1:0][1:0]       soft_last = '0;
  logic [1:0][1:0]       soft_mod = '0;
  logic [1:0][1:0]       soft_ready;

  logic [1:0][7:0]       bank_req;
  logic [1:0][9:0]       bank_addr;
  logic [1:0][3:0]       bank_field;
  logic [1:0][5:0]       bank_soft;
  logic [1:0]            bank_clear;
  logic [1:0][7:0]       bank_gnt;
  logic [1:0]            stream_valid;
  logic [1:0][5:0]       stream_slot_a;
  logic [1:0][5:0]       stream_slot_b;
  logic [1:0][3:0]       stream_mcs;
  logic [1:0][1:0]       stream_ps;
  logic [1:0]            stream_done;

  logic [7:0]            read_req;
  logic [9:0]            read_addr;
  logic [7:0]            read_gnt;
  logic [7:0]            read_valid;
  logic [7:0][59:0]      read_data;

  logic                  dec_valid;
  logic [63:0]           dec_data;
  logic                  dec_last;
  logic                  dec_ready = 1'b0;
  logic                  block_toggle;

  desc_t                 desc_queue0 [$];
  desc_t                 desc_queue1 [$];
  beat_t                 pending [4][$];
  beat_t                 link [4][$];
  out_t                  expected0 [$];
  out_t                  expected1 [$];
  int                    store [44][WORDS][10];
  int                    next_lane [2];
  int                    next_num [2];
  int                    lane_percent = 60;
  int                    ready_percent = 70;
  int                    reaction_left = 0;
  int                    stream_carrier = -1;
  int                    stream_beat = 0;
  int                    blocks_seen = 0;
  int                    toggles_seen = 0;
  logic                  block_toggle_seen = 1'b0;
  int                    held_cycles = 0;
  int                    drained = 0;
  int                    errors = 0;
  int                    checks = 0;

  always #(PERIOD / 2) clk = !clk;

  // Two combiners, eight banks, one stream-out
  for (genvar carrier = 0; carrier < 2; carrier++) begin : g_comb
    comb u_comb (
      .clk(clk),
      .rst_n(rst_n),
      .abort(abort),
      .desc_valid(desc_valid[carrier]),
      .desc_data(desc_data[carrier]),
      .desc_empty(desc_empty[carrier]),
      .desc_lane(desc_lane[carrier]),
      .desc_ready(desc_ready[carrier]),
      .soft_valid(soft_valid[carrier]),
      .soft_data(soft_data[carrier]),
      .soft_last(soft_last[carrier]),
      .soft_mod(soft_mod[carrier]),
      .soft_ready(soft_ready[carrier]),
      .bank_req(bank_req[carrier]),
      .bank_addr(bank_addr[carrier]),
      .bank_field(bank_field[carrier]),
      .bank_soft(bank_soft[carrier]),
      .bank_clear(bank_clear[carrier]),
      .bank_gnt(bank_gnt[carrier]),
      .stream_valid(stream_valid[carrier]),
      .stream_slot_a(stream_slot_a[carrier]),
      .stream_slot_b(stream_slot_b[carrier]),
      .stream_mcs(stream_mcs[carrier]),
      .stream_ps(stream_ps[carrier]),
      .stream_done(stream_done[carrier])
    );
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [1:0]  gnt;
    logic        men;
    logic        wen;
    logic        ren;
    logic [9:0]  addr;
    logic [59:0] din;
    logic [63:0] dout;

    bank_rmw u_rmw (
      .clk(clk),
      .rst_n(rst_n),
      .comb_req({bank_req[1][bank], bank_req[0][bank]}),
      .comb_addr(bank_addr),
      .comb_field(bank_field),
      .comb_soft(bank_soft),
      .comb_clear(bank_clear),
      .comb_gnt(gnt),
      .read_req(read_req[bank]),
      .read_addr(read_addr),
      .read_gnt(read_gnt[bank]),
      .read_valid(read_valid[bank]),
      .read_data(read_data[bank]),
      .mem_men(men),
      .mem_wen(wen),
      .mem_ren(ren),
      .mem_addr(addr),
      .mem_din(din),
      .mem_dout(dout[59:0])
    );

    assign bank_gnt[0][bank] = gnt[0];
    assign bank_gnt[1][bank] = gnt[1];

    sram_bank u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(1'b0),
      .men(men),
      .wen(wen),
      .ren(ren),
      .addr(addr),
      .din(din),
      .dout(dout),
      .bist_en(1'b0),
      .bist_men(1'b0),
      .bist_wen(1'b0),
      .bist_ren(1'b0),
      .bist_addr(10'd0),
      .bist_din(64'd0)
    );
  end

  dec_out u_dec (
    .clk(clk),
    .rst_n(rst_n),
    .stream_valid(stream_valid),
    .stream_slot_a(stream_slot_a),
    .stream_slot_b(stream_slot_b),
    .stream_mcs(stream_mcs),
    .stream_ps(stream_ps),
    .stream_done(stream_done),
    .read_req(read_req),
    .read_addr(read_addr),
    .read_gnt(read_gnt),
    .read_valid(read_valid),
    .read_data(read_data),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .dec_last(dec_last),
    .dec_ready(dec_ready),
    .block_toggle(block_toggle)
  );

  function automatic void fail(string message);
    errors++;
    checks++;
    $display("[%0t] ERROR %s", $time, message);
  endfunction

  // Reference store, written from the specification's de-puncturing rule
  function automatic void reference_clear(int slot);
    for (int word = 0; word < WORDS; word++) begin
      for (int field = 0; field < 10; field++) begin
        store[slot][word][field] = 0;
      end
    end
  endfunction

  function automatic void reference_value(int v, int size, int pos, int scheme, int slot_a, int slot_b, int value);
    int header;
    int data;
    int d;
    int slot;
    int m;
    int sum;
    header = size * 42 / 348;
    data = size - header;
    if (v < header) begin
      return;
    end
    d = data * pos + (v - header);
    slot = d % 2 == 0 ? slot_a : slot_b;
    m = 3 * (d / 2) + scheme - 1;
    sum = store[slot][m / 10][m % 10] + value;
    store[slot][m / 10][m % 10] = sum > 31 ? 31 : sum < -31 ? -31 : sum;
  endfunction

  function automatic void expect_beat(int carrier, logic [63:0] data, logic last);
    out_t beat;
    beat.data = data;
    beat.last = last;
    if (carrier == 0) expected0.push_back(beat);
    else expected1.push_back(beat);
  endfunction

  function automatic void reference_stream(int carrier, int slot, int mcs, int scheme);
    logic [63:0] word;
    expect_beat(carrier, {4'hA, 8'd0, 4'(mcs), 2'd0, 6'(slot), 3'd0, 1'(carrier), 2'd0, 2'(scheme), 32'd0}, 1'b0);
    for (int index = 0; index < WORDS; index++) begin
      word = '0;
      for (int field = 0; field < 10; field++) begin
        word[6 * field +: 6] = 6'(store[slot][index][field]);
      end
      expect_beat(carrier, word, index == WORDS - 1);
    end
  endfunction

  // Queue one burst with its descriptor and apply it to the reference
  function automatic void burst(int carrier, int pos, int slot_a, int slot_b, bit dropped, bit mod, int ps, int mcs);
    desc_t desc;
    beat_t beat;
    int size;
    int scheme;
    int lane;
    scheme = ps == 0 ? 1 : ps;
    desc.data = {4'(next_num[carrier]), 2'(pos), pos == 0, 6'(slot_b), 6'(slot_a), 2'(ps), 4'(mcs), 2'd0, 3'd0};
    desc.empty = dropped;
    desc.lane = 1'b0;
    next_num[carrier] = (next_num[carrier] + 1) % 16;
    if (pos == 0) begin
      reference_clear(slot_a);
      reference_clear(slot_b);
    end
    if (!dropped) begin
      lane = next_lane[carrier];
      desc.lane = 1'(lane);
      next_lane[carrier] = 1 - lane;
      size = mod ? 348 : 116;
      for (int v = 0; v < size; v++) begin
        int value;
        value = $urandom_range(0, 9) == 0 ? ($urandom_range(0, 1) ? 31 : -31) : $urandom_range(0, 62) - 31;
        beat.value = 6'(value);
        beat.last = v == size - 1;
        beat.mod = mod;
        pending[2 * carrier + lane].push_back(beat);
        reference_value(v, size, pos, scheme, slot_a, slot_b, value);
      end
    end
    if (pos == 3) begin
      reference_stream(carrier, slot_a, mcs, scheme);
      reference_stream(carrier, slot_b, mcs, scheme);
    end
    if (carrier == 0) desc_queue0.push_back(desc);
    else desc_queue1.push_back(desc);
  endfunction

  function automatic void block(int carrier, int slot_a, int slot_b, int drop_percent);
    int mcs;
    mcs = $urandom_range(0, 15);
    for (int pos = 0; pos < 4; pos++) begin
      burst(carrier, pos, slot_a, slot_b, $urandom_range(0, 99) < drop_percent, $urandom_range(0, 3) != 0,
            $urandom_range(0, 3), mcs);
    end
  endfunction

  // Descriptor sources, registered like the scheduler's outputs
  always @(posedge clk) begin
    if (!rst_n || abort) begin
      desc_valid <= '0;
    end else begin
      for (int carrier = 0; carrier < 2; carrier++) begin
        if (!desc_valid[carrier] || desc_ready[carrier]) begin
          desc_valid[carrier] <= 1'b0;
          if (carrier == 0 ? desc_queue0.size() > 0 : desc_queue1.size() > 0) begin
            desc_t desc;
            if (carrier == 0) desc = desc_queue0.pop_front();
            else desc = desc_queue1.pop_front();
            desc_valid[carrier] <= 1'b1;
            desc_data[carrier] <= desc.data;
            desc_empty[carrier] <= desc.empty;
            desc_lane[carrier] <= desc.lane;
          end
        end
      end
    end
  end

  // Lanes emit into their links at random; the link output is a register
  always @(posedge clk) begin
    if (abort) begin
      for (int lane = 0; lane < 4; lane++) begin
        link[lane].delete();
      end
      soft_valid <= '0;
      reaction_left = REACTION;
    end else if (rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        int carrier;
        int index;
        carrier = lane / 2;
        index = lane % 2;
        if (pending[lane].size() > 0 && link[lane].size() < LINK_DEPTH && $urandom_range(0, 99) < lane_percent) begin
          link[lane].push_back(pending[lane].pop_front());
        end
        if (!soft_valid[carrier][index] || soft_ready[carrier][index]) begin
          soft_valid[carrier][index] <= 1'b0;
          if (link[lane].size() > 0) begin
            beat_t beat;
            beat = link[lane].pop_front();
            soft_valid[carrier][index] <= 1'b1;
            soft_data[carrier][index] <= beat.value;
            soft_last[carrier][index] <= beat.last;
            soft_mod[carrier][index] <= beat.mod;
          end
        end
      end
      if (reaction_left > 0) begin
        reaction_left--;
        if (reaction_left == 0) begin
          for (int lane = 0; lane < 4; lane++) begin
            pending[lane].delete();
          end
        end
      end
    end
  end

  // Count the waits that the ordering rules cause
  always @(posedge clk) begin
    if (rst_n) begin
      if (g_comb[0].u_comb.state == 3'd1 && g_comb[0].u_comb.streaming_slot) held_cycles++;
      for (int index = 0; index < 2; index++) begin
        if (soft_valid[0][index] && soft_ready[0][index] && g_comb[0].u_comb.state == 3'd5) drained++;
        if (soft_valid[1][index] && soft_ready[1][index] && g_comb[1].u_comb.state == 3'd5) drained++;
      end
    end
  end

  // Decoder sink
  always @(posedge clk) begin
    if (rst_n) begin
      dec_ready <= $urandom_range(0, 99) < ready_percent;
      if (block_toggle != block_toggle_seen) begin
        toggles_seen++;
        block_toggle_seen = block_toggle;
      end
      if (dec_valid && dec_ready) begin
        out_t beat;
        checks++;
        if (stream_beat == 0) begin
          if (dec_data[63:60] != 4'hA) begin
            fail($sformatf("expected a header beat, got %h", dec_data));
          end
          stream_carrier = dec_data[36];
        end
        if (stream_carrier == 0 ? expected0.size() == 0 : expected1.size() == 0) begin
          fail($sformatf("beat %h of carrier %0d not expected", dec_data, stream_carrier));
        end else begin
          if (stream_carrier == 0) beat = expected0.pop_front();
          else beat = expected1.pop_front();
          if (dec_data !== beat.data || dec_last !== beat.last) begin
            fail($sformatf("carrier %0d beat %0d: got %h last %b, expected %h last %b", stream_carrier, stream_beat,
                           dec_data, dec_last, beat.data, beat.last));
          end
        end
        stream_beat = stream_beat == WORDS ? 0 : stream_beat + 1;
        if (stream_beat == 0) begin
          blocks_seen++;
        end
      end
    end
  end

  task automatic wait_drained(int limit);
    int cycles;
    cycles = 0;
    while ((expected0.size() + expected1.size() + desc_queue0.size() + desc_queue1.size() != 0
            || stream_valid != 2'b00 || g_comb[0].u_comb.state != 3'd0 || g_comb[1].u_comb.state != 3'd0)
           && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles == limit) begin
      fail($sformatf("not drained after %0d cycles: %0d and %0d beats expected", limit, expected0.size(), expected1.size()));
    end
  endtask

  initial begin
    int pairs0 [3][2];
    int pairs1 [3][2];
    pairs0 = '{'{0, 1}, '{2, 3}, '{4, 5}};
    pairs1 = '{'{40, 41}, '{42, 43}, '{43, 42}};
    next_lane = '{0, 0};
    next_num = '{0, 0};
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    $display("comb_tb: both carriers, random drops, lanes and decoder ready");
    for (int count = 0; count < 6; count++) begin
      int pick;
      pick = $urandom_range(0, 2);
      block(0, pairs0[pick][0], pairs0[pick][1], 15);
      pick = $urandom_range(0, 2);
      block(1, pairs1[pick][0], pairs1[pick][1], 15);
    end
    wait_drained(400000);

    $display("comb_tb: a new block reuses the slots while the decoder holds the stream-out");
    ready_percent = 0;
    block(0, 2, 3, 0);
    block(0, 2, 3, 0);
    block(1, 42, 43, 0);
    repeat (9000) @(posedge clk);
    ready_percent = 70;
    wait_drained(200000);

    checks++;
    if (held_cycles == 0) begin
      fail("the clear of a reused slot never waited for the stream-out");
    end

    $display("comb_tb: dropped bursts still clear and stream, a block of four drops streams zeros");
    block(0, 0, 1, 0);
    burst(0, 0, 0, 1, 1'b1, 1'b1, 2, 5);
    burst(0, 1, 0, 1, 1'b0, 1'b1, 2, 5);
    burst(0, 2, 0, 1, 1'b0, 1'b0, 3, 5);
    burst(0, 3, 0, 1, 1'b1, 1'b1, 0, 5);
    for (int pos = 0; pos < 4; pos++) begin
      burst(1, pos, 40, 41, 1'b1, 1'b1, 1, 7);
    end
    wait_drained(100000);

    $display("comb_tb: front-end reset in mid-burst, values still in flight");
    burst(0, 0, 4, 5, 1'b0, 1'b1, 1, 9);
    burst(0, 1, 4, 5, 1'b0, 1'b1, 1, 9);
    wait (g_comb[0].u_comb.state == 3'd3 && g_comb[0].u_comb.pos == 2'd1 && g_comb[0].u_comb.value_index > 9'd40);
    @(posedge clk);
    abort <= 1'b1;
    @(posedge clk);
    abort <= 1'b0;
    desc_queue0.delete();
    desc_queue1.delete();
    next_lane = '{0, 0};
    next_num = '{0, 0};
    repeat (100) @(posedge clk);
    for (int count = 0; count < 3; count++) begin
      block(0, 4, 5, 0);
      block(1, 40, 41, 10);
    end
    wait_drained(200000);
    repeat (4) @(posedge clk);

    checks++;
    if (drained == 0) begin
      fail("no value of a cancelled burst reached the combiner after the reset");
    end
    checks++;
    if (toggles_seen != blocks_seen) begin
      fail($sformatf("%0d block toggles for %0d blocks", toggles_seen, blocks_seen));
    end
    $display("comb_tb: %0d blocks streamed, %0d cycles held for the stream-out, %0d stale values drained, %0d checks",
             blocks_seen, held_cycles, drained, checks);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("comb_tb failed");
    end
    $finish;
  end

  initial begin
    #(64'd20_000_000_000);
    $error("comb_tb: time-out");
    $finish;
  end

endmodule
