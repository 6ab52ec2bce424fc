#!/usr/bin/env bash
# Layout stream of one level
set -euo pipefail

level=$1
results=$2
platform=$3
macro_lefs=(${MACRO_LEFS:-})
macro_gds=(${MACRO_GDS:-})

# Write the layer technology with the LEFs found from the DEF's folder
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for flavor in R L SL; do
    lefs+=("$platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef")
done
lefs+=("${macro_lefs[@]}")
echo "gds: writing $results/klayout.lyt"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$results/klayout.lyt" \
    --lef-files "${lefs[@]}" \
    --reference-dir "$results"

# Merge the cells' layouts into the routed DEF
# The SRAM abstracts have no layout, so their cells stay empty.
gds=()
for flavor in R L SL; do
    gds+=("$platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds")
done
gds+=("${macro_gds[@]}")
echo "gds: merging $level"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$level" \
    -rd in_def="$results/6_final.def" \
    -rd in_files="${gds[*]}" \
    -rd seal_file="" \
    -rd out_file="$results/6_final.gds" \
    -rd tech_file="$results/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"
test -s "$results/6_final.gds"
echo "gds: wrote $results/6_final.gds"
