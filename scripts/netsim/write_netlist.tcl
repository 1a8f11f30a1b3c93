# ----------------------------------------------------------------------
# write_netlist.tcl       netlist of a stage database for simulation
# ----------------------------------------------------------------------

read_db $::env(ODB)
write_verilog $::env(NETLIST)
