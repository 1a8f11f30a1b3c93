# ----------------------------------------------------------------------
# balance.tcl             top lane clock ECO to the partition mean
# ----------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
set design     $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)
set sdc_file   $::env(SDC)
set round      $::env(ROUND)
set_thread_count $::env(THREADS)

source $script_dir/checks.tcl
source $script_dir/$design.settings.tcl
source $script_dir/$design.clock.tcl

# The window keeps skew across levels at 100 ps. Delay cells are taken
# largest first, at most 12 a lane.
set clock_eco_across_skew_ps 100
set clock_eco_tolerance_ps   8
set clock_eco_max_cells      12
# The two buffers at the end give the small steps: the smallest delay
# cell (HB1xp67, about 43 ps) overshot lane 0's 25.6 ps by 17 ps in a
# trial on run 15's routed top.
set clock_eco_delay_cells    {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R
                              BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL}

# The top's lane registers stay within their insertion limit too: in run
# 15 lane 0's mean went to its partitions' and its latest register to
# 364.1 ps, against 350 ps. The window's upper end is kept 5 ps below it.
set clock_eco_insertion_ps   345

# The bus stages on fclk: the earlier stage is delayed to the later one's
# mean. Balanced on placement estimates at the tree build, the west stage
# came out 110 to 150 ps after the east once routed (run 15), which broke
# nb_in hold at the west stage and, through hold buffers on the east
# stage's outputs, nb_out setup.
set bus_stages [dict create west {u_nb_pipe/west_q*} east {u_nb_pipe/east_q*}]

# ======================================================================
# Routed database with its extraction
# ======================================================================

source $script_dir/platform.tcl
source $script_dir/level_views.tcl
read_db $::env(INPUT_DB)
source $script_dir/rc.tcl

