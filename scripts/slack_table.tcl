# Endpoint slack table of a placed layout

source flow/settings.tcl
source flow/common.tcl
set layout $::env(SLACK_DB)
set table_file $::env(SLACK_TABLE)

# Read the layout at the slow corner
# Clocks are ideal before the tree, so port budgets count from the bare
# clock. SLACK_CLOCK_TREE set to 1 propagates the clocks of a built tree.
set_thread_count $NUM_CORES
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_db $layout
set ::clock_tree_built [expr {[info exists ::env(SLACK_CLOCK_TREE)] ? $::env(SLACK_CLOCK_TREE) : 0}]
read_sdc $SDC_FILE
source $SET_RC_TCL
estimate_parasitics -placement
puts "slack_table: read $layout"

set table [open $table_file w]

# Write the clocks and the clock of every register
foreach clock [all_clocks] {
  puts $table [join [list clock [get_name $clock] [get_property $clock period] "" [get_name $clock]] \t]
}
set sinks 0
foreach clock [all_clocks] {
  foreach pin [all_registers -clock [get_name $clock] -edge_triggered -clock_pins] {
    puts $table [join [list sink [get_name $clock] [string map {\\ {}} [get_full_name $pin]]] \t]
    incr sinks
  }
}

# Write the worst setup or recovery path of every endpoint
# The rows are those of the sign-off command's table, with the capturing
# clock added as an eighth field.
set ends 0
set worst Inf
foreach path_end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
  set end [string map {\\ {}} [get_full_name [get_property $path_end endpoint]]]
  set start [string map {\\ {}} [get_full_name [get_property $path_end startpoint]]]
  set slack [get_property $path_end slack]
  set clock [get_property $path_end endpoint_clock]
  set clock_name [expr {$clock eq "" ? "" : [get_name $clock]}]
  if {[string first / $end] < 0} {
    set check "output setup"
    set port 1
  } elseif {[regexp {/(RESET_B|SET_B)$} $end]} {
    set check recovery
    set port 0
  } else {
    set check setup
    set port 0
  }
  puts $table [join [list slack max $check $port [format %.6f $slack] $end $start $clock_name] \t]
  incr ends
  set worst [expr {min($worst, $slack)}]
}
close $table
puts [format "slack_table: %d endpoints and %d register clock pins in %s, worst setup slack %.3f ns" \
  $ends $sinks $table_file $worst]
