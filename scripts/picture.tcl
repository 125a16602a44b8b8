# Draws a layout picture: the cells, pins and signal wires of one stage's DEF, without
# the power grid. PICTURE_DEF and PICTURE_PNG name the DEF and the picture; without
# them it draws the placement. PICTURE_RESOLUTION is in um a pixel (default 0.25).
source $::env(PLATFORM_DIR)/platform.tcl

set def_file $::env(PNR_DIR)/2_place.def
set png_file $::env(PNR_DIR)/place.png
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
if {[info exists ::env(PICTURE_DEF)]} {
  set def_file $::env(PICTURE_DEF)
}
if {[info exists ::env(PICTURE_PNG)]} {
  set png_file $::env(PICTURE_PNG)
}

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $def_file

save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $png_file
if {![file exists $png_file] || [file size $png_file] == 0} {
  error "no picture written to $png_file"
}
