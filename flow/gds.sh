#!/bin/bash
# Stream the final DEF to GDS with the kit's cells and the given macros
set -euo pipefail

design=$1
final_dir=$(cd "$2" && pwd)
shift 2
platform=$FLOW_HOME/platforms/asap7
macro_lefs=()
macro_gds=()
for item in "$@"; do
  case $item in
    *.lef) macro_lefs+=("$(realpath "$item")") ;;
    *.gds) macro_gds+=("$(realpath "$item")") ;;
  esac
done

# Write the layer tech with LEF paths relative to the DEF's folder, or KLayout drops the vias
cp $platform/lef/asap7_tech_1x_201209.lef "$final_dir/klayout_tech.lef"
${PYTHON_EXE:-python3} $FLOW_HOME/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output "$final_dir/klayout.lyt" \
  --lef-files "$final_dir/klayout_tech.lef" $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef "${macro_lefs[@]}" \
  --reference-dir "$final_dir"

# Merge the cell layouts into the routed DEF
klayout -zz -rd design_name="$design" -rd in_def="$final_dir/$design.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds ${macro_gds[*]}" \
  -rd seal_file="" -rd out_file="$final_dir/$design.gds" -rd tech_file="$final_dir/klayout.lyt" \
  -rd layer_map="" -r $FLOW_HOME/util/def2stream.py
test -s "$final_dir/$design.gds"
echo "gds: wrote $final_dir/$design.gds"
