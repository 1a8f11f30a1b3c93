# ----------------------------------------------------------------------
# platform.tcl            ASAP7 technology, cells, corners and RC
# ----------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner       [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# ======================================================================
# Technology and cell views
# ======================================================================

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram7_128x64} {
    read_lef $platform_dir/lef/$sram.lef
}

# ======================================================================
# Liberty for one corner
# ======================================================================

# One corner a session. With several loaded, generated clocks mix their
# latencies and written timing models take the slow clock-to-output.
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# The SRAMs have a typical view only, used at every corner.
foreach sram {fakeram_256x64 fakeram7_128x64} {
    read_liberty $lib_dir/$sram.lib
}
