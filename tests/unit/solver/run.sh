#!/bin/sh
# Solver unit test: model vectors against the RTL
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
pkg="${SOLVER_PKG:-$root/rtl/pcc_pkg.sv}"
taps=$(sed -n 's/.*int TAPS = \([0-9]*\);.*/\1/p' "$pkg")
out="${SOLVER_OUT:-$root/build/solver}"
mkdir -p "$out"
echo "package $pkg, TAPS = $taps, output in $out"

# generate the vectors
echo "generating vectors with the solver model"
if [ "${SOLVER_BAD:-0}" = 1 ]; then
  python3 "$root/tests/unit/solver/gen.py" --taps "$taps" --bad "$out/vectors.txt"
else
  python3 "$root/tests/unit/solver/gen.py" --taps "$taps" "$out/vectors.txt"
fi

# build the testbench
echo "building the testbench with Verilator"
verilator --binary --timing -j 2 -Wno-fatal --Mdir "$out/obj" --top-module tb_pcc_solver \
  "$pkg" "$root/rtl/pcc_carry_save.sv" "$root/rtl/pcc_solver_mul.sv" "$root/rtl/pcc_recip.sv" "$root/rtl/pcc_solver.sv" \
  "$root/tests/unit/solver/tb_pcc_solver.sv" > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "FAIL: testbench did not build"
  exit 1
}

# run and compare
echo "running"
"$out/obj/Vtb_pcc_solver" +vectors="$out/vectors.txt" | tee "$out/run.log"
grep -q "^PASS" "$out/run.log" || exit 1
