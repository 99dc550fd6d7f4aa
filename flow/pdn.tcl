# Stub router power grid

source flow/settings.tcl
source flow/common.tcl
load_stage scan_swap

# Connect the supply pins
# The SRAM array supply joins VDD, because the block has one supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails along the rows, joined straight to TopMetal1 straps, which
# are the block's supply pins.
define_pdn_grid -name core_grid -voltage_domains {CORE} -pins $TOP_SUPPLY_LAYER
add_pdn_stripe -grid core_grid -layer Metal1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core_grid -layer $TOP_SUPPLY_LAYER -width $PDN_TOP_WIDTH \
  -pitch $PDN_TOP_PITCH -offset $PDN_TOP_OFFSET
add_pdn_connect -grid core_grid -layers [list Metal1 $TOP_SUPPLY_LAYER]

# SRAM grid
# The SRAM supply pins run upright on Metal4 (VDD! in the lower third,
# VDDARRAY! in the upper two thirds, VSS! over the full height), so Metal5
# straps across each SRAM meet every one of them, and the TopMetal1 straps
# above take them up.
define_pdn_grid -name sram_grid -macro -cells $SRAM_MASTER -voltage_domains {CORE} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $PDN_MACRO_WIDTH \
  -pitch $PDN_MACRO_PITCH -offset $PDN_MACRO_OFFSET
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers [list Metal5 $TOP_SUPPLY_LAYER]

pdngen

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
