{
  "top": "kankan_frl",
  "files": [
    "rtl/gf256_pkg.sv",
    "rtl/lane_pkg.sv",
    "rtl/bus_register.sv",
    "rtl/clock_gate.sv",
    "rtl/config_regs.sv",
    "rtl/edge_register.sv",
    "rtl/error_table.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/lane_buffer.sv",
    "rtl/lane_corrector.sv",
    "rtl/lane_framer.sv",
    "rtl/lane_splicer.sv",
    "rtl/lfsr_scrambler.sv",
    "rtl/line_decoder.sv",
    "rtl/line_encoder.sv",
    "rtl/gf_inverse.sv",
    "rtl/rs_chien_forney.sv",
    "rtl/rs_encoder.sv",
    "rtl/rs_kes.sv",
    "rtl/rs_syndrome.sv",
    "rtl/splice_queue.sv",
    "rtl/frl_lane.sv",
    "rtl/link_copy_buffer.sv",
    "rtl/link_deskew.sv",
    "rtl/link_parser.sv",
    "rtl/link_replace.sv",
    "rtl/osd_match.sv",
    "rtl/pixel_overlay.sv",
    "rtl/pixel_units.sv",
    "rtl/frl_link.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/async_fifo.sv",
    "rtl/dest_queue.sv",
    "rtl/sideband_rx.sv",
    "rtl/sideband_tx.sv",
    "rtl/event_counter.sv",
    "rtl/status_counters.sv",
    "rtl/kankan_frl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_sb",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kankan_frl_tb",
    "files": [
      "tb/macro/fakeregfile_128x64.sv",
      "tb/kankan_frl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=windows",
      "+test=copy",
      "+test=formats",
      "+test=skew",
      "+test=reset_core",
      "+test=reset_sb",
      "+test=reset_offer",
      "+test=framing",
      "+test=osd_timing,depth3_window,osd_leftover,deskew_overflow,splice_decisions",
      "+test=config,counter_saturation,stale_replacements,stale_burst,cut_burst"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/frl_model.py",
  "macros": [
    "frl_lane",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kankan_frl.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
