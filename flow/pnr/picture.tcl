# ----------------------------------------------------------------------
# picture.tcl             layout picture of a final database
# ----------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
set design     $::env(DESIGN)
source $script_dir/platform.tcl
source $script_dir/level_views.tcl
read_db $::env(BUILD_DIR)/6_final.odb

# Supply nets and fill are hidden, or they cover the cells and wires.
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} $::env(IMAGE)
