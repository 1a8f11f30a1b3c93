# ----------------------------------------------------------------------
# cdr_quad.grid.tcl       top power grid over lanes and SRAMs
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# No M6 straps anywhere at the top, because the neighbor's bus crosses the
# band on M6. M5 straps feed the SRAMs' M4 pins, M7 to M9 cover the die.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 0.8   -pitch 20.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 0.8   -pitch 20.0 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M7}
add_pdn_connect -grid top -layers {M7 M8}

# The default via arrays break the deck's cut spacing on V8.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins are M4 shapes, joined from the M5 straps.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_128x64} \
    -orient {R0 MY} -halo [lrepeat 4 $macro_halo_um] -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# Lane supply pins are its M6 straps, joined from the M7 straps. The cut
# pitch keeps V6 at the deck's spacing.
define_pdn_grid -name lane -macro -cells cdr_lane -orient {R0} -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/reports/grid_$net.rpt
}
