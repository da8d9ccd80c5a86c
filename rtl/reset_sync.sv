// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage;
  logic release_n;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage     <= 1'b0;
      release_n <= 1'b0;
    end else begin
      stage     <= 1'b1;
      release_n <= stage;
    end
  end

  // Build the test-mode bypass from kit cells. A synthesized mux gets a
  // consensus term that lets the raw reset past the synchronizer even with
  // test_mode held at 0, so the AND-OR is instantiated instead.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_async),
    .B1 (test_mode_n),
    .B2 (release_n),
    .Y  (rst_n_sync)
  );

endmodule