# Gate cloning at the tree stage left a copy of the fclk mux in the top
# module under a name with a slash (clone_1_u_fclk_mux/u_mux). A SPEF
# reader takes that name for a path through the hierarchy, so each later
# session lost the parasitics of its pins (STA-1648) and read the east
# bus stage's clock 25 ps earlier than sign-off did (second build of run
# 19). Such clones are renamed in a session of their own (ROUND names),
# ahead of the first extraction, so that every round reads the clone's
# parasitics. Run 20 renamed them in round 1 after that extraction, and
# round 1 took its fclk step 25 ps off.
set top_module [[ord::get_db_block] getTopModule]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clone_*/* $name] && [$inst getModule] eq $top_module} {
        $inst rename [string map {/ _} $name]
        puts "$name renamed [$inst getName]"
    }
}
if {$round eq "names"} {
    write_db $::env(OUTPUT_DB)
    exit 0
}

set ::clock_tree_built 1
read_checked_sdc $sdc_file
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
read_spef $::env(SPEF)

# ======================================================================
# Partition figures
# ======================================================================

# Arrivals behind the partition's first lclk gate, from its own views
# (latency.tcl). Added to the arrival at each partition pin here, they
# give the partition registers flat from the top port.
set partition_file $::env(PARTITION_LATENCY)
if {![file readable $partition_file]} {
    stop_flow "partition latency report $partition_file not found"
}
set stream [open $partition_file r]
set partition_text [read $stream]
close $stream
foreach key {min_ps mean_ps max_ps registers} {
    if {![regexp -line "^$key\\s+(\[0-9.\]+)\\s*$" $partition_text -> value]} {
        stop_flow "no $key in $partition_file"
    }
    dict set internal $key $value
}
if {[dict get $internal registers] == 0} {
    stop_flow "no partition registers in $partition_file"
}

# ======================================================================
# Arrivals
# ======================================================================

set lanes {0 1 2 3}

proc midway {pin edge} {
    set early [get_property $pin arrival_min_$edge]
    set late  [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Every register clock pin of the top on a lane clock, as {pin edge
# edge_time}. Clock gates, SRAMs and the partitions are left out, as in
# the insertion script.
proc lane_register_pins {} {
    set pins [dict create]
    foreach pin [all_registers -clock_pins] {
        set inst [get_cells -of_objects $pin]
        set cell [get_property $inst ref_name]
        if {[string match ICG* $cell] || [string match fakeram* $cell] || [[sta::sta_to_db_inst $inst] isBlock]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || ![regexp {^lclk(\d)$} [get_name [lindex $clocks 0]] -> lane]} {
            continue
        }
        set clock [lindex $clocks 0]
        if {[regexp {^(SDFL|DFFL|DLL)} $cell]} {
            dict lappend pins $lane [list $pin fall [expr {[get_property $clock period] / 2.0}]]
        } elseif {[regexp {^(SDFH|DFFH|DFFASRH|ASYNC_DFFH|DHL)} $cell]} {
            dict lappend pins $lane [list $pin rise 0.0]
        } else {
            stop_flow "register [get_full_name $inst] of unknown cell $cell"
        }
    }
    return $pins
}

proc arrivals {items} {
    set values {}
    foreach item $items {
        lassign $item pin edge edge_time
        set arrival [midway $pin $edge]
        if {$arrival eq ""} {
            stop_flow "no arrival at [get_full_name $pin]"
        }
        lappend values [list [expr {$arrival - $edge_time}] [get_full_name $pin]]
    }
    return [lsort -real -index 0 $values]
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}[lmap item $values {lindex $item 0}]] / double([llength $values])}]
}

set register_pins [lane_register_pins]
foreach lane $lanes {
    if {![dict exists $register_pins $lane]} {
        stop_flow "no top register on lclk$lane"
    }
}

# Each lane's figures on the extracted parasitics: top registers, the
# partition flat, and the window that keeps skew across the levels
# within its limit.
proc measure {} {
    global lanes register_pins internal clock_eco_across_skew_ps
    set figures [dict create]
    foreach lane $lanes {
        set values [arrivals [dict get $register_pins $lane]]
        set pin_arrival [midway [get_pins u_lane$lane/lclk] rise]
        if {$pin_arrival eq ""} {
            stop_flow "no arrival at u_lane$lane/lclk"
        }
        set partition_min  [expr {$pin_arrival + [dict get $internal min_ps]}]
        set partition_mean [expr {$pin_arrival + [dict get $internal mean_ps]}]
        set partition_max  [expr {$pin_arrival + [dict get $internal max_ps]}]
        set low  [expr {$partition_max - $clock_eco_across_skew_ps}]
        set high [expr {min($partition_min + $clock_eco_across_skew_ps, $::clock_eco_insertion_ps)}]
        set outside 0
        foreach item $values {
            if {[lindex $item 0] < $low || [lindex $item 0] > $high} {
                incr outside
            }
        }
        set earliest [lindex $values 0 0]
        set latest   [lindex $values end 0]
        dict set figures $lane [dict create registers [llength $values] mean [mean_of $values] \
            min $earliest max $latest earliest_pin [lindex $values 0 1] latest_pin [lindex $values end 1] \
            pin $pin_arrival partition_min $partition_min partition_mean $partition_mean \
            partition_max $partition_max low $low high $high outside $outside \
            level_skew [expr {$latest - $earliest}] \
            across_skew [expr {max($latest, $partition_max) - min($earliest, $partition_min)}]]
    }
    return $figures
}

proc figure_line {label lane figures} {
    set row [dict get $figures $lane]
    return [format "%-6s %-8s %5d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %5.1f-%5.1f %5d" \
        lclk$lane $label [dict get $row registers] [dict get $row mean] [dict get $row min] [dict get $row max] \
        [dict get $row level_skew] [dict get $row pin] [dict get $row partition_mean] \
        [expr {[dict get $row partition_max] - [dict get $row partition_min]}] [dict get $row across_skew] \
        [dict get $row low] [dict get $row high] [dict get $row outside]]
}

# The bus stages' registers, each stage's clock pins
set stage_pins [dict create]
dict for {stage pattern} $bus_stages {
    set pins {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            lappend pins [list [get_pins [$inst getName]/CLK] rise 0.0]
        }
    }
    if {[llength $pins] == 0} {
        stop_flow "no register of the bus stage $stage ($pattern)"
    }
    dict set stage_pins $stage $pins
}

proc measure_stages {} {
    global stage_pins
    set figures [dict create]
    dict for {stage pins} $stage_pins {
        set values [arrivals $pins]
        dict set figures $stage [dict create registers [llength $values] mean [mean_of $values] \
            min [lindex $values 0 0] max [lindex $values end 0] \
            earliest_pin [lindex $values 0 1] latest_pin [lindex $values end 1]]
    }
    return $figures
}

proc stage_line {label stage figures} {
    set row [dict get $figures $stage]
    return [format "%-6s %-8s %5d %7.1f %7.1f %7.1f %7.1f" fclk_[string index $stage 0] $label \
        [dict get $row registers] [dict get $row mean] [dict get $row min] [dict get $row max] \
        [expr {[dict get $row max] - [dict get $row min]}]]
}

set figures [measure]
set stage_figures [measure_stages]
set labels [dict create 1 before 2 round1 check round2]
set label [dict get $labels $round]
set stream [open $build_dir/reports/clock_eco_$label.dat w]
puts $stream $figures
close $stream
set stream [open $build_dir/reports/clock_eco_stages_$label.dat w]
puts $stream $stage_figures
close $stream
foreach lane $lanes {
    puts [figure_line $label $lane $figures]
}
dict for {stage row} $stage_figures {
    puts [stage_line $label $stage $stage_figures]
}

# ======================================================================
# Report and verdict after the last round
# ======================================================================

set table_header [format "%-6s %-8s %5s %7s %7s %7s %7s %7s %7s %7s %7s  %-11s %5s" \
    domain state regs mean min max skew pin part part_sk across window out]

if {$round eq "check"} {
    set lines [list "clock ECO of the top lane-register trees, corner $corner, flat from the lane clock ports" \
        "top registers on [file tail $::env(SPEF)]; partitions: pin arrival at the top plus [file tail $partition_file]" \
        "mean, min, max: top registers; pin: partition lclk pin; part: partition register mean; part_sk: its spread" \
        "skew: top registers; across: both levels; window: partition latest - $clock_eco_across_skew_ps ps to earliest + $clock_eco_across_skew_ps ps" \
        "" $table_header]
    set faults {}
    set data_faults {}
    foreach lane $lanes {
        set row [dict get $figures $lane]
        if {[dict get $row outside] > 0} {
            lappend faults [format "lclk%d: %d top registers outside %.1f to %.1f ps (%.1f to %.1f ps, latest %s)" \
                $lane [dict get $row outside] [dict get $row low] [dict get $row high] \
                [dict get $row min] [dict get $row max] [dict get $row latest_pin]]
        }
    }

    # Figures of the earlier rounds
    set history [dict create]
    foreach state {before round1 round2} {
        set data_file $build_dir/reports/clock_eco_$state.dat
        if {![file readable $data_file]} {
            lappend faults "no figures of $state in $data_file"
            lappend data_faults "no figures of $state in $data_file"
            continue
        }
        set stream [open $data_file r]
        dict set history $state [read $stream]
        close $stream
    }
    foreach lane $lanes {
        dict for {state rows} $history {
            lappend lines [figure_line $state $lane $rows]
        }
    }

    # Bus stages: the stage means within twice the tolerance of each other
    # and every stage register within the fclk insertion limit.
    lappend lines "" "bus stages on fclk (mean, min, max, skew of each stage's registers)" \
        [format "%-6s %-8s %5s %7s %7s %7s %7s" domain state regs mean min max skew]
    foreach state {before round1 round2} {
        set data_file $build_dir/reports/clock_eco_stages_$state.dat
        if {![file readable $data_file]} {
            lappend faults "no bus stage figures of $state in $data_file"
            lappend data_faults "no bus stage figures of $state in $data_file"
            continue
        }
        set stream [open $data_file r]
        set rows [read $stream]
        close $stream
        dict for {stage row} $rows {
            lappend lines [stage_line $state $stage $rows]
        }
    }
    set means [lmap stage [dict keys $stage_figures] {dict get $stage_figures $stage mean}]
    set stage_offset [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    if {$stage_offset > 2 * $clock_eco_tolerance_ps} {
        lappend faults [format "fclk: bus stage means %.1f ps apart, more than %.1f ps" $stage_offset [expr {2 * $clock_eco_tolerance_ps}]]
    }
    dict for {stage row} $stage_figures {
        if {[dict get $row max] > $clock_eco_insertion_ps + 5} {
            lappend faults [format "fclk: %s stage latest %.1f ps (%s), over %.1f ps" $stage [dict get $row max] \
                [dict get $row latest_pin] [expr {$clock_eco_insertion_ps + 5}]]
        }
    }
    lappend lines ""
    foreach edits_file [lsort [glob -nocomplain $build_dir/reports/clock_eco_edits_*.rpt]] {
        set stream [open $edits_file r]
        lappend lines {*}[split [string trim [read $stream]] "\n"]
        close $stream
    }
    lappend lines "" "CLOCK ECO [expr {[llength $faults] ? {FAIL} : {PASS}}]" {*}[lmap fault $faults {string cat "  " $fault}]
    set stream [open $build_dir/reports/clock_eco.rpt w]
    puts $stream [join $lines "\n"]
    close $stream
    puts [join $lines "\n"]
    if {[llength $data_faults] > 0} {
        stop_flow "clock ECO: [llength $data_faults] faults, see $build_dir/reports/clock_eco.rpt"
    }
    exit 0
}

# ======================================================================
# Shift of each lane
# ======================================================================

# The mean goes to the partition mean, unless that puts a register out
# of the window; then it is shifted just enough to fit, or centred when
# the spread is wider than the window. The second round changes only the
# lanes that still have a register outside.
set shifts [dict create]

# A trial run may move a lane's aim in the first round (CLOCK_ECO_OFFSET,
# pairs of lane and ps), for example to add delay to a padded tree.
set offsets [expr {[info exists ::env(CLOCK_ECO_OFFSET)] ? $::env(CLOCK_ECO_OFFSET) : {}}]
foreach lane $lanes {
    set row [dict get $figures $lane]
    if {$round == 2 && [dict get $row outside] == 0} {
        continue
    }
    set shift [expr {[dict get $row partition_mean] - [dict get $row mean]}]
    set lowest  [expr {[dict get $row low] - [dict get $row min]}]
    set highest [expr {[dict get $row high] - [dict get $row max]}]
    if {$lowest <= $highest} {
        set shift [expr {min(max($shift, $lowest), $highest)}]
    } else {
        set shift [expr {($lowest + $highest) / 2.0}]
    }
    if {$round == 1 && [dict exists $offsets $lane]} {
        set shift [expr {$shift + [dict get $offsets $lane]}]
    }
    if {abs($shift) > $clock_eco_tolerance_ps} {
        dict set shifts $lane $shift
    }
}

set edits [open $build_dir/reports/clock_eco_edits_$round.rpt w]
if {$round == 1 && [dict size $offsets] > 0} {
    puts $edits "round 1: trial offsets on the aim (lane ps): $offsets"
}
# The earlier bus stage goes to the later one's mean.
set stage_shift ""
set stage_means [dict map {stage row} $stage_figures {dict get $row mean}]
set early_stage [lindex [lsort -real -stride 2 -index 1 $stage_means] 0]
set late_stage  [lindex [lsort -real -stride 2 -index 1 $stage_means] end-1]
set stage_gap [expr {[dict get $stage_means $late_stage] - [dict get $stage_means $early_stage]}]
if {$stage_gap > $clock_eco_tolerance_ps} {
    set stage_shift $stage_gap
}

if {[dict size $shifts] == 0 && $stage_shift eq ""} {
    puts $edits "round $round: no change"
    close $edits
    puts "Round $round: no change"
    write_db $::env(OUTPUT_DB)
    exit 0
}

# ======================================================================
# Delay at the tree roots
# ======================================================================

# The new cells and wires have no extracted parasitics, so every step is
# judged on placement estimates. Each lane keeps the offset between its
# extracted and estimated mean: the root edits leave the tree below them
# as it is, and the offset with it.
global_route -start_incremental
estimate_parasitics -placement

# The tree build marks the clock trees dont_touch against timing repair;
# the marks are cleared for the edits here and set again at the end.
protect_clock_trees $block 0

proc estimated_mean {lane} {
    global register_pins
    return [mean_of [arrivals [dict get $register_pins $lane]]]
}

# The first buffer of a lane's register branch after its clock mux, past
# the delay cells of earlier rounds. The other branch is the chain that
# ends on the partition pin.
proc root_buffer {lane} {
    global block
    set mux [$block findInst u_lclk${lane}_mux/u_mux]
    if {$mux eq "NULL"} {
        stop_flow "clock mux u_lclk${lane}_mux/u_mux not found"
    }
    set found {}
    foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        while {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set loads [lsearch -all -inline -not [[[$inst getFirstOutput] getNet] getITerms] [$inst getFirstOutput]]
            if {[llength $loads] != 1} {
                break
            }
            set inst [[lindex $loads 0] getInst]
        }
        if {![[$inst getMaster] isBlock]} {
            lappend found [$iterm getInst]
        }
    }
    # Timing repair may rebuffer the partition pin's branch, so the root
    # buffer of the register tree is taken by its name when several
    # branches remain.
    if {[llength $found] > 1} {
        set found [lmap inst $found {expr {[string match clk*root_* [$inst getName]] || [string match clkeco_* [$inst getName]] ? $inst : [continue]}}]
    }
    if {[llength $found] != 1} {
        stop_flow "lclk$lane: [llength $found] register branches after the clock mux, 1 expected"
    }
    set inst [lindex $found 0]
    while {[string match clkeco_* [$inst getName]]} {
        set output [$inst getFirstOutput]
        set inst [[lindex [lsearch -all -inline -not [[$output getNet] getITerms] $output] 0] getInst]
    }
    return $inst
}

# Padding of the tree build and delay cells of earlier rounds, newest
# first.
proc delay_cells {lane} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp "^clkeco_lclk${lane}_(\\d+)_(\\d+)" $name -> stage_round index]} {
            lappend cells [list 1 $stage_round $index $inst]
        } elseif {[regexp "^clkdelay_lclk${lane}_(\\d+)" $name -> index]} {
            lappend cells [list 0 0 $index $inst]
        }
    }
    set cells [lsort -decreasing -integer -index 2 $cells]
    set cells [lsort -decreasing -integer -index 1 $cells]
    set cells [lsort -decreasing -integer -index 0 $cells]
    return [lmap item $cells {lindex $item 3}]
}

# A buffer is taken out by moving its loads onto its input net.
proc bypass {inst} {
    set input_net  [[$inst findITerm A] getNet]
    set output_net [[$inst getFirstOutput] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    return $input_net
}

set delay_masters [lmap name $clock_eco_delay_cells {[ord::get_db] findMaster $name}]
set new_cells {}
set touched_nets {}

foreach {lane shift} $shifts {
    set extracted [dict get $figures $lane mean]
    set offset [expr {$extracted - [estimated_mean $lane]}]
    set target [expr {$extracted + $shift}]
    set removed 0
    set added {}

    # Late: padding and earlier delay cells out first
    foreach inst [delay_cells $lane] {
        if {[estimated_mean $lane] + $offset - $target <= $clock_eco_tolerance_ps} {
            break
        }
        lappend touched_nets [[bypass $inst] getName]
        incr removed
        estimate_parasitics -placement
    }

    # Early: delay cells ahead of the root buffer, the longest that fits.
    # There the chain sees only short wires, and the root buffer still
    # drives the long wire to the tree, whose estimate is furthest off.
    set root [root_buffer $lane]
    set location [lmap value [$root getLocation] {expr {$value / 1000.0}}]
    set index 0
    while {[estimated_mean $lane] + $offset < $target - $clock_eco_tolerance_ps && $index < $clock_eco_max_cells} {
        set short [expr {$target - [estimated_mean $lane] - $offset}]
        set name clkeco_lclk${lane}_${round}_$index
        insert_buffer -buffer_cell [lindex $clock_eco_delay_cells 0] -load_pins [get_pins [$root getName]/A] \
            -location $location -buffer_name $name -net_name ${name}_net
        set inst [[[[$root findITerm A] getNet] getFirstOutput] getInst]
        if {![string match ${name}* [$inst getName]]} {
            stop_flow "delay cell $name not found ahead of [$root getName]"
        }
        estimate_parasitics -placement

        # An overshoot beyond the tolerance tries the shorter cells, and
        # the last cell goes again if it overshoots more than it gains.
        foreach master [lrange $delay_masters 1 end] {
            if {[estimated_mean $lane] + $offset <= $target + $clock_eco_tolerance_ps} {
                break
            }
            $inst swapMaster $master
            estimate_parasitics -placement
        }
        if {[estimated_mean $lane] + $offset - $target > $short} {
            lappend touched_nets [[bypass $inst] getName]
            estimate_parasitics -placement
            break
        }
        lappend new_cells $inst
        lappend added [[$inst getMaster] getName]
        incr index
    }

    set estimate [expr {[estimated_mean $lane] + $offset}]
    set message [format "round %s lclk%d: top mean %.1f ps (%.1f to %.1f), partitions %.1f ps, window %.1f to %.1f ps; shift %+.1f ps to %.1f ps: %d delay cells removed, %d added (%s), estimate %.1f ps" \
        $round $lane $extracted [dict get $figures $lane min] [dict get $figures $lane max] \
        [dict get $figures $lane partition_mean] [dict get $figures $lane low] [dict get $figures $lane high] \
        $shift $target $removed [llength $added] [join $added " "] $estimate]
    if {$estimate > $target + $clock_eco_tolerance_ps && [llength $added] == 0} {
        append message [format ", %.1f ps late with no delay cell left at its root" [expr {$estimate - $target}]]
    }
    puts $edits $message
    puts $message
}
# ======================================================================
# Delay at the earlier bus stage's root
# ======================================================================

proc has_input_a {inst} {
    return [expr {[$inst findITerm A] ne "NULL" && [$inst getFirstOutput] ne "NULL"}]
}

# The registers (cells with a scan input) below a clock net
proc registers_below {net} {
    set names {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm SI] ne "NULL"} {
            lappend names [$inst getName]
        } elseif {[has_input_a $inst] && [[$inst getFirstOutput] getNet] ne "NULL"} {
            lappend names {*}[registers_below [[$inst getFirstOutput] getNet]]
        }
    }
    return $names
}

# The highest clock net below which lie only this stage's registers
proc bus_stage_root_net {pattern} {
    global block
    set flop ""
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            set flop $inst
            break
        }
    }
    set net [[$flop findITerm CLK] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![has_input_a [$driver getInst]]} {
            return $net
        }
        set upper [[[$driver getInst] findITerm A] getNet]
        foreach name [registers_below $upper] {
            if {![string match $pattern $name]} {
                return $net
            }
        }
        set net $upper
    }
}

proc estimated_stage_mean {stage} {
    global stage_pins
    return [mean_of [arrivals [dict get $stage_pins $stage]]]
}

if {$stage_shift ne ""} {
    set pattern [dict get $bus_stages $early_stage]
    set extracted [dict get $stage_figures $early_stage mean]
    set offset [expr {$extracted - [estimated_stage_mean $early_stage]}]
    set target [dict get $stage_means $late_stage]
    set root_net [bus_stage_root_net $pattern]
    set driver [[$root_net getFirstOutput] getInst]
    set location [lmap value [$driver getLocation] {expr {$value / 1000.0}}]
    set added {}
    set index 0
    while {[estimated_stage_mean $early_stage] + $offset < $target - $clock_eco_tolerance_ps && $index < $clock_eco_max_cells} {
        set short [expr {$target - [estimated_stage_mean $early_stage] - $offset}]
        set loads {}
        foreach iterm [$root_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        set name clkeco_fclk_${early_stage}_${round}_$index
        insert_buffer -buffer_cell [lindex $clock_eco_delay_cells 0] -net [get_nets [$root_net getName]] \
            -load_pins $loads -location $location -buffer_name $name -net_name ${name}_net
        set inst ""
        foreach iterm [$root_net getITerms] {
            if {[$iterm isInputSignal] && [string match ${name}* [[$iterm getInst] getName]]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq ""} {
            stop_flow "delay cell $name not found on [$root_net getName]"
        }
        estimate_parasitics -placement
        foreach master [lrange $delay_masters 1 end] {
            if {[estimated_stage_mean $early_stage] + $offset <= $target + $clock_eco_tolerance_ps} {
                break
            }
            $inst swapMaster $master
            estimate_parasitics -placement
        }
        if {[estimated_stage_mean $early_stage] + $offset - $target > $short} {
            lappend touched_nets [[bypass $inst] getName]
            estimate_parasitics -placement
            break
        }
        lappend new_cells $inst
        lappend added [[$inst getMaster] getName]
        lappend touched_nets [$root_net getName]
        incr index
    }
    set message [format "round %s fclk: %s stage mean %.1f ps, %s stage %.1f ps; %s delayed at %s by %d delay cells (%s), estimate %.1f ps" \
        $round $early_stage $extracted $late_stage $target $early_stage [$root_net getName] \
        [llength $added] [join $added " "] [expr {[estimated_stage_mean $early_stage] + $offset}]]
    puts $edits $message
    puts $message
}

close $edits
if {[llength $new_cells] == 0 && [llength $touched_nets] == 0} {
    puts "Round $round: no delay cell left to remove"
    protect_clock_trees $block 1
    write_db $::env(OUTPUT_DB)
    exit 0
}

# ======================================================================
# Placement of the new cells
# ======================================================================

# Only the new cells move: every other placed cell is locked around the
# legalisation.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# ======================================================================
# ECO routing of the changed clock nets
# ======================================================================

foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched_nets [$net getName]
        }
    }
}

# Nets merged by a later bypass in the same lane are gone by now.
set touched_nets [lmap name [lsort -unique $touched_nets] {$block findNet $name}]
set touched_nets [lsearch -all -inline -not -exact $touched_nets NULL]
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Round $round: [llength $new_cells] delay cells placed, [llength $touched_nets] clock nets rerouted: [join [lmap net $touched_nets {$net getName}] { }]"

global_route -end_incremental -allow_congestion

# Detailed route on a routed top can stop on a pin without access point
# (DRT-1231) of a net that was not touched. That net loses its wire as
# well, and the route runs again.
for {set attempt 1} {1} {incr attempt} {
    set status [catch {tee -variable route_log \
        [list detailed_route -output_drc $build_dir/reports/clock_eco_drc_$round.rpt -verbose 1]} message]
    if {!$status} {
        break
    }
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$attempt >= 3 || [llength $blocked] == 0} {
        stop_flow "clock ECO detailed route, attempt $attempt: $message"
    }
    foreach {line pin_name} $blocked {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
            stop_flow "clock ECO detailed route: no routed net on $pin_name (DRT-1231)"
        }
        puts "Round $round: DRT-1231 on $pin_name, wire of [[$iterm getNet] getName] destroyed"
        odb::dbWire_destroy [[$iterm getNet] getWire]
    }
}

set drc_count 0
set stream [open $build_dir/reports/clock_eco_drc_$round.rpt r]
foreach line [split [read $stream] "\n"] {
    if {[string match "violation type*" [string trim $line]]} {
        incr drc_count
    }
}
close $stream
puts "Round $round: $drc_count routing violations"
set edits [open $build_dir/reports/clock_eco_edits_$round.rpt a]
puts $edits "round $round: [llength $new_cells] cells placed, [llength $touched_nets] nets rerouted, $drc_count routing violations"
close $edits

protect_clock_trees $block 1
check_supply_pins $block
write_db $::env(OUTPUT_DB)
