# ----------------------------------------------------------------------
# write_interim.tcl       netlist and SPEF from an earlier stage
# ----------------------------------------------------------------------

# Stands in for the final netlist and parasitics until the flow writes
# them. The rules file has one corner, so one SPEF serves every corner.
set_thread_count 4
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_db $::env(ODB)

write_verilog $::env(NETLIST_OUT)

if {[info exists ::env(SPEF_OUT)] && $::env(SPEF_OUT) ne ""} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(SPEF_OUT)
}
