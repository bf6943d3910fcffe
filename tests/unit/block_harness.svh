// Whole-block harness of the unit benches

  localparam realtime CORE_PERIOD = 9.434;
  localparam realtime AXI_PERIOD = 2 * CORE_PERIOD;
  localparam realtime FE_PERIOD = 19.231;

  // register map
  localparam logic [15:0] ID = 16'h000;
  localparam logic [15:0] CTRL = 16'h004;
  localparam logic [15:0] WIN0 = 16'h008;
  localparam logic [15:0] WIN1 = 16'h00C;
  localparam logic [15:0] IRQ_STATUS = 16'h010;
  localparam logic [15:0] IRQ_ENABLE = 16'h014;
  localparam logic [15:0] DROPS0 = 16'h018;
  localparam logic [15:0] DROPS1 = 16'h01C;
  localparam logic [15:0] DESC0 = 16'h020;
  localparam logic [15:0] DESC1 = 16'h024;
  localparam logic [15:0] QLEVEL = 16'h028;
  localparam logic [15:0] BLOCKS = 16'h02C;
  localparam logic [15:0] LANE0_STAT = 16'h040;

  localparam logic [31:0] ID_VALUE = 32'h1A3D_0002;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [31:0] IRQ_ALL = 32'h7F;

  // ports
  logic        clk_core = 1'b0;
  logic        clk_axi = 1'b0;
  logic        clk_fe = 1'b0;
  logic        tck = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_axi_n = 1'b0;
  logic        rst_fe_n = 1'b0;
  logic        trst_n = 1'b0;
  logic [1:0]       fe_valid = '0;
  logic [1:0]       fe_first = '0;
  logic [1:0][23:0] fe_data = '0;
  logic        dec_valid;
  logic [63:0] dec_data;
  logic        dec_last;
  logic        dec_ready = 1'b1;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        tdo;
  logic        tdo_en;
  logic [7:0]  scan_out;

  izar_dem dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_axi(clk_axi),
    .rst_axi_n(rst_axi_n),
    .clk_fe(clk_fe),
    .rst_fe_n(rst_fe_n),
    .fe0_valid(fe_valid[0]),
    .fe0_first(fe_first[0]),
    .fe0_data(fe_data[0]),
    .fe1_valid(fe_valid[1]),
    .fe1_first(fe_first[1]),
    .fe1_data(fe_data[1]),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .dec_last(dec_last),
    .dec_ready(dec_ready),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(3'd0),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(4'hF),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(3'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .tck(tck),
    .trst_n(trst_n),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Clocks: clk_axi rises with every second clk_core rise, clk_fe and tck run apart
  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      clk_core = 1'b1;
      clk_axi = !clk_axi;
      #(CORE_PERIOD / 2);
      clk_core = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever #(FE_PERIOD / 2) clk_fe = !clk_fe;
  end

  initial begin
    forever #25 tck = !tck;
  end

  // ---------------------------------------------------------------- results
  int checks = 0;
  int errors = 0;

  initial $timeformat(-9, 1, " ns", 12);

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("[%t] ERROR %s", $realtime, what);
    end
  endfunction

  function automatic void check_equal(string what, logic [63:0] actual, logic [63:0] expected);
    check(actual === expected, $sformatf("%s: %0d (0x%0h), expected %0d (0x%0h)", what, actual, actual, expected,
                                         expected));
  endfunction

  // Print the verdict and the closing line that the unit test runner reads
  task automatic finish_bench(string name);
    if (checks == 0) begin
      check(1'b0, "the bench checked nothing");
    end
    $display("%s: %0d checks, %0d errors", name, checks, errors);
    if (errors == 0) begin
      $display("%s: PASS", name);
    end else begin
      $display("%s: FAIL", name);
    end
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("%s failed", name);
    end
    $finish;
  endtask

  task automatic watchdog(string name, realtime limit);
    #(limit);
    check(1'b0, $sformatf("time-out after %0.0f ns", limit));
    finish_bench(name);
  endtask

  // ---------------------------------------------------------------- resets
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic axi_cycles(int count);
    repeat (count) @(posedge clk_axi);
  endtask

  // Assert every reset, then release them together between clock edges
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_fe_n = 1'b0;
    trst_n = 1'b0;
    core_cycles(12);
    #(CORE_PERIOD / 4);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_fe_n = 1'b1;
    trst_n = 1'b1;
    core_cycles(10);
  endtask

  // ---------------------------------------------------------------- AXI master
  // Requests wait in queues, writes with AW and W presented together. A request keeps its valid high
  // until the master sees its ready, and the next one follows in the next cycle. The master sees each
  // ready ready_delay after the port, which stands for the output path and the wire outside the block.
  typedef struct {
    int          ticket;
    logic [15:0] address;
    logic [31:0] data;
  } request_t;

  typedef struct {
    bit          done;
    logic [1:0]  response;
    logic [31:0] data;
  } result_t;

  realtime ready_delay = 0;
  logic    awready_seen = 1'b0;
  logic    wready_seen = 1'b0;
  logic    arready_seen = 1'b0;

  always @(s_axi_awready) awready_seen <= #(ready_delay) s_axi_awready;
  always @(s_axi_wready) wready_seen <= #(ready_delay) s_axi_wready;
  always @(s_axi_arready) arready_seen <= #(ready_delay) s_axi_arready;

  request_t write_queue[$];
  request_t read_queue[$];
  int       write_open[$];
  int       read_open[$];
  result_t  write_results[int];
  result_t  read_results[int];
  int       write_tickets = 0;
  int       read_tickets = 0;

  // handshakes as the master sees them
  int       addresses_taken = 0;
  int       data_taken = 0;
  int       writes_taken = 0;
  int       reads_taken = 0;
  int       writes_answered = 0;
  int       reads_answered = 0;

  function automatic int post_write(logic [15:0] address, logic [31:0] data);
    request_t request;

    request.ticket = write_tickets++;
    request.address = address;
    request.data = data;
    write_queue.push_back(request);
    return request.ticket;
  endfunction

  function automatic int post_read(logic [15:0] address);
    request_t request;

    request.ticket = read_tickets++;
    request.address = address;
    request.data = '0;
    read_queue.push_back(request);
    return request.ticket;
  endfunction

  // request at the head of each queue, presented
  bit write_active = 1'b0;
  bit address_done = 1'b0;
  bit data_done = 1'b0;
  bit read_active = 1'b0;

  // End every open transfer when the AXI reset falls
  always @(negedge rst_axi_n) begin
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    write_active = 1'b0;
    read_active = 1'b0;
    foreach (write_queue[i]) write_results[write_queue[i].ticket] = '{1'b0, 2'bxx, 'x};
    foreach (write_open[i]) write_results[write_open[i]] = '{1'b0, 2'bxx, 'x};
    foreach (read_queue[i]) read_results[read_queue[i].ticket] = '{1'b0, 2'bxx, 'x};
    foreach (read_open[i]) read_results[read_open[i]] = '{1'b0, 2'bxx, 'x};
    write_queue.delete();
    write_open.delete();
    read_queue.delete();
    read_open.delete();
  end

  // Take handshakes at the edge, then drive 1 ns after it
  always @(posedge clk_axi) begin
    if (rst_axi_n === 1'b1) begin
      if (write_active) begin
        if (!address_done && awready_seen === 1'b1) begin
          address_done = 1'b1;
          addresses_taken++;
        end
        if (!data_done && wready_seen === 1'b1) begin
          data_done = 1'b1;
          data_taken++;
        end
        if (address_done && data_done) begin
          writes_taken++;
          write_open.push_back(write_queue.pop_front().ticket);
          write_active = 1'b0;
        end
      end
      if (read_active && arready_seen === 1'b1) begin
        reads_taken++;
        read_open.push_back(read_queue.pop_front().ticket);
        read_active = 1'b0;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
        if (write_open.size() == 0) begin
          check(1'b0, "axi: write response with no write open");
        end else begin
          write_results[write_open.pop_front()] = '{1'b1, s_axi_bresp, 'x};
          writes_answered++;
        end
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
        if (read_open.size() == 0) begin
          check(1'b0, "axi: read response with no read open");
        end else begin
          read_results[read_open.pop_front()] = '{1'b1, s_axi_rresp, s_axi_rdata};
          reads_answered++;
        end
      end
    end
    #1;
    if (rst_axi_n === 1'b1) begin
      if (!write_active && write_queue.size() > 0) begin
        write_active = 1'b1;
        address_done = 1'b0;
        data_done = 1'b0;
        s_axi_awaddr = write_queue[0].address;
        s_axi_wdata = write_queue[0].data;
      end
      s_axi_awvalid = write_active && !address_done;
      s_axi_wvalid = write_active && !data_done;
      if (!read_active && read_queue.size() > 0) begin
        read_active = 1'b1;
        s_axi_araddr = read_queue[0].address;
      end
      s_axi_arvalid = read_active;
    end
  end

  // With check_ready_edges set, every ready may change only at a rising edge of clk_axi while rst_axi_n
  // is high
  bit      check_ready_edges = 1'b0;
  realtime axi_edge_time = 0;

  always @(posedge clk_axi) axi_edge_time = $realtime;

  always @(s_axi_awready or s_axi_wready or s_axi_arready) begin
    if (check_ready_edges && rst_axi_n === 1'b1 && $realtime != axi_edge_time) begin
      check(1'b0, $sformatf("axi: readies aw %b w %b ar %b changed %0.3f ns after a clk_axi edge, not at one",
                            s_axi_awready, s_axi_wready, s_axi_arready, $realtime - axi_edge_time));
    end
  end

  // Wait for a result, at most limit AXI cycles; a transfer that never ends comes back not done
  int response_limit = 400;

  task automatic wait_write(input int ticket, output result_t result);
    int waited = 0;

    while (!write_results.exists(ticket) && waited < response_limit) begin
      @(posedge clk_axi);
      waited++;
    end
    if (write_results.exists(ticket)) begin
      result = write_results[ticket];
      write_results.delete(ticket);
    end else begin
      result = '{1'b0, 2'bxx, 'x};
    end
  endtask

  task automatic wait_read(input int ticket, output result_t result);
    int waited = 0;

    while (!read_results.exists(ticket) && waited < response_limit) begin
      @(posedge clk_axi);
      waited++;
    end
    if (read_results.exists(ticket)) begin
      result = read_results[ticket];
      read_results.delete(ticket);
    end else begin
      result = '{1'b0, 2'bxx, 'x};
    end
  endtask

  // Give up the transfers that the master still takes as open, after their responses were waited for,
  // so that a lost transfer does not shift the responses of later ones
  function automatic void forget_open();
    foreach (write_open[i]) write_results[write_open[i]] = '{1'b0, 2'bxx, 'x};
    foreach (read_open[i]) read_results[read_open[i]] = '{1'b0, 2'bxx, 'x};
    write_open.delete();
    read_open.delete();
  endfunction

  // Write and read one register, expecting OKAY
  task automatic write_register(logic [15:0] address, logic [31:0] value);
    result_t result;

    wait_write(post_write(address, value), result);
    check(result.done === 1'b1 && result.response === OKAY,
          $sformatf("axi: write of 0x%0h to 0x%03h: done %b, response %b", value, address, result.done,
                    result.response));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    result_t result;

    wait_read(post_read(address), result);
    check(result.done === 1'b1 && result.response === OKAY,
          $sformatf("axi: read of 0x%03h: done %b, response %b", address, result.done, result.response));
    value = result.data;
  endtask

  task automatic expect_register(string what, logic [15:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] value;

    read_register(address, value);
    check_equal(what, 64'(value & mask), 64'(expected & mask));
  endtask

  // ---------------------------------------------------------------- descriptors
  function automatic logic [31:0] descriptor(int number, int position, bit new_block, int slot_a, int slot_b,
                                             int mcs, int ps);
    return {2'b00, 4'(number), 2'(position), new_block, 6'(slot_b), 6'(slot_a), 2'(ps), 4'(mcs), 2'd1, 3'd0};
  endfunction

  // Write a descriptor once its carrier's queue has room
  task automatic write_descriptor(int carrier, logic [31:0] word);
    logic [31:0] level;
    int polls = 0;

    read_register(QLEVEL, level);
    while (level[8 * carrier +: 5] >= 5'd16 && polls < 200) begin
      axi_cycles(50);
      read_register(QLEVEL, level);
      polls++;
    end
    check(level[8 * carrier +: 5] < 5'd16,
          $sformatf("carrier %0d's queue never made room for a descriptor", carrier));
    write_register(carrier == 0 ? DESC0 : DESC1, word);
  endtask

  // ---------------------------------------------------------------- sample streams
  // Inputs change 1 ns after the rising edge of clk_fe
  task automatic fe_beat(int carrier, bit valid, bit first);
    @(posedge clk_fe);
    #1;
    fe_valid[carrier] = valid;
    fe_first[carrier] = first;
    fe_data[carrier] = 24'($urandom);
  endtask

  // A marker and length - 1 valid samples
  task automatic send_burst(int carrier, int length);
    for (int index = 0; index < length; index++) begin
      fe_beat(carrier, 1'b1, index == 0);
    end
    fe_beat(carrier, 1'b0, 1'b0);
  endtask

  // Markers, one every spacing clk_fe cycles
  task automatic send_markers(int carrier, int count, int spacing);
    for (int marker = 0; marker < count; marker++) begin
      fe_beat(carrier, 1'b1, 1'b1);
      if (spacing > 1) begin
        fe_beat(carrier, 1'b0, 1'b0);
        repeat (spacing - 2) @(posedge clk_fe);
      end
    end
    fe_beat(carrier, 1'b0, 1'b0);
  endtask

  task automatic fe_idle(int count);
    repeat (count) @(posedge clk_fe);
  endtask

  // ---------------------------------------------------------------- decoder port
  typedef struct {
    int carrier;
    int slot;
    int mcs;
    int ps;
    int words;
    int nonzero;
    bit last_ok;
  } block_t;

  // marker, mcs, IR slot, carrier and ps; other header bits are 0
  localparam logic [63:0] HEADER_FIELDS = {4'hF, 8'h00, 4'hF, 2'b00, 6'h3F, 3'b000, 1'b1, 2'b00, 2'b11, 32'h0};

  block_t blocks_seen[$];
  block_t block_open;
  bit     in_block = 1'b0;

  // With stall_after_block set, dec_ready falls after the next block's last beat
  bit     stall_after_block = 1'b0;
  bit     stall_now = 1'b0;

  always @(posedge clk_core) begin
    #1;
    if (stall_now) begin
      dec_ready = 1'b0;
      stall_now = 1'b0;
      stall_after_block = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      in_block = 1'b0;
    end else if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
      if (!in_block) begin
        block_open.carrier = int'(dec_data[36]);
        block_open.slot = int'(dec_data[45:40]);
        block_open.mcs = int'(dec_data[51:48]);
        block_open.ps = int'(dec_data[33:32]);
        block_open.words = 0;
        block_open.nonzero = 0;
        block_open.last_ok = 1'b1;
        in_block = 1'b1;
        if (dec_data[63:60] !== 4'hA || dec_last !== 1'b0 || (dec_data & ~HEADER_FIELDS) !== 64'd0) begin
          check(1'b0, $sformatf("dec: header beat %h, dec_last %b", dec_data, dec_last));
        end
      end else begin
        block_open.words++;
        if (dec_data !== 64'd0) begin
          block_open.nonzero++;
        end
        if ((dec_last === 1'b1) != (block_open.words == 184)) begin
          block_open.last_ok = 1'b0;
        end
        if (dec_last === 1'b1 || block_open.words == 184) begin
          blocks_seen.push_back(block_open);
          in_block = 1'b0;
          stall_now = stall_after_block;
          $display("[%t] dec: block of carrier %0d, IR slot %0d, mcs %0d, ps %0d, %0d words, %0d not zero",
                   $realtime, block_open.carrier, block_open.slot, block_open.mcs, block_open.ps, block_open.words,
                   block_open.nonzero);
        end
      end
    end
  end

  // Wait until count blocks have been streamed, at most limit core cycles
  task automatic wait_blocks(int count, int limit);
    for (int waited = 0; waited < limit && blocks_seen.size() < count; waited += 100) begin
      core_cycles(100);
    end
  endtask

  // Compare one streamed block with its expected header; zero asks for zero words too
  function automatic void check_block(string what, block_t block, int carrier, int slot, int mcs, int ps,
                                      bit zero);
    check(block.carrier == carrier && block.slot == slot && block.mcs == mcs && block.ps == ps && block.last_ok &&
          block.words == 184 && (!zero || block.nonzero == 0),
          $sformatf({"%s: carrier %0d slot %0d mcs %0d ps %0d, %0d words (%0d not zero, dec_last %s), ",
                     "expected carrier %0d slot %0d mcs %0d ps %0d%s"},
                    what, block.carrier, block.slot, block.mcs, block.ps, block.words, block.nonzero,
                    block.last_ok ? "right" : "wrong", carrier, slot, mcs, ps, zero ? " and zero words" : ""));
  endfunction
