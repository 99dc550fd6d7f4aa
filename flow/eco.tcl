# Stub router fill-threshold change on the routed layout

source flow/settings.tcl
source flow/common.tcl
load_stage final {slow fast} 1

set eco_dir $RESULTS_DIR/eco
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $eco_dir/patch.tcl

# Take out the fill and open global routing for changes
remove_fillers

# Note each start cell's master and place, to count the change at the end
set start_file [open $eco_dir/start_cells.txt w]
foreach inst [$block getInsts] {
  puts $start_file [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
}
close $start_file
global_route -start_incremental

# Note each net's pins, to find the nets that the change reconnects
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}


# Names with brackets are kept escaped, as the base's are
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_net {name} {
  global block
  set net [$block findNet [escaped $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on [$inst getName]"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Create the new nets
foreach name $eco_nets {
  odb::dbNet_create $block [escaped $name]
}

# Create the new cells at their hints
set new_insts {}
set new_registers {}
foreach cell $eco_cells {
  lassign $cell name master_name x y connections
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [escaped $name]]
  foreach {pin net_name} $connections {
    connect $inst $pin [find_net $net_name]
  }
  if {$x < 0} {
    set anchor [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            lassign [[$other getInst] getLocation] x y
            set x [expr {$x / double($dbu)}]
            set y [expr {$y / double($dbu)}]
            break
          }
        }
        break
      }
    }
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  if {[dict exists $eco_clocks $name]} {
    lappend new_registers $inst
  }
}
puts "eco: created [llength $new_insts] cells, [llength $new_registers] of them registers"

# Move the changed pins
foreach move $eco_moves {
  lassign $move inst_name pin net_name
  connect [find_inst $inst_name] $pin [find_net $net_name]
}
puts "eco: moved [llength $eco_moves] pins"

# Remove the gates that drive nothing now
foreach name $eco_removed {
  odb::dbInst_destroy [find_inst $name]
}
puts "eco: removed [llength $eco_removed] cells"

# Clock root of a net: the port at the end of its buffers, or the clock gate
proc clock_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "none"}]
    }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $inputs] != 1} {
      return [$inst getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# Sinks of a net
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] ox oy
  expr {abs($x - $ox) + abs($y - $oy)}
}

# Read the scan chains
set chains [dict create]
set chain_file [open $RESULTS_DIR/scan_stitch/scan_chains.txt r]
while {[gets $chain_file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line chain position name clock
  dict lappend chains $chain [list $name $clock]
}
close $chain_file

# Hang each new register on a clock leaf of its own clock, and put it in the
# scan chain of its nearest flop of that clock
# The leaf is the nearest flop's clock net with room under the fanout limit,
# so the tree gets no new level.
set fanout_limit $CTS_CLUSTER_SIZE
foreach register $new_registers {
  set clock [dict get $eco_clocks [plain_name $register]]
  set best NULL
  set best_distance Inf
  set best_chain {}
  dict for {chain members} $chains {
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
      lassign [lindex $members $position] name member_clock
      if {$member_clock ne $clock} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set clock_net [[$inst findITerm CLK] getNet]
      if {[clock_root $clock_net] ne $clock || [sink_count $clock_net] >= $fanout_limit} {
        continue
      }
      set d [distance $register $inst]
      if {$d < $best_distance} {
        set best_distance $d
        set best $inst
        set best_chain [list $chain $position]
      }
    }
  }
  if {$best eq "NULL"} {
    error "eco: no $clock leaf with room for [$register getName]"
  }
  # Put the register beside the leaf's flop, so that its clock wire stays
  # as short as the leaf's others
  $register setLocation {*}[$best getLocation]
  connect $register CLK [[$best findITerm CLK] getNet]
  connect $register SCE [[$best findITerm SCE] getNet]

  # Insert after the chosen flop: the next flop's scan input feeds the new one
  lassign $best_chain chain position
  set members [dict get $chains $chain]
  set next [find_inst [lindex [lindex $members [expr {$position + 1}]] 0]]
  set next_scan [$next findITerm SCD]
  connect $register SCD [$next_scan getNet]
  connect $next SCD [[$register findITerm Q] getNet]
  dict set chains $chain [linsert $members [expr {$position + 1}] [list [plain_name $register] $clock]]
  puts [format "eco: %s on clock net %s, scan chain %d after %s" [plain_name $register] \
    [[[$best findITerm CLK] getNet] getName] $chain [plain_name $best]]
}

# Write the new chain order
set chain_file [open $eco_dir/scan_chains.txt w]
puts $chain_file "# chain position instance clock"
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    puts $chain_file "$chain $position [lindex $member 0] [lindex $member 1]"
    incr position
  }
}
close $chain_file

