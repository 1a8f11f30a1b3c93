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

# The partition's registers sit 238 ps (SS) behind its lclk pin, by its
# insertion script. The top's registers of that lane are delayed by a
# chain of buffers after the root until their mean arrival meets them, so
# that port budgets count from the same mean at both levels.
set partition_insertion_ps 238.0

proc after_tree {block} {
    set lane 0
    foreach {clock_pin mux_net} $::lane_clock_pins {
        set root_net $mux_net
        foreach iterm [$mux_net getITerms] {
            if {[$iterm isInputSignal] && [string match clkbuf_0_* [[$iterm getInst] getName]]} {
                set root_net [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        $clock_pin connect $root_net
        puts "[[$clock_pin getInst] getName] clocked from [$root_net getName]"
        delay_register_tree $block $clock_pin $root_net lclk$lane
        incr lane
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

proc delay_register_tree {block clock_pin root_net clock} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set partition [[$clock_pin getInst] getName]
    tee -quiet -variable latency_report [list report_clock_latency -clock [get_clocks $clock] -digits 1]
    if {![regexp "(\[0-9.\]+)\\s+network latency $partition/lclk" $latency_report -> pin_arrival]} {
        stop_flow "no latency of $partition/lclk in the clock latency report of $clock"
    }
    set target [expr {$pin_arrival + $::partition_insertion_ps}]
    set delay_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
    set net $root_net
    for {set stage 0} {$stage < 30} {incr stage} {
        set mean [mean_clock_arrival $clock]
        if {$mean >= $target - 10.0} {
            break
        }
        set loads {}
        set probe ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne [$clock_pin getInst]} {
                lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set probe $iterm
            }
        }
        if {$probe eq ""} {
            stop_flow "no register tree load on [$net getName]"
        }
        set name clkdelay_${clock}_$stage
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets [$net getName]] -load_pins $loads \
            -buffer_name $name -net_name ${name}_net
        set net [$probe getNet]
        estimate_parasitics -placement
    }
    puts [format "%s: partition pin %.1f ps, top registers %.1f ps after %d delay buffers, target %.1f ps" \
        $clock $pin_arrival [mean_clock_arrival $clock] $stage $target]
}
