source $::env(SCRIPTS_DIR)/load.tcl
set sdc 2_floorplan.sdc
if {[info exists ::env(IMAGE_SDC)]} {
  set sdc $::env(IMAGE_SDC)
}
load_design $::env(IMAGE_DB) $sdc

# PLACED LAYOUT
# Supply straps are hidden so that the standard cells between the macro columns show.
save_image -width 600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