# Move each new gate to the middle of the cells that it connects to
# The patch's hints put a gate beside one of its neighbours, which can leave
# a base net with a new load far away. Nets of many pins are left out, as
# they would pull every gate to the middle of the die. Each round uses the
# places of the last, so chains of new gates settle between their ends.
set eco_wide_net 16
proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set new_gates [lmap inst $new_insts {expr {$inst in $new_registers ? [continue] : $inst}}]
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_gates {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set others [lmap other [$net getITerms] {expr {[$other getInst] eq $inst ? [continue] : [$other getInst]}}]
      if {[llength $others] == 0 || [llength $others] > $eco_wide_net} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach other $others {
        lassign [centre_of $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      lappend points [expr {$sum_x / [llength $others]}] [expr {$sum_y / [llength $others]}]
    }
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach {x y} $points {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [expr {[llength $points] / 2}]
    set master [$inst getMaster]
    $inst setLocation [expr {round($sum_x / $count - [$master getWidth] / 2.0)}] \
      [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
  }
}
puts "eco: placed [llength $new_gates] new gates between their neighbours"

# Lock the start cells, and give them back their placement status
proc lock_start {} {
  global block start_insts
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  return $locked
}

proc unlock_start {locked} {
  foreach entry $locked {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
  }
}

# Place and legalize the new cells with every start cell locked
proc legalize_new {} {
  global DETAIL_PLACE_MAX_DISPLACEMENT
  set locked [lock_start]
  detailed_placement -max_displacement $DETAIL_PLACE_MAX_DISPLACEMENT
  unlock_start $locked
}
legalize_new

# Repair the new logic only
# Start cells and the nets that the change leaves alone stay as they are,
# so repairs buffer the reconnected nets and size the new cells alone. The
# new wires get the base's slew margin. Setup repair may only size and
# buffer, because copied gates and rebuilt logic would spend the change
# budget, and its last steps would touch the clock tree. The threshold
# register drives every sector's compare across the die.
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement

# Lock the start cells through the repairs too, whose own legalizing moved
# one of them by a site
set locked [lock_start]
repair_design -slew_margin $SLEW_MARGIN
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -sequence {size buffer} -skip_last_gasp
unlock_start $locked
legalize_new
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
check_placement -verbose

# Drop the wires of every reconnected net and route them again
set touched 0
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    continue
  }
  incr touched
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -end_incremental
puts "eco: $touched nets reconnected, $rerouted wires taken out"
estimate_parasitics -global_routing
report_corner_slacks eco_global_route {slow fast}

# Protect the gates of rerouted nets, then route in detail
# Diodes are placed with the start cells locked too
set locked [lock_start]
repair_antennas $ANTENNA_CELL -ratio_margin $ANTENNA_RATIO_MARGIN
unlock_start $locked
detailed_route -output_drc $eco_dir/drc.rpt \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
check_antennas -report_file $eco_dir/antenna.rpt

# Count the change against its budget, fill left out
# The change may add, remove, resize or move at most 1% of the routed base's
# 129,550 placed cells, as the revision's sign-off goal holds.
set eco_cell_budget 1295
# The layout is saved either way, so that a layout over budget can be read.
set start_masters [dict create]
foreach line [split [read [set start_file [open $eco_dir/start_cells.txt r]]] "\n"] {
  if {[llength $line] == 3} {
    dict set start_masters [lindex $line 0] [lrange $line 1 2]
  }
}
close $start_file
set added 0
set resized 0
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_masters $name]} {
    incr added
    continue
  }
  lassign [dict get $start_masters $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
set removed [llength [lmap name [dict keys $start_masters] {expr {[dict exists $present $name] ? [continue] : $name}}]]
set changed [expr {$added + $removed + $resized + $moved}]
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved: $changed of $eco_cell_budget allowed"

# Fill the rows and write the views
filler_placement $FILL_CELLS
global_connect
check_placement -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/design_rules.txt
save_stage eco
write_verilog -remove_cells $FILL_CELLS $eco_dir/$DESIGN_NAME.v
write_sdc $eco_dir/$DESIGN_NAME.sdc

# Extract the wires at both corners, as for the base
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $RCX_RULES
set nominal $eco_dir/$DESIGN_NAME.spef
write_spef $nominal
set source [open $nominal r]
set text [read $source]
close $source
foreach {corner scale} $RC_SPREAD {
  set spef $eco_dir/${DESIGN_NAME}_$corner.spef
  set target [open $spef w]
  puts -nonewline $target [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $target
  read_spef -corner $corner $spef
  puts "eco: wrote $spef"
}
unset text
report_corner_slacks eco {slow fast}

# Compare the transitions of the new and reconnected nets with the base's
# Clock nets are left out. The worst new transition should stay within the
# spread of the base's data nets.
proc driver_slew {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin]} {
        return [get_property $pin slew_max]
      }
    }
  }
  return {}
}
set changed_slews {}
set base_slews {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set slew [driver_slew $net]
  if {$slew eq ""} {
    continue
  }
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    lappend base_slews $slew
  } else {
    lappend changed_slews [list $slew $name]
  }
}
set base_slews [lsort -real $base_slews]
set count [llength $base_slews]
set changed_slews [lsort -real -index 0 -decreasing $changed_slews]
puts [format "eco: base data nets, %d: transition 99th percentile %.3f ns, 99.9th %.3f ns, worst %.3f ns" $count \
  [lindex $base_slews [expr {int($count * 0.99)}]] [lindex $base_slews [expr {int($count * 0.999)}]] [lindex $base_slews end]]
puts [format "eco: changed nets, %d: worst transitions %s" [llength $changed_slews] \
  [join [lmap entry [lrange $changed_slews 0 4] {format "%.3f ns (%s)" {*}$entry}] ", "]]

# Stop when the change is over its budget
if {$changed > $eco_cell_budget} {
  puts "eco: the change of $changed cells is over the budget of $eco_cell_budget"
  exit 1
}
