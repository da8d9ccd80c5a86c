// Kankan-FRL top

module kankan_frl (
  input  logic          clk_core,
  input  logic          clk_sb,
  input  logic          rst_core_n,
  input  logic          rst_sb_n,

  input  logic [1:0]    rx_lane0_valid,
  input  logic [35:0]   rx_lane0_data,
  output logic [1:0]    tx_lane0_valid,
  output logic [35:0]   tx_lane0_data,

  input  logic [1:0]    rx_lane1_valid,
  input  logic [35:0]   rx_lane1_data,
  output logic [1:0]    tx_lane1_valid,
  output logic [35:0]   tx_lane1_data,

  input  logic [1:0]    rx_lane2_valid,
  input  logic [35:0]   rx_lane2_data,
  output logic [1:0]    tx_lane2_valid,
  output logic [35:0]   tx_lane2_data,

  input  logic [1:0]    rx_lane3_valid,
  input  logic [35:0]   rx_lane3_data,
  output logic [1:0]    tx_lane3_valid,
  output logic [35:0]   tx_lane3_data,

  input  logic [1:0]    rx_lane4_valid,
  input  logic [35:0]   rx_lane4_data,
  output logic [1:0]    tx_lane4_valid,
  output logic [35:0]   tx_lane4_data,

  input  logic [1:0]    rx_lane5_valid,
  input  logic [35:0]   rx_lane5_data,
  output logic [1:0]    tx_lane5_valid,
  output logic [35:0]   tx_lane5_data,

  input  logic [1:0]    rx_lane6_valid,
  input  logic [35:0]   rx_lane6_data,
  output logic [1:0]    tx_lane6_valid,
  output logic [35:0]   tx_lane6_data,

  input  logic [1:0]    rx_lane7_valid,
  input  logic [35:0]   rx_lane7_data,
  output logic [1:0]    tx_lane7_valid,
  output logic [35:0]   tx_lane7_data,

  input  logic          sb_in_valid,
  output logic          sb_in_ready,
  input  logic          sb_in_first,
  input  logic [63:0]   sb_in_data,
  output logic          sb_out_valid,
  input  logic          sb_out_ready,
  output logic          sb_out_first,
  output logic [63:0]   sb_out_data,

  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out,
  input  logic          test_mode
);

  logic          rst_core_sync_n;
  logic          rst_sb_sync_n;
  logic          rst_sb_in_core_n;
  logic          rst_core_in_sb_n;
  logic          rst_sideband_core_n;
  logic          rst_sideband_sb_n;

  logic [37:0]   rx_pins [8];
  logic [37:0]   rx_edge [8];
  logic [37:0]   tx_lane [8];
  logic [37:0]   tx_edge [8];
  logic [47:0]   dec_lane [8];
  logic [47:0]   dec_link [8];
  logic [45:0]   spl_link [8];
  logic [45:0]   spl_lane [8];

  logic [1:0]    sts_code_violation [8];
  logic          sts_framing_error [8];
  logic          sts_cw_corrected [8];
  logic          sts_cw_uncorr [8];
  logic          sts_cw_late [8];
  logic [1:0]    sts_decision_stale [8];
  logic [1:0]    sts_decision_missing [8];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]    lane_scan_out [8];
  /* verilator lint_on UNUSEDSIGNAL */

  logic [15:0]   code_violation_events;
  logic [7:0]    framing_error_events;
  logic [7:0]    cw_corrected_events;
  logic [7:0]    cw_uncorr_events;
  logic [7:0]    cw_late_events;
  logic [15:0]   decision_stale_events;
  logic [15:0]   decision_missing_events;

  logic [7:0]    link_dec_valid [2];
  logic [15:0]   link_dec_kind [2];
  logic [127:0]  link_dec_data [2];
  logic [31:0]   link_dec_tag [2];
  logic [7:0]    link_dec_bad [2];
  logic [7:0]    link_spl_valid [2];
  logic [31:0]   link_spl_tag [2];
  logic [15:0]   link_spl_mask [2];
  logic [127:0]  link_spl_data [2];

  logic [2:0]    link_ctrl [2];
  logic [13:0]   win_x0 [2];
  logic [13:0]   win_x1 [2];
  logic [11:0]   win_y0 [2];
  logic [11:0]   win_y1 [2];
  logic [3:0]    key [2];
  logic [575:0]  palette [2];

  logic [64:0]   repl_word0 [2];
  logic [64:0]   repl_word1 [2];
  logic [4:0]    repl_count [2];
  logic [1:0]    repl_pop [2];
  logic [4:0]    repl_stored [2];
  logic [4:0]    repl_aborted [2];
  logic [64:0]   osd_word0 [2];
  logic [64:0]   osd_word1 [2];
  logic [3:0]    osd_count [2];
  logic [1:0]    osd_pop [2];
  logic [3:0]    osd_stored [2];
  logic [3:0]    osd_aborted [2];

  logic [48:0]   config_word;
  logic [3:0]    config_count;
  logic          config_pop;
  logic [3:0]    config_stored;
  logic [3:0]    config_aborted;

  logic          copy_valid [2];
  logic          copy_first [2];
  logic [63:0]   copy_data [2];
  logic          copy_ready [2];
  logic          frame_valid [2];
  logic [3:0]    frame_number [2];
  logic [1:0]    ev_unlock;
  logic [1:0]    ev_osd_late;
  logic [1:0]    ev_repl_dropped;
  logic [1:0]    ev_repl_used;
  logic [1:0]    ev_copy_lost;
  logic [1:0]    ev_frame;

  logic          restart_taken;
  logic [1:0]    bad_words;
  logic          read_valid;
  logic [11:0]   read_address;
  logic [47:0]   read_data;
  logic          read_ready;
  logic          counter_clear;
  logic [11:0]   counter_address;
  logic [15:0]   counter_read_data;

  // synchronize each reset in its own domain
  reset_sync u_reset_core (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rst_core_sync_n)
  );

  reset_sync u_reset_sb (
    .clk         (clk_sb),
    .rst_n_async (rst_sb_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rst_sb_sync_n)
  );

  // synchronize each reset into the other domain
  reset_sync u_reset_sb_in_core (
    .clk         (clk_core),
    .rst_n_async (rst_sb_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rst_sb_in_core_n)
  );

  reset_sync u_reset_core_in_sb (
    .clk         (clk_sb),
    .rst_n_async (rst_core_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rst_core_in_sb_n)
  );

  // reset the sideband crossing on either reset
  assign rst_sideband_core_n = rst_core_sync_n & rst_sb_in_core_n;
  assign rst_sideband_sb_n   = rst_sb_sync_n & rst_core_in_sb_n;

  // gather receive pins
  assign rx_pins[0] = {rx_lane0_data, rx_lane0_valid};
  assign rx_pins[1] = {rx_lane1_data, rx_lane1_valid};
  assign rx_pins[2] = {rx_lane2_data, rx_lane2_valid};
  assign rx_pins[3] = {rx_lane3_data, rx_lane3_valid};
  assign rx_pins[4] = {rx_lane4_data, rx_lane4_valid};
  assign rx_pins[5] = {rx_lane5_data, rx_lane5_valid};
  assign rx_pins[6] = {rx_lane6_data, rx_lane6_valid};
  assign rx_pins[7] = {rx_lane7_data, rx_lane7_valid};

  // drive transmit pins
  assign tx_lane0_valid = tx_edge[0][1:0];
  assign tx_lane0_data  = tx_edge[0][37:2];
  assign tx_lane1_valid = tx_edge[1][1:0];
  assign tx_lane1_data  = tx_edge[1][37:2];
  assign tx_lane2_valid = tx_edge[2][1:0];
  assign tx_lane2_data  = tx_edge[2][37:2];
  assign tx_lane3_valid = tx_edge[3][1:0];
  assign tx_lane3_data  = tx_edge[3][37:2];
  assign tx_lane4_valid = tx_edge[4][1:0];
  assign tx_lane4_data  = tx_edge[4][37:2];
  assign tx_lane5_valid = tx_edge[5][1:0];
  assign tx_lane5_data  = tx_edge[5][37:2];
  assign tx_lane6_valid = tx_edge[6][1:0];
  assign tx_lane6_data  = tx_edge[6][37:2];
  assign tx_lane7_valid = tx_edge[7][1:0];
  assign tx_lane7_data  = tx_edge[7][37:2];

  // connect lane 0
  edge_register #(
    .WIDTH (38)
  ) u_rx_edge0 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (rx_pins[0]),
    .q     (rx_edge[0])
  );

  frl_lane u_lane0 (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_sync_n),
    .rx_valid             (rx_edge[0][1:0]),
    .rx_data              (rx_edge[0][37:2]),
    .tx_valid             (tx_lane[0][1:0]),
    .tx_data              (tx_lane[0][37:2]),
    .cfg_lane_index       (2'd0),
    .dec_valid            (dec_lane[0][1:0]),
    .dec_kind             (dec_lane[0][5:2]),
    .dec_data             (dec_lane[0][37:6]),
    .dec_tag              (dec_lane[0][45:38]),
    .dec_bad              (dec_lane[0][47:46]),
    .spl_valid            (spl_lane[0][1:0]),
    .spl_tag              (spl_lane[0][9:2]),
    .spl_mask             (spl_lane[0][13:10]),
    .spl_data             (spl_lane[0][45:14]),
    .sts_code_violation   (sts_code_violation[0]),
    .sts_framing_error    (sts_framing_error[0]),
    .sts_cw_corrected     (sts_cw_corrected[0]),
    .sts_cw_uncorr        (sts_cw_uncorr[0]),
    .sts_cw_late          (sts_cw_late[0]),
    .sts_decision_stale   (sts_decision_stale[0]),
    .sts_decision_missing (sts_decision_missing[0]),
    .scan_en              (scan_en),
    .scan_in              (4'd0),
    .scan_out             (lane_scan_out[0])
  );

  edge_register #(
    .WIDTH (38)
  ) u_tx_edge0 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (tx_lane[0]),
    .q     (tx_edge[0])
  );

  bus_register #(
    .WIDTH (48)
  ) u_dec_reg0 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (dec_lane[0]),
    .q     (dec_link[0])
  );

  bus_register #(
    .WIDTH (46)
  ) u_spl_reg0 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (spl_link[0]),
    .q     (spl_lane[0])
  );

  // connect lane 1
  edge_register #(
    .WIDTH (38)
  ) u_rx_edge1 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (rx_pins[1]),
    .q     (rx_edge[1])
  );

  frl_lane u_lane1 (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_sync_n),
    .rx_valid             (rx_edge[1][1:0]),
    .rx_data              (rx_edge[1][37:2]),
    .tx_valid             (tx_lane[1][1:0]),
    .tx_data              (tx_lane[1][37:2]),
    .cfg_lane_index       (2'd1),
    .dec_valid            (dec_lane[1][1:0]),
    .dec_kind             (dec_lane[1][5:2]),
    .dec_data             (dec_lane[1][37:6]),
    .dec_tag              (dec_lane[1][45:38]),
    .dec_bad              (dec_lane[1][47:46]),
    .spl_valid            (spl_lane[1][1:0]),
    .spl_tag              (spl_lane[1][9:2]),
    .spl_mask             (spl_lane[1][13:10]),
    .spl_data             (spl_lane[1][45:14]),
    .sts_code_violation   (sts_code_violation[1]),
    .sts_framing_error    (sts_framing_error[1]),
    .sts_cw_corrected     (sts_cw_corrected[1]),
    .sts_cw_uncorr        (sts_cw_uncorr[1]),
    .sts_cw_late          (sts_cw_late[1]),
    .sts_decision_stale   (sts_decision_stale[1]),
    .sts_decision_missing (sts_decision_missing[1]),
    .scan_en              (scan_en),
    .scan_in              (4'd0),
    .scan_out             (lane_scan_out[1])
  );

  edge_register #(
    .WIDTH (38)
  ) u_tx_edge1 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (tx_lane[1]),
    .q     (tx_edge[1])
  );

  bus_register #(
    .WIDTH (48)
  ) u_dec_reg1 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (dec_lane[1]),
    .q     (dec_link[1])
  );

  bus_register #(
    .WIDTH (46)
  ) u_spl_reg1 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (spl_link[1]),
    .q     (spl_lane[1])
  );

  // connect lane 2
  edge_register #(
    .WIDTH (38)
  ) u_rx_edge2 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (rx_pins[2]),
    .q     (rx_edge[2])
  );

  frl_lane u_lane2 (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_sync_n),
    .rx_valid             (rx_edge[2][1:0]),
    .rx_data              (rx_edge[2][37:2]),
    .tx_valid             (tx_lane[2][1:0]),
    .tx_data              (tx_lane[2][37:2]),
    .cfg_lane_index       (2'd2),
    .dec_valid            (dec_lane[2][1:0]),
    .dec_kind             (dec_lane[2][5:2]),
    .dec_data             (dec_lane[2][37:6]),
    .dec_tag              (dec_lane[2][45:38]),
    .dec_bad              (dec_lane[2][47:46]),
    .spl_valid            (spl_lane[2][1:0]),
    .spl_tag              (spl_lane[2][9:2]),
    .spl_mask             (spl_lane[2][13:10]),
    .spl_data             (spl_lane[2][45:14]),
    .sts_code_violation   (sts_code_violation[2]),
    .sts_framing_error    (sts_framing_error[2]),
    .sts_cw_corrected     (sts_cw_corrected[2]),
    .sts_cw_uncorr        (sts_cw_uncorr[2]),
    .sts_cw_late          (sts_cw_late[2]),
    .sts_decision_stale   (sts_decision_stale[2]),
    .sts_decision_missing (sts_decision_missing[2]),
    .scan_en              (scan_en),
    .scan_in              (4'd0),
    .scan_out             (lane_scan_out[2])
  );

  edge_register #(
    .WIDTH (38)
  ) u_tx_edge2 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (tx_lane[2]),
    .q     (tx_edge[2])
  );

  bus_register #(
    .WIDTH (48)
  ) u_dec_reg2 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (dec_lane[2]),
    .q     (dec_link[2])
  );

  bus_register #(
    .WIDTH (46)
  ) u_spl_reg2 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (spl_link[2]),
    .q     (spl_lane[2])
  );

  // connect lane 3
  edge_register #(
    .WIDTH (38)
  ) u_rx_edge3 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (rx_pins[3]),
    .q     (rx_edge[3])
  );

  frl_lane u_lane3 (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_sync_n),
    .rx_valid             (rx_edge[3][1:0]),
    .rx_data              (rx_edge[3][37:2]),
    .tx_valid             (tx_lane[3][1:0]),
    .tx_data              (tx_lane[3][37:2]),
    .cfg_lane_index       (2'd3),
    .dec_valid            (dec_lane[3][1:0]),
    .dec_kind             (dec_lane[3][5:2]),
    .dec_data             (dec_lane[3][37:6]),
    .dec_tag              (dec_lane[3][45:38]),
    .dec_bad              (dec_lane[3][47:46]),
    .spl_valid            (spl_lane[3][1:0]),
    .spl_tag              (spl_lane[3][9:2]),
    .spl_mask             (spl_lane[3][13:10]),
    .spl_data             (spl_lane[3][45:14]),
    .sts_code_violation   (sts_code_violation[3]),
    .sts_framing_error    (sts_framing_error[3]),
    .sts_cw_corrected     (sts_cw_corrected[3]),
    .sts_cw_uncorr        (sts_cw_uncorr[3]),
    .sts_cw_late          (sts_cw_late[3]),
    .sts_decision_stale   (sts_decision_stale[3]),
    .sts_decision_missing (sts_decision_missing[3]),
    .scan_en              (scan_en),
    .scan_in              (4'd0),
    .scan_out             (lane_scan_out[3])
  );

  edge_register #(
    .WIDTH (38)
  ) u_tx_edge3 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (tx_lane[3]),
    .q     (tx_edge[3])
  );

  bus_register #(
    .WIDTH (48)
  ) u_dec_reg3 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (dec_lane[3]),
    .q     (dec_link[3])
  );

  bus_register #(
    .WIDTH (46)
  ) u_spl_reg3 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (spl_link[3]),
    .q     (spl_lane[3])
  );

  // connect lane 4
  edge_register #(
    .WIDTH (38)
  ) u_rx_edge4 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (rx_pins[4]),
    .q     (rx_edge[4])
  );

  frl_lane u_lane4 (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_sync_n),
    .rx_valid             (rx_edge[4][1:0]),
    .rx_data              (rx_edge[4][37:2]),
    .tx_valid             (tx_lane[4][1:0]),
    .tx_data              (tx_lane[4][37:2]),
    .cfg_lane_index       (2'd0),
    .dec_valid            (dec_lane[4][1:0]),
    .dec_kind             (dec_lane[4][5:2]),
    .dec_data             (dec_lane[4][37:6]),
    .dec_tag              (dec_lane[4][45:38]),
    .dec_bad              (dec_lane[4][47:46]),
    .spl_valid            (spl_lane[4][1:0]),
    .spl_tag              (spl_lane[4][9:2]),
    .spl_mask             (spl_lane[4][13:10]),
    .spl_data             (spl_lane[4][45:14]),
    .sts_code_violation   (sts_code_violation[4]),
    .sts_framing_error    (sts_framing_error[4]),
    .sts_cw_corrected     (sts_cw_corrected[4]),
    .sts_cw_uncorr        (sts_cw_uncorr[4]),
    .sts_cw_late          (sts_cw_late[4]),
    .sts_decision_stale   (sts_decision_stale[4]),
    .sts_decision_missing (sts_decision_missing[4]),
    .scan_en              (scan_en),
    .scan_in              (4'd0),
    .scan_out             (lane_scan_out[4])
  );

  edge_register #(
    .WIDTH (38)
  ) u_tx_edge4 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (tx_lane[4]),
    .q     (tx_edge[4])
  );

  bus_register #(
    .WIDTH (48)
  ) u_dec_reg4 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (dec_lane[4]),
    .q     (dec_link[4])
  );

  bus_register #(
    .WIDTH (46)
  ) u_spl_reg4 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (spl_link[4]),
    .q     (spl_lane[4])
  );

  // connect lane 5
  edge_register #(
    .WIDTH (38)
  ) u_rx_edge5 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (rx_pins[5]),
    .q     (rx_edge[5])
  );

  frl_lane u_lane5 (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_sync_n),
    .rx_valid             (rx_edge[5][1:0]),
    .rx_data              (rx_edge[5][37:2]),
    .tx_valid             (tx_lane[5][1:0]),
    .tx_data              (tx_lane[5][37:2]),
    .cfg_lane_index       (2'd1),
    .dec_valid            (dec_lane[5][1:0]),
    .dec_kind             (dec_lane[5][5:2]),
    .dec_data             (dec_lane[5][37:6]),
    .dec_tag              (dec_lane[5][45:38]),
    .dec_bad              (dec_lane[5][47:46]),
    .spl_valid            (spl_lane[5][1:0]),
    .spl_tag              (spl_lane[5][9:2]),
    .spl_mask             (spl_lane[5][13:10]),
    .spl_data             (spl_lane[5][45:14]),
    .sts_code_violation   (sts_code_violation[5]),
    .sts_framing_error    (sts_framing_error[5]),
    .sts_cw_corrected     (sts_cw_corrected[5]),
    .sts_cw_uncorr        (sts_cw_uncorr[5]),
    .sts_cw_late          (sts_cw_late[5]),
    .sts_decision_stale   (sts_decision_stale[5]),
    .sts_decision_missing (sts_decision_missing[5]),
    .scan_en              (scan_en),
    .scan_in              (4'd0),
    .scan_out             (lane_scan_out[5])
  );

  edge_register #(
    .WIDTH (38)
  ) u_tx_edge5 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (tx_lane[5]),
    .q     (tx_edge[5])
  );

  bus_register #(
    .WIDTH (48)
  ) u_dec_reg5 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (dec_lane[5]),
    .q     (dec_link[5])
  );

  bus_register #(
    .WIDTH (46)
  ) u_spl_reg5 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (spl_link[5]),
    .q     (spl_lane[5])
  );

  // connect lane 6
  edge_register #(
    .WIDTH (38)
  ) u_rx_edge6 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (rx_pins[6]),
    .q     (rx_edge[6])
  );

  frl_lane u_lane6 (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_sync_n),
    .rx_valid             (rx_edge[6][1:0]),
    .rx_data              (rx_edge[6][37:2]),
    .tx_valid             (tx_lane[6][1:0]),
    .tx_data              (tx_lane[6][37:2]),
    .cfg_lane_index       (2'd2),
    .dec_valid            (dec_lane[6][1:0]),
    .dec_kind             (dec_lane[6][5:2]),
    .dec_data             (dec_lane[6][37:6]),
    .dec_tag              (dec_lane[6][45:38]),
    .dec_bad              (dec_lane[6][47:46]),
    .spl_valid            (spl_lane[6][1:0]),
    .spl_tag              (spl_lane[6][9:2]),
    .spl_mask             (spl_lane[6][13:10]),
    .spl_data             (spl_lane[6][45:14]),
    .sts_code_violation   (sts_code_violation[6]),
    .sts_framing_error    (sts_framing_error[6]),
    .sts_cw_corrected     (sts_cw_corrected[6]),
    .sts_cw_uncorr        (sts_cw_uncorr[6]),
    .sts_cw_late          (sts_cw_late[6]),
    .sts_decision_stale   (sts_decision_stale[6]),
    .sts_decision_missing (sts_decision_missing[6]),
    .scan_en              (scan_en),
    .scan_in              (4'd0),
    .scan_out             (lane_scan_out[6])
  );

  edge_register #(
    .WIDTH (38)
  ) u_tx_edge6 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (tx_lane[6]),
    .q     (tx_edge[6])
  );

  bus_register #(
    .WIDTH (48)
  ) u_dec_reg6 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (dec_lane[6]),
    .q     (dec_link[6])
  );

  bus_register #(
    .WIDTH (46)
  ) u_spl_reg6 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (spl_link[6]),
    .q     (spl_lane[6])
  );

  // connect lane 7
  edge_register #(
    .WIDTH (38)
  ) u_rx_edge7 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (rx_pins[7]),
    .q     (rx_edge[7])
  );

  frl_lane u_lane7 (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_sync_n),
    .rx_valid             (rx_edge[7][1:0]),
    .rx_data              (rx_edge[7][37:2]),
    .tx_valid             (tx_lane[7][1:0]),
    .tx_data              (tx_lane[7][37:2]),
    .cfg_lane_index       (2'd3),
    .dec_valid            (dec_lane[7][1:0]),
    .dec_kind             (dec_lane[7][5:2]),
    .dec_data             (dec_lane[7][37:6]),
    .dec_tag              (dec_lane[7][45:38]),
    .dec_bad              (dec_lane[7][47:46]),
    .spl_valid            (spl_lane[7][1:0]),
    .spl_tag              (spl_lane[7][9:2]),
    .spl_mask             (spl_lane[7][13:10]),
    .spl_data             (spl_lane[7][45:14]),
    .sts_code_violation   (sts_code_violation[7]),
    .sts_framing_error    (sts_framing_error[7]),
    .sts_cw_corrected     (sts_cw_corrected[7]),
    .sts_cw_uncorr        (sts_cw_uncorr[7]),
    .sts_cw_late          (sts_cw_late[7]),
    .sts_decision_stale   (sts_decision_stale[7]),
    .sts_decision_missing (sts_decision_missing[7]),
    .scan_en              (scan_en),
    .scan_in              (4'd0),
    .scan_out             (lane_scan_out[7])
  );

  edge_register #(
    .WIDTH (38)
  ) u_tx_edge7 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (tx_lane[7]),
    .q     (tx_edge[7])
  );

  bus_register #(
    .WIDTH (48)
  ) u_dec_reg7 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (dec_lane[7]),
    .q     (dec_link[7])
  );

  bus_register #(
    .WIDTH (46)
  ) u_spl_reg7 (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (spl_link[7]),
    .q     (spl_lane[7])
  );

  // gather lane events for the counters
  for (genvar lane = 0; lane < 8; lane++) begin : g_events
    assign code_violation_events[2*lane +: 2]   = sts_code_violation[lane];
    assign framing_error_events[lane]           = sts_framing_error[lane];
    assign cw_corrected_events[lane]            = sts_cw_corrected[lane];
    assign cw_uncorr_events[lane]               = sts_cw_uncorr[lane];
    assign cw_late_events[lane]                 = sts_cw_late[lane];
    assign decision_stale_events[2*lane +: 2]   = sts_decision_stale[lane];
    assign decision_missing_events[2*lane +: 2] = sts_decision_missing[lane];
  end

  // slice lane buses for the links, lane k of a link at index k
  for (genvar link = 0; link < 2; link++) begin : g_link_bus
    for (genvar index = 0; index < 4; index++) begin : g_index
      assign link_dec_valid[link][2*index +: 2]   = dec_link[4*link+index][1:0];
      assign link_dec_kind[link][4*index +: 4]    = dec_link[4*link+index][5:2];
      assign link_dec_data[link][32*index +: 32]  = dec_link[4*link+index][37:6];
      assign link_dec_tag[link][8*index +: 8]     = dec_link[4*link+index][45:38];
      assign link_dec_bad[link][2*index +: 2]     = dec_link[4*link+index][47:46];

      assign spl_link[4*link+index] = {link_spl_data[link][32*index +: 32],
                                       link_spl_mask[link][4*index +: 4],
                                       link_spl_tag[link][8*index +: 8],
                                       link_spl_valid[link][2*index +: 2]};
    end
  end

  // parse the main link
  frl_link #(
    .LINK (1'b0)
  ) u_link_main (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_sync_n),
    .scan_en         (scan_en),
    .lane_dec_valid  (link_dec_valid[0]),
    .lane_dec_kind   (link_dec_kind[0]),
    .lane_dec_data   (link_dec_data[0]),
    .lane_dec_tag    (link_dec_tag[0]),
    .lane_dec_bad    (link_dec_bad[0]),
    .lane_spl_valid  (link_spl_valid[0]),
    .lane_spl_tag    (link_spl_tag[0]),
    .lane_spl_mask   (link_spl_mask[0]),
    .lane_spl_data   (link_spl_data[0]),
    .cfg_link_ctrl   (link_ctrl[0]),
    .cfg_win_x0      (win_x0[0]),
    .cfg_win_x1      (win_x1[0]),
    .cfg_win_y0      (win_y0[0]),
    .cfg_win_y1      (win_y1[0]),
    .cfg_key         (key[0]),
    .cfg_palette     (palette[0]),
    .repl_word0      (repl_word0[0]),
    .repl_word1      (repl_word1[0]),
    .repl_count      (repl_count[0]),
    .repl_pop        (repl_pop[0]),
    .osd_word0       (osd_word0[0]),
    .osd_word1       (osd_word1[0]),
    .osd_count       (osd_count[0]),
    .osd_pop         (osd_pop[0]),
    .copy_valid      (copy_valid[0]),
    .copy_first      (copy_first[0]),
    .copy_data       (copy_data[0]),
    .copy_ready      (copy_ready[0]),
    .frame_valid     (frame_valid[0]),
    .frame_number    (frame_number[0]),
    .ev_unlock       (ev_unlock[0]),
    .ev_osd_late     (ev_osd_late[0]),
    .ev_repl_dropped (ev_repl_dropped[0]),
    .ev_repl_used    (ev_repl_used[0]),
    .ev_copy_lost    (ev_copy_lost[0])
  );

  // parse the zone-2 link
  frl_link #(
    .LINK (1'b1)
  ) u_link_zone2 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_sync_n),
    .scan_en         (scan_en),
    .lane_dec_valid  (link_dec_valid[1]),
    .lane_dec_kind   (link_dec_kind[1]),
    .lane_dec_data   (link_dec_data[1]),
    .lane_dec_tag    (link_dec_tag[1]),
    .lane_dec_bad    (link_dec_bad[1]),
    .lane_spl_valid  (link_spl_valid[1]),
    .lane_spl_tag    (link_spl_tag[1]),
    .lane_spl_mask   (link_spl_mask[1]),
    .lane_spl_data   (link_spl_data[1]),
    .cfg_link_ctrl   (link_ctrl[1]),
    .cfg_win_x0      (win_x0[1]),
    .cfg_win_x1      (win_x1[1]),
    .cfg_win_y0      (win_y0[1]),
    .cfg_win_y1      (win_y1[1]),
    .cfg_key         (key[1]),
    .cfg_palette     (palette[1]),
    .repl_word0      (repl_word0[1]),
    .repl_word1      (repl_word1[1]),
    .repl_count      (repl_count[1]),
    .repl_pop        (repl_pop[1]),
    .osd_word0       (osd_word0[1]),
    .osd_word1       (osd_word1[1]),
    .osd_count       (osd_count[1]),
    .osd_pop         (osd_pop[1]),
    .copy_valid      (copy_valid[1]),
    .copy_first      (copy_first[1]),
    .copy_data       (copy_data[1]),
    .copy_ready      (copy_ready[1]),
    .frame_valid     (frame_valid[1]),
    .frame_number    (frame_number[1]),
    .ev_unlock       (ev_unlock[1]),
    .ev_osd_late     (ev_osd_late[1]),
    .ev_repl_dropped (ev_repl_dropped[1]),
    .ev_repl_used    (ev_repl_used[1]),
    .ev_copy_lost    (ev_copy_lost[1])
  );

  assign ev_frame = {frame_valid[1], frame_valid[0]};

  // sort sideband words into destination queues
  sideband_rx u_sideband_rx (
    .scan_en             (scan_en),
    .clk_sb              (clk_sb),
    .rst_sideband_sb_n   (rst_sideband_sb_n),
    .sb_in_valid         (sb_in_valid),
    .sb_in_ready         (sb_in_ready),
    .sb_in_first         (sb_in_first),
    .sb_in_data          (sb_in_data),
    .restart_taken       (restart_taken),
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_sync_n),
    .rst_sideband_core_n (rst_sideband_core_n),
    .config_word         (config_word),
    .config_count        (config_count),
    .config_pop          (config_pop),
    .config_stored       (config_stored),
    .config_aborted      (config_aborted),
    .repl_main_word0     (repl_word0[0]),
    .repl_main_word1     (repl_word1[0]),
    .repl_main_count     (repl_count[0]),
    .repl_main_pop       (repl_pop[0]),
    .repl_main_stored    (repl_stored[0]),
    .repl_main_aborted   (repl_aborted[0]),
    .repl_zone2_word0    (repl_word0[1]),
    .repl_zone2_word1    (repl_word1[1]),
    .repl_zone2_count    (repl_count[1]),
    .repl_zone2_pop      (repl_pop[1]),
    .repl_zone2_stored   (repl_stored[1]),
    .repl_zone2_aborted  (repl_aborted[1]),
    .osd_main_word0      (osd_word0[0]),
    .osd_main_word1      (osd_word1[0]),
    .osd_main_count      (osd_count[0]),
    .osd_main_pop        (osd_pop[0]),
    .osd_main_stored     (osd_stored[0]),
    .osd_main_aborted    (osd_aborted[0]),
    .osd_zone2_word0     (osd_word0[1]),
    .osd_zone2_word1     (osd_word1[1]),
    .osd_zone2_count     (osd_count[1]),
    .osd_zone2_pop       (osd_pop[1]),
    .osd_zone2_stored    (osd_stored[1]),
    .osd_zone2_aborted   (osd_aborted[1]),
    .bad_words           (bad_words)
  );

  // return credits, reads, frame starts and copies
  sideband_tx u_sideband_tx (
    .scan_en             (scan_en),
    .clk_core            (clk_core),
    .rst_sideband_core_n (rst_sideband_core_n),
    .config_stored       (config_stored),
    .repl_main_stored    (repl_stored[0]),
    .repl_zone2_stored   (repl_stored[1]),
    .osd_main_stored     (osd_stored[0]),
    .osd_zone2_stored    (osd_stored[1]),
    .config_pop          (config_pop),
    .repl_main_pop       (repl_pop[0]),
    .repl_zone2_pop      (repl_pop[1]),
    .osd_main_pop        (osd_pop[0]),
    .osd_zone2_pop       (osd_pop[1]),
    .config_aborted      (config_aborted),
    .repl_main_aborted   (repl_aborted[0]),
    .repl_zone2_aborted  (repl_aborted[1]),
    .osd_main_aborted    (osd_aborted[0]),
    .osd_zone2_aborted   (osd_aborted[1]),
    .read_valid          (read_valid),
    .read_address        (read_address),
    .read_data           (read_data),
    .read_ready          (read_ready),
    .frame_main_valid    (frame_valid[0]),
    .frame_main_number   (frame_number[0]),
    .frame_zone2_valid   (frame_valid[1]),
    .frame_zone2_number  (frame_number[1]),
    .copy_main_valid     (copy_valid[0]),
    .copy_main_first     (copy_first[0]),
    .copy_main_data      (copy_data[0]),
    .copy_main_ready     (copy_ready[0]),
    .copy_zone2_valid    (copy_valid[1]),
    .copy_zone2_first    (copy_first[1]),
    .copy_zone2_data     (copy_data[1]),
    .copy_zone2_ready    (copy_ready[1]),
    .clk_sb              (clk_sb),
    .rst_sideband_sb_n   (rst_sideband_sb_n),
    .sb_out_valid        (sb_out_valid),
    .sb_out_ready        (sb_out_ready),
    .sb_out_first        (sb_out_first),
    .sb_out_data         (sb_out_data),
    .restart_taken       (restart_taken)
  );

  // execute configuration packets
  config_regs u_config_regs (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .config_word       (config_word),
    .config_count      (config_count),
    .config_pop        (config_pop),
    .counter_clear     (counter_clear),
    .counter_address   (counter_address),
    .counter_read_data (counter_read_data),
    .read_valid        (read_valid),
    .read_address      (read_address),
    .read_data         (read_data),
    .read_ready        (read_ready),
    .main_link_ctrl    (link_ctrl[0]),
    .main_win_x0       (win_x0[0]),
    .main_win_x1       (win_x1[0]),
    .main_win_y0       (win_y0[0]),
    .main_win_y1       (win_y1[0]),
    .main_key          (key[0]),
    .main_palette      (palette[0]),
    .zone2_link_ctrl   (link_ctrl[1]),
    .zone2_win_x0      (win_x0[1]),
    .zone2_win_x1      (win_x1[1]),
    .zone2_win_y0      (win_y0[1]),
    .zone2_win_y1      (win_y1[1]),
    .zone2_key         (key[1]),
    .zone2_palette     (palette[1])
  );

  // count events
  status_counters u_status_counters (
    .clk                   (clk_core),
    .rst_n                 (rst_core_sync_n),
    .lane_code_violation   (code_violation_events),
    .lane_framing_error    (framing_error_events),
    .lane_cw_corrected     (cw_corrected_events),
    .lane_cw_uncorr        (cw_uncorr_events),
    .lane_cw_late          (cw_late_events),
    .lane_decision_stale   (decision_stale_events),
    .lane_decision_missing (decision_missing_events),
    .link_unlock           (ev_unlock),
    .link_osd_late         (ev_osd_late),
    .link_repl_dropped     (ev_repl_dropped),
    .link_repl_used        (ev_repl_used),
    .link_copy_lost        (ev_copy_lost),
    .link_frame            (ev_frame),
    .sb_bad_words          (bad_words),
    .clear                 (counter_clear),
    .address               (counter_address),
    .read_data             (counter_read_data)
  );

  // Tie the scan outputs low and leave the lanes' chains open, because the
  // flow stitches every chain after placement.
  assign scan_out = 8'd0;

endmodule
