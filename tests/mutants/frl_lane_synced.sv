// Lane partition behind the core reset synchronizer

module frl_lane_synced (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic [1:0]  rx_valid,
  input  logic [35:0] rx_data,
  output logic [1:0]  tx_valid,
  output logic [35:0] tx_data,

  input  logic [1:0]  cfg_lane_index,

  output logic [1:0]  dec_valid,
  output logic [3:0]  dec_kind,
  output logic [31:0] dec_data,
  output logic [7:0]  dec_tag,
  output logic [1:0]  dec_bad,

  input  logic [1:0]  spl_valid,
  input  logic [7:0]  spl_tag,
  input  logic [3:0]  spl_mask,
  input  logic [31:0] spl_data,

  output logic [1:0]  sts_code_violation,
  output logic        sts_framing_error,
  output logic        sts_cw_corrected,
  output logic        sts_cw_uncorr,
  output logic        sts_cw_late,
  output logic [1:0]  sts_decision_stale,
  output logic [1:0]  sts_decision_missing,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic rst_core_sync_n;

  // Hold the partition reset low for two edges at least, as the top does in
  // the functional mode (test_mode low).
  reset_sync u_reset_core (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .test_mode   (1'b0),
    .rst_n_sync  (rst_core_sync_n)
  );

  frl_lane u_lane (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_sync_n),
    .rx_valid             (rx_valid),
    .rx_data              (rx_data),
    .tx_valid             (tx_valid),
    .tx_data              (tx_data),
    .cfg_lane_index       (cfg_lane_index),
    .dec_valid            (dec_valid),
    .dec_kind             (dec_kind),
    .dec_data             (dec_data),
    .dec_tag              (dec_tag),
    .dec_bad              (dec_bad),
    .spl_valid            (spl_valid),
    .spl_tag              (spl_tag),
    .spl_mask             (spl_mask),
    .spl_data             (spl_data),
    .sts_code_violation   (sts_code_violation),
    .sts_framing_error    (sts_framing_error),
    .sts_cw_corrected     (sts_cw_corrected),
    .sts_cw_uncorr        (sts_cw_uncorr),
    .sts_cw_late          (sts_cw_late),
    .sts_decision_stale   (sts_decision_stale),
    .sts_decision_missing (sts_decision_missing),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

endmodule
