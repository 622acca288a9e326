#!/usr/bin/env bash
# The block's fill drawn on a routed stage, for the ECO rounds' setup timing with the fill counted:
# the stage's DEF, streamed as the final database is, filled by flow/fill.py, and its metal fill
# listed for the extraction (scripts/fill_shapes.py).
# Usage: flow/routed_fill.sh STAGE, from make, which exports BUILD_DIR, KIT_TECH, KIT_MAP, LEF_FILES,
# GDS_FILES and NOTCH.
set -euo pipefail
stage=$1
objects=$BUILD_DIR/objects
read -r notch_x notch_y <<< "$NOTCH"
mkdir -p "$objects"

echo "read_db $BUILD_DIR/$stage.odb; write_def $objects/$stage.def" | openroad -no_init -exit
klayout -zz -rd tech_file="$KIT_TECH" -rd map_file="$KIT_MAP" -rd lef_files="$LEF_FILES" -rd gds_files="$GDS_FILES" \
  -rd def_file="$objects/$stage.def" -rd top=lambro_ce -rd out_file="$objects/${stage}_unfilled.gds" -r flow/stream_gds.py
klayout -zz -rd input_gds="$objects/${stage}_unfilled.gds" -rd output_gds="$objects/${stage}_filled.gds" -rd top=lambro_ce \
  -rd notch_x="$notch_x" -rd notch_y="$notch_y" -r flow/fill.py
klayout -zz -rd gds="$objects/${stage}_filled.gds" -rd top=lambro_ce -rd out_file="$objects/${stage}_fill_shapes.txt" \
  -r scripts/fill_shapes.py
