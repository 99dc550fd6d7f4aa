# Routed layout check

source flow/settings.tcl
source flow/common.tcl
set_thread_count $NUM_CORES
set final $RESULTS_DIR/final
set failures 0

# Read the keys that may fail
set pending {}
if {[file exists tb/pending]} {
  set file [open tb/pending r]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}

# Print one result
# A failing check whose key stands in tb/pending is reported, not
# counted.
proc result {key passed detail} {
  if {$passed} {
    puts "check_layout: PASS $key: $detail"
    return
  }
  foreach pattern $::pending {
    if {[string match $pattern check_layout.$key]} {
      puts "check_layout: PENDING $key: $detail"
      return
    }
  }
  puts "check_layout: FAIL $key: $detail (key check_layout.$key)"
  incr ::failures
}

# Read the routed layout and its parasitics
foreach file [list $final/$DESIGN_NAME.odb $final/${DESIGN_NAME}_slow.spef $final/${DESIGN_NAME}_fast.spef \
    $RESULTS_DIR/route/drc.rpt] {
  if {![file exists $file]} {
    puts "check_layout: FAIL inputs: $file is missing"
    exit 1
  }
}
foreach lib [concat $SLOW_LIB_FILES $FAST_LIB_FILES] {
  read_liberty $lib
}
read_db $final/$DESIGN_NAME.odb
foreach corner {slow fast} {
  read_spef -name $corner $final/${DESIGN_NAME}_$corner.spef
}
set block [ord::get_db_block]

# Read the constraints of each mode at both corners
# The object queries are wrapped while the constraints are read, so that a
# query which matches nothing is caught.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query plain_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [plain_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
set ::clock_tree_built 1
foreach mode {func shift} {
  set_mode $mode
  foreach corner {slow fast} {
    set files [expr {$corner eq "slow" ? $SLOW_LIB_FILES : $FAST_LIB_FILES}]
    define_scene ${mode}_$corner -mode $mode -liberty [lmap file $files {file rootname [file tail $file]}] \
      -spef $corner
  }
  set ::SIGNOFF_MODE $mode
  read_sdc -mode $mode $SDC_FILE
}
foreach query $queries {
  rename $query {}
  rename plain_$query $query
}
result constraints [expr {![llength $unmatched]}] \
  "[llength $unmatched] queries match nothing[expr {[llength $unmatched] ? ", such as [lindex $unmatched 0]" : ""}]"

# Check that every endpoint is constrained
# The timer also lists inputs that nothing reads and data pins that only a
# path delay bounds. Neither is an unconstrained endpoint.
foreach mode {func shift} {
  set_mode $mode
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints
  }
  set unconstrained {}
  foreach {-> name} [regexp -all -inline -line {^\s+(\S+)$} $text] {
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} {
      continue
    }
    set paths [find_timing_paths -to [expr {[llength $port] ? $port : [get_pins $name]}] -path_delay max]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e30} {
      continue
    }
    lappend unconstrained $name
  }
  result unconstrained.$mode [expr {![llength $unconstrained]}] "[llength $unconstrained] unconstrained endpoints in\
    $mode[expr {[llength $unconstrained] ? ", such as [join [lrange $unconstrained 0 2] {, }]" : ""}]"
}

# Check the macros
# Each lies inside the core, on the manufacturing grid, and apart from the
# others.
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults {}
foreach macro $macros {
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[plain_name $macro] outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend faults "[plain_name $macro] off the grid"
  }
  if {![$macro isPlaced]} {
    lappend faults "[plain_name $macro] not placed"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getId] < [$macro getId]} {
      continue
    }
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend faults "[plain_name $macro] overlaps [plain_name $other]"
    }
  }
}
result macros [expr {![llength $faults]}] \
  "[llength $macros] SRAMs, [llength $faults] faults[expr {[llength $faults] ? ", such as [lindex $faults 0]" : ""}]"

# Check that every supply pin is connected
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        lappend open_supplies "[plain_name $inst]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result supply_pins [expr {![llength $open_supplies]}] \
  "[llength $open_supplies] supply pins unconnected[expr {[llength $open_supplies] ? ", such as [lindex $open_supplies 0]" : ""}]"

# Check that every signal net with two or more pins is routed
set nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [string map {\\ {}} [$net getName]]
  }
}
result unrouted [expr {![llength $unrouted]}] \
  "[llength $unrouted] of $nets signal nets have no wires[expr {[llength $unrouted] ? ", such as [lindex $unrouted 0]" : ""}]"

# Count the router's markers
set report [open $RESULTS_DIR/route/drc.rpt r]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
result drc [expr {$markers == 0}] "$markers markers left by the router"

# Check setup and hold in each mode at both corners
foreach mode {func shift} {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      lassign [corner_slack $delay ${mode}_$corner] worst total
      result $check.$mode.$corner [expr {$worst >= 0}] \
        [format "WNS %.3f ns, TNS %.3f ns in %s at the %s corner" $worst $total $mode $corner]
    }
  }
}

if {$failures} {
  puts "check_layout: $failures checks failed"
  exit 1
}
puts "check_layout: all checks passed"
