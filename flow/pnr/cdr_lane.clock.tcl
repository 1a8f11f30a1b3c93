# ----------------------------------------------------------------------
# cdr_lane.clock.tcl      divider placement around the lane clock tree
# ----------------------------------------------------------------------

# The divider mux's test input is taken off lclk for the build. Through it
# the tree builder sees the hclk registers as lclk sinks and pads every
# lclk branch to their latency. It is joined to the lclk root afterwards.
#
# hclk reaches its registers through the divider flop, its inverter and
# the AO22, about 120 ps more than the first lclk buffers. The two gates
# are sized up so that the hclk tree starts as early as it can.
proc before_tree {block} {
    set mux [$block findInst u_hclk_div/u_clk_mux]
    [$mux findITerm A1] disconnect
    set select_inv [[[[$mux findITerm B1] getNet] getFirstOutput] getInst]
    set db [ord::get_db]
    $mux swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
    $select_inv swapMaster [$db findMaster INVx2_ASAP7_75t_SL]
}

# The divider flop is clocked straight from the lclk port, ahead of the
# root buffer, so hclk starts as early as possible.
proc after_tree {block} {
    set mux_select [$block findITerm u_hclk_div/u_clk_mux/B1]
    set select_inv [[[$mux_select getNet] getFirstOutput] getInst]
    set divider    [[[[$select_inv findITerm A] getNet] getFirstOutput] getInst]
    set divider_clock [$divider findITerm CLK]

    set port_net [$block findNet lclk]
    set root_buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf_0_* [[$iterm getInst] getName]]} {
            set root_buffer [$iterm getInst]
        }
    }
    if {$root_buffer eq ""} {
        stop_flow "no root buffer found on lclk"
    }
    set root_net [[$root_buffer findITerm Y] getNet]
    puts "divider [$divider getName] moved from [[$divider_clock getNet] getName] to lclk"
    $divider_clock disconnect
    $divider_clock connect $port_net
    [$block findITerm u_hclk_div/u_clk_mux/A1] connect $root_net
}
