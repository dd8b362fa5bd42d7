#!/bin/sh
# Cluster GDS stream-out

set -e
platform=$FLOW_HOME/platforms/asap7
echo "Streaming $BUILD_DIR/final.def to $BUILD_DIR/final.gds"
for file in "$BUILD_DIR/final.def" "$BANK_LEF" "$BANK_GDS"; do
  if [ ! -f "$file" ]; then
    echo "Missing $file"
    exit 1
  fi
done

# Copy the platform's KLayout technology into the build folder, with the
# ways' abstract among its LEFs. Its LEF paths count from the DEF's folder,
# and a wrong one loses every signal via with only a warning.
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef"
lefs="$lefs $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
lefs="$lefs $(realpath "$BANK_LEF")"
mkdir -p "$BUILD_DIR/klayout"
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$BUILD_DIR/klayout/asap7.lyt" --lef-files $lefs --reference-dir "$BUILD_DIR"

# Merge the cell layouts and the ways' GDS under the routed top. The ways'
# GDS holds their SRAM macros as empty cells, since the fakeram macros have
# no layout, and the sign-off reads those as black boxes.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name=llc_cluster \
  -rd in_def="$BUILD_DIR/final.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $BANK_GDS" \
  -rd seal_file="" \
  -rd out_file="$BUILD_DIR/final.gds" \
  -rd tech_file="$BUILD_DIR/klayout/asap7.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"

# Check that every way took the ways' layout
"${PYTHON_EXE:?PYTHON_EXE names the Python with the klayout module}" - "$BUILD_DIR/final.gds" <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
bank = layout.cell("llc_bank")
if bank is None or bank.is_empty():
    sys.exit("llc_bank is missing or empty in the merged GDS")
top = layout.cell("llc_cluster")
ways = sum(1 for instance in top.each_inst() if instance.cell.name == "llc_bank")
print(f"llc_bank has {bank.child_instances()} child instances, and llc_cluster places it {ways} times")
if ways != 8:
    sys.exit(f"expected 8 ways in llc_cluster, found {ways}")
PYTHON
echo "Wrote $BUILD_DIR/final.gds"
