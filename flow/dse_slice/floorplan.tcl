set block [ord::get_db_block]

# NETLIST
# Each tie output is first split to feed one pin, before ABC's buffers are
# removed (a tie may drive a buffer that feeds several pins), and the ties
# are then shared again by register. repair_design buffers the placed
# netlist again.
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
remove_buffers
share_ties {sg13g2_tiehi sg13g2_tielo} 8

# SCAN FLOPS
# scan_replace crashes on IHP once the power grid exists, so it runs first.
scan_replace

# DIE AND CORE
lassign $die_area die_left die_bottom die_right die_top
set die_side [expr {$die_right - $die_left}]
initialize_floorplan -site CoreSite -die_area $die_area -core_area $core_area
set cell_area [standard_cell_area $block]
check_starting_utilization $cell_area 0.0 $core_area $utilization $utilization_tolerance

# TRACKS
make_cell_tracks $track_layers
set_routing_layers -signal $routing_layers -clock $routing_layers
reserve_metal5_tracks

# PINS
# The chain enters at mid-height on the west edge and leaves at the same
# heights on the east edge, so the top wires it straight across the channel.
set middle_y [expr {round($die_side / 2 / 0.42) * 0.42}]
set chain_in [find_ports chain_in_*]
set start [expr {$middle_y - ([llength $chain_in] / 2) * $chain_pin_step}]
place_edge_pins $chain_in west $pin_layer_horizontal $start $chain_pin_step
place_edge_pins [find_ports chain_out_*] east $pin_layer_horizontal $start $chain_pin_step

# The top's last broadcast register sits at the middle of the north edge.
set middle_x [expr {round($die_side / 2 / 0.48) * 0.48}]
set north [find_ports {ctl_* ref_*}]
set start [expr {$middle_x - ([llength $north] / 2) * $edge_pin_step}]
place_edge_pins $north north $pin_layer_vertical $start $edge_pin_step

# Results leave to the merge channel left of the clock, which enters at the
# middle of the south edge; reset and scan lie to its right.
place_edge_pins clk_core south $pin_layer_vertical $middle_x $edge_pin_step
set results [find_ports res_*]
set start [expr {$middle_x - ([llength $results] + 3) * $edge_pin_step}]
place_edge_pins $results south $pin_layer_vertical $start $edge_pin_step
set start [expr {$middle_x + 4 * $edge_pin_step}]
place_edge_pins [find_ports {rst_core_n scan_*}] south $pin_layer_vertical $start $edge_pin_step

# POWER GRID
set planned [define_core_grid $metal4_strap_width $metal4_strap_pitch $metal5_strap_width $metal5_strap_pitch]
pdngen
check_straps $planned
