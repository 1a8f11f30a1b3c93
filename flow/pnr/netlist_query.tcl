# ----------------------------------------------------------------------
# netlist_query.tcl       module instances found in a Verilog netlist
# ----------------------------------------------------------------------

# The database is linked flat, so the module that an instance came from is
# read back from the netlist. Returns the hierarchical paths ("/"
# separated) of every instance whose module name matches the glob pattern.
proc module_instances {netlist top pattern} {
    set file [open $netlist]
    set lines [split [read $file] "\n"]
    close $file

    set statements {}
    foreach line $lines {
        if {[regexp {^\s*module\s+\\?([^\s(;#]+)} $line -> name]} {
            set module $name
            dict set statements $module {}
        } elseif {[regexp {^\s*\\?([^\s(]+)\s+\\?([^\s(]+)\s*\($} $line -> type instance]} {
            dict lappend statements $module [list $type $instance]
        }
    }

    set found {}
    set stack [list [list $top ""]]
    while {[llength $stack] > 0} {
        lassign [lindex $stack end] module path
        set stack [lrange $stack 0 end-1]
        foreach statement [dict get $statements $module] {
            lassign $statement type instance
            if {![dict exists $statements $type]} {
                continue
            }
            set child_path [expr {$path eq "" ? $instance : "$path/$instance"}]
            if {[string match $pattern $type]} {
                lappend found $child_path
            }
            lappend stack [list $type $child_path]
        }
    }
    return $found
}
