# ----------------------------------------------------------------------
# cdr_quad.settings.tcl   quad top floorplan and scan settings
# ----------------------------------------------------------------------

# Outline
set lane_channel_um     10.0
set band_height_um      56.0
set edge_column_um      18.0
set north_margin_um     5.0
set south_strip_um      4.32
set corridor_height_um  14.0
set macro_halo_um       2.0

# Routing
set min_routing_layer   M2
set max_routing_layer   M7
set pin_layer           M5

# Scan
set scan_chains         64
set chain_limit         400

# Placement
set place_density       0.60

# Hold
set hold_margin_ps      20
set eco_hold_margin_ps  10
