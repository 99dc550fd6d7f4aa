# Late SRAM clocks, a bad input for the SRAM clock lead check

source flow/settings.tcl
source flow/common.tcl
set_thread_count $NUM_CORES
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_db $::env(SRAM_CHECK_DB)

# Put a delay cell ahead of every SRAM clock pin
# A dlygate4sd3 holds the clock back by about 0.7 ns, more than the tree's
# lead, so every SRAM must fail the check.
foreach sram [get_cells -filter "ref_name == $SRAM_MASTER" *] {
  insert_buffer -load_pins [get_pins -of_objects $sram -filter "name == A_CLK"] \
    -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name late_sram_clock -net_name late_sram_clock
}
write_db $::env(SRAM_CHECK_LATE_DB)
puts "late_sram_clock: wrote $::env(SRAM_CHECK_LATE_DB)"
