// Memory BIST through the TAP

module bist_tap_tb;

  import tb_report_pkg::*;

  // TAP instructions
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1001;
  localparam logic [3:0] MBIST_STATUS = 4'b1010;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A3D_E001;

  localparam realtime CORE_PERIOD = 9.434;
  localparam realtime FE_PERIOD = 19.231;
  localparam realtime TCK_PERIOD = 50.0;
  localparam int POLL_LIMIT_CYCLES = 30000;

  // ports
  logic        clk_core;
  logic        rst_core_n;
  logic        clk_axi;
  logic        rst_axi_n;
  logic        clk_fe;
  logic        rst_fe_n;
  logic        fe0_valid;
  logic        fe0_first;
  logic [23:0] fe0_data;
  logic        fe1_valid;
  logic        fe1_first;
  logic [23:0] fe1_data;
  logic        dec_valid;
  logic [63:0] dec_data;
  logic        dec_last;
  logic        dec_ready;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        tdo_en;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  izar_dem dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_axi(clk_axi),
    .rst_axi_n(rst_axi_n),
    .clk_fe(clk_fe),
    .rst_fe_n(rst_fe_n),
    .fe0_valid(fe0_valid),
    .fe0_first(fe0_first),
    .fe0_data(fe0_data),
    .fe1_valid(fe1_valid),
    .fe1_first(fe1_first),
    .fe1_data(fe1_data),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .dec_last(dec_last),
    .dec_ready(dec_ready),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  tb_tap_driver u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en)
  );

  // Core and AXI clocks
  initial begin
    clk_core = 0;
    clk_axi = 0;
    forever begin
      #(CORE_PERIOD / 2);
      clk_core = 1;
      clk_axi = ~clk_axi;
      #(CORE_PERIOD / 2);
      clk_core = 0;
    end
  end

  // Front-end clock and TCK, off the core clock's edges
  initial begin
    clk_fe = 0;
    #3.1;
    forever begin
      #(FE_PERIOD / 2);
      clk_fe = ~clk_fe;
    end
  end

  initial begin
    tck = 0;
    #7.3;
    forever begin
      #(TCK_PERIOD / 2);
      tck = ~tck;
    end
  end

  // Quiet functional and scan inputs
  initial begin
    fe0_valid = 0;
    fe0_first = 0;
    fe0_data = '0;
    fe1_valid = 0;
    fe1_first = 0;
    fe1_data = '0;
    dec_ready = 1;
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1;
    scan_en = 0;
    scan_in = '0;
  end

  // Run the BIST and read its status through the TAP
  initial begin
    logic [63:0] data;
    logic [16:0] status;
    realtime started;
    int polls;
    int cycles;

    $timeformat(-9, 1, " ns", 12);

    // Reset every domain
    rst_core_n = 0;
    rst_axi_n = 0;
    rst_fe_n = 0;
    trst_n = 0;
    repeat (12) @(posedge clk_core);
    #(CORE_PERIOD / 4);
    rst_core_n = 1;
    rst_axi_n = 1;
    rst_fe_n = 1;
    trst_n = 1;
    u_tap.resume();
    repeat (10) @(posedge clk_core);
    $display("[%0t] BIST_TAP reset released", $time);

    // Read IDCODE, which trst_n selects
    u_tap.shift_data(32, 64'd0, data);
    $display("[%0t] BIST_TAP idcode %h", $time, data[31:0]);
    expect_equal("tap: IDCODE", data[31:0], IDCODE_VALUE);

    // Start the run
    u_tap.load_instruction(MBIST_CTRL);
    u_tap.shift_data(1, 64'd1, data);
    started = u_tap.update_time;
    $display("[%0t] BIST_TAP started", $time);

    // Poll done, then read the whole status
    u_tap.load_instruction(MBIST_STATUS);
    polls = 0;
    data = '0;
    while (data[0] !== 1'b1 && $realtime - started < POLL_LIMIT_CYCLES * CORE_PERIOD) begin
      u_tap.shift_data(1, 64'd0, data);
      polls++;
      if (polls % 50 == 0) begin
        $display("[%0t] BIST_TAP poll %0d, done %b", $time, polls, data[0]);
      end
    end
    cycles = int'((u_tap.capture_time - started) / CORE_PERIOD + 0.999);
    u_tap.shift_data(17, 64'd0, data);
    status = data[16:0];
    $display("[%0t] BIST_TAP status done %b fail %b macro %0d address %0d cycles %0d polls %0d", $time, status[0],
             status[1], status[6:2], status[16:7], cycles, polls);

    // Clear bist_en; the result must stay
    u_tap.load_instruction(MBIST_CTRL);
    u_tap.shift_data(1, 64'd0, data);
    u_tap.load_instruction(MBIST_STATUS);
    u_tap.shift_data(17, 64'd0, data);
    $display("[%0t] BIST_TAP held done %b fail %b macro %0d address %0d", $time, data[0], data[1], data[6:2],
             data[16:7]);

    $display("[%0t] BIST_TAP finished, %0d checks, %0d errors", $time, report::checks, report::errors);
    $finish;
  end

endmodule
