# Hand-off view check

source flow/settings.tcl
source flow/common.tcl
set_thread_count $NUM_CORES
set views $::env(VIEWS_DIR)
set part $::env(VIEWS_CHECK)
set failures 0

# Print one result
proc result {key passed detail} {
  puts "check_views: [expr {$passed ? "PASS" : "FAIL"}] $key: $detail"
  if {!$passed} {
    incr ::failures
  }
}

# Read one view, and stop when it can't be read
proc read_view {key command} {
  if {[catch {uplevel #0 $command} message]} {
    result $key 0 "[lindex $command end] can't be read ($message)"
    puts "check_views: the $::part views in $::views failed"
    exit 1
  }
}

# Read the periods of mode func from the revision's sign-off configuration
# The configuration's [[mode]] entry named func gives them as CORE_PERIOD
# and CFG_PERIOD in its vars.
set config $::env(VIEWS_CONFIG)
set core_period ""
set cfg_period ""
if {[file readable $config]} {
  set file [open $config r]
  set text [read $file]
  close $file
  foreach entry [lrange [split [string map {"\[\[mode\]\]" \x01} $text] \x01] 1 end] {
    set entry [lindex [split [string map {"\n\[" \x02} $entry] \x02] 0]
    if {[regexp {(?n)^name\s*=\s*"func"} $entry]} {
      regexp {CORE_PERIOD\s*=\s*"([0-9.]+)"} $entry -> core_period
      regexp {CFG_PERIOD\s*=\s*"([0-9.]+)"} $entry -> cfg_period
    }
  }
}
if {$core_period eq "" || $cfg_period eq ""} {
  result config 0 "$config gives no CORE_PERIOD and CFG_PERIOD for mode func"
  puts "check_views: the $part views in $views failed"
  exit 1
}
result config 1 "$config: mode func at core_clk $core_period ns, cfg_clk $cfg_period ns"

# Check that every view of this part is there
set names(block) [list $DESIGN_NAME.lef ${DESIGN_NAME}_slow.lib ${DESIGN_NAME}_fast.lib]
set names(netlist) [list $DESIGN_NAME.gds $DESIGN_NAME.v ${DESIGN_NAME}_slow.spef ${DESIGN_NAME}_fast.spef \
  ${DESIGN_NAME}_func.sdc ${DESIGN_NAME}_shift.sdc]
set missing {}
foreach name $names($part) {
  if {![file exists $views/$name] || [file size $views/$name] == 0} {
    lappend missing $name
  }
}
result files [expr {![llength $missing]}] \
  "[llength $names($part)] views looked for in $views[expr {[llength $missing] ? ", missing [join $missing {, }]" : ""}]"
if {[llength $missing]} {
  puts "check_views: the $part views in $views failed"
  exit 1
}

if {$part eq "block"} {
  # Read the abstract with the kit's technology and cells
  read_lef $TECH_LEF
  read_lef $SC_LEF
  read_view lef [list read_lef $views/$DESIGN_NAME.lef]
  set master [[ord::get_db] findMaster $DESIGN_NAME]
  if {$master eq "NULL"} {
    result lef 0 "$views/$DESIGN_NAME.lef has no macro $DESIGN_NAME"
    exit 1
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  result lef 1 [format "macro %s, %.2f x %.2f um" $DESIGN_NAME [expr {double($width) / $dbu}] \
    [expr {double($height) / $dbu}]]

  # Count the signal pins by edge and layer
  # A pin counts on an edge when one of its shapes touches it.
  set signal_pins {}
  set inner {}
  set edges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend signal_pins [$mterm getName]
    set edge ""
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] == 0} {
          set edge west
        } elseif {[$box xMax] == $width} {
          set edge east
        } elseif {[$box yMax] == $height} {
          set edge north
        } elseif {[$box yMin] == 0} {
          set edge south
        } else {
          continue
        }
        set layer [[$box getTechLayer] getName]
      }
    }
    if {$edge eq ""} {
      lappend inner [$mterm getName]
    } else {
      dict incr edges "$edge $layer"
    }
  }
  result lef.pins [expr {![llength $inner] && [llength $signal_pins]}] \
    "[llength $signal_pins] signal pins ([join [lmap {key count} $edges {string cat "$count $key"}] {, }])[expr {
      [llength $inner] ? ", [llength $inner] off the edges, such as [lindex $inner 0]" : ""}]"

  # Check the supply pins
  # Each supply is one pin made of the block's straps on the top supply layer.
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
    dict set supplies [$mterm getName] $layers
  }
  set supply_ok [expr {[dict size $supplies] == 2}]
  foreach {name layers} $supplies {
    if {[dict keys $layers] ne $TOP_SUPPLY_LAYER} {
      set supply_ok 0
    }
  }
  result lef.supply $supply_ok "[dict size $supplies] supply pins\
    ([join [lmap {name layers} $supplies {string cat "$name: [join [lmap {layer count} $layers {string cat "$count shapes on $layer"}]]"}] {, }])"

  # Count the obstructions by layer
  # Signal layers up to the top routing layer must be obstructed. Above it,
  # TopMetal1 and TopMetal2 carry the GDS's fill and must be obstructed too
  # (the GDS read-back holds their extent to the fill and the strap lanes);
  # no other layer may be.
  set top_level [[[ord::get_db_tech] findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
  set filled_above {TopMetal1 TopMetal2}
  set obstructions {}
  set above {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    dict incr obstructions [$layer getName]
    if {[$layer getRoutingLevel] > $top_level && [$layer getName] ni $filled_above} {
      lappend above [$layer getName]
    }
  }
  set below {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {(($level >= 1 && $level <= $top_level) || [$layer getName] in $filled_above)
        && ![dict exists $obstructions [$layer getName]]} {
      lappend below [$layer getName]
    }
  }
  result lef.obstructions [expr {![llength $above] && ![llength $below]}] \
    "[join [lmap {layer count} $obstructions {string cat "$count on $layer"}] {, }][expr {
      [llength $above] ? ", above $MAX_ROUTING_LAYER on [join [lsort -unique $above] {, }] beside the filled top metals" : ""}][expr {
      [llength $below] ? ", none on [join $below {, }]" : ""}]"

  # Read the timing models
  define_corners slow fast
  foreach corner {slow fast} {
    read_view lib.$corner [list read_liberty -corner $corner $views/${DESIGN_NAME}_$corner.lib]
    set absent {}
    foreach name $signal_pins {
      if {![llength [get_lib_pins -quiet ${DESIGN_NAME}_$corner/$DESIGN_NAME/$name]]} {
        lappend absent $name
      }
    }
    result lib.$corner [expr {![llength $absent]}] "cell $DESIGN_NAME has [expr {[llength $signal_pins] - [llength $absent]}]\
      of the [llength $signal_pins] pins of the abstract[expr {[llength $absent] ? ", not [lindex $absent 0]" : ""}]"
  }

  # Place the block in a small top
  # The top drives frame_sync and takes sector_valid, so that one path enters
  # the block at a register and one leaves it from a register.
  set top $views/check/views_top.v
  file mkdir [file dirname $top]
  set file [open $top w]
  puts $file "module views_top (core_clk, frame_sync, sector_valid);"
  puts $file "  input core_clk;"
  puts $file "  input frame_sync;"
  puts $file "  output \[7:0\] sector_valid;"
  puts $file "  $DESIGN_NAME u_block (.core_clk(core_clk), .frame_sync(frame_sync), .sector_valid(sector_valid));"
  puts $file "endmodule"
  close $file
  read_verilog $top
  read_view link {link_design views_top}

  # Constrain the top at the block's period and port budgets
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  set_input_delay 3.2 -clock core_clk [get_ports frame_sync]
  set_output_delay 2.9 -clock core_clk [get_ports sector_valid*]

  # Count the model's arcs as the timer sees them
  set arcs {}
  foreach edge [get_timing_edges -of_objects [get_cells u_block]] {
    dict incr arcs [expr {[get_property $edge sense] eq "unknown" ? "checks" : "delay arcs"}]
  }
  result arcs [expr {[dict size $arcs] == 2}] [join [lmap {kind count} $arcs {string cat "$count $kind"}] {, }]

  # Time one path into the block and one out of it at each corner
  foreach corner {slow fast} {
    foreach {name from to} [list input [get_ports frame_sync] {} output {} [get_ports {sector_valid[0]}]] {
      set slacks {}
      foreach delay {max min} {
        set options [list -path_delay $delay -scenes $corner]
        if {$from ne ""} {
          lappend options -from $from
        } else {
          lappend options -to $to
        }
        set path_end [lindex [find_timing_paths {*}$options] 0]
        lappend slacks [expr {$path_end eq "" ? Inf : [get_property $path_end slack]}]
        if {$corner eq "slow" && $delay eq "max" || $corner eq "fast" && $delay eq "min"} {
          report_checks {*}$options
        }
      }
      lassign $slacks setup hold
      result path.$name.$corner [expr {$setup < 1e30 && $hold < 1e30}] \
        [format "setup slack %.3f ns, hold slack %.3f ns through u_block" $setup $hold]
    }
  }
}

