# Stub router synthesis

set top stub_router
set out_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
file mkdir $out_dir
puts "synth: $top into $out_dir"

# Threads
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
set_thread_count $threads

# Slow-corner libraries, SRAM last so that the cells set the units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
puts "synth: reading libraries"
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Technology and cell LEF for the wire estimate
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Cells kept out of the netlist
# Pads never belong in the core. The others follow DONT_USE_CELLS of the ORFS
# ihp-sg13g2 platform, less sg13g2_slgcp_1, which the RTL places itself.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Register rules
# Keep every register of the RTL under its own name and polarity, constant and
# duplicate ones included, so that equivalence and the RTL check pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Name the reset pins
set_reset_inputs {core_rst_n cfg_rst_n}

# Read the RTL, package first
# The depth comes from the make include, which reads the RTL's default
if {![info exists ::env(BUFFER_DEPTH)]} {
  error "synth: BUFFER_DEPTH is not set"
}
set buffer_depth $::env(BUFFER_DEPTH)
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set package $rtl_dir/stub_router_pkg.sv
set sources [list $package]
foreach file [lsort [glob $rtl_dir/*.sv]] {
  if {$file ne $package} {
    lappend sources $file
  }
}
puts "synth: [llength $sources] RTL files, BUFFER_DEPTH $buffer_depth"
read_rtl -top $top -parameter BUFFER_DEPTH=$buffer_depth $sources

# Functional constraints
# The periods come from make, as for the layout stages. They are checked
# here too, because a constraint that fails to run is only a warning.
foreach period_name {CORE_PERIOD CFG_PERIOD} {
  if {![info exists ::env($period_name)] || ![string is double -strict $::env($period_name)]} {
    error "synth: $period_name is not set to a period in ns"
  }
}
puts "synth: reading constraints in mode func, core_clk $::env(CORE_PERIOD) ns, cfg_clk $::env(CFG_PERIOD) ns"
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff constraints/stub_router.sdc

# Keep every placed clock gate
# An always-enabled gate would otherwise be dropped, and the scan test enable
# with it.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Build the netlist, with stages for the equivalence check
puts "synth: building"
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# Write the netlist
write_netlist $out_dir/$top.v
puts "synth: wrote $out_dir/$top.v"

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
report_check_types -max_fanout -violators > $out_dir/fanout.txt

# Count cells by kind
set total 0
set buffers 0
set ties 0
set macros 0
set area 0.0
set unit_flops [dict create]
foreach cell [get_cells *] {
  incr total
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
    incr ties
  } elseif {[get_property $cell is_macro]} {
    incr macros
  }
}
set flops {}
foreach register [all_registers -cells -edge_triggered] {
  if {![get_property $register is_macro] && [get_property $register ref_name] ne "sg13g2_slgcp_1"} {
    lappend flops $register
  }
}
foreach flop $flops {
  set unit [lindex [split [get_full_name $flop] .] 0]
  if {$unit eq [get_full_name $flop]} {
    set unit top
  }
  regsub {\[\d+\]$} $unit {} unit
  dict incr unit_flops $unit
}

# Write the count summary
set summary [open $out_dir/counts.txt w]
puts $summary "BUFFER_DEPTH $buffer_depth"
puts $summary [format "%-28s %10d" "cells" $total]
puts $summary [format "%-28s %10d" "cells without buffers" [expr {$total - $buffers}]]
puts $summary [format "%-28s %10d" "logic cells" [expr {$total - $buffers - $ties}]]
puts $summary [format "%-28s %10d" "buffers" $buffers]
puts $summary [format "%-28s %10d" "tie cells" $ties]
puts $summary [format "%-28s %10d" "flops" [llength $flops]]
puts $summary [format "%-28s %10d" "macros" $macros]
puts $summary [format "%-28s %10.0f" "area um2" $area]
puts $summary [format "%-28s %10.3f" "worst setup slack ns" [worst_slack -max]]
puts $summary ""
puts $summary "flops by top-level instance"
foreach unit [lsort [dict keys $unit_flops]] {
  puts $summary [format "  %-26s %10d" $unit [dict get $unit_flops $unit]]
}
close $summary

# Show the summary in the log
set summary [open $out_dir/counts.txt]
puts [read $summary]
close $summary
puts "synth: done"
