# Floorplan and scan check

source flow/settings.tcl
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$RESULTS_DIR/place/$DESIGN_NAME.def"}]
set failures 0

# Print one result
proc result {name passed detail} {
  if {$passed} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr ::failures
  }
}

# Read the layout and the functional constraints
if {![file exists $layout]} {
  puts "check_floorplan: FAIL layout: $layout is missing"
  exit 1
}
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_def $layout
read_sdc $SDC_FILE
puts "check_floorplan: read $layout"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [expr {round($MACRO_PLACE_HALO * $dbu)}]

# Sort the instances
set macros [dict create]
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {g_sector\[(\d+)\]\..*g_bank\[(\d+)\]} $name -> sector bank]} {
      dict set macros "$sector $bank" $inst
    }
  } else {
    lappend cells $inst
  }
}

# Boxes of the macros and their halos, clipped to the core
set halo_boxes {}
dict for {key macro} $macros {
  set box [$macro getBBox]
  lappend halo_boxes [list \
    [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]]
}
proc union_area {boxes} {
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          set area [expr {$area + double([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# Check the outline and utilization
# The outline was sized for the scan-inserted netlist at CORE_UTILIZATION.
# Placement replaces the netlist's buffers with its own and adds repair
# buffers and the scan enable tree, so the placed figure may lie five points
# below it or twelve above.
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set free_area [expr {$core_area - [union_area $halo_boxes]}]
set utilization [expr {100.0 * $cell_area / $free_area}]
result utilization [expr {$utilization >= $CORE_UTILIZATION - 5 && $utilization <= $CORE_UTILIZATION + 12}] \
  [format "%.1f %% of the %.0f um2 that macros and halos leave free (planned %d %%)" \
    $utilization [expr {$free_area / $dbu / $dbu}] $CORE_UTILIZATION]
result outline [expr {[$die dx] > [$die dy]}] \
  [format "die %.2f x %.2f um, wider east-west" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# Check the macros
# Sector s is row s from the south, bank 0 the west column. Even sectors are
# mirrored (MX, FS in DEF) so that their pins face the channel above them.
set expected [expr {$SECTORS * $BANKS}]
result macro_count [expr {[dict size $macros] == $expected}] "[dict size $macros] SRAMs of $expected"
set wrong {}
dict for {key macro} $macros {
  lassign $key sector bank
  set orientation [$macro getOrient]
  set planned [expr {$sector % 2 ? "R0" : "MX"}]
  if {$orientation ne $planned} {
    lappend wrong "[$macro getName] is $orientation, not $planned"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "[$macro getName] is [$macro getPlacementStatus]"
  }
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend wrong "[$macro getName] leaves the core"
  }
  if {$bank == 1 && [dict exists $macros "$sector 0"]} {
    if {[[[dict get $macros "$sector 0"] getBBox] xMax] >= [$box xMin]} {
      lappend wrong "bank 1 of sector $sector is not east of bank 0"
    }
  }
  if {$sector > 0 && [dict exists $macros "[expr {$sector - 1}] $bank"]} {
    if {[[[dict get $macros "[expr {$sector - 1}] $bank"] getBBox] yMax] >= [$box yMin]} {
      lappend wrong "sector $sector is not north of sector [expr {$sector - 1}]"
    }
  }
}
result macro_orientation [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "even sectors MX, odd sectors R0, in rows and columns"}]

# Check the halos
# No row and no cell may reach into a macro's halo.
set intruders {}
foreach box $halo_boxes {
  lassign $box x0 y0 x1 y1
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
      lappend intruders "row [$row getName]"
    }
  }
  foreach inst $cells {
    if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      lappend intruders [$inst getName]
    }
  }
}
result halos [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] intruders, such as [lindex $intruders 0]" : "no row or cell within $MACRO_PLACE_HALO um of an SRAM"}]

# Check the channel fences
# Each channel between a pair of SRAM rows is a fence, and only its group's
# cells stand inside it.
set faults {}
for {set channel 0} {$channel < $SECTORS / 2} {incr channel} {
  set region [$block findRegion channel_$channel]
  if {$region eq "NULL"} {
    lappend faults "no region channel_$channel"
    continue
  }
  if {[$region getRegionType] ne "EXCLUSIVE"} {
    lappend faults "channel_$channel is [$region getRegionType]"
  }
  set box [lindex [$region getBoundaries] 0]
  set lower [dict get $macros "[expr {2 * $channel}] 0"]
  set upper [dict get $macros "[expr {2 * $channel + 1}] 0"]
  if {[$box yMin] < [[$lower getBBox] yMax] || [$box yMax] > [[$upper getBBox] yMin]} {
    lappend faults "channel_$channel is not between sectors [expr {2 * $channel}] and [expr {2 * $channel + 1}]"
  }
  set members 0
  foreach inst $cells {
    set group [$inst getGroup]
    set inside [overlaps [$inst getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$group ne "NULL" && [$group getRegion] eq $region} {
      incr members
    } elseif {$inside} {
      lappend faults "[$inst getName] stands in channel_$channel"
    }
  }
  if {$members == 0} {
    lappend faults "channel_$channel has no cells"
  }
}
result channels [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "four fenced channels, no other logic inside"}]

# Check the pin sides
# Links on the west in link order, sectors on the east at their channels,
# AXI on the north and the rest on the south. Pins leave each edge on a
# layer whose preferred direction crosses it.
proc pin_edge {bterm die} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
    [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
  set best Inf
  foreach {distance edge} $distances {
    if {$distance < $best} {
      set best $distance
      set nearest $edge
    }
  }
  list $nearest $y
}
set faults {}
set link_span [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_edge $bterm $die] edge y
  switch -glob -- $name {
    link_* {set planned west}
    sector_* {set planned east}
    axi_* {set planned north}
    default {set planned south}
  }
  if {$edge ne $planned} {
    lappend faults "$name on the $edge edge"
  }
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set direction [expr {$planned in {west east} ? "HORIZONTAL" : "VERTICAL"}]
  if {[$layer getDirection] ne $direction} {
    lappend faults "$name on [$layer getName]"
  }
  if {[regexp {^link_data\[(\d+)\]$} $name -> bit]} {
    dict lappend link_span [expr {$bit / 32}] $y
  } elseif {[regexp {^link_valid\[(\d+)\]$} $name -> link]} {
    dict lappend link_span $link $y
  } elseif {[regexp {^sector_(?:data\[(\d+)\]|(?:valid|sof)\[(\d+)\])$} $name -> bit sector]} {
    if {$bit ne ""} {
      set sector [expr {$bit / 32}]
    }
    set box [lindex [[$block findRegion channel_[expr {$sector / 2}]] getBoundaries] 0]
    if {$y < [$box yMin] || $y > [$box yMax]} {
      lappend faults "$name outside the channel of sector $sector"
    }
  }
}
for {set link 1} {$link < 16} {incr link} {
  if {[dict exists $link_span $link] && [dict exists $link_span [expr {$link - 1}]]} {
    if {[tcl::mathfunc::min {*}[dict get $link_span $link]] <= [tcl::mathfunc::max {*}[dict get $link_span [expr {$link - 1}]]]} {
      lappend faults "link $link is not north of link [expr {$link - 1}]"
    }
  }
}
result pins [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 4] {; }]" : "[llength [$block getBTerms]] pins on their edges" }]

