#!/bin/bash
# RS unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RS_RTL_DIR:-$root/rtl}
tests=$root/tests/unit/rs
build=$root/build/unit/rs
seed=${RS_SEED:-1}
status=0

mkdir -p "$build"
cd "$build" || exit 1

# lint the units, each alone, so package constants of the others go unused
units="$rtl/gf256_pkg.sv $rtl/gf_inverse.sv $rtl/rs_syndrome.sv $rtl/rs_kes.sv $rtl/rs_chien_forney.sv $rtl/rs_encoder.sv"
for top in rs_syndrome rs_kes rs_chien_forney rs_encoder; do
  echo "== lint $top"
  if ! verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$top" $units; then
    echo "FAIL lint $top"
    status=1
  fi
done

# build and run each testbench
run_bench() {
  local top=$1
  shift
  echo "== build $top"
  if ! verilator --binary --timing --assert -j 8 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" -Mdir "$build/$top" "$@" > "$build/$top.build.log" 2>&1; then
    tail -20 "$build/$top.build.log"
    echo "FAIL build $top"
    status=1
    return
  fi
  echo "== run $top (seed $seed)"
  "$build/$top/V$top" +verilator+seed+"$seed" | tee "$build/$top.log"
  if ! grep -q "^PASS $top" "$build/$top.log"; then
    status=1
  fi
}

run_bench gf_inverse_tb "$rtl/gf_inverse.sv" "$tests/rs_tb_pkg.sv" "$tests/gf_inverse_tb.sv"
run_bench rs_decoder_tb $units "$tests/rs_tb_pkg.sv" "$tests/rs_decoder_tb.sv"
run_bench rs_encoder_tb $units "$tests/rs_tb_pkg.sv" "$tests/rs_encoder_tb.sv"

if [ $status -ne 0 ]; then
  echo "RS unit tests FAILED"
else
  echo "RS unit tests passed"
fi
exit $status
