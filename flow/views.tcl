# Stub router hand-off views

source flow/settings.tcl
set_thread_count $NUM_CORES

# Read the revision, the view and the output folder from the environment
set source $::env(VIEWS_SOURCE)
set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
if {$step ni {abstract model constraints}} {
  error "views.tcl: step $step is none of abstract, model and constraints"
}
file mkdir $views

# Write the LEF abstract
if {$step eq "abstract"} {
  read_db $source/$DESIGN_NAME.odb
  set block [ord::get_db_block]

  # Take the TopMetal1 straps and their vias out of this session's copy,
  # which is never saved. The supply pins lie on the same straps and stay, so
  # the abstract obstructs Metal1 to Metal5 over the whole block and leaves
  # TopMetal1 to the pins, where the chip's vias land.
  set removed 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        if {$layer eq $TOP_SUPPLY_LAYER} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  puts "views: left out $removed strap and via shapes on $TOP_SUPPLY_LAYER"

  write_abstract_lef -bloat_occupied_layers $views/$DESIGN_NAME.lef

  # Obstruct the top metals where the GDS has fill
  # The GDS merge fills TopMetal1 between the block's straps and TopMetal2
  # between the chip's strap lanes, which the abstract written above leaves
  # open, so a chip router reading it could route over the fill. TopMetal1 is
  # obstructed everywhere but on the supply pins, where the chip's vias land,
  # and TopMetal2 everywhere but in the lanes.
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "views.tcl: the die does not start at 0 0, so the abstract's obstructions would be shifted"
  }
  set die_width [$die xMax]
  set die_height [$die yMax]
  set digits [expr {int(ceil(log10($dbu)))}]
  proc views_um {value} {
    return [format %.${::digits}f [expr {double($value) / $::dbu}]]
  }
  proc views_rect {x1 y1 x2 y2} {
    return "     RECT  [views_um $x1] [views_um $y1] [views_um $x2] [views_um $y2] ;"
  }

  # TopMetal1: the die less the supply pins
  # The die is cut into slabs at every pin's top and bottom edge, and each
  # slab is obstructed between the pins that cross it.
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $TOP_SUPPLY_LAYER} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {![llength $pins]} {
    error "views.tcl: no pin on $TOP_SUPPLY_LAYER"
  }
  set pins [lsort -integer -index 0 $pins]
  set edges [list 0 $die_height]
  foreach pin $pins {
    lappend edges [lindex $pins 0 1] [lindex $pin 1] [lindex $pin 3]
  }
  set edges [lsort -integer -unique $edges]
  set top_metal1 {}
  foreach slab_bottom [lrange $edges 0 end-1] slab_top [lrange $edges 1 end] {
    set x 0
    foreach pin $pins {
      lassign $pin x1 y1 x2 y2
      if {$y1 > $slab_bottom || $y2 < $slab_top} {
        continue
      }
      if {$x1 > $x} {
        lappend top_metal1 [views_rect $x $slab_bottom $x1 $slab_top]
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < $die_width} {
      lappend top_metal1 [views_rect $x $slab_bottom $die_width $slab_top]
    }
  }

  # TopMetal2: the die less the chip's strap lanes
  set file [open $::env(STRAP_LANES) r]
  set lanes {}
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
      lappend lanes $line
    }
  }
  close $file
  if {[llength $lanes] != 1 || [llength [lindex $lanes 0]] != 3} {
    error "views.tcl: $::env(STRAP_LANES) must hold one line of three numbers"
  }
  lassign [lindex $lanes 0] lane_first lane_pitch lane_width
  set top_metal2 {}
  set lane_count 0
  set y 0
  for {set centre [expr {round($lane_first * $dbu)}]} \
      {$centre - round($lane_width * $dbu / 2) < $die_height} \
      {incr centre [expr {round($lane_pitch * $dbu)}]} {
    set lane_bottom [expr {max(0, $centre - round($lane_width * $dbu / 2))}]
    set lane_top [expr {min($die_height, $centre + round($lane_width * $dbu / 2))}]
    if {$lane_bottom > $y} {
      lappend top_metal2 [views_rect 0 $y $die_width $lane_bottom]
    }
    set y $lane_top
    incr lane_count
  }
  if {$y < $die_height} {
    lappend top_metal2 [views_rect 0 $y $die_width $die_height]
  }

  # Add both layers to the end of the obstruction section
  set file [open $views/$DESIGN_NAME.lef r]
  set lines [split [read $file] \n]
  close $file
  set start [lsearch -exact $lines "  OBS"]
  set end [lsearch -exact -start [expr {$start + 1}] $lines "  END"]
  if {$start < 0 || $end < 0} {
    error "views.tcl: no obstruction section in the written abstract"
  }
  set added [concat [list "    LAYER $TOP_SUPPLY_LAYER ;"] $top_metal1 [list "    LAYER TopMetal2 ;"] $top_metal2]
  set lines [concat [lrange $lines 0 [expr {$end - 1}]] $added [lrange $lines $end end]]
  set file [open $views/$DESIGN_NAME.lef w]
  puts -nonewline $file [join $lines \n]
  close $file
  puts "views: obstructed $TOP_SUPPLY_LAYER off [llength $pins] supply pins in [llength $top_metal1] rectangles,\
    TopMetal2 off $lane_count strap lanes in [llength $top_metal2] rectangles"
  puts "views: wrote $views/$DESIGN_NAME.lef"
}

# Write the timing model of one corner
# Only that corner is loaded, because with both loaded the fast model takes
# the slow corner's clock-to-output times.
if {$step eq "model"} {
  set corner $::env(VIEWS_CORNER)
  set files [expr {$corner eq "fast" ? $FAST_LIB_FILES : $SLOW_LIB_FILES}]
  foreach lib $files {
    read_liberty $lib
  }
  read_db $source/$DESIGN_NAME.odb
  read_spef $source/${DESIGN_NAME}_$corner.spef

  # Read the constraints without their input drivers
  # The model would count a driver's delay into every arc, the clock ports'
  # one into each check and clock-to-output time, and the chip times its own
  # drivers into these pins again. The driving cell also names the slow
  # library, which the fast model must not use.
  set ::clock_tree_built 1
  rename set_driving_cell views_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $SDC_FILE
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell

  report_checks -path_delay min_max -format end -group_path_count 1
  write_timing_model -library_name ${DESIGN_NAME}_$corner -cell_name $DESIGN_NAME $views/${DESIGN_NAME}_$corner.lib
  puts "views: wrote $views/${DESIGN_NAME}_$corner.lib"
}

# Write the resolved constraints of one mode
# Both corners are loaded with their parasitics, so that the register that
# the port budgets refer to is picked from the extracted clock arrivals at
# both corners. The written file reads without the sign-off command's
# procedures.
if {$step eq "constraints"} {
  set mode $::env(SIGNOFF_MODE)
  define_corners slow fast
  foreach corner {slow fast} {
    set files [expr {$corner eq "fast" ? $FAST_LIB_FILES : $SLOW_LIB_FILES}]
    foreach lib $files {
      read_liberty -corner $corner $lib
    }
  }
  read_db $source/$DESIGN_NAME.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $source/${DESIGN_NAME}_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc $SDC_FILE
  write_sdc $views/${DESIGN_NAME}_$mode.sdc
  puts "views: wrote $views/${DESIGN_NAME}_$mode.sdc"
}
