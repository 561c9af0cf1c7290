#!/usr/bin/env bash
# PCC view read-back faults
set -uo pipefail
views=${VIEW_DIR:?set VIEW_DIR to a folder of views}
work=${FAULT_DIR:-build/view_faults}
threads=${VIEW_THREADS:-2}
missed=0

# Link every view into a fresh folder, then break one copy
prepare() {
    rm -rf "$work"
    mkdir -p "$work"
    for file in "$views"/pcc*; do
        ln -s "$(realpath "$file")" "$work/$(basename "$file")"
    done
    rm "$work/$1"
    cp "$views/$1" "$work/$1"
}

# Run one check on the broken folder, which must fail
# A fault whose edit matched nothing counts as missed, since the view is then not broken.
expect_failure() {
    local fault=$1 file=$2
    shift 2
    echo "faults: $fault"
    if cmp -s "$views/$file" "$work/$file"; then
        echo "faults: MISSED $fault, the edit left $file unchanged"
        missed=$((missed + 1))
        return
    fi
    if VIEW_DIR=$work "$@" > "$work.log" 2>&1; then
        echo "faults: MISSED $fault, the check passed"
        missed=$((missed + 1))
    else
        echo "faults: caught, $(grep -m1 FAIL "$work.log")"
    fi
}

prepare pcc.lef
sed -i 's/^  PIN smp_valid$/  PIN smp_valid_gone/; s/^  END smp_valid$/  END smp_valid_gone/' "$work/pcc.lef"
expect_failure "LEF pin renamed" pcc.lef openroad -threads "$threads" -exit -no_init scripts/views/check_lef.tcl

prepare pcc_TT.lib
sed -i '0,/pin("pclk")/s//pin("pclk_gone")/' "$work/pcc_TT.lib"
expect_failure "Liberty clock pin renamed" pcc_TT.lib env VIEW_CORNER=TT sta -no_splash -exit scripts/views/check_lib.tcl

prepare pcc_TT_late.lib
sed -i '0,/pin("res_valid")/s//pin("res_valid_gone")/' "$work/pcc_TT_late.lib"
expect_failure "late model output pin renamed" pcc_TT_late.lib env VIEW_CORNER=TT sta -no_splash -exit scripts/views/check_pair.tcl

# Push one output's early arrivals far beyond the late ones
prepare pcc_TT_early.lib
awk '/cell_rise\(template/ && !done {armed = 1} armed && /values\(/ {gsub(/[0-9]+\.[0-9]+/, "9&"); armed = 0; done = 1} {print}' \
    "$views/pcc_TT_early.lib" > "$work/pcc_TT_early.lib"
expect_failure "early model arrival after the late one" pcc_TT_early.lib env VIEW_CORNER=TT sta -no_splash -exit scripts/views/check_pair.tcl

prepare pcc_TT_early.lib
sed 's/^library (pcc_TT_late)/library (pcc_TT_early)/' "$views/pcc_TT_late.lib" > "$work/pcc_TT_early.lib"
expect_failure "early model a copy of the late one" pcc_TT_early.lib env VIEW_CORNER=TT sta -no_splash -exit scripts/views/check_pair.tcl

prepare pcc.v
sed -i '0,/^ *TAPCELL_ASAP7_75t_L .*();$/{//d}' "$work/pcc.v"
expect_failure "netlist tap cell removed" pcc.v env VIEW_MODE=func sta -no_splash -exit scripts/views/check_netlist.tcl

prepare pcc_SS.spef
awk '/^\*D_NET/ {n++} n < 1000' "$views/pcc_SS.spef" > "$work/pcc_SS.spef"
expect_failure "SPEF cut after 999 nets" pcc_SS.spef env VIEW_MODE=func sta -no_splash -exit scripts/views/check_netlist.tcl

prepare pcc_shift.sdc
sed -i 's/-period 10000\.0*/-period 5000/' "$work/pcc_shift.sdc"
expect_failure "shift clock period halved" pcc_shift.sdc env VIEW_MODE=shift sta -no_splash -exit scripts/views/check_netlist.tcl

if [ "$missed" -gt 0 ]; then
    echo "faults: FAIL, $missed faults missed"
    exit 1
fi
echo "faults: PASS, every fault caught"
