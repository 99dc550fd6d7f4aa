# Placed netlist for simulation

source flow/settings.tcl

# Read the kit views and the placed layout
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_db $::env(NETLIST_DB)

# Write the netlist with the stitched chains
set netlist $::env(NETLIST_OUT)
file mkdir [file dirname $netlist]
write_verilog $netlist
puts "write_netlist: wrote $netlist"
