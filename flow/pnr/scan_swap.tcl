# ----------------------------------------------------------------------
# scan_swap.tcl           replace plain flops by scan flops
# ----------------------------------------------------------------------

# DFFHQN and DFFLQN become SDFH and SDFL of the same drive and Vt. Both
# kinds have only QN and SDFH stores D (SE low) as DFFHQN does, so CLK, D
# and QN move over unchanged and the function is kept exactly. The shift
# path inverts once per flop, which the chain report records as parity.
# Flops of reset_sync and clock_div2 stay plain.
set excluded {}
foreach pattern {reset_sync* clock_div2*} {
    lappend excluded {*}[module_instances $netlist $design $pattern]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if {[string match DFFHQx4* $cell] || [string match DFFLQx4* $cell]} {
        stop_flow "$name is $cell, which has no scan twin"
    }
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $cell -> edge drive vt]} {
        continue
    }
    set parent [join [lrange [split $name /] 0 end-1] /]
    set skip 0
    foreach path $excluded {
        if {$parent eq $path || [string match "$path/*" $parent]} {
            set skip 1
        }
    }
    if {$skip} {
        incr kept
        continue
    }

    set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}.scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
puts "Scan swap: $swapped flops replaced, $kept kept plain in [llength $excluded] synchronizer and divider instances"
