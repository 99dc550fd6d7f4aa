# Layout procedures

# Load the previous stage's database with timing
proc load_stage {previous} {
  global RESULTS_DIR DESIGN_NAME SLOW_LIB_FILES SDC_FILE SET_RC_TCL NUM_CORES DONT_USE_CELLS
  set_thread_count $NUM_CORES
  foreach lib $SLOW_LIB_FILES {
    read_liberty $lib
  }
  read_db $RESULTS_DIR/$previous/$DESIGN_NAME.odb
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
