#!/usr/bin/env bash
# Stream the final DEF to GDS with the kit's cell layouts

set -euo pipefail
platform=$FLOW_HOME/platforms/asap7
gds_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds"
lefs="$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef"
lefs="$lefs $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram_256x128.lef"
gds_files="$gds_files $platform/gds/asap7sc7p5t_28_SL_220121a.gds"

# Take the partition's layout into the top
if [ "$LEVEL" = vtie_top ]; then
    gds_files="$gds_files $PROJECT_ROOT/build/vtie_channel/6_final.gds"
    lefs="$lefs $CHANNEL_VIEWS/vtie_channel.lef"
fi

# Make the layer technology next to the DEF, since its LEF paths count from the DEF's folder
cp $platform/lef/asap7_tech_1x_201209.lef $BUILD_DIR/klayout_tech.lef
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
    --output $BUILD_DIR/klayout.lyt --lef-files $BUILD_DIR/klayout_tech.lef $lefs --reference-dir $BUILD_DIR

# The SRAM views have no layout, so their cells stay empty in the GDS
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$LEVEL -rd in_def=$BUILD_DIR/6_final.def \
    -rd in_files="$gds_files" -rd seal_file= -rd out_file=$BUILD_DIR/6_final.gds \
    -rd tech_file=$BUILD_DIR/klayout.lyt -rd layer_map= -r $FLOW_HOME/util/def2stream.py
