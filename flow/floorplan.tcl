# Stub router floorplan

source flow/settings.tcl
source flow/common.tcl
set_thread_count $NUM_CORES

# Read the kit and the netlist
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_verilog $SYNTH_NETLIST
link_design $DESIGN_NAME
read_sdc $SDC_FILE
set_dont_use $DONT_USE_CELLS

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $PLACE_SITE]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Assign cells to channels and merges
# Registers and instantiated cells carry their RTL path, so a channel takes
# the bank controllers and formatters of its two sectors, and a merge region
# its own merge. Synthesis names its gates by number, so a gate joins a unit
# only when every register that it reads and every one that it feeds,
# through other gates, is in that unit. Gates between units stay free: a
# multiplexer from the merge queues into the bank would otherwise pull a
# thousand queue wires into the channel. The SRAMs and the sector pins
# count for their channel, and tie cells for any unit.
set channel_pattern "^g_sector\\\[(\\d+)\\\]\\.([join $CHANNEL_MODULES |])\\."
set merge_pattern "^g_sector\\\[(\\d+)\\\]\\.$MERGE_MODULE\\."
set unit [dict create]
set macros {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp $channel_pattern $name -> sector]} {
    dict set unit $inst channel_[expr {$sector / 2}]
  } elseif {[regexp $merge_pattern $name -> sector]} {
    dict set unit $inst merge_$sector
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc load_unit {inst} {
  global unit load_units
  if {[dict exists $unit $inst]} {
    return [dict get $unit $inst]
  }
  if {[info exists load_units($inst)]} {
    return $load_units($inst)
  }
  set load_units($inst) none
  if {[[$inst getMaster] isSequential]} {
    return none
  }
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[regexp {^sector_(?:data\[(\d+)\]|(?:valid|sof)\[(\d+)\])$} [$bterm getName] -> bit sector]} {
        if {$bit ne ""} {
          set sector [expr {$bit / 32}]
        }
        dict set found channel_[expr {$sector / 2}] 1
      } else {
        dict set found none 1
      }
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        dict set found [load_unit [$load getInst]] 1
      }
      if {[dict size $found] > 1} {
        break
      }
    }
  }
  if {[dict size $found] == 1} {
    set load_units($inst) [lindex [dict keys $found] 0]
  }
  return $load_units($inst)
}
proc source_unit {inst} {
  global unit source_units
  if {[dict exists $unit $inst]} {
    return [dict get $unit $inst]
  }
  if {[info exists source_units($inst)]} {
    return $source_units($inst)
  }
  set source_units($inst) none
  if {[[$inst getMaster] isSequential]} {
    return none
  }
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      dict set found none 1
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set owner [source_unit [$driver getInst]]
        if {$owner ne "any"} {
          dict set found $owner 1
        }
      }
    }
    if {[dict size $found] > 1} {
      break
    }
  }
  if {[dict size $found] == 0} {
    set source_units($inst) any
  } elseif {[dict size $found] == 1} {
    set source_units($inst) [lindex [dict keys $found] 0]
  }
  return $source_units($inst)
}
foreach inst [$block getInsts] {
  if {![dict exists $unit $inst]} {
    set owner [load_unit $inst]
    if {$owner ne "none" && [source_unit $inst] in [list $owner any]} {
      dict set unit $inst $owner
    }
  }
}

# Measure the scan-inserted cell area
# Every flop counts at the size of the scan flop that replaces it after the
# floorplan.
set scan_masters [dict create]
foreach {flop scan} $SCAN_FLOP_MAP {
  dict set scan_masters $flop [$db findMaster $scan]
}
set cell_count 0
set cell_area 0.0
set flop_count 0
set flop_growth 0.0
set unit_area [dict create]
set unit_count [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [master_area $master]
  if {[dict exists $scan_masters [$master getName]]} {
    set scan_area [master_area [dict get $scan_masters [$master getName]]]
    set flop_growth [expr {$flop_growth + $scan_area - $area}]
    set area $scan_area
    incr flop_count
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $unit $inst]} {
    set owner [dict get $unit $inst]
    if {![dict exists $unit_area $owner]} {
      dict set unit_area $owner 0.0
    }
    dict set unit_area $owner [expr {[dict get $unit_area $owner] + $area}]
    dict incr unit_count $owner
  }
}

