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
# Starting utilization is the scan-inserted cell area over the core area.
# The die is square and a multiple of 15.12 um, which moves utilization by
# at most 1.4 points from the target.
set cell_area [standard_cell_area $block]
set core_side [expr {sqrt($cell_area / $utilization)}]
set die_side [expr {round(($core_side + 2 * $core_margin_y) / $die_step) * $die_step}]
set core_right [expr {$core_margin_x + floor(($die_side - 2 * $core_margin_x) / 0.48) * 0.48}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin_x $core_margin_y $core_right [expr {$die_side - $core_margin_y}]]
set core_area [expr {($core_right - $core_margin_x) * ($die_side - 2 * $core_margin_y)}]
utl::info FLW 3 [format "Cell area %.0f um2, die %.2f um, core %.0f um2, starting utilization %.2f%%." \
  $cell_area $die_side $core_area [expr {100 * $cell_area / $core_area}]]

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
