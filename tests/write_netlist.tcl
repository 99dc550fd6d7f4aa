# Placed netlist for simulation

source flow/settings.tcl

# Read the kit views and the placed layout
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_db $RESULTS_DIR/place/$DESIGN_NAME.odb

# Write the netlist with the stitched chains
set netlist $RESULTS_DIR/scan_sim/$DESIGN_NAME.v
file mkdir [file dirname $netlist]
write_verilog $netlist
puts "write_netlist: wrote $netlist"
