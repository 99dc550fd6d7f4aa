# Late SRAM clocks, a bad input for the SRAM clock lead check

source flow/settings.tcl
source flow/common.tcl
set_thread_count $NUM_CORES
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_db $::env(SRAM_CHECK_DB)

# Put cells ahead of every SRAM clock pin
# SRAM_CHECK_LATE_CELLS lists them, nearest the pin first. A dlygate4sd3
# holds the clock back by about 0.7 ns, more than the tree's lead, and two
# buf_1 by about 0.2 ns, which leaves most SRAMs ahead of their capture
# flops by less than the lead that the grade needs.
set cells [expr {[info exists ::env(SRAM_CHECK_LATE_CELLS)] ? $::env(SRAM_CHECK_LATE_CELLS) : "sg13g2_dlygate4sd3_1"}]
foreach sram [get_cells -filter "ref_name == $SRAM_MASTER" *] {
  foreach cell $cells {
    insert_buffer -load_pins [get_pins -of_objects $sram -filter "name == A_CLK"] \
      -buffer_cell $cell -buffer_name late_sram_clock -net_name late_sram_clock
  }
}
puts "late_sram_clock: put $cells ahead of every SRAM clock pin"
write_db $::env(SRAM_CHECK_LATE_DB)
puts "late_sram_clock: wrote $::env(SRAM_CHECK_LATE_DB)"
