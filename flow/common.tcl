# Layout procedures

# Load the previous stage's database with timing
# Stages from the clock tree on time both corners, and read the constraints
# with the tree built, so that clocks are propagated and port budgets count
# from the tree's mean arrival.
proc load_stage {previous {corners slow} {clock_tree 0}} {
  global RESULTS_DIR DESIGN_NAME SLOW_LIB_FILES FAST_LIB_FILES SDC_FILE SET_RC_TCL NUM_CORES DONT_USE_CELLS
  set_thread_count $NUM_CORES
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files [expr {$corner eq "fast" ? $FAST_LIB_FILES : $SLOW_LIB_FILES}]
    foreach lib $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
  read_db $RESULTS_DIR/$previous/$DESIGN_NAME.odb
  set ::clock_tree_built $clock_tree
  read_sdc $SDC_FILE
  source $SET_RC_TCL
  set_dont_use $DONT_USE_CELLS
  puts "stage: loaded $previous"
}

# Write the database and its DEF
proc save_stage {stage} {
  global RESULTS_DIR DESIGN_NAME
  file mkdir $RESULTS_DIR/$stage
  write_db $RESULTS_DIR/$stage/$DESIGN_NAME.odb
  write_def $RESULTS_DIR/$stage/$DESIGN_NAME.def
  puts "stage: wrote $RESULTS_DIR/$stage/$DESIGN_NAME.odb"
}

# Area of a master in square microns
proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# Instance name without escapes
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Let placed cells join the channel they stand in
# Repairs add buffers without a group, some of them over the SRAMs beside a
# channel, and the legalizer would push any such cell out of the fenced
# channel through its mouth, up to a millimetre away. A cell that the placer
# put in a channel, or over the SRAM rows on either side east of its mouth,
# serves the channel's nets and joins it.
proc join_channels {} {
  global SRAM_MASTER MACRO_PLACE_HALO
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {[[[ord::get_db] findMaster $SRAM_MASTER] getHeight] + round($MACRO_PLACE_HALO * $dbu)}]
  set joined 0
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    set y0 [expr {[$box yMin] - $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "stage: $joined cells joined the channels"
}

# Worst and total negative slack of one corner
proc corner_slack {delay corner} {
  set worst Inf
  set total 0.0
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    set total [expr {$total + $slack}]
    set worst [expr {min($worst, $slack)}]
  }
  if {$worst == Inf} {
    set path_end [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
    set worst [expr {$path_end eq "" ? Inf : [get_property $path_end slack]}]
  }
  list $worst $total
}

# Print setup and hold slack at every corner
proc report_corner_slacks {stage corners} {
  foreach corner $corners {
    lassign [corner_slack max $corner] setup_worst setup_total
    lassign [corner_slack min $corner] hold_worst hold_total
    puts [format "%s: %s corner, setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" \
      $stage $corner $setup_worst $setup_total $hold_worst $hold_total]
  }
}

# Write the insertion delay and spread of each clock at its registers
# SRAMs and clock gates are left out, because the SRAMs are clocked early on
# purpose and each gate heads a branch of its own. Late arrivals stand for
# the slow corner and early ones for the fast corner.
proc report_clocks {file} {
  set report [open $file w]
  puts $report [format "%-8s %-6s %9s %9s %9s %9s" clock corner mean_ns min_ns max_ns spread_ns]
  foreach clock {core_clk cfg_clk} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {$master ne $::SRAM_MASTER && ![string match *slgcp* $master]} {
        lappend pins $pin
      }
    }
    foreach {corner arrival} {slow arrival_max_rise fast arrival_min_rise} {
      set times [lmap pin $pins {get_property $pin $arrival}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $report [format "%-8s %-6s %9.3f %9.3f %9.3f %9.3f" $clock $corner $mean $low $high [expr {$high - $low}]]
    }
  }
  close $report
  puts "clocks: wrote $file"
}
