set out_dir $::env(FLOW_OUT)
set stage $::env(FLOW_STAGE)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $out_dir/$stage/harpy_tfm.def

# supply wires and the met5 straps hide the cells, so they are left out
save_image -width 1400 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/met5 false} -display_option {Layers/via4 false} \
  $out_dir/$stage/$stage.png

# a small copy for the README
save_image -width 640 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/met5 false} -display_option {Layers/via4 false} \
  $out_dir/$stage/${stage}_small.png
