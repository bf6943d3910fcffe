// Memory BIST through the TAP, driven by the access sequence

module bist_tap_tb;

  import tb_report_pkg::*;

  localparam realtime CORE_PERIOD = 9.434;
  localparam realtime FE_PERIOD = 19.231;
  localparam realtime TCK_PERIOD = 50.0;
  localparam int VECTOR_LIMIT = 65536;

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

  // Vectors: trst_n, tms, tdi, expected tdo and tdo_en, where x compares nothing
  logic [4:0] vectors [VECTOR_LIMIT];

  // Play the access sequence, one vector a TCK period
  initial begin
    string vector_file;
    string observed_file;
    int count;
    int observed;
    int compared;
    int mismatches;
    int enable_errors;

    $timeformat(-9, 1, " ns", 12);
    trst_n = 0;
    tms = 1;
    tdi = 0;
    if (!$value$plusargs("svf_vectors=%s", vector_file) || !$value$plusargs("svf_count=%d", count) ||
        !$value$plusargs("svf_observed=%s", observed_file)) begin
      $fatal(1, "+svf_vectors, +svf_count and +svf_observed are needed");
    end
    if (count < 1 || count > VECTOR_LIMIT) begin
      $fatal(1, "%0d vectors, 1 to %0d expected", count, VECTOR_LIMIT);
    end
    $readmemb(vector_file, vectors, 0, count - 1);
    observed = $fopen(observed_file, "w");
    if (observed == 0) begin
      $fatal(1, "cannot write %s", observed_file);
    end

    // Reset the functional domains
    rst_core_n = 0;
    rst_axi_n = 0;
    rst_fe_n = 0;
    repeat (12) @(posedge clk_core);
    #(CORE_PERIOD / 4);
    rst_core_n = 1;
    rst_axi_n = 1;
    rst_fe_n = 1;
    repeat (10) @(posedge clk_core);
    $display("[%0t] BIST_TAP reset released, playing %0d vectors", $time, count);

    // Compare what the TAP presents, then drive the next rise
    compared = 0;
    mismatches = 0;
    enable_errors = 0;
    for (int index = 0; index < count; index++) begin
      @(negedge tck);
      $fwrite(observed, "%b%b\n", tdo, tdo_en);
      if (vectors[index][1] !== 1'bx) begin
        compared++;
        if (tdo !== vectors[index][1]) begin
          mismatches++;
          if (mismatches <= 40) begin
            $display("[%0t] BIST_TAP vector %0d: tdo %b, %b expected", $time, index, tdo, vectors[index][1]);
          end
        end
      end
      if (vectors[index][0] !== 1'bx) begin
        if (tdo_en === vectors[index][0]) begin
          pass();
        end else begin
          enable_errors++;
          if (enable_errors <= 5) begin
            fail($sformatf("vector %0d: tdo_en %b, %b expected", index, tdo_en, vectors[index][0]));
          end
        end
      end
      trst_n = vectors[index][4];
      tms = vectors[index][3];
      tdi = vectors[index][2];
      if (index % 500 == 499) begin
        $display("[%0t] BIST_TAP vector %0d of %0d", $time, index + 1, count);
      end
    end
    @(negedge tck);
    $fclose(observed);
    if (enable_errors > 0) begin
      fail($sformatf("tdo_en differed in %0d vectors", enable_errors));
    end

    $display("[%0t] BIST_TAP played %0d vectors, %0d TDO bits compared, %0d mismatches", $time, count, compared,
             mismatches);
    $display("[%0t] BIST_TAP finished, %0d checks, %0d errors", $time, report::checks, report::errors);
    $finish;
  end

endmodule