puts [format "floorplan: %d cells, %d of them flops; scan adds %.0f um2, %.0f um2 in all" \
  $cell_count $flop_count $flop_growth $cell_area]

# Count the SRAM pins held by tie cells
# Each gets a tie cell beside its pin, inside the channel.
set tie_area [master_area [$db findMaster [lindex $TIEHI_CELL_AND_PORT 0]]]
set tie_pins 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
        incr tie_pins
      }
    }
  }
}

# Check the macros
set macro_master [$db findMaster $SRAM_MASTER]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set expected [expr {$SECTORS * $BANKS}]
if {[llength $macros] != $expected} {
  error "floorplan: found [llength $macros] macros, expected $expected"
}
foreach macro $macros {
  if {[[$macro getMaster] getName] ne $SRAM_MASTER} {
    error "floorplan: macro [plain_name $macro] is a [[$macro getMaster] getName]"
  }
}

# Derive the channel height
# A channel holds two sectors' bank controllers, capture flops and
# formatters, the tie cells of four SRAMs and a quarter of the hold delay
# cells, over the length of two SRAMs and three halos.
set halo $MACRO_PLACE_HALO
set channel_length [expr {2 * $macro_width + 3 * $halo}]
set hold_area [expr {$HOLD_DELAY_CELLS * [master_area [$db findMaster $HOLD_DELAY_MASTER]] / ($SECTORS / 2)}]
set channel_ties [expr {$tie_pins * $tie_area / ($SECTORS / 2)}]
set channel_content 0.0
for {set channel 0} {$channel < $SECTORS / 2} {incr channel} {
  set area [expr {[dict exists $unit_area channel_$channel] ? [dict get $unit_area channel_$channel] : 0.0}]
  set content [expr {$area + $hold_area + $channel_ties}]
  puts [format "floorplan: channel %d holds %.0f um2 of logic in %d cells, %.0f of hold cells and %.0f of ties" \
    $channel $area [dict get $unit_count channel_$channel] $hold_area $channel_ties]
  set channel_content [expr {max($channel_content, $content)}]
}
set row_space [expr {$channel_content / ($CHANNEL_UTILIZATION / 100.0) / $channel_length}]
set channel_height [expr {ceil((2 * $halo + $row_space) / $row_height) * $row_height}]
puts [format "floorplan: channel height = 2 x %.1f halo + %.0f um2 / %d %% / %.1f um = %.2f um" \
  $halo $channel_content $CHANNEL_UTILIZATION $channel_length $channel_height]

# Stack the SRAM rows
# Rows pair up across a channel: the lower row of a pair is mirrored so that
# both face it, and neighbouring pairs meet back to back, halo to halo. Each
# row starts on a cell row. Positions are relative to the stack's south end
# and the core's east edge until the outline is known.
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}
proc stack_rows {channel_height} {
  global SECTORS row_y stack_height macro_height halo row_height
  set row_y [dict create]
  set y 0.0
  for {set pair 0} {$pair < $SECTORS / 2} {incr pair} {
    set lower [snap_up $y $row_height]
    set upper [snap_up [expr {$lower + $macro_height + $channel_height}] $row_height]
    dict set row_y [expr {2 * $pair}] $lower
    dict set row_y [expr {2 * $pair + 1}] $upper
    set y [expr {$upper + $macro_height + 2 * $halo}]
  }
  set stack_height [snap_up [expr {[dict get $row_y [expr {$SECTORS - 1}]] + $macro_height}] $row_height]
}
stack_rows $channel_height
set column_x [dict create]
dict set column_x 1 [expr {-floor($macro_width / $site_width) * $site_width - $site_width}]
dict set column_x 0 [expr {[dict get $column_x 1] - ceil(($macro_width + 2 * $halo) / $site_width) * $site_width}]

