// Wrapper unit bench

`timescale 1ps/1ps

module tb_wrappers;

  logic clk = 1'b0;
  logic rst_n_async = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n_sync;
  logic d = 1'b0;
  logic q;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clock;
  int   gated_edges = 0;
  int   errors = 0;

  always #500 clk = ~clk;

  reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n_async),
    .test_mode   (test_mode),
    .rst_n_sync  (rst_n_sync)
  );

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_n_sync),
    .d     (d),
    .q     (q)
  );

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  always @(posedge gated_clock) gated_edges++;

  task automatic check(input logic condition, input string text);
    if (!condition) begin
      $display("ERROR at %0t ps: %s", $time, text);
      errors++;
    end
  endtask

  initial begin
    // release takes two edges
    $display("wrappers: reset synchronizer");
    repeat (3) @(posedge clk);
    #200;
    rst_n_async = 1'b1;
    @(posedge clk);
    #1;
    check(rst_n_sync == 1'b0, "released after one edge");
    @(posedge clk);
    #1;
    check(rst_n_sync == 1'b1, "not released after two edges");

    // assert at once, between edges
    #300;
    rst_n_async = 1'b0;
    #1;
    check(rst_n_sync == 1'b0, "assertion waited for an edge");
    #300;
    rst_n_async = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    check(rst_n_sync == 1'b1, "second release failed");

    // bypass in test mode
    test_mode = 1'b1;
    rst_n_async = 1'b0;
    #1;
    check(rst_n_sync == 1'b0, "test mode does not pass the reset low");
    rst_n_async = 1'b1;
    #1;
    check(rst_n_sync == 1'b1, "test mode does not pass the reset high");
    test_mode = 1'b0;
    repeat (3) @(posedge clk);

    // two flops from d to q
    $display("wrappers: two-flop synchronizer");
    @(negedge clk);
    d = 1'b1;
    @(posedge clk);
    #1;
    check(q == 1'b0, "q followed d after one edge");
    @(posedge clk);
    #1;
    check(q == 1'b1, "q missed d after two edges");

    // gate the clock by enable and by test enable
    $display("wrappers: clock gate");
    @(negedge clk);
    gated_edges = 0;
    repeat (4) @(negedge clk);
    check(gated_edges == 0, "gated clock ran while disabled");
    enable = 1'b1;
    repeat (4) @(negedge clk);
    check(gated_edges == 4, $sformatf("enabled gate gave %0d edges for 4", gated_edges));
    enable = 1'b0;
    test_enable = 1'b1;
    gated_edges = 0;
    repeat (3) @(negedge clk);
    check(gated_edges == 3, "test enable did not open the gate");
    test_enable = 1'b0;

    // change enable while the clock is high, which must not cut the pulse
    @(posedge clk);
    #100;
    enable = 1'b1;
    #1;
    check(gated_clock == 1'b0, "enable raised in the high phase leaked through");
    @(negedge clk);
    enable = 1'b0;

    if (errors == 0) begin
      $display("wrappers: PASS");
    end else begin
      $display("wrappers: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
