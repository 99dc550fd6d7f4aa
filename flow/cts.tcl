# Stub router clock trees

source flow/settings.tcl
source flow/common.tcl
load_stage place {slow fast}

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set reports $RESULTS_DIR/cts
file mkdir $reports
set block [ord::get_db_block]

# Open the channel fences
# Every cell from here on is a clock buffer or a repair cell that serves the
# pins next to it. The legalizer would push any such cell out of a fenced
# channel through its mouth, up to a millimetre away.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Keep the scan enable tree
# The functional constraints hold scan_en at 0, so the repairs below would
# take its buffers for needless ones.
set enable_cells {}
set nets [list [[$block findBTerm $SCAN_ENABLE_PORT] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      lappend enable_cells [plain_name $inst]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
set_dont_touch [get_cells $enable_cells]
puts "cts: [llength $enable_cells] buffers of the $SCAN_ENABLE_PORT tree kept"

# Clock the SRAMs ahead of their pin registers
# The latency set on their clock pins is built into the tree as skew and
# then removed.
set srams [get_cells -filter "ref_name == $SRAM_MASTER" *]
set sram_clocks [get_pins -of_objects $srams -filter "name == A_CLK"]
set_clock_latency -$SRAM_CLOCK_LEAD $sram_clocks

# Build the trees
clock_tree_synthesis -buf_list $CTS_BUF_LIST -root_buf $CTS_ROOT_BUF \
  -sink_clustering_size $CTS_CLUSTER_SIZE -max_skew $CTS_MAX_SKEW -latency_as_skew

# Time with the built trees
set ::clock_tree_built 1
read_sdc $SDC_FILE
estimate_parasitics -placement

# Balance the cfg tree to the core tree
# Paths between the two clocks are timed as synchronous, so cfg_clk must
# reach its registers when core_clk reaches the core's, on average. The
# chain goes between the port and the root buffer of the smaller tree.
set core_mean [mean_clock_arrival core_clk slow]
set cfg_mean [mean_clock_arrival cfg_clk slow]
set step 0.0
set balance_cells {}
while {$core_mean - $cfg_mean > $step / 2 && [llength $balance_cells] < $BALANCE_MAX_BUFFERS} {
  set root_net [get_nets -of_objects [get_ports cfg_clk]]
  set cell [insert_buffer -net $root_net -buffer_cell $BALANCE_BUFFER \
    -buffer_name cfg_balance -net_name cfg_balance]
  lappend balance_cells [get_full_name $cell]
  estimate_parasitics -placement
  set mean [mean_clock_arrival cfg_clk slow]
  set step [expr {$mean - $cfg_mean}]
  set cfg_mean $mean
}
set_dont_touch [get_cells $balance_cells]
puts [format "cts: %d buffers delay cfg_clk to a mean of %.3f ns against %.3f ns for core_clk" \
  [llength $balance_cells] $cfg_mean $core_mean]

# Check the SRAM clock lead
# Every SRAM must be clocked no later than the capture flops of its read
# data, compared late with late and early with early.
set late_srams 0
foreach sram $srams {
  set clock_pin [get_pins -of_objects $sram -filter "name == A_CLK"]
  set capture_pins {}
  foreach dout [get_pins -of_objects $sram -filter "name =~ A_DOUT*"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $dout] -filter "direction == input"] {
      lappend capture_pins [get_pins -of_objects [get_cells -of_objects $load] -filter "name == CLK"]
    }
  }
  set lead {}
  foreach arrival {arrival_max_rise arrival_min_rise} {
    set earliest [tcl::mathfunc::min {*}[lmap pin $capture_pins {get_property $pin $arrival}]]
    lappend lead [expr {$earliest - [get_property $clock_pin $arrival]}]
  }
  puts [format "cts: %s clocked %.3f ns late and %.3f ns early ahead of its capture flops" \
    [get_full_name $sram] {*}$lead]
  if {[tcl::mathfunc::min {*}$lead] < 0 || [lindex $lead 0] < $SRAM_CLOCK_LEAD_MIN} {
    incr late_srams
  }
}
if {$late_srams} {
  error "cts: $late_srams SRAMs are clocked after their capture flops, or less than $SRAM_CLOCK_LEAD_MIN ns ahead at the slow corner"
}

# Legalize the tree
detailed_placement -max_displacement $DETAIL_PLACE_MAX_DISPLACEMENT
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup at both corners
repair_timing -setup -setup_margin $CTS_SETUP_MARGIN

# Repair hold at both corners
# The case on scan_en is lifted, so that the scan paths, which only shift
# mode times, get their hold repaired too. The SRAM clock pins take the
# extra margin as hold uncertainty, for the repair alone.
unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
set_clock_uncertainty -hold [expr {0.05 + $SRAM_HOLD_MARGIN}] $sram_clocks
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
unset_clock_uncertainty -hold $sram_clocks
set_case_analysis 0 [get_ports $SCAN_ENABLE_PORT]

# Legalize
detailed_placement -max_displacement $DETAIL_PLACE_MAX_DISPLACEMENT
check_placement -verbose

# Report the trees and timing
estimate_parasitics -placement
report_clocks $reports/clocks.txt
report_corner_slacks cts {slow fast}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.txt
report_design_area

save_stage cts
