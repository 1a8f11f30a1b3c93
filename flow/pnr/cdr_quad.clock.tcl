# ----------------------------------------------------------------------
# cdr_quad.clock.tcl      partition and SRAM clock pins around the tree
# ----------------------------------------------------------------------

# The partitions' lclk pins are taken off for the build and joined to the
# output of their clock's root buffer afterwards, so that the partition's
# own tree runs while the top's registers wait on theirs.
#
# The tree builder puts SRAMs and partitions on one macro tree and clocks
# the SRAMs well ahead of the registers. The SRAM clock pins are taken off
# for the build and hung afterwards on the net that feeds the leaf buffer
# of their own falling-edge input registers, so each SRAM is clocked with
# them without slowing that leaf.
proc before_tree {block} {
    set ::lane_clock_pins {}
    for {set lane 0} {$lane < 4} {incr lane} {
        set clock_pin [$block findITerm u_lane$lane/lclk]
        lappend ::lane_clock_pins $clock_pin [$clock_pin getNet]
        $clock_pin disconnect
    }

    set ::sram_clock_pins {}
    foreach inst [$block getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} {
            continue
        }
        set clock_pin [$inst findITerm clk]
        lappend ::sram_clock_pins $clock_pin
        $clock_pin disconnect
    }
    if {[llength $::sram_clock_pins] != 8} {
        stop_flow "[llength $::sram_clock_pins] SRAM clock pins found, 8 expected"
    }

    # Clock muxes at the roots, in SLVT
    set fast_mux [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
    foreach inst [$block getInsts] {
        if {[string match */u_mux [$inst getName]] && [string match AO22* [[$inst getMaster] getName]]} {
            $inst swapMaster $fast_mux
        }
    }
}

proc after_tree {block} {
    foreach {clock_pin mux_net} $::lane_clock_pins {
        set root_net $mux_net
        foreach iterm [$mux_net getITerms] {
            if {[$iterm isInputSignal] && [string match clkbuf_0_* [[$iterm getInst] getName]]} {
                set root_net [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        $clock_pin connect $root_net
        puts "[[$clock_pin getInst] getName] clocked from [$root_net getName]"
    }

    foreach clock_pin $::sram_clock_pins {
        set sram    [$clock_pin getInst]
        set wrapper [file dirname [$sram getName]]
        set leaf_net ""
        foreach inst [$block getInsts] {
            if {[string match $wrapper/* [$inst getName]]
                && [string match SDFL* [[$inst getMaster] getName]]} {
                set leaf_net [[$inst findITerm CLK] getNet]
                break
            }
        }
        if {$leaf_net eq "" || $leaf_net eq "NULL"} {
            stop_flow "no falling-edge register clock found for [$sram getName]"
        }
        set feed_net $leaf_net
        set leaf_driver [$leaf_net getFirstOutput]
        if {$leaf_driver ne "NULL" && [string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
            set feed_net [[[$leaf_driver getInst] findITerm A] getNet]
        }
        $clock_pin connect $feed_net
        puts "[$sram getName] clocked from [$feed_net getName]"
    }
}