# Measure the area that macros and halos take
# The union of the halo boxes is counted inside the core, on a grid of their
# edges, for the stack raised by offset in a core of the given height.
proc blocked_area {offset height} {
  global SECTORS BANKS column_x row_y halo macro_width macro_height
  set boxes {}
  for {set sector 0} {$sector < $SECTORS} {incr sector} {
    for {set bank 0} {$bank < $BANKS} {incr bank} {
      set bottom [expr {$offset + [dict get $row_y $sector]}]
      lappend boxes [list \
        [expr {[dict get $column_x $bank] - $halo}] [expr {max(0.0, $bottom - $halo)}] \
        [expr {min(0.0, [dict get $column_x $bank] + $macro_width + $halo)}] \
        [expr {min($height, $bottom + $macro_height + $halo)}]]
    }
  }
  set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

# Derive the outline
# The core takes the plan's proportions where the SRAM stack fits in them,
# which keeps the transport from the groups to the merges short, and is no
# lower than the stack. The stack at its least height stands in the middle
# of the east edge for this sum.
set free_area [expr {$cell_area / ($CORE_UTILIZATION / 100.0)}]
set open_blocked [blocked_area $halo Inf]
set core_height [snap_up [expr {sqrt(($free_area + $open_blocked) * $CORE_ASPECT_RATIO)}] $row_height]
set core_height [expr {max($core_height, $stack_height)}]
set stack_offset [expr {floor(($core_height - $stack_height) / 2 / $row_height + 1e-9) * $row_height}]
set blocked [blocked_area $stack_offset $core_height]
set core_width [snap_up [expr {($free_area + $blocked) / $core_height}] $site_width]
set stack_width [expr {-[dict get $column_x 0] + $halo}]
if {$core_width < 2 * $stack_width} {
  error "floorplan: core width $core_width um leaves too little room west of the SRAMs"
}
puts [format "floorplan: free area = %.0f um2 / %d %% = %.0f um2" $cell_area $CORE_UTILIZATION $free_area]
puts [format "floorplan: macros and halos take %.0f um2 (%d x %.2f x %.2f um, halo %.1f um)" \
  $blocked [llength $macros] $macro_width $macro_height $halo]
puts [format "floorplan: SRAM stack %.2f x %.2f um" $stack_width $stack_height]
puts [format "floorplan: core height = max(stack, sqrt(%.0f um2 x %.3f)) = %.2f um, stack raised %.2f um" \
  [expr {$free_area + $open_blocked}] $CORE_ASPECT_RATIO $core_height $stack_offset]
puts [format "floorplan: core width = (%.0f + %.0f) / %.2f = %.2f um" $free_area $blocked $core_height $core_width]

# Hold the outline fixed at RTL freeze
# The outline never grows after freeze, so the derivation above only
# reports how the netlist compares with it.
if {[info exists FROZEN_CORE_SIZE]} {
  lassign $FROZEN_CORE_SIZE frozen_width frozen_height
  if {$core_width > $frozen_width || $core_height > $frozen_height} {
    puts [format "floorplan: WARNING the netlist asks for %.2f x %.2f um, more than the frozen core" $core_width $core_height]
  }
  set core_width $frozen_width
  set core_height $frozen_height
  puts [format "floorplan: core fixed at RTL freeze, %.2f x %.2f um" $core_width $core_height]
}

# Stretch the channels to the core height
# Rows left north and south of the stack are reached only round the SRAMs.
# The placer fills them with logic whose wires crowd the stack's corners and
# the channel mouths, so the channels take that height instead.
set spare [expr {floor(($core_height - $stack_height) / ($SECTORS / 2) / $row_height + 1e-9) * $row_height}]
set channel_height [expr {$channel_height + $spare}]
stack_rows $channel_height
set stack_offset [expr {floor(($core_height - $stack_height) / 2 / $row_height + 1e-9) * $row_height}]
dict for {sector y} $row_y {
  dict set row_y $sector [expr {$y + $stack_offset}]
}
puts [format "floorplan: channels stretched by %.2f to %.2f um, stack %.2f um high, raised %.2f um" \
  $spare $channel_height $stack_height $stack_offset]
set die_width [expr {$core_width + 2 * $CORE_MARGIN_X}]
set die_height [expr {$core_height + 2 * $CORE_MARGIN_Y}]
puts [format "floorplan: die %.2f x %.2f um, %.3f mm2" $die_width $die_height [expr {$die_width * $die_height / 1e6}]]

# Make the die, rows and tracks
set core_x0 $CORE_MARGIN_X
set core_y0 $CORE_MARGIN_Y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  if {[dict exists $TOP_TRACKS $name]} {
    lassign [dict get $TOP_TRACKS $name] offset pitch
    make_tracks $name -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
  } else {
    make_tracks $name -x_offset 0 -x_pitch $TRACK_X_PITCH -y_offset 0 -y_pitch $TRACK_Y_PITCH
  }
}

