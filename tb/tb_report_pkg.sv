// Testbench error count

package tb_report_pkg;

  // Class methods are compiled once, where package functions would be copied into every caller.
  class report;
    static int errors = 0;
    static int checks = 0;
    static int error_limit = 20;

    static function void pass();
      checks++;
    endfunction

    static function void fail(string message);
      checks++;
      errors++;
      $display("[%0t] ERROR %s", $time, message);
      if (errors >= error_limit) begin
        $display("[%0t] ERROR limit of %0d errors reached", $time, error_limit);
        $display("BENCH FAIL");
        $error("BENCH FAIL");
        $finish;
      end
    endfunction

    static function void expect_equal(string what, logic [63:0] actual, logic [63:0] expected);
      if (actual !== expected) begin
        fail($sformatf("%s: expected 0x%0h, got 0x%0h", what, expected, actual));
      end else begin
        pass();
      end
    endfunction
  endclass

  // count a passed check
  function automatic void pass();
    report::pass();
  endfunction

  // count a failed check
  function automatic void fail(string message);
    report::fail(message);
  endfunction

  // compare two values
  function automatic void expect_equal(string what, logic [63:0] actual, logic [63:0] expected);
    report::expect_equal(what, actual, expected);
  endfunction

endpackage
