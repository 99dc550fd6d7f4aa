# SRAM clock lead check

source flow/settings.tcl
source flow/common.tcl
set layout $::env(SRAM_CHECK_DB)
set least $::env(SRAM_CLOCK_LEAD_MIN)
if {![string is double -strict $least]} {
  error "check_sram_clock: SRAM_CLOCK_LEAD_MIN is '$least', not a lead in ns"
}

# Read the layout at the slow corner with the tree built
# SRAM_CHECK_SPEF names extracted parasitics; without it the wires are
# estimated from placement, as the clock tree stage does.
set_thread_count $NUM_CORES
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_db $layout
set ::clock_tree_built 1
read_sdc $SDC_FILE
source $SET_RC_TCL
if {[info exists ::env(SRAM_CHECK_SPEF)] && $::env(SRAM_CHECK_SPEF) ne ""} {
  read_spef $::env(SRAM_CHECK_SPEF)
  set wires "extracted from $::env(SRAM_CHECK_SPEF)"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}
puts "check_sram_clock: read $layout, wires $wires, least lead $least ns"

# Compare each SRAM's clock with its capture flops'
# The lead is the earliest late arrival at a flop that takes the SRAM's read
# data, less the late arrival at the SRAM's clock pin.
set srams [get_cells -filter "ref_name == $SRAM_MASTER" *]
if {![llength $srams]} {
  error "check_sram_clock: no $SRAM_MASTER in $layout"
}
set short 0
set leads {}
foreach sram $srams {
  set clock_pin [get_pins -of_objects $sram -filter "name == A_CLK"]
  set capture_pins {}
  foreach dout [get_pins -of_objects $sram -filter "name =~ A_DOUT*"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $dout] -filter "direction == input"] {
      lappend capture_pins [get_pins -of_objects [get_cells -of_objects $load] -filter "name == CLK"]
    }
  }
  if {![llength $capture_pins]} {
    error "check_sram_clock: [get_full_name $sram] has no capture flop on its read data"
  }
  set earliest [tcl::mathfunc::min {*}[lmap pin $capture_pins {get_property $pin arrival_max_rise}]]
  set lead [expr {$earliest - [get_property $clock_pin arrival_max_rise]}]
  lappend leads $lead
  set passed [expr {$lead >= $least}]
  if {!$passed} {
    incr short
  }
  puts [format "check_sram_clock: %s %s: clocked %.3f ns ahead of the earliest of %d capture flops" \
    [expr {$passed ? "PASS" : "FAIL"}] [get_full_name $sram] $lead [llength $capture_pins]]
}
puts [format "check_sram_clock: %d of %d SRAMs lead their capture flops by less than %.3f ns (leads %.3f to %.3f ns)" \
  $short [llength $srams] $least [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
if {$short} {
  exit 1
}
