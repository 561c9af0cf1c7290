#!/bin/sh
# Accumulator unit test
set -eu

BAD=""
WRAPPER=""
while [ $# -gt 0 ]; do
  case "$1" in
    --bad) BAD="--bad" ;;
    --wrapper) WRAPPER="yes" ;;
    *) break ;;
  esac
  shift
done
TAPS="${1:-8}"

ROOT="$(cd "$(dirname "$0")/../../.." && pwd)"
HERE="$ROOT/tests/unit/accum"
WORK="$ROOT/build/accum/sim_taps$TAPS${BAD:+_bad}${WRAPPER:+_wrapper}"
mkdir -p "$WORK"

# set the tap count in a copy of the package when it differs
PKG="$ROOT/rtl/pcc_pkg.sv"
if ! grep -q "TAPS = $TAPS;" "$PKG"; then
  sed "s/localparam int TAPS = [0-9]*;/localparam int TAPS = $TAPS;/" "$PKG" > "$WORK/pcc_pkg.sv"
  PKG="$WORK/pcc_pkg.sv"
fi

echo "run.sh: generating vectors for TAPS = $TAPS"
python3 "$HERE/gen_vectors.py" "$WORK" --taps "$TAPS" $BAD

# use the block's wrapper and macro model, or the stand-in
if [ -n "$WRAPPER" ]; then
  MEMORY="$ROOT/rtl/pcc_mem_corr.sv $ROOT/rtl/pcc_icg.sv $ROOT/tb/models/fakeram_256x128.sv $ROOT/tb/models/ICGx1_ASAP7_75t_L.sv +define+REAL_WRAPPER"
else
  MEMORY="$HERE/pcc_mem_corr.sv"
fi

echo "run.sh: building the testbench"
verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module tb_pcc_accum -Mdir "$WORK/obj_dir" -o tb_pcc_accum \
  "$PKG" \
  "$ROOT/rtl/pcc_carry_save.sv" \
  "$ROOT/rtl/pcc_slice_add.sv" \
  "$ROOT/rtl/pcc_accum_lane.sv" \
  "$ROOT/rtl/pcc_accum_square.sv" \
  "$ROOT/rtl/pcc_accum_scale.sv" \
  "$ROOT/rtl/pcc_accum.sv" \
  $MEMORY \
  "$HERE/tb_pcc_accum.sv" > "$WORK/build.log" 2>&1 || { tail -30 "$WORK/build.log"; echo "run.sh: FAIL (build)"; exit 1; }

echo "run.sh: simulating"
cd "$WORK"
timeout 600 ./obj_dir/tb_pcc_accum | tee sim.log || true
if grep -q "tb_pcc_accum: PASS" sim.log; then
  echo "run.sh: PASS"
else
  echo "run.sh: FAIL"
  exit 1
fi
