# ----------------------------------------------------------------------
# cdr_quad.clock.tcl      partition and SRAM clock pins around the tree
# ----------------------------------------------------------------------

# The partitions' lclk pins are taken off for the build and driven from
# their clock mux by a buffer of their own afterwards, so that the
# partition's own tree runs while the top's registers wait on theirs.
#
# The tree builder puts SRAMs and partitions on one macro tree and clocks
# the SRAMs well ahead of the registers. The SRAM clock pins are taken off
# for the build and hung afterwards, through a buffer of their own, on the
# net that feeds the leaf buffer of their falling-edge input registers, so
# each SRAM is clocked with them.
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

    # Clock muxes in SLVT
    set fast_mux [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
    foreach {wrapper port} $::clock_muxes {
        set mux [$block findInst $wrapper/u_mux]
        if {$mux eq "NULL"} {
            stop_flow "clock mux $wrapper/u_mux not found"
        }
        $mux swapMaster $fast_mux
    }
}

set clock_muxes {u_lclk0_mux lclk0 u_lclk1_mux lclk1 u_lclk2_mux lclk2 u_lclk3_mux lclk3
                 u_fclk_mux fclk u_rclk_mux rclk}

# Each lane clock mux is put at its port once the tree is built, because
# the tree builder moves its root drivers. The legalisation after the tree
# moves it onto the nearest free site. The fclk and rclk muxes stay where
# the tree builder put them: moved back to their ports at the north
# middle, they added 78 ps to fclk.
proc place_muxes_at_ports {block} {
    set core [$block getCoreArea]
    foreach {wrapper port} [lrange $::clock_muxes 0 7] {
        set mux [$block findInst $wrapper/u_mux]
        set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set x [expr {max([$core xMin], min([$core xMax] - [[$mux getMaster] getWidth], [$pin_box xMin]))}]
        set y [expr {max([$core yMin], min([$core yMax] - [[$mux getMaster] getHeight], [$pin_box yMin]))}]
        $mux setLocation $x $y
        $mux setPlacementStatus PLACED
        puts "$wrapper/u_mux placed at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
    }
}

# The partition's registers sit 238 ps (SS) behind its lclk pin, by its
# insertion script. Each partition pin is driven by a buffer of its own
# beside the pin, straight from the clock mux, and the top's registers of
# that lane are delayed by a chain of buffers after the root until their
# mean arrival meets the partition's. fclk and rclk are delayed to the
# mean of the four lanes, so that sclk reaches every register of the top
# and the partitions at nearly one time in shift.
#
# The fclk registers stand about 400 ps from the port, well after the
# lanes, so the partition pins are delayed to 95 ps, within their 100 ps
# share, to bring the mean of sclk in shift nearer to the bus columns.
set partition_insertion_ps 238.0
set partition_pin_ps       95.0

proc after_tree {block} {
    place_muxes_at_ports $block
    foreach {clock_pin mux_net} $::lane_clock_pins {
        drive_partition_pin $block $clock_pin $mux_net
    }

    # sclk is not defined during the build, so scan_clk, which runs from
    # the north middle to the six muxes, is buffered here as a data net.
    # The wires from the muxes to the root buffers are buffered as clock
    # nets.
    estimate_parasitics -placement
    repair_design
    repair_clock_nets
    balance_scan_clock $block

    set_propagated_clock [all_clocks]
    set lane 0
    foreach {clock_pin mux_net} $::lane_clock_pins {
        delay_partition_pin $block $clock_pin lclk$lane
        incr lane
    }

    set targets {}
    set lane 0
    foreach {clock_pin mux_net} $::lane_clock_pins {
        set root_net [root_net_of $mux_net]
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        set pin_arrival [pin_latency lclk$lane [$clock_pin getInst]]
        set target [expr {$pin_arrival + $::partition_insertion_ps}]
        lappend targets $target
        delay_register_tree $block $root_net lclk$lane $target
        incr lane
    }

    set shared_target [expr {[tcl::mathop::+ {*}$targets] / double([llength $targets])}]
    foreach clock {fclk rclk} {
        set mux_net [[[$block findInst u_${clock}_mux/u_mux] findITerm Y] getNet]
        delay_register_tree $block [root_net_of $mux_net] $clock $shared_target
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
        # A buffer of its own beside the SRAM keeps the pin's load and wire
        # off the leaf: hung on the feed net directly, it delayed one leaf
        # of falling-edge registers by 267 ps.
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] clksram_[file tail $wrapper]]
        set pin_box [$clock_pin getBBox]
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed_net
        set sram_net [odb::dbNet_create $block clksram_[file tail $wrapper]_net]
        $sram_net setSigType CLOCK
        [$buffer findITerm Y] connect $sram_net
        $clock_pin connect $sram_net
        puts "[$sram getName] clocked from [$feed_net getName] through [$buffer getName]"
    }
}

