// Descriptor queue unit test

module sched_queue_tb;

  localparam int CYCLES = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic        push = 1'b0;
  logic [29:0] push_data = '0;
  logic        pop = 1'b0;
  logic [29:0] head;
  logic        head_valid;
  logic        overflow;
  logic [4:0]  level;

  logic [29:0] model [$];
  int          errors = 0;
  int          checks = 0;
  int          overflows = 0;
  int          full_push_pop = 0;
  int          clear_push = 0;

  sched_queue dut (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .push(push),
    .push_data(push_data),
    .pop(pop),
    .head(head),
    .head_valid(head_valid),
    .overflow(overflow),
    .level(level)
  );

  always #5 clk = !clk;

  // Compare with a queue model before each edge, then update the model
  always @(posedge clk) begin
    if (rst_n) begin
      checks++;
      if (level != 5'(model.size()) || head_valid != (model.size() != 0) || (model.size() != 0 && head !== model[0])) begin
        errors++;
        $display("ERROR level %0d head %h, model %0d entries", level, head, model.size());
      end
      checks++;
      if (overflow != (push && !clear && model.size() == 16 && !pop)) begin
        errors++;
        $display("ERROR overflow %b with %0d entries, pop %b", overflow, model.size(), pop);
      end
      if (overflow) overflows++;
      if (push && pop && model.size() == 16) full_push_pop++;
      if (push && clear && model.size() != 0) clear_push++;
      if (clear) begin
        model.delete();
      end else if (pop) begin
        void'(model.pop_front());
      end
      if (push && (clear || model.size() < 16)) begin
        model.push_back(push_data);
      end
    end
  end

  // Drive random pushes, pops on a valid head and rare clears, drifting the fill up and down
  initial begin
    $display("sched_queue_tb: reset");
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    $display("sched_queue_tb: %0d random cycles", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      automatic int push_percent = (cycle / 1000) % 2 == 0 ? 70 : 30;
      @(negedge clk);
      push = $urandom_range(99) < push_percent;
      push_data = 30'($urandom);
      pop = head_valid && $urandom_range(99) < 100 - push_percent;
      clear = $urandom_range(199) == 0;
    end
    @(negedge clk);
    push = 1'b0;
    pop = 1'b0;
    clear = 1'b0;
    @(negedge clk);
    $display("sched_queue_tb: overflows %0d, push and pop when full %0d, push with clear %0d", overflows, full_push_pop, clear_push);
    checks++;
    if (overflows == 0 || full_push_pop == 0 || clear_push == 0) begin
      errors++;
      $display("ERROR a corner case was not reached");
    end
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("sched_queue_tb failed");
    end
    $finish;
  end

endmodule
