// Asynchronous FIFO unit bench

`timescale 1ps/1ps

module tb_async_fifo;

  logic        write_clock = 1'b0;
  logic        read_clock = 1'b0;
  logic        write_reset_n = 1'b0;
  logic        read_reset_n = 1'b0;
  logic        write_valid = 1'b0;
  logic [64:0] write_data = '0;
  logic        write_ready;
  logic        read_valid;
  logic [64:0] read_data;
  logic        read_ready = 1'b0;

  logic [64:0] expected [$];
  int          errors = 0;
  int          received = 0;
  int          sent = 0;
  int          write_half = 1250;
  int          read_half = 471;
  logic        traffic = 1'b0;
  logic        checking = 1'b1;

  always #(write_half) write_clock = ~write_clock;
  always #(read_half) read_clock = ~read_clock;

  async_fifo #(
    .WIDTH (65),
    .DEPTH (8)
  ) dut (
    .scan_en       (1'b0),
    .write_clock   (write_clock),
    .write_reset_n (write_reset_n),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_ready   (write_ready),
    .read_clock    (read_clock),
    .read_reset_n  (read_reset_n),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_ready    (read_ready)
  );

  // drive random writes
  always @(posedge write_clock) begin
    // the FIFO takes no word while its side is in reset
    if (write_valid && write_ready && write_reset_n) begin
      expected.push_back(write_data);
      sent++;
    end
    if (traffic && ($urandom_range(0, 3) != 0)) begin
      write_valid <= 1'b1;
      if (!(write_valid && !write_ready)) begin
        write_data <= {$urandom(), $urandom(), 1'($urandom())};
      end
    end else if (!(write_valid && !write_ready)) begin
      write_valid <= 1'b0;
    end
  end

  // check reads in order
  always @(posedge read_clock) begin
    if (read_valid && read_ready && read_reset_n) begin
      if (expected.size() == 0) begin
        $error("read with nothing written: %h", read_data);
        errors++;
      end else begin
        if (checking && read_data !== expected[0]) begin
          $error("read %h, expected %h", read_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
        received++;
      end
    end
    read_ready <= traffic && ($urandom_range(0, 4) != 0);
  end

  task automatic run_traffic(input int cycles);
    traffic = 1'b1;
    repeat (cycles) @(posedge write_clock);
  endtask

  initial begin
    $display("async_fifo: reset");
    repeat (4) @(posedge write_clock);
    write_reset_n = 1'b1;
    repeat (3) @(posedge read_clock);
    read_reset_n = 1'b1;

    $display("async_fifo: slow writer, fast reader");
    run_traffic(400);

    $display("async_fifo: fast writer, slow reader");
    write_half = 471;
    read_half = 1250;
    run_traffic(1000);

    $display("async_fifo: both sides reset in mid-traffic");
    #(333);
    write_reset_n = 1'b0;
    read_reset_n = 1'b0;
    traffic = 1'b0;
    @(posedge write_clock);
    @(posedge read_clock);
    #1;
    if (write_ready !== 1'b1 || read_valid !== 1'b0) begin
      $display("ERROR: FIFO not flushed by the reset");
      errors++;
    end
    expected.delete();
    repeat (3) @(posedge read_clock);
    #1;
    read_reset_n = 1'b1;
    traffic = 1'b1;
    repeat (2) @(posedge write_clock);
    #1;
    write_reset_n = 1'b1;
    run_traffic(600);

    $display("async_fifo: drain");
    traffic = 1'b0;
    repeat (40) @(posedge read_clock) read_ready <= 1'b1;
    if (expected.size() != 0) begin
      $error("%0d words left after drain", expected.size());
      errors++;
    end

    $display("async_fifo: %0d words sent, %0d received", sent, received);
    if (errors == 0 && received > 500) begin
      $display("async_fifo: PASS");
    end else begin
      $display("async_fifo: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
