set design dse_top

# MACRO VIEWS
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set line_sram RM_IHPSG13_1P_512x32_c2_bm_bist
set state_sram RM_IHPSG13_2P_512x32_c2_bm_bist
set slice_build build/dse_slice
set macro_lefs [list $sram_dir/lef/$line_sram.lef $sram_dir/lef/$state_sram.lef $slice_build/dse_slice.lef]
foreach {corner sram_corner slice_corner} {slow slow_1p08V_125C slow typical typ_1p20V_25C typ fast fast_1p32V_m55C fast} {
  set macro_liberty($corner) [list \
    $sram_dir/lib/${line_sram}_$sram_corner.lib \
    $sram_dir/lib/${state_sram}_$sram_corner.lib \
    $slice_build/dse_slice_$slice_corner.lib]
}

# FLOORPLAN
# Fixed at RTL freeze, as in the slice.
set utilization 0.56
set utilization_tolerance 0.01
set die_area {0 0 3659.04 1829.52}   ;# 2:1, height on the 15.12 um grid
set core_area {3.84 3.78 3655.20 1825.74}
set macro_grid_y 15.12               ;# rows and reserved Metal5 tracks both repeat here
set macro_halo 20.0
set slice_channel 20.0               ;# at least, rounded up to the site grid
set slice_channel_max 30.0
set west_width 420.0                 ;# pixel FIFO, census and sequencer west of slice 0
set merge_channel 180.0              ;# pass state macros' pin edge to the slices
set sram_row_channel 120.0           ;# between the two single-port rows
set sram_gap 40.0                    ;# between single-port macros in a row, two halos

# PINS
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set edge_pin_step 1.92               ;# four Metal2 tracks, north and south
set side_pin_step 1.68               ;# four Metal3 tracks, west and east

# POWER GRID
set metal4_strap_width 1.6
set metal4_strap_pitch 50.4          ;# at most, spread evenly over the core
set metal5_strap_width 0.98          ;# as in the slice
set metal5_strap_pitch 40.32         ;# at most, 24 reserved-track periods
# Over the single-port macros VDD! reaches only 38.8 um up from the pin
# edge, so the macro grid's Metal5 pairs repeat every 12 reserved periods.
set sram_strap_pitch 20.16
set top_strap_width 4.0
set top_strap_pitch 100.0            ;# at most, VDD and VSS pairs

# ROUTING
set routing_layers Metal2-TopMetal1  ;# TopMetal2 belongs to the chip
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# PLACEMENT
set place_density 0.70
# scan_en and scan_mode reach clock gates, reset gates and slices across the
# die, but are constant in functional mode.
set repair_case_ports {scan_en scan_mode}

# SCAN
# One chain for the AHB-Lite registers, one for the pixel side and two for
# the core, none over 1,500 flops. They take scan_in and scan_out 12 to 15
# when they are stitched, after the slices' twelve chains on 0 to 11.
set_dft_config -max_chains 4 -max_length 1500 -clock_mixing no_mix

# SPARE CELLS
# ECO blocks beside the AHB-Lite slave, the pass sequencer and the post
# stage, each at the median of its module's cells.
set spare_eco_blocks {
  ahb {{^u_ahb_regs\.}}
  sequencer {{^u_sequencer\.}}
  post {{^u_post\.}}
}
