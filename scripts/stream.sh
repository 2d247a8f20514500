#!/bin/sh
# GDS of a routed level: its DEF merged with the cells' and partitions' layouts
set -e
platform=$FLOW_HOME/platforms/asap7
out=build/$BLOCK

lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram7_128x64.lef $platform/lef/fakeram_256x64.lef"
layouts="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
libraries=$layouts
for partition in $PARTITIONS; do
  lefs="$lefs $(pwd)/build/$partition/$partition.lef"
  # the partition's own cells renamed, so that its vias stay its own
  klayout -zz -rd in_file=build/$partition/6_final.gds -rd out_file=$out/$partition.prefixed.gds \
    -rd top=$partition -rd libraries="$libraries" -rd keep_pattern='fake.*' -r scripts/gds_prefix.py
  layouts="$layouts $(pwd)/$out/$partition.prefixed.gds"
done

# KLayout reads the LEFs relative to the DEF's folder.
python3 $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt --output $out/klayout.lyt \
  --reference-dir $out --lef-files $lefs

# The SRAMs have no layout of their own.
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$BLOCK -rd in_def=$out/6_final.def \
  -rd in_files="$layouts" -rd seal_file="" -rd out_file=$out/6_final.gds -rd tech_file=$out/klayout.lyt \
  -rd layer_map="" -r $FLOW_HOME/util/def2stream.py
