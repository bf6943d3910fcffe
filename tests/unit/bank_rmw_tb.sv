// Bank pipeline unit test

`timescale 1ps / 1ps

module bank_rmw_tb;

  localparam int PERIOD = 9434;
  localparam int WAIT_LIMIT = 6;

  typedef enum int {
    ADD,
    CLEAR,
    READ
  } kind_t;

  typedef struct {
    int    id;
    kind_t kind;
    int    addr;
    int    field;
    int    value;
    int    gap;
    int    after;
  } op_t;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             test_mode = 1'b0;

  logic [1:0]       comb_req = '0;
  logic [1:0][9:0]  comb_addr = '0;
  logic [1:0][3:0]  comb_field = '0;
  logic [1:0][5:0]  comb_soft = '0;
  logic [1:0]       comb_clear = '0;
  logic [1:0]       comb_gnt;
  logic             read_req = 1'b0;
  logic [9:0]       read_addr = '0;
  logic             read_gnt;
  logic             read_valid;
  logic [59:0]      read_data;
  logic             mem_men;
  logic             mem_wen;
  logic             mem_ren;
  logic [9:0]       mem_addr;
  logic [59:0]      mem_din;
  logic [63:0]      dout;

  op_t              queue0 [$];
  op_t              queue1 [$];
  op_t              queue2 [$];
  op_t              current [3];
  int               gap_count [3];
  int               waited [3];
  bit               done [8192];
  int               next_id = 0;
  int               model [1024][10];
  logic [59:0]      read_expect [$];
  int               errors = 0;
  int               checks = 0;
  longint           cycle = 0;
  int               read_parity = -1;
  int               forwarded = 0;
  int               reads_checked = 0;

  always #(PERIOD / 2) clk = !clk;

  bank_rmw u_rmw (
    .clk(clk),
    .rst_n(rst_n),
    .comb_req(comb_req),
    .comb_addr(comb_addr),
    .comb_field(comb_field),
    .comb_soft(comb_soft),
    .comb_clear(comb_clear),
    .comb_gnt(comb_gnt),
    .read_req(read_req),
    .read_addr(read_addr),
    .read_gnt(read_gnt),
    .read_valid(read_valid),
    .read_data(read_data),
    .mem_men(mem_men),
    .mem_wen(mem_wen),
    .mem_ren(mem_ren),
    .mem_addr(mem_addr),
    .mem_din(mem_din),
    .mem_dout(dout[59:0])
  );

  sram_bank u_bank (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .men(mem_men),
    .wen(mem_wen),
    .ren(mem_ren),
    .addr(mem_addr),
    .din(mem_din),
    .dout(dout),
    .bist_en(1'b0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_addr(10'd0),
    .bist_din(64'd0)
  );

  function automatic void fail(string message);
    errors++;
    checks++;
    $display("[%0t] ERROR %s", $time, message);
  endfunction

  // Operations waiting at each requester
  function automatic int queue_size(int who);
    case (who)
      0: return queue0.size();
      1: return queue1.size();
      default: return queue2.size();
    endcase
  endfunction

  function automatic op_t queue_head(int who);
    case (who)
      0: return queue0[0];
      1: return queue1[0];
      default: return queue2[0];
    endcase
  endfunction

  function automatic void queue_pop(int who);
    case (who)
      0: void'(queue0.pop_front());
      1: void'(queue1.pop_front());
      default: void'(queue2.pop_front());
    endcase
  endfunction

  function automatic logic [59:0] model_word(int addr);
    logic [59:0] word;
    for (int field = 0; field < 10; field++) begin
      word[6 * field +: 6] = 6'(model[addr][field]);
    end
    return word;
  endfunction

  // Apply a granted request to the model, in grant order
  function automatic void apply(op_t op);
    int sum;
    case (op.kind)
      CLEAR: begin
        for (int field = 0; field < 10; field++) begin
          model[op.addr][field] = 0;
        end
      end
      ADD: begin
        sum = model[op.addr][op.field] + op.value;
        model[op.addr][op.field] = sum > 31 ? 31 : sum < -31 ? -31 : sum;
      end
      default: begin
        read_expect.push_back(model_word(op.addr));
      end
    endcase
  endfunction

  task automatic add_op(input int who, input kind_t kind, input int addr, input int field, input int value,
                        input int gap, input int after, output int id);
    op_t op;
    op.id = next_id;
    op.kind = kind;
    op.addr = addr;
    op.field = field;
    op.value = value;
    op.gap = gap;
    op.after = after;
    next_id++;
    case (who)
      0: queue0.push_back(op);
      1: queue1.push_back(op);
      default: queue2.push_back(op);
    endcase
    id = op.id;
  endtask

  // Requesters hold a request until its grant, then raise the next one gap cycles after the issue
  always @(posedge clk) begin
    logic [2:0] grant;
    grant = {read_gnt, comb_gnt};
    if (rst_n) begin
      cycle++;
      for (int who = 0; who < 3; who++) begin
        if (grant[who]) begin
          apply(current[who]);
          done[current[who].id] = 1'b1;
          waited[who] = 0;
          if (who == 2) read_req <= 1'b0;
          else comb_req[who] <= 1'b0;
        end else if (who == 2 ? read_req : comb_req[who]) begin
          waited[who]++;
          checks++;
          if (waited[who] > WAIT_LIMIT) begin
            fail($sformatf("requester %0d waits %0d cycles", who, waited[who]));
          end
        end
      end
      for (int who = 0; who < 3; who++) begin
        bit busy;
        busy = (who == 2 ? read_req : comb_req[who]) && !grant[who];
        if (gap_count[who] > 0) begin
          gap_count[who]--;
        end
        if (!busy && gap_count[who] == 0 && queue_size(who) > 0) begin
          op_t op;
          op = queue_head(who);
          if (op.after < 0 || done[op.after]) begin
            queue_pop(who);
            current[who] = op;
            gap_count[who] = op.gap;
            if (who == 2) begin
              read_req <= 1'b1;
              read_addr <= 10'(op.addr);
            end else begin
              comb_req[who] <= 1'b1;
              comb_addr[who] <= 10'(op.addr);
              comb_field[who] <= 4'(op.field);
              comb_soft[who] <= 6'(op.value);
              comb_clear[who] <= op.kind == CLEAR;
            end
          end
        end
      end
    end
  end

  // Reads in one cycle parity, writes in the other
  always @(posedge clk) begin
    if (rst_n && mem_men) begin
      checks++;
      if (read_parity < 0 && !mem_wen) begin
        read_parity = int'(cycle % 2);
      end
      if (read_parity >= 0 && int'(cycle % 2) != (mem_wen ? 1 - read_parity : read_parity)) begin
        fail($sformatf("%s at address %0d in a cycle of the wrong parity", mem_wen ? "write" : "read", mem_addr));
      end
    end
    if (rst_n && u_rmw.write_now && u_rmw.add_forward) begin
      forwarded++;
    end
  end

  // Returned reads
  always @(posedge clk) begin
    if (rst_n && read_valid) begin
      checks++;
      reads_checked++;
      if (read_expect.size() == 0) begin
        fail("read data without a read");
      end else begin
        logic [59:0] expected;
        expected = read_expect.pop_front();
        if (read_data !== expected) begin
          fail($sformatf("read returned %h, expected %h", read_data, expected));
        end
      end
    end
  end

  task automatic wait_idle();
    while (queue0.size() + queue1.size() + queue2.size() != 0 || comb_req != 2'b00 || read_req || read_expect.size() != 0) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
  endtask

  task automatic read_all(int first, int last);
    int unused;
    for (int addr = first; addr <= last; addr++) begin
      add_op(2, READ, addr, 0, 0, 1, -1, unused);
    end
    wait_idle();
  endtask

  initial begin
    int last;
    int id;
    int unused;
    for (int who = 0; who < 3; who++) begin
      gap_count[who] = 0;
      waited[who] = 0;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    $display("bank_rmw_tb: clear words 0 to 15");
    for (int addr = 0; addr < 16; addr++) begin
      add_op(0, CLEAR, addr, 0, 0, 1, -1, unused);
    end
    wait_idle();
    read_all(0, 15);

    for (int gap = 1; gap <= 3; gap++) begin
      $display("bank_rmw_tb: same-word updates raised %0d cycle(s) after the previous issue", gap);
      for (int count = 0; count < 8; count++) begin
        add_op(0, ADD, gap, count % 2 == 0 ? 3 : 7, 1 + count, gap, -1, unused);
      end
      wait_idle();
      read_all(gap, gap);
    end

    $display("bank_rmw_tb: saturation at 31 and -31");
    for (int count = 0; count < 4; count++) begin
      add_op(0, ADD, 4, 9, 31, 1, -1, unused);
    end
    for (int count = 0; count < 3; count++) begin
      add_op(1, ADD, 4, 0, -31, 1, -1, unused);
    end
    wait_idle();
    for (int count = 0; count < 6; count++) begin
      add_op(0, ADD, 4, 9, -31, 1, -1, unused);
    end
    wait_idle();
    read_all(4, 4);

    $display("bank_rmw_tb: stream-out read raised right after the last update, then a clear right after the read");
    for (int round = 0; round < 3; round++) begin
      for (int count = 0; count < 5; count++) begin
        add_op(0, ADD, 5, count, 2 + round, 1, -1, last);
      end
      add_op(2, READ, 5, 0, 0, 1, last, id);
      add_op(1, ADD, 6, 1, 1, 1, -1, unused);
      add_op(0, CLEAR, 5, 0, 0, 1, id, unused);
      add_op(0, ADD, 5, 2, 9, 1, -1, unused);
      wait_idle();
      read_all(5, 6);
    end

    $display("bank_rmw_tb: both combiners and the stream-out on one bank, random gaps");
    for (int count = 0; count < 600; count++) begin
      add_op(0, $urandom_range(0, 9) == 0 ? CLEAR : ADD, $urandom_range(7, 9), $urandom_range(0, 9),
                   $urandom_range(0, 62) - 31, $urandom_range(1, 3), -1, unused);
      add_op(1, $urandom_range(0, 9) == 0 ? CLEAR : ADD, $urandom_range(8, 10), $urandom_range(0, 9),
                   $urandom_range(0, 62) - 31, $urandom_range(1, 3), -1, unused);
      if (count % 3 == 0) begin
        add_op(2, READ, $urandom_range(7, 10), 0, 0, $urandom_range(1, 3), -1, unused);
      end
    end
    wait_idle();
    read_all(0, 15);

    $display("bank_rmw_tb: test mode captures the registered macro inputs");
    test_mode <= 1'b1;
    repeat (2) @(posedge clk);
    for (int count = 0; count < 4; count++) begin
      logic [63:0] inputs;
      #1;
      inputs = {mem_men, mem_wen, mem_ren, 1'b0, mem_din} ^ {4'd0, {6{mem_addr}}};
      @(posedge clk);
      #1;
      checks++;
      if (dout !== inputs) begin
        fail($sformatf("test-mode capture %h, expected %h", dout, inputs));
      end
    end
    test_mode <= 1'b0;

    checks++;
    if (forwarded == 0) begin
      fail("no update took the held write");
    end
    $display("bank_rmw_tb: %0d reads checked, %0d updates forwarded, %0d checks", reads_checked, forwarded, checks);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("bank_rmw_tb failed");
    end
    $finish;
  end

  initial begin
    #(64'd1_000_000_000);
    $display("bank_rmw_tb: queues %0d %0d %0d, requests %b %b, reads expected %0d", queue0.size(), queue1.size(),
             queue2.size(), comb_req, read_req, read_expect.size());
    $error("bank_rmw_tb: time-out");
    $finish;
  end

endmodule
