# Scan flop swap

source flow/settings.tcl
source flow/common.tcl
load_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set enable_port [$block findBTerm $SCAN_ENABLE_PORT]
if {$enable_port eq "NULL"} {
  error "scan_swap: no port $SCAN_ENABLE_PORT"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $SCAN_ENABLE_PORT]
  $enable_port connect $enable_net
}

# Swap every flop for its scan twin
# The kit's scan flops have two pins more, so each flop is rebuilt under its
# own name with the same connections, group and place. The scan data input
# stays open until the chains are stitched after global placement. The scan
# enable joins the port directly and gets its buffer tree from the repair
# after placement.
set swapped [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $SCAN_FLOP_MAP $name]} {
    continue
  }
  set scan_master [$db findMaster [dict get $SCAN_FLOP_MAP $name]]
  set inst_name [$inst getName]
  set group [$inst getGroup]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  if {$status ne "NONE"} {
    $scan_inst setOrient $orientation
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  dict incr swapped $name
}
dict for {name count} $swapped {
  puts "scan_swap: $count $name to [dict get $SCAN_FLOP_MAP $name]"
}

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_df* [$master getName]]} {
    incr plain
    puts "scan_swap: no scan twin for [plain_name $inst] ([$master getName])"
  }
}
if {$plain} {
  error "scan_swap: $plain flops left without scan"
}

report_design_area
save_stage scan_swap