# Place the SRAMs
# Sector 0 is the south row and bank 0 the west column. The lower row of
# each pair is mirrored about the x axis so that its pins face the channel.
set macro_x [dict create]
foreach macro $macros {
  set name [plain_name $macro]
  if {![regexp {g_sector\[(\d+)\]\..*g_bank\[(\d+)\]} $name -> sector bank]} {
    error "floorplan: no sector and bank in $name"
  }
  set x [expr {$core_x1 + [dict get $column_x $bank]}]
  set y [expr {$core_y0 + [dict get $row_y $sector]}]
  set orientation [expr {$sector % 2 ? "R0" : "MX"}]
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation -exact
  $macro setPlacementStatus FIRM
  dict set macro_x $bank $x
  puts [format "floorplan: sector %d bank %d at (%.2f, %.2f) %s" $sector $bank $x $y $orientation]
}

# Cut the rows under the SRAMs and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Fence each channel
# Only the bank controllers and formatters of the channel's two sectors may
# stand in it, so the switch and transport logic stays out of the space that
# the SRAM pins need.
set mouth_x [expr {[dict get $macro_x 0] - $halo}]
set channel_box [dict create]
for {set channel 0} {$channel < $SECTORS / 2} {incr channel} {
  set y0 [expr {$core_y0 + [dict get $row_y [expr {2 * $channel}]] + $macro_height + $halo}]
  set y1 [expr {$core_y0 + [dict get $row_y [expr {2 * $channel + 1}]] - $halo}]
  dict set channel_box $channel [list $mouth_x $y0 $core_x1 $y1]
  set region [odb::dbRegion_create $block channel_$channel]
  odb::dbBox_create $region [expr {round($mouth_x * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region channel_$channel]
  set members 0
  dict for {inst owner} $unit {
    if {$owner eq "channel_$channel" && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "floorplan: channel %d from y %.2f to %.2f um, %d cells" $channel $y0 $y1 $members]
}

# Place the SRAM pin registers
# The capture flops and the registers at the SRAM input pins are fixed in
# the channel rows next to their pins, so that no wire or buffer comes
# between them and the SRAM. Each takes the row, among the first few from
# the SRAM face, where it lands nearest its pin, at the width of its scan
# flop.
proc pin_registers {macro} {
  set found [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set x [[$iterm getBBox] xCenter]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || ![[$inst getMaster] isSequential]} {
        continue
      }
      if {([$iterm isOutputSignal] && [$other isInputSignal]) || ([$iterm isInputSignal] && [$other isOutputSignal])} {
        dict set found $inst $x
      }
    }
  }
  return $found
}
set fixed_registers 0
for {set channel 0} {$channel < $SECTORS / 2} {incr channel} {
  lassign [dict get $channel_box $channel] x0 y0 x1 y1
  set channel_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round($y0 * $dbu) && [$box yMax] <= round($y1 * $dbu) && [$box xMax] > round($mouth_x * $dbu)} {
      lappend channel_rows [list [$box yMin] $row]
    }
  }
  foreach side {0 1} {
    set sector [expr {2 * $channel + $side}]
    set registers [dict create]
    foreach macro $macros {
      if {[regexp "g_sector\\\[$sector\\\]" [plain_name $macro]]} {
        set registers [dict merge $registers [pin_registers $macro]]
      }
    }
    set order [expr {$side ? "-decreasing" : "-increasing"}]
    set rows [lrange [lsort -integer $order -index 0 $channel_rows] 0 [expr {$PIN_REGISTER_ROWS - 1}]]
    set cursor [dict create]
    foreach entry $rows {
      dict set cursor [lindex $entry 1] [[[lindex $entry 1] getBBox] xMin]
    }
    set pairs {}
    dict for {inst x} $registers {
      lappend pairs [list $x $inst]
    }
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair pin_x inst
      set master [$inst getMaster]
      if {[dict exists $SCAN_FLOP_MAP [$master getName]]} {
        set master [$db findMaster [dict get $SCAN_FLOP_MAP [$master getName]]]
      }
      set width [$master getWidth]
      set best {}
      foreach entry $rows {
        set row [lindex $entry 1]
        set origin [lindex [$row getOrigin] 0]
        set step [[$row getSite] getWidth]
        set x [expr {min($pin_x - $width / 2, [[$row getBBox] xMax] - $width)}]
        set x [expr {max($x, [dict get $cursor $row])}]
        set x [expr {$origin + int(ceil(double($x - $origin) / $step)) * $step}]
        if {$x + $width > [[$row getBBox] xMax]} {
          continue
        }
        set cost [expr {abs($x + $width / 2 - $pin_x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $x]
        }
      }
      if {$best eq ""} {
        error "floorplan: no room beside sector $sector for [plain_name $inst]"
      }
      lassign $best cost row x
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      dict set cursor $row [expr {$x + $width}]
      incr fixed_registers
    }
  }
}
puts "floorplan: $fixed_registers SRAM pin registers fixed beside their pins"

