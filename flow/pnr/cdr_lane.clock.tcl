# ----------------------------------------------------------------------
# cdr_lane.clock.tcl      divider gate placement around the lane clock tree
# ----------------------------------------------------------------------

# The divider's gate is taken off lclk for the build. On it the tree
# builder would count the gate as an lclk sink and build the hclk tree a
# second time as a gated branch of lclk. hclk gets its own tree from the
# gate output, where its generated clock stands.
#
# The gated branches set the insertion of both clocks, since the tree
# builder pads the free branches to them. The clock gates are swapped to
# SLVT, which takes about 15 ps off each gated branch (lclk latest
# register 267.7 -> 248.6 ps at SS on the placed-design estimate).
proc before_tree {block} {
    set gate [$block findInst u_hclk_div/u_gate]
    if {$gate eq "NULL"} {
        stop_flow "divider gate u_hclk_div/u_gate not found"
    }
    [$gate findITerm CLK] disconnect
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]

    # Clock gates in SLVT
    set fast_gate [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
    set swapped 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
            $inst swapMaster $fast_gate
            incr swapped
        }
    }
    puts "$swapped clock gates swapped to ICGx1_ASAP7_75t_SL"
}

# The gate and its enable flop are clocked from the lclk port through a
# buffer of their own, ahead of the root buffer, so that hclk starts as
# early as possible. Both hang on the one buffer, which keeps the enable's
# gating check free of skew.
proc after_tree {block} {
    set gate [$block findInst u_hclk_div/u_gate]
    set enable_flop ""
    foreach inst [$block getInsts] {
        if {[string match u_hclk_div/pass_next* [$inst getName]]} {
            set enable_flop $inst
        }
    }
    if {$enable_flop eq ""} {
        stop_flow "divider enable flop u_hclk_div/pass_next not found"
    }

    set port_net [$block findNet lclk]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] clkbuf_divider]
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set divider_net [odb::dbNet_create $block clknet_divider]
    $divider_net setSigType CLOCK
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $divider_net

    set flop_clock [$enable_flop findITerm CLK]
    puts "divider [$enable_flop getName] moved from [[$flop_clock getNet] getName] to lclk through [$buffer getName]"
    $flop_clock disconnect
    $flop_clock connect $divider_net
    [$gate findITerm CLK] connect $divider_net
}
