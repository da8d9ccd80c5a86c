# Kankan-FRL lane partition, release 1.5: a new layout of the fixed sources, with spare cell clusters

include = ["signoff/frl_lane.limits.toml"]
design = "$src/designs/frl_lane.json"

# the patched copy of the sources
[vars]
src = "build/src"

[files]
synth = "build/frl_lane/synth.v"
def = "build/spare/frl_lane/spare.def"
gds = "build/spare/frl_lane/frl_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/frl_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frl_lane.shift.sdc"]

# the kit's register file, with a model that has the LEF's pins
[[macro]]
name = "fakeregfile_128x64"
model = ["$src/tb/macro/fakeregfile_128x64.sv"]

# the lane's own bench reaches what the top cannot send: stale and missing
# decisions, repeated framing errors and late codewords in every table entry
[[extra_bench]]
top = "lane_tb"
files = ["$src/rtl/lane_pkg.sv", "$src/rtl/gf256_pkg.sv", "$src/rtl/gf_inverse.sv", "$src/rtl/rs_syndrome.sv", "$src/rtl/rs_kes.sv",
         "$src/rtl/rs_chien_forney.sv", "$src/rtl/rs_encoder.sv", "$src/rtl/line_decoder.sv", "$src/rtl/line_encoder.sv",
         "$src/rtl/lfsr_scrambler.sv", "$src/rtl/lane_framer.sv", "$src/rtl/lane_buffer.sv", "$src/rtl/sram_1r1w_128x64.sv",
         "$src/rtl/error_table.sv", "$src/rtl/lane_corrector.sv", "$src/rtl/splice_queue.sv", "$src/rtl/lane_splicer.sv",
         "$src/rtl/clock_gate.sv", "$src/rtl/frl_lane.sv", "$src/tb/macro/fakeregfile_128x64.sv", "$src/tests/unit/lane/lane_tb.sv"]
plusargs = [""]
timescale = "1ns/1ps"

# a table entry reallocated before its verdict: the new holder's characters
# must leave as if the old holder's results had never arrived
[[extra_bench]]
top = "entry_reuse_tb"
files = ["$src/rtl/lane_pkg.sv", "$src/rtl/gf256_pkg.sv", "$src/rtl/gf_inverse.sv", "$src/rtl/rs_syndrome.sv", "$src/rtl/rs_kes.sv",
         "$src/rtl/rs_chien_forney.sv", "$src/rtl/rs_encoder.sv", "$src/rtl/line_decoder.sv", "$src/rtl/line_encoder.sv",
         "$src/rtl/lfsr_scrambler.sv", "$src/rtl/lane_framer.sv", "$src/rtl/lane_buffer.sv", "$src/rtl/sram_1r1w_128x64.sv",
         "$src/rtl/error_table.sv", "$src/rtl/lane_corrector.sv", "$src/rtl/splice_queue.sv", "$src/rtl/lane_splicer.sv",
         "$src/rtl/clock_gate.sv", "$src/rtl/frl_lane.sv", "$src/tb/macro/fakeregfile_128x64.sv", "$src/tests/unit/lane/entry_reuse_tb.sv"]
plusargs = [""]
timescale = "1ns/1ps"

# scan flops and chains are put in by the layout scripts
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Port budgets, derived in the budgets section of the design documents.
# Receive and transmit lanes meet the top's edge registers one partition away.
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# decoded stream, decisions, status, lane index and reset cross up to three rows to the top's band
[[timing.port]]
name = ["dec_*", "sts_*"]
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["spl_*", "cfg_*", "rst_core_n"]
modes = ["func"]
input_ns = [0.0, 0.55]

# scan ports carry nothing in the functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# the tester drives and samples every port at 10 ns in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the committed abstract and timing models of release 1.5, held to the ones the spare stage gives
[[rebuilt]]
committed = "views/release-1.5/frl_lane.lef"
built = "build/handoff-1.5/frl_lane.lef"

[[rebuilt]]
committed = "views/release-1.5/frl_lane_*.lib"
built = "build/handoff-1.5/frl_lane_*.lib"
