set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# ROUTED VIEW
# The M8 and M9 straps cover the whole outline, so the supply nets are hidden to let the signal wiring show.
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_FILE)
