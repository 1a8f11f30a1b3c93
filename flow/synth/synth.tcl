# ----------------------------------------------------------------------
# synth.tcl               Yosys synthesis of one level to ASAP7
# ----------------------------------------------------------------------

yosys -import

set design   $::env(DESIGN)
set out      $::env(OUT_DIR)
set reports  $out/reports
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $reports

# ======================================================================
# Libraries, slow corner
# ======================================================================

# Logic maps to LVT and RVT. SLVT is left to timing repair, so that its
# share of instances is set by need and stays measurable.
set map_libs {}
foreach vt {L R} {
  foreach group {AO_${vt}VT INVBUF_${vt}VT OA_${vt}VT SIMPLE_${vt}VT} {
    set group [subst $group]
    lappend map_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_SS_nldm_*.lib.gz]
  }
}
set seq_lib  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set all_libs [concat $map_libs $seq_lib \
  [glob $lib_dir/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*] \
  [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib] \
  $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram_256x64.lib]

# DFFHQx4 and DFFLQx4 have no scan twin, and the x1p/xp cells crowd the
# pins, so none of them is used.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFHQNx3* DFFLQNx3*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
set lib_args {}
foreach lib $map_libs {
  lappend lib_args -liberty $lib
}

# ======================================================================
# Read
# ======================================================================

foreach lib $all_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
foreach module [split [string trim $::env(SYNTH_BLACKBOXES)]] {
  if {$module ne ""} {
    lappend slang_args --blackboxed-module $module
  }
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $design

# A hardened partition is placed with its default parameters, and its
# abstract takes none.
foreach module [split [string trim $::env(SYNTH_BLACKBOXES)]] {
  if {$module ne ""} {
    setparam -unset DET_POSITIONS t:$module
  }
}

# Units keep their hierarchy. Trees, adders and product cells are merged
# into their unit, because a kept tree receives its constant rows as tie
# cells: one TIELO drove 609 tree inputs at 3.5 ns of slew.
setattr -mod -set keep_hierarchy 1 *
setattr -mod -unset keep_hierarchy csa_tree* prefix_adder* symbol_product*
flatten

# ======================================================================
# Generic synthesis
# ======================================================================

# Equal registers are kept apart, so that every register of the RTL has
# its own flop in the netlist and the equivalence check can pair them.
# Left free, synth merged the sign-extension bits of the register read
# data and renamed the adder trees' valid pipes.
setattr -set keep 1 t:\$*dff*
synth -top $design -noabc
setattr -unset keep t:\$_*DFF*
chformal -remove
delete t:\$print

# Latches have no place in this design.
select -assert-none t:\$_DLATCH_*

# Registers take their RTL names, so that equivalence matches them by name.
splitnets
yosys rename -wire t:\$_*DFF*

# ======================================================================
# Mapping
# ======================================================================

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

abc -D $::env(CLOCK_PERIOD_PS) {*}$lib_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# ======================================================================
# Reports
# ======================================================================

tee -q -o $reports/synth_stat.txt stat -top $design {*}$lib_args -liberty $seq_lib

# Counts are taken on a flat copy, where every instance of a module counts.
design -save mapped
flatten
set cells [llength [tee -q -s result.string select -list t:* t:\$scopeinfo %d]]
set flops [llength [tee -q -s result.string select -list t:DFF*]]
set gates [llength [tee -q -s result.string select -list t:ICG*]]
set lvt   [llength [tee -q -s result.string select -list t:*_ASAP7_75t_L]]
set rvt   [llength [tee -q -s result.string select -list t:*_ASAP7_75t_R]]
set slvt  [llength [tee -q -s result.string select -list t:*_ASAP7_75t_SL]]
design -load mapped

set report [open $reports/synth_count.txt w]
puts $report [format "%-16s %8s" design $design]
puts $report [format "%-16s %8d" cells $cells]
puts $report [format "%-16s %8d" flops $flops]
puts $report [format "%-16s %8d" clock_gates $gates]
puts $report [format "%-16s %8d" lvt $lvt]
puts $report [format "%-16s %8d" rvt $rvt]
puts $report [format "%-16s %8d" slvt $slvt]
close $report
