#!/usr/bin/env bash
# Run every bench run of design.json on the RTL from random starts
# Verilator starts every variable, memory and flop in a random state (--x-initial unique) from seeds 1 to 3
# and from all ones, as sign-off's gate-level runs do on the netlists. Each run must print BENCH PASS.
# JOBS runs at once (default 4); RANDOM_START_DIR holds the build and logs (default build/random_start).
# REBUILD=0 keeps the build found there; EXTRA_PLUSARGS are added to every run.
set -euo pipefail
cd "$(dirname "$0")/../.."
out="${RANDOM_START_DIR:-build/random_start}"
jobs="${JOBS:-4}"
mkdir -p "$out/logs"
rm -f "$out"/logs/*.log
files=$(python3 -c "import json; d=json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
if [ "${REBUILD:-1}" != 0 ] || [ ! -x "$out/obj/pcc_tb" ]; then
verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal --x-assign unique --x-initial unique \
    --top-module pcc_tb --Mdir "$out/obj" -o pcc_tb $files > "$out/build.log" 2>&1 \
    || { tail -n 20 "$out/build.log"; echo "random_start: build FAILED"; exit 1; }
fi
python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > "$out/plusargs.txt"
n=0
: > "$out/jobs.txt"
while read -r plusargs; do
    for start in 1 2 3 ones; do
        if [ "$start" = ones ]; then init="+verilator+rand+reset+1"; else init="+verilator+rand+reset+2 +verilator+seed+$start"; fi
        echo "$out/obj/pcc_tb $plusargs +period_ns=1.0395 ${EXTRA_PLUSARGS:-} $init > $out/logs/run$n.$start.log 2>&1" >> "$out/jobs.txt"
    done
    n=$((n + 1))
done < "$out/plusargs.txt"
xargs -P "$jobs" -I{} sh -c 'timeout 600 {} || true' < "$out/jobs.txt"
failed=0
total=0
for log in "$out"/logs/*.log; do
    total=$((total + 1))
    if ! grep -q '^BENCH PASS' "$log"; then
        failed=$((failed + 1))
        echo "random_start: $(basename "$log" .log) $(grep -m1 -h 'ERROR\|BENCH' "$log" || echo 'no verdict')"
    fi
done
expected=$((n * 4))
if [ "$total" -ne "$expected" ] || [ "$expected" -eq 0 ]; then
    echo "random_start: FAIL ($total logs, $expected expected)"; exit 1
fi
if [ "$failed" -ne 0 ]; then
    echo "random_start: FAIL ($failed of $total runs)"; exit 1
fi
echo "random_start: PASS ($total runs)"
