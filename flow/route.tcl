# Stub router routing

source flow/settings.tcl
source flow/common.tcl
load_stage cts {slow fast} 1

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set reports $RESULTS_DIR/route
file mkdir $reports
set block [ord::get_db_block]

# Route globally
foreach {layer adjustment} $GLOBAL_ROUTE_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $reports/congestion_first.rpt
estimate_parasitics -global_routing
report_corner_slacks global_route {slow fast}

# Repair timing on the global routes
# The case on scan_en is lifted for hold, as after the clock tree.
global_route -start_incremental
repair_design -slew_margin $SLEW_MARGIN
repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN
unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == $SRAM_MASTER" *] -filter "name == A_CLK"]
set_clock_uncertainty -hold [expr {0.05 + $SRAM_HOLD_MARGIN}] $sram_clocks
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
unset_clock_uncertainty -hold $sram_clocks
set_case_analysis 0 [get_ports $SCAN_ENABLE_PORT]
detailed_placement -max_displacement $DETAIL_PLACE_MAX_DISPLACEMENT
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slacks global_route {slow fast}

# Protect the gates of long nets
repair_antennas $ANTENNA_CELL -ratio_margin $ANTENNA_RATIO_MARGIN
detailed_placement -max_displacement $DETAIL_PLACE_MAX_DISPLACEMENT
check_placement -verbose

# Route globally again
# Incremental routes keep their overflow, so every net is routed afresh for
# the guides. The router's markers of earlier routes are dropped first, so
# that those left are this route's crowded gcell edges. A fixed count of
# congestion rounds keeps the router from ending early on the last few.
foreach {layer adjustment} $FINAL_ROUTE_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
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
  error "route: $crowded gcell edges over capacity"
}
puts "route: no gcell edge over capacity"

# Route in detail
detailed_route -output_drc $reports/drc.rpt \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

# Count the markers at the SRAM pins
set markers {}
if {[file exists $reports/drc.rpt]} {
  set report [open $reports/drc.rpt r]
  foreach {-> x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [read $report]] {
    lappend markers [list $x0 $y0 $x1 $y1]
  }
  close $report
}
set dbu [$block getDbUnitsPerMicron]
set pin_markers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    foreach marker $markers {
      lassign $marker x0 y0 x1 y1
      if {$x1 * $dbu >= [$box xMin] && $x0 * $dbu <= [$box xMax] && $y1 * $dbu >= [$box yMin] && $y0 * $dbu <= [$box yMax]} {
        incr pin_markers
      }
    }
  }
}
set summary [open $reports/drc_summary.txt w]
puts $summary "router markers: [llength $markers]"
puts $summary "router markers at SRAM pins: $pin_markers"
close $summary
puts "route: [llength $markers] router markers, $pin_markers of them at SRAM pins"

# Check the antennas
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "route: $antennas antenna violations"

save_stage route
