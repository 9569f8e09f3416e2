#!/usr/bin/env bash
# Stream a routed DEF to GDS with the cells' layouts
# usage: gds.sh DESIGN DEF OUT "EXTRA_LEFS" "EXTRA_GDS"
set -euo pipefail
design=$1
def=$2
out=$3
extra_lefs=${4:-}
extra_gds=${5:-}
platform=$FLOW_HOME/platforms/asap7
work=$(dirname "$out")/gds_work
mkdir -p "$work"

# write the layer and LEF setup for this design
# The LEF paths in the technology file are resolved from the DEF's folder.
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for vt in L R SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
${PYTHON_EXE:-python3} "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" --output "$work/$design.lyt" \
  --lef-files $lefs $extra_lefs --reference-dir "$(dirname "$def")"

# leave the placement blockages out
# The platform's settings stream them onto a layer of no name in its layer
# map, which KLayout numbers 31/0, and they are not mask shapes.
sed -i 's|<produce-placement-blockages>true<|<produce-placement-blockages>false<|' "$work/$design.lyt"
if ! grep -q '<produce-placement-blockages>false<' "$work/$design.lyt"; then
  echo "gds: placement blockages still streamed by $work/$design.lyt" >&2
  exit 1
fi

# merge the cells' layouts into the routed design
# The SRAM models have no layout, so their cells may stay empty.
cells="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds"
cells="$cells $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
echo "gds: streaming $def to $out"
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="$design" -rd in_def="$def" \
  -rd in_files="$cells $extra_gds" -rd seal_file="" -rd out_file="$out" \
  -rd tech_file="$work/$design.lyt" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py" | tee "$work/$design.log"
if grep -q "^\[ERROR\]" "$work/$design.log"; then
  echo "gds: errors while merging" >&2
  exit 1
fi
test -s "$out"
echo "gds: wrote $out"
