// Burst buffer read unit test

`timescale 1ps / 1ps

module buf_rd_tb;

  localparam int CORE_HALF = 4717;
  localparam int FE_HALF = 9616;
  localparam int READS = 3000;

  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  // Port A
  logic        write_men = 1'b0;
  logic [8:0]  write_addr = '0;
  logic [23:0] write_data = '0;

  // Port B and BIST
  logic        read_men;
  logic [8:0]  read_addr;
  logic [31:0] dout;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [31:0] bist_din = '0;

  // Lane side
  logic [1:0]      smp_req;
  logic [1:0][1:0] smp_slot;
  logic [1:0][7:0] smp_addr;
  logic [1:0]      smp_gnt;
  logic [1:0]      smp_rvalid;
  logic [23:0]     smp_rdata;

  int errors = 0;
  int checks = 0;

  sram_buf u_buf (
    .clk_fe(clk_fe),
    .clk_core(clk_core),
    .rst_core_n(rst_n),
    .test_mode(test_mode),
    .write_men(write_men),
    .write_addr(write_addr),
    .write_data(write_data),
    .read_men(read_men),
    .read_addr(read_addr),
    .dout(dout),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din)
  );

  buf_rd dut (
    .clk(clk_core),
    .rst_n(rst_n),
    .smp_req(smp_req),
    .smp_slot(smp_slot),
    .smp_addr(smp_addr),
    .smp_gnt(smp_gnt),
    .smp_rvalid(smp_rvalid),
    .smp_rdata(smp_rdata),
    .read_men(read_men),
    .read_addr(read_addr),
    .dout(dout[23:0])
  );

  always #(CORE_HALF) clk_core = !clk_core;
  always #(FE_HALF) clk_fe = !clk_fe;

  function automatic logic [23:0] pattern(input int word);
    return 24'(word * 40503 + 24'h5A0000);
  endfunction

  // Lane models: permit and request registers, a pipeline register each way
  logic [1:0]      permit_pipe;
  logic [1:0]      permit_in;
  logic [1:0]      lane_req;
  logic [1:0][1:0] lane_slot;
  logic [1:0][7:0] lane_addr;
  logic [1:0]      resp_pipe_valid;
  logic [23:0]     resp_pipe_data;
  bit              lanes_on = 1'b0;
  int              request_percent [2] = '{90, 90};
  int              outstanding [2] = '{0, 0};
  int              issued [2] = '{0, 0};
  int              answered [2] = '{0, 0};
  int              grants_both = 0;
  int              grants_lane [2] = '{0, 0};
  int              expected [2][$];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      permit_pipe <= '0;
      permit_in <= '0;
      lane_req <= '0;
      lane_slot <= '0;
      lane_addr <= '0;
      smp_req <= '0;
      smp_slot <= '0;
      smp_addr <= '0;
      resp_pipe_valid <= '0;
      resp_pipe_data <= '0;
    end else begin
      permit_pipe <= smp_gnt;
      permit_in <= permit_pipe;
      smp_req <= lane_req;
      smp_slot <= lane_slot;
      smp_addr <= lane_addr;
      resp_pipe_valid <= smp_rvalid;
      resp_pipe_data <= smp_rdata;
      for (int lane = 0; lane < 2; lane++) begin
        automatic int slot = $urandom_range(2);
        automatic int index = $urandom_range(169);
        automatic bit send = lanes_on && permit_in[lane] && outstanding[lane] < 16 && issued[lane] < READS && $urandom_range(99) < request_percent[lane];
        automatic bit take = resp_pipe_valid[lane];
        lane_req[lane] <= send;
        if (send) begin
          lane_slot[lane] <= 2'(slot);
          lane_addr[lane] <= 8'(index);
          expected[lane].push_back(pattern(170 * slot + index));
          issued[lane]++;
        end
        if (take) begin
          automatic logic [23:0] want = expected[lane].pop_front();
          checks++;
          answered[lane]++;
          if (resp_pipe_data !== want) begin
            errors++;
            $display("ERROR lane %0d response %0d: got %h, expected %h", lane, answered[lane], resp_pipe_data, want);
          end
        end
        outstanding[lane] += int'(send) - int'(take);
      end
    end
  end

  // Check that the grant alternates over consecutive cycles in which both lanes wait
  logic [1:0] last_grant = '0;
  bit         both_last = 1'b0;

  always @(posedge clk_core) begin
    if (rst_n && dut.head_valid == 2'b11) begin
      grants_both++;
      if (dut.grant != 2'b01 && dut.grant != 2'b10) begin
        errors++;
        $display("ERROR both lanes wait but grant is %b", dut.grant);
      end
      if (both_last && dut.grant == last_grant) begin
        errors++;
        $display("ERROR lane %0d granted twice in a row while both wait", dut.grant[1]);
      end
      if (dut.grant[0]) grants_lane[0]++;
      if (dut.grant[1]) grants_lane[1]++;
    end
    both_last = rst_n && dut.head_valid == 2'b11;
    last_grant = dut.grant;
  end

  // Fill the buffer through port A
  task automatic fill_buffer();
    for (int word = 0; word < 510; word++) begin
      @(posedge clk_fe);
      write_men <= 1'b1;
      write_addr <= 9'(word);
      write_data <= pattern(word);
    end
    @(posedge clk_fe);
    write_men <= 1'b0;
  endtask

  // Write and read one word through the BIST ports
  task automatic bist_word(input int word, input logic [31:0] value);
    @(posedge clk_core);
    bist_men <= 1'b1;
    bist_wen <= 1'b1;
    bist_ren <= 1'b0;
    bist_addr <= 9'(word);
    bist_din <= value;
    @(posedge clk_core);
    bist_wen <= 1'b0;
    bist_ren <= 1'b1;
    @(posedge clk_core);
    bist_men <= 1'b0;
    bist_ren <= 1'b0;
    @(posedge clk_core);
    @(posedge clk_core);
    #1;
    checks++;
    if (dout !== value) begin
      errors++;
      $display("ERROR BIST word %0d: read %h, wrote %h", word, dout, value);
    end
  endtask

  initial begin
    $display("buf_rd_tb: reset");
    repeat (5) @(posedge clk_core);
    rst_n <= 1'b1;

    $display("buf_rd_tb: fill the buffer through port A");
    fill_buffer();

    $display("buf_rd_tb: two lanes read %0d random samples each", READS);
    lanes_on = 1'b1;
    wait (answered[0] == READS && answered[1] == READS);
    $display("buf_rd_tb: issues while both waited %0d, lane 0 %0d, lane 1 %0d", grants_both, grants_lane[0], grants_lane[1]);
    checks++;
    if (grants_both < 100) begin
      errors++;
      $display("ERROR the lanes rarely met, so the round robin went untested");
    end

    $display("buf_rd_tb: one lane alone at full rate");
    issued = '{0, 0};
    answered = '{0, 0};
    request_percent = '{100, 0};
    wait (answered[0] == READS);

    $display("buf_rd_tb: BIST writes through port A and reads through port B on clk_core");
    lanes_on = 1'b0;
    repeat (40) @(posedge clk_core);
    bist_en <= 1'b1;
    repeat (2) @(posedge clk_core);
    bist_word(0, 32'hDEADBEEF);
    bist_word(511, 32'h01234567);
    bist_word(300, 32'hFFFFFFFF);
    bist_en <= 1'b0;

    $display("buf_rd_tb: test mode replaces the read data");
    test_mode <= 1'b1;
    bist_din <= 32'h12345678;
    bist_addr <= 9'h1FF;
    repeat (3) @(posedge clk_core);
    #1;
    checks++;
    if (dout !== (32'h12345678 ^ {9'h1FF, 14'd0, read_addr})) begin
      errors++;
      $display("ERROR test-mode value %h", dout);
    end

    $display("buf_rd_tb: %0d checks", checks);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("buf_rd_tb failed");
    end
    $finish;
  end

  initial begin
    #(64'd200_000_000);
    $error("buf_rd_tb: time-out");
    $finish;
  end

endmodule
