#!/usr/bin/env bash
# Replica unit test
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/replica
export OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1

fail() {
  echo "replica unit: FAIL ($1)"
  exit 1
}

for tool in python3 verilator; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# check the model
echo "== model self-test"
python3 "$root/model/replica.py" || fail "model self-test"

# take the package, or a copy with another tap count
package=$root/rtl/pcc_pkg.sv
work=$build
if [ -n "${TAPS:-}" ]; then
  work=$build/taps$TAPS
  mkdir -p "$work"
  sed "s/localparam int TAPS = [0-9]*;/localparam int TAPS = $TAPS;/" "$root/rtl/pcc_pkg.sv" > "$work/pcc_pkg.sv"
  package=$work/pcc_pkg.sv
fi
mkdir -p "$work"

# write the vectors
echo "== vectors"
python3 "$root/tests/unit/replica/gen_vectors.py" "$work/vectors" --package "$package" || fail "vector generation"

# build the testbench
echo "== verilator build in $work/obj"
timeout 900 verilator --binary --timing -j 2 -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-INITIALDLY \
  --top-module tb_pcc_replica -Mdir "$work/obj" \
  "$package" \
  "$root/rtl/pcc_carry_save.sv" \
  "$root/rtl/pcc_slice_add.sv" \
  "$root/rtl/pcc_replica_mult.sv" \
  "$root/rtl/pcc_replica_square.sv" \
  "$root/rtl/pcc_res_fifo.sv" \
  "$root/rtl/pcc_replica.sv" \
  "$root/tests/unit/replica/tb_pcc_replica.sv" > "$work/compile.log" 2>&1 || fail "verilator build, see $work/compile.log"

# run the passes
echo "== simulation"
timeout 600 "$work/obj/Vtb_pcc_replica" +vectors="$work/vectors" 2>&1 | tee "$work/sim.log"
grep -q "replica unit test: PASS" "$work/sim.log" || fail "simulation, see $work/sim.log"

# run again with one wrong expected residual, which must be caught
echo "== simulation with a wrong expected residual"
timeout 600 "$work/obj/Vtb_pcc_replica" +vectors="$work/vectors" +corrupt=1234 2>&1 | tee "$work/sim_corrupt.log" \
  | grep -E "FAIL|corrupt"
grep -q "replica unit test: FAIL" "$work/sim_corrupt.log" || fail "a wrong expected residual was not caught"
echo "the wrong expected residual was caught, as it must be"

echo "replica unit: PASS"