# Trace the scan chains
# From each scan input, the chain follows buffers and inverters to the next
# scan data pin, and ends at a scan output. Functional outputs on the way
# are passed over.
set scan_masters [lsort -unique [dict values $SCAN_FLOP_MAP]]
set cfg_flops [dict create]
foreach cell [all_registers -clock $SCAN_CFG_CLOCK -cells] {
  dict set cfg_flops [get_full_name $cell] 1
}
proc next_on_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match "$::SCAN_OUT_PORT\\\[*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in $::scan_masters && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
set faults {}
set lengths [dict create core {} cfg {}]
set on_chain 0
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set port [$block findBTerm "$SCAN_IN_PORT\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "chain $chain has no scan input"
    continue
  }
  set net [$port getNet]
  set members {}
  set clocks {}
  while {1} {
    set found [next_on_chain $net]
    if {[llength $found] != 1} {
      lappend faults "chain $chain forks or breaks after [llength $members] flops"
      break
    }
    lassign [lindex $found 0] kind object
    if {$kind eq "port"} {
      if {$object ne "$SCAN_OUT_PORT\[$chain\]"} {
        lappend faults "chain $chain ends at $object"
      }
      break
    }
    lappend members $object
    dict set clocks [expr {[dict exists $cfg_flops [string map {\\ {}} [$object getName]]] ? "cfg" : "core"}] 1
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL" || [llength $members] > 100000} {
      lappend faults "chain $chain stops at [$object getName]"
      break
    }
  }
  incr on_chain [llength $members]
  if {[dict size $clocks] > 1} {
    lappend faults "chain $chain mixes cfg_clk and core_clk flops"
  }
  if {[llength $members] && [string match $SYNC_FIRST_STAGE_PATTERN [string map {\\ {}} [[lindex $members end] getName]]]} {
    lappend faults "chain $chain ends on the synchronizer stage [[lindex $members end] getName]"
  }
  if {[dict size $clocks] == 1} {
    dict lappend lengths [lindex [dict keys $clocks] 0] [llength $members]
  }
}
set scan_flops 0
foreach inst $cells {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr scan_flops
  }
}
if {$on_chain != $scan_flops} {
  lappend faults "$on_chain of $scan_flops scan flops are on the chains"
}
set mean [expr {double($scan_flops) / $SCAN_CHAINS}]
set summary {}
dict for {clock values} $lengths {
  if {[llength $values] == 0} {
    continue
  }
  set shortest [tcl::mathfunc::min {*}$values]
  set longest [tcl::mathfunc::max {*}$values]
  lappend summary "[llength $values] $clock chains of $shortest to $longest"
  if {$longest - $shortest > 1 || $longest > 1.1 * $mean} {
    lappend faults "$clock chains run from $shortest to $longest flops against a mean of [format %.0f $mean]"
  }
}
result scan_chains [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : [join $summary ", "]}]

# Check the routing layers
# Signals stay on Metal1 to Metal5 and supplies below TopMetal2.
set faults {}
set max_level [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
set min_level [[$tech findLayer $MIN_ROUTING_LAYER] getRoutingLevel]
set supply_level [[$tech findLayer $TOP_SUPPLY_LAYER] getRoutingLevel]
if {$MAX_ROUTING_LAYER ne "Metal5" || $min_level < 1} {
  lappend faults "signal layers set to $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER"
}
foreach net [$block getNets] {
  set special [$net isSpecial]
  set limit [expr {$special ? $supply_level : $max_level}]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  if {$special} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend faults "[$net getName] on [[$box getTechLayer] getName]"
          break
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
        lappend faults "[$net getName] on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
result routing_layers [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "signals on $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER, supplies up to $TOP_SUPPLY_LAYER"}]

# Verdict
if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
