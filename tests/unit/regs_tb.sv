// AXI register unit test

module regs_tb;

  logic        clk;
  logic        rst_n;
  logic        core_rst_n;
  logic        awvalid;
  logic        awready;
  logic [15:0] awaddr;
  logic        wvalid;
  logic        wready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        bvalid;
  logic        bready;
  logic [1:0]  bresp;
  logic        arvalid;
  logic        arready;
  logic [15:0] araddr;
  logic        rvalid;
  logic        rready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;
  logic [1:0]  carrier_enable;
  logic [7:0]  win0;
  logic [7:0]  win1;
  logic [1:0]  desc_push_toggle;
  logic [29:0] desc_wdata;
  logic [1:0]  drop_toggle;
  logic [1:0]  mismatch_toggle;
  logic        block_toggle;
  logic [1:0]  overflow_toggle;
  logic [1:0][15:0] drop_count;
  logic [1:0][4:0]  queue_level;
  int               model_blocks = 0;
  logic [15:0]      block_count;

  // The core's block counter, which the register block reads as BLOCKS: the blocks raised since the
  // last core reset
  assign block_count = 16'(model_blocks);
  logic [3:0][31:0] lane_stat;

  // Model state
  logic [31:0] model [logic [15:0]];
  logic [6:0]  model_status;
  logic [31:0] write_addr_queue [$];
  logic [31:0] write_data_queue [$];
  logic [3:0]  write_strb_queue [$];
  logic [1:0]  write_resp_queue [$];
  logic [15:0] read_addr_queue [$];
  logic [31:0] read_data_queue [$];
  logic [1:0]  read_resp_queue [$];
  logic [29:0] desc_queue [2][$];
  logic [1:0]  desc_seen;
  int          ready_percent = 50;
  int          read_ready_percent = 50;
  int          valid_percent = 50;
  int          errors = 0;
  int          checks = 0;
  bit          check_ready_low = 1'b0;
  bit          allow_desc = 1'b1;

  regs dut (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_awaddr(awaddr),
    .s_axi_wvalid(wvalid),
    .s_axi_wready(wready),
    .s_axi_wdata(wdata),
    .s_axi_wstrb(wstrb),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(bready),
    .s_axi_bresp(bresp),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_araddr(araddr),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(rready),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .irq(irq),
    .carrier_enable(carrier_enable),
    .win0(win0),
    .win1(win1),
    .desc_push_toggle(desc_push_toggle),
    .desc_wdata(desc_wdata),
    .drop_toggle(drop_toggle),
    .mismatch_toggle(mismatch_toggle),
    .block_toggle(block_toggle),
    .overflow_toggle(overflow_toggle),
    .drop_count(drop_count),
    .block_count(block_count),
    .queue_level(queue_level),
    .lane_stat(lane_stat)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // Drive and sample just after the falling edge, clear of the design's rising edge
  task automatic tick();
    @(negedge clk);
    #1;
  endtask

  task automatic fail_check(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // Reset the model to the register reset values
  task automatic model_reset();
    model.delete();
    model[16'h000] = 32'h1A3D0002;
    model[16'h004] = 0;
    model[16'h008] = 156;
    model[16'h00C] = 156;
    model[16'h014] = 0;
    model[16'h018] = {16'd0, drop_count[0]};
    model[16'h01C] = {16'd0, drop_count[1]};
    model[16'h020] = 0;
    model[16'h024] = 0;
    model[16'h028] = {19'd0, queue_level[1], 3'd0, queue_level[0]};
    model[16'h02C] = 0;
    for (int lane = 0; lane < 4; lane++) begin
      model[16'h040 + 16'(4 * lane)] = lane_stat[lane];
    end
    model_status = '0;
  endtask

  // Expected outcome of a write
  task automatic model_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             output logic [1:0] resp);
    bit mapped;
    mapped = model.exists(addr) || addr == 16'h010;
    resp = mapped ? 2'b00 : 2'b10;
    if ((addr == 16'h008 && model[16'h004][0]) || (addr == 16'h00C && model[16'h004][1])) begin
      resp = 2'b10;
      return;
    end
    if (!mapped || strb != 4'hF) begin
      return;
    end
    case (addr)
      16'h004: model[addr] = {30'd0, data[1:0]};
      16'h008, 16'h00C: model[addr] = {24'd0, data[7:0]};
      16'h014: model[addr] = {25'd0, data[6:0]};
      16'h010: model_status = model_status & ~data[6:0];
      16'h020: desc_queue[0].push_back(data[29:0]);
      16'h024: desc_queue[1].push_back(data[29:0]);
      default: ;
    endcase
  endtask

  task automatic model_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    if (addr == 16'h010) begin
      data = {25'd0, model_status};
      resp = 2'b00;
    end else if (addr == 16'h02C) begin
      data = {16'd0, 16'(model_blocks)};
      resp = 2'b00;
    end else if (model.exists(addr)) begin
      data = model[addr];
      resp = 2'b00;
    end else begin
      data = 0;
      resp = 2'b10;
    end
  endtask

  function automatic logic [15:0] random_address();
    int pick;
    pick = $urandom_range(99);
    if (pick < 70) begin
      int word;
      word = $urandom_range(19);
      while (!allow_desc && (word == 8 || word == 9)) word = $urandom_range(19);
      return 16'(4 * word);
    end else if (pick < 85) begin
      return 16'($urandom_range(16'h0080));
    end
    return 16'($urandom());
  endfunction

  // Write address channel
  task automatic send_aw(input logic [15:0] addr);
    while ($urandom_range(99) >= valid_percent) tick();
    awvalid = 1'b1;
    awaddr = addr;
    while (!awready) tick();
    tick();
    awvalid = 1'b0;
    awaddr = 16'hxxxx;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strb);
    while ($urandom_range(99) >= valid_percent) tick();
    wvalid = 1'b1;
    wdata = data;
    wstrb = strb;
    while (!wready) tick();
    tick();
    wvalid = 1'b0;
    wdata = 32'hxxxxxxxx;
  endtask

  task automatic send_ar(input logic [15:0] addr);
    while ($urandom_range(99) >= valid_percent) tick();
    arvalid = 1'b1;
    araddr = addr;
    while (!arready) tick();
    tick();
    arvalid = 1'b0;
    araddr = 16'hxxxx;
  endtask

  // Random ready on the response channels
  always begin
    tick();
    bready = ($urandom_range(99) < ready_percent);
    rready = ($urandom_range(99) < ready_percent) && ($urandom_range(99) < read_ready_percent);
  end

  // Check responses in order, sampling each handshake half a cycle before its edge
  always begin
    @(negedge clk);
    #2;
    if (rst_n && bvalid && bready) begin
      checks++;
      if (write_resp_queue.size() == 0) begin
        fail_check("write response without a write");
      end else begin
        automatic logic [1:0] expected = write_resp_queue.pop_front();
        if (bresp !== expected) fail_check($sformatf("bresp %0d, expected %0d", bresp, expected));
      end
    end
    if (rst_n && rvalid && rready) begin
      checks++;
      if (read_data_queue.size() == 0) begin
        fail_check("read response without a read");
      end else begin
        automatic logic [31:0] expected = read_data_queue.pop_front();
        automatic logic [1:0] expected_resp = read_resp_queue.pop_front();
        automatic logic [15:0] addr = read_addr_queue.pop_front();
        if (rdata !== expected || rresp !== expected_resp) begin
          fail_check($sformatf("read %04h gave %08h/%0d, expected %08h/%0d", addr, rdata, rresp, expected,
                               expected_resp));
        end
      end
    end
  end

  // Check descriptor pushes
  always begin
    @(negedge clk);
    #2;
    for (int carrier = 0; carrier < 2; carrier++) begin
      if (core_rst_n && desc_push_toggle[carrier] != desc_seen[carrier]) begin
        checks++;
        if (desc_queue[carrier].size() == 0) begin
          fail_check($sformatf("unexpected descriptor push on carrier %0d", carrier));
        end else begin
          automatic logic [29:0] expected = desc_queue[carrier].pop_front();
          if (desc_wdata !== expected) begin
            fail_check($sformatf("descriptor %08h on carrier %0d, expected %08h", desc_wdata, carrier,
                                 expected));
          end
        end
      end
    end
    desc_seen = desc_push_toggle;
  end

  // Readies stay low while the core is in reset
  always begin
    @(negedge clk);
    #2;
    if (check_ready_low && (awready || wready || arready)) begin
      fail_check("a ready is high during reset");
    end
  end

  // Issue a burst of writes with independent address and data timing
  task automatic write_burst(input int count);
    logic [15:0] addrs [$];
    logic [31:0] datas [$];
    logic [3:0]  strbs [$];
    logic [1:0]  resp;
    for (int index = 0; index < count; index++) begin
      automatic logic [15:0] addr = random_address();
      automatic logic [31:0] data = $urandom();
      automatic logic [3:0] strb = ($urandom_range(9) == 0) ? 4'($urandom()) : 4'hF;
      if (addr == 16'h010) begin
        data = data & 32'h0000_0055;
      end
      addrs.push_back(addr);
      datas.push_back(data);
      strbs.push_back(strb);
      model_write(addr, data, strb, resp);
      write_resp_queue.push_back(resp);
    end
    fork
      begin
        foreach (addrs[index]) send_aw(addrs[index]);
      end
      begin
        foreach (datas[index]) send_w(datas[index], strbs[index]);
      end
    join
    while (!(write_resp_queue.size() == 0)) tick();
    tick();
  endtask

  // Issue a burst of reads of every kind of address
  task automatic read_burst(input int count);
    logic [15:0] addrs [$];
    logic [31:0] data;
    logic [1:0]  resp;
    for (int index = 0; index < count; index++) begin
      automatic logic [15:0] addr = random_address();
      addrs.push_back(addr);
      model_read(addr, data, resp);
      read_addr_queue.push_back(addr);
      read_data_queue.push_back(data);
      read_resp_queue.push_back(resp);
    end
    foreach (addrs[index]) send_ar(addrs[index]);
    while (!(read_data_queue.size() == 0)) tick();
    tick();
  endtask

  // Flip event toggles and record the expected status
  task automatic raise_events(input logic [6:0] events);
    {overflow_toggle, block_toggle, mismatch_toggle, drop_toggle} =
        {overflow_toggle, block_toggle, mismatch_toggle, drop_toggle} ^ events;
    model_status = model_status | events;
    model_blocks += int'(events[4]);
    // An event reaches IRQ_STATUS through the three synchronizer stages and the status register
    repeat (4) tick();
  endtask

  // Read one address and check it at once
  task automatic read_check(input logic [15:0] addr);
    logic [31:0] data;
    logic [1:0]  resp;
    model_read(addr, data, resp);
    read_addr_queue.push_back(addr);
    read_data_queue.push_back(data);
    read_resp_queue.push_back(resp);
    send_ar(addr);
    while (!(read_data_queue.size() == 0)) tick();
    tick();
  endtask

  initial begin
    $display("regs_tb: random AXI4-Lite traffic with random valid and ready");
    rst_n = 1'b0;
    core_rst_n = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    awaddr = '0;
    wdata = '0;
    wstrb = '0;
    araddr = '0;
    drop_toggle = '0;
    mismatch_toggle = '0;
    block_toggle = 1'b0;
    overflow_toggle = '0;
    drop_count[0] = 16'd7;
    drop_count[1] = 16'd9;
    queue_level[0] = 5'd3;
    queue_level[1] = 5'd16;
    lane_stat = {32'h8000_0011, 32'h8000_0022, 32'h0, 32'h83C0_0FFF};
    desc_seen = '0;
    model_reset();
    check_ready_low = 1'b1;
    repeat (4) tick();
    rst_n = 1'b1;
    repeat (3) tick();
    core_rst_n = 1'b1;
    check_ready_low = 1'b0;

    // Mixed traffic at several valid and ready rates
    for (int round = 0; round < 12; round++) begin
      valid_percent = 20 + 7 * round;
      ready_percent = 100 - 7 * round;
      write_burst(24);
      read_burst(24);
      if (round % 3 == 0) begin
        raise_events(7'($urandom()));
        read_check(16'h010);
      end
      $display("round %0d: valid %0d%%, ready %0d%%, %0d checks", round, valid_percent, ready_percent, checks);
    end

    // Interrupt follows status and enable
    ready_percent = 100;
    write_burst(0);
    raise_events(7'b0010000);
    begin
      logic [1:0] resp;
      model_write(16'h014, 32'h10, 4'hF, resp);
      write_resp_queue.push_back(resp);
    end
    fork
      send_aw(16'h014);
      send_w(32'h10, 4'hF);
    join
    while (!(write_resp_queue.size() == 0)) tick();
    repeat (3) tick();
    checks++;
    if (!irq) fail_check("irq low with an enabled status bit set");
    write_resp_queue.push_back(2'b00);
    model_status = model_status & ~7'b0010000;
    fork
      send_aw(16'h010);
      send_w(32'h10, 4'hF);
    join
    while (!(write_resp_queue.size() == 0)) tick();
    repeat (3) tick();
    checks++;
    if (irq) fail_check("irq high after the status was cleared");
    read_check(16'h010);
    $display("interrupt: %0d checks", checks);

    // A write and a read in one cycle while an earlier read response waits: the read returns the old value
    valid_percent = 100;
    begin
      logic [31:0] old_value;
      logic [1:0] resp;
      read_ready_percent = 0;
      model_read(16'h000, old_value, resp);
      read_addr_queue.push_back(16'h000);
      read_data_queue.push_back(old_value);
      read_resp_queue.push_back(resp);
      send_ar(16'h000);
      repeat (3) tick();
      model_read(16'h008, old_value, resp);
      read_addr_queue.push_back(16'h008);
      read_data_queue.push_back(old_value);
      read_resp_queue.push_back(resp);
      model_write(16'h008, 32'h0000_00A5, 4'hF, resp);
      write_resp_queue.push_back(resp);
      fork
        send_aw(16'h008);
        send_w(32'h0000_00A5, 4'hF);
        send_ar(16'h008);
      join
      repeat (6) tick();
      read_ready_percent = 100;
      while (!(read_data_queue.size() == 0 && write_resp_queue.size() == 0)) tick();
      read_ready_percent = 50;
      read_check(16'h008);
    end
    $display("write and read in one cycle: %0d checks", checks);

    // Core reset in mid-traffic: readies fall, responses still complete, descriptors restart
    valid_percent = 60;
    ready_percent = 60;
    allow_desc = 1'b0;
    fork
      write_burst(16);
      begin
        repeat (12) tick();
        @(negedge clk);
        core_rst_n = 1'b0;
        model_blocks = 0;
        drop_toggle = '0;
        mismatch_toggle = '0;
        block_toggle = 1'b0;
        overflow_toggle = '0;

        // The readies fall at a clock edge after the assertion, so a beat may still be taken there
        repeat (2) tick();
        check_ready_low = 1'b1;
        repeat (9) tick();
        check_ready_low = 1'b0;
        core_rst_n = 1'b1;
      end
    join
    allow_desc = 1'b1;
    read_burst(16);
    $display("core reset: %0d checks", checks);

    // An access in the first cycle after the core reset ends
    @(negedge clk);
    core_rst_n = 1'b0;
    model_blocks = 0;
    repeat (2) tick();
    check_ready_low = 1'b1;
    repeat (3) tick();
    check_ready_low = 1'b0;
    core_rst_n = 1'b1;
    read_check(16'h000);
    raise_events(7'b0010000);
    raise_events(7'b0010000);
    read_check(16'h02C);
    write_burst(4);
    $display("first access after core reset: %0d checks", checks);

    // AXI reset returns the registers to their reset values. The slave sees it at a clock edge, so the
    // readies fall at the second or third edge after the assertion
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) tick();
    check_ready_low = 1'b1;
    repeat (3) tick();
    check_ready_low = 1'b0;
    rst_n = 1'b1;
    model_reset();
    for (int word = 0; word < 20; word++) begin
      read_check(16'(4 * word));
    end
    checks++;
    if (carrier_enable != 2'b00 || win0 != 8'd156 || win1 != 8'd156) begin
      fail_check("configuration outputs not at reset values");
    end
    write_burst(30);
    read_burst(30);
    $display("axi reset: %0d checks", checks);

    checks++;
    if (desc_queue[0].size() != 0 || desc_queue[1].size() != 0) begin
      fail_check("descriptor pushes missing");
    end
    $display("regs_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #100000000;
    $display("ERROR: time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
