source $::env(PLATFORM_DIR)/platform.tcl

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(PNR_DIR)/2_place.def

# cells and pins, without the power grid
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PNR_DIR)/place.png
