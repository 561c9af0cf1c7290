#!/usr/bin/env bash
# Unit tests for the wrappers, resets, ingress and APB unit
set -u
cd "$(dirname "$0")/../../.."

build=build/infra/unit
mkdir -p "$build"
models="tb/models/fakeram7_2048x39.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_L.sv"
failed=0

# build one bench with Verilator
compile() {
  local top=$1
  shift
  echo "build $top"
  if ! verilator --binary --timing -j 2 -Wno-fatal --top-module "$top" -Irtl -Mdir "$build/$top" "$@" > "$build/$top.log" 2>&1; then
    echo "FAIL $top: build failed, see $build/$top.log"
    failed=1
    return 1
  fi
}

# run one bench and require its PASS line
run() {
  local top=$1
  shift
  echo "run $top $*"
  local log="$build/$top$*.out"
  timeout 300 "$build/$top/V$top" "$@" > "$log" 2>&1
  grep -v '^- ' "$log" | sed 's/^/  /'
  if ! grep -q "^PASS $top" "$log"; then
    echo "FAIL $top"
    failed=1
  fi
}

compile tb_mem tests/unit/infra/tb_mem.sv tests/unit/infra/tb_mem_lane.sv rtl/pcc_mem_frame.sv rtl/pcc_mem_moment.sv rtl/pcc_mem_ownsym.sv rtl/pcc_mem_corr.sv rtl/pcc_icg.sv $models && run tb_mem
compile tb_resets tests/unit/infra/tb_resets.sv rtl/pcc_resets.sv rtl/pcc_rst_sync.sv && run tb_resets
compile tb_ingress rtl/pcc_pkg.sv tests/unit/infra/tb_ingress.sv rtl/pcc_stream_port.sv rtl/pcc_ingress.sv rtl/pcc_mem_frame.sv rtl/pcc_icg.sv $models && run tb_ingress
compile tb_apb rtl/pcc_pkg.sv tests/unit/infra/tb_apb.sv rtl/pcc_apb.sv rtl/pcc_sync.sv rtl/pcc_resets.sv rtl/pcc_rst_sync.sv && run tb_apb

# show that a bad expected value fails in every bench
for top in tb_mem tb_resets tb_ingress tb_apb; do
  if [ -x "$build/$top/V$top" ]; then
    echo "run $top +bad_expect (must fail)"
    if timeout 300 "$build/$top/V$top" +bad_expect 2>&1 | grep -q "^FAIL $top"; then
      echo "  failed as it should"
    else
      echo "FAIL $top: a bad expected value was not caught"
      failed=1
    fi
  fi
done

if [ $failed -eq 0 ]; then
  echo "PASS infra unit tests"
else
  echo "FAIL infra unit tests"
fi
exit $failed