if {$part eq "netlist"} {
  # Check that the layout starts with a GDSII header record
  set file [open $views/$DESIGN_NAME.gds rb]
  binary scan [read $file 4] H8 header
  close $file
  result gds [expr {$header eq "00060002"}] \
    "[file size $views/$DESIGN_NAME.gds] bytes, first record $header"

  # Read the netlist with the kit's views at both corners
  read_lef $TECH_LEF
  read_lef $SC_LEF
  foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
  }
  foreach lib [concat $SLOW_LIB_FILES $FAST_LIB_FILES] {
    read_liberty $lib
  }
  read_view netlist [list read_verilog $views/$DESIGN_NAME.v]
  read_view netlist [list link_design $DESIGN_NAME]
  result netlist 1 "[llength [get_cells *]] cells, [llength [get_nets *]] nets"

  # Read the parasitics against the netlist
  foreach corner {slow fast} {
    read_view spef.$corner [list read_spef -name $corner $views/${DESIGN_NAME}_$corner.spef]
  }

  # Read each mode's constraints
  set ::clock_tree_built 1
  foreach mode {func shift} {
    set_mode $mode
    foreach corner {slow fast} {
      set files [expr {$corner eq "slow" ? $SLOW_LIB_FILES : $FAST_LIB_FILES}]
      define_scene ${mode}_$corner -mode $mode -liberty [lmap file $files {file rootname [file tail $file]}] \
        -spef $corner
    }
    read_view sdc.$mode [list read_sdc -mode $mode $views/${DESIGN_NAME}_$mode.sdc]
    set periods [lmap clock [all_clocks] {string cat "[get_name $clock] [get_property $clock period] ns"}]
    set passed [expr {[llength $periods] == 2}]
    # The func constraints run at the configuration's periods
    if {$mode eq "func"} {
      foreach {name period} [list core_clk $core_period cfg_clk $cfg_period] {
        set clock [get_clocks -quiet $name]
        if {$clock eq "" || abs([get_property $clock period] - $period) > 1e-4} {
          set passed 0
          lappend periods "not $period ns for $name as $config gives"
        }
      }
    }
    result sdc.$mode $passed [join $periods {, }]
  }

  # Check that the parasitics cover the netlist
  set_mode func
  foreach corner {slow fast} {
    set_scene func_$corner
    with_output_to_variable text {
      report_parasitic_annotation -report_unannotated
    }
    set none [expr {[regexp {Found (\d+) unannotated} $text -> count] ? $count : -1}]
    set partial [expr {[regexp {Found (\d+) partially} $text -> count] ? $count : -1}]

    # Leave out drivers whose net has no load, such as the outputs of the
    # base gates that the fill-threshold revision leaves in place
    set listed 0
    set unloaded 0
    foreach word [split $text] {
      set pin [get_pins -quiet $word]
      if {$pin eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      incr listed
      set net [get_nets -quiet -of_objects $pin]
      set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
      if {$loads == 0} {
        incr unloaded
      }
    }
    set loaded [expr {$none - $unloaded}]
    result spef.$corner [expr {$none >= 0 && $listed == $none && $loaded == 0 && $partial == 0}] \
      "$loaded drivers of loaded nets without parasitics, $unloaded of unloaded nets, and $partial with them in part at the $corner corner"
  }

  # Time every mode at both corners
  foreach mode {func shift} {
    set_mode $mode
    foreach corner {slow fast} {
      lassign [corner_slack max ${mode}_$corner] setup
      lassign [corner_slack min ${mode}_$corner] hold
      result timing.$mode.$corner [expr {$setup < 1e30 && $hold < 1e30}] \
        [format "setup WNS %.3f ns, hold WNS %.3f ns in %s at the %s corner" $setup $hold $mode $corner]
    }
  }
}

if {$failures} {
  puts "check_views: $failures checks of the $part views in $views failed"
  exit 1
}
puts "check_views: the $part views in $views passed"
