read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# clock nets over the macro outlines
# The tree builder marks the nets of both trees as clock nets, so only that
# net type is drawn. Pins, blockages and placement regions are left out.
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/* false} \
  -display_option {Nets/Clock true} \
  -display_option {Instances/* false} \
  -display_option {Instances/Macro true} \
  -display_option {Misc/Instances/* false} \
  -display_option {Blockages/* false} \
  -display_option {Misc/Regions false} \
  -display_option {{Shape Types/Pins} false} \
  $::env(IMAGE_PNG)
