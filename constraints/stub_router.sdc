# Stub router constraints

# One file serves both modes, because they differ only in the clock periods,
# the scan controls and the scan budget. The mode comes from SIGNOFF_MODE, as
# a Tcl or an environment variable, and is func without it.
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
  error "stub_router.sdc: mode $sdc_mode is neither func nor shift"
}
puts "stub_router.sdc: mode $sdc_mode"

# Clock periods
# Each speed grade gives its func periods in ns as CORE_PERIOD and CFG_PERIOD,
# Tcl or environment variables like the mode. cfg_clk is core_clk divided by
# two in the chip, so any other pair is refused.
if {$sdc_mode eq "func"} {
  foreach period_name {CORE_PERIOD CFG_PERIOD} {
    if {[info exists ::$period_name]} {
      set period_value [set ::$period_name]
    } elseif {[info exists ::env($period_name)]} {
      set period_value $::env($period_name)
    } else {
      error "stub_router.sdc: $period_name is not set, and mode func needs it (the period in ns)"
    }
    if {![string is double -strict $period_value] || $period_value <= 0} {
      error "stub_router.sdc: $period_name is '$period_value', not a period in ns"
    }
    set sdc_period($period_name) $period_value
  }
  set core_period $sdc_period(CORE_PERIOD)
  set cfg_period $sdc_period(CFG_PERIOD)
  if {abs($cfg_period - 2 * $core_period) > 0.001} {
    error "stub_router.sdc: CFG_PERIOD $cfg_period is not twice CORE_PERIOD $core_period"
  }
} else {
  set core_period 40.0
  set cfg_period 40.0
}
puts "stub_router.sdc: core_clk $core_period ns, cfg_clk $cfg_period ns"

# Core and configuration clocks
# Both start at 0, so cfg_clk rises with every other core_clk edge and paths
# between the two are timed as synchronous. In shift both run in phase.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock uncertainty
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Add the 100 ps that the two clock pins may differ by to every path between
# the clocks. These values replace the ones above on such paths.
set_clock_uncertainty -from core_clk -to cfg_clk -setup 0.3
set_clock_uncertainty -from cfg_clk -to core_clk -setup 0.3
set_clock_uncertainty -from core_clk -to cfg_clk -hold 0.15
set_clock_uncertainty -from cfg_clk -to core_clk -hold 0.15

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan controls
if {$sdc_mode eq "func"} {
  # Functional mode: scan_en low, so every flop loads its functional input and
  # every clock gate follows its enable
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: scan_mode low, so the resets pass through their synchronizers
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # Shift mode: scan_en high, so every flop loads its scan input and every
  # clock gate is open
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: scan_mode high, so the reset pins bypass their synchronizers
  set_case_analysis 1 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Asynchronous resets
set reset_ports [get_ports {core_rst_n cfg_rst_n}]
# Reset pins are asserted asynchronously and released through a synchronizer
# in each domain. Bound the wire from each pin to one core_clk period, so that
# every region sees the pin within a cycle.
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# Reset pins change with no relation to either clock, so they get no hold
# check. In func removal is timed from the synchronizer outputs, and in shift
# the tester holds the resets still.
set_false_path -hold -from $reset_ports

# Reference for port budgets
# Budgets count from the mean clock arrival at the registers. Before the tree
# at_mean_arrival gives the bare clock, after it a register clock pin near
# the mean.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# West links
set link_ports [get_ports link_*]
set_input_delay {*}$core_outside -max 2.6 $link_ports
set_input_delay {*}$core_outside -min 0.0 $link_ports

# Frame sync
set_input_delay {*}$core_outside -max 3.2 [get_ports frame_sync]
set_input_delay {*}$core_outside -min 0.0 [get_ports frame_sync]

# East sector outputs
set sector_ports [get_ports sector_*]
set_output_delay {*}$core_outside -max 2.9 $sector_ports
set_output_delay {*}$core_outside -min 0.0 $sector_ports

# AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$cfg_outside -max 6.5 $axi_inputs
set_input_delay {*}$cfg_outside -min 0.0 $axi_inputs
set_output_delay {*}$cfg_outside -max 6.5 $axi_outputs
set_output_delay {*}$cfg_outside -min 0.0 $axi_outputs

# Scan chains
# In shift a quarter of the 40 ns period lies outside the block on each side.
# The port budgets above hold in shift too, far inside its period. In func the
# scan ports carry nothing that is sampled, so they get a small budget of
# 1 ns that keeps them constrained without taking time from the core.
if {$sdc_mode eq "shift"} {
  set scan_budget 10.0
} else {
  set scan_budget 1.0
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
