// Link FIFO unit test

module link_fifo_tb;

  import izar_pkg::*;

  localparam int WIDTH = 16;
  localparam int BEATS = 4000;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             flush = 1'b0;
  logic             in_valid;
  logic [WIDTH-1:0] in_data;
  logic             permit;
  logic             out_valid;
  logic [WIDTH-1:0] out_data;
  logic             out_ready = 1'b0;

  // Sender and the registers on both wires
  logic             sender_permit;
  logic             permit_pipe;
  logic             send_valid;
  logic [WIDTH-1:0] send_data;
  logic             forward_valid;
  logic [WIDTH-1:0] forward_data;
  logic [WIDTH-1:0] sequence_number = '0;
  bit               send_enable = 1'b1;
  bit               use_pipes = 1'b1;

  logic [WIDTH-1:0] expected [$];
  int               received = 0;
  int               dropped = 0;
  int               errors = 0;
  int               full_cycles = 0;
  int               ready_percent = 50;

  link_fifo #(
    .WIDTH(WIDTH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .in_valid(in_valid),
    .in_data(in_data),
    .permit(permit),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready)
  );

  always #5 clk = !clk;

  // Send a beat on each permit, through output, pipeline and input registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      permit_pipe <= 1'b0;
      sender_permit <= 1'b0;
      send_valid <= 1'b0;
      send_data <= '0;
      forward_valid <= 1'b0;
      forward_data <= '0;
      in_valid <= 1'b0;
      in_data <= '0;
    end else begin
      permit_pipe <= permit;
      sender_permit <= use_pipes ? permit_pipe : permit;
      send_valid <= 1'b0;
      if (sender_permit && send_enable && $urandom_range(99) < 90) begin
        send_valid <= 1'b1;
        send_data <= sequence_number;
        sequence_number <= sequence_number + 1'b1;
      end
      forward_valid <= send_valid;
      forward_data <= send_data;
      in_valid <= use_pipes ? forward_valid : send_valid;
      in_data <= use_pipes ? forward_data : send_data;
    end
  end

  // Keep the expected contents
  always @(posedge clk) begin
    if (rst_n) begin
      if (expected.size() == LINK_DEPTH && in_valid) begin
        $error("write into a full FIFO");
        errors++;
      end
      if (out_valid && out_ready) begin
        if (expected.size() == 0) begin
          $error("read from an empty FIFO");
          errors++;
        end else if (out_data !== expected[0]) begin
          $error("read %0d, expected %0d", out_data, expected[0]);
          errors++;
          void'(expected.pop_front());
        end else begin
          void'(expected.pop_front());
          received++;
        end
      end
      if (flush) begin
        dropped += expected.size() + (in_valid ? 1 : 0);
        expected.delete();
      end else if (in_valid) begin
        expected.push_back(in_data);
      end
      if (expected.size() == LINK_DEPTH) begin
        full_cycles++;
      end
    end
  end

  // Check the permit against the fill, from the second cycle after reset
  bit permit_checked = 1'b0;

  always @(posedge clk) begin
    #1;
    if (permit_checked && !flush && permit !== (LINK_DEPTH - expected.size() >= LINK_PERMIT_FREE)) begin
      $error("permit %0b with %0d entries", permit, expected.size());
      errors++;
    end
  end

  // Drive the reader
  always @(negedge clk) begin
    out_ready <= $urandom_range(99) < ready_percent;
  end

  task automatic run_phase(string name, int cycles, int percent);
    int start_received;
    start_received = received;
    ready_percent = percent;
    repeat (cycles) @(posedge clk);
    $display("link_fifo_tb: %s, %0d beats read, %0d full cycles so far", name, received - start_received,
             full_cycles);
  endtask

  initial begin
    $display("link_fifo_tb: depth %0d, permit at %0d free", LINK_DEPTH, LINK_PERMIT_FREE);
    if (permit !== 1'b0 && permit !== 1'bx) begin
      $error("permit high in reset");
      errors++;
    end
    repeat (3) @(posedge clk);
    if (permit !== 1'b0) begin
      $error("permit high in reset");
      errors++;
    end
    rst_n <= 1'b1;
    @(posedge clk);
    permit_checked = 1'b1;
    run_phase("reader always ready", 500, 100);
    if (received < 400) begin
      $error("only %0d beats at full rate", received);
      errors++;
    end
    run_phase("reader ready 50%", 2000, 50);
    run_phase("reader ready 10%", 2000, 10);
    run_phase("reader stopped", 200, 0);
    if (full_cycles == 0) begin
      $error("the FIFO never filled, so the permit arithmetic was not tested");
      errors++;
    end
    run_phase("reader ready 30%", 1000, 30);

    // Flush while beats are in flight
    repeat (20) begin
      @(negedge clk);
      flush <= 1'b1;
      @(negedge clk);
      flush <= 1'b0;
      repeat ($urandom_range(30)) @(posedge clk);
    end
    run_phase("after flushes", 1000, 30);

    // Drain and check that nothing was lost
    send_enable = 1'b0;
    run_phase("drain", 200, 100);
    if (expected.size() != 0 || out_valid) begin
      $error("%0d beats left after the drain", expected.size());
      errors++;
    end
    if (received + dropped != int'(sequence_number)) begin
      $error("%0d beats sent, %0d read and %0d flushed", sequence_number, received, dropped);
      errors++;
    end

    $display("link_fifo_tb: %0d beats sent, %0d read, %0d flushed, %0d errors", sequence_number, received,
             dropped, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
