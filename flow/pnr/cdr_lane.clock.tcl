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

# The divider flop is clocked from the lclk port through a buffer of its
# own, ahead of the root buffer, so hclk starts as early as possible. On
# the port net itself its clock pin saw 74 ps of slew at TT.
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
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] clkbuf_divider]
    lassign [$divider getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set divider_net [odb::dbNet_create $block clknet_divider]
    $divider_net setSigType CLOCK
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $divider_net
    puts "divider [$divider getName] moved from [[$divider_clock getNet] getName] to lclk through [$buffer getName]"
    $divider_clock disconnect
    $divider_clock connect $divider_net
    [$block findITerm u_hclk_div/u_clk_mux/A1] connect $root_net
}
