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

  // The slave takes the AXI reset's assertion at a clock edge and clears its responses at the next,
  // the third edge after the assertion
  int reset_edges = 0;

  // take and check responses
  always @(posedge clk) begin
    cycle++;
    reset_edges = rst_n === 1'b0 ? reset_edges + 1 : 0;
    if (awvalid === 1'b1 && awready === 1'b1) begin
      address_cycle = cycle;
    end
    if (wvalid === 1'b1 && wready === 1'b1) begin
      data_cycle = cycle;
    end
    if (arvalid === 1'b1 && arready === 1'b1) begin
      read_cycle = cycle;
    end
    if (!armed || !rst_n) begin
      if (armed && reset_edges > 3 && (bvalid !== 1'b0 || rvalid !== 1'b0)) begin
        fail($sformatf("axi: bvalid %b rvalid %b during AXI reset", bvalid, rvalid));
      end
      cut_transfers();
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
        take_write_response(bresp);
      end
      if (rvalid === 1'b1 && rready === 1'b1) begin
        take_read_response(rresp, rdata);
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

  // Requests wait in queues for one process on each of AW, W and AR, so the long tasks are compiled
  // once and several transfers can be open at a time. Responses return in request order.
  typedef struct {
    int          ticket;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } request_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
  } result_t;

  // open transfers allowed on each side
  int outstanding_max = 4;

  request_t address_queue[$];
  request_t data_queue[$];
  request_t read_queue[$];
  int response_queue[$];
  int read_data_queue[$];
  bit data_sent[int];
  result_t write_results[int];
  result_t read_results[int];
  int write_tickets = 0;
  int read_tickets = 0;
  int epoch = 0;

  // end every open transfer at a reset
  function automatic void cut_transfers();
    result_t result;

    result.data = 'x;
    result.response = 2'bxx;
    result.done = 0;
    foreach (address_queue[i]) write_results[address_queue[i].ticket] = result;
    foreach (data_queue[i]) write_results[data_queue[i].ticket] = result;
    foreach (response_queue[i]) write_results[response_queue[i]] = result;
    foreach (read_queue[i]) read_results[read_queue[i].ticket] = result;
    foreach (read_data_queue[i]) read_results[read_data_queue[i]] = result;
    address_queue.delete();
    data_queue.delete();
    response_queue.delete();
    read_queue.delete();
    read_data_queue.delete();
    data_sent.delete();
    epoch++;
  endfunction

  // take a response in request order
  function automatic void take_write_response(logic [1:0] response);
    result_t result;
    int ticket;

    if (response_queue.size() == 0) begin
      fail("axi: B response with no write open");
      return;
    end
    ticket = response_queue.pop_front();
    if (!data_sent.exists(ticket)) begin
      fail("axi: B response before the write's data");
    end
    data_sent.delete(ticket);
    result.data = 'x;
    result.response = response;
    result.done = 1;
    write_results[ticket] = result;
    writes_done++;
  endfunction

  function automatic void take_read_response(logic [1:0] response, logic [31:0] data);
    result_t result;

    if (read_data_queue.size() == 0) begin
      fail("axi: R response with no read open");
      return;
    end
    result.data = data;
    result.response = response;
    result.done = 1;
    read_results[read_data_queue.pop_front()] = result;
    reads_done++;
  endfunction

  // drive AW
  initial begin
    request_t request;
    int started;

    forever begin
      @(posedge clk);
      if (rst_n && address_queue.size() > 0 && response_queue.size() < outstanding_max) begin
        started = epoch;
        request = address_queue[0];
        repeat ($urandom_range(valid_delay_max)) @(posedge clk);
        if (started == epoch && rst_n) begin
          #(skew);
          awvalid = 1;
          awaddr = request.address;
          awprot = 3'($urandom_range(7));
          do begin
            @(posedge clk);
          end while (rst_n && awready !== 1'b1);
          #(skew);
          awvalid = 0;
          awaddr = 16'($urandom);
          if (started == epoch && rst_n) begin
            void'(address_queue.pop_front());
            response_queue.push_back(request.ticket);
          end
        end
      end
    end
  end

  // drive W
  initial begin
    request_t request;
    int started;

    forever begin
      @(posedge clk);
      if (rst_n && data_queue.size() > 0 && data_sent.size() < outstanding_max) begin
        started = epoch;
        request = data_queue[0];
        repeat ($urandom_range(valid_delay_max)) @(posedge clk);
        if (started == epoch && rst_n) begin
          #(skew);
          wvalid = 1;
          wdata = request.data;
          wstrb = request.strobe;
          do begin
            @(posedge clk);
          end while (rst_n && wready !== 1'b1);
          #(skew);
          wvalid = 0;
          wdata = $urandom;
          if (started == epoch && rst_n) begin
            void'(data_queue.pop_front());
            data_sent[request.ticket] = 1;
          end
        end
      end
    end
  end

  // drive AR
  initial begin
    request_t request;
    int started;

    forever begin
      @(posedge clk);
      if (rst_n && read_queue.size() > 0 && read_data_queue.size() < outstanding_max) begin
        started = epoch;
        request = read_queue[0];
        repeat ($urandom_range(valid_delay_max)) @(posedge clk);
        if (started == epoch && rst_n) begin
          #(skew);
          arvalid = 1;
          araddr = request.address;
          arprot = 3'($urandom_range(7));
          do begin
            @(posedge clk);
          end while (rst_n && arready !== 1'b1);
          #(skew);
          arvalid = 0;
          araddr = 16'($urandom);
          if (started == epoch && rst_n) begin
            void'(read_queue.pop_front());
            read_data_queue.push_back(request.ticket);
          end
        end
      end
    end
  end

  // queue a write
  function automatic int post_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    request_t request;

    request.ticket = write_tickets++;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    address_queue.push_back(request);
    data_queue.push_back(request);
    return request.ticket;
  endfunction

  // queue a read
  function automatic int post_read(logic [15:0] address);
    request_t request;

    request.ticket = read_tickets++;
    request.address = address;
    request.data = 0;
    request.strobe = 0;
    read_queue.push_back(request);
    return request.ticket;
  endfunction

  // wait for a queued write
  task automatic wait_write(input int ticket, output logic [1:0] response, output bit done);
    while (!write_results.exists(ticket)) begin
      @(posedge clk);
    end
    response = write_results[ticket].response;
    done = write_results[ticket].done;
    write_results.delete(ticket);
  endtask

  // wait for a queued read
  task automatic wait_read(input int ticket, output logic [31:0] data, output logic [1:0] response,
                           output bit done);
    while (!read_results.exists(ticket)) begin
      @(posedge clk);
    end
    data = read_results[ticket].data;
    response = read_results[ticket].response;
    done = read_results[ticket].done;
    read_results.delete(ticket);
  endtask

  // write one word
  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit done);
    wait_write(post_write(address, data, strobe), response, done);
  endtask

  // read one word
  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit done);
    wait_read(post_read(address), data, response, done);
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
