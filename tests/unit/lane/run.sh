#!/bin/sh
# Build and run a lane bench in the simulator, lane_tb unless named.
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=${1:-lane_tb}
case "$bench" in
  lane_tb) build=${LANE_BUILD:-$root/build/unit/lane} ;;
  *) build=${LANE_BUILD:-$root/build/unit/lane}/$bench ;;
esac
test -f "$root/tests/unit/lane/$bench.sv" || { echo "lane bench: no bench $bench"; exit 1; }
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

echo "lane bench: building $bench in $build"
verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module "$bench" -Mdir "$build/obj" \
  "$root/tests/unit/lane/kit_cells.vlt" \
  "$root/rtl/lane_pkg.sv" "$root/rtl/gf256_pkg.sv" "$root"/rtl/gf_*.sv \
  "$root/rtl/rs_syndrome.sv" "$root/rtl/rs_kes.sv" "$root/rtl/rs_chien_forney.sv" "$root/rtl/rs_encoder.sv" \
  "$root/rtl/line_decoder.sv" "$root/rtl/line_encoder.sv" "$root/rtl/lfsr_scrambler.sv" \
  "$root/rtl/lane_framer.sv" "$root/rtl/lane_buffer.sv" "$root/rtl/sram_1r1w_128x64.sv" \
  "$root/rtl/error_table.sv" "$root/rtl/lane_corrector.sv" "$root/rtl/splice_queue.sv" \
  "$root/rtl/lane_splicer.sv" "$root/rtl/clock_gate.sv" "$root/rtl/frl_lane.sv" \
  "$root/tb/macro/fakeregfile_128x64.sv" "$kit_cells" \
  "$root/tests/unit/lane/$bench.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "lane bench: build failed"; exit 1; }

echo "lane bench: running $bench"
"$build/obj/V$bench" | tee "$build/run.log"
grep -qx "BENCH PASS" "$build/run.log" && ! grep -q "BENCH FAIL" "$build/run.log"