# Keep each merge at its channel mouth
# The merge of the lower sector takes the pair's south half beside the SRAM
# column, that of the upper sector the north half, and both touch the
# channel. Each region holds its merge at the block's utilization. The
# regions only hold the merges in place for the first global placement,
# which then drops them.
for {set sector 0} {$sector < $SECTORS} {incr sector} {
  set channel [expr {$sector / 2}]
  lassign [dict get $channel_box $channel] x0 channel_y0 x1 channel_y1
  set middle [expr {($channel_y0 + $channel_y1) / 2}]
  if {$sector % 2} {
    set y0 $middle
    set y1 [expr {$core_y0 + [dict get $row_y $sector] + $macro_height}]
  } else {
    set y0 [expr {$core_y0 + [dict get $row_y $sector]}]
    set y1 $middle
  }
  if {![dict exists $unit_area merge_$sector]} {
    puts "floorplan: no cells found for the merge of sector $sector"
    continue
  }
  set width [expr {[dict get $unit_area merge_$sector] / ($CORE_UTILIZATION / 100.0) / ($y1 - $y0)}]
  set x0 [expr {$mouth_x - $width}]
  set region [odb::dbRegion_create $block merge_$sector]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($mouth_x * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region merge_$sector]
  set members 0
  dict for {inst owner} $unit {
    if {$owner eq "merge_$sector"} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "floorplan: merge %d in x %.0f to %.0f, y %.0f to %.0f um, %d cells" \
    $sector $x0 $mouth_x $y0 $y1 $members]
}

# Choose the pin layers
# Pins on the west and east edges leave on the lowest horizontal signal
# layer, those on the north and south edges on the lowest vertical one.
set signal_layers {}
set in_range 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq $MIN_ROUTING_LAYER} {
    set in_range 1
  }
  if {$in_range} {
    lappend signal_layers $layer
  }
  if {[$layer getName] eq $MAX_ROUTING_LAYER} {
    break
  }
}
foreach direction {HORIZONTAL VERTICAL} {
  foreach layer $signal_layers {
    if {[$layer getDirection] eq $direction} {
      set pin_layer($direction) [$layer getName]
      break
    }
  }
}
puts "floorplan: pins on $pin_layer(HORIZONTAL) west and east, $pin_layer(VERTICAL) north and south"

# Pin the links in link order, south to north
proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}
set links 16
set band [expr {$core_height / $links}]
for {set link 0} {$link < $links} {incr link} {
  set pins [list link_valid\[$link\]]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend pins link_data\[[expr {32 * $link + $bit}]\]
  }
  set y0 [expr {$core_y0 + $link * $band}]
  set y1 [expr {$y0 + $band}]
  set_io_pin_constraint -pin_names $pins -region [format "left:%.2f-%.2f" $y0 $y1]
  set_io_pin_constraint -pin_names $pins -group -order
}

