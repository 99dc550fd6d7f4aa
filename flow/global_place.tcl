# Stub router global placement

source flow/settings.tcl
source flow/common.tcl
load_stage pdn

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Hold each link table in a band of its own in the north-west corner, where
# LINK_TABLE_BANDS asks for it
proc link_table_bands {width utilization} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set links 16
  for {set link 0} {$link < $links} {incr link} {
    set area($link) 0.0
    set members($link) {}
  }
  foreach inst [$block getInsts] {
    if {[regexp {^g_link\\\[(\d+)\\\]\.u_table\.} [$inst getName] -> link]} {
      set master [$inst getMaster]
      set area($link) [expr {$area($link) + double([$master getWidth]) * [$master getHeight]}]
      lappend members($link) $inst
    }
  }
  set band_width [expr {round($width * $dbu)}]
  set y1 [$core yMax]
  for {set link [expr {$links - 1}]} {$link >= 0} {incr link -1} {
    if {![llength $members($link)]} {
      error "global_place: no cells found for the table of link $link"
    }
    set y0 [expr {$y1 - round($area($link) / ($utilization / 100.0) / $band_width)}]
    set region [odb::dbRegion_create $block table_$link]
    odb::dbBox_create $region [$core xMin] $y0 [expr {[$core xMin] + $band_width}] $y1
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region table_$link]
    foreach inst $members($link) {
      $group addInst $inst
    }
    puts [format "global_place: table of link %d, %d cells, band y %.2f to %.2f um" \
      $link [llength $members($link)] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    set y1 $y0
  }
}
if {$LINK_TABLE_BANDS ne ""} {
  link_table_bands {*}$LINK_TABLE_BANDS
}

# Place for timing with the merges at their channel mouths, and the link
# tables in their bands where asked
global_placement -timing_driven -density $PLACE_DENSITY

# Open the merge regions
# The placer keeps every other cell out of a region, so the transport
# registers would crowd in a ring around the block of merges. Once the
# merges stand at their mouths, their regions go, and a second placement
# from the present places lets the two mix.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if {[string match merge_* [$region getName]] || [string match table_* [$region getName]]} {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}
global_placement -incremental -timing_driven -density $PLACE_DENSITY

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
