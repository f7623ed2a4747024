source flow/lib/macros.tcl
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
# Starting utilization counts the outlines of the SRAMs and slices too.
lassign $die_area die_left die_bottom die_width die_height
lassign $core_area core_left core_bottom core_right core_top
initialize_floorplan -site CoreSite -die_area $die_area -core_area $core_area
set cell_area [standard_cell_area $block]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
check_starting_utilization $cell_area $macro_area $core_area $utilization $utilization_tolerance

# TRACKS
make_cell_tracks $track_layers
make_tracks TopMetal1
set_routing_layers -signal $routing_layers -clock $routing_layers
reserve_metal5_tracks

# SLICES
# The slices stand in one row, west to east in the order of the target
# chain, which is followed from each chain_out_valid to the chain_in_valid
# that it drives.
set slices [find_macros dse_slice]
expect_count $slices 4 slices
set heads {}
set next {}
foreach inst $slices {
  set driver {}
  foreach iterm [[[$inst findITerm chain_in_valid] getNet] getITerms] {
    if {[$iterm getInst] in $slices && [[$iterm getMTerm] getName] eq "chain_out_valid"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    lappend heads $inst
  } else {
    dict set next $driver $inst
  }
}
expect_count $heads 1 "slices that start the target chain"
set chain $heads
while {[dict exists $next [lindex $chain end]]} {
  lappend chain [dict get $next [lindex $chain end]]
}
expect_count $chain 4 "slices along the target chain"

# The pass state macros lie along the south edge and the slices one merge
# channel above them. Slice origins are on the site grid in x and on the
# 15.12 um grid in y, so their rows and Metal5 tracks continue the top's.
lassign [master_size dse_slice] slice_width slice_height
lassign [master_size $state_sram] state_width state_height
lassign [master_size $line_sram] line_width line_height
set state_y [snap_up $core_bottom $macro_grid_y]
set slice_y [snap_up [expr {$state_y + $state_height + $merge_channel}] $macro_grid_y]
set slice_x [snap_up [expr {$core_left + $west_width}] 0.48]
set slice_pitch [snap_up [expr {$slice_width + $slice_channel}] 0.48]
set channel [expr {$slice_pitch - $slice_width}]
if {$channel > $slice_channel_max} {
  utl::error FLW 11 [format "Channels between slices are %.2f um, more than %.1f um." $channel $slice_channel_max]
}
set east_edge [expr {$slice_x + 3 * $slice_pitch + $slice_width}]
if {$east_edge + 2 * $macro_halo > $core_right} {
  utl::error FLW 12 [format "The slice row ends at x %.2f um, too close to the core edge at %.2f um." $east_edge $core_right]
}
foreach inst $chain {
  place_fixed $inst $slice_x $slice_y R0
  set x_of($inst) $slice_x
  set slice_x [expr {$slice_x + $slice_pitch}]
}

# PASS STATE MACROS
# Their pins lie on the bottom edge in R0, so MX turns them north to the
# merge channel. Each pixel's state spans all four, so they simply follow
# their names west to east. They repeat at the slice pitch, each centred
# under one slice, unless two halos between neighbours need more, and the
# row is centred under the slice row.
set states [find_macros $state_sram]
expect_count $states 4 "pass state macros"
set state_pitch [snap_up [expr {max($slice_pitch, $state_width + 2 * $macro_halo)}] 0.48]
set row_middle [expr {$x_of([lindex $chain 0]) + (3 * $slice_pitch + $slice_width) / 2}]
set x [snap_down [expr {$row_middle - (3 * $state_pitch + $state_width) / 2}] 0.48]
if {$x < $core_left || $x + 3 * $state_pitch + $state_width > $core_right} {
  utl::error FLW 19 "The pass state macros run past the core."
}
foreach inst $states {
  place_fixed $inst $x $state_y MX
  set x [expr {$x + $state_pitch}]
}

# LINE BUFFERS AND ROW STORES
# Two rows in the north-west with their pins facing south. The reference
# image's row lies next to the broadcast channel above the slices, and the
# target image's row along the north edge. Each row holds two line buffers
# and then four row stores.
set upper_y [snap_down [expr {$core_top - $line_height}] $macro_grid_y]
set lower_y [snap_down [expr {$upper_y - $sram_row_channel - $line_height}] $macro_grid_y]
set broadcast_channel [expr {$lower_y - $slice_y - $slice_height}]
if {$broadcast_channel < $merge_channel} {
  utl::error FLW 13 [format "The broadcast channel is %.2f um, narrower than the merge channel." $broadcast_channel]
}
set line_rows [list \
  $lower_y {^u_census_ref\.|^u_row_store\.g_image\[0\]\.} \
  $upper_y {^u_census_tgt\.|^u_row_store\.g_image\[1\]\.}]
set placed_lines 0
foreach {y pattern} $line_rows {
  set row [find_macros $line_sram $pattern]
  expect_count $row 6 "single-port macros in a row"
  set x $core_left
  foreach inst $row {
    place_fixed $inst [snap_up $x 0.48] $y R0
    set x [expr {$x + $line_width + $sram_gap}]
  }
  if {$x - $sram_gap > $core_right} {
    utl::error FLW 14 "The single-port row at y $y um runs past the core."
  }
  incr placed_lines [llength $row]
}
expect_count [find_macros $line_sram] $placed_lines "single-port macros"
utl::info FLW 9 [format "Slices at y %.2f um with %.2f um channels, merge channel %.2f um, broadcast channel %.2f um, %.2f um east of the slices." \
  $slice_y $channel [expr {$slice_y - $state_y - $state_height}] $broadcast_channel [expr {$core_right - $east_edge}]]

# HALOS AND CHANNELS
# Rows are cut under every macro and its halo, so no cell is placed there.
# The channels between slices are hard blockages as well, and carry only
# the chain wires and the grid.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach west [lrange $chain 0 end-1] east [lrange $chain 1 end] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$east_box yMax]
}

