# Layout picture

source flow/settings.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
set layout $RESULTS_DIR/$stage/$DESIGN_NAME.def
set picture $RESULTS_DIR/$stage/$DESIGN_NAME.png
set width [expr {$stage eq "place" ? $PICTURE_WIDTH : $ROUTED_PICTURE_WIDTH}]

# Read the layout
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $layout
puts "picture: read $layout"

# Draw cells, macros, regions and pins
# Supply nets are hidden, because their straps would cover the cells.
save_image -width $width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
puts "picture: wrote $picture"
