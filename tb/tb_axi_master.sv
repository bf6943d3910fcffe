// AXI4-Lite master

module tb_axi_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import tb_report_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;

  // checks armed after reset
  bit armed = 0;

  // randomness
  int valid_delay_max = 3;
  int ready_percent = 70;

  // Inputs change 1 ns after the rising edge, because a change at the edge races the design's flops.
  realtime skew = 1.0;

  // transfer counts
  int writes_done = 0;
  int reads_done = 0;

  // latest handshake cycles
  longint cycle = 0;
  longint address_cycle = 0;
  longint data_cycle = 0;
  longint read_cycle = 0;

  int writes_open = 0;
  int reads_open = 0;
  logic [1:0]  write_responses[$];
  logic [33:0] read_responses[$];

  logic        last_bvalid;
  logic        last_bready;
  logic [1:0]  last_bresp;
  logic        last_rvalid;
  logic        last_rready;
  logic [33:0] last_rbeat;

  initial begin
    awvalid = 0;
    awaddr = 0;
    awprot = 0;
    wvalid = 0;
    wdata = 0;
    wstrb = 0;
    arvalid = 0;
    araddr = 0;
    arprot = 0;
    bready = 0;
    rready = 0;
  end

  // drive response readies
  always @(posedge clk) begin
    #(skew);
    bready = ($urandom_range(99) < ready_percent);
    rready = ($urandom_range(99) < ready_percent);
  end

  // take and check responses
  always @(posedge clk) begin
    cycle++;
    if (awvalid === 1'b1 && awready === 1'b1) begin
      address_cycle = cycle;
    end
    if (wvalid === 1'b1 && wready === 1'b1) begin
      data_cycle = cycle;
    end
    if (arvalid === 1'b1 && arready === 1'b1) begin
      read_cycle = cycle;
    end
    if (!armed) begin
      write_responses.delete();
      read_responses.delete();
    end else if (!rst_n) begin
      if (bvalid !== 1'b0 || rvalid !== 1'b0) begin
        fail($sformatf("axi: bvalid %b rvalid %b during AXI reset", bvalid, rvalid));
      end
      write_responses.delete();
      read_responses.delete();
      writes_open = 0;
      reads_open = 0;
    end else begin
      if (last_bvalid === 1'b1 && last_bready !== 1'b1) begin
        if (bvalid !== 1'b1 || bresp !== last_bresp) begin
          fail($sformatf("axi: B beat changed before its handshake (bvalid %b bresp %b, was %b)",
                         bvalid, bresp, last_bresp));
        end
      end
      if (last_rvalid === 1'b1 && last_rready !== 1'b1) begin
        if (rvalid !== 1'b1 || {rresp, rdata} !== last_rbeat) begin
          fail($sformatf("axi: R beat changed before its handshake (rvalid %b data %h, was %h)",
                         rvalid, {rresp, rdata}, last_rbeat));
        end
      end
      if (bvalid === 1'b1 && bready === 1'b1) begin
        if (writes_open == 0) begin
          fail("axi: B response with no write open");
        end else begin
          writes_open--;
          write_responses.push_back(bresp);
        end
      end
      if (rvalid === 1'b1 && rready === 1'b1) begin
        if (reads_open == 0) begin
          fail("axi: R response with no read open");
        end else begin
          reads_open--;
          read_responses.push_back({rresp, rdata});
        end
      end
      if (bvalid !== 1'b0 && bvalid !== 1'b1) begin
        fail("axi: bvalid unknown");
      end
      if (rvalid !== 1'b0 && rvalid !== 1'b1) begin
        fail("axi: rvalid unknown");
      end
    end
    last_bvalid = bvalid;
    last_bready = bready;
    last_bresp = bresp;
    last_rvalid = rvalid;
    last_rready = rready;
    last_rbeat = {rresp, rdata};
  end

  // drop valids in reset
  always @(negedge rst_n) begin
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
  end

  // Requests are queued for one write and one read process so that the long tasks below are compiled
  // once; the simulator would otherwise copy them into every caller.
  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } request_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
  } result_t;

  request_t write_requests[$];
  request_t read_requests[$];
  result_t write_results[int];
  result_t read_results[int];
  int write_tickets = 0;
  int writes_served = 0;
  int read_tickets = 0;
  int reads_served = 0;

  initial begin
    request_t request;
    result_t result;

    forever begin
      @(posedge clk);
      if (write_requests.size() > 0) begin
        request = write_requests.pop_front();
        result.data = request.data;
        serve_write(request.address, request.data, request.strobe, result.response, result.done);
        write_results[writes_served] = result;
        writes_served++;
      end
    end
  end

  initial begin
    request_t request;
    result_t result;

    forever begin
      @(posedge clk);
      if (read_requests.size() > 0) begin
        request = read_requests.pop_front();
        serve_read(request.address, result.data, result.response, result.done);
        read_results[reads_served] = result;
        reads_served++;
      end
    end
  end

  // write one word
  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit done);
    int ticket;

    ticket = write_tickets++;
    write_requests.push_back('{address, data, strobe});
    while (writes_served <= ticket) begin
      @(posedge clk);
    end
    response = write_results[ticket].response;
    done = write_results[ticket].done;
    write_results.delete(ticket);
  endtask

  // read one word
  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit done);
    int ticket;

    ticket = read_tickets++;
    read_requests.push_back('{address, 32'd0, 4'd0});
    while (reads_served <= ticket) begin
      @(posedge clk);
    end
    data = read_results[ticket].data;
    response = read_results[ticket].response;
    done = read_results[ticket].done;
    read_results.delete(ticket);
  endtask

  task automatic serve_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, output bit done);
    bit address_done;
    bit data_done;

    while (!rst_n) begin
      @(posedge clk);
    end
    address_done = 0;
    data_done = 0;
    response = 2'bxx;

    fork
      begin
        repeat ($urandom_range(valid_delay_max)) @(posedge clk);
        #(skew);
        awvalid = 1;
        awaddr = address;
        awprot = 3'($urandom_range(7));
        do begin
          @(posedge clk);
        end while (rst_n && awready !== 1'b1);
        if (rst_n) begin
          address_done = 1;
        end
        #(skew);
        awvalid = 0;
        awaddr = 16'($urandom);
      end
      begin
        repeat ($urandom_range(valid_delay_max)) @(posedge clk);
        #(skew);
        wvalid = 1;
        wdata = data;
        wstrb = strobe;
        do begin
          @(posedge clk);
        end while (rst_n && wready !== 1'b1);
        if (rst_n) begin
          data_done = 1;
        end
        #(skew);
        wvalid = 0;
        wdata = $urandom;
      end
    join

    done = 0;
    if (address_done && data_done) begin
      writes_open++;
      while (rst_n && write_responses.size() == 0) begin
        @(posedge clk);
      end
      if (rst_n) begin
        response = write_responses.pop_front();
        done = 1;
        writes_done++;
      end
    end
  endtask

  task automatic serve_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                            output bit done);
    logic [33:0] beat;

    while (!rst_n) begin
      @(posedge clk);
    end
    data = 'x;
    response = 2'bxx;
    done = 0;

    repeat ($urandom_range(valid_delay_max)) @(posedge clk);
    #(skew);
    arvalid = 1;
    araddr = address;
    arprot = 3'($urandom_range(7));
    do begin
      @(posedge clk);
    end while (rst_n && arready !== 1'b1);
    #(skew);
    arvalid = 0;
    araddr = 16'($urandom);

    if (rst_n) begin
      reads_open++;
      while (rst_n && read_responses.size() == 0) begin
        @(posedge clk);
      end
      if (rst_n) begin
        beat = read_responses.pop_front();
        response = beat[33:32];
        data = beat[31:0];
        done = 1;
        reads_done++;
      end
    end
  endtask

  // write expecting OKAY
  task automatic write_okay(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit done;

    write(address, data, 4'hf, response, done);
    if (!done) begin
      fail($sformatf("axi: write of %h to 0x%03h cut short by reset", data, address));
    end else begin
      expect_equal($sformatf("axi: write response at 0x%03h", address), 64'(response), 64'(OKAY));
    end
  endtask

  // read and compare
  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    bit done;

    read(address, data, response, done);
    if (!done) begin
      fail($sformatf("axi: read of 0x%03h cut short by reset", address));
    end else begin
      expect_equal($sformatf("axi: read response at 0x%03h", address), 64'(response),
                   64'(expected_response));
      expect_equal($sformatf("axi: read data at 0x%03h", address), 64'(data & mask),
                   64'(expected & mask));
    end
  endtask

  // read expecting OKAY
  task automatic read_value(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit done;

    read(address, data, response, done);
    if (!done) begin
      fail($sformatf("axi: read of 0x%03h cut short by reset", address));
    end else begin
      expect_equal($sformatf("axi: read response at 0x%03h", address), 64'(response), 64'(OKAY));
    end
  endtask

endmodule