# PINS
# Pixels enter on the west edge and disparities leave on the east edge,
# both at the height of the slice row's middle.
set middle_y [expr {round(($slice_y + $slice_height / 2) / 0.42) * 0.42}]
set west_ports [find_ports {clk_pix rst_pix_n pix_*}]
set start [expr {$middle_y - ([llength $west_ports] / 2) * $side_pin_step}]
place_edge_pins $west_ports west $pin_layer_horizontal $start $side_pin_step
set east_ports [find_ports disp_*]
set start [expr {$middle_y - ([llength $east_ports] / 2) * $side_pin_step}]
place_edge_pins $east_ports east $pin_layer_horizontal $start $side_pin_step

# The south edge is open only where no pass state macro stands. AHB-Lite
# takes the stretch west of them, the core clock and reset the gap in the
# middle, where the tree's root will be, and scan the stretch east of them.
set west_state_left [lindex [outline [lindex $states 0]] 0]
set ahb_ports [find_ports h*]
set start [snap_up [expr {$core_left + $macro_halo}] 0.48]
if {$start + [llength $ahb_ports] * $edge_pin_step > $west_state_left} {
  utl::error FLW 15 "The AHB-Lite pins do not fit west of the pass state macros."
}
place_edge_pins $ahb_ports south $pin_layer_vertical $start $edge_pin_step
set gap_left [lindex [outline [lindex $states 1]] 2]
set gap_right [lindex [outline [lindex $states 2]] 0]
set start [snap_down [expr {($gap_left + $gap_right) / 2}] 0.48]
place_edge_pins {clk_core rst_core_n} south $pin_layer_vertical $start $edge_pin_step
# Chain 12 is stitched from the west, so it starts at the read data
# registers that stand below the reference line buffers' pin edge in the
# north-west. Its scan_in pin stands on the west edge at their height. East
# of the pass state macros, with the other scan pins, it was 4.5 mm from
# that flop, and its path was the top's worst setup path in signoff-2
# (+0.027 ns in sign-off, -0.026 ns in flat timing); with the pin here the
# top's worst setup path was elsewhere, at +0.128 ns (top-r6).
set west_scan_ports [find_ports [list {scan_in\[12\]}]]
place_edge_pins $west_scan_ports west $pin_layer_horizontal \
  [expr {round(($lower_y - 35.0) / 0.42) * 0.42}] $side_pin_step
set east_state_right [lindex [outline [lindex $states end]] 2]
set scan_ports [keep_where port [find_ports scan_*] {$port ni $west_scan_ports}]
set start [snap_up [expr {$east_state_right + $macro_halo}] 0.48]
if {$start + [llength $scan_ports] * $edge_pin_step > $core_right} {
  utl::error FLW 16 "The scan pins do not fit east of the pass state macros."
}
place_edge_pins $scan_ports south $pin_layer_vertical $start $edge_pin_step

# POWER GRID
# The SRAMs' supply pins take the core nets, VDDARRAY! included.
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
set planned [define_core_grid $metal4_strap_width $metal4_strap_pitch $metal5_strap_width $metal5_strap_pitch TopMetal1]

# Vertical TopMetal1 pairs are the top's supply pins. They reach the
# standard cells only through TopVia1 onto Metal5 and the stack below it,
# never through a stack from Metal1, whose Metal5 pad would land on a
# reserved track on most rails.
# The pairs divide the slice pitch evenly, and one pair stands in the
# middle of every channel between slices. The Metal5 stubs in a channel
# have no other way up, and pdngen cannot repair a channel whose stubs
# form two areas one above the other (PDN-0179).
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
set top_track [ord::dbu_to_microns [$top_layer getPitch]]
set pair [expr {3 * $top_track}]
if {$pair + $top_strap_width > $channel} {
  utl::error FLW 18 [format "A TopMetal1 pair needs %.2f um, more than the %.2f um channels." [expr {$pair + $top_strap_width}] $channel]
}
set divisions [expr {int(ceil($slice_pitch / $top_strap_pitch))}]
set pitch [expr {round($slice_pitch / $divisions / 0.01) * 0.01}]
set first [expr {$x_of([lindex $chain 0]) + $slice_width + ($channel - $pair) / 2}]
set first [expr {$first - floor(($first - $core_left - $top_strap_width / 2) / $pitch) * $pitch}]
set count [expr {int(floor(($core_right - $top_strap_width / 2 - $pair - $first) / $pitch)) + 1}]
dict set planned TopMetal1 $count
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $pitch \
  -offset [expr {$first - $core_left}] -spacing [expr {$pair - $top_strap_width}] -starts_with POWER
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# The SRAMs' VDD!, VDDARRAY! and VSS! run upright on Metal4, and Metal5
# pairs cross them between the reserved tracks. Macro origins lie on the
# 15.12 um grid, so offsets from the macro edge keep the global pattern.
define_pdn_grid -macro -name sram -cells [list $line_sram $state_sram] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_strap_width -pitch $sram_strap_pitch \
  -offset [expr {1.5 * $metal5_reserved_pitch}] -spacing [expr {$metal5_reserved_pitch - $metal5_strap_width}] \
  -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# A slice's supply pins are its Metal5 straps, which the TopMetal1 pairs
# cross.
define_pdn_grid -macro -name slice -cells dse_slice -grid_over_boundary
add_pdn_connect -grid slice -layers {Metal5 TopMetal1}

pdngen
check_straps $planned
