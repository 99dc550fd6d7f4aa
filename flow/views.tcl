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
