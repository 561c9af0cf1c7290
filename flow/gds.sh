#!/usr/bin/env bash
# PCC GDS stream-out
set -euo pipefail
build=${BUILD_DIR:-build/pcc}
platform=$FLOW_HOME/platforms/asap7

# Point a run-time copy of the platform's layer technology at the LEFs
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for tag in L R SL; do
    lefs+=("$platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef")
done
for macro in fakeram7_2048x39 fakeram_256x128 fakeram_256x64; do
    lefs+=("$platform/lef/$macro.lef")
done
echo "gds: writing $build/klayout.lyt"
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
    --output "$build/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$build"

# Merge the cell layouts into the routed DEF
# The kit's SRAMs have abstracts and no layout, so they stay empty cells in the GDS.
gds_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds"
gds_files+=" $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
echo "gds: merging into $build/final.gds"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=pcc -rd in_def="$build/final.def" \
    -rd in_files="$gds_files" -rd seal_file= -rd out_file="$build/final.gds" \
    -rd tech_file="$build/klayout.lyt" -rd layer_map= -r "$FLOW_HOME/util/def2stream.py"
test -s "$build/final.gds"
echo "gds: done"
