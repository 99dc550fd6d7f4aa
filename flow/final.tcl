# Stub router final views

source flow/settings.tcl
source flow/common.tcl
load_stage $FINAL_SOURCE {slow fast} 1

set reports $RESULTS_DIR/final
file mkdir $reports

# Fill the rows
# Plain fill cells only, because the kit's decap cells break rule M1.b.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# Write the database, DEF, netlist and constraints
# The database and DEF go first, because extraction drops the router's
# patches.
save_stage final
write_verilog -remove_cells $FILL_CELLS $RESULTS_DIR/final/$DESIGN_NAME.v
write_sdc $RESULTS_DIR/final/$DESIGN_NAME.sdc
puts "final: wrote the netlist and constraints"

# Extract the wires
# The rules are nominal. The copy for each corner scales capacitance by the
# spread that sign-off gives these rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $RCX_RULES
set nominal $RESULTS_DIR/final/$DESIGN_NAME.spef
write_spef $nominal
set source [open $nominal r]
set text [read $source]
close $source
foreach {corner scale} $RC_SPREAD {
  set spef $RESULTS_DIR/final/${DESIGN_NAME}_$corner.spef
  set target [open $spef w]
  puts -nonewline $target [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $target
  read_spef -corner $corner $spef
  puts "final: wrote $spef"
}
unset text

# Time both corners
report_corner_slacks final {slow fast}
report_clocks $RESULTS_DIR/final/clocks.txt

# Report hold at the SRAM inputs
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == $SRAM_MASTER" *] -filter "direction == input"]
foreach corner {slow fast} {
  set path_end [lindex [find_timing_paths -path_delay min -to $sram_inputs -scenes $corner] 0]
  puts [format "final: %s corner, hold WNS %.3f ns at the SRAM inputs" $corner [get_property $path_end slack]]
}
