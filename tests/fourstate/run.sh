#!/usr/bin/env bash
# Four-state run of pcc after reset
set -u
cd "$(dirname "$0")/../.."

build=build/fourstate
mkdir -p "$build"

# find the tools
for tool in iverilog vvp python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL fourstate: $tool not found"
    exit 1
  fi
done
version=$(iverilog -V 2>&1 | head -n 1)
major=$(echo "$version" | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
if [ -z "$major" ] || [ "$major" -lt 13 ]; then
  echo "FAIL fourstate: Icarus Verilog 13 or later is needed, found '$version'"
  exit 1
fi

# collect the sources in design.json order
if ! rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); then
  echo "FAIL fourstate: no file list in design.json"
  exit 1
fi
models="tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_2048x39.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv"
sources=($rtl $models tests/fourstate/pcc_x_tb.sv)
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL fourstate: $file is missing"
    exit 1
  fi
done

# pick the fault, if any
name=pcc_x_tb
defines=()
case "${FOURSTATE_FAULT:-}" in
  "")
    ;;
  rst_n_x)
    defines=(-DFAULT_RST_N_X)
    name=pcc_x_tb_rst_n_x
    echo "fault: rst_n is driven to X instead of low during reset, so the run must fail"
    ;;
  *)
    echo "FAIL fourstate: unknown FOURSTATE_FAULT '$FOURSTATE_FAULT'"
    exit 1
    ;;
esac

# compile
echo "compile ${#sources[@]} files with $version"
if ! iverilog -g2012 "${defines[@]}" -s pcc_x_tb -o "$build/$name.vvp" "${sources[@]}" > "$build/$name.compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$build/$name.compile.log" | head -n 20
  echo "FAIL fourstate: compile failed, see $build/$name.compile.log"
  exit 1
fi
echo "compiled, $(grep -c 'sorry: constant selects' "$build/$name.compile.log") notes on constant selects in always_* processes"

# simulate
echo "simulate"
timeout 120 vvp -n "$build/$name.vvp" 2>&1 | tee "$build/$name.log"
status=${PIPESTATUS[0]}
if [ "$status" -eq 124 ]; then
  echo "FAIL fourstate: vvp timed out after 120 s"
  exit 1
fi
if [ "$status" -ge 128 ]; then
  echo "FAIL fourstate: vvp crashed with signal $((status - 128))"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q '^PASS pcc_x_tb' "$build/$name.log"; then
  echo "FAIL fourstate: vvp exit status $status, see $build/$name.log"
  exit 1
fi
echo "PASS fourstate"
