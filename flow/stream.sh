#!/usr/bin/env bash
# GDS of the final database: the DEF's wiring with the kit's cell layouts merged in
set -euo pipefail

build=$1
platform=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:-python3}

# The technology file's LEF paths count from the DEF's folder, or the signal vias are lost
# with warnings only.
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
    "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
    "$platform/lef/fakeram_256x128.lef" "$platform/lef/fakeram7_256x32.lef" \
  --reference-dir "$build"

# The SRAM macros have no layout in the kit, only their LEF abstract.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name=synonym_resolver \
  -rd in_def="$build/6_final.def" \
  -rd in_files="$(echo "$platform"/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)" \
  -rd seal_file= \
  -rd out_file="$build/6_final.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$build/logs/stream.log"

if grep -q "ERROR" "$build/logs/stream.log"; then
  echo "stream: errors in the merge"
  exit 1
fi
grep -q "All LEF cells have matching" "$build/logs/stream.log" || grep -q "Matches GDS_ALLOW_EMPTY" "$build/logs/stream.log"
[ -s "$build/6_final.gds" ]