# The output net of a clock's root buffer, found through the buffers
# that repair_clock_nets put ahead of it, or else the mux net
proc root_net_of {mux_net} {
    set nets [list $mux_net]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [string match clkpin_* [$inst getName]]} {
                    continue
                }
                if {[string match clkbuf_0_* [$inst getName]]} {
                    return [[$inst findITerm Y] getNet]
                }
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return $mux_net
}

# The mux drives two buffers beside it: one for the partition pin, one
# towards the root of the top's tree. The mux itself (AO22x2) then sees a
# short net, and the long wire to the root hangs on a buffer.
proc drive_partition_pin {block clock_pin mux_net} {
    set partition [$clock_pin getInst]
    set mux_box [[[$mux_net getFirstOutput] getInst] getBBox]
    set loads {}
    foreach iterm [$mux_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    set x [expr {[$mux_box xMax] / 1000.0}]
    set y [expr {[$mux_box yMin] / 1000.0}]
    set root_name clkroot_[$partition getName]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net [get_nets [$mux_net getName]] -load_pins $loads \
        -location [list $x $y] -buffer_name $root_name -net_name ${root_name}_net

    set name clkpin_[$partition getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] $name]
    $buffer setLocation [$mux_box xMin] [expr {[$mux_box yMax]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $mux_net
    set pin_net [odb::dbNet_create $block ${name}_net]
    $pin_net setSigType CLOCK
    [$buffer findITerm Y] connect $pin_net
    $clock_pin connect $pin_net
    puts "[$partition getName]/lclk driven by $name from [$mux_net getName]"
}

proc delay_partition_pin {block clock_pin clock} {
    set partition [$clock_pin getInst]
    set buffer [$block findInst clkpin_[$partition getName]]
    for {set stage 0} {$stage < 8} {incr stage} {
        estimate_parasitics -placement
        set arrival [pin_latency $clock $partition]
        if {$arrival >= $::partition_pin_ps - 8.0} {
            break
        }
        set input [get_pins [$buffer getName]/A]
        set location [lmap value [$buffer getLocation] {expr {$value / 1000.0}}]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $input -location $location \
            -buffer_name clkpindelay_[$partition getName]_$stage -net_name clkpindelay_[$partition getName]_${stage}_net
    }
    puts [format "%s/lclk at %.1f ps after %d delay buffers" [$partition getName] $arrival $stage]
}

# The lane muxes stand at the south edge, up to 400 um from scan_clk at
# the north middle, so sclk reached them up to 160 ps apart (FF). Every
# mux's scan input is delayed to the latest one, so that shift sees the
# functional skew between the trees and no more.
proc scan_arrival {mux} {
    set pin [$mux getName]/B1
    tee -quiet -variable report [list report_checks -unconstrained -path_delay max -fields {input_pins} \
        -from [get_ports scan_clk] -through [get_pins $pin]]
    foreach line [split $report "\n"] {
        if {[string first " $pin " "$line "] >= 0 && [regexp {^\s*[0-9.]+\s+([0-9.]+)} $line -> arrival]} {
            return $arrival
        }
    }
    stop_flow "no scan_clk arrival at $pin"
}

proc balance_scan_clock {block} {
    set muxes [lmap {wrapper port} $::clock_muxes {$block findInst $wrapper/u_mux}]
    estimate_parasitics -placement
    set latest 0.0
    foreach mux $muxes {
        set latest [expr {max($latest, [scan_arrival $mux])}]
    }
    foreach mux $muxes {
        set start [scan_arrival $mux]
        set arrival $start
        set stage 0
        while {$arrival < $latest - 10.0 && $stage < 30} {
            set name clkscan_[file dirname [$mux getName]]_$stage
            set location [lmap value [$mux getLocation] {expr {$value / 1000.0}}]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [$mux getName]/B1] \
                -location $location -buffer_name $name -net_name ${name}_net
            estimate_parasitics -placement
            set arrival [scan_arrival $mux]
            incr stage
        }
        puts [format "%s: scan_clk at %.1f ps, %.1f ps after %d delay buffers, latest %.1f ps" \
            [$mux getName] $start $arrival $stage $latest]
    }
}

proc pin_latency {clock partition} {
    tee -quiet -variable latency_report [list report_clock_latency -clock [get_clocks $clock] -digits 1]
    set name [$partition getName]
    if {![regexp "(\[0-9.\]+)\\s+network latency $name/lclk" $latency_report -> arrival]} {
        stop_flow "no latency of $name/lclk in the clock latency report of $clock"
    }
    return $arrival
}

proc delay_register_tree {block root_net clock target} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set start [mean_clock_arrival $clock]
    set net $root_net
    for {set stage 0} {$stage < 30} {incr stage} {
        set mean [mean_clock_arrival $clock]
        if {$mean >= $target - 10.0} {
            break
        }
        set loads {}
        set probe ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "cdr_lane"
                && ![string match clkpin_* [[$iterm getInst] getName]]} {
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
    puts [format "%s: registers %.1f ps, then %.1f ps after %d delay buffers, target %.1f ps" \
        $clock $start [mean_clock_arrival $clock] $stage $target]
}
