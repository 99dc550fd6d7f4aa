# Scan chain stitching

source flow/settings.tcl
source flow/common.tcl
load_stage global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the scan flops by clock
# cfg_clk flops get chains of their own, so that no chain changes clock and
# none needs a lockup latch.
set scan_masters [lsort -unique [dict values $SCAN_FLOP_MAP]]
set cfg_names [dict create]
foreach cell [all_registers -clock $SCAN_CFG_CLOCK -cells] {
  dict set cfg_names [get_full_name $cell] 1
}
set flops [dict create core {} cfg {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set domain [expr {[dict exists $cfg_names [plain_name $inst]] ? "cfg" : "core"}]
  dict lappend flops $domain $inst
}
set core_count [llength [dict get $flops core]]
set cfg_count [llength [dict get $flops cfg]]
puts "scan_stitch: $core_count core_clk flops, $cfg_count cfg_clk flops"

# Share the chains between the clocks
# The split that gives the shortest longest chain is taken.
set best_length Inf
for {set cfg_chains 1} {$cfg_chains < $SCAN_CHAINS} {incr cfg_chains} {
  set core_chains [expr {$SCAN_CHAINS - $cfg_chains}]
  set length [expr {max(ceil(double($core_count) / $core_chains), ceil(double($cfg_count) / $cfg_chains))}]
  if {$length < $best_length} {
    set best_length $length
    set chain_count [dict create core $core_chains cfg $cfg_chains]
  }
}
puts "scan_stitch: [dict get $chain_count core] core chains, [dict get $chain_count cfg] cfg chains, longest [expr {int($best_length)}]"

# Order each clock's flops along a snake
# Bands of SCAN_BIN_HEIGHT run west to east and east to west in turn, and
# the snake is cut into equal pieces, so each chain covers one stretch of
# the die.
proc snake_order {insts band_height dbu} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  lmap entry $sorted {lindex $entry 2}
}
set chains {}
foreach domain {core cfg} {
  set ordered [snake_order [dict get $flops $domain] $SCAN_BIN_HEIGHT $dbu]
  set count [dict get $chain_count $domain]
  set total [llength $ordered]
  for {set piece 0} {$piece < $count} {incr piece} {
    set first [expr {$piece * $total / $count}]
    set last [expr {($piece + 1) * $total / $count - 1}]
    lappend chains [list $domain [lrange $ordered $first $last]]
  }
}

# Tell whether a flop's reset pin is driven by logic, not a tie cell
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# End every chain on a reset flop that is no synchronizer first stage
# A first stage that drives a scan output makes a crossing path to the port.
# A flop without reset, such as a queue entry, leaves the scan output
# unknown after reset in functional mode. The nearest fitting flop of the
# chain takes the last place.
proc fits_chain_end {inst} {
  global SYNC_FIRST_STAGE_PATTERN
  expr {![string match $SYNC_FIRST_STAGE_PATTERN [plain_name $inst]] && [has_reset $inst]}
}
set moved 0
set chains [lmap chain $chains {
  lassign $chain domain members
  set last [expr {[llength $members] - 1}]
  if {![fits_chain_end [lindex $members $last]]} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      if {[fits_chain_end [lindex $members $index]]} {
        set swap [lindex $members $index]
        lset members $index [lindex $members $last]
        lset members $last $swap
        incr moved
        break
      }
    }
  }
  list $domain $members
}]
puts "scan_stitch: $moved chain ends moved onto reset flops off synchronizer first stages"

# Lend a reset flop to every chain that holds none
# A cfg_clk chain over the link tables holds only synchronously cleared
# flops, which stay unknown until the third cfg_clk edge of a reset. The
# nearest fitting flop of another chain of the same clock, other than that
# chain's own end, swaps places with the last flop, so no length changes.
proc end_positions {members} {
  set positions {}
  for {set index 0} {$index < [llength $members]} {incr index} {
    if {[fits_chain_end [lindex $members $index]]} {
      lappend positions $index
    }
  }
  return $positions
}
set lent 0
for {set taker 0} {$taker < [llength $chains]} {incr taker} {
  lassign [lindex $chains $taker] domain members
  set last_flop [lindex $members end]
  if {[fits_chain_end $last_flop]} {
    continue
  }
  lassign [$last_flop getLocation] x y
  set best {}
  set best_distance Inf
  for {set giver 0} {$giver < [llength $chains]} {incr giver} {
    lassign [lindex $chains $giver] giver_domain giver_members
    if {$giver_domain ne $domain} {
      continue
    }
    foreach index [end_positions [lrange $giver_members 0 end-1]] {
      lassign [[lindex $giver_members $index] getLocation] giver_x giver_y
      set distance [expr {abs($giver_x - $x) + abs($giver_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $giver $index]
      }
    }
  }
  if {$best eq {}} {
    error "scan_stitch: chain $taker holds no reset flop and no $domain chain can lend one"
  }
  lassign $best giver index
  set giver_members [lindex $chains $giver 1]
  set flop [lindex $giver_members $index]
  lset giver_members $index $last_flop
  lset chains $giver 1 $giver_members
  lset chains $taker 1 end $flop
  incr lent
  puts "scan_stitch: chain $taker ends on [plain_name $flop] from chain $giver"
}
puts "scan_stitch: $lent chain ends lent by other chains"

# Find or make the net on a pin
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Free a scan output from its tie-off
# The RTL drives the scan outputs low. Their drivers go, and any tie cell
# that drove only them goes with them.
proc free_output {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      set loads [llength [$input getBTerms]]
      set tie {}
      foreach pin [$input getITerms] {
        if {[$pin isInputSignal]} {
          incr loads
        } elseif {[string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
          set tie [$pin getInst]
        }
      }
      if {$loads == 0 && $tie ne ""} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $input
      }
    }
  }
}

# Stitch the chains
# Chain i runs from scan_in[i] to scan_out[i]. Each flop's Q feeds the next
# flop's scan input, and a buffer at the port drives it.
set buffer_master [$db findMaster $SCAN_OUT_BUFFER]
file mkdir $RESULTS_DIR/scan_stitch
set order [open $RESULTS_DIR/scan_stitch/scan_chains.txt w]
puts $order "# chain position instance clock"
set index 0
foreach chain $chains {
  lassign $chain domain members
  set in_port [$block findBTerm "$SCAN_IN_PORT\[$index\]"]
  set out_port [$block findBTerm "$SCAN_OUT_PORT\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch: no scan ports for chain $index"
  }
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$SCAN_IN_PORT\[$index\]"]
    $in_port connect $previous
  }
  set position 0
  foreach inst $members {
    set scan_input [$inst findITerm SCD]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [pin_net [$inst findITerm Q] "scan_net_${index}_$position"]
    puts $order "$index $position [plain_name $inst] [expr {$domain eq "cfg" ? $SCAN_CFG_CLOCK : "core_clk"}]"
    incr position
  }
  set out_net [$out_port getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "$SCAN_OUT_PORT\[$index\]"]
    $out_port connect $out_net
  }
  free_output $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  set pin [$out_port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan_stitch: chain $index on $domain, [llength $members] flops"
  incr index
}
close $order
puts "scan_stitch: order written to $RESULTS_DIR/scan_stitch/scan_chains.txt"

save_stage scan_stitch
