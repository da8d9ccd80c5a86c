#!/usr/bin/env bash
# Build and run the link unit testbench in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit/link"
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

sources=(
  "$root/rtl/link_deskew.sv"
  "$root/rtl/link_parser.sv"
  "$root/rtl/pixel_units.sv"
  "$root/rtl/osd_match.sv"
  "$root/rtl/pixel_overlay.sv"
  "$root/rtl/link_replace.sv"
  "$root/rtl/link_copy_buffer.sv"
  "$root/rtl/frl_link.sv"
)

echo "lint: frl_link"
verilator --lint-only -Wall "$root/tests/unit/link/kit_cells.vlt" "$cells" "$root/rtl/clock_gate.sv" \
  "${sources[@]}" --top-module frl_link

echo "build: link testbench"
verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --top-module link_tb \
  --Mdir "$build/obj" -o link_tb \
  "$root/tests/unit/link/clock_gate_model.sv" "$root/rtl/clock_gate.sv" "${sources[@]}" \
  "$root/tests/unit/link/link_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

echo "run: link testbench"
"$build/obj/link_tb" | tee "$build/run.log"
grep -q "^PASS link unit tests" "$build/run.log"