# Pin each sector at its channel
# The lower sector of a pair takes the south half of the channel mouth.
for {set sector 0} {$sector < $SECTORS} {incr sector} {
  lassign [dict get $channel_box [expr {$sector / 2}]] x0 y0 x1 y1
  set middle [expr {($y0 + $y1) / 2}]
  if {$sector % 2} {
    set y0 $middle
  } else {
    set y1 $middle
  }
  set pins [list sector_valid\[$sector\] sector_sof\[$sector\]]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend pins sector_data\[[expr {32 * $sector + $bit}]\]
  }
  set_io_pin_constraint -pin_names $pins -region [format "right:%.2f-%.2f" $y0 $y1]
}

# Pin AXI on the north edge
set scale [expr {$die_width / $PLAN_WIDTH}]
lassign $AXI_SPAN axi_x0 axi_x1
set axi_x0 [expr {$axi_x0 * $scale}]
set axi_x1 [expr {$axi_x1 * $scale}]
set_io_pin_constraint -pin_names [port_names axi_*] -region [format "top:%.2f-%.2f" $axi_x0 $axi_x1]
puts [format "floorplan: AXI pins from x %.0f to %.0f um" $axi_x0 $axi_x1]

# Pin clocks, resets, frame sync and scan at the south centre
set south_pins [port_names {frame_sync core_clk cfg_clk core_rst_n cfg_rst_n scan_*}]
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.2f-%.2f" \
  [expr {$centre - $SOUTH_PIN_SPAN / 2}] [expr {$centre + $SOUTH_PIN_SPAN / 2}]]

# Place the pins
# A speed grade other than 155 MHz copies every pin from the 155 MHz layout
# that PIN_SOURCE names, so that the chip's floorplan takes either grade.
# The pin placer would move pins within their spans with the netlist.
if {[info exists ::env(PIN_SOURCE)] && $::env(PIN_SOURCE) ne ""} {
  set pin_source [open $::env(PIN_SOURCE)]
  set copied 0
  set in_pins 0
  while {[gets $pin_source line] >= 0} {
    if {[regexp {^PINS } $line]} {
      set in_pins 1
    } elseif {[regexp {^END PINS} $line]} {
      break
    } elseif {$in_pins && [regexp {^\s*- (\S+) } $line -> name]} {
      set pin_name $name
    } elseif {$in_pins && [regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer_name x0 y0 x1 y1]} {
      set pin_box [list $layer_name $x0 $y0 $x1 $y1]
    } elseif {$in_pins && [regexp {PLACED \( (-?\d+) (-?\d+) \) N ;} $line -> x y]} {
      set bterm [$block findBTerm $pin_name]
      if {$bterm eq "NULL"} {
        error "floorplan: $::env(PIN_SOURCE) has pin $pin_name, which the netlist lacks"
      }
      lassign $pin_box layer_name x0 y0 x1 y1
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] \
        [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
      $bpin setPlacementStatus PLACED
      incr copied
    }
  }
  close $pin_source
  foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      error "floorplan: pin [$bterm getName] is not in $::env(PIN_SOURCE)"
    }
  }
  puts "floorplan: $copied pins copied from $::env(PIN_SOURCE)"
} else {
  place_pins -hor_layers $pin_layer(HORIZONTAL) -ver_layers $pin_layer(VERTICAL) \
    -min_distance $PIN_MIN_DISTANCE -min_distance_in_tracks
}

# Give every tied input its own tie cell
foreach tie [list $TIEHI_CELL_AND_PORT $TIELO_CELL_AND_PORT] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# Keep each SRAM's tie cells in its channel
foreach macro $macros {
  regexp {g_sector\[(\d+)\]} [plain_name $macro] -> sector
  set group [$block findGroup channel_[expr {$sector / 2}]]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach driver [$net getITerms] {
      set tie [$driver getInst]
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[$tie getMaster] getName]] && [$tie getGroup] eq "NULL"} {
        $group addInst $tie
      }
    }
  }
}

# Report and save
report_design_area
save_stage floorplan
