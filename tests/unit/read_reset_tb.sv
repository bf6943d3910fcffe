// AXI reads across a core reset

`timescale 1ns / 1ps

`include "../../tb/tb_report_pkg.sv"

module read_reset_tb;

  import tb_report_pkg::*;

  localparam realtime AXI_PERIOD = 18.868;
  localparam realtime CORE_PERIOD = AXI_PERIOD / 2;
  localparam logic [1:0] OKAY = 2'b00;

  // In a layout each bit of a core register sees the reset's assertion with its own delay. The bench
  // clears the bits of LATE_BITS this long after the others, so that a clk_axi edge can find a
  // register half cleared.
  localparam realtime LATE_DELAY = 4.0;
  localparam logic [31:0] LATE_BITS = 32'hA5A5_A5A5;

  // rst_core_n falls this long after the edge that performs the read, from FIRST_OFFSET to
  // LAST_OFFSET in 1 ns steps. The quarter keeps every assertion off the clock edges.
  localparam int FIRST_OFFSET = -37;
  localparam int LAST_OFFSET = 100;

  typedef struct {
    string name;
    logic [15:0] address;
    logic [31:0] value;
    bit core;
  } register_t;

  // Core registers first, in the order of the core's words below, then registers of the slave
  register_t registers[12] = '{
    '{"DROPS0", 16'h018, 32'h0000_00FF, 1'b1},
    '{"DROPS1", 16'h01C, 32'h0000_0F0F, 1'b1},
    '{"QLEVEL", 16'h028, 32'h0000_0D17, 1'b1},
    '{"BLOCKS", 16'h02C, 32'h0000_3CC3, 1'b1},
    '{"LANE0_STAT", 16'h040, 32'h83FF_FFFF, 1'b1},
    '{"LANE1_STAT", 16'h044, 32'h8000_00FF, 1'b1},
    '{"LANE2_STAT", 16'h048, 32'h03C0_0F0F, 1'b1},
    '{"LANE3_STAT", 16'h04C, 32'h8255_5A5A, 1'b1},
    '{"ID", 16'h000, 32'h1A3D_0002, 1'b0},
    '{"CTRL", 16'h004, 32'h0000_0003, 1'b0},
    '{"WIN0", 16'h008, 32'h0000_00A0, 1'b0},
    '{"IRQ_ENABLE", 16'h014, 32'h0000_0055, 1'b0}
  };
  localparam int CORE_REGISTERS = 8;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [15:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b1;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [15:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b1;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;
  logic [1:0]  carrier_enable;
  logic [7:0]  win0;
  logic [7:0]  win1;
  logic [1:0]  desc_push_toggle;
  logic [29:0] desc_wdata;
  logic [1:0][15:0] drop_count;
  logic [15:0]      block_count;
  logic [1:0][4:0]  queue_level;
  logic [3:0][31:0] lane_stat;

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
    .drop_toggle(2'b00),
    .mismatch_toggle(2'b00),
    .block_toggle(1'b0),
    .overflow_toggle(2'b00),
    .drop_count(drop_count),
    .block_count(block_count),
    .queue_level(queue_level),
    .lane_stat(lane_stat)
  );

  initial begin
    forever #(AXI_PERIOD / 2) clk = !clk;
  end

  // ---------------------------------------------------------------- core registers
  // The early bits clear as rst_core_n falls, the late bits LATE_DELAY after it
  logic [31:0] early[CORE_REGISTERS] = '{default: '0};
  logic [31:0] late[CORE_REGISTERS] = '{default: '0};
  logic        late_rst_n = 1'b0;

  always @(negedge core_rst_n) begin
    foreach (early[index]) begin
      early[index] = '0;
    end
    late_rst_n <= #(LATE_DELAY) 1'b0;
  end

  always @(posedge core_rst_n) begin
    late_rst_n = 1'b1;
  end

  always @(negedge late_rst_n) begin
    foreach (late[index]) begin
      late[index] = '0;
    end
  end

  assign drop_count[0] = 16'(early[0] | late[0]);
  assign drop_count[1] = 16'(early[1] | late[1]);
  assign queue_level[0] = 5'(early[2] | late[2]);
  assign queue_level[1] = 5'((early[2] | late[2]) >> 8);
  assign block_count = 16'(early[3] | late[3]);
  assign lane_stat[0] = early[4] | late[4];
  assign lane_stat[1] = early[5] | late[5];
  assign lane_stat[2] = early[6] | late[6];
  assign lane_stat[3] = early[7] | late[7];

  function automatic logic [31:0] core_word(int index);
    return early[index] | late[index];
  endfunction

  // load the counts that the core has reached again since its last reset
  task automatic load_core();
    for (int index = 0; index < CORE_REGISTERS; index++) begin
      early[index] = registers[index].value & ~LATE_BITS;
      late[index] = registers[index].value & LATE_BITS;
    end
  endtask

  // ---------------------------------------------------------------- AXI master
  // Inputs change 1 ns after a rising edge. A handshake is seen at the falling edge before the rising
  // edge that takes it, where the slave's outputs are settled.
  task automatic write_register(logic [15:0] address, logic [31:0] value);
    bit address_taken = 1'b0;
    bit data_taken = 1'b0;
    int waited = 0;

    @(posedge clk);
    #(1.0);
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = value;
    wstrb = 4'hF;
    while ((awvalid || wvalid) && waited < 20) begin
      @(negedge clk);
      address_taken = awvalid && awready === 1'b1;
      data_taken = wvalid && wready === 1'b1;
      @(posedge clk);
      #(1.0);
      if (address_taken) begin
        awvalid = 1'b0;
      end
      if (data_taken) begin
        wvalid = 1'b0;
      end
      waited++;
    end
    waited = 0;
    while (bvalid !== 1'b1 && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (bvalid === 1'b1) begin
      expect_equal($sformatf("write of 0x%03h: response", address), 64'(bresp), 64'(OKAY));
    end else begin
      fail($sformatf("write of 0x%03h never answered", address));
    end
    @(posedge clk);
  endtask

  // Read once. handshake gives the rising edge that takes the address, answer_edges the edges from
  // it to the one that takes the answer, and sampled the core's word at the edge after the
  // handshake, which is the one that performs the read of an idle slave.
  task automatic read_register(int index, output logic [31:0] data, output logic [1:0] response,
                               output bit answered, output realtime handshake, output int answer_edges,
                               output logic [31:0] sampled);
    register_t register;
    int waited = 0;
    bit taken = 1'b0;

    register = registers[index];

    answered = 1'b0;
    answer_edges = 0;
    sampled = 'x;
    @(posedge clk);
    #(1.0);
    arvalid = 1'b1;
    araddr = register.address;
    while (!taken && waited < 20) begin
      @(negedge clk);
      taken = arready === 1'b1;
      @(posedge clk);
      waited++;
    end
    handshake = $realtime;
    #(1.0);
    arvalid = 1'b0;
    if (!taken) begin
      fail($sformatf("read of %s: address never taken", register.name));
      return;
    end
    while (!answered && answer_edges < 20) begin
      @(negedge clk);
      if (rvalid === 1'b1) begin
        answered = 1'b1;
        data = rdata;
        response = rresp;
      end
      @(posedge clk);
      answer_edges++;
      if (answer_edges == 1 && register.core) begin
        sampled = core_word(index);
      end
    end
  endtask

  // ---------------------------------------------------------------- trials
  int mixtures_sampled[12] = '{default: 0};
  int answered_value[12] = '{default: 0};
  int answered_zero[12] = '{default: 0};
  int latency = -1;

  // Read a register with rst_core_n asserted offset ns after the edge that performs the read, and
  // released 3 to 20 core cycles later
  task automatic trial(int index, realtime offset, int hold_cycles);
    register_t register;
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    realtime handshake;
    int answer_edges;
    logic [31:0] sampled;
    string name;
    int waited;
    realtime planned;

    register = registers[index];
    name = $sformatf("%s, rst_core_n %0.2f ns after the edge that performs the read", register.name, offset);
    load_core();
    fork
      read_register(index, data, response, answered, handshake, answer_edges, sampled);
      begin
        // the address is presented 1 ns after an edge and taken at the next one
        @(posedge clk);
        planned = $realtime + AXI_PERIOD;
        #(2 * AXI_PERIOD + offset);
        core_rst_n = 1'b0;
        #(hold_cycles * CORE_PERIOD + 0.3 * CORE_PERIOD);
        core_rst_n = 1'b1;
      end
    join
    if (handshake < planned - 0.01 || handshake > planned + 0.01) begin
      fail($sformatf("%s: address taken at %0t, planned for %0t", name, handshake, planned));
    end
    if (!answered) begin
      fail($sformatf("%s: read never answered", name));
    end else begin
      expect_equal($sformatf("%s: response", name), 64'(response), 64'(OKAY));
      if (!register.core) begin
        expect_equal($sformatf("%s: data", name), 64'(data), 64'(register.value));
      end else if (data !== register.value && data !== 32'd0) begin
        fail($sformatf("%s: answered 0x%08h, neither the value before the reset 0x%08h nor 0", name, data,
                       register.value));
      end else if (data !== 32'd0 && offset < AXI_PERIOD) begin
        // The slave sees a reset asserted before the edge after the sample within the five edges
        fail($sformatf("%s: answered the value before the reset 0x%08h, where the reset came before the next edge",
                       name, data));
      end else begin
        pass();
        if (data === 32'd0) begin
          answered_zero[index]++;
        end else begin
          answered_value[index]++;
        end
      end
      if (latency < 0) begin
        latency = answer_edges;
      end
    end
    if (register.core && sampled !== register.value && sampled !== 32'd0) begin
      mixtures_sampled[index]++;
    end

    // wait for the slave to take reads again
    waited = 0;
    while (arready !== 1'b1 && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (arready !== 1'b1) begin
      fail($sformatf("%s: arready low %0d cycles after the core reset", name, waited));
    end
    repeat (2) @(posedge clk);
  endtask

  // Read without a reset, which must answer the value
  task automatic plain_read(int index, string when);
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    realtime handshake;
    int answer_edges;
    logic [31:0] sampled;

    load_core();
    read_register(index, data, response, answered, handshake, answer_edges, sampled);
    if (!answered) begin
      fail($sformatf("%s %s: read never answered", registers[index].name, when));
    end else begin
      expect_equal($sformatf("%s %s: response", registers[index].name, when), 64'(response), 64'(OKAY));
      expect_equal($sformatf("%s %s: data", registers[index].name, when), 64'(data), 64'(registers[index].value));
    end
  endtask

  initial begin
    #(5_000_000);
    fail("time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    int trials;

    $timeformat(-9, 3, " ns", 14);
    $display("read_reset_tb: reads across rst_core_n, bits 0x%08h of the core's registers cleared %0.1f ns late",
             LATE_BITS, LATE_DELAY);

    // reset, then set the slave's registers
    trials = 0;
    repeat (4) @(posedge clk);
    #(1.0);
    rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (6) @(posedge clk);
    write_register(16'h008, registers[10].value);
    write_register(16'h004, registers[9].value);
    write_register(16'h014, registers[11].value);
    foreach (registers[index]) begin
      plain_read(index, "before the core resets");
    end

    // sweep the reset over each register's read
    foreach (registers[index]) begin
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        trial(index, offset + 0.25, 3 + (offset - FIRST_OFFSET) % 18);
        trials++;
      end
      plain_read(index, "after the core resets");
      if (registers[index].core) begin
        $display("read_reset_tb: %s: %0d answers of the value before the reset, %0d of 0, %0d reads sampled a half-cleared word",
                 registers[index].name, answered_value[index], answered_zero[index], mixtures_sampled[index]);

        // The sweep must have put a half-cleared word at the sampling edge, or it proves nothing
        if (mixtures_sampled[index] == 0) begin
          fail($sformatf("%s: no read found a half-cleared word at the edge that performs it",
                         registers[index].name));
        end else begin
          pass();
        end
      end
    end
    $display("read_reset_tb: %0d trials, rvalid rises %0d edges after the address handshake", trials, latency - 1);

    $display("read_reset_tb: %0d checks, %0d errors", report::checks, report::errors);
    $display("%0d passed, %0d failed", report::checks - report::errors, report::errors);
    if (report::errors != 0) begin
      $error("read_reset_tb failed");
    end
    $finish;
  end

endmodule
