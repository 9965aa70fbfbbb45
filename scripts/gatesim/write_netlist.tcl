# Netlist of a placed database, for gate-level runs before the final netlists exist
# Usage: DATABASE=... NETLIST=... openroad -exit -no_init scripts/gatesim/write_netlist.tcl
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
