# Stub router global placement

source flow/settings.tcl
source flow/common.tcl
load_stage pdn

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Place for timing with the merges at their channel mouths
global_placement -timing_driven -density $PLACE_DENSITY

# Open the merge regions
# The placer keeps every other cell out of a region, so the transport
# registers would crowd in a ring around the block of merges. Once the
# merges stand at their mouths, their regions go, and a second placement
# from the present places lets the two mix.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if {[string match merge_* [$region getName]]} {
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
