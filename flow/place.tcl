# Stub router placement repair and legalization

source flow/settings.tcl
source flow/common.tcl
load_stage scan_stitch

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set reports $RESULTS_DIR/place
file mkdir $reports

# Let stray cells join their channels
join_channels

# Buffer the ports
# Every port that switches must meet a buffer before any logic. Clock ports
# get the root of their tree, and the scan controls, which are constant in
# both modes, get their own tree below.
buffer_ports -inputs -outputs

# Repair slew, load and fanout
# The functional constraints hold scan_en at 0, which leaves every scan flop
# on the port. The case is lifted for the repair, so that the net gets its
# buffer tree, and set again afterwards.
estimate_parasitics -placement
unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
repair_design -slew_margin $SLEW_MARGIN
set_case_analysis 0 [get_ports $SCAN_ENABLE_PORT]

# Legalize
join_channels
detailed_placement -max_displacement $DETAIL_PLACE_MAX_DISPLACEMENT
improve_placement
check_placement -verbose

# Repair again after legalization
# Joining the channels moves cells by up to a channel's height, which
# lengthens some nets that the first repair had buffered for shorter wires.
estimate_parasitics -placement
unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
repair_design -slew_margin $SLEW_MARGIN
set_case_analysis 0 [get_ports $SCAN_ENABLE_PORT]
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_REPAIR_MARGIN
detailed_placement -max_displacement $DETAIL_PLACE_MAX_DISPLACEMENT
check_placement -verbose

# Time at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $reports/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.txt

# Sort the worst paths by unit
# A unit is the RTL instance that holds a path's start or end: the name up
# to its last module instance (u_*), or the port.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  set unit {}
  foreach part [split [lindex [split $name /] 0] .] {
    lappend unit $part
    if {[string match u_* $part]} {
      set last [join $unit .]
    }
  }
  expr {[info exists last] ? $last : "top"}
}
set units [dict create]
set path_list [open $reports/setup_paths_by_unit.txt w]
puts $path_list [format "%-9s %-36s %-36s %s" slack_ns start_unit end_unit "start -> end"]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $UNIT_REPORT_SLACK] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  set key [list [unit_of $start] [unit_of $end]]
  puts $path_list [format "%-9.3f %-36s %-36s %s -> %s" $slack {*}$key [get_full_name $start] [get_full_name $end]]
  if {![dict exists $units $key]} {
    dict set units $key [list $slack 0]
  }
  lassign [dict get $units $key] worst count
  dict set units $key [list [expr {min($worst, $slack)}] [incr count]]
}
close $path_list
set summary [open $reports/setup_units.txt w]
puts $summary [format "%-9s %-6s %-36s %s" worst_ns ends start_unit end_unit]
set rows {}
dict for {key value} $units {
  lappend rows [concat $value $key]
}
foreach row [lsort -real -index 0 $rows] {
  puts $summary [format "%-9.3f %-6d %-36s %s" {*}$row]
}
close $summary
puts "place: paths under $UNIT_REPORT_SLACK ns of slack by unit in $reports/setup_units.txt"

save_stage place

# Estimate routing congestion
foreach {layer adjustment} $GLOBAL_ROUTE_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
