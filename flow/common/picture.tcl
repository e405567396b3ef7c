# Layout picture of a level from its DEF, with the metal layers hidden so that macros and cells show.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Routed pictures keep the metal so that the wiring and its crowding show.
set routing [expr {[info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING)}]
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option [list Layers/* [expr {$routing ? "true" : "false"}]] \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_FILE)
