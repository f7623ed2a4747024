set design dse_slice

# FLOORPLAN
# The outline was fixed at RTL freeze. A netlist whose starting utilization
# lies more than utilization_tolerance from the target stops the floorplan,
# because the outline then has to be derived again.
set utilization 0.62
set utilization_tolerance 0.01
set die_area {0 0 680.40 680.40}     ;# square, on the 15.12 um grid
set core_area {3.84 3.78 676.32 676.62}

# PINS
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set chain_pin_step 0.84              ;# two Metal3 tracks
set edge_pin_step 1.92               ;# four Metal2 tracks

# POWER GRID
set metal4_strap_width 1.6
set metal4_strap_pitch 50.4           ;# at most, spread evenly over the core
# pdngen drops 1.0 um straps, whose 0.24 um gap to the reserved tracks is
# exactly the spacing rule.
set metal5_strap_width 0.98
set metal5_strap_pitch 40.32         ;# at most, 24 reserved-track periods

# ROUTING
set routing_layers Metal2-Metal5     ;# slices stop at Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# PLACEMENT
set place_density 0.70

# SCAN
# Three chains in the one clock domain, stitched by location after
# placement onto the ports that the RTL declares.
set_dft_config -max_chains 3 -max_length 1500 -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"

# SPARE CELLS
# One ECO block beside the pipeline and chain control, found by the names
# of its registers.
set spare_eco_blocks {
  control {{^slot\\\[} {^valid_taps\\\[} {^chain\\\[[0-9]+\\\]\.valid} {^reference_copy\\\[[0-9]+\\\]\.valid}}
}
