// Status counters

module status_counters (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [15:0]   lane_code_violation,
  input  logic [7:0]    lane_framing_error,
  input  logic [7:0]    lane_cw_corrected,
  input  logic [7:0]    lane_cw_uncorr,
  input  logic [7:0]    lane_cw_late,
  input  logic [15:0]   lane_decision_stale,
  input  logic [15:0]   lane_decision_missing,

  input  logic [1:0]    link_unlock,
  input  logic [1:0]    link_osd_late,
  input  logic [1:0]    link_repl_dropped,
  input  logic [1:0]    link_repl_used,
  input  logic [1:0]    link_copy_lost,
  input  logic [1:0]    link_frame,

  input  logic [1:0]    sb_bad_words,

  input  logic          clear,
  input  logic [11:0]   address,
  output logic [15:0]   read_data
);

  logic [1:0]  lane_events [8][7];
  logic [1:0]  link_events [2][6];
  logic [1:0]  bad_events;
  logic [15:0] lane_value [8][7];
  logic [15:0] link_value [2][6];
  logic [15:0] bad_value;
  logic        counter_space;
  logic [15:0] selected;
  logic [7:0][6:0] lane_clear;
  logic [1:0][5:0] link_clear;
  logic        bad_clear;

  // register events near the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 8; lane++) begin
        for (int kind = 0; kind < 7; kind++) begin
          lane_events[lane][kind] <= '0;
        end
      end
      for (int link = 0; link < 2; link++) begin
        for (int kind = 0; kind < 6; kind++) begin
          link_events[link][kind] <= '0;
        end
      end
      bad_events <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        lane_events[lane][0] <= {1'b0, lane_code_violation[2*lane]} + {1'b0, lane_code_violation[2*lane+1]};
        lane_events[lane][1] <= {1'b0, lane_framing_error[lane]};
        lane_events[lane][2] <= {1'b0, lane_cw_corrected[lane]};
        lane_events[lane][3] <= {1'b0, lane_cw_uncorr[lane]};
        lane_events[lane][4] <= {1'b0, lane_cw_late[lane]};
        lane_events[lane][5] <= {1'b0, lane_decision_stale[2*lane]} + {1'b0, lane_decision_stale[2*lane+1]};
        lane_events[lane][6] <= {1'b0, lane_decision_missing[2*lane]} + {1'b0, lane_decision_missing[2*lane+1]};
      end
      for (int link = 0; link < 2; link++) begin
        link_events[link][0] <= {1'b0, link_unlock[link]};
        link_events[link][1] <= {1'b0, link_osd_late[link]};
        link_events[link][2] <= {1'b0, link_repl_dropped[link]};
        link_events[link][3] <= {1'b0, link_repl_used[link]};
        link_events[link][4] <= {1'b0, link_copy_lost[link]};
        link_events[link][5] <= {1'b0, link_frame[link]};
      end
      bad_events <= sb_bad_words;
    end
  end

  assign counter_space = (address[11:8] == 4'h3);

  // decode clears a cycle ahead of the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 8; lane++) begin
        for (int kind = 0; kind < 7; kind++) begin
          lane_clear[lane][kind] <= 1'b0;
        end
      end
      for (int link = 0; link < 2; link++) begin
        for (int kind = 0; kind < 6; kind++) begin
          link_clear[link][kind] <= 1'b0;
        end
      end
      bad_clear <= 1'b0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        for (int kind = 0; kind < 7; kind++) begin
          lane_clear[lane][kind] <= clear & counter_space & (address[7:0] == 8'(8 * lane + kind));
        end
      end
      for (int link = 0; link < 2; link++) begin
        for (int kind = 0; kind < 6; kind++) begin
          link_clear[link][kind] <= clear & counter_space & (address[7:0] == 8'(128 + 8 * link + kind));
        end
      end
      bad_clear <= clear & counter_space & (address[7:0] == 8'hF0);
    end
  end

  // count lane events at 0x300 + 8n + k
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    for (genvar kind = 0; kind < 7; kind++) begin : g_kind
      event_counter u_counter (
        .clk    (clk),
        .rst_n  (rst_n),
        .events (lane_events[lane][kind]),
        .clear  (lane_clear[lane][kind]),
        .value  (lane_value[lane][kind])
      );
    end
  end

  // count link events at 0x380 + 8k + j
  for (genvar link = 0; link < 2; link++) begin : g_link
    for (genvar kind = 0; kind < 6; kind++) begin : g_kind
      event_counter u_counter (
        .clk    (clk),
        .rst_n  (rst_n),
        .events (link_events[link][kind]),
        .clear  (link_clear[link][kind]),
        .value  (link_value[link][kind])
      );
    end
  end

  // count dropped sideband words at 0x3F0
  event_counter u_bad_counter (
    .clk    (clk),
    .rst_n  (rst_n),
    .events (bad_events),
    .clear  (bad_clear),
    .value  (bad_value)
  );

  // select the counter being read
  always_comb begin
    selected = '0;

    if (!address[7]) begin
      if (address[2:0] != 3'd7) begin
        selected = lane_value[address[5:3]][address[2:0]];
      end
      if (address[6]) begin
        selected = '0;
      end
    end else if (address[6:0] == 7'h70) begin
      selected = bad_value;
    end else if (address[6:4] == 3'b000 && address[2:0] < 3'd6) begin
      selected = link_value[address[3]][address[2:0]];
    end

    if (!counter_space) begin
      selected = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= selected;
    end
  end

endmodule
