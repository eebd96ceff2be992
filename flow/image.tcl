foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -width 1600 \
  -display_option {Layers/* false} \
  -display_option {Layers/M5 true} \
  -display_option {Layers/M6 true} \
  -display_option {Tracks/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Blockages/* true} \
  $::env(IMAGE_FILE)
