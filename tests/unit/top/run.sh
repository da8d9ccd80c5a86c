#!/bin/bash
# Top unit benches
set -u
cd "$(dirname "$0")/../../.."

build=build/unit/top
kit_dir=/opt/orfs/flow/platforms/asap7/verilog/stdcell
kit_model="$kit_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit_dir/asap7sc7p5t_AO_RVT_TT_201020.v $kit_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
rtl="rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/async_fifo.sv rtl/dest_queue.sv
     rtl/sideband_rx.sv rtl/sideband_tx.sv rtl/event_counter.sv rtl/status_counters.sv rtl/config_regs.sv"
benches="${*:-tb_wrappers tb_async_fifo tb_sideband}"
passed=0
failed=0

mkdir -p "$build"

for bench in $benches; do
  echo "== $bench: build"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
       --x-initial unique --x-assign unique -O1 \
       --Mdir "$build/$bench" --top-module "$bench" -o "$bench" \
       $kit_model $rtl "tests/unit/top/$bench.sv" > "$build/$bench.build.log" 2>&1; then
    echo "== $bench: build failed, see $build/$bench.build.log"
    failed=$((failed + 1))
    continue
  fi

  echo "== $bench: run"
  "$build/$bench/$bench" +verilator+rand+reset+2 +verilator+seed+7 | tee "$build/$bench.log"
  if grep -q ": PASS$" "$build/$bench.log" && ! grep -q -E "FAIL|%Error" "$build/$bench.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
