# Stub router repair on routed wires

source flow/settings.tcl
source flow/common.tcl
load_stage route {slow fast} 1
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]
set reports $RESULTS_DIR/route_repair
file mkdir $reports

# Extract the wires as the final views do
# Each corner's copy scales the nominal capacitance by the spread that
# sign-off gives these rules, so that the repair sees the slow corner's
# wires as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $RCX_RULES
set nominal $reports/$DESIGN_NAME.spef
write_spef $nominal
set source [open $nominal r]
set text [read $source]
close $source
foreach {corner scale} $RC_SPREAD {
  set spef $reports/${DESIGN_NAME}_$corner.spef
  set target [open $spef w]
  puts -nonewline $target [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $target
  read_spef -corner $corner $spef
}
unset text
report_corner_slacks route_repair {slow fast}

# Repair slew, load and setup, then hold
# Hold into the SRAMs gets the same extra margin as on global routes, and
# scan_en is free for hold, so that shift paths get hold repair too. The
# routed cells are locked while the new and resized ones are legalized.
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin $SLEW_MARGIN
repair_timing -setup -setup_margin $ROUTED_SETUP_MARGIN
unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == $SRAM_MASTER" *] -filter "name == A_CLK"]
set_clock_uncertainty -hold [expr {0.05 + $SRAM_HOLD_MARGIN}] $sram_clocks
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
unset_clock_uncertainty -hold $sram_clocks
set_case_analysis 0 [get_ports $SCAN_ENABLE_PORT]
proc legalize_changed {} {
  global block routed DETAIL_PLACE_MAX_DISPLACEMENT
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $DETAIL_PLACE_MAX_DISPLACEMENT
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_changed
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} {
    incr added
  } elseif {[dict get $routed $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "route_repair: $added cells added, $resized resized"

# Route the changed nets, with diodes where their gates need them
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slacks route_repair_global {slow fast}
repair_antennas $ANTENNA_CELL -ratio_margin $ANTENNA_RATIO_MARGIN
legalize_changed

# Route every net globally again and count the crowded edges
# As in the route stage, incremental routes keep their overflow, so the
# guides come from a full global route, which must leave no gcell edge over
# capacity.
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}
global_route -verbose -congestion_iterations $ROUTE_CONGESTION_ROUNDS -congestion_report_file $reports/congestion.rpt
set category [$block findMarkerCategory "Global route"]
set crowded [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set summary [open $reports/overflow.txt w]
puts $summary "global route overflow: $crowded gcell edges"
close $summary
if {$crowded} {
  error "route_repair: $crowded gcell edges over capacity"
}
puts "route_repair: no gcell edge over capacity"
detailed_route -output_drc $reports/drc.rpt \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
set markers 0
if {[file exists $reports/drc.rpt]} {
  set report [open $reports/drc.rpt r]
  set markers [regexp -all {violation type} [read $report]]
  close $report
}
puts "route_repair: $markers router markers"
if {$markers} {
  error "route_repair: $markers router markers left"
}
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "route_repair: $antennas antenna violations"
if {$antennas} {
  error "route_repair: $antennas antenna violations left"
}

save_stage route_repair
